module rce_stage #(
  parameter int NUM_QP = 64
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                push_valid,
  input  logic [NUM_QP-1:0]   push_queue_select,
  input  logic [127:0]        push_entry,
  input  logic                push_keyed,
  input  logic [5:0]          push_key_seq,
  input  logic                drop_disabled,
  input  logic                flush_valid,
  input  logic [7:0]          flush_queue,
  input  logic [NUM_QP-1:0]   queue_open,
  input  logic                credit_any,
  input  logic [5:0]          key_accept_count,
  input  logic                key_valid,
  input  logic                key_ready,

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
  localparam int GROUP = 8;
  localparam int GROUPS = (NUM_QP + GROUP - 1) / GROUP;
  localparam int SLOTS = GROUPS * GROUP;

  logic [6:0]         link_next [ENTRIES];
  logic [ENTRIES-1:0] link_wait;
  logic [5:0]         link_seq [ENTRIES];
  logic [ENTRIES-1:0] link_barrier;
  logic [ENTRIES-1:0] link_cleared;
  logic [ENTRIES-1:0] link_rearm;
  logic [ENTRIES-1:0] link_barrier_now;

  logic [7:0]         count [NUM_QP];
  logic [NUM_QP-1:0]  count_push;
  logic [NUM_QP-1:0]  count_pop;
  logic [7:0]         count_now [NUM_QP];
  logic [NUM_QP-1:0]  over_three;
  logic [NUM_QP-1:0]  multi;
  logic [NUM_QP-1:0]  many;
  logic [6:0]         first [NUM_QP];
  logic [NUM_QP-1:0]  first_wait;
  logic [5:0]         first_seq [NUM_QP];
  logic [NUM_QP-1:0]  first_key_match;
  logic [NUM_QP-1:0]  first_seq_current;
  logic [6:0]         second [NUM_QP];
  logic [NUM_QP-1:0]  second_wait;
  logic [5:0]         second_seq [NUM_QP];
  logic [NUM_QP-1:0]  second_key_match;
  logic [NUM_QP-1:0]  second_seq_current;
  logic [6:0]         last [NUM_QP];

  logic [NUM_QP-1:0]  has_one;
  logic [NUM_QP-1:0]  has_two;
  logic [NUM_QP-1:0]  has_many;
  logic [NUM_QP-1:0]  push_select;
  logic [NUM_QP-1:0]  flush_select;
  logic [6:0]         second_now [NUM_QP];
  logic [NUM_QP-1:0]  second_now_wait;
  logic [NUM_QP-1:0]  second_now_current;
  logic [NUM_QP-1:0]  first_wait_now;

  logic [5:0]         key_seen;
  logic               key_event;
  logic               key_taken;
  logic [5:0]         key_distance;
  logic               push_wait;
  logic               push_current;

  logic [NUM_QP-1:0]  refill_select;
  logic [6:0]         refill_addr;
  logic [6:0]         refill_next;
  logic [5:0]         refill_seq;
  logic               refill_wait;
  logic               refill_current;

  logic               flush_go;
  logic [7:0]         flush_go_queue;

  logic               drain_allowed;
  logic [NUM_QP-1:0]  request;
  logic [NUM_QP-1:0]  head_ready;
  logic [NUM_QP-1:0]  ready_if_picked;
  logic [NUM_QP-1:0]  ready_if_held;
  logic               key_taken_next;
  logic               push_blocked;
  logic [NUM_QP-1:0]  first_blocked;
  logic [NUM_QP-1:0]  second_blocked;
  logic [NUM_QP-1:0]  rr_mask;
  logic [SLOTS-1:0]   request_slots;
  logic [SLOTS-1:0]   masked_slots;
  logic [SLOTS-1:0]   masked_lowest;
  logic [SLOTS-1:0]   request_lowest;
  logic [SLOTS-1:0]   chosen_lowest;
  logic [SLOTS-1:0]   chosen_above;
  logic [GROUPS-1:0]  masked_groups;
  logic [GROUPS-1:0]  request_groups;
  logic [GROUPS-1:0]  masked_group_first;
  logic [GROUPS-1:0]  request_group_first;
  logic [GROUPS-1:0]  group_pick;
  logic [GROUPS-1:0]  group_above;
  logic               masked_any;
  logic [SLOTS-1:0]   pick_slots;
  logic [SLOTS-1:0]   mask_next;
  logic               pick_any;
  logic [6:0]         pick_first;
  logic [6:0]         group_first [GROUPS];
  logic [6:0]         group_second [GROUPS];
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
  logic               free_link_if_push;
  logic               free_link_if_idle;
  logic               staged_hit;
  logic [NUM_QP-1:0]  flush_pending;
  logic [7:0]         listed;
  logic [7:0]         listed_after_push;
  logic [ENTRIES-1:0] link_hit;
  logic [ENTRIES-1:0] link_tail;
  logic               free_link;
  logic [ENTRIES-1:0] link_load;
  logic [ENTRIES-1:0] link_take;

  // the searches and selects below are written as reductions of whole vectors,
  // which synthesis builds as balanced trees, and not as running sums, which
  // it keeps as chains
  function automatic logic [GROUP-1:0] lowest_in_group(input logic [GROUP-1:0] value);
    logic [GROUP-1:0] result;
    for (int i = 0; i < GROUP; i++) begin
      result[i] = value[i] && !(|(value & GROUP'((1 << i) - 1)));
    end
    return result;
  endfunction

  function automatic logic [GROUP-1:0] above_in_group(input logic [GROUP-1:0] value);
    logic [GROUP-1:0] result;
    for (int i = 0; i < GROUP; i++) begin
      result[i] = |(value & GROUP'((1 << i) - 1));
    end
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      result[g] = value[g] && !(|(value & GROUPS'((1 << g) - 1)));
    end
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] above_group(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      result[g] = |(value & GROUPS'((1 << g) - 1));
    end
    return result;
  endfunction

  function automatic logic [6:0] pointer_of(input logic [NUM_QP-1:0] select, input logic [6:0] pointers [NUM_QP]);
    logic [NUM_QP-1:0] column;
    logic [6:0] result;
    for (int b = 0; b < 7; b++) begin
      for (int q = 0; q < NUM_QP; q++) begin
        column[q] = pointers[q][b];
      end
      result[b] = |(select & column);
    end
    return result;
  endfunction

  function automatic logic [7:0] count_of(input logic [NUM_QP-1:0] select, input logic [7:0] counts [NUM_QP]);
    logic [NUM_QP-1:0] column;
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      for (int q = 0; q < NUM_QP; q++) begin
        column[q] = counts[q][b];
      end
      result[b] = |(select & column);
    end
    return result;
  endfunction

  // key barriers
  // a staged completion can wait behind any number of key transfers, so the mod 64
  // test is made only at the push. after that a barrier is cleared when its own key
  // number is accepted, and set again when a later push waits on the same number.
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
  assign push_current = push_key_seq == key_accept_count;

  // the same change registered from the link itself, which is earlier than the
  // comparison of the two counts
  assign key_taken_next = key_valid && key_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_taken <= 1'b0;
    end else begin
      key_taken <= key_taken_next;
    end
  end

  // every link keeps the barrier of the entry behind it up to date, so the refill
  // reads one flag instead of looking up the key number and then its key
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      link_cleared[e] = key_event && key_seen == link_seq[e];
      link_rearm[e] = push_wait && link_wait[e] && push_key_seq == link_seq[e];
      link_barrier_now[e] = link_barrier[e] && !link_cleared[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push_link && push_last == 7'(e)) begin
        link_barrier[e] <= push_wait;
      end else if (push_valid && link_rearm[e]) begin
        link_barrier[e] <= 1'b1;
      end else if (link_cleared[e]) begin
        link_barrier[e] <= 1'b0;
      end
    end
  end

  // list state per queue
  assign refill_next = link_next[refill_addr];
  assign refill_seq = link_seq[refill_addr];
  assign refill_wait = link_barrier_now[refill_addr];
  assign refill_current = refill_seq == key_accept_count;

  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      has_one[q] = queue_staged[q] && !multi[q];
      has_two[q] = multi[q] && !many[q];
      has_many[q] = many[q];
      push_select[q] = push_valid && push_queue_select[q];
      flush_select[q] = flush_go && flush_go_queue == 8'(q);
      count_now[q] = count[q] + 8'(count_push[q]) - 8'(count_pop[q]);
      over_three[q] = count_now[q] > 8'd3;
      first_seq_current[q] = first_seq[q] == key_accept_count;
      second_seq_current[q] = second_seq[q] == key_accept_count;
      first_wait_now[q] = first_wait[q] && !(key_taken && first_key_match[q]);
      second_now[q] = refill_select[q] ? refill_next : second[q];
      second_now_wait[q] = refill_select[q] ? refill_wait : second_wait[q] && !(key_taken && second_key_match[q]);
      second_now_current[q] = refill_select[q] ? refill_current : second_seq_current[q];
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

  // head readiness
  // registered for the drain requests. it is formed for the next cycle with and
  // without a pick of the queue, from the terms that load the list flags and
  // the head barrier, and the pick selects
  assign push_blocked = push_wait && !(key_taken_next && push_current);

  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      first_blocked[q] = first_wait_now[q] && !(key_taken_next && first_seq_current[q]);
      second_blocked[q] = second_now_wait[q] && !(key_taken_next && second_now_current[q]);
      if (flush_select[q]) begin
        ready_if_picked[q] = 1'b0;
        ready_if_held[q] = 1'b0;
      end else begin
        ready_if_picked[q] = (push_select[q] || multi[q]) && !(has_one[q] ? push_blocked : second_blocked[q]);
        ready_if_held[q] = (push_select[q] || queue_staged[q]) && !(push_select[q] && !queue_staged[q] ? push_blocked : first_blocked[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= '0;
    end else begin
      head_ready <= drain_pick & ready_if_picked | ~drain_pick & ready_if_held;
    end
  end

  // drain arbiter
  // round robin after the last pick, searched in groups of eight: the first group
  // with a request above the last pick wins, else the first group with any request.
  // the credit and flush gate acts on the group flags, which have fewer loads
  assign drain_allowed = credit_any && !flush_valid && !flush_go;
  assign request = head_ready & queue_open;
  assign request_slots = SLOTS'(request);
  assign masked_slots = SLOTS'(request & rr_mask);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      masked_groups[g] = drain_allowed && |masked_slots[g*GROUP +: GROUP];
      request_groups[g] = drain_allowed && |request_slots[g*GROUP +: GROUP];
      masked_lowest[g*GROUP +: GROUP] = lowest_in_group(masked_slots[g*GROUP +: GROUP]);
      request_lowest[g*GROUP +: GROUP] = lowest_in_group(request_slots[g*GROUP +: GROUP]);
    end
  end

  assign masked_any = |masked_groups;
  assign masked_group_first = lowest_group(masked_groups);
  assign request_group_first = lowest_group(request_groups);
  assign group_pick = masked_any ? masked_group_first : request_group_first;
  assign chosen_lowest = masked_any ? masked_lowest : request_lowest;
  assign group_above = above_group(group_pick);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      chosen_above[g*GROUP +: GROUP] = above_in_group(chosen_lowest[g*GROUP +: GROUP]);
      for (int i = 0; i < GROUP; i++) begin
        pick_slots[g*GROUP+i] = group_pick[g] && chosen_lowest[g*GROUP+i];
        mask_next[g*GROUP+i] = group_above[g] || (group_pick[g] && chosen_above[g*GROUP+i]);
      end
    end
  end

  assign drain_pick = pick_slots[NUM_QP-1:0];
  assign pick_any = |request_groups;
  assign credit_take_drain = pick_any;

  // the next mask holds every queue above the pick
  always_ff @(posedge clk) begin
    if (rst) begin
      rr_mask <= '0;
    end else if (pick_any) begin
      rr_mask <= mask_next[NUM_QP-1:0];
    end
  end

  // the pointers of the picked queue are selected within each group first, so
  // that only the group pick, which is found last, remains for the final select
  always_comb begin
    pick_first = '0;
    pick_second = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = '0;
      group_second[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (g * GROUP + i < NUM_QP) begin
          group_first[g] = group_first[g] | ({7{chosen_lowest[g*GROUP+i]}} & first[g*GROUP+i]);
          group_second[g] = group_second[g] | ({7{chosen_lowest[g*GROUP+i]}} & second_now[g*GROUP+i]);
        end
      end
      pick_first = pick_first | ({7{group_pick[g]}} & group_first[g]);
      pick_second = pick_second | ({7{group_pick[g]}} & group_second[g]);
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

  // list counts
  // the flags hold count >= 1, >= 2 and >= 3, so the arbiter starts from flops.
  // the full count is needed only by a flush and for the next flag after a pop,
  // so it takes each push and pop one cycle late, out of the pick's path.
  // a flush sees every change in time, because the arbiter is off in the cycle
  // before it and its queue, disabled by then, takes no push
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (rst || flush_select[q]) begin
        queue_staged[q] <= 1'b0;
        multi[q] <= 1'b0;
        many[q] <= 1'b0;
      end else if (push_select[q] && !drain_pick[q]) begin
        queue_staged[q] <= 1'b1;
        multi[q] <= queue_staged[q];
        many[q] <= multi[q];
      end else if (drain_pick[q] && !push_select[q]) begin
        queue_staged[q] <= multi[q];
        multi[q] <= many[q];
        many[q] <= over_three[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_push <= '0;
      count_pop <= '0;
    end else begin
      count_push <= push_select;
      count_pop <= drain_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (rst || flush_select[q]) begin
        count[q] <= '0;
      end else begin
        count[q] <= count_now[q];
      end
    end
  end

  // list pointers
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
        end
      end else begin
        if (refill_select[q]) begin
          second[q] <= refill_next;
        end
        if (push_select[q] && !queue_staged[q]) begin
          first[q] <= free_head;
        end
        if (push_select[q] && has_one[q]) begin
          second[q] <= free_head;
        end
      end
      if (push_select[q]) begin
        last[q] <= free_head;
      end
    end
  end

  // key numbers of the two head entries
  // each is compared with the accept count a cycle ahead, so the clear of a
  // barrier sees a flop and one broadcast instead of a comparator
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (drain_pick[q]) begin
        if (has_one[q]) begin
          first_seq[q] <= push_key_seq;
          first_key_match[q] <= push_current;
        end else begin
          first_seq[q] <= refill_select[q] ? refill_seq : second_seq[q];
          first_key_match[q] <= second_now_current[q];
        end
        if (has_two[q]) begin
          second_seq[q] <= push_key_seq;
          second_key_match[q] <= push_current;
        end else begin
          second_key_match[q] <= second_seq_current[q];
        end
      end else begin
        if (push_select[q] && !queue_staged[q]) begin
          first_seq[q] <= push_key_seq;
          first_key_match[q] <= push_current;
        end else begin
          first_key_match[q] <= first_seq_current[q];
        end
        if (push_select[q] && has_one[q]) begin
          second_seq[q] <= push_key_seq;
          second_key_match[q] <= push_current;
        end else if (refill_select[q]) begin
          second_seq[q] <= refill_seq;
          second_key_match[q] <= refill_current;
        end else begin
          second_key_match[q] <= second_seq_current[q];
        end
      end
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
  assign push_last = pointer_of(push_queue_select, last);
  // the flushed list is read in the cycle before the splice, when it can no
  // longer change: its queue is disabled and the arbiter is off
  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      flush_pending[q] = flush_valid && flush_queue == 8'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_count <= '0;
    end else begin
      flush_count <= count_of(flush_pending, count_now);
    end
  end

  always_ff @(posedge clk) begin
    flush_first <= pointer_of(flush_pending, first);
    flush_last <= pointer_of(flush_pending, last);
  end

  // a list that is popped to empty while it is pushed still gets its old
  // tail linked, which does no harm because that entry is being freed
  assign staged_hit = |(push_queue_select & queue_staged);
  assign push_link = push_valid && staged_hit;

  // a read and a flush never meet, since the arbiter is off in the cycle before a flush
  assign append = read_enable || flush_count != 8'd0;
  assign append_head = read_enable ? read_addr : flush_first;
  assign append_tail = read_enable ? read_addr : flush_last;

  assign free_left_empty = stage_free_count == 8'(push_valid);
  assign free_link_if_push = append && stage_free_count != 8'd1;
  assign free_link_if_idle = append && stage_free_count != 8'd0;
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

  // link writes
  // push_valid is decided late in u_cq, so each entry's load and data select
  // are formed from the decoded list tail and free-list tail, and push_valid
  // only gates them
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      link_hit[e] = staged_hit && push_last == 7'(e);
      link_tail[e] = free_tail == 7'(e);
    end
  end

  assign free_link = push_valid ? free_link_if_push : free_link_if_idle;
  assign link_take = {ENTRIES{push_valid}} & link_hit;
  assign link_load = link_take | {ENTRIES{free_link}} & link_tail;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        link_next[e] <= 7'(e + 1);
      end else if (link_load[e]) begin
        link_next[e] <= link_take[e] ? free_head : append_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (link_take[e]) begin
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
