`timescale 1ns/1ps

module rce_table_lockstep_tb;

  import rce_pkg::*;

  localparam int NUM_QP = 48;
  localparam int CONTROL_W = 1 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 6 + 1 + 5 + 1;
  localparam int DATA_W = 8 + 8 + 16 + 16 + 8 + 1 + 10 + $bits(capsule_t) + 8 + 128 + 6 + 32;
  localparam int BANK_W = 1 + 7 + 1 + 7 + 64 + 64;
  localparam int BANKS = CMD_BANKS + KEY_BANKS;

  `include "rce_lockstep.svh"

  logic alc_valid;
  logic [127:0] alc_data;
  logic in_valid;
  capsule_t in_capsule;
  logic key_ready;

  // frozen group, wired as in the top before the change
  logic         frozen_alc_ready;
  logic         frozen_key_rd_valid;
  logic [8:0]   frozen_key_rd_word;
  logic         frozen_wr_valid;
  logic [9:0]   frozen_wr_index;
  cmd_entry_t   frozen_wr_entry;
  logic         frozen_kwr_valid;
  logic [9:0]   frozen_kwr_index;
  logic [31:0]  frozen_kwr_key;
  logic         frozen_inc_valid;
  logic [7:0]   frozen_inc_queue;
  logic         frozen_ev_alc_error;
  logic         frozen_ret_valid;
  logic [7:0]   frozen_ret_queue;
  logic [15:0]  frozen_ret_swr_index;
  logic         frozen_hit_valid;
  logic [15:0]  frozen_hit_host_tag;
  logic [7:0]   frozen_hit_queue;
  logic         frozen_hit_key_present;
  logic [9:0]   frozen_hit_key_index;
  capsule_t     frozen_hit_capsule;
  logic         frozen_ev_cmd_miss;
  logic         frozen_cq_in_valid;
  logic [7:0]   frozen_cq_in_queue;
  logic [127:0] frozen_cq_in_entry;
  logic         frozen_cq_in_keyed;
  logic [5:0]   frozen_cq_in_key_seq;
  logic [5:0]   frozen_key_accept_count;
  logic         frozen_key_valid;
  logic [31:0]  frozen_key_data;
  logic [4:0]   frozen_key_space;
  logic         frozen_ev_key_mismatch;

  rce_alloc_frozen #(
    .NUM_QP (NUM_QP)
  ) u_frozen_alloc (
    .clk          (clk),
    .rst          (rst),
    .alc_valid    (alc_valid),
    .alc_ready    (frozen_alc_ready),
    .alc_data     (alc_data),
    .key_rd_valid (frozen_key_rd_valid),
    .key_rd_word  (frozen_key_rd_word),
    .wr_valid     (frozen_wr_valid),
    .wr_index     (frozen_wr_index),
    .wr_entry     (frozen_wr_entry),
    .kwr_valid    (frozen_kwr_valid),
    .kwr_index    (frozen_kwr_index),
    .kwr_key      (frozen_kwr_key),
    .inc_valid    (frozen_inc_valid),
    .inc_queue    (frozen_inc_queue),
    .ev_alc_error (frozen_ev_alc_error)
  );

  rce_cmd_table_frozen u_frozen_cmd (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_capsule      (in_capsule),
    .wr_valid        (frozen_wr_valid),
    .wr_index        (frozen_wr_index),
    .wr_entry        (frozen_wr_entry),
    .ret_valid       (frozen_ret_valid),
    .ret_queue       (frozen_ret_queue),
    .ret_swr_index   (frozen_ret_swr_index),
    .hit_valid       (frozen_hit_valid),
    .hit_host_tag    (frozen_hit_host_tag),
    .hit_queue       (frozen_hit_queue),
    .hit_key_present (frozen_hit_key_present),
    .hit_key_index   (frozen_hit_key_index),
    .hit_capsule     (frozen_hit_capsule),
    .ev_cmd_miss     (frozen_ev_cmd_miss)
  );

  rce_key_table_frozen u_frozen_key (
    .clk              (clk),
    .rst              (rst),
    .hit_valid        (frozen_hit_valid),
    .hit_host_tag     (frozen_hit_host_tag),
    .hit_queue        (frozen_hit_queue),
    .hit_key_present  (frozen_hit_key_present),
    .hit_key_index    (frozen_hit_key_index),
    .hit_capsule      (frozen_hit_capsule),
    .kwr_valid        (frozen_kwr_valid),
    .kwr_index        (frozen_kwr_index),
    .kwr_key          (frozen_kwr_key),
    .key_rd_valid     (frozen_key_rd_valid),
    .key_rd_word      (frozen_key_rd_word),
    .cq_in_valid      (frozen_cq_in_valid),
    .cq_in_queue      (frozen_cq_in_queue),
    .cq_in_entry      (frozen_cq_in_entry),
    .cq_in_keyed      (frozen_cq_in_keyed),
    .cq_in_key_seq    (frozen_cq_in_key_seq),
    .key_accept_count (frozen_key_accept_count),
    .key_valid        (frozen_key_valid),
    .key_ready        (key_ready),
    .key_data         (frozen_key_data),
    .key_space        (frozen_key_space),
    .ev_key_mismatch  (frozen_ev_key_mismatch)
  );

  // new group, wired as in the top
  logic         new_alc_ready;
  logic         new_key_rd_valid;
  logic [8:0]   new_key_rd_word;
  logic         new_wr_valid;
  logic [9:0]   new_wr_index;
  cmd_entry_t   new_wr_entry;
  logic         new_kwr_valid;
  logic [9:0]   new_kwr_index;
  logic [31:0]  new_kwr_key;
  logic         new_wr_select;
  logic         new_wr_head_valid;
  logic [9:0]   new_wr_head_index;
  logic         new_wr_port_valid;
  logic [9:0]   new_wr_port_index;
  logic         new_kwr_select;
  logic         new_kwr_head_valid;
  logic [9:0]   new_kwr_head_index;
  logic         new_kwr_port_valid;
  logic [9:0]   new_kwr_port_index;
  logic         new_inc_valid;
  logic [7:0]   new_inc_queue;
  logic         new_ev_alc_error;
  logic         new_ret_valid;
  logic [7:0]   new_ret_queue;
  logic [15:0]  new_ret_swr_index;
  logic         new_hit_valid;
  logic [15:0]  new_hit_host_tag;
  logic [7:0]   new_hit_queue;
  logic         new_hit_key_present;
  logic [9:0]   new_hit_key_index;
  capsule_t     new_hit_capsule;
  logic         new_ev_cmd_miss;
  logic         new_cq_in_valid;
  logic [7:0]   new_cq_in_queue;
  logic [127:0] new_cq_in_entry;
  logic         new_cq_in_keyed;
  logic [5:0]   new_cq_in_key_seq;
  logic [5:0]   new_key_accept_count;
  logic         new_key_valid;
  logic [31:0]  new_key_data;
  logic [4:0]   new_key_space;
  logic         new_ev_key_mismatch;

  rce_alloc #(
    .NUM_QP (NUM_QP)
  ) u_new_alloc (
    .clk            (clk),
    .rst            (rst),
    .alc_valid      (alc_valid),
    .alc_ready      (new_alc_ready),
    .alc_data       (alc_data),
    .key_rd_valid   (new_key_rd_valid),
    .key_rd_word    (new_key_rd_word),
    .wr_valid       (new_wr_valid),
    .wr_index       (new_wr_index),
    .wr_entry       (new_wr_entry),
    .kwr_valid      (new_kwr_valid),
    .kwr_index      (new_kwr_index),
    .kwr_key        (new_kwr_key),
    .wr_select      (new_wr_select),
    .wr_head_valid  (new_wr_head_valid),
    .wr_head_index  (new_wr_head_index),
    .wr_port_valid  (new_wr_port_valid),
    .wr_port_index  (new_wr_port_index),
    .kwr_select     (new_kwr_select),
    .kwr_head_valid (new_kwr_head_valid),
    .kwr_head_index (new_kwr_head_index),
    .kwr_port_valid (new_kwr_port_valid),
    .kwr_port_index (new_kwr_port_index),
    .inc_valid      (new_inc_valid),
    .inc_queue      (new_inc_queue),
    .ev_alc_error   (new_ev_alc_error)
  );

  rce_cmd_table u_new_cmd (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_capsule      (in_capsule),
    .wr_valid        (new_wr_valid),
    .wr_index        (new_wr_index),
    .wr_entry        (new_wr_entry),
    .wr_select       (new_wr_select),
    .wr_head_valid   (new_wr_head_valid),
    .wr_head_index   (new_wr_head_index),
    .wr_port_valid   (new_wr_port_valid),
    .wr_port_index   (new_wr_port_index),
    .ret_valid       (new_ret_valid),
    .ret_queue       (new_ret_queue),
    .ret_swr_index   (new_ret_swr_index),
    .hit_valid       (new_hit_valid),
    .hit_host_tag    (new_hit_host_tag),
    .hit_queue       (new_hit_queue),
    .hit_key_present (new_hit_key_present),
    .hit_key_index   (new_hit_key_index),
    .hit_capsule     (new_hit_capsule),
    .ev_cmd_miss     (new_ev_cmd_miss)
  );

  rce_key_table u_new_key (
    .clk              (clk),
    .rst              (rst),
    .hit_valid        (new_hit_valid),
    .hit_host_tag     (new_hit_host_tag),
    .hit_queue        (new_hit_queue),
    .hit_key_present  (new_hit_key_present),
    .hit_key_index    (new_hit_key_index),
    .hit_capsule      (new_hit_capsule),
    .kwr_valid        (new_kwr_valid),
    .kwr_index        (new_kwr_index),
    .kwr_key          (new_kwr_key),
    .kwr_select       (new_kwr_select),
    .kwr_head_valid   (new_kwr_head_valid),
    .kwr_head_index   (new_kwr_head_index),
    .kwr_port_valid   (new_kwr_port_valid),
    .kwr_port_index   (new_kwr_port_index),
    .key_rd_valid     (new_key_rd_valid),
    .key_rd_word      (new_key_rd_word),
    .cq_in_valid      (new_cq_in_valid),
    .cq_in_queue      (new_cq_in_queue),
    .cq_in_entry      (new_cq_in_entry),
    .cq_in_keyed      (new_cq_in_keyed),
    .cq_in_key_seq    (new_cq_in_key_seq),
    .key_accept_count (new_key_accept_count),
    .key_valid        (new_key_valid),
    .key_ready        (key_ready),
    .key_data         (new_key_data),
    .key_space        (new_key_space),
    .ev_key_mismatch  (new_ev_key_mismatch)
  );

  // outputs side by side
  logic [CONTROL_W-1:0] frozen_control;
  logic [CONTROL_W-1:0] new_control;
  logic [DATA_W-1:0]    frozen_data;
  logic [DATA_W-1:0]    new_data;
  logic [DATA_W-1:0]    data_judged;

  assign frozen_control = {frozen_alc_ready, frozen_inc_valid, frozen_ev_alc_error, frozen_ret_valid,
                           frozen_hit_valid, frozen_ev_cmd_miss, frozen_cq_in_valid, frozen_cq_in_keyed,
                           frozen_key_accept_count, frozen_key_valid, frozen_key_space, frozen_ev_key_mismatch};
  assign new_control = {new_alc_ready, new_inc_valid, new_ev_alc_error, new_ret_valid,
                        new_hit_valid, new_ev_cmd_miss, new_cq_in_valid, new_cq_in_keyed,
                        new_key_accept_count, new_key_valid, new_key_space, new_ev_key_mismatch};

  // data fields in groups by the register that drives them, in the order
  // inc_queue, r2 entry, hit registers, completion entry, freed key
  assign frozen_data = {frozen_inc_queue, frozen_ret_queue, frozen_ret_swr_index, frozen_hit_host_tag,
                        frozen_hit_queue, frozen_hit_key_present, frozen_hit_key_index, frozen_hit_capsule,
                        frozen_cq_in_queue, frozen_cq_in_entry, frozen_cq_in_key_seq, frozen_key_data};
  assign new_data = {new_inc_queue, new_ret_queue, new_ret_swr_index, new_hit_host_tag,
                     new_hit_queue, new_hit_key_present, new_hit_key_index, new_hit_capsule,
                     new_cq_in_queue, new_cq_in_entry, new_cq_in_key_seq, new_key_data};

  // Registers without reset start from random values, different in each
  // group. Every control output, valid bit and macro enable is judged from the
  // first reset. A data field is judged from the first edge after that reset
  // at which the frozen group loads its register, and both macro sets are
  // given the same contents while the first reset is held.
  logic inc_loaded;
  logic entry_loaded;
  logic hit_loaded;
  logic completion_loaded;
  logic key_loaded;

  assign data_judged = {{8{inc_loaded}}, {24{entry_loaded}}, {(16 + 8 + 1 + 10 + $bits(capsule_t)){hit_loaded}},
                        {(8 + 128 + 6){completion_loaded}}, {32{key_loaded}}};

  // macro ports, bank by bank, the read and write address and data judged only
  // under their enables
  logic [BANK_W-1:0] frozen_bank [BANKS];
  logic [BANK_W-1:0] new_bank [BANKS];
  logic [BANK_W-1:0] bank_judged [BANKS];

  assign frozen_bank[0] = {u_frozen_cmd.u_cmd_bank0.ren, u_frozen_cmd.u_cmd_bank0.raddr, u_frozen_cmd.u_cmd_bank0.wen,
                           u_frozen_cmd.u_cmd_bank0.waddr, u_frozen_cmd.u_cmd_bank0.wdata, u_frozen_cmd.u_cmd_bank0.wmask};
  assign frozen_bank[1] = {u_frozen_cmd.u_cmd_bank1.ren, u_frozen_cmd.u_cmd_bank1.raddr, u_frozen_cmd.u_cmd_bank1.wen,
                           u_frozen_cmd.u_cmd_bank1.waddr, u_frozen_cmd.u_cmd_bank1.wdata, u_frozen_cmd.u_cmd_bank1.wmask};
  assign frozen_bank[2] = {u_frozen_cmd.u_cmd_bank2.ren, u_frozen_cmd.u_cmd_bank2.raddr, u_frozen_cmd.u_cmd_bank2.wen,
                           u_frozen_cmd.u_cmd_bank2.waddr, u_frozen_cmd.u_cmd_bank2.wdata, u_frozen_cmd.u_cmd_bank2.wmask};
  assign frozen_bank[3] = {u_frozen_cmd.u_cmd_bank3.ren, u_frozen_cmd.u_cmd_bank3.raddr, u_frozen_cmd.u_cmd_bank3.wen,
                           u_frozen_cmd.u_cmd_bank3.waddr, u_frozen_cmd.u_cmd_bank3.wdata, u_frozen_cmd.u_cmd_bank3.wmask};
  assign frozen_bank[4] = {u_frozen_cmd.u_cmd_bank4.ren, u_frozen_cmd.u_cmd_bank4.raddr, u_frozen_cmd.u_cmd_bank4.wen,
                           u_frozen_cmd.u_cmd_bank4.waddr, u_frozen_cmd.u_cmd_bank4.wdata, u_frozen_cmd.u_cmd_bank4.wmask};
  assign frozen_bank[5] = {u_frozen_cmd.u_cmd_bank5.ren, u_frozen_cmd.u_cmd_bank5.raddr, u_frozen_cmd.u_cmd_bank5.wen,
                           u_frozen_cmd.u_cmd_bank5.waddr, u_frozen_cmd.u_cmd_bank5.wdata, u_frozen_cmd.u_cmd_bank5.wmask};
  assign frozen_bank[6] = {u_frozen_cmd.u_cmd_bank6.ren, u_frozen_cmd.u_cmd_bank6.raddr, u_frozen_cmd.u_cmd_bank6.wen,
                           u_frozen_cmd.u_cmd_bank6.waddr, u_frozen_cmd.u_cmd_bank6.wdata, u_frozen_cmd.u_cmd_bank6.wmask};
  assign frozen_bank[7] = {u_frozen_cmd.u_cmd_bank7.ren, u_frozen_cmd.u_cmd_bank7.raddr, u_frozen_cmd.u_cmd_bank7.wen,
                           u_frozen_cmd.u_cmd_bank7.waddr, u_frozen_cmd.u_cmd_bank7.wdata, u_frozen_cmd.u_cmd_bank7.wmask};
  assign frozen_bank[8] = {u_frozen_key.u_key_bank0.ren, u_frozen_key.u_key_bank0.raddr, u_frozen_key.u_key_bank0.wen,
                           u_frozen_key.u_key_bank0.waddr, u_frozen_key.u_key_bank0.wdata, u_frozen_key.u_key_bank0.wmask};
  assign frozen_bank[9] = {u_frozen_key.u_key_bank1.ren, u_frozen_key.u_key_bank1.raddr, u_frozen_key.u_key_bank1.wen,
                           u_frozen_key.u_key_bank1.waddr, u_frozen_key.u_key_bank1.wdata, u_frozen_key.u_key_bank1.wmask};
  assign frozen_bank[10] = {u_frozen_key.u_key_bank2.ren, u_frozen_key.u_key_bank2.raddr, u_frozen_key.u_key_bank2.wen,
                            u_frozen_key.u_key_bank2.waddr, u_frozen_key.u_key_bank2.wdata, u_frozen_key.u_key_bank2.wmask};
  assign frozen_bank[11] = {u_frozen_key.u_key_bank3.ren, u_frozen_key.u_key_bank3.raddr, u_frozen_key.u_key_bank3.wen,
                            u_frozen_key.u_key_bank3.waddr, u_frozen_key.u_key_bank3.wdata, u_frozen_key.u_key_bank3.wmask};

  assign new_bank[0] = {u_new_cmd.u_cmd_bank0.ren, u_new_cmd.u_cmd_bank0.raddr, u_new_cmd.u_cmd_bank0.wen,
                        u_new_cmd.u_cmd_bank0.waddr, u_new_cmd.u_cmd_bank0.wdata, u_new_cmd.u_cmd_bank0.wmask};
  assign new_bank[1] = {u_new_cmd.u_cmd_bank1.ren, u_new_cmd.u_cmd_bank1.raddr, u_new_cmd.u_cmd_bank1.wen,
                        u_new_cmd.u_cmd_bank1.waddr, u_new_cmd.u_cmd_bank1.wdata, u_new_cmd.u_cmd_bank1.wmask};
  assign new_bank[2] = {u_new_cmd.u_cmd_bank2.ren, u_new_cmd.u_cmd_bank2.raddr, u_new_cmd.u_cmd_bank2.wen,
                        u_new_cmd.u_cmd_bank2.waddr, u_new_cmd.u_cmd_bank2.wdata, u_new_cmd.u_cmd_bank2.wmask};
  assign new_bank[3] = {u_new_cmd.u_cmd_bank3.ren, u_new_cmd.u_cmd_bank3.raddr, u_new_cmd.u_cmd_bank3.wen,
                        u_new_cmd.u_cmd_bank3.waddr, u_new_cmd.u_cmd_bank3.wdata, u_new_cmd.u_cmd_bank3.wmask};
  assign new_bank[4] = {u_new_cmd.u_cmd_bank4.ren, u_new_cmd.u_cmd_bank4.raddr, u_new_cmd.u_cmd_bank4.wen,
                        u_new_cmd.u_cmd_bank4.waddr, u_new_cmd.u_cmd_bank4.wdata, u_new_cmd.u_cmd_bank4.wmask};
  assign new_bank[5] = {u_new_cmd.u_cmd_bank5.ren, u_new_cmd.u_cmd_bank5.raddr, u_new_cmd.u_cmd_bank5.wen,
                        u_new_cmd.u_cmd_bank5.waddr, u_new_cmd.u_cmd_bank5.wdata, u_new_cmd.u_cmd_bank5.wmask};
  assign new_bank[6] = {u_new_cmd.u_cmd_bank6.ren, u_new_cmd.u_cmd_bank6.raddr, u_new_cmd.u_cmd_bank6.wen,
                        u_new_cmd.u_cmd_bank6.waddr, u_new_cmd.u_cmd_bank6.wdata, u_new_cmd.u_cmd_bank6.wmask};
  assign new_bank[7] = {u_new_cmd.u_cmd_bank7.ren, u_new_cmd.u_cmd_bank7.raddr, u_new_cmd.u_cmd_bank7.wen,
                        u_new_cmd.u_cmd_bank7.waddr, u_new_cmd.u_cmd_bank7.wdata, u_new_cmd.u_cmd_bank7.wmask};
  assign new_bank[8] = {u_new_key.u_key_bank0.ren, u_new_key.u_key_bank0.raddr, u_new_key.u_key_bank0.wen,
                        u_new_key.u_key_bank0.waddr, u_new_key.u_key_bank0.wdata, u_new_key.u_key_bank0.wmask};
  assign new_bank[9] = {u_new_key.u_key_bank1.ren, u_new_key.u_key_bank1.raddr, u_new_key.u_key_bank1.wen,
                        u_new_key.u_key_bank1.waddr, u_new_key.u_key_bank1.wdata, u_new_key.u_key_bank1.wmask};
  assign new_bank[10] = {u_new_key.u_key_bank2.ren, u_new_key.u_key_bank2.raddr, u_new_key.u_key_bank2.wen,
                         u_new_key.u_key_bank2.waddr, u_new_key.u_key_bank2.wdata, u_new_key.u_key_bank2.wmask};
  assign new_bank[11] = {u_new_key.u_key_bank3.ren, u_new_key.u_key_bank3.raddr, u_new_key.u_key_bank3.wen,
                         u_new_key.u_key_bank3.waddr, u_new_key.u_key_bank3.wdata, u_new_key.u_key_bank3.wmask};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_judged[b] = {1'b1, {7{frozen_bank[b][BANK_W-1]}}, 1'b1, {135{frozen_bank[b][135]}}};
    end
  end

  // the set vectors that the frozen tables decode from the selected write, for
  // the new tables' sets, which would not show in the valid bits when they set
  // a bit that is already set
  logic [CMD_ENTRIES-1:0] frozen_cmd_set;
  logic [KEY_ENTRIES-1:0] frozen_record_set;

  always_comb begin
    for (int i = 0; i < CMD_ENTRIES; i++) begin
      frozen_cmd_set[i] = frozen_wr_valid && frozen_wr_index == 10'(i);
    end
    for (int k = 0; k < KEY_ENTRIES; k++) begin
      frozen_record_set[k] = frozen_kwr_valid && frozen_kwr_index == 10'(k);
    end
  end

  // stimulus policy, drawn again for every phase
  int alc_chance;
  int rsp_chance;
  int ready_chance;
  int index_pool;
  int key_pool;
  int recent_chance;
  int present_chance;
  int capsule_key_chance;
  int match_chance;
  int key_match_chance;
  int illegal_chance;

  // what the stimulus last allocated, so that responses can match
  logic [5:0]  last_generation [CMD_ENTRIES];
  logic [7:0]  last_queue_pair [CMD_ENTRIES];
  logic [9:0]  last_key_index [CMD_ENTRIES];
  logic [31:0] last_key [KEY_ENTRIES];
  logic [9:0]  recent [8];

  // figures
  longint head_writes;
  longint port_writes;
  longint key_writes;
  longint errors;
  longint holds;
  longint retires;
  longint keys_freed;
  longint key_mismatches;
  longint set_and_clear;
  longint forwards;
  longint key_forwards;
  longint full_cycles;

  function automatic int draw_pool();
    case ($urandom_range(0, 3))
      0: return 2;
      1: return 4;
      2: return 32;
      default: return CMD_ENTRIES;
    endcase
  endfunction

  task automatic new_phase();
    alc_chance = $urandom_range(0, 4) * 25;
    rsp_chance = $urandom_range(0, 4) * 25;
    ready_chance = $urandom_range(1, 4) * 25;
    index_pool = draw_pool();
    key_pool = draw_pool();
    recent_chance = $urandom_range(0, 2) * 45;
    present_chance = $urandom_range(0, 2) * 50;
    capsule_key_chance = $urandom_range(0, 2) * 50;
    match_chance = $urandom_range(2, 4) * 25;
    key_match_chance = $urandom_range(0, 4) * 25;
    illegal_chance = $urandom_range(0, 1) * 10;
    reset_chance = $urandom_range(0, 1) * 2;

    // one phase in four reads keys back to back on the words that allocates
    // write, so that A1 holds and the queue fills
    if ($urandom_range(0, 3) == 0) begin
      rsp_chance = 100;
      alc_chance = $urandom_range(3, 4) * 25;
      key_pool = $urandom_range(1, 2) * 2;
      recent_chance = 90;
      present_chance = 100;
      capsule_key_chance = 100;
      match_chance = 100;
    end
  endtask

  function automatic logic [127:0] allocate();
    logic [127:0] data;
    alloc_t entry;
    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    entry = data[98:0];
    entry.cmd_index = 10'($urandom_range(0, index_pool - 1));
    entry.generation = 6'($urandom_range(0, 3));
    entry.key_present = chance(present_chance);
    entry.queue_pair = chance(illegal_chance) ? 8'($urandom_range(NUM_QP, 255)) : 8'($urandom_range(0, NUM_QP - 1));
    entry.key_index = 10'($urandom_range(0, key_pool - 1));
    data[98:0] = entry;
    return data;
  endfunction

  function automatic capsule_t response();
    capsule_t capsule;
    logic [9:0] index;
    capsule.entry = {$urandom(), $urandom(), $urandom(), $urandom()};
    index = chance(recent_chance) ? recent[$urandom_range(0, 7)] : 10'($urandom_range(0, index_pool - 1));
    capsule.entry[105:96] = index;
    capsule.entry[111:106] = chance(match_chance) ? last_generation[index] : 6'($urandom_range(0, 3));
    capsule.entry[95:80] = chance(match_chance) ? {8'd0, last_queue_pair[index]} : 16'($urandom_range(0, NUM_QP - 1));
    capsule.key_present = chance(capsule_key_chance);
    capsule.key = chance(key_match_chance) ? last_key[last_key_index[index]] : $urandom();
    return capsule;
  endfunction

  // both macro sets get the same contents
  task automatic fill_banks();
    logic [63:0] word;
    for (int w = 0; w < 128; w++) begin
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank0.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank0.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank1.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank1.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank2.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank2.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank3.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank3.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank4.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank4.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank5.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank5.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank6.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank6.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_cmd.u_cmd_bank7.u_macro.mem[w] = word;
      u_new_cmd.u_cmd_bank7.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_key.u_key_bank0.u_macro.mem[w] = word;
      u_new_key.u_key_bank0.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_key.u_key_bank1.u_macro.mem[w] = word;
      u_new_key.u_key_bank1.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_key.u_key_bank2.u_macro.mem[w] = word;
      u_new_key.u_key_bank2.u_macro.mem[w] = word;
      word = {$urandom(), $urandom()};
      u_frozen_key.u_key_bank3.u_macro.mem[w] = word;
      u_new_key.u_key_bank3.u_macro.mem[w] = word;
    end
  endtask

  initial begin
    start_run();
    alc_valid = 1'b0;
    alc_data = '0;
    in_valid = 1'b0;
    in_capsule = '0;
    key_ready = 1'b0;
    inc_loaded = 1'b0;
    entry_loaded = 1'b0;
    hit_loaded = 1'b0;
    completion_loaded = 1'b0;
    key_loaded = 1'b0;
    head_writes = 0;
    port_writes = 0;
    key_writes = 0;
    errors = 0;
    holds = 0;
    retires = 0;
    keys_freed = 0;
    key_mismatches = 0;
    set_and_clear = 0;
    forwards = 0;
    key_forwards = 0;
    full_cycles = 0;
    for (int i = 0; i < CMD_ENTRIES; i++) begin
      last_generation[i] = '0;
      last_queue_pair[i] = '0;
      last_key_index[i] = '0;
    end
    for (int k = 0; k < KEY_ENTRIES; k++) begin
      last_key[k] = '0;
    end
    for (int r = 0; r < 8; r++) begin
      recent[r] = '0;
    end
    start_phase();

    // a write from the random state can land on the first edge, so the
    // contents are given after it, with reset still held
    @(posedge clk);
    @(negedge clk);
    fill_banks();
  end

  logic mismatch;
  alloc_t accepted;

  always @(posedge clk) begin
    // compare
    mismatch = 1'b0;
    if (reset_seen) begin
      if (frozen_control != new_control) begin
        mismatch = 1'b1;
      end
      if (((frozen_data ^ new_data) & data_judged) != '0) begin
        mismatch = 1'b1;
      end
      if (u_frozen_cmd.cmd_valid != u_new_cmd.cmd_valid) begin
        mismatch = 1'b1;
      end
      if (u_frozen_key.record_valid != u_new_key.record_valid) begin
        mismatch = 1'b1;
      end
      if (frozen_cmd_set != u_new_cmd.cmd_set || frozen_record_set != u_new_key.record_set) begin
        mismatch = 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (((frozen_bank[b] ^ new_bank[b]) & bank_judged[b]) != '0) begin
          mismatch = 1'b1;
        end
      end
    end
    if (mismatch) begin
      if (count_mismatch()) begin
        $display("  frozen control %h data %h wr %b %h kwr %b %h", frozen_control, frozen_data,
                 frozen_wr_valid, frozen_wr_index, frozen_kwr_valid, frozen_kwr_index);
        $display("  new    control %h data %h wr %b %h kwr %b %h", new_control, new_data,
                 new_wr_valid, new_wr_index, new_kwr_valid, new_kwr_index);
        for (int b = 0; b < BANKS; b++) begin
          if (((frozen_bank[b] ^ new_bank[b]) & bank_judged[b]) != '0) begin
            $display("  bank %0d frozen %h new %h", b, frozen_bank[b], new_bank[b]);
          end
        end
        for (int i = 0; i < CMD_ENTRIES; i++) begin
          if (u_frozen_cmd.cmd_valid[i] != u_new_cmd.cmd_valid[i]) begin
            $display("  cmd_valid[%0d] frozen %b new %b", i, u_frozen_cmd.cmd_valid[i], u_new_cmd.cmd_valid[i]);
          end
          if (u_frozen_key.record_valid[i] != u_new_key.record_valid[i]) begin
            $display("  record_valid[%0d] frozen %b new %b", i, u_frozen_key.record_valid[i], u_new_key.record_valid[i]);
          end
          if (frozen_cmd_set[i] != u_new_cmd.cmd_set[i]) begin
            $display("  command set %0d frozen %b new %b", i, frozen_cmd_set[i], u_new_cmd.cmd_set[i]);
          end
          if (frozen_record_set[i] != u_new_key.record_set[i]) begin
            $display("  record set %0d frozen %b new %b", i, frozen_record_set[i], u_new_key.record_set[i]);
          end
        end
      end
    end

    // judged fields
    // a load enable seen here is high in both groups, so the field is equal
    // from the next edge on
    if (reset_seen) begin
      inc_loaded = inc_loaded || frozen_wr_valid;
      entry_loaded = entry_loaded || u_frozen_cmd.r1_valid;
      hit_loaded = hit_loaded || u_frozen_cmd.r2_valid;
      completion_loaded = completion_loaded || u_frozen_key.r5_valid;
      key_loaded = key_loaded || (u_frozen_key.advance && !u_frozen_key.queue_empty);
    end
    count_edge();

    // figures
    if (reset_seen && !rst) begin
      head_writes += longint'(frozen_wr_valid && u_frozen_alloc.head_select);
      port_writes += longint'(frozen_wr_valid && !u_frozen_alloc.head_select);
      key_writes += longint'(frozen_kwr_valid);
      errors += longint'(frozen_ev_alc_error);
      holds += longint'(u_frozen_alloc.hold);
      retires += longint'(frozen_ret_valid);
      keys_freed += longint'(u_frozen_key.key_pass);
      key_mismatches += longint'(frozen_ev_key_mismatch);
      set_and_clear += longint'(frozen_wr_valid && u_frozen_cmd.r2_clear && frozen_wr_index == u_frozen_cmd.r2_index);
      forwards += longint'(u_frozen_cmd.r1_valid && frozen_wr_valid && frozen_wr_index == u_frozen_cmd.r1_index);
      key_forwards += longint'(u_frozen_key.r4_check && frozen_kwr_valid && frozen_kwr_index == u_frozen_key.r4_key_index);
      full_cycles += longint'(u_frozen_alloc.queue_count == 3'(ALLOC_DEPTH));
    end

    if (run_over()) begin
      report_run();
      $display("FIGURE head_writes %0d", head_writes);
      $display("FIGURE port_writes %0d", port_writes);
      $display("FIGURE key_writes %0d", key_writes);
      $display("FIGURE dropped %0d", errors);
      $display("FIGURE holds %0d", holds);
      $display("FIGURE retires %0d", retires);
      $display("FIGURE keys_freed %0d", keys_freed);
      $display("FIGURE key_mismatches %0d", key_mismatches);
      $display("FIGURE set_and_clear %0d", set_and_clear);
      $display("FIGURE entry_forwards %0d", forwards);
      $display("FIGURE record_forwards %0d", key_forwards);
      $display("FIGURE four_waiting_cycles %0d", full_cycles);
      finish_run(resets != 0 && head_writes != 0 && holds != 0 && full_cycles != 0 && set_and_clear != 0
                 && forwards != 0 && key_forwards != 0 && keys_freed != 0, "a case was never reached");
    end

    // stimulus for the next cycle
    step_phase();
    drive_reset(1000, 0);
    alc_valid <= chance(alc_chance);
    alc_data <= allocate();
    in_valid <= chance(rsp_chance);
    in_capsule <= response();
    key_ready <= chance(ready_chance);
    if (alc_valid && frozen_alc_ready) begin
      accepted = alc_data[98:0];
      last_generation[accepted.cmd_index] = accepted.generation;
      last_queue_pair[accepted.cmd_index] = accepted.queue_pair;
      last_key_index[accepted.cmd_index] = accepted.key_index;
      recent[$urandom_range(0, 7)] = accepted.cmd_index;
      if (accepted.key_present) begin
        last_key[accepted.key_index] = accepted.remote_key;
      end
    end
  end

endmodule
