`timescale 1ns/1ps

`include "rce_lockstep_cq_ports.svh"

module rce_regs_lockstep_tb;

  localparam int NUM_QP = 48;
  localparam int CLASSES = 8;

  `define RCE_LOCKSTEP_FROZEN_CQ u_frozen.units.u_cq

  `include "rce_lockstep.svh"
  `include "rce_lockstep_queue.svh"
  `include "rce_lockstep_compare.svh"
  `include "rce_lockstep_queue_random.svh"

  logic              ring_req;
  logic              ring_we;
  logic [21:0]       ring_addr;
  logic [31:0]       ring_wdata;
  logic [15:0]       stat_qp_outstanding;
  logic [7:0]        credits_avail;
  logic [7:0]        stage_used;
  logic              ev_cmd_miss;
  logic              ev_key_mismatch;
  logic [7:0]        ev_disabled_drop;
  logic              ev_alc_error;

  // both register map and queue pairs
  `define RCE_REGS_PAIR(side) \
    logic              side``_ring_ack; \
    logic              side``_ring_err; \
    logic [31:0]       side``_ring_rdata; \
    logic              side``_core_in_reset; \
    logic              side``_cfg_cq_we; \
    logic [7:0]        side``_cfg_cq_index; \
    logic              side``_cfg_cq_enable; \
    logic [15:0]       side``_cfg_cq_size; \
    logic [7:0]        side``_stat_index; \
    logic [NUM_QP-1:0] side``_stat_select; \
    `RCE_LOCKSTEP_CQ_OUTPUTS(side``_) \
    rce_regs_lockstep_pair #( \
      .NUM_QP (NUM_QP), \
      .FROZEN (side``_is_frozen) \
    ) u_``side ( \
      .clk                 (clk), \
      .rst                 (rst), \
      .ring_req            (ring_req), \
      .ring_we             (ring_we), \
      .ring_addr           (ring_addr), \
      .ring_wdata          (ring_wdata), \
      .stat_qp_outstanding (stat_qp_outstanding), \
      .credits_avail       (credits_avail), \
      .stage_used          (stage_used), \
      .ev_cmd_miss         (ev_cmd_miss), \
      .ev_key_mismatch     (ev_key_mismatch), \
      .ev_disabled_drop    (ev_disabled_drop), \
      .ev_alc_error        (ev_alc_error), \
      `RCE_LOCKSTEP_CQ_TRAFFIC_PORTS, \
      .queue_staged        (queue_staged), \
      .stage_any           (stage_any), \
      .drain_pick          (drain_pick), \
      .credit_any          (credit_any), \
      .credit_two          (credit_two), \
      .ring_ack            (side``_ring_ack), \
      .ring_err            (side``_ring_err), \
      .ring_rdata          (side``_ring_rdata), \
      .core_in_reset       (side``_core_in_reset), \
      .cfg_cq_we           (side``_cfg_cq_we), \
      .cfg_cq_index        (side``_cfg_cq_index), \
      .cfg_cq_enable       (side``_cfg_cq_enable), \
      .cfg_cq_size         (side``_cfg_cq_size), \
      .stat_index          (side``_stat_index), \
      .stat_select         (side``_stat_select), \
      `RCE_LOCKSTEP_CQ_OUTPUT_PORTS(side``_) \
    );

  `RCE_REGS_PAIR(frozen)
  `RCE_REGS_PAIR(new)

  `undef RCE_REGS_PAIR

  // judging
  // Control outputs, the status select and stat_index come from reset flops
  // and are judged from the first reset edge. The status read is judged from
  // the second edge after it, once it has sampled the reset queue state. The
  // answer and the configuration fields are not reset and are judged from the
  // first answer after the first reset, flush_queue one edge later. The other
  // data outputs of the queue unit are judged from the third edge after the
  // first reset and the first completion.
  logic judge_control;
  logic judge_status;
  logic judge_answer;
  logic judge_data;
  logic judge_flush;
  logic entry_loaded;
  int   answer_edges;

  // stimulus policy, drawn again for every phase
  int access_chance;
  int write_chance;
  int churn_chance;
  int release_most;
  int loose_chance;
  int address_mode;
  int event_chance;

  // ring master
  // The master raises a request only while the acknowledge is low, holds
  // address, data and write flag while the request is high and drops it some
  // cycles after the acknowledge. While the request is low the fields change
  // at random, as the ring node may load its next request early. In loose
  // phases the address also changes while the request is high, outside the
  // ring's rule, which both versions must still sample alike. The master
  // runs on through core resets, so a request can be seen in the first cycle
  // after a reset.
  int ring_gap;
  int release_left;

  // figures, taken from the frozen pair
  longint accesses;
  longint writes;
  longint errors;
  longint config_writes;
  longint config_errors;
  longint past_limit_reads;
  longint past_limit_writes;
  longint aliased_reads;
  longint moved_reads;
  longint accesses_after_reset;
  longint loose_changes;
  longint doorbells_accepted;
  longint direct_posts;
  logic [CLASSES-1:0] class_read;
  logic [CLASSES-1:0] class_write;
  logic [NUM_QP-1:0]  status_read [4];
  logic [NUM_QP-1:0]  enabled;
  logic [NUM_QP-1:0]  filled;
  logic               rst_prev;

  // Queue numbers past the limit up to 1,023, some of them equal to a real
  // queue in address bits 9:2, which both versions decode for the status read.
  function automatic logic [9:0] past_limit_queue();
    case ($urandom_range(0, 2))
      0: return 10'($urandom_range(NUM_QP, 255));
      1: return 10'(pick_queue() + 256 * $urandom_range(1, 3));
      default: return 10'($urandom_range(NUM_QP, 1023));
    endcase
  endfunction

  function automatic logic [21:0] unmapped_address();
    case ($urandom_range(0, 4))
      0: return 22'($urandom_range(2, 15));
      1: return 22'($urandom_range(21, 23));
      2: return 22'($urandom_range(26, 4095));
      3: return 22'($urandom_range(8192, 4194303));
      default: return 22'($urandom());
    endcase
  endfunction

  // Writes mostly go to CQ_CONFIG, and half the enabling ones look for a
  // disabled queue, so that the queues open again after a reset.
  function automatic logic [21:0] queue_address(logic write);
    int queue;
    logic [1:0] field;
    queue = pick_queue();
    field = write && chance(70) ? 2'd0 : 2'($urandom());
    if (write && field == 2'd0 && chance(50)) begin
      for (int tries = 0; tries < 8 && u_frozen.units.u_cq.enable[queue]; tries++) begin
        queue = $urandom_range(0, NUM_QP - 1);
      end
    end
    return 22'h001000 | 22'({10'(queue), field});
  endfunction

  function automatic logic [21:0] ring_address(logic write);
    int pick;
    pick = address_mode == 0 ? 15 : $urandom_range(0, 15);
    case (pick)
      0: return 22'h000000;
      1: return 22'h000001;
      2, 3: return 22'h000010 + 22'($urandom_range(0, 4));
      4: return chance(50) ? 22'h000018 : 22'h000019;
      5: return unmapped_address();
      6, 7: return 22'h001000 | 22'({past_limit_queue(), 2'($urandom())});
      default: return queue_address(write);
    endcase
  endfunction

  function automatic logic [31:0] write_data(logic [21:0] address);
    if (address[21:12] == 10'h001 && address[1:0] == 2'd0 && chance(90)) begin
      return {chance(enable_chance), 15'($urandom()), config_size()};
    end
    return $urandom();
  endfunction

  // the address class of the access in the answer cycle
  function automatic int access_class();
    logic [21:0] address;
    address = u_frozen.units.u_regs.access_addr;
    if (address == 22'h000000) begin
      return 0;
    end else if (address == 22'h000001) begin
      return 1;
    end else if (u_frozen.units.u_regs.hit_counter) begin
      return 2;
    end else if (u_frozen.units.u_regs.hit_credits || u_frozen.units.u_regs.hit_staged) begin
      return 3;
    end else if (u_frozen.units.u_regs.hit_queue) begin
      return 4;
    end else if (address[21:12] == 10'h001) begin
      return 5;
    end else if (address[21:12] == 10'h000) begin
      return 6;
    end
    return 7;
  endfunction

  task automatic new_phase();
    access_chance = 20 + $urandom_range(0, 4) * 20;
    write_chance = $urandom_range(0, 3) * 20;
    churn_chance = $urandom_range(0, 2) * 50;
    release_most = chance(50) ? 0 : 6;
    loose_chance = chance(20) ? 20 : 0;
    address_mode = $urandom_range(0, 1);
    event_chance = $urandom_range(0, 2) * 25;
    db_chance = $urandom_range(0, 4) * 25;
    draw_queue_phase();
  endtask

  initial begin
    start_run();
    ring_req = 1'b0;
    ring_we = 1'b0;
    ring_addr = '0;
    ring_wdata = '0;
    stat_qp_outstanding = '0;
    credits_avail = '0;
    stage_used = '0;
    ev_cmd_miss = 1'b0;
    ev_key_mismatch = 1'b0;
    ev_disabled_drop = '0;
    ev_alc_error = 1'b0;
    clear_queue_inputs();
    clear_staging_inputs();
    entry_loaded = 1'b0;
    answer_edges = 0;
    ring_gap = 0;
    release_left = 0;
    accesses = 0;
    writes = 0;
    errors = 0;
    config_writes = 0;
    config_errors = 0;
    past_limit_reads = 0;
    past_limit_writes = 0;
    aliased_reads = 0;
    moved_reads = 0;
    accesses_after_reset = 0;
    loose_changes = 0;
    doorbells_accepted = 0;
    direct_posts = 0;
    class_read = '0;
    class_write = '0;
    for (int f = 0; f < 4; f++) begin
      status_read[f] = '0;
    end
    enabled = '0;
    filled = '0;
    rst_prev = 1'b0;
    start_phase();
  end

  assign judge_control = reset_seen;
  assign judge_status = reset_seen && edges_after_reset >= 2;
  assign judge_answer = reset_seen && answer_edges >= 1;
  assign judge_data = reset_seen && entry_loaded && edges_after_reset >= 3;
  assign judge_flush = judge_data && answer_edges >= 2;

  always @(posedge clk) begin
    logic read;
    int queue;
    int kind;

    if (reset_seen && frozen_ring_ack && answer_edges == 0) begin
      answer_edges = 1;
    end
    cycle_faults = 0;

    // register map
    `RCE_LOCKSTEP_SAME(judge_control, ring_ack)
    `RCE_LOCKSTEP_SAME(judge_control, core_in_reset)
    `RCE_LOCKSTEP_SAME(judge_control, cfg_cq_we)
    `RCE_LOCKSTEP_SAME(judge_control, stat_index)
    `RCE_LOCKSTEP_SAME(judge_control, stat_select)
    `RCE_LOCKSTEP_SAME(judge_answer, ring_err)
    `RCE_LOCKSTEP_SAME(judge_answer, ring_rdata)
    `RCE_LOCKSTEP_SAME(judge_answer, cfg_cq_index)
    `RCE_LOCKSTEP_SAME(judge_answer, cfg_cq_enable)
    `RCE_LOCKSTEP_SAME(judge_answer, cfg_cq_size)

    // queue state
    `RCE_LOCKSTEP_SAME(judge_status, stat_cq_enable)
    `RCE_LOCKSTEP_SAME(judge_status, stat_cq_size)
    `RCE_LOCKSTEP_SAME(judge_status, stat_cq_tail)
    `RCE_LOCKSTEP_SAME(judge_status, stat_cq_phase)
    `RCE_LOCKSTEP_SAME(judge_status, stat_cq_head)
    `RCE_LOCKSTEP_SAME_CQ_CONTROL(judge_control)
    `RCE_LOCKSTEP_SAME(judge_data, push_entry)
    `RCE_LOCKSTEP_SAME(judge_data, push_key_seq)
    `RCE_LOCKSTEP_SAME(judge_flush, flush_queue)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_queue)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_slot)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_phase)
    `RCE_LOCKSTEP_SAME(judge_data, cpl_load_entry)

    if (cycle_faults != 0) begin
      mismatches++;
    end

    // judged fields
    if (reset_seen && cq_in_valid) begin
      entry_loaded = 1'b1;
    end
    if (answer_edges == 1) begin
      answer_edges = 2;
    end
    count_edge();

    // figures
    if (reset_seen && !rst) begin
      if (rst_prev && u_frozen.units.u_regs.state == 2'd0 && u_frozen.units.u_regs.request_seen) begin
        accesses_after_reset++;
      end
      if (u_frozen.units.u_regs.state == 2'd2) begin
        read = !u_frozen.units.u_regs.access_we;
        accesses++;
        writes += longint'(!read);
        errors += longint'(u_frozen.units.u_regs.access_error);
        config_errors += longint'(u_frozen.units.u_regs.size_error);
        kind = access_class();
        class_read[kind] |= read;
        class_write[kind] |= !read;
        if (u_frozen.units.u_regs.hit_queue && read) begin
          queue = int'(u_frozen.units.u_regs.queue);
          status_read[u_frozen.units.u_regs.field][queue] = 1'b1;
          moved_reads += longint'(u_frozen.units.u_regs.field inside {2'd1, 2'd2}
                                  && u_frozen.units.u_regs.read_data[15:0] != 16'd0);
        end
        if (kind == 5) begin
          past_limit_reads += longint'(read);
          past_limit_writes += longint'(!read);
          aliased_reads += longint'(read && u_frozen.units.u_regs.access_addr[9:2] < 8'(NUM_QP));
        end
      end
      config_writes += longint'(frozen_cfg_cq_we);
      doorbells_accepted += longint'(|u_frozen.units.u_cq.db_write);
      direct_posts += longint'(u_frozen.units.u_cq.direct_post);
      enabled |= u_frozen.units.u_cq.enable;
      filled |= u_frozen.units.u_cq.full & u_frozen.units.u_cq.enable;
    end
    rst_prev = rst;

    if (run_over()) begin
      report_run();
      $display("FIGURE ring_accesses %0d", accesses);
      $display("FIGURE ring_writes %0d", writes);
      $display("FIGURE ring_errors %0d", errors);
      $display("FIGURE config_writes %0d", config_writes);
      $display("FIGURE config_size_errors %0d", config_errors);
      $display("FIGURE status_fields_read %0d", $countones(status_read[0]) + $countones(status_read[1])
                                                + $countones(status_read[2]) + $countones(status_read[3]));
      $display("FIGURE moved_queue_reads %0d", moved_reads);
      $display("FIGURE past_limit_reads %0d", past_limit_reads);
      $display("FIGURE past_limit_writes %0d", past_limit_writes);
      $display("FIGURE aliased_reads %0d", aliased_reads);
      $display("FIGURE accesses_after_reset %0d", accesses_after_reset);
      $display("FIGURE loose_address_changes %0d", loose_changes);
      $display("FIGURE queues_enabled %0d", $countones(enabled));
      $display("FIGURE queues_full %0d", $countones(filled));
      $display("FIGURE doorbells_accepted %0d", doorbells_accepted);
      $display("FIGURE direct_posts %0d", direct_posts);
      finish_run(resets != 0 && accesses_after_reset != 0 && class_read == '1 && class_write == '1
                 && status_read[0] == '1 && status_read[1] == '1 && status_read[2] == '1 && status_read[3] == '1
                 && aliased_reads != 0 && past_limit_writes != 0 && config_errors != 0 && enabled == '1,
                 "stimulus missed an address class, a status field, a queue or an access after reset");
    end

    // stimulus for the next cycle
    step_phase();
    drive_reset(1000, 20);

    if (!ring_req) begin
      if (ring_gap > 0) begin
        ring_gap--;
      end
      if (ring_gap == 0 && !frozen_ring_ack && chance(access_chance)) begin
        logic write;
        logic [21:0] address;
        write = chance(write_chance);
        address = ring_address(write);
        ring_req <= 1'b1;
        ring_we <= write;
        ring_addr <= address;
        ring_wdata <= write_data(address);
        release_left = $urandom_range(0, release_most);
      end else if (chance(churn_chance)) begin
        ring_we <= chance(50);
        ring_addr <= ring_address(1'b0);
        ring_wdata <= $urandom();
      end
    end else begin
      if (frozen_ring_ack || (frozen_core_in_reset && chance(20))) begin
        if (release_left == 0) begin
          ring_req <= 1'b0;
          ring_gap = $urandom_range(0, 4);
        end else begin
          release_left--;
        end
      end
      if (chance(loose_chance)) begin
        ring_addr <= ring_address(1'b0);
        loose_changes++;
      end
    end

    ev_cmd_miss <= chance(event_chance);
    ev_key_mismatch <= chance(event_chance);
    ev_disabled_drop <= chance(event_chance) ? 8'($urandom_range(1, 3)) : 8'd0;
    ev_alc_error <= chance(event_chance);
    stat_qp_outstanding <= 16'($urandom_range(0, 2047));
    credits_avail <= 8'($urandom());
    stage_used <= 8'($urandom_range(0, 128));

    drive_doorbell();
    drive_completions();
  end

  `undef RCE_LOCKSTEP_SAME
  `undef RCE_LOCKSTEP_SAME_CQ_CONTROL
  `undef RCE_LOCKSTEP_FROZEN_CQ

endmodule
