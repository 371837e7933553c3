`timescale 1ns/1ps

`include "rce_lockstep_cq_ports.svh"

module rce_cq_lockstep_tb;

  localparam int NUM_QP = 48;
  localparam int OUT_W = 1 + 16 + 16 + 1 + 16 + 1 + 1 + NUM_QP + 128 + 1 + 6 + 1 + 1 + 8 + NUM_QP
                         + 1 + 1 + 1 + 8 + 16 + 1 + 128;

  `define RCE_LOCKSTEP_FROZEN_CQ u_frozen

  `include "rce_lockstep.svh"
  `include "rce_lockstep_queue.svh"
  `include "rce_lockstep_queue_random.svh"

  logic              cfg_cq_we;
  logic [7:0]        cfg_cq_index;
  logic              cfg_cq_enable;
  logic [15:0]       cfg_cq_size;
  logic [7:0]        stat_index;
  logic [NUM_QP-1:0] stat_select;

  logic [OUT_W-1:0] frozen_out;
  logic [OUT_W-1:0] new_out;
  logic [OUT_W-1:0] judged;

  // both units under test
  `define RCE_CQ_LOCKSTEP_PORTS(out) \
    `RCE_LOCKSTEP_CQ_INPUT_PORTS, \
    .stat_cq_enable   (out[OUT_W-1]), \
    .stat_cq_size     (out[OUT_W-2 -: 16]), \
    .stat_cq_tail     (out[OUT_W-18 -: 16]), \
    .stat_cq_phase    (out[OUT_W-34]), \
    .stat_cq_head     (out[OUT_W-35 -: 16]), \
    .ev_db_error      (out[OUT_W-51]), \
    .push_valid       (out[OUT_W-52]), \
    .push_queue_select(out[OUT_W-53 -: NUM_QP]), \
    .push_entry       (out[OUT_W-53-NUM_QP -: 128]), \
    .push_keyed       (out[OUT_W-181-NUM_QP]), \
    .push_key_seq     (out[OUT_W-182-NUM_QP -: 6]), \
    .drop_disabled    (out[OUT_W-188-NUM_QP]), \
    .flush_valid      (out[OUT_W-189-NUM_QP]), \
    .flush_queue      (out[OUT_W-190-NUM_QP -: 8]), \
    .queue_open       (out[OUT_W-198-NUM_QP -: NUM_QP]), \
    .queue_staged     (queue_staged), \
    .stage_any        (stage_any), \
    .drain_pick       (drain_pick), \
    .credit_any       (credit_any), \
    .credit_two       (credit_two), \
    .credit_take_post (out[OUT_W-198-2*NUM_QP]), \
    .cpl_load         (out[OUT_W-199-2*NUM_QP]), \
    .cpl_load_stage   (out[OUT_W-200-2*NUM_QP]), \
    .cpl_load_queue   (out[OUT_W-201-2*NUM_QP -: 8]), \
    .cpl_load_slot    (out[OUT_W-209-2*NUM_QP -: 16]), \
    .cpl_load_phase   (out[OUT_W-225-2*NUM_QP]), \
    .cpl_load_entry   (out[127:0])

  // the current unit takes the status select decoded, as rce_regs gives it
  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      stat_select[q] = stat_index == 8'(q);
    end
  end

  rce_cq_frozen #(
    .NUM_QP (NUM_QP)
  ) u_frozen (
    `RCE_CQ_LOCKSTEP_PORTS(frozen_out),
    .stat_index       (stat_index)
  );

  rce_cq #(
    .NUM_QP (NUM_QP)
  ) u_new (
    `RCE_CQ_LOCKSTEP_PORTS(new_out),
    .stat_select      (stat_select)
  );

  // The data outputs (entries, key sequence, queue and slot of the load, the
  // status read, flush_queue) come from flops that are not reset, and each
  // design starts from its own random values. They are judged from the third
  // edge after the first reset and the first completion load, the control
  // outputs from the first reset edge.
  localparam logic [OUT_W-1:0] CONTROL_BITS = {1'b0, 16'd0, 16'd0, 1'b0, 16'd0, 1'b1, 1'b1, {NUM_QP{1'b1}},
                                               128'd0, 1'b1, 6'd0, 1'b1, 1'b1, 8'd0, {NUM_QP{1'b1}},
                                               1'b1, 1'b1, 1'b1, 8'd0, 16'd0, 1'b0, 128'd0};

  logic entry_loaded;

  assign judged = !reset_seen ? '0 : (entry_loaded && edges_after_reset >= 3) ? '1 : CONTROL_BITS;

  // stimulus policy, drawn again for every phase
  int cfg_chance;

  // figures
  longint doorbells;
  longint accepted;
  longint errors;
  longint config_writes;
  longint config_on_doorbell;
  longint config_ahead_of_doorbell;
  longint config_on_advance;
  longint doorbell_on_advance;
  longint full_cycles;
  longint direct_posts;
  longint picks;
  logic [NUM_QP-1:0] rung;
  logic [NUM_QP-1:0] filled;
  logic [NUM_QP-1:0] config_prev;

  task automatic new_phase();
    db_chance = $urandom_range(0, 4) * 25;
    cfg_chance = $urandom_range(0, 3) * 10;
    draw_queue_phase();
  endtask

  initial begin
    start_run();
    clear_queue_inputs();
    cfg_cq_we = 1'b0;
    cfg_cq_index = '0;
    cfg_cq_enable = 1'b0;
    cfg_cq_size = '0;
    stat_index = '0;
    clear_staging_inputs();
    entry_loaded = 1'b0;
    doorbells = 0;
    accepted = 0;
    errors = 0;
    config_writes = 0;
    config_on_doorbell = 0;
    config_ahead_of_doorbell = 0;
    config_prev = '0;
    config_on_advance = 0;
    doorbell_on_advance = 0;
    full_cycles = 0;
    direct_posts = 0;
    picks = 0;
    rung = '0;
    filled = '0;
    start_phase();
  end

  always @(posedge clk) begin
    // compare
    if (((frozen_out ^ new_out) & judged) != '0) begin
      if (count_mismatch()) begin
        $display("  differing bits %h", (frozen_out ^ new_out) & judged);
        $display("  frozen error %b open %h load %b %h %h stat %b %h %h %h", u_frozen.ev_db_error, u_frozen.queue_open,
                 u_frozen.cpl_load, u_frozen.cpl_load_queue, u_frozen.cpl_load_slot, u_frozen.stat_cq_enable,
                 u_frozen.stat_cq_size, u_frozen.stat_cq_tail, u_frozen.stat_cq_head);
        $display("  new    error %b open %h load %b %h %h stat %b %h %h %h", u_new.ev_db_error, u_new.queue_open,
                 u_new.cpl_load, u_new.cpl_load_queue, u_new.cpl_load_slot, u_new.stat_cq_enable,
                 u_new.stat_cq_size, u_new.stat_cq_tail, u_new.stat_cq_head);
      end
    end

    // judged fields
    if (reset_seen && cq_in_valid) begin
      entry_loaded = 1'b1;
    end
    count_edge();

    // figures, taken from the frozen unit
    if (reset_seen && !rst) begin
      doorbells += longint'(u_frozen.db_valid_port);
      accepted += longint'(|u_frozen.db_write);
      errors += longint'(u_frozen.ev_db_error);
      config_writes += longint'(cfg_cq_we);
      config_on_doorbell += longint'(u_frozen.db_valid_port && |(u_frozen.db_select & u_frozen.cfg_select));
      config_ahead_of_doorbell += longint'(u_frozen.db_valid_port && |(u_frozen.db_select & config_prev));
      config_on_advance += longint'(|(u_frozen.cfg_select & u_frozen.advance));
      doorbell_on_advance += longint'(|(u_frozen.db_write & u_frozen.advance));
      full_cycles += longint'(|(u_frozen.full & u_frozen.enable));
      direct_posts += longint'(u_frozen.direct_post);
      picks += longint'(|drain_pick);
      rung |= u_frozen.db_write;
      filled |= u_frozen.full & u_frozen.enable;
    end
    config_prev = u_frozen.cfg_select;

    if (run_over()) begin
      report_run();
      $display("FIGURE doorbells %0d", doorbells);
      $display("FIGURE doorbells_accepted %0d", accepted);
      $display("FIGURE doorbell_errors %0d", errors);
      $display("FIGURE queues_rung %0d", $countones(rung));
      $display("FIGURE queues_full %0d", $countones(filled));
      $display("FIGURE config_writes %0d", config_writes);
      $display("FIGURE config_on_doorbell_queue %0d", config_on_doorbell);
      $display("FIGURE config_ahead_of_doorbell_queue %0d", config_ahead_of_doorbell);
      $display("FIGURE config_on_advancing_queue %0d", config_on_advance);
      $display("FIGURE doorbell_on_advancing_queue %0d", doorbell_on_advance);
      $display("FIGURE full_cycles %0d", full_cycles);
      $display("FIGURE direct_posts %0d", direct_posts);
      $display("FIGURE drain_picks %0d", picks);
      finish_run(rung == '1 && filled == '1 && config_on_doorbell != 0 && config_ahead_of_doorbell != 0
                 && config_on_advance != 0 && resets != 0, "stimulus missed a queue, a collision or a reset");
    end

    // stimulus for the next cycle
    step_phase();
    drive_reset(1000, 0);

    drive_doorbell();

    cfg_cq_we <= chance(cfg_chance);
    cfg_cq_index <= chance(illegal_chance) ? 8'(illegal_queue()) : 8'(pick_queue());
    cfg_cq_enable <= chance(enable_chance);
    cfg_cq_size <= config_size();

    drive_completions();
    stat_index <= chance(90) ? 8'(pick_queue()) : 8'($urandom());
  end

  `undef RCE_LOCKSTEP_FROZEN_CQ

endmodule
