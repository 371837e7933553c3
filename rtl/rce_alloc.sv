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

  output logic         wr_select,
  output logic         wr_head_valid,
  output logic [9:0]   wr_head_index,
  output logic         wr_port_valid,
  output logic [9:0]   wr_port_index,
  output logic         kwr_select,
  output logic         kwr_head_valid,
  output logic [9:0]   kwr_head_index,
  output logic         kwr_port_valid,
  output logic [9:0]   kwr_port_index,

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
  logic       head_legal;
  logic       a0_legal;
  logic       head_key_meet;
  logic       a0_key_meet;
  logic       head_hold;
  logic       a0_hold;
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

  // a key write to the word that r4 reads on the same edge would leave the read
  // data unknown for both records, so the allocate waits a cycle
  // the legality and the hold are worked out for each candidate and selected
  // after, so that the write enables of the set decodes start from flops
  assign head_legal = queue[0].queue_pair < 8'(NUM_QP);
  assign a0_legal = a0.queue_pair < 8'(NUM_QP);
  assign head_key_meet = queue[0].key_index[9:1] == key_rd_word;
  assign a0_key_meet = a0.key_index[9:1] == key_rd_word;
  assign head_hold = head_legal && queue[0].key_present && key_rd_valid && head_key_meet;
  assign a0_hold = a0_valid && a0_legal && a0.key_present && key_rd_valid && a0_key_meet;

  assign queue_legal = head_select ? head_legal : a0_legal;
  assign hold = head_select ? head_hold : a0_hold;
  assign leave = a1_valid && !hold;

  assign push = a0_valid && !(!head_valid && leave);
  assign pop = head_valid && leave;

  // head flags
  // head_select, wr_select and kwr_select are copies of head_valid, each driving
  // one select only, so that placement can put each beside its loads; all four
  // flops carry keep, since synthesis would merge them
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_select <= 1'b0;
      wr_select <= 1'b0;
      kwr_select <= 1'b0;
    end else if (push) begin
      head_valid <= 1'b1;
      head_select <= 1'b1;
      wr_select <= 1'b1;
      kwr_select <= 1'b1;
    end else if (pop) begin
      head_valid <= queue_count != 3'd1;
      head_select <= queue_count != 3'd1;
      wr_select <= queue_count != 3'd1;
      kwr_select <= queue_count != 3'd1;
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

  // both candidates for the valid-bit set decodes, which select after the decode
  // the head's terms leave out head_valid, since they are used only while
  // wr_select and kwr_select are high
  assign wr_head_valid = head_legal && !head_hold;
  assign wr_head_index = queue[0].cmd_index;
  assign wr_port_valid = a0_valid && a0_legal && !a0_hold;
  assign wr_port_index = a0.cmd_index;
  assign kwr_head_valid = wr_head_valid && queue[0].key_present;
  assign kwr_head_index = queue[0].key_index;
  assign kwr_port_valid = wr_port_valid && a0.key_present;
  assign kwr_port_index = a0.key_index;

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
