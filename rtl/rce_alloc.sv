module rce_alloc
  import rce_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         alc_valid,
  output logic         alc_ready,
  input  logic [127:0] alc_data,

  input  logic         key_rd_valid,
  input  logic [8:0]   key_rd_word,

  output logic         wr_valid,
  output logic [9:0]   wr_index,
  output cmd_entry_t   wr_entry,
  output logic         kwr_valid,
  output logic [9:0]   kwr_index,
  output logic [31:0]  kwr_key,

  output logic         inc_valid,
  output logic [7:0]   inc_queue,
  output logic         ev_alc_error
);

  logic   a0_valid;
  alloc_t a0;

  alloc_t     fifo [ALLOC_DEPTH];
  logic [2:0] fifo_wr_ptr;
  logic [2:0] fifo_rd_ptr;
  logic [2:0] fifo_count;
  logic       fifo_empty;
  logic       fifo_last;
  logic       push;
  logic       pop;

  logic       a1_valid;
  alloc_t     a1;
  logic       queue_legal;
  logic       hold;
  logic [ALLOC_DEPTH-1:0] fifo_key_meet;
  logic       a0_key_meet;
  logic       key_meet;
  logic       leave;
  logic [2:0] pending;

  // a0: port register
  always_ff @(posedge clk) begin
    if (rst) begin
      a0_valid <= 1'b0;
    end else begin
      a0_valid <= alc_valid && alc_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (alc_ready) begin
      a0 <= alc_data[98:0];
    end
  end

  // a1: the queue head, or the port register when the queue is empty
  assign fifo_count = fifo_wr_ptr - fifo_rd_ptr;
  assign fifo_last = fifo_count == 3'd1;
  assign a1_valid = a0_valid || !fifo_empty;
  assign a1 = fifo_empty ? a0 : fifo[fifo_rd_ptr[1:0]];
  assign queue_legal = a1.queue_pair < 8'(NUM_QP);

  // a key write to the word that r4 reads on the same edge would leave the read
  // data unknown for both records, so the allocate waits a cycle
  // each candidate is compared with the read word before the a1 select, to
  // keep the compare off the path from the select to the table writes
  always_comb begin
    for (int e = 0; e < ALLOC_DEPTH; e++) begin
      fifo_key_meet[e] = fifo[e].key_index[9:1] == key_rd_word;
    end
  end

  assign a0_key_meet = a0.key_index[9:1] == key_rd_word;
  assign key_meet = fifo_empty ? a0_key_meet : fifo_key_meet[fifo_rd_ptr[1:0]];
  assign hold = a1_valid && queue_legal && a1.key_present && key_rd_valid && key_meet;
  assign leave = a1_valid && !hold;

  assign push = a0_valid && !(fifo_empty && leave);
  assign pop = !fifo_empty && leave;

  // the empty flag is kept in a flop, because a pointer compare in front of
  // the a1 select would lengthen every table write path
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_empty <= 1'b1;
    end else if (push) begin
      fifo_empty <= 1'b0;
    end else if (pop) begin
      fifo_empty <= fifo_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
    end else begin
      if (push) begin
        fifo_wr_ptr <= fifo_wr_ptr + 3'd1;
      end
      if (pop) begin
        fifo_rd_ptr <= fifo_rd_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_wr_ptr[1:0]] <= a0;
    end
  end

  // table writes
  assign wr_valid = leave && queue_legal;
  assign wr_index = a1.cmd_index;
  assign wr_entry = {7'd0, a1.key_present, a1.generation, a1.key_index, a1.swr_index, a1.queue_pair, a1.host_tag};
  assign kwr_valid = wr_valid && a1.key_present;
  assign kwr_index = a1.key_index;
  assign kwr_key = a1.remote_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid <= 1'b0;
      ev_alc_error <= 1'b0;
    end else begin
      inc_valid <= wr_valid;
      ev_alc_error <= leave && !queue_legal;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      inc_queue <= a1.queue_pair;
    end
  end

  // ready counts the port register as taken whenever ready was high, since
  // alc_valid is not looked at before the port register
  assign pending = fifo_count + 3'(a0_valid) - 3'(leave) + 3'(alc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      alc_ready <= 1'b0;
    end else begin
      alc_ready <= pending < 3'(ALLOC_DEPTH);
    end
  end

endmodule
