`timescale 1ns/1ps

module rce_reset_tb;

  `include "rce_tb_setup.svh"

  // The core loads its reset state at the third edge with the reset pin low
  // (F0 + 2), and the outputs are known from then on.
  localparam int APPLIED_EDGES = 3;

  // functional mode, every other input held low
  assign test_clk0 = 1'b0;
  assign test_clk1 = 1'b0;
  assign test_clk2 = 1'b0;
  assign test_clk3 = 1'b0;
  `include "rce_quiet_inputs.svh"
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // clocks
  // the ring clock starts a third of a core period late, as it is asynchronous
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(CORE_PERIOD_NS / 3);
    forever #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;
  end

  // An output is checked once its domain's reset has been applied, at every
  // falling edge of its clock until the end.
  logic core_checked;
  logic ring_checked;
  int core_samples;
  int ring_samples;
  int unknown;

  task automatic check(string name, logic value, string phase);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20) begin
        $display("RESET FAIL %s is %b at %0.3f ns, %s", name, value, $realtime, phase);
      end
      unknown++;
    end
  endtask

  string phase;

  always @(negedge clk) begin
    if (core_checked) begin
      check("rsp_ready", rsp_ready, phase);
      check("alc_ready", alc_ready, phase);
      check("cpl_valid", cpl_valid, phase);
      check("sr_valid", sr_valid, phase);
      check("key_valid", key_valid, phase);
      core_samples++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check("rng_out_valid", rng_out_valid, phase);
      ring_samples++;
    end
  end

  // Resets fall between edges and stay low for exactly their minimum number
  // of edges of their own clock.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    core_checked = 1'b0;
    ring_checked = 1'b0;
    core_samples = 0;
    ring_samples = 0;
    unknown = 0;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;

    // both resets together from an unknown state
    phase = "both resets from power-up";
    fork
      begin
        core_reset();
      end
      begin
        ring_reset();
      end
      begin
        wait (rst_n === 1'b0);
        repeat (APPLIED_EDGES) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        wait (ring_rst_n === 1'b0);
        repeat (APPLIED_EDGES) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (40) @(posedge clk);
    repeat (2) @(posedge ring_clk);

    // each alone, the other domain running
    phase = "core reset alone";
    core_reset();
    repeat (40) @(posedge clk);
    phase = "ring reset alone";
    ring_reset();
    repeat (8) @(posedge ring_clk);

    $display("checked rsp_ready, alc_ready, cpl_valid, sr_valid, key_valid at %0d clk edges", core_samples);
    $display("checked rng_out_valid at %0d ring_clk edges", ring_samples);
    if (core_samples == 0 || ring_samples == 0) begin
      $display("RESET FAIL nothing was checked");
    end
    else if (unknown > 0) begin
      $display("RESET FAIL %0d unknown samples", unknown);
    end
    else begin
      $display("RESET PASS 6 control outputs known after every reset");
    end
    $finish;
  end

endmodule
