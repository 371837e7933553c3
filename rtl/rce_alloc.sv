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

  alloc_t     queue [ALLOC_DEPTH];
  logic [2:0] queue_count;
  logic [2:0] write_slot;
  logic       head_valid;
  logic       head_select;
  logic       push;
  logic       pop;

  logic       a1_valid;
  alloc_t     a1;
  logic       queue_legal;
  logic       hold;
  logic       head_key_meet;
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
  assign a1_valid = a0_valid || head_valid;
  assign a1 = head_select ? queue[0] : a0;
  assign queue_legal = a1.queue_pair < 8'(NUM_QP);

  // a key write to the word that r4 reads on the same edge would leave the read
  // data unknown for both records, so the allocate waits a cycle
  // both candidates are compared with the read word before the a1 select, to
  // keep the compare off the path from the select to the table writes
  assign head_key_meet = queue[0].key_index[9:1] == key_rd_word;
  assign a0_key_meet = a0.key_index[9:1] == key_rd_word;
  assign key_meet = head_select ? head_key_meet : a0_key_meet;
  assign hold = a1_valid && queue_legal && a1.key_present && key_rd_valid && key_meet;
  assign leave = a1_valid && !hold;

  assign push = a0_valid && !(!head_valid && leave);
  assign pop = head_valid && leave;

  // head flags
  // head_select is a copy of head_valid that drives only the a1 select, so that
  // placement can put it beside the port register and the head, away from the
  // count; both flops carry keep, since synthesis would merge them
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_select <= 1'b0;
    end else if (push) begin
      head_valid <= 1'b1;
      head_select <= 1'b1;
    end else if (pop) begin
      head_valid <= queue_count != 3'd1;
      head_select <= queue_count != 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // queue entries
  // a pop moves every entry down one place, and a push writes the first entry
  // left free after the move
  assign write_slot = queue_count - 3'(pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int e = 0; e < ALLOC_DEPTH - 1; e++) begin
        queue[e] <= queue[e + 1];
      end
    end
    if (push) begin
      queue[write_slot[1:0]] <= a0;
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
  assign pending = queue_count + 3'(a0_valid) - 3'(leave) + 3'(alc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      alc_ready <= 1'b0;
    end else begin
      alc_ready <= pending < 3'(ALLOC_DEPTH);
    end
  end

endmodule
