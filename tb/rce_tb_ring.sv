module rce_tb_ring #(
  parameter int SEED = 5,
  // from rce_tb_setup.svh
  parameter int MAX_RING,
  parameter int RING_NO_ANSWER,
  parameter int RING_ABORTABLE,
  parameter int RING_DOUBLE,
  parameter int SOURCE_STAGED,
  parameter int SOURCE_CREDITS
) (
  input  logic         ring_clk,
  input  logic [5:0]   node_id,
  input  int           ring_count,
  input  int           released,
  input  logic [255:0] mark_set,
  input  logic         test_active,
  input  logic [1:0]   fill_mode,
  input  logic [7:0]   fill_chance,
  input  int           staged_expect,
  input  int           credits_expect,

  input  logic         core_rst_n,
  input  logic         core_out,
  input  int           core_reset_count,

  input  int           reset_request,
  input  int           reset_length,
  input  int           reset_delay,
  output int           reset_done,

  output logic         ring_rst_n,
  output logic         rng_in_valid,
  output logic [63:0]  rng_in_data,
  input  logic         rng_out_valid,
  input  logic [63:0]  rng_out_data,

  output int           done,
  output logic         busy
);

  localparam logic [3:0] FLAG_NO_ANSWER = 4'(RING_NO_ANSWER);
  localparam logic [3:0] FLAG_ABORTABLE = 4'(RING_ABORTABLE);
  localparam logic [3:0] FLAG_DOUBLE = 4'(RING_DOUBLE);

  localparam logic [1:0] STATUS_DATA = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam int ANSWER_TIMEOUT = 400;

  logic [191:0] ring_mem [MAX_RING];

  int          ring_cycle;
  int          mark_seen [256];
  logic [31:0] random_state;

  // reset sequencing
  int          reset_taken;
  int          reset_state;
  int          reset_left;
  int          reset_edge;
  int          release_edge;
  logic        judging;

  // access in progress
  logic        waiting;
  logic [63:0] request;
  logic [31:0] expect_value;
  logic [31:0] expect_mask;
  logic [3:0]  allowed;
  logic [3:0]  source;
  logic [3:0]  flags;
  int          fill_left;
  logic        double_left;
  int          request_edge;
  int          request_resets;
  logic        error_required;
  logic        answer_required;

  // core reset as the ring sees it
  int          low_edges;
  int          ready_edges;

  logic        sent_valid;
  logic [63:0] sent_data;

  initial begin
    string test;
    string folder;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    folder = (test == "random") ? $sformatf("tests/cases/random_%0d", seed) : {"tests/cases/", test};
    for (int n = 0; n < MAX_RING; n++) begin
      ring_mem[n] = '0;
    end
    $readmemh({folder, "/ring.hex"}, ring_mem);
    for (int m = 0; m < 256; m++) begin
      mark_seen[m] = -1;
    end
    random_state = SEED + seed;
    ring_cycle = 0;
    reset_taken = 0;
    reset_state = 2;
    reset_left = 6;
    reset_edge = 0;
    release_edge = 0;
    reset_done = 0;
    judging = 1'b0;
    waiting = 1'b0;
    request = '0;
    expect_value = '0;
    expect_mask = '0;
    allowed = '0;
    source = '0;
    flags = '0;
    fill_left = 0;
    double_left = 1'b0;
    request_edge = 0;
    request_resets = 0;
    error_required = 1'b0;
    answer_required = 1'b0;
    low_edges = 0;
    ready_edges = 0;
    sent_valid = 1'b0;
    sent_data = '0;
    done = 0;
    busy = 1'b0;
    ring_rst_n = 1'b0;
    rng_in_valid = 1'b0;
    rng_in_data = '0;
  end

  logic failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL ring: %s at %0t", message, $time);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [63:0] other_frame(input logic [31:0] value, input logic occupied);
    logic [5:0] node;
    logic [1:0] opcode;
    node = 6'((int'(node_id) + 1 + int'(value[5:0]) % 63) % 64);
    opcode = occupied ? 2'(1 + int'(value[7:6]) % 3) : value[7:6];
    return {opcode, node, value[31:8], value ^ 32'h5A5A_0F0F};
  endfunction

  function automatic logic [31:0] expected_data();
    if (source == SOURCE_STAGED) begin
      return staged_expect;
    end
    if (source == SOURCE_CREDITS) begin
      return credits_expect;
    end
    return expect_value;
  endfunction

  task automatic check_answer(input logic [63:0] answer);
    logic [1:0] status;
    status = answer[55:54];
    if (!allowed[status]) begin
      fail($sformatf("answer status %0d to %h is not allowed (mask %b)", status, request, allowed));
    end
    if (error_required && status != STATUS_ERROR) begin
      fail($sformatf("access %h during a core reset answered with status %0d", request, status));
    end
    if (answer_required && request_resets == core_reset_count && status == STATUS_ERROR
        && (allowed & 4'b0110) != 0) begin
      fail($sformatf("access %h out of reset answered with an error", request));
    end
    if (answer[53:32] != request[53:32]) begin
      fail($sformatf("answer address %h for request %h", answer[53:32], request));
    end
    if (status == STATUS_DATA) begin
      if (((answer[31:0] ^ expected_data()) & expect_mask) != 0) begin
        fail($sformatf("read of %h returned %h, expected %h under %h", request[55:32],
                       answer[31:0], expected_data(), expect_mask));
      end
    end
    else if (answer[31:0] != 0) begin
      fail($sformatf("answer with status %0d to %h carries data %h", status, request, answer[31:0]));
    end
  endtask

  always @(posedge ring_clk) begin
    logic        out_idle;
    logic        out_answer;
    logic        sent_idle;
    logic        sent_ours;
    logic        inserted;
    logic [191:0] item;
    int          mark;
    logic [63:0] frame;
    logic        drive_valid;
    logic [63:0] drive_data;

    ring_cycle = ring_cycle + 1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);

    for (int m = 1; m < 256; m++) begin
      if (mark_set[m] && mark_seen[m] < 0) begin
        mark_seen[m] = ring_cycle;
      end
    end
    low_edges = core_rst_n ? 0 : low_edges + 1;
    ready_edges = core_out ? ready_edges + 1 : 0;

    // requirements for the request sampled at this edge
    if (waiting && ring_cycle == request_edge) begin
      error_required = !core_rst_n && low_edges >= 5;
      answer_required = ready_edges >= 4;
      request_resets = core_reset_count;
    end

    // frame check: what left the node against what it sampled one edge ago
    out_idle = !rng_out_valid || rng_out_data[63:62] == 2'd0;
    out_answer = rng_out_valid && rng_out_data[63:62] == 2'd3 && rng_out_data[61:56] == node_id;
    sent_idle = !sent_valid || sent_data[63:62] == 2'd0;
    sent_ours = sent_valid && (sent_data[63:62] == 2'd1 || sent_data[63:62] == 2'd2)
                && sent_data[61:56] == node_id;
    inserted = 1'b0;
    if (judging && !test_active) begin
      if (reset_state == 2 || (reset_state == 3 && ring_cycle <= release_edge + 2)) begin
        if (ring_cycle >= reset_edge + 5 && rng_out_valid) begin
          fail("rng_out_valid high during a ring reset");
        end
      end
      else if (sent_idle) begin
        if (!out_idle && !out_answer) begin
          fail($sformatf("idle slot left as %h", rng_out_data));
        end
        inserted = out_answer;
      end
      else if (sent_ours) begin
        if (!out_idle) begin
          fail($sformatf("consumed request %h left as %h", sent_data, rng_out_data));
        end
      end
      else if (!rng_out_valid || rng_out_data != sent_data) begin
        fail($sformatf("frame %h passed as %h (valid %b)", sent_data, rng_out_data, rng_out_valid));
      end
    end

    if (inserted) begin
      if (!waiting || ring_cycle <= request_edge) begin
        fail($sformatf("answer %h with no access waiting", rng_out_data));
      end
      check_answer(rng_out_data);
      waiting = 1'b0;
      done = done + 1;
    end
    else if (waiting && judging && !test_active && reset_state == 0) begin
      if (answer_required && request_resets == core_reset_count && sent_idle
          && ring_cycle - 1 >= request_edge + 8) begin
        fail($sformatf("no answer to %h in the idle slot %0d cycles after the request",
                       request, ring_cycle - 1 - request_edge));
      end
      if (ring_cycle > request_edge + ANSWER_TIMEOUT) begin
        fail($sformatf("no answer to %h", request));
      end
    end

    // ring reset requested by the script
    if (reset_state == 0 && reset_taken != reset_request) begin
      reset_taken = reset_request;
      reset_state = 1;
      reset_left = reset_delay;
    end
    if (reset_state == 1) begin
      if (reset_left == 0) begin
        reset_state = 2;
        reset_left = reset_length;
        reset_edge = ring_cycle;
        ring_rst_n <= 1'b0;
      end
      else begin
        reset_left = reset_left - 1;
      end
    end
    else if (reset_state == 2) begin
      if (ring_cycle == reset_edge + 5 && waiting) begin
        if ((flags & FLAG_ABORTABLE) == 0) begin
          fail($sformatf("access %h lost in a ring reset", request));
        end
        waiting = 1'b0;
        done = done + 1;
      end
      if (ring_cycle >= reset_edge + reset_length && ring_cycle >= reset_edge + 5) begin
        reset_state = 3;
        release_edge = ring_cycle;
        ring_rst_n <= 1'b1;
      end
    end
    else if (reset_state == 3 && ring_cycle == release_edge + 4) begin
      reset_state = 0;
      judging = 1'b1;
      reset_done = reset_done + 1;
    end
    if (test_active) begin
      judging = 1'b0;
      waiting = 1'b0;
    end

    // next frame
    drive_valid = 1'b0;
    drive_data = 64'(random_state) << 3;
    if (reset_state == 0 && !test_active) begin
      if (!waiting && done < released && done < ring_count) begin
        item = ring_mem[done];
        mark = int'(item[143:136]);
        if (mark == 0 || (mark_seen[mark] >= 0 && ring_cycle >= mark_seen[mark] + int'(item[155:144]))) begin
          frame = item[63:0];
          drive_valid = 1'b1;
          drive_data = frame;
          if ((item[159:156] & FLAG_NO_ANSWER) != 0) begin
            done = done + 1;
          end
          else begin
            waiting = 1'b1;
            request = frame;
            expect_value = item[95:64];
            expect_mask = item[127:96];
            allowed = item[131:128];
            source = item[135:132];
            flags = item[159:156];
            fill_left = int'(item[175:160]);
            double_left = (item[159:156] & FLAG_DOUBLE) != 0;
            request_edge = ring_cycle + 1;
            error_required = 1'b0;
            answer_required = 1'b0;
          end
        end
      end
      else if (waiting && double_left) begin
        // a second access to this node while the first is unanswered
        double_left = 1'b0;
        drive_valid = 1'b1;
        drive_data = request ^ (64'd1 << 32);
      end
      else if (waiting && fill_left > 0) begin
        fill_left = fill_left - 1;
        drive_valid = 1'b1;
        drive_data = other_frame(random_state, 1'b1);
      end
      else if (fill_mode == 2'd2 && random_state[31:24] < fill_chance) begin
        drive_valid = 1'b1;
        drive_data = other_frame(random_state, random_state[8]);
      end
    end
    rng_in_valid <= drive_valid;
    rng_in_data <= drive_data;
    sent_valid <= rng_in_valid;
    sent_data <= rng_in_data;
    busy <= waiting || (done < released && done < ring_count) || reset_state != 0;
  end

endmodule
