  // Included inside each lockstep testbench's module, ahead of its units. The
  // testbench defines new_phase, which draws the rest of its stimulus policy.

  logic clk = 1'b0;
  logic rst;

  always #0.6 clk = ~clk;

  // run state
  longint cycles;
  longint cycle_limit;
  longint mismatches;
  longint resets;
  logic   reset_seen;
  int     edges_after_reset;

  // phase and reset policy
  int   phase_left;
  int   reset_chance;
  int   reset_left;
  logic rst_next;

  localparam int MISMATCHES_SHOWN = 5;
  localparam int MISMATCHES_TO_STOP = 100;
  localparam int LONG_RESET = 40;

  function automatic logic chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  task automatic start_run();
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 1000000;
    end
    rst = 1'b1;
    reset_left = 3;
    reset_seen = 1'b0;
    edges_after_reset = 0;
    cycles = 0;
    mismatches = 0;
    resets = 0;
  endtask

  task automatic start_phase();
    phase_left = $urandom_range(200, 3000);
    new_phase();
  endtask

  task automatic step_phase();
    phase_left--;
    if (phase_left == 0) begin
      start_phase();
    end
  endtask

  // Reset is held for the first four edges and then asserted at random, with
  // reset_chance in scale cycles. A reset lasts one to four cycles, or for
  // long_percent of them the specification's minimum of 40.
  task automatic drive_reset(input int scale, input int long_percent);
    logic long_reset;
    if (reset_left > 0) begin
      rst_next = 1'b1;
      reset_left--;
    end else if ($urandom_range(0, scale - 1) < reset_chance) begin
      rst_next = 1'b1;
      long_reset = 1'b0;
      if (long_percent > 0) begin
        long_reset = chance(long_percent);
      end
      reset_left = long_reset ? LONG_RESET - 1 : $urandom_range(0, 3);
      resets++;
    end else begin
      rst_next = 1'b0;
    end
    rst <= rst_next;
  endtask

  // count a mismatching cycle, and say whether to show it
  function automatic logic count_mismatch();
    mismatches++;
    if (mismatches <= MISMATCHES_SHOWN) begin
      $display("LOCKSTEP MISMATCH cycle %0d", cycles);
    end
    return mismatches <= MISMATCHES_SHOWN;
  endfunction

  // judging starts at the first reset edge
  task automatic count_edge();
    if (rst) begin
      reset_seen = 1'b1;
    end
    if (reset_seen && edges_after_reset < 3) begin
      edges_after_reset++;
    end
    cycles++;
  endtask

  // a failing run stops early, since the cases only need to fail
  function automatic logic run_over();
    return cycles == cycle_limit || mismatches == MISMATCHES_TO_STOP;
  endfunction

  task automatic report_run();
    $display("FIGURE lockstep_cycles %0d", cycles);
    $display("FIGURE resets %0d", resets);
  endtask

  // A run that never reached the cases of its change proves nothing, so it
  // fails with the testbench's note of what it missed.
  task automatic finish_run(input logic reached, input string missed);
    if (mismatches != 0) begin
      $display("LOCKSTEP FAIL %0d mismatching cycles in %0d", mismatches, cycles);
    end else if (!reached) begin
      $display("LOCKSTEP FAIL %s", missed);
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  endtask
