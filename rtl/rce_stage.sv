module rce_stage #(
  parameter int NUM_QP = 64
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                push_valid,
  input  logic [7:0]          push_queue,
  input  logic [127:0]        push_entry,
  input  logic                push_keyed,
  input  logic [5:0]          push_key_seq,
  input  logic                drop_disabled,
  input  logic                flush_valid,
  input  logic [7:0]          flush_queue,
  input  logic [NUM_QP-1:0]   queue_open,
  input  logic [7:0]          credits_avail,
  input  logic [5:0]          key_accept_count,

  output logic [NUM_QP-1:0]   queue_staged,
  output logic                stage_any,
  output logic [NUM_QP-1:0]   drain_pick,
  output logic                credit_take_drain,
  output logic [127:0]        drain_entry,

  output logic [7:0]          stage_free_count,
  output logic [7:0]          stage_used,
  output logic [7:0]          ev_disabled_drop
);

  localparam int ENTRIES = rce_pkg::STAGE_ENTRIES;

  logic [6:0]         link_next [ENTRIES];
  logic [ENTRIES-1:0] link_wait;
  logic [5:0]         link_seq [ENTRIES];

  logic [7:0]         count [NUM_QP];
  logic [6:0]         first [NUM_QP];
  logic [NUM_QP-1:0]  first_wait;
  logic [5:0]         first_seq [NUM_QP];
  logic [5:0]         first_seq_next [NUM_QP];
  logic [NUM_QP-1:0]  first_key_match;
  logic [6:0]         second [NUM_QP];
  logic [NUM_QP-1:0]  second_wait;
  logic [5:0]         second_seq [NUM_QP];
  logic [6:0]         last [NUM_QP];

  logic [NUM_QP-1:0]  has_one;
  logic [NUM_QP-1:0]  has_two;
  logic [NUM_QP-1:0]  has_many;
  logic [NUM_QP-1:0]  push_select;
  logic [NUM_QP-1:0]  flush_select;
  logic [6:0]         second_now [NUM_QP];
  logic [NUM_QP-1:0]  second_now_wait;
  logic [5:0]         second_now_seq [NUM_QP];
  logic [NUM_QP-1:0]  first_wait_now;

  logic [5:0]         key_seen;
  logic               key_event;
  logic [5:0]         key_distance;
  logic               push_wait;
  logic [63:0]        key_pending;

  logic [NUM_QP-1:0]  refill_select;
  logic [6:0]         refill_addr;
  logic [6:0]         refill_next;
  logic               refill_linked_wait;
  logic [5:0]         refill_seq;
  logic               refill_wait;

  logic               flush_go;
  logic [7:0]         flush_go_queue;

  logic               drain_allowed;
  logic [NUM_QP-1:0]  request;
  logic [NUM_QP-1:0]  masked;
  logic [NUM_QP-1:0]  masked_prefix;
  logic [NUM_QP-1:0]  request_prefix;
  logic [NUM_QP-1:0]  rr_mask;
  logic               pick_any;
  logic [6:0]         pick_first;
  logic [6:0]         pick_second;
  logic               read_enable;
  logic [6:0]         read_addr;

  logic [6:0]         free_head;
  logic [6:0]         free_tail;
  logic [7:0]         free_count_next;
  logic               free_left_empty;
  logic [6:0]         push_last;
  logic               push_link;
  logic [7:0]         flush_count;
  logic [6:0]         flush_first;
  logic [6:0]         flush_last;
  logic               append;
  logic [6:0]         append_head;
  logic [6:0]         append_tail;
  logic [7:0]         free_after_pop;
  logic [7:0]         free_after_flush;
  logic               free_link;
  logic [7:0]         listed;
  logic [7:0]         listed_after_push;

  function automatic logic [NUM_QP-1:0] prefix_or(input logic [NUM_QP-1:0] value);
    logic [NUM_QP-1:0] result;
    result = value;
    for (int span = 1; span < NUM_QP; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // key barriers
  // a staged completion can wait behind any number of key transfers, so the mod 64
  // test is made only at the push, while its key is at most a queue away. after that
  // a barrier is cleared when its own key number is accepted.
  always_ff @(posedge clk) begin
    if (rst) begin
      key_seen <= '0;
    end else begin
      key_seen <= key_accept_count;
    end
  end

  // the accept count moves by at most one a cycle, so its low bit alone shows a change
  assign key_event = key_seen[0] != key_accept_count[0];
  assign key_distance = key_accept_count - push_key_seq - 6'd1;
  assign push_wait = push_keyed && key_distance >= 6'd32;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (rst) begin
        key_pending[k] <= 1'b0;
      end else if (push_valid && push_wait && push_key_seq == 6'(k)) begin
        key_pending[k] <= 1'b1;
      end else if (key_event && key_seen == 6'(k)) begin
        key_pending[k] <= 1'b0;
      end
    end
  end

  // list state per queue
  assign refill_next = link_next[refill_addr];
  assign refill_linked_wait = link_wait[refill_addr];
  assign refill_seq = link_seq[refill_addr];
  assign refill_wait = refill_linked_wait && key_pending[refill_seq] && !(key_event && key_seen == refill_seq);

  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      queue_staged[q] = count[q] != 8'd0;
      has_one[q] = count[q] == 8'd1;
      has_two[q] = count[q] == 8'd2;
      has_many[q] = count[q] > 8'd2;
      push_select[q] = push_valid && push_queue == 8'(q);
      flush_select[q] = flush_go && flush_go_queue == 8'(q);
      first_wait_now[q] = first_wait[q] && !(key_event && first_key_match[q]);
      second_now[q] = refill_select[q] ? refill_next : second[q];
      second_now_wait[q] = refill_select[q] ? refill_wait : second_wait[q] && !(key_event && key_seen == second_seq[q]);
      second_now_seq[q] = refill_select[q] ? refill_seq : second_seq[q];
    end
  end

  // flush a cycle late
  // the read of a pick made just before the flush frees its entry in the flush
  // cycle, so the splice waits one cycle and the arbiter stays off for both
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_go <= 1'b0;
    end else begin
      flush_go <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_go_queue <= flush_queue;
  end

  // drain arbiter
  assign drain_allowed = credits_avail != 8'd0 && !flush_valid && !flush_go;
  assign request = queue_staged & queue_open & ~first_wait_now & {NUM_QP{drain_allowed}};
  assign masked = request & rr_mask;
  assign masked_prefix = prefix_or(masked);
  assign request_prefix = prefix_or(request);

  // both searches run at once and the upper one wins when it finds a queue
  assign drain_pick = masked_prefix[NUM_QP-1] ? masked & ~(masked_prefix << 1) : request & ~(request_prefix << 1);
  // every request is served, so the pick flag and the next mask skip the pick itself
  assign pick_any = |request;
  assign credit_take_drain = pick_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_mask <= '0;
    end else if (pick_any) begin
      rr_mask <= (masked_prefix[NUM_QP-1] ? masked_prefix : request_prefix) << 1;
    end
  end

  always_comb begin
    pick_first = '0;
    pick_second = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      pick_first = pick_first | ({7{drain_pick[q]}} & first[q]);
      pick_second = pick_second | ({7{drain_pick[q]}} & second_now[q]);
    end
  end

  // read stage
  // the popped entry is read from the banks and freed one cycle after its pick,
  // which keeps the pointer select out of the bank address and the free list
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= pick_first;
  end

  // list pointers
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (rst) begin
        count[q] <= '0;
      end else if (flush_select[q]) begin
        count[q] <= '0;
      end else begin
        count[q] <= count[q] + 8'(push_select[q]) - 8'(drain_pick[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (rst) begin
        first_wait[q] <= 1'b0;
        second_wait[q] <= 1'b0;
      end else if (drain_pick[q]) begin
        first_wait[q] <= has_one[q] ? push_wait : second_now_wait[q];
        second_wait[q] <= has_two[q] ? push_wait : second_now_wait[q];
      end else begin
        first_wait[q] <= push_select[q] && !queue_staged[q] ? push_wait : first_wait_now[q];
        second_wait[q] <= push_select[q] && has_one[q] ? push_wait : second_now_wait[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (drain_pick[q]) begin
        if (has_one[q]) begin
          first[q] <= free_head;
        end else begin
          first[q] <= second_now[q];
        end
        if (has_two[q]) begin
          second[q] <= free_head;
          second_seq[q] <= push_key_seq;
        end
      end else begin
        if (refill_select[q]) begin
          second[q] <= refill_next;
          second_seq[q] <= refill_seq;
        end
        if (push_select[q] && !queue_staged[q]) begin
          first[q] <= free_head;
        end
        if (push_select[q] && has_one[q]) begin
          second[q] <= free_head;
          second_seq[q] <= push_key_seq;
        end
      end
      if (push_select[q]) begin
        last[q] <= free_head;
      end
    end
  end

  // the head's key number is compared with the accept count ahead of time, so
  // the drain request sees a flop and one broadcast instead of 64 comparators
  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (drain_pick[q]) begin
        first_seq_next[q] = has_one[q] ? push_key_seq : second_now_seq[q];
      end else if (push_select[q] && !queue_staged[q]) begin
        first_seq_next[q] = push_key_seq;
      end else begin
        first_seq_next[q] = first_seq[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      first_seq[q] <= first_seq_next[q];
      first_key_match[q] <= first_seq_next[q] == key_accept_count;
    end
  end

  // a pick of a list of three or more leaves its new second entry to be read
  // from the link array in the next cycle, which keeps the lookup out of the pick
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_select <= '0;
    end else begin
      refill_select <= drain_pick & has_many;
    end
  end

  always_ff @(posedge clk) begin
    refill_addr <= pick_second;
  end

  // free list
  always_comb begin
    push_last = '0;
    flush_count = '0;
    flush_first = '0;
    flush_last = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      push_last = push_last | ({7{push_select[q]}} & last[q]);
      flush_count = flush_count | ({8{flush_select[q]}} & count[q]);
      flush_first = flush_first | ({7{flush_select[q]}} & first[q]);
      flush_last = flush_last | ({7{flush_select[q]}} & last[q]);
    end
  end

  // a list that is popped to empty while it is pushed still gets its old
  // tail linked, which does no harm because that entry is being freed
  assign push_link = push_valid && |(push_select & queue_staged);

  // a read and a flush never meet, since the arbiter is off in the cycle before a flush
  assign append = read_enable || flush_count != 8'd0;
  assign append_head = read_enable ? read_addr : flush_first;
  assign append_tail = read_enable ? read_addr : flush_last;

  assign free_left_empty = stage_free_count == 8'(push_valid);
  assign free_link = append && !free_left_empty;
  assign free_after_pop = stage_free_count - 8'(push_valid) + 8'd1;
  assign free_after_flush = stage_free_count - 8'(push_valid) + flush_count;
  assign free_count_next = read_enable ? free_after_pop : free_after_flush;

  // the read entry joins the free list on the edge that reads it, so a push
  // can write it one edge later at the earliest and never on its read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= 7'(ENTRIES - 1);
    end else begin
      if (append && free_left_empty) begin
        free_head <= append_head;
      end else if (push_valid) begin
        free_head <= link_next[free_head];
      end
      if (append) begin
        free_tail <= append_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        link_next[e] <= 7'(e + 1);
      end else if (push_link && push_last == 7'(e)) begin
        link_next[e] <= free_head;
      end else if (free_link && free_tail == 7'(e)) begin
        link_next[e] <= append_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push_link && push_last == 7'(e)) begin
        link_wait[e] <= push_wait;
        link_seq[e] <= push_key_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_free_count <= 8'(ENTRIES);
      stage_used <= '0;
      stage_any <= 1'b0;
      ev_disabled_drop <= '0;
    end else begin
      stage_free_count <= free_count_next;
      stage_used <= 8'(ENTRIES) - stage_free_count;
      stage_any <= pick_any ? listed_after_push != 8'd1 : listed_after_push != flush_count;
      ev_disabled_drop <= flush_count + 8'(drop_disabled);
    end
  end

  // entries on the queue lists
  // stage_any counts list entries only, since an entry in its read cycle has
  // already spent its credit
  assign listed_after_push = listed + 8'(push_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      listed <= '0;
    end else if (pick_any) begin
      listed <= listed_after_push - 8'd1;
    end else begin
      listed <= listed_after_push - flush_count;
    end
  end

  // staging banks
  rce_sram_128x64 u_stage_lo (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (drain_entry[63:0]),
    .wen   (push_valid),
    .waddr (free_head),
    .wdata (push_entry[63:0]),
    .wmask ({64{1'b1}})
  );

  rce_sram_128x64 u_stage_hi (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (drain_entry[127:64]),
    .wen   (push_valid),
    .waddr (free_head),
    .wdata (push_entry[127:64]),
    .wmask ({64{1'b1}})
  );

endmodule
