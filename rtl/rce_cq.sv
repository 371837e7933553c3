module rce_cq #(
  parameter int NUM_QP = 64
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                cq_in_valid,
  input  logic [7:0]          cq_in_queue,
  input  logic [127:0]        cq_in_entry,
  input  logic                cq_in_keyed,
  input  logic [5:0]          cq_in_key_seq,

  input  logic                db_valid,
  input  logic [31:0]         db_data,

  input  logic                cfg_cq_we,
  input  logic [7:0]          cfg_cq_index,
  input  logic                cfg_cq_enable,
  input  logic [15:0]         cfg_cq_size,

  input  logic [NUM_QP-1:0]   stat_select,
  output logic                stat_cq_enable,
  output logic [15:0]         stat_cq_size,
  output logic [15:0]         stat_cq_tail,
  output logic                stat_cq_phase,
  output logic [15:0]         stat_cq_head,
  output logic                ev_db_error,

  output logic                push_valid,
  output logic [NUM_QP-1:0]   push_queue_select,
  output logic [127:0]        push_entry,
  output logic                push_keyed,
  output logic [5:0]          push_key_seq,
  output logic                drop_disabled,
  output logic                flush_valid,
  output logic [7:0]          flush_queue,
  output logic [NUM_QP-1:0]   queue_open,
  input  logic [NUM_QP-1:0]   queue_staged,
  input  logic                stage_any,
  input  logic [NUM_QP-1:0]   drain_pick,

  input  logic                credit_any,
  input  logic                credit_two,
  output logic                credit_take_post,
  output logic                cpl_load,
  output logic                cpl_load_stage,
  output logic [7:0]          cpl_load_queue,
  output logic [15:0]         cpl_load_slot,
  output logic                cpl_load_phase,
  output logic [127:0]        cpl_load_entry
);

  logic [NUM_QP-1:0] enable;
  logic [NUM_QP-1:0] phase;
  logic [NUM_QP-1:0] full;
  logic [NUM_QP-1:0] advanced;
  logic [NUM_QP-1:0] full_if_advanced;
  logic [NUM_QP-1:0] full_if_held;
  logic [NUM_QP-1:0] full_advanced_now;
  logic [NUM_QP-1:0] full_held_now;
  logic [15:0]       size [NUM_QP];
  logic [15:0]       tail [NUM_QP];
  logic [15:0]       next_slot [NUM_QP];
  logic [15:0]       head [NUM_QP];

  logic [15:0]       after_slot [NUM_QP];
  logic [15:0]       slot_after [NUM_QP];
  logic [15:0]       open_slot;
  logic [15:0]       open_after;
  logic [15:0]       head_update [NUM_QP];
  logic [NUM_QP-1:0] advance;

  logic              db_valid_port;
  logic [15:0]       db_head;
  logic [NUM_QP-1:0] db_select;
  logic [NUM_QP-1:0] db_select_next;
  logic [NUM_QP-1:0] db_fits;
  logic [15:0]       db_next_slot;
  logic [15:0]       db_after_slot;
  logic              db_full_held;
  logic              db_full_advanced;
  logic              db_accept;
  logic [NUM_QP-1:0] db_write;

  logic [NUM_QP-1:0] cfg_select;
  logic [NUM_QP-1:0] cfg_turn_on;

  logic              r7_valid;
  logic [7:0]        r7_queue;
  logic [127:0]      r7_entry;
  logic              r7_keyed;
  logic [5:0]        r7_key_seq;
  logic [NUM_QP-1:0] r7_select;
  logic [NUM_QP-1:0] r7_check_select;
  logic              r7_enable;
  logic              r7_blocked;
  logic [15:0]       r7_slot;
  logic              r7_phase;
  logic              credit_ok;
  logic              direct_post;

  logic [NUM_QP-1:0] pick_prev;
  logic              drain_prev;
  logic [7:0]        drain_queue;
  logic [15:0]       drain_slot;
  logic              drain_phase;
  logic              drain_load;
  logic [7:0]        load_queue;
  logic [15:0]       load_slot;
  logic              load_phase;
  logic [7:0]        pick_queue;
  logic [15:0]       pick_slot;
  logic              pick_phase;

  logic [15:0]       stat_size;
  logic [15:0]       stat_tail;
  logic [15:0]       stat_head;

  // selects are reductions of whole vectors, which synthesis builds as trees
  function automatic logic [15:0] slot_of(input logic [NUM_QP-1:0] select, input logic [15:0] slots [NUM_QP]);
    logic [NUM_QP-1:0] column;
    logic [15:0] result;
    for (int b = 0; b < 16; b++) begin
      for (int q = 0; q < NUM_QP; q++) begin
        column[q] = slots[q][b];
      end
      result[b] = |(select & column);
    end
    return result;
  endfunction

  function automatic logic [7:0] queue_of(input logic [NUM_QP-1:0] select);
    logic [NUM_QP-1:0] column;
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      for (int q = 0; q < NUM_QP; q++) begin
        column[q] = q[b];
      end
      result[b] = |(select & column);
    end
    return result;
  endfunction

  // doorbell decode
  // The queue compare is made ahead of the port register, so that the slot
  // select and the doorbell write start at flops.
  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      db_select_next[q] = db_data[31:16] == 16'(q);
    end
  end

  // doorbell port register
  always_ff @(posedge clk) begin
    if (rst) begin
      db_valid_port <= 1'b0;
    end else begin
      db_valid_port <= db_valid;
    end
  end

  always_ff @(posedge clk) begin
    db_head <= db_data[15:0];
    db_select <= db_select_next;
  end

  // doorbell check
  // every queue compares the new head with its own size, to keep a size mux
  // out of the path from the doorbell port to the full flags
  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      db_fits[q] = db_head < size[q];
    end
  end

  assign db_write = {NUM_QP{db_valid_port}} & db_select & enable & db_fits;

  // the full test against the new head is made once, on the slots of the rung
  // queue, so that it runs beside the size check instead of after it
  assign db_next_slot = slot_of(db_select, next_slot);
  assign db_after_slot = slot_of(db_select, after_slot);
  assign db_full_held = db_next_slot == db_head;
  assign db_full_advanced = db_after_slot == db_head;
  assign db_accept = |db_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_db_error <= 1'b0;
    end else begin
      ev_db_error <= db_valid_port && !db_accept;
    end
  end

  // r7 carries the completion from the key banks to the queue state
  always_ff @(posedge clk) begin
    if (rst) begin
      r7_valid <= 1'b0;
      r7_keyed <= 1'b0;
    end else begin
      r7_valid <= cq_in_valid;
      r7_keyed <= cq_in_valid && cq_in_keyed;
    end
  end

  // r7_check_select is a copy of r7_select for the enable and blocked
  // reductions alone, so the post decision starts at flops of its own instead
  // of behind the select's buffer tree. Both flops carry keep, since synthesis
  // would merge them.
  (* keep *) always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      r7_select[q] <= cq_in_queue == 8'(q);
      r7_check_select[q] <= cq_in_queue == 8'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (cq_in_valid) begin
      r7_queue <= cq_in_queue;
      r7_entry <= cq_in_entry;
      r7_key_seq <= cq_in_key_seq;
    end
  end

  // post or stage, registered at r8
  assign r7_slot = slot_of(r7_select, tail);

  assign r7_enable = |(r7_check_select & enable);
  assign r7_blocked = |(r7_check_select & (full | queue_staged | pick_prev));
  assign r7_phase = |(r7_select & phase);

  // a drain pick in this cycle may spend a credit too, and it can only
  // happen while something is staged
  assign credit_ok = stage_any ? credit_two : credit_any;

  // the queue is blocked when full, when its list is not empty, or when it was
  // picked in the previous cycle and still has its entry in the read stage
  assign direct_post = r7_valid && r7_enable && !r7_blocked && credit_ok && !drain_load && !r7_keyed;

  assign push_valid = r7_valid && r7_enable && !direct_post;
  assign push_queue_select = r7_select;
  assign push_entry = r7_entry;
  assign push_keyed = r7_keyed;
  assign push_key_seq = r7_key_seq;
  assign drop_disabled = r7_valid && !r7_enable;

  assign advance = drain_pick | ({NUM_QP{direct_post}} & r7_select);

  // queue state
  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      slot_after[q] = after_slot[q] + 16'd1 == size[q] ? 16'd0 : after_slot[q] + 16'd1;
      head_update[q] = db_write[q] ? db_head : head[q];
      cfg_select[q] = cfg_cq_we && cfg_cq_index == 8'(q);
      cfg_turn_on[q] = cfg_select[q] && cfg_cq_enable && !enable[q];
      full_advanced_now[q] = db_write[q] ? db_full_advanced : after_slot[q] == head[q];
      full_held_now[q] = db_write[q] ? db_full_held : next_slot[q] == head[q];
    end
  end

  // the slot after the next one is kept in flops, so the full flag compares
  // flops with the head instead of waiting for an increment and a wrap test
  assign open_slot = cfg_cq_size == 16'd1 ? 16'd0 : 16'd1;
  assign open_after = open_slot + 16'd1 == cfg_cq_size ? 16'd0 : open_slot + 16'd1;

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (rst) begin
        enable[q] <= 1'b0;
        size[q] <= '0;
        tail[q] <= '0;
        next_slot[q] <= '0;
        after_slot[q] <= '0;
        head[q] <= '0;
        phase[q] <= 1'b1;
        advanced[q] <= 1'b0;
        full_if_held[q] <= 1'b0;
      end else if (cfg_turn_on[q]) begin
        enable[q] <= 1'b1;
        size[q] <= cfg_cq_size;
        tail[q] <= '0;
        next_slot[q] <= open_slot;
        after_slot[q] <= open_after;
        head[q] <= '0;
        phase[q] <= 1'b1;
        advanced[q] <= 1'b0;
        full_if_held[q] <= cfg_cq_size == 16'd1;
      end else begin
        if (cfg_select[q]) begin
          enable[q] <= cfg_cq_enable;
        end
        if (cfg_select[q] && !(enable[q] && cfg_cq_enable)) begin
          size[q] <= cfg_cq_size;
        end
        if (advance[q]) begin
          tail[q] <= next_slot[q];
          next_slot[q] <= after_slot[q];
          after_slot[q] <= slot_after[q];
        end
        if (advance[q] && next_slot[q] == 16'd0) begin
          phase[q] <= !phase[q];
        end
        head[q] <= head_update[q];
        advanced[q] <= advance[q];
        full_if_advanced[q] <= full_advanced_now[q];
        full_if_held[q] <= full_held_now[q];
      end
    end
  end

  // both outcomes of the full test are registered and the advance picks one
  // after the edge, so the late drain pick reaches a flop and no comparator
  assign full = advanced & full_if_advanced | ~advanced & full_if_held;

  assign queue_open = enable & ~full;

  // a queue that is switched off has its staged list spliced two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= |(cfg_select & enable) && !cfg_cq_enable;
    end
  end

  always_ff @(posedge clk) begin
    flush_queue <= cfg_cq_index;
  end

  // slot reserved by the drain pick
  assign pick_queue = queue_of(drain_pick);
  assign pick_slot = slot_of(drain_pick, tail);

  assign pick_phase = |(drain_pick & phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_prev <= '0;
      drain_prev <= 1'b0;
      drain_load <= 1'b0;
    end else begin
      pick_prev <= drain_pick;
      drain_prev <= |drain_pick;
      drain_load <= drain_prev;
    end
  end

  always_ff @(posedge clk) begin
    drain_queue <= pick_queue;
    drain_slot <= pick_slot;
    drain_phase <= pick_phase;
    load_queue <= drain_queue;
    load_slot <= drain_slot;
    load_phase <= drain_phase;
  end

  // completion register load; a drain pick of two cycles before owns it
  assign credit_take_post = direct_post;
  assign cpl_load = direct_post || drain_load;
  assign cpl_load_stage = drain_load;
  assign cpl_load_queue = drain_load ? load_queue : r7_queue;
  assign cpl_load_slot = drain_load ? load_slot : r7_slot;
  assign cpl_load_phase = drain_load ? load_phase : r7_phase;
  assign cpl_load_entry = r7_entry;

  // status read
  // The select has at most one bit set, so each field is an OR of its words
  // under the select, which synthesis balances. The words are indexed here
  // instead of passed to slot_of, because an array passed whole loses the
  // clock gates of its registers in synthesis.
  always_comb begin
    stat_size = '0;
    stat_tail = '0;
    stat_head = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      stat_size = stat_size | size[q] & {16{stat_select[q]}};
      stat_tail = stat_tail | tail[q] & {16{stat_select[q]}};
      stat_head = stat_head | head[q] & {16{stat_select[q]}};
    end
  end

  always_ff @(posedge clk) begin
    stat_cq_enable <= |(stat_select & enable);
    stat_cq_phase <= |(stat_select & phase);
    stat_cq_size <= stat_size;
    stat_cq_tail <= stat_tail;
    stat_cq_head <= stat_head;
  end

endmodule
