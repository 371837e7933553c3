module rce_retire
  import rce_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ret_valid,
  input  logic [7:0]  ret_queue,
  input  logic [15:0] ret_swr_index,
  input  logic        inc_valid,
  input  logic [7:0]  inc_queue,

  output logic        sr_valid,
  input  logic        sr_ready,
  output logic [31:0] sr_data,
  output logic [4:0]  retire_space,

  input  logic [7:0]  stat_index,
  output logic [15:0] stat_qp_outstanding
);

  logic [23:0] queue_item [RETIRE_DEPTH];
  logic [4:0]  queue_wr_ptr;
  logic [4:0]  queue_rd_ptr;
  logic [4:0]  queue_count;
  logic        queue_empty;
  logic        advance;
  logic [23:0] head;

  logic [OUTSTANDING_W-1:0] outstanding [NUM_QP];
  logic       decrement_valid;
  logic [7:0] decrement_queue;
  logic [OUTSTANDING_W-1:0] stat_outstanding;

  // send-retire queue
  assign queue_count = queue_wr_ptr - queue_rd_ptr;
  assign queue_empty = queue_wr_ptr == queue_rd_ptr;
  assign retire_space = 5'(RETIRE_DEPTH) - queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_ptr <= '0;
    end else if (ret_valid) begin
      queue_wr_ptr <= queue_wr_ptr + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      queue_item[queue_wr_ptr[3:0]] <= {ret_queue, ret_swr_index};
    end
  end

  // output stage at the pins, advanced by sr_ready without a register
  assign advance = !sr_valid || sr_ready;
  assign head = queue_item[queue_rd_ptr[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      sr_valid <= 1'b0;
      queue_rd_ptr <= '0;
    end else if (advance) begin
      sr_valid <= !queue_empty;
      if (!queue_empty) begin
        queue_rd_ptr <= queue_rd_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !queue_empty) begin
      sr_data <= {8'd0, head};
    end
  end

  // outstanding commands per queue pair
  // the decrement is applied a cycle after the match, which keeps the match
  // out of the count adders, and the status read subtracts it while it waits
  always_ff @(posedge clk) begin
    if (rst) begin
      decrement_valid <= 1'b0;
    end else begin
      decrement_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      decrement_queue <= ret_queue;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (rst) begin
        outstanding[q] <= '0;
      end else begin
        outstanding[q] <= outstanding[q] + OUTSTANDING_W'(inc_valid && inc_queue == 8'(q)) - OUTSTANDING_W'(decrement_valid && decrement_queue == 8'(q));
      end
    end
  end

  always_comb begin
    stat_outstanding = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      if (stat_index == 8'(q)) begin
        stat_outstanding = outstanding[q];
      end
    end
    stat_outstanding = stat_outstanding - OUTSTANDING_W'(decrement_valid && decrement_queue == stat_index);
  end

  always_ff @(posedge clk) begin
    stat_qp_outstanding <= 16'(stat_outstanding);
  end

endmodule
