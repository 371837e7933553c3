`timescale 1ns/1ps

`include "rce_tb_sink.sv"
`include "rce_tb_host.sv"
`include "rce_tb_dma.sv"
`include "rce_tb_ring.sv"

module rce_tb;

  `include "rce_tb_setup.svh"

  localparam int MAX_CYCLES = 262144;
  localparam int QUEUES = 256;
  localparam int OP_LIMIT = 60000;

  // latency without contention (interface, Completion link): a response
  // accepted at edge n has its completion on cpl_valid in cycle n + 8, or in
  // cycle n + 11 when the response freed a key
  localparam int LATENCY_DIRECT = 8;
  localparam int LATENCY_KEYED = 11;

  // clocks
  real  period_ns;
  logic test_run;

  // stimulus and expected results
  logic [31:0]  meta       [16];
  logic [223:0] alc_mem    [MAX_ALC];
  logic [287:0] rsp_mem    [MAX_RSP];
  logic [127:0] script_mem [MAX_SCRIPT];
  logic [255:0] cpl_mem    [MAX_CPL];
  logic [55:0]  sr_mem     [MAX_SR];
  logic [55:0]  key_mem    [MAX_KEY];

  int n_alc;
  int n_rsp;
  int n_ring;
  int n_script;
  int n_cpl;
  int n_sr;
  int n_key;
  int num_qp;

  string test;
  string folder;
  int    seed;

  // run state
  int   cycle;
  int   epoch;
  logic core_active;
  logic core_active_1;
  logic core_out_delayed;
  logic core_out;
  logic judge;
  int   core_reset_count;
  logic partner_restart;
  logic test_active;
  int   low_check_from;
  int   low_check_to;
  int   ready_check_at;
  int   op_start;
  int   op_index;

  logic [255:0] mark_set;
  int   mark_time [256];

  // policies
  logic [7:0] rsp_gap_chance;
  logic [7:0] alc_gap_chance;
  logic [1:0] sr_mode;
  logic [7:0] sr_chance;
  logic [1:0] key_mode;
  logic [7:0] key_chance;
  int         dma_delay_min;
  int         dma_delay_extra;
  logic       dma_hold;
  int         dma_buffer;
  logic [7:0] db_skip;
  logic [1:0] ring_fill_mode;
  logic [7:0] ring_fill_chance;

  // stream positions
  int rsp_ptr;
  int alc_ptr;
  int rsp_last_accept;
  int alc_last_accept;
  int rsp_accept_cycle [MAX_RSP];
  int alc_accept_cycle [MAX_ALC];
  int rsp_cpl_cycle    [MAX_RSP];
  int rsp_at_cycle     [MAX_CYCLES];
  logic rsp_has_cpl    [MAX_RSP];
  logic rsp_keyed      [MAX_RSP];
  logic [31:0] driver_random;

  // scoreboards
  int sr_ptr;
  int key_ptr;
  int key_epoch_base;
  int key_cycle [MAX_KEY];
  int cpl_next  [MAX_CPL];
  int cpl_prev  [MAX_CPL];
  int cpl_of_rsp [MAX_RSP];
  int cpl_head  [QUEUES];
  int cpl_total;
  int cpl_total_at [MAX_CYCLES];
  int pending_cpl;

  // latency of the responses that the case marks as accepted without contention,
  // by kind of completion: the worst of both is the run's latency figure
  int n_probe;
  int probe_direct;
  int probe_keyed;
  int latency_direct_max;
  int latency_keyed_max;

  // windows
  int window_first_rsp   [8];
  int window_first_offer [8];
  logic window_open      [8];
  int window_alc_stalls  [8];
  int alc_stalls;

  // link partners
  logic sr_fire;
  logic key_fire;
  logic host_command_valid;
  logic [1:0] host_command_kind;
  logic [15:0] host_command_queue;
  int   host_command_value;
  int   host_command_count;
  logic host_busy;
  logic dma_return_valid;
  int   dma_return_count;
  int   dma_returned;
  int   dma_used;
  logic dma_busy;
  int   ring_released;
  int   ring_done;
  logic ring_busy;
  int   ring_reset_request;
  int   ring_reset_length;
  int   ring_reset_delay;
  int   ring_reset_done;
  int   staged_expect;
  int   credits_expect;
  logic activity;
  logic quiet_stalled;

  rce_tb_sink #(.WIDTH(32), .SEED(11), .NAME("send retire"), .READY_HIGH(READY_HIGH),
                .READY_RANDOM(READY_RANDOM)) u_sr_sink (
    .clk         (clk),
    .judge       (judge),
    .mode        (sr_mode),
    .high_chance (sr_chance),
    .valid       (sr_valid),
    .ready       (sr_ready),
    .data        (sr_data),
    .fire        (sr_fire)
  );

  rce_tb_sink #(.WIDTH(32), .SEED(23), .NAME("freed key"), .READY_HIGH(READY_HIGH),
                .READY_RANDOM(READY_RANDOM)) u_key_sink (
    .clk         (clk),
    .judge       (judge),
    .mode        (key_mode),
    .high_chance (key_chance),
    .valid       (key_valid),
    .ready       (key_ready),
    .data        (key_data),
    .fire        (key_fire)
  );

  rce_tb_host #(.QUEUES(QUEUES), .MODE_PROMPT(HOST_PROMPT), .MODE_HOLD(HOST_HOLD),
                .MODE_CONSUME(HOST_CONSUME)) u_host (
    .clk           (clk),
    .active        (core_active),
    .judge         (judge),
    .restart       (partner_restart),
    .num_qp        (num_qp),
    .skip_chance   (db_skip),
    .command_valid (host_command_valid),
    .command_kind  (host_command_kind),
    .command_queue (host_command_queue),
    .command_value (host_command_value),
    .command_count (host_command_count),
    .cpl_fire      (cpl_valid),
    .cpl_queue     (cpl_data[159:144]),
    .db_valid      (db_valid),
    .db_data       (db_data),
    .busy          (host_busy)
  );

  rce_tb_dma u_dma (
    .clk          (clk),
    .active       (core_active),
    .judge        (judge),
    .restart      (partner_restart),
    .cycle        (cycle),
    .buffer_size  (dma_buffer),
    .delay_min    (dma_delay_min),
    .delay_extra  (dma_delay_extra),
    .hold         (dma_hold),
    .return_valid (dma_return_valid),
    .return_count (dma_return_count),
    .cpl_fire     (cpl_valid),
    .cpl_credit   (cpl_credit),
    .returned     (dma_returned),
    .used         (dma_used),
    .busy         (dma_busy)
  );

  rce_tb_ring #(.MAX_RING(MAX_RING), .RING_NO_ANSWER(RING_NO_ANSWER), .RING_ABORTABLE(RING_ABORTABLE),
                .RING_DOUBLE(RING_DOUBLE), .SOURCE_STAGED(SOURCE_STAGED),
                .SOURCE_CREDITS(SOURCE_CREDITS)) u_ring (
    .ring_clk         (ring_clk),
    .node_id          (rng_node_id),
    .ring_count       (n_ring),
    .released         (ring_released),
    .mark_set         (mark_set),
    .test_active      (test_active),
    .fill_mode        (ring_fill_mode),
    .fill_chance      (ring_fill_chance),
    .staged_expect    (staged_expect),
    .credits_expect   (credits_expect),
    .core_rst_n       (rst_n),
    .core_out         (core_out),
    .core_reset_count (core_reset_count),
    .reset_request    (ring_reset_request),
    .reset_length     (ring_reset_length),
    .reset_delay      (ring_reset_delay),
    .reset_done       (ring_reset_done),
    .ring_rst_n       (ring_rst_n),
    .rng_in_valid     (rng_in_valid),
    .rng_in_data      (rng_in_data),
    .rng_out_valid    (rng_out_valid),
    .rng_out_data     (rng_out_data),
    .done             (ring_done),
    .busy             (ring_busy)
  );

  assign staged_expect = pending_cpl;
  assign credits_expect = dma_returned - dma_used;
  assign core_out = core_out_delayed && core_active;

  logic failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s at %0t (cycle %0d, script op %0d)", message, $time, cycle, op_index);
    end
    failed = 1'b1;
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = CORE_PERIOD_NS;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // four phases a quarter of the test period apart, scan data changed between edges
  logic [31:0] scan_random;

  initial begin
    test_clk0 = 1'b0;
    test_clk1 = 1'b0;
    test_clk2 = 1'b0;
    test_clk3 = 1'b0;
    scan_in = '0;
    scan_random = 32'h1234_5678;
    forever begin
      wait (test_run);
      while (test_run) begin
        test_clk0 = 1'b1;
        test_clk2 = 1'b0;
        #(TEST_PERIOD_NS / 8.0);
        scan_random = scan_random ^ (scan_random << 13);
        scan_random = scan_random ^ (scan_random >> 17);
        scan_random = scan_random ^ (scan_random << 5);
        scan_in = scan_random[15:0];
        #(TEST_PERIOD_NS / 8.0);
        test_clk1 = 1'b1;
        test_clk3 = 1'b0;
        #(TEST_PERIOD_NS / 4.0);
        test_clk2 = 1'b1;
        test_clk0 = 1'b0;
        #(TEST_PERIOD_NS / 4.0);
        test_clk3 = 1'b1;
        test_clk1 = 1'b0;
        #(TEST_PERIOD_NS / 4.0);
      end
      test_clk0 = 1'b0;
      test_clk1 = 1'b0;
      test_clk2 = 1'b0;
      test_clk3 = 1'b0;
    end
  end

  // cycle count and the delayed view of the core partners' reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_active_1 <= core_active;
    core_out_delayed <= core_active_1;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle >= MAX_CYCLES - 2) begin
      fail("watchdog: run too long");
    end
    if (cycle - op_start > OP_LIMIT) begin
      fail($sformatf("watchdog: script op %0d (code %0d) did not finish", op_index,
                     int'(script_mem[op_index][127:120])));
    end
  end

  // outputs during and after a core reset
  always @(posedge clk) begin
    if (cycle >= low_check_from && cycle <= low_check_to) begin
      if (rsp_ready || alc_ready || cpl_valid || sr_valid || key_valid) begin
        fail($sformatf("output high in core reset: rsp_ready %b alc_ready %b cpl_valid %b sr_valid %b key_valid %b",
                       rsp_ready, alc_ready, cpl_valid, sr_valid, key_valid));
      end
    end
    if (cycle == ready_check_at && !(rsp_ready && alc_ready)) begin
      fail($sformatf("rsp_ready %b alc_ready %b after reset", rsp_ready, alc_ready));
    end
    if (judge && $isunknown({rsp_ready, alc_ready, cpl_valid, sr_valid, key_valid})) begin
      fail("unknown valid or ready output");
    end
  end

  // receive transport
  function automatic logic rsp_eligible(input int index);
    logic [287:0] item;
    int dep;
    int mark;
    item = rsp_mem[index];
    if (int'(item[231:224]) != epoch || op_index < int'(item[271:256])) begin
      return 1'b0;
    end
    mark = int'(item[215:208]);
    if (mark != 0 && !(mark_set[mark] && cycle >= mark_time[mark] + int'(item[223:216]))) begin
      return 1'b0;
    end
    dep = int'(item[207:192]);
    if (dep != 0 && !(alc_ptr >= dep && cycle >= alc_accept_cycle[dep - 1] + RSP_AFTER_ALC)) begin
      return 1'b0;
    end
    if (ring_done < int'(item[251:236])) begin
      return 1'b0;
    end
    if (cycle < rsp_last_accept + int'(item[255:252])) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic alc_eligible(input int index);
    logic [223:0] item;
    int dep;
    int mark;
    item = alc_mem[index];
    if (int'(item[167:160]) != epoch || op_index < int'(item[207:192])) begin
      return 1'b0;
    end
    mark = int'(item[151:144]);
    if (mark != 0 && !(mark_set[mark] && cycle >= mark_time[mark] + int'(item[159:152]))) begin
      return 1'b0;
    end
    dep = int'(item[143:128]);
    if (dep != 0 && !(rsp_ptr >= dep && cycle >= rsp_accept_cycle[dep - 1] + ALC_AFTER_RSP)) begin
      return 1'b0;
    end
    if (ring_done < int'(item[187:172])) begin
      return 1'b0;
    end
    if (cycle < alc_last_accept + int'(item[191:188])) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic rsp_fire;
    logic alc_fire;
    logic exact;

    driver_random = driver_random ^ (driver_random << 13);
    driver_random = driver_random ^ (driver_random >> 17);
    driver_random = driver_random ^ (driver_random << 5);

    if (!core_active) begin
      rsp_valid <= 1'b0;
      alc_valid <= 1'b0;
      while (rsp_ptr < n_rsp && int'(rsp_mem[rsp_ptr][231:224]) < epoch) begin
        rsp_ptr = rsp_ptr + 1;
      end
      while (alc_ptr < n_alc && int'(alc_mem[alc_ptr][167:160]) < epoch) begin
        alc_ptr = alc_ptr + 1;
      end
    end
    else begin
      rsp_fire = rsp_valid && rsp_ready;
      alc_fire = alc_valid && alc_ready;

      for (int w = 0; w < 8; w++) begin
        if (window_open[w] && window_first_offer[w] < 0 && rsp_valid) begin
          window_first_offer[w] = cycle;
        end
      end

      if (alc_valid && !alc_ready) begin
        alc_stalls = alc_stalls + 1;
      end

      if (rsp_valid && !rsp_ready && rsp_mem[rsp_ptr][232]) begin
        fail($sformatf("response %0d was timed to an edge but rsp_ready was low", rsp_ptr));
      end
      if (alc_valid && !alc_ready && alc_mem[alc_ptr][168]) begin
        fail($sformatf("allocate %0d was timed to an edge but alc_ready was low", alc_ptr));
      end

      if (rsp_fire) begin
        rsp_accept_cycle[rsp_ptr] = cycle;
        rsp_at_cycle[cycle] = rsp_ptr;
        rsp_last_accept = cycle;
        if (rsp_has_cpl[rsp_ptr]) begin
          pending_cpl = pending_cpl + 1;
        end
        rsp_ptr = rsp_ptr + 1;
      end
      if (alc_fire) begin
        alc_accept_cycle[alc_ptr] = cycle;
        alc_last_accept = cycle;
        alc_ptr = alc_ptr + 1;
      end

      if (!rsp_valid || rsp_fire) begin
        rsp_valid <= 1'b0;
        if (rsp_ptr < n_rsp && rsp_eligible(rsp_ptr)) begin
          exact = rsp_mem[rsp_ptr][232];
          if (exact || driver_random[7:0] >= rsp_gap_chance) begin
            rsp_valid <= 1'b1;
            rsp_data <= rsp_mem[rsp_ptr][191:0];
          end
        end
      end
      if (!alc_valid || alc_fire) begin
        alc_valid <= 1'b0;
        if (alc_ptr < n_alc && alc_eligible(alc_ptr)) begin
          exact = alc_mem[alc_ptr][168];
          if (exact || driver_random[15:8] >= alc_gap_chance) begin
            alc_valid <= 1'b1;
            alc_data <= alc_mem[alc_ptr][127:0];
          end
        end
      end
    end
  end

  // send retire and freed key scoreboards
  always @(posedge clk) begin
    int index;
    if (!judge) begin
      while (sr_ptr < n_sr && int'(sr_mem[sr_ptr][55:48]) < epoch) begin
        sr_ptr = sr_ptr + 1;
      end
      while (key_ptr < n_key && int'(key_mem[key_ptr][55:48]) < epoch) begin
        key_ptr = key_ptr + 1;
      end
      key_epoch_base = key_ptr;
    end
    else begin
      if (sr_fire) begin
        if (sr_ptr >= n_sr || int'(sr_mem[sr_ptr][55:48]) != epoch) begin
          fail($sformatf("unexpected send retire %h", sr_data));
        end
        if (sr_data != sr_mem[sr_ptr][31:0]) begin
          fail($sformatf("send retire %0d is %h, expected %h", sr_ptr, sr_data, sr_mem[sr_ptr][31:0]));
        end
        index = int'(sr_mem[sr_ptr][47:32]);
        if (cycle < rsp_accept_cycle[index] + 5) begin
          fail($sformatf("send retire of response %0d only %0d edges after its acceptance", index,
                         cycle - rsp_accept_cycle[index]));
        end
        sr_ptr = sr_ptr + 1;
      end
      if (key_fire) begin
        if (key_ptr >= n_key || int'(key_mem[key_ptr][55:48]) != epoch) begin
          fail($sformatf("unexpected freed key %h", key_data));
        end
        if (key_data != key_mem[key_ptr][31:0]) begin
          fail($sformatf("freed key %0d is %h, expected %h", key_ptr, key_data, key_mem[key_ptr][31:0]));
        end
        index = int'(key_mem[key_ptr][47:32]);
        if (cycle < rsp_accept_cycle[index] + 8) begin
          fail($sformatf("freed key of response %0d only %0d edges after its acceptance", index,
                         cycle - rsp_accept_cycle[index]));
        end
        key_cycle[key_ptr] = cycle;
        key_ptr = key_ptr + 1;
      end
    end
  end

  // completion scoreboard
  always @(posedge clk) begin
    int q;
    int index;
    int response;
    int barrier;
    int latency;
    int previous;
    if (!judge) begin
      for (q = 0; q < QUEUES; q++) begin
        while (cpl_head[q] >= 0 && int'(cpl_mem[cpl_head[q]][199:192]) < epoch) begin
          cpl_head[q] = cpl_next[cpl_head[q]];
        end
      end
    end
    else if (cpl_valid) begin
      q = int'(cpl_data[159:144]);
      if (q >= QUEUES || cpl_head[q] < 0 || int'(cpl_mem[cpl_head[q]][199:192]) != epoch) begin
        fail($sformatf("unexpected completion %h", cpl_data));
      end
      index = cpl_head[q];
      if (cpl_data != cpl_mem[index][159:0]) begin
        fail($sformatf("completion on queue %0d is %h, expected %h", q, cpl_data, cpl_mem[index][159:0]));
      end
      response = int'(cpl_mem[index][175:160]);
      if (rsp_cpl_cycle[response] >= 0 || response >= rsp_ptr) begin
        fail($sformatf("completion of response %0d seen twice or before its acceptance", response));
      end
      barrier = int'(cpl_mem[index][191:176]);
      if (barrier != 0) begin
        if (key_epoch_base + barrier - 1 >= key_ptr) begin
          fail($sformatf("completion of response %0d before its freed key was taken", response));
        end
        if (cycle < key_cycle[key_epoch_base + barrier - 1] + 3) begin
          fail($sformatf("completion of response %0d %0d edges after its freed key", response,
                         cycle - key_cycle[key_epoch_base + barrier - 1]));
        end
      end
      latency = cycle - rsp_accept_cycle[response] - 1;
      if (rsp_mem[response][234]) begin
        if (latency != (rsp_keyed[response] ? LATENCY_KEYED : LATENCY_DIRECT)) begin
          fail($sformatf("response %0d, accepted without contention, completed after %0d cycles, not %0d",
                         response, latency, rsp_keyed[response] ? LATENCY_KEYED : LATENCY_DIRECT));
        end
        if (rsp_keyed[response]) begin
          probe_keyed = probe_keyed + 1;
          latency_keyed_max = latency > latency_keyed_max ? latency : latency_keyed_max;
        end
        else begin
          probe_direct = probe_direct + 1;
          latency_direct_max = latency > latency_direct_max ? latency : latency_direct_max;
        end
      end
      rsp_cpl_cycle[response] = cycle;
      cpl_head[q] = cpl_next[index];
      cpl_total = cpl_total + 1;
      pending_cpl = pending_cpl - 1;
    end

    // a timed response leaves eight cycles after its acceptance, unless another
    // completion holds that output cycle or its queue's previous one has not left
    if (judge && cycle > LATENCY_DIRECT && rsp_at_cycle[cycle - LATENCY_DIRECT - 1] >= 0) begin
      response = rsp_at_cycle[cycle - LATENCY_DIRECT - 1];
      index = cpl_of_rsp[response];
      if (rsp_mem[response][233] && index >= 0 && rsp_cpl_cycle[response] != cycle && !cpl_valid) begin
        previous = cpl_prev[index];
        if (previous < 0 || rsp_cpl_cycle[int'(cpl_mem[previous][175:160])] >= 0) begin
          fail($sformatf("timed response %0d not completed eight cycles after its acceptance", response));
        end
      end
    end
    cpl_total_at[cycle] = cpl_total;
  end

  // activity for the quiet check
  always_comb begin
    activity = (rsp_valid && rsp_ready) || (alc_valid && alc_ready) || sr_fire || key_fire
               || cpl_valid || cpl_credit || db_valid || ring_busy || host_busy || dma_busy;
    if (!quiet_stalled) begin
      activity = activity || rsp_valid || alc_valid;
    end
  end

  // script, acting between edges so that every change is first sampled at the next edge
  task automatic core_reset(input int length, input int ring_length, input int ring_offset);
    int target;
    target = ring_reset_done;
    core_active = 1'b0;
    judge = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_count = core_reset_count + 1;
    low_check_from = cycle + 4;
    low_check_to = MAX_CYCLES;
    for (int n = 0; n < length; n++) begin
      if (ring_length > 0 && n == ring_offset) begin
        ring_reset_length = ring_length;
        ring_reset_delay = 0;
        ring_reset_request = ring_reset_request + 1;
        target = target + 1;
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    low_check_to = cycle + 2;
    ready_check_at = cycle + 4;
    epoch = epoch + 1;
    pending_cpl = 0;
    partner_restart = 1'b1;
    dma_hold = 1'b0;
    @(negedge clk);
    partner_restart = 1'b0;
    repeat (2) @(negedge clk);
    core_active = 1'b1;
    judge = 1'b1;
    while (ring_reset_done < target) begin
      @(negedge clk);
    end
  endtask

  task automatic window_end(input int w, input int min_rsp, input int min_cpl, input int flags);
    int first;
    int last;
    int count;
    int span;
    int rsp_rate;
    int cpl_rate;
    int cpl_first;
    int cpl_last;
    int cpl_count;
    int waited;
    logic complete;
    logic measure;
    int late;
    int worst;
    first = window_first_rsp[w];
    last = rsp_ptr - 1;
    count = last - first + 1;
    if (count <= 0 || window_first_offer[w] < 0) begin
      fail($sformatf("window %0d saw no response", w));
    end
    span = rsp_accept_cycle[last] - window_first_offer[w] + 1;
    rsp_rate = count * 1000 / span;
    window_open[w] = 1'b0;

    // completions of the window's responses
    waited = 0;
    measure = min_cpl != 0 || flags != 0;
    complete = !measure;
    while (!complete) begin
      complete = 1'b1;
      for (int j = first; j <= last; j++) begin
        if (rsp_has_cpl[j] && rsp_cpl_cycle[j] < 0) begin
          complete = 1'b0;
        end
      end
      if (!complete) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > 20000) begin
          fail($sformatf("window %0d: completions missing", w));
        end
      end
    end
    cpl_first = MAX_CYCLES;
    cpl_last = -1;
    late = -1;
    worst = 0;
    for (int j = first; j <= last; j++) begin
      if (measure && rsp_has_cpl[j]) begin
        if (rsp_cpl_cycle[j] < cpl_first) begin
          cpl_first = rsp_cpl_cycle[j];
        end
        if (rsp_cpl_cycle[j] > cpl_last) begin
          cpl_last = rsp_cpl_cycle[j];
        end
        if (rsp_cpl_cycle[j] - rsp_accept_cycle[j] - 1 > worst) begin
          worst = rsp_cpl_cycle[j] - rsp_accept_cycle[j] - 1;
        end
        if ((flags & WINDOW_LATENCY) != 0 && !rsp_keyed[j] && late < 0
            && rsp_cpl_cycle[j] - rsp_accept_cycle[j] - 1 != LATENCY_DIRECT) begin
          late = j;
        end
      end
    end
    cpl_rate = 0;
    if (cpl_last >= cpl_first) begin
      cpl_count = cpl_total_at[cpl_last] - cpl_total_at[cpl_first - 1];
      cpl_rate = cpl_count * 1000 / (cpl_last - cpl_first + 1);
    end
    $display("window %0d: %0d responses in %0d cycles, %0d per kcycle; completions %0d per kcycle",
             w, count, span, rsp_rate, cpl_rate);
    // the worst latency in the window, under its own traffic, is printed but is
    // not the latency figure, which finish_run prints
    if (measure) begin
      $display("window %0d: worst latency %0d cycles from acceptance to completion", w, worst);
    end
    if ((flags & WINDOW_FLOOD_FIGURES) != 0) begin
      $display("FIGURE flood_rsp_per_kcycle %0d", rsp_rate);
      $display("FIGURE flood_cpl_per_kcycle %0d", cpl_rate);
      $display("FIGURE flood_start_ns %0.1f", (real'(window_first_offer[w]) + 0.5) * period_ns);
      $display("FIGURE flood_end_ns %0.1f", (real'(cpl_last) + 0.5) * period_ns);
    end
    if (rsp_rate < min_rsp) begin
      fail($sformatf("window %0d: %0d responses per kcycle, below %0d", w, rsp_rate, min_rsp));
    end
    if (cpl_rate < min_cpl) begin
      fail($sformatf("window %0d: %0d completions per kcycle, below %0d", w, cpl_rate, min_cpl));
    end
    if ((flags & WINDOW_ALC_READY) != 0 && alc_stalls != window_alc_stalls[w]) begin
      fail($sformatf("window %0d: alc_ready low in %0d cycles with an allocate offered", w,
                     alc_stalls - window_alc_stalls[w]));
    end
    if (late >= 0) begin
      fail($sformatf("response %0d left %0d cycles after acceptance without contention", late,
                     rsp_cpl_cycle[late] - rsp_accept_cycle[late] - 1));
    end
  endtask

  task automatic shift(input int cycles);
    real start_ns;
    core_active = 1'b0;
    judge = 1'b0;
    test_active = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1.0;
    test_run = 1'b1;
    start_ns = $realtime;
    repeat (cycles) @(posedge test_clk0);
    $display("FIGURE shift_start_ns %0.1f", start_ns);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    test_run = 1'b0;
    #10.0;

    // capture cycles with the core reset straight from its pin, which every
    // group's test clock must apply
    scan_en = 1'b0;
    rst_n = 1'b0;
    #1.0;
    test_run = 1'b1;
    repeat (4) @(posedge test_clk3);
    test_run = 1'b0;
    #10.0;
    if (rsp_ready !== 1'b0 || alc_ready !== 1'b0 || cpl_valid !== 1'b0 || sr_valid !== 1'b0
        || key_valid !== 1'b0) begin
      fail($sformatf("capture reset left rsp_ready %b alc_ready %b cpl_valid %b sr_valid %b key_valid %b",
                     rsp_ready, alc_ready, cpl_valid, sr_valid, key_valid));
    end
    rst_n = 1'b1;
    #1.0;
    @(negedge clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_active = 1'b0;
    @(negedge clk);
  endtask

  task automatic finish_run();
    int missing;
    if (rsp_ptr != n_rsp || alc_ptr != n_alc) begin
      fail($sformatf("stimulus left: response %0d of %0d, allocate %0d of %0d", rsp_ptr, n_rsp,
                     alc_ptr, n_alc));
    end
    if (sr_ptr != n_sr) begin
      fail($sformatf("send retires missing from %0d of %0d", sr_ptr, n_sr));
    end
    if (key_ptr != n_key) begin
      fail($sformatf("freed keys missing from %0d of %0d", key_ptr, n_key));
    end
    missing = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (cpl_head[q] >= 0) begin
        $display("queue %0d: completion of response %0d missing", q, int'(cpl_mem[cpl_head[q]][175:160]));
        missing = missing + 1;
      end
    end
    if (missing != 0) begin
      fail($sformatf("completions missing on %0d queues", missing));
    end
    if (ring_done != n_ring) begin
      fail($sformatf("ring accesses done %0d of %0d", ring_done, n_ring));
    end
    $display("%0d responses, %0d allocates, %0d completions, %0d ring accesses in %0d cycles",
             n_rsp, n_alc, cpl_total, n_ring, cycle);

    // The latency figure is the worst latency without contention over both kinds
    // of completion, a direct post and one whose response freed a key, so a run
    // that measures it must measure both.
    if (probe_direct + probe_keyed != n_probe) begin
      fail($sformatf("%0d of %0d responses accepted without contention completed", probe_direct + probe_keyed,
                     n_probe));
    end
    if (n_probe > 0) begin
      if (probe_direct == 0 || probe_keyed == 0) begin
        fail($sformatf("latency measured on %0d direct posts and %0d completions that freed a key",
                       probe_direct, probe_keyed));
      end
      $display("latency without contention: %0d cycles for %0d direct posts, %0d cycles for %0d completions that freed a key",
               latency_direct_max, probe_direct, latency_keyed_max, probe_keyed);
      $display("FIGURE latency_max_cycles %0d",
               latency_keyed_max > latency_direct_max ? latency_keyed_max : latency_direct_max);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_script();
    logic [127:0] step;
    int code;
    int a;
    int b;
    int c;
    int d;
    int idle;
    for (op_index = 0; op_index < n_script; op_index++) begin
      step = script_mem[op_index];
      code = int'(step[127:120]);
      a = int'(step[119:96]);
      b = int'(step[95:64]);
      c = int'(step[63:32]);
      d = int'(step[31:0]);
      op_start = cycle;
      case (code)
        OP_END: begin
          finish_run();
          return;
        end
        OP_WAIT: begin
          repeat (a) @(negedge clk);
        end
        OP_MARK: begin
          mark_set[a] = 1'b1;
          mark_time[a] = cycle;
        end
        OP_QUIET: begin
          quiet_stalled = b != 0;
          idle = 0;
          while (idle < a) begin
            @(negedge clk);
            idle = activity ? 0 : idle + 1;
          end
          if (!quiet_stalled && !(rsp_ready && alc_ready)) begin
            fail($sformatf("idle engine with rsp_ready %b alc_ready %b", rsp_ready, alc_ready));
          end
          quiet_stalled = 1'b0;
        end
        OP_POLICY: begin
          case (a)
            KNOB_RSP_GAP: rsp_gap_chance = 8'(b);
            KNOB_ALC_GAP: alc_gap_chance = 8'(b);
            KNOB_SR_READY: begin
              sr_mode = 2'(b);
              sr_chance = 8'(c);
            end
            KNOB_KEY_READY: begin
              key_mode = 2'(b);
              key_chance = 8'(c);
            end
            KNOB_DMA_DELAY: begin
              dma_delay_min = b;
              dma_delay_extra = c;
            end
            KNOB_DMA_HOLD: dma_hold = b != 0;
            KNOB_DB_SKIP: db_skip = 8'(b);
            KNOB_RING_FILL: begin
              ring_fill_mode = 2'(b);
              ring_fill_chance = 8'(c);
            end
            default: fail($sformatf("unknown policy %0d", a));
          endcase
          @(negedge clk);
        end
        OP_CORE_RESET: begin
          core_reset(a, b, c);
        end
        OP_RING_RESET: begin
          idle = ring_reset_done;
          ring_reset_length = a;
          ring_reset_delay = b;
          ring_reset_request = ring_reset_request + 1;
          while (ring_reset_done == idle) begin
            @(negedge clk);
          end
        end
        OP_HOST, OP_HOST_QUEUE, OP_DOORBELL: begin
          host_command_valid = 1'b1;
          host_command_queue = 16'(a);
          host_command_value = (code == OP_DOORBELL) ? ((a << 16) | (b & 16'hFFFF)) : b;
          host_command_count = c;
          host_command_kind = (code == OP_HOST) ? 2'd0 : (code == OP_HOST_QUEUE) ? 2'd1 : 2'd2;
          @(negedge clk);
          host_command_valid = 1'b0;
        end
        OP_DMA_RETURN: begin
          dma_return_valid = 1'b1;
          dma_return_count = a;
          @(negedge clk);
          dma_return_valid = 1'b0;
        end
        OP_WAIT_RSP: begin
          while (rsp_ptr < a) begin
            @(negedge clk);
          end
        end
        OP_WAIT_ALC: begin
          while (alc_ptr < a) begin
            @(negedge clk);
          end
        end
        OP_RING: begin
          ring_released = a;
        end
        OP_WAIT_RING: begin
          while (ring_done < a) begin
            @(negedge clk);
          end
        end
        OP_WINDOW_START: begin
          window_open[a] = 1'b1;
          window_first_rsp[a] = rsp_ptr;
          window_first_offer[a] = -1;
          window_alc_stalls[a] = alc_stalls;
        end
        OP_WINDOW_END: begin
          window_end(a, b, c, d);
        end
        OP_SHIFT: begin
          shift(a);
        end
        OP_EXPECT_STALL: begin
          @(negedge clk);
          if (!(rsp_valid && !rsp_ready)) begin
            fail("rsp_ready high with the staging buffer or an output queue full");
          end
        end
        OP_EXPECT_LEFT: begin
          for (int n = 0; n < a; n++) begin
            if (int'(cpl_mem[n][199:192]) == epoch && rsp_cpl_cycle[int'(cpl_mem[n][175:160])] < 0) begin
              fail($sformatf("completion of response %0d held with its queue eligible",
                             int'(cpl_mem[n][175:160])));
            end
          end
        end
        default: fail($sformatf("unknown script operation %0d", code));
      endcase
    end
    fail("script ended without an end operation");
  endtask

  // load, reset and run
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    folder = (test == "random") ? $sformatf("tests/cases/random_%0d", seed) : {"tests/cases/", test};

    for (int n = 0; n < 16; n++) begin
      meta[n] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF) begin
      $display("BENCH FAIL no stimulus for test %s in %s", test, folder);
      $finish;
    end
    n_alc = int'(meta[0]);
    n_rsp = int'(meta[1]);
    n_ring = int'(meta[2]);
    n_script = int'(meta[3]);
    n_cpl = int'(meta[4]);
    n_sr = int'(meta[5]);
    n_key = int'(meta[6]);
    num_qp = int'(meta[7]);
    rng_node_id = 6'(meta[8]);
    if (n_alc > 0) $readmemh({folder, "/alc.hex"}, alc_mem, 0, n_alc - 1);
    if (n_rsp > 0) $readmemh({folder, "/rsp.hex"}, rsp_mem, 0, n_rsp - 1);
    if (n_script > 0) $readmemh({folder, "/script.hex"}, script_mem, 0, n_script - 1);
    if (n_cpl > 0) $readmemh({folder, "/cpl.hex"}, cpl_mem, 0, n_cpl - 1);
    if (n_sr > 0) $readmemh({folder, "/sr.hex"}, sr_mem, 0, n_sr - 1);
    if (n_key > 0) $readmemh({folder, "/key.hex"}, key_mem, 0, n_key - 1);

    for (int n = 0; n < MAX_RSP; n++) begin
      rsp_accept_cycle[n] = -1;
      rsp_cpl_cycle[n] = -1;
      cpl_of_rsp[n] = -1;
      rsp_has_cpl[n] = 1'b0;
      rsp_keyed[n] = 1'b0;
    end
    for (int n = 0; n < MAX_ALC; n++) begin
      alc_accept_cycle[n] = -1;
    end
    for (int n = 0; n < MAX_KEY; n++) begin
      key_cycle[n] = -1;
    end
    for (int n = 0; n < n_key; n++) begin
      rsp_keyed[int'(key_mem[n][47:32])] = 1'b1;
    end
    n_probe = 0;
    for (int n = 0; n < n_rsp; n++) begin
      n_probe = n_probe + int'(rsp_mem[n][234]);
    end
    for (int q = 0; q < QUEUES; q++) begin
      cpl_head[q] = -1;
    end
    for (int n = n_cpl - 1; n >= 0; n--) begin
      cpl_next[n] = cpl_head[int'(cpl_mem[n][159:144])];
      cpl_head[int'(cpl_mem[n][159:144])] = n;
      rsp_has_cpl[int'(cpl_mem[n][175:160])] = 1'b1;
      cpl_of_rsp[int'(cpl_mem[n][175:160])] = n;
    end
    for (int n = 0; n < n_cpl; n++) begin
      cpl_prev[n] = -1;
    end
    for (int n = 0; n < n_cpl; n++) begin
      if (cpl_next[n] >= 0 && cpl_mem[cpl_next[n]][199:192] == cpl_mem[n][199:192]) begin
        cpl_prev[cpl_next[n]] = n;
      end
    end
    for (int n = 0; n < MAX_CYCLES; n++) begin
      cpl_total_at[n] = 0;
      rsp_at_cycle[n] = -1;
    end
    for (int m = 0; m < 256; m++) begin
      mark_time[m] = 0;
    end
    for (int w = 0; w < 8; w++) begin
      window_open[w] = 1'b0;
      window_first_offer[w] = -1;
      window_first_rsp[w] = 0;
      window_alc_stalls[w] = 0;
    end

    cycle = 0;
    epoch = 0;
    core_active = 1'b0;
    core_active_1 = 1'b0;
    core_out_delayed = 1'b0;
    judge = 1'b0;
    core_reset_count = 0;
    partner_restart = 1'b0;
    test_active = 1'b0;
    low_check_from = MAX_CYCLES;
    low_check_to = 0;
    ready_check_at = -1;
    op_start = 0;
    op_index = 0;
    mark_set = '0;
    rsp_gap_chance = 8'd0;
    alc_gap_chance = 8'd0;
    sr_mode = 2'(READY_HIGH);
    sr_chance = 8'd255;
    key_mode = 2'(READY_HIGH);
    key_chance = 8'd255;
    dma_delay_min = 2;
    dma_delay_extra = 0;
    dma_hold = 1'b0;
    dma_buffer = DMA_BUFFER;
    db_skip = 8'd0;
    ring_fill_mode = 2'd0;
    ring_fill_chance = 8'd0;
    rsp_ptr = 0;
    alc_ptr = 0;
    rsp_last_accept = 0;
    alc_last_accept = 0;
    driver_random = 32'hC0FF_EE01 ^ seed;
    sr_ptr = 0;
    key_ptr = 0;
    key_epoch_base = 0;
    cpl_total = 0;
    pending_cpl = 0;
    probe_direct = 0;
    probe_keyed = 0;
    latency_direct_max = 0;
    latency_keyed_max = 0;
    alc_stalls = 0;
    host_command_valid = 1'b0;
    host_command_kind = 2'd0;
    host_command_queue = '0;
    host_command_value = 0;
    host_command_count = 0;
    dma_return_valid = 1'b0;
    dma_return_count = 0;
    ring_released = 0;
    ring_reset_request = 0;
    ring_reset_length = 6;
    ring_reset_delay = 0;
    quiet_stalled = 1'b0;
    test_run = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    alc_valid = 1'b0;
    alc_data = '0;

    // first reset, then the script
    low_check_from = 4;
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    low_check_to = cycle + 2;
    ready_check_at = cycle + 4;
    partner_restart = 1'b1;
    @(negedge clk);
    partner_restart = 1'b0;
    repeat (2) @(negedge clk);
    core_active = 1'b1;
    judge = 1'b1;
    while (ring_reset_done < 1) begin
      @(negedge clk);
    end
    run_script();
  end

endmodule
