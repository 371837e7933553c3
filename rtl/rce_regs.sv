module rce_regs #(
  parameter int NUM_QP = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [21:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic        ring_err,
  output logic [31:0] ring_rdata,
  output logic        core_in_reset,

  output logic        cfg_cq_we,
  output logic [7:0]  cfg_cq_index,
  output logic        cfg_cq_enable,
  output logic [15:0] cfg_cq_size,

  output logic [7:0]  stat_index,
  output logic [NUM_QP-1:0] stat_select,
  input  logic        stat_cq_enable,
  input  logic [15:0] stat_cq_size,
  input  logic [15:0] stat_cq_tail,
  input  logic        stat_cq_phase,
  input  logic [15:0] stat_cq_head,
  input  logic [15:0] stat_qp_outstanding,
  input  logic [7:0]  credits_avail,
  input  logic [7:0]  stage_used,

  input  logic        ev_cmd_miss,
  input  logic        ev_key_mismatch,
  input  logic [7:0]  ev_disabled_drop,
  input  logic        ev_db_error,
  input  logic        ev_alc_error
);

  localparam int COUNTERS = 5;
  localparam logic [31:0] ID_VALUE = 32'h52434501;
  localparam logic [15:0] STAGE_ENTRIES = 16'd128;
  localparam logic [7:0] QUEUE_LIMIT = 8'(NUM_QP);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    ANSWER,
    RELEASE
  } access_state_t;

  access_state_t state;
  logic request_seen;

  logic        access_we;
  logic [21:0] access_addr;
  logic        access_enable;
  logic [15:0] access_size;
  logic [NUM_QP-1:0] stat_select_next;

  logic [9:0] queue;
  logic [1:0] field;
  logic       hit_id;
  logic       hit_param;
  logic       hit_counter;
  logic       hit_credits;
  logic       hit_staged;
  logic       hit_queue;
  logic       hit_config;
  logic       size_error;
  logic       writable;
  logic       access_error;
  logic [31:0] read_data;

  logic [COUNTERS-1:0] counter_select;
  logic [COUNTERS-1:0] counter_clear;
  logic [7:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [6:1]  nibble_full [COUNTERS];
  logic [8:0]  low_sum [COUNTERS];
  logic [7:1]  lower_full [COUNTERS];
  logic [31:8] upper_next [COUNTERS];
  logic [6:1]  upper_next_full [COUNTERS];
  logic        carry [COUNTERS];
  logic        saturate [COUNTERS];
  logic [31:0] counter_next [COUNTERS];
  logic [6:1]  nibble_full_next [COUNTERS];
  logic [31:0] counter_read;

  // core reset seen by the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // ring request crossing
  rce_sync u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (request_seen)
  );

  // the ring holds address, data and write flag while its request is high,
  // so they are taken once, in the cycle the synchronized request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_we <= ring_we;
      access_enable <= ring_wdata[31];
      access_size <= ring_wdata[15:0];
    end
  end

  // The status queue select is decoded from the held ring address on the
  // crossing path, within its bound, so that rce_cq selects from flops.
  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      stat_select_next[q] = ring_addr[9:2] == 8'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_addr <= '0;
      stat_select <= NUM_QP'(1);
    end else if (state == IDLE && request_seen) begin
      access_addr <= ring_addr;
      stat_select <= stat_select_next;
    end
  end

  // the status inputs are sampled two cycles after the index is set, so
  // they may come through one register
  assign stat_index = access_addr[9:2];

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ring_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= ANSWER;
        end
        ANSWER: begin
          ring_ack <= 1'b1;
          state <= RELEASE;
        end
        default: begin
          if (!request_seen) begin
            ring_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // address decode
  assign queue = access_addr[11:2];
  assign field = access_addr[1:0];
  assign hit_id = access_addr == 22'h000000;
  assign hit_param = access_addr == 22'h000001;
  assign hit_counter = access_addr[21:3] == 19'h2 && access_addr[2:0] < 3'(COUNTERS);
  assign hit_credits = access_addr == 22'h000018;
  assign hit_staged = access_addr == 22'h000019;
  assign hit_queue = access_addr[21:12] == 10'h001 && queue < 10'(QUEUE_LIMIT);
  assign hit_config = hit_queue && field == 2'd0;
  assign writable = hit_counter || hit_config;

  // enabling a disabled queue needs a size of at least two
  assign size_error = access_we && hit_config && access_enable && !stat_cq_enable && access_size < 16'd2;
  assign access_error = !(hit_id || hit_param || hit_counter || hit_credits || hit_staged || hit_queue) || (access_we && !writable) || size_error;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_select[i] = hit_counter && access_addr[2:0] == 3'(i);
    end
  end

  // the address is stable from the settle cycle on, so the clear is decoded
  // there and registered for the answer cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter_clear[i] <= 1'b0;
      end else begin
        counter_clear[i] <= state == SETTLE && access_we && counter_select[i];
      end
    end
  end

  // queue configuration strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_cq_we <= 1'b0;
    end else begin
      cfg_cq_we <= state == ANSWER && access_we && hit_config && !size_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ANSWER) begin
      cfg_cq_index <= queue[7:0];
      cfg_cq_enable <= access_enable;
      cfg_cq_size <= access_size;
    end
  end

  // the events are registered first because their sources sit far from
  // the counters, at the inner corner and along the south edge
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[0] <= 8'(ev_cmd_miss);
      increment[1] <= 8'(ev_key_mismatch);
      increment[2] <= ev_disabled_drop;
      increment[3] <= 8'(ev_db_error);
      increment[4] <= 8'(ev_alc_error);
    end
  end

  // saturating sum
  // bits 31:8 change only on a carry out of the low byte. their next value is
  // built from flops and a flag per nibble that is set while the nibble is all
  // ones, so the carry only selects it and no 32-bit chain follows the event
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      low_sum[i] = {1'b0, counter[i][7:0]} + {1'b0, increment[i]};
      lower_full[i][1] = 1'b1;
      for (int k = 1; k < 7; k++) begin
        lower_full[i][k+1] = lower_full[i][k] && nibble_full[i][k];
      end
      for (int k = 1; k < 7; k++) begin
        upper_next[i][4*k+4 +: 4] = counter[i][4*k+4 +: 4] + 4'(lower_full[i][k]);
        upper_next_full[i][k] = upper_next[i][4*k+4 +: 4] == 4'hf;
      end
      carry[i] = low_sum[i][8];
      saturate[i] = carry[i] && lower_full[i][7];
      counter_next[i][31:8] = (upper_next[i] & {24{carry[i]}}) | (counter[i][31:8] & {24{!carry[i]}}) | {24{saturate[i]}};
      counter_next[i][7:0] = low_sum[i][7:0] | {8{saturate[i]}};
      nibble_full_next[i] = (upper_next_full[i] & {6{carry[i]}}) | (nibble_full[i] & {6{!carry[i]}}) | {6{saturate[i]}};
    end
  end

  // a clear and an event in one cycle leave the event counted
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= '0;
        nibble_full[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= 32'(increment[i]);
        nibble_full[i] <= '0;
      end else begin
        counter[i] <= counter_next[i];
        nibble_full[i] <= nibble_full_next[i];
      end
    end
  end

  always_comb begin
    counter_read = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_select[i]) begin
        counter_read = counter[i];
      end
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end else if (hit_param) begin
      read_data = {8'd0, STAGE_ENTRIES, QUEUE_LIMIT};
    end else if (hit_counter) begin
      read_data = counter_read;
    end else if (hit_credits) begin
      read_data = {24'd0, credits_avail};
    end else if (hit_staged) begin
      read_data = {24'd0, stage_used};
    end else if (hit_queue) begin
      case (field)
        2'd0: read_data = {stat_cq_enable, 15'd0, stat_cq_size};
        2'd1: read_data = {15'd0, stat_cq_phase, stat_cq_tail};
        2'd2: read_data = {16'd0, stat_cq_head};
        default: read_data = {16'd0, stat_qp_outstanding};
      endcase
    end
  end

  // answer, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == ANSWER) begin
      ring_err <= access_error;
      ring_rdata <= read_data;
    end
  end

endmodule
