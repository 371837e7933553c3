`timescale 1ns/1ps

`include "rce_lockstep_cq_ports.svh"

module rce_exchange_lockstep_tb;

  localparam int NUM_QP = 48;
  localparam int ENTRIES = rce_pkg::STAGE_ENTRIES;

  `include "rce_lockstep.svh"
  `include "rce_lockstep_queue.svh"
  `include "rce_lockstep_compare.svh"

  logic              cfg_cq_we;
  logic [7:0]        cfg_cq_index;
  logic              cfg_cq_enable;
  logic [15:0]       cfg_cq_size;
  logic [7:0]        stat_index;
  logic [5:0]        key_accept_count;
  logic              key_valid;
  logic              key_ready;
  logic              cpl_credit;

  // both completion paths
  `define RCE_EXCHANGE_PAIR(side) \
    `RCE_LOCKSTEP_CQ_OUTPUTS(side``_) \
    logic [NUM_QP-1:0] side``_queue_staged; \
    logic              side``_stage_any; \
    logic [NUM_QP-1:0] side``_drain_pick; \
    logic              side``_credit_take_drain; \
    logic [127:0]      side``_drain_entry; \
    logic [7:0]        side``_stage_free_count; \
    logic [7:0]        side``_stage_used; \
    logic [7:0]        side``_ev_disabled_drop; \
    logic              side``_cpl_valid; \
    logic [159:0]      side``_cpl_data; \
    logic [7:0]        side``_credits_avail; \
    logic              side``_credit_any; \
    logic              side``_credit_two; \
    rce_exchange_lockstep_pair #( \
      .NUM_QP (NUM_QP), \
      .FROZEN (side``_is_frozen) \
    ) u_``side ( \
      `RCE_LOCKSTEP_CQ_INPUT_PORTS, \
      .stat_index        (stat_index), \
      .key_accept_count  (key_accept_count), \
      .key_valid         (key_valid), \
      .key_ready         (key_ready), \
      .cpl_credit        (cpl_credit), \
      `RCE_LOCKSTEP_CQ_OUTPUT_PORTS(side``_), \
      .queue_staged      (side``_queue_staged), \
      .stage_any         (side``_stage_any), \
      .drain_pick        (side``_drain_pick), \
      .credit_take_drain (side``_credit_take_drain), \
      .drain_entry       (side``_drain_entry), \
      .stage_free_count  (side``_stage_free_count), \
      .stage_used        (side``_stage_used), \
      .ev_disabled_drop  (side``_ev_disabled_drop), \
      .cpl_valid         (side``_cpl_valid), \
      .cpl_data          (side``_cpl_data), \
      .credits_avail     (side``_credits_avail), \
      .credit_any        (side``_credit_any), \
      .credit_two        (side``_credit_two) \
    );

  `RCE_EXCHANGE_PAIR(frozen)
  `RCE_EXCHANGE_PAIR(new)

  `undef RCE_EXCHANGE_PAIR

  // judging
  // Control outputs and reset list state are judged from the first reset edge.
  // The data registers are not reset and start from each design's own random
  // values, so the entries, key numbers, load fields, status read and
  // flush_queue are judged from the third edge after the first reset and the
  // first completion, the bank read data from the first read and the
  // completion register from its first load. A link's key number, wait flag
  // and barrier are judged once a push has written them, and the first and
  // last pointers of a queue while its list is not empty.
  logic entry_loaded;
  logic entry_read;
  logic cpl_loaded;
  logic judge_control;
  logic judge_data;
  logic [ENTRIES-1:0] link_written;

  // stimulus policy, drawn again for every phase
  int key_ready_chance;
  int release_delay;
  int cfg_chance;

  // link partners
  // The completion count limit stands for rsp_ready: a completion is sent only
  // while the staging buffer has an entry for it and for every completion ahead
  // of its push. Keys are numbered in push order, at most 17 wait for the
  // freed-key link, and the output stage shows a key from the edge after its
  // push.
  // A configuration write comes from one ring access, and writes are at least
  // eight cycles apart, fewer than the ring needs for an access. The DMA writer
  // returns one credit for every completion after a delay, and all its credits
  // after each reset.
  int quiet_left;
  int config_gap;
  int keys_pushed;
  int keys_accepted;
  int dma_buffer;
  int dma_owed;
  int dma_release [$];

  // figures, taken from the frozen pair
  longint completions;
  longint pushes;
  longint direct_posts;
  longint dropped;
  longint picks;
  longint repeat_picks;
  longint pop_with_push;
  longint post_meets_drain;
  longint blocked_by_pick;
  longint flushes;
  longint flushed_entries;
  longint full_cycles;
  longint last_free_appends;
  longint keyed_pushes;
  longint waiting_pushes;
  longint rearms;
  longint refills;
  longint keys_taken;
  int     listed_most;
  logic [NUM_QP-1:0] pick_last;

  function automatic logic [15:0] config_size();
    case (size_mode)
      0: return 16'($urandom_range(2, 4));
      1: return 16'($urandom_range(2, 40));
      default: return chance(50) ? 16'hffff : 16'($urandom_range(2, 65535));
    endcase
  endfunction

  function automatic logic [15:0] doorbell_head(int queue);
    logic [15:0] size;
    size = u_frozen.units.u_cq.size[queue];
    case (head_mode)
      0: return 16'($urandom_range(0, int'(size) + 1));
      1: return u_frozen.units.u_cq.tail[queue] - 16'($urandom_range(0, 2));
      default: return u_frozen.units.u_cq.next_slot[queue];
    endcase
  endfunction

  task automatic new_phase();
    cq_chance = $urandom_range(0, 4) * 25;
    keyed_chance = $urandom_range(0, 3) * 30;
    key_ready_chance = $urandom_range(0, 4) * 25;
    credit_chance = chance(10) ? 0 : $urandom_range(1, 4) * 25;
    release_delay = $urandom_range(0, 3) * 8;
    db_chance = $urandom_range(0, 4) * 25;
    head_mode = chance(20) ? 2 : $urandom_range(0, 1);
    cfg_chance = $urandom_range(0, 2) * 5;
    enable_chance = 40 + $urandom_range(0, 3) * 20;
    size_mode = $urandom_range(0, 2);
    queue_mode = $urandom_range(0, 2);
    reset_chance = $urandom_range(0, 1);
    draw_focus();

    // a third of the phases have every partner ready, so that the lists drain
    if (chance(33)) begin
      key_ready_chance = 100;
      credit_chance = 100;
      db_chance = 100;
      head_mode = 1;
      enable_chance = 100;
    end
  endtask

  task automatic idle_inputs();
    cq_in_valid <= 1'b0;
    cq_in_keyed <= 1'b0;
    db_valid <= 1'b0;
    cfg_cq_we <= 1'b0;
    cpl_credit <= 1'b0;
    key_valid <= 1'b0;
    key_accept_count <= '0;
  endtask

  initial begin
    start_run();
    clear_queue_inputs();
    cfg_cq_we = 1'b0;
    cfg_cq_index = '0;
    cfg_cq_enable = 1'b0;
    cfg_cq_size = '0;
    stat_index = '0;
    key_accept_count = '0;
    key_valid = 1'b0;
    key_ready = 1'b0;
    cpl_credit = 1'b0;
    quiet_left = 0;
    config_gap = 0;
    keys_pushed = 0;
    keys_accepted = 0;
    dma_buffer = 16;
    dma_owed = 0;
    entry_loaded = 1'b0;
    entry_read = 1'b0;
    cpl_loaded = 1'b0;
    link_written = '0;
    completions = 0;
    pushes = 0;
    direct_posts = 0;
    dropped = 0;
    picks = 0;
    repeat_picks = 0;
    pop_with_push = 0;
    post_meets_drain = 0;
    blocked_by_pick = 0;
    flushes = 0;
    flushed_entries = 0;
    full_cycles = 0;
    last_free_appends = 0;
    keyed_pushes = 0;
    waiting_pushes = 0;
    rearms = 0;
    refills = 0;
    keys_taken = 0;
    listed_most = 0;
    pick_last = '0;
    start_phase();
  end

  assign judge_control = reset_seen;
  assign judge_data = reset_seen && entry_loaded && edges_after_reset >= 3;

  `define RCE_EXCHANGE_SAME_INSIDE(judge, name, label) \
    if ((judge) && u_frozen.units.name !== u_new.units.name) begin \
      fault(label); \
    end

  always @(posedge clk) begin
    cycle_faults = 0;

    // unit outputs
    `RCE_LOCKSTEP_SAME_CQ_CONTROL(judge_control)
    `RCE_LOCKSTEP_SAME(judge_control, queue_staged)
    `RCE_LOCKSTEP_SAME(judge_control, stage_any)
    `RCE_LOCKSTEP_SAME(judge_control, drain_pick)
    `RCE_LOCKSTEP_SAME(judge_control, credit_take_drain)
    `RCE_LOCKSTEP_SAME(judge_control, stage_free_count)
    `RCE_LOCKSTEP_SAME(judge_control, stage_used)
    `RCE_LOCKSTEP_SAME(judge_control, ev_disabled_drop)
    `RCE_LOCKSTEP_SAME(judge_control, cpl_valid)
    `RCE_LOCKSTEP_SAME(judge_control, credits_avail)
    `RCE_LOCKSTEP_SAME(judge_control, credit_any)
    `RCE_LOCKSTEP_SAME(judge_control, credit_two)
    `RCE_LOCKSTEP_SAME(judge_data, stat_cq_enable)
    `RCE_LOCKSTEP_SAME(judge_data, stat_cq_size)
    `RCE_LOCKSTEP_SAME(judge_data, stat_cq_tail)
    `RCE_LOCKSTEP_SAME(judge_data, stat_cq_phase)
    `RCE_LOCKSTEP_SAME(judge_data, stat_cq_head)
    `RCE_LOCKSTEP_SAME(judge_data, push_entry)
    `RCE_LOCKSTEP_SAME(judge_data, push_key_seq)
    `RCE_LOCKSTEP_SAME(judge_data, flush_queue)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_queue)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_slot)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_phase)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_entry)
    `RCE_LOCKSTEP_SAME(judge_data && entry_read, drain_entry)
    `RCE_LOCKSTEP_SAME(judge_data && cpl_loaded, cpl_data)

    // list state
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.free_head, "free_head")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.free_tail, "free_tail")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.listed, "listed")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.multi, "multi")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.many, "many")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.head_ready, "head_ready")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.refill_select, "refill_select")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.first_wait, "first_wait")
    `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.second_wait, "second_wait")
    for (int e = 0; e < ENTRIES; e++) begin
      `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.link_next[e], $sformatf("link_next[%0d]", e))
      `RCE_EXCHANGE_SAME_INSIDE(judge_control && link_written[e], u_stage.link_wait[e], $sformatf("link_wait[%0d]", e))
      `RCE_EXCHANGE_SAME_INSIDE(judge_control && link_written[e], u_stage.link_seq[e], $sformatf("link_seq[%0d]", e))
      `RCE_EXCHANGE_SAME_INSIDE(judge_control && link_written[e], u_stage.link_barrier[e], $sformatf("link_barrier[%0d]", e))
    end
    for (int q = 0; q < NUM_QP; q++) begin
      `RCE_EXCHANGE_SAME_INSIDE(judge_control, u_stage.count[q], $sformatf("count[%0d]", q))
      `RCE_EXCHANGE_SAME_INSIDE(judge_control && frozen_queue_staged[q], u_stage.first[q], $sformatf("first[%0d]", q))
      `RCE_EXCHANGE_SAME_INSIDE(judge_control && frozen_queue_staged[q], u_stage.last[q], $sformatf("last[%0d]", q))
    end

    // the copy of the queue select must follow the select
    if (judge_control && u_new.units.u_cq.r7_check_select !== u_new.units.u_cq.r7_select) begin
      fault("r7_check_select");
    end

    if (cycle_faults != 0) begin
      mismatches++;
    end

    // judged fields
    if (reset_seen && cq_in_valid) begin
      entry_loaded = 1'b1;
    end
    if (reset_seen && u_frozen.units.u_stage.read_enable) begin
      entry_read = 1'b1;
    end
    if (judge_data && entry_read && frozen_cpl_load) begin
      cpl_loaded = 1'b1;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (judge_control && frozen_push_valid && u_frozen.units.u_stage.staged_hit && u_frozen.units.u_stage.push_last == 7'(e)) begin
        link_written[e] = 1'b1;
      end
    end
    count_edge();

    // figures
    if (reset_seen && !rst) begin
      completions += longint'(u_frozen.units.u_cq.r7_valid);
      pushes += longint'(frozen_push_valid);
      direct_posts += longint'(u_frozen.units.u_cq.direct_post);
      dropped += longint'(frozen_drop_disabled);
      picks += longint'(|frozen_drain_pick);
      repeat_picks += longint'(|frozen_drain_pick && frozen_drain_pick == pick_last);
      pop_with_push += longint'(|(frozen_drain_pick & u_frozen.units.u_stage.push_select & u_frozen.units.u_stage.has_one));
      post_meets_drain += longint'(u_frozen.units.u_cq.r7_valid && u_frozen.units.u_cq.r7_enable
                                   && u_frozen.units.u_cq.drain_load);
      blocked_by_pick += longint'(u_frozen.units.u_cq.r7_valid
                                  && |(u_frozen.units.u_cq.r7_select & u_frozen.units.u_cq.pick_prev));
      flushes += longint'(u_frozen.units.u_stage.flush_go);
      flushed_entries += longint'(u_frozen.units.u_stage.flush_go ? u_frozen.units.u_stage.flush_count : 8'd0);
      full_cycles += longint'(frozen_stage_free_count == 8'd0);
      last_free_appends += longint'(frozen_push_valid && u_frozen.units.u_stage.append && frozen_stage_free_count == 8'd1);
      keyed_pushes += longint'(frozen_push_valid && frozen_push_keyed);
      waiting_pushes += longint'(frozen_push_valid && u_frozen.units.u_stage.push_wait);
      rearms += longint'(frozen_push_valid && |u_frozen.units.u_stage.link_rearm);
      refills += longint'(|u_frozen.units.u_stage.refill_select);
      keys_taken += longint'(key_valid && key_ready);
      if (int'(u_frozen.units.u_stage.listed) > listed_most) begin
        listed_most = int'(u_frozen.units.u_stage.listed);
      end
    end
    if (|frozen_drain_pick) begin
      pick_last = frozen_drain_pick;
    end

    if (run_over()) begin
      report_run();
      $display("FIGURE completions %0d", completions);
      $display("FIGURE pushes %0d", pushes);
      $display("FIGURE direct_posts %0d", direct_posts);
      $display("FIGURE disabled_drops %0d", dropped);
      $display("FIGURE drain_picks %0d", picks);
      $display("FIGURE repeat_picks %0d", repeat_picks);
      $display("FIGURE pop_to_empty_with_push %0d", pop_with_push);
      $display("FIGURE post_meets_drain_load %0d", post_meets_drain);
      $display("FIGURE blocked_by_last_pick %0d", blocked_by_pick);
      $display("FIGURE flushes %0d", flushes);
      $display("FIGURE flushed_entries %0d", flushed_entries);
      $display("FIGURE buffer_full_cycles %0d", full_cycles);
      $display("FIGURE last_free_push_with_append %0d", last_free_appends);
      $display("FIGURE keyed_pushes %0d", keyed_pushes);
      $display("FIGURE waiting_pushes %0d", waiting_pushes);
      $display("FIGURE barrier_rearms %0d", rearms);
      $display("FIGURE refills %0d", refills);
      $display("FIGURE keys_accepted %0d", keys_taken);
      $display("FIGURE listed_most %0d", listed_most);
      finish_run(resets != 0 && pushes != 0 && direct_posts != 0 && repeat_picks != 0 && pop_with_push != 0
                 && post_meets_drain != 0 && blocked_by_pick != 0 && flushed_entries != 0 && full_cycles != 0
                 && last_free_appends != 0 && waiting_pushes != 0 && rearms != 0 && refills != 0,
                 "stimulus missed a full buffer, a flush, a barrier or a collision");
    end

    // stimulus for the next cycle
    step_phase();

    // the links stay idle for two cycles after a reset
    drive_reset(10000, 50);
    if (rst_next) begin
      quiet_left = 2;
    end

    if (rst || reset_left > 0) begin
      keys_pushed = 0;
      keys_accepted = 0;
      dma_buffer = chance(20) ? $urandom_range(1, 4) : (chance(50) ? 32 : 255);
      dma_owed = dma_buffer;
      dma_release.delete();
      config_gap = 0;
      idle_inputs();
    end else if (quiet_left > 0) begin
      quiet_left--;
      idle_inputs();
    end else begin
      // freed keys
      if (key_valid && key_ready) begin
        keys_accepted++;
      end
      key_accept_count <= 6'(keys_accepted);
      key_valid <= keys_pushed > keys_accepted;
      key_ready <= chance(key_ready_chance);

      // completions
      cq_in_entry <= {$urandom(), $urandom(), $urandom(), $urandom()};
      cq_in_queue <= 8'(pick_queue());
      cq_in_key_seq <= 6'(keys_pushed);
      if (chance(cq_chance)
          && int'(frozen_stage_free_count) - int'(u_frozen.units.u_cq.r7_valid) - int'(cq_in_valid) >= 1) begin
        cq_in_valid <= 1'b1;
        if (chance(keyed_chance) && keys_pushed - keys_accepted < 17) begin
          cq_in_keyed <= 1'b1;
          keys_pushed++;
        end else begin
          cq_in_keyed <= 1'b0;
        end
      end else begin
        cq_in_valid <= 1'b0;
        cq_in_keyed <= 1'b0;
      end

      // doorbells
      begin
        int queue;
        queue = chance(50) ? $urandom_range(0, NUM_QP - 1) : pick_queue();
        db_valid <= chance(db_chance);
        db_data <= {chance(5) ? 16'($urandom_range(NUM_QP, 65535)) : 16'(queue), doorbell_head(queue)};
      end

      // configuration writes
      if (config_gap > 0) begin
        config_gap--;
        cfg_cq_we <= 1'b0;
      end else if (chance(cfg_chance)) begin
        int queue;
        logic enable;
        queue = pick_queue();
        enable = chance(enable_chance);
        // half the enabling writes look for a disabled queue, so that most
        // queues are open again soon after a reset
        if (enable && chance(50)) begin
          for (int tries = 0; tries < 8 && u_frozen.units.u_cq.enable[queue]; tries++) begin
            queue = $urandom_range(0, NUM_QP - 1);
          end
        end
        config_gap = 8 + $urandom_range(0, 3) * 8;
        cfg_cq_we <= 1'b1;
        cfg_cq_index <= 8'(queue);
        cfg_cq_enable <= enable;
        cfg_cq_size <= enable && !u_frozen.units.u_cq.enable[queue] ? config_size() : 16'($urandom());
        stat_index <= 8'(queue);
      end else begin
        cfg_cq_we <= 1'b0;
      end

      // credits
      if (frozen_cpl_valid) begin
        dma_release.push_back(int'(cycles) + $urandom_range(0, release_delay));
      end
      while (dma_release.size() != 0 && dma_release[0] <= int'(cycles)) begin
        void'(dma_release.pop_front());
        dma_owed++;
      end
      if (dma_owed > 0 && chance(credit_chance)) begin
        cpl_credit <= 1'b1;
        dma_owed--;
      end else begin
        cpl_credit <= 1'b0;
      end
    end
  end

  `undef RCE_LOCKSTEP_SAME
  `undef RCE_LOCKSTEP_SAME_CQ_CONTROL
  `undef RCE_EXCHANGE_SAME_INSIDE

endmodule
