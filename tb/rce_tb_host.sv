module rce_tb_host #(
  parameter int QUEUES = 256,
  parameter int SEED = 7,
  // host modes of a queue, from rce_tb_setup.svh
  parameter int MODE_PROMPT,
  parameter int MODE_HOLD,
  parameter int MODE_CONSUME
) (
  input  logic        clk,
  input  logic        active,
  input  logic        judge,
  input  logic        restart,
  input  int          num_qp,
  input  logic [7:0]  skip_chance,

  input  logic        command_valid,
  input  logic [1:0]  command_kind,
  input  logic [15:0] command_queue,
  input  int          command_value,
  input  int          command_count,

  input  logic        cpl_fire,
  input  logic [15:0] cpl_queue,

  output logic        db_valid,
  output logic [31:0] db_data,
  output logic        busy
);

  localparam logic [1:0] KIND_MODE = 2'd0;
  localparam logic [1:0] KIND_SIZE = 2'd1;
  localparam logic [1:0] KIND_RAW = 2'd2;

  int size     [QUEUES];
  int mode     [QUEUES];
  int written  [QUEUES];
  int consumed [QUEUES];
  int rung     [QUEUES];
  int rung_1   [QUEUES];
  int rung_2   [QUEUES];
  int rung_3   [QUEUES];
  int rung_4   [QUEUES];

  logic [31:0] random_state;
  logic        raw_pending;
  logic [31:0] raw_data;
  int          next_queue;
  int          consume_count;

  task automatic clear_queues();
    for (int q = 0; q < QUEUES; q++) begin
      size[q] = 0;
      mode[q] = MODE_PROMPT;
      written[q] = 0;
      consumed[q] = 0;
      rung[q] = 0;
      rung_1[q] = 0;
      rung_2[q] = 0;
      rung_3[q] = 0;
      rung_4[q] = 0;
    end
  endtask

  initial begin
    clear_queues();
    random_state = SEED;
    raw_pending = 1'b0;
    raw_data = '0;
    next_queue = 0;
    consume_count = 0;
    db_valid = 1'b0;
    db_data = '0;
    busy = 1'b0;
  end

  always @(posedge clk) begin
    int q;
    int found;

    if (restart) begin
      clear_queues();
      raw_pending = 1'b0;
    end

    // a completion seen at this edge was decided on doorbells driven four edges ago
    for (q = 0; q < num_qp; q++) begin
      rung_4[q] = rung_3[q];
      rung_3[q] = rung_2[q];
      rung_2[q] = rung_1[q];
      rung_1[q] = rung[q];
    end

    // host slot scoreboard
    if (judge && cpl_fire) begin
      q = int'(cpl_queue);
      if (q >= num_qp || size[q] == 0) begin
        $display("BENCH FAIL host: completion for queue %0d, which is disabled, at %0t", q, $time);
        $finish;
      end
      if (written[q] - rung_4[q] >= size[q] - 1) begin
        $display("BENCH FAIL host: queue %0d written past its head (%0d written, %0d released, size %0d) at %0t",
                 q, written[q], rung_4[q], size[q], $time);
        $finish;
      end
      written[q] = written[q] + 1;
      if (mode[q] == MODE_PROMPT) begin
        consumed[q] = written[q];
      end
    end

    if (command_valid) begin
      q = int'(command_queue);
      case (command_kind)
        KIND_MODE: begin
          if (command_value == MODE_PROMPT) begin
            consumed[q] = written[q];
            mode[q] = MODE_PROMPT;
          end
          else if (command_value == MODE_CONSUME) begin
            consume_count = written[q] - consumed[q];
            if (consume_count > command_count) begin
              consume_count = command_count;
            end
            consumed[q] = consumed[q] + consume_count;
            mode[q] = MODE_HOLD;
          end
          else begin
            mode[q] = MODE_HOLD;
          end
        end
        KIND_SIZE: begin
          size[q] = command_value;
          mode[q] = MODE_PROMPT;
          written[q] = 0;
          consumed[q] = 0;
          rung[q] = 0;
          rung_1[q] = 0;
          rung_2[q] = 0;
          rung_3[q] = 0;
          rung_4[q] = 0;
        end
        default: begin
          raw_pending = 1'b1;
          raw_data = command_value;
        end
      endcase
    end

    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);

    // one doorbell a cycle, round-robin over queues with a new head
    db_valid <= 1'b0;
    found = 0;
    for (int n = 0; n < num_qp; n++) begin
      q = (next_queue + n) % num_qp;
      if (size[q] != 0 && rung[q] != consumed[q]) begin
        found = 1;
        break;
      end
    end
    busy <= raw_pending || found != 0;
    if (active) begin
      if (raw_pending) begin
        db_valid <= 1'b1;
        db_data <= raw_data;
        raw_pending = 1'b0;
      end
      else if (found != 0 && random_state[7:0] >= skip_chance) begin
        db_valid <= 1'b1;
        db_data <= {q[15:0], 16'(consumed[q] % size[q])};
        rung[q] = consumed[q];
        next_queue = (q + 1) % num_qp;
      end
    end
  end

endmodule
