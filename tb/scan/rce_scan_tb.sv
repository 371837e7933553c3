`timescale 1ns/1ps

module rce_scan_tb;

  `include "rce_tb_setup.svh"

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = 4;
  localparam real PERIOD_NS = TEST_PERIOD_NS;

  // Every chain is filled with zeros past its length, then 0011 repeats. A
  // chain longer than the fill still holds its unknown start state at the end
  // of the fill and fails there.
  localparam int FILL_MARGIN = 8;

  // stitch list
  int listed_length [CHAINS];
  int listed_group [CHAINS];
  int longest [GROUPS];

  logic [GROUPS-1:0] test_clk;

  // pass control
  logic [GROUPS-1:0] running;
  logic [GROUPS-1:0] finished;
  int fill_cycles [GROUPS];
  int total_cycles [GROUPS];
  int cycle [GROUPS];
  int shifted;

  // results of one pass
  logic steady_value [CHAINS];
  logic steady_seen [CHAINS];
  int arrival [CHAINS];
  int measured_length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];

  // results over every pass
  int staggered_length [CHAINS];
  logic staggered_polarity [CHAINS];
  int failures [CHAINS];
  string fault [CHAINS];

  // shift mode, with every other input held and the functional clocks stopped
  assign {test_clk3, test_clk2, test_clk1, test_clk0} = test_clk;
  assign clk = 1'b0;
  assign ring_clk = 1'b0;
  assign rst_n = 1'b1;
  assign ring_rst_n = 1'b1;
  `include "rce_quiet_inputs.svh"
  assign test_mode = 1'b1;
  assign scan_en = 1'b1;

  function automatic logic stimulus(int g, int k);
    if (k < fill_cycles[g]) begin
      return 1'b0;
    end
    return ((k - fill_cycles[g]) % 4) >= 2;
  endfunction

  // Bit k is applied before rising edge k and reaches the port from the last
  // of n flops after edge k + n - 1, inverted by every flop.
  function automatic logic expected(int chain, int k);
    int n = measured_length[chain];
    return stimulus(chain / CHAINS_PER_GROUP, k - n + 1) ^ logic'(n % 2);
  endfunction

  task automatic observe(int chain, int k);
    int g = chain / CHAINS_PER_GROUP;
    logic value = scan_out[chain];

    // The first one of the pattern is applied at fill + 2, so its arrival
    // gives the length.
    if (k == fill_cycles[g] - 1) begin
      steady_value[chain] = value;
      steady_seen[chain] = 1'b1;
    end
    if (k >= fill_cycles[g] && arrival[chain] < 0 && value !== steady_value[chain]) begin
      arrival[chain] = k;
      measured_length[chain] = k - fill_cycles[g] - 1;
    end

    if (arrival[chain] >= 0 && value !== expected(chain, k)) begin
      if (mismatches[chain] == 0) begin
        first_mismatch[chain] = k;
      end
      mismatches[chain]++;
      unknowns[chain] += value !== 1'b0 && value !== 1'b1;
    end
  endtask

  // phases
  // Phase g rises at 2.5 g ns in every 10 ns. At its falling edge the group's
  // outputs are sampled and its next input bits applied.
  for (genvar g = 0; g < GROUPS; g++) begin : phase
    initial begin
      test_clk[g] = 1'b0;
      #(PERIOD_NS * g / GROUPS);
      forever begin
        if (running[g] && cycle[g] < total_cycles[g]) begin
          test_clk[g] = 1'b1;
          #(PERIOD_NS / 2);
          test_clk[g] = 1'b0;
          for (int c = CHAINS_PER_GROUP * g; c < CHAINS_PER_GROUP * (g + 1); c++) begin
            observe(c, cycle[g]);
            scan_in[c] = stimulus(g, cycle[g] + 1);
          end
          cycle[g]++;
          shifted++;
          #(PERIOD_NS / 2);
        end
        else begin
          finished[g] = 1'b1;
          #PERIOD_NS;
        end
      end
    end
  end

  task automatic run_pass(logic [GROUPS-1:0] phases, int fill);
    for (int c = 0; c < CHAINS; c++) begin
      steady_value[c] = 1'bx;
      steady_seen[c] = 1'b0;
      arrival[c] = -1;
      measured_length[c] = -1;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_mismatch[c] = -1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      fill_cycles[g] = fill > 0 ? fill : longest[g] + FILL_MARGIN;
      total_cycles[g] = 2 * fill_cycles[g] + FILL_MARGIN;
      cycle[g] = 0;
      for (int c = CHAINS_PER_GROUP * g; c < CHAINS_PER_GROUP * (g + 1); c++) begin
        scan_in[c] = stimulus(g, 0);
      end
    end
    finished = '0;
    running = phases;
    wait (finished == '1);
    running = '0;
    #PERIOD_NS;
  endtask

  // A chain passes when its output settles to a known value during the fill,
  // changes once the pattern reaches it, and then follows the input bit for bit.
  function automatic string judge(int chain);
    if (!steady_seen[chain]) begin
      return "not shifted";
    end
    if (steady_value[chain] !== 1'b0 && steady_value[chain] !== 1'b1) begin
      return $sformatf("output %b after the fill", steady_value[chain]);
    end
    if (arrival[chain] < 0) begin
      return "the pattern never came out";
    end
    if (unknowns[chain] > 0) begin
      return $sformatf("%0d unknown bits from cycle %0d", unknowns[chain], first_mismatch[chain]);
    end
    if (measured_length[chain] != listed_length[chain]) begin
      return $sformatf("length %0d against %0d listed", measured_length[chain], listed_length[chain]);
    end
    if (steady_value[chain] !== logic'(listed_length[chain] % 2)) begin
      return "polarity differs from the listed length";
    end
    if (mismatches[chain] > 0) begin
      return $sformatf("%0d bits differ from cycle %0d", mismatches[chain], first_mismatch[chain]);
    end
    return "";
  endfunction

  task automatic record(int chain, string pass);
    string verdict = judge(chain);
    if (verdict != "") begin
      if (failures[chain] == 0) begin
        fault[chain] = {pass, ": ", verdict};
      end
      failures[chain]++;
    end
  endtask

  initial begin
    string key;
    int value;
    int longest_all;
    int failed;

    running = '0;
    scan_in = '0;
    shifted = 0;
    for (int g = 0; g < GROUPS; g++) begin
      longest[g] = 0;
    end
    longest_all = 0;
    for (int c = 0; c < CHAINS; c++) begin
      key = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL no listed length for chain %0d", c);
        $finish;
      end
      listed_length[c] = value;
      key = $sformatf("group%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL no listed group for chain %0d", c);
        $finish;
      end
      listed_group[c] = value;
      if (value < 0 || value >= GROUPS) begin
        $display("SCAN FAIL chain %0d is listed in group %0d", c, value);
        $finish;
      end
      longest[value] = listed_length[c] > longest[value] ? listed_length[c] : longest[value];
      longest_all = listed_length[c] > longest_all ? listed_length[c] : longest_all;
      failures[c] = 0;
      fault[c] = "";
    end

    // every group at 100 MHz, staggered by a quarter period
    run_pass('1, longest_all + FILL_MARGIN);
    for (int c = 0; c < CHAINS; c++) begin
      staggered_length[c] = measured_length[c];
      staggered_polarity[c] = steady_value[c];
      record(c, "staggered");
    end

    // Each group alone, the other phases stopped. A flop clocked from another
    // root then holds its value, so the chain breaks instead of counting it.
    for (int g = 0; g < GROUPS; g++) begin
      run_pass(GROUPS'(1) << g, 0);
      for (int c = CHAINS_PER_GROUP * g; c < CHAINS_PER_GROUP * (g + 1); c++) begin
        record(c, $sformatf("test_clk%0d alone", g));
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (listed_group[c] != c / CHAINS_PER_GROUP) begin
        failures[c]++;
        fault[c] = $sformatf("listed in group %0d, on the ports of group %0d", listed_group[c], c / CHAINS_PER_GROUP);
      end
      $display("chain %2d  group %0d  listed %5d  measured %5d  %-9s  %s %s", c, c / CHAINS_PER_GROUP,
               listed_length[c], staggered_length[c],
               staggered_polarity[c] === 1'b1 ? "inverted" : staggered_polarity[c] === 1'b0 ? "true" : "unknown",
               failures[c] == 0 ? "pass" : "FAIL", fault[c]);
      failed += failures[c] > 0;
    end
    if (failed == 0) begin
      $display("SCAN PASS 16 chains in five passes, %0d group shift cycles", shifted);
    end
    else begin
      $display("SCAN FAIL %0d of 16 chains", failed);
    end
    $finish;
  end

endmodule
