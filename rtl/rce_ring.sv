module rce_ring (
  input  logic        clk_ring,
  input  logic        rst_ring,

  input  logic        rng_in_valid,
  input  logic [63:0] rng_in_data,
  output logic        rng_out_valid,
  output logic [63:0] rng_out_data,
  input  logic [5:0]  rng_node_id,

  output logic        ring_req,
  output logic        ring_we,
  output logic [21:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        ring_ack,
  input  logic        ring_err,
  input  logic [31:0] ring_rdata,
  input  logic        core_in_reset
);

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_ANSWER = 2'd3;

  localparam logic [1:0] STATUS_WRITE_DONE = 2'b01;
  localparam logic [1:0] STATUS_READ_DATA = 2'b10;
  localparam logic [1:0] STATUS_ERROR = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    ANSWER
  } node_state_t;

  node_state_t state;
  logic        ack_seen;
  logic        core_reset_seen;

  logic [1:0]  opcode;
  logic        frame_idle;
  logic        frame_ours;
  logic        address_mapped;
  logic        take_request;
  logic        send_answer;

  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  // core domain crossings
  rce_sync u_ack_sync (
    .clk (clk_ring),
    .d   (ring_ack),
    .q   (ack_seen)
  );

  rce_sync u_core_reset_sync (
    .clk (clk_ring),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // frame decode
  assign opcode = rng_in_data[63:62];
  assign frame_idle = !rng_in_valid || opcode == OP_IDLE;
  assign frame_ours = rng_in_valid && (opcode == OP_WRITE || opcode == OP_READ) && rng_in_data[61:56] == rng_node_id;
  assign address_mapped = rng_in_data[55:54] == 2'b00;
  assign take_request = !rst_ring && state == IDLE && frame_ours;
  assign send_answer = state == ANSWER && frame_idle;

  // outgoing frame
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      rng_out_valid <= 1'b0;
    end else if (send_answer) begin
      rng_out_valid <= 1'b1;
    end else if (frame_ours) begin
      rng_out_valid <= 1'b0;
    end else begin
      rng_out_valid <= rng_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (send_answer) begin
      rng_out_data <= {OP_ANSWER, rng_node_id, answer_status, ring_addr, answer_data};
    end else if (frame_ours) begin
      rng_out_data <= '0;
    end else begin
      rng_out_data <= rng_in_data;
    end
  end

  // request held for the core while ring_req is high
  always_ff @(posedge clk_ring) begin
    if (take_request) begin
      ring_we <= opcode == OP_WRITE;
      ring_addr <= rng_in_data[53:32];
      ring_wdata <= rng_in_data[31:0];
    end
  end

  // access sequence
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      state <= IDLE;
      ring_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_ours && address_mapped) begin
            state <= HOLD;
          end else if (frame_ours) begin
            state <= ANSWER;
          end
        end
        HOLD: begin
          if (core_reset_seen) begin
            state <= ANSWER;
          end else if (!ack_seen) begin
            ring_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen || core_reset_seen) begin
            ring_req <= 1'b0;
            state <= ANSWER;
          end
        end
        default: begin
          if (frame_idle) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the answer is preset to error when a request is taken, so an unmapped
  // address and an access dropped by a core reset need no second load
  always_ff @(posedge clk_ring) begin
    if (take_request) begin
      answer_status <= STATUS_ERROR;
      answer_data <= '0;
    end else if (state == REQUEST && ack_seen) begin
      if (ring_err) begin
        answer_status <= STATUS_ERROR;
        answer_data <= '0;
      end else if (ring_we) begin
        answer_status <= STATUS_WRITE_DONE;
        answer_data <= '0;
      end else begin
        answer_status <= STATUS_READ_DATA;
        answer_data <= ring_rdata;
      end
    end
  end

endmodule
