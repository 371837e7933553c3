`timescale 1ns/1ps

module rce_cq_lockstep_tb;

  localparam int NUM_QP = 48;
  localparam int OUT_W = 1 + 16 + 16 + 1 + 16 + 1 + 1 + NUM_QP + 128 + 1 + 6 + 1 + 1 + 8 + NUM_QP
                         + 1 + 1 + 1 + 8 + 16 + 1 + 128;

  `include "rce_lockstep.svh"

  logic              cq_in_valid;
  logic [7:0]        cq_in_queue;
  logic [127:0]      cq_in_entry;
  logic              cq_in_keyed;
  logic [5:0]        cq_in_key_seq;
  logic              db_valid;
  logic [31:0]       db_data;
  logic              cfg_cq_we;
  logic [7:0]        cfg_cq_index;
  logic              cfg_cq_enable;
  logic [15:0]       cfg_cq_size;
  logic [7:0]        stat_index;
  logic [NUM_QP-1:0] stat_select;
  logic [NUM_QP-1:0] queue_staged;
  logic              stage_any;
  logic [NUM_QP-1:0] drain_pick;
  logic              credit_any;
  logic              credit_two;

  logic [OUT_W-1:0] frozen_out;
  logic [OUT_W-1:0] new_out;
  logic [OUT_W-1:0] judged;

  // both units under test
  `define RCE_CQ_LOCKSTEP_PORTS(out) \
    .clk              (clk), \
    .rst              (rst), \
    .cq_in_valid      (cq_in_valid), \
    .cq_in_queue      (cq_in_queue), \
    .cq_in_entry      (cq_in_entry), \
    .cq_in_keyed      (cq_in_keyed), \
    .cq_in_key_seq    (cq_in_key_seq), \
    .db_valid         (db_valid), \
    .db_data          (db_data), \
    .cfg_cq_we        (cfg_cq_we), \
    .cfg_cq_index     (cfg_cq_index), \
    .cfg_cq_enable    (cfg_cq_enable), \
    .cfg_cq_size      (cfg_cq_size), \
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
  int db_chance;
  int cfg_chance;
  int cq_chance;
  int pick_chance;
  int keyed_chance;
  int credit_chance;
  int staged_chance;
  int size_mode;
  int head_mode;
  int queue_mode;
  int illegal_chance;
  int enable_chance;
  int focus [3];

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

  function automatic int pick_queue();
    case (queue_mode)
      0: return focus[$urandom_range(0, 2)];
      1: return $urandom_range(0, NUM_QP - 1);
      default: return chance(50) ? focus[$urandom_range(0, 2)] : $urandom_range(0, NUM_QP - 1);
    endcase
  endfunction

  // a queue number outside the table, some of them equal to a real one in
  // their low byte
  function automatic logic [15:0] illegal_queue();
    case ($urandom_range(0, 2))
      0: return 16'($urandom_range(NUM_QP, 255));
      1: return 16'(pick_queue()) | 16'(1 << $urandom_range(8, 15));
      default: return 16'($urandom_range(NUM_QP, 65535));
    endcase
  endfunction

  function automatic logic [15:0] config_size();
    case (size_mode)
      0: return 16'($urandom_range(0, 4));
      1: return 16'($urandom_range(1, 40));
      default: begin
        case ($urandom_range(0, 3))
          0: return 16'hffff;
          1: return 16'h8000;
          2: return 16'($urandom_range(0, 2));
          default: return 16'($urandom());
        endcase
      end
    endcase
  endfunction

  // heads at, around and past the full point of the queue
  function automatic logic [15:0] doorbell_head(int queue);
    logic [15:0] size;
    size = u_frozen.size[queue];
    case (head_mode == 2 ? $urandom_range(0, 4) : head_mode)
      0: return 16'($urandom_range(0, int'(size) + 1));
      1: return chance(50) ? u_frozen.next_slot[queue] : u_frozen.after_slot[queue];
      2: return u_frozen.tail[queue];
      3: return size - 16'd1;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic new_phase();
    db_chance = $urandom_range(0, 4) * 25;
    cfg_chance = $urandom_range(0, 3) * 10;
    cq_chance = $urandom_range(0, 4) * 25;
    pick_chance = $urandom_range(0, 4) * 25;
    keyed_chance = $urandom_range(0, 2) * 25;
    credit_chance = 100 - $urandom_range(0, 2) * 25;
    staged_chance = $urandom_range(0, 2) * 10;
    reset_chance = $urandom_range(0, 1) * 2;
    size_mode = $urandom_range(0, 2);
    head_mode = $urandom_range(0, 2);
    queue_mode = $urandom_range(0, 2);
    illegal_chance = $urandom_range(0, 1) * 10;
    enable_chance = 50 + $urandom_range(0, 2) * 20;
    for (int f = 0; f < 3; f++) begin
      focus[f] = $urandom_range(0, NUM_QP - 1);
    end
  endtask

  initial begin
    start_run();
    cq_in_valid = 1'b0;
    cq_in_queue = '0;
    cq_in_entry = '0;
    cq_in_keyed = 1'b0;
    cq_in_key_seq = '0;
    db_valid = 1'b0;
    db_data = '0;
    cfg_cq_we = 1'b0;
    cfg_cq_index = '0;
    cfg_cq_enable = 1'b0;
    cfg_cq_size = '0;
    stat_index = '0;
    queue_staged = '0;
    stage_any = 1'b0;
    drain_pick = '0;
    credit_any = 1'b0;
    credit_two = 1'b0;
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
    int queue;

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

    queue = pick_queue();
    db_valid <= chance(db_chance);
    db_data <= {chance(illegal_chance) ? illegal_queue() : 16'(queue), doorbell_head(queue)};

    cfg_cq_we <= chance(cfg_chance);
    cfg_cq_index <= chance(illegal_chance) ? 8'(illegal_queue()) : 8'(pick_queue());
    cfg_cq_enable <= chance(enable_chance);
    cfg_cq_size <= config_size();

    cq_in_valid <= chance(cq_chance);
    cq_in_queue <= chance(illegal_chance) ? 8'(illegal_queue()) : 8'(pick_queue());
    cq_in_entry <= {$urandom(), $urandom(), $urandom(), $urandom()};
    cq_in_keyed <= chance(keyed_chance);
    cq_in_key_seq <= 6'($urandom());

    drain_pick <= chance(pick_chance) ? NUM_QP'(1) << pick_queue() : '0;
    for (int q = 0; q < NUM_QP; q++) begin
      queue_staged[q] <= chance(staged_chance);
    end
    stage_any <= chance(staged_chance * 3);
    credit_any <= chance(credit_chance);
    credit_two <= chance(credit_chance - 10);
    stat_index <= chance(90) ? 8'(pick_queue()) : 8'($urandom());
  end

endmodule
