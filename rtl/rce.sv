module rce
  import rce_pkg::*;
#(
  parameter int NUM_QP = 48
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         test_clk0,
  input  logic         test_clk1,
  input  logic         test_clk2,
  input  logic         test_clk3,

  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [191:0] rsp_data,

  input  logic         alc_valid,
  output logic         alc_ready,
  input  logic [127:0] alc_data,

  input  logic         db_valid,
  input  logic [31:0]  db_data,

  output logic         cpl_valid,
  output logic [159:0] cpl_data,
  input  logic         cpl_credit,

  output logic         sr_valid,
  input  logic         sr_ready,
  output logic [31:0]  sr_data,

  output logic         key_valid,
  input  logic         key_ready,
  output logic [31:0]  key_data,

  input  logic         rng_in_valid,
  input  logic [63:0]  rng_in_data,
  output logic         rng_out_valid,
  output logic [63:0]  rng_out_data,
  input  logic [5:0]   rng_node_id,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_ring;
  logic rst_core;
  logic rst_ring;

  logic       in_valid;
  capsule_t   in_capsule;

  logic        ret_valid;
  logic [7:0]  ret_queue;
  logic [15:0] ret_swr_index;

  logic        hit_valid;
  logic [15:0] hit_host_tag;
  logic [7:0]  hit_queue;
  logic        hit_key_present;
  logic [9:0]  hit_key_index;
  capsule_t    hit_capsule;

  logic       wr_valid;
  logic [9:0] wr_index;
  cmd_entry_t wr_entry;
  logic        kwr_valid;
  logic [9:0]  kwr_index;
  logic [31:0] kwr_key;
  logic        wr_select;
  logic        wr_head_valid;
  logic [9:0]  wr_head_index;
  logic        wr_port_valid;
  logic [9:0]  wr_port_index;
  logic        kwr_select;
  logic        kwr_head_valid;
  logic [9:0]  kwr_head_index;
  logic        kwr_port_valid;
  logic [9:0]  kwr_port_index;
  logic       key_rd_valid;
  logic [8:0] key_rd_word;
  logic       inc_valid;
  logic [7:0] inc_queue;

  logic         cq_in_valid;
  logic [7:0]   cq_in_queue;
  logic [127:0] cq_in_entry;
  logic         cq_in_keyed;
  logic [5:0]   cq_in_key_seq;
  logic [5:0]   key_accept_count;

  logic [4:0] retire_space;
  logic [4:0] key_space;
  logic [7:0] stage_free_count;
  logic [7:0] stage_used;

  logic              push_valid;
  logic [NUM_QP-1:0] push_queue_select;
  logic [127:0]      push_entry;
  logic              push_keyed;
  logic [5:0]        push_key_seq;
  logic              drop_disabled;
  logic              flush_valid;
  logic [7:0]        flush_queue;
  logic [NUM_QP-1:0] queue_open;
  logic [NUM_QP-1:0] queue_staged;
  logic              stage_any;
  logic [NUM_QP-1:0] drain_pick;
  logic              credit_take_drain;
  logic [127:0]      drain_entry;

  logic [7:0]   credits_avail;
  logic         credit_any;
  logic         credit_two;
  logic         credit_take_post;
  logic         cpl_load;
  logic         cpl_load_stage;
  logic [7:0]   cpl_load_queue;
  logic [15:0]  cpl_load_slot;
  logic         cpl_load_phase;
  logic [127:0] cpl_load_entry;

  logic        ring_req;
  logic        ring_we;
  logic [21:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic        ring_err;
  logic [31:0] ring_rdata;
  logic        core_in_reset;

  logic        cfg_cq_we;
  logic [7:0]  cfg_cq_index;
  logic        cfg_cq_enable;
  logic [15:0] cfg_cq_size;
  logic [7:0]  stat_index;
  logic [NUM_QP-1:0] stat_select;
  logic        stat_cq_enable;
  logic [15:0] stat_cq_size;
  logic [15:0] stat_cq_tail;
  logic        stat_cq_phase;
  logic [15:0] stat_cq_head;
  logic [15:0] stat_qp_outstanding;

  logic       ev_cmd_miss;
  logic       ev_key_mismatch;
  logic [7:0] ev_disabled_drop;
  logic       ev_db_error;
  logic       ev_alc_error;

  // clock roots and resets
  rce_clk_ctrl u_clk_ctrl (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .test_clk0  (test_clk0),
    .test_clk1  (test_clk1),
    .test_clk2  (test_clk2),
    .test_clk3  (test_clk3),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .clk_g0     (clk_g0),
    .clk_g1     (clk_g1),
    .clk_g2     (clk_g2),
    .clk_g3     (clk_g3),
    .clk_ring   (clk_ring),
    .rst_core   (rst_core),
    .rst_ring   (rst_ring)
  );

  // group 0: response ingress and command table
  rce_rsp_in u_rsp_in (
    .clk              (clk_g0),
    .rst              (rst_core),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .stage_free_count (stage_free_count),
    .retire_space     (retire_space),
    .key_space        (key_space),
    .in_valid         (in_valid),
    .in_capsule       (in_capsule)
  );

  rce_cmd_table u_cmd_table (
    .clk             (clk_g0),
    .rst             (rst_core),
    .in_valid        (in_valid),
    .in_capsule      (in_capsule),
    .wr_valid        (wr_valid),
    .wr_index        (wr_index),
    .wr_entry        (wr_entry),
    .wr_select       (wr_select),
    .wr_head_valid   (wr_head_valid),
    .wr_head_index   (wr_head_index),
    .wr_port_valid   (wr_port_valid),
    .wr_port_index   (wr_port_index),
    .ret_valid       (ret_valid),
    .ret_queue       (ret_queue),
    .ret_swr_index   (ret_swr_index),
    .hit_valid       (hit_valid),
    .hit_host_tag    (hit_host_tag),
    .hit_queue       (hit_queue),
    .hit_key_present (hit_key_present),
    .hit_key_index   (hit_key_index),
    .hit_capsule     (hit_capsule),
    .ev_cmd_miss     (ev_cmd_miss)
  );

  // group 1: allocate and key records
  rce_alloc #(
    .NUM_QP (NUM_QP)
  ) u_alloc (
    .clk            (clk_g3),
    .rst            (rst_core),
    .alc_valid      (alc_valid),
    .alc_ready      (alc_ready),
    .alc_data       (alc_data),
    .key_rd_valid   (key_rd_valid),
    .key_rd_word    (key_rd_word),
    .wr_valid       (wr_valid),
    .wr_index       (wr_index),
    .wr_entry       (wr_entry),
    .kwr_valid      (kwr_valid),
    .kwr_index      (kwr_index),
    .kwr_key        (kwr_key),
    .wr_select      (wr_select),
    .wr_head_valid  (wr_head_valid),
    .wr_head_index  (wr_head_index),
    .wr_port_valid  (wr_port_valid),
    .wr_port_index  (wr_port_index),
    .kwr_select     (kwr_select),
    .kwr_head_valid (kwr_head_valid),
    .kwr_head_index (kwr_head_index),
    .kwr_port_valid (kwr_port_valid),
    .kwr_port_index (kwr_port_index),
    .inc_valid      (inc_valid),
    .inc_queue      (inc_queue),
    .ev_alc_error   (ev_alc_error)
  );

  rce_key_table u_key_table (
    .clk              (clk_g0),
    .rst              (rst_core),
    .hit_valid        (hit_valid),
    .hit_host_tag     (hit_host_tag),
    .hit_queue        (hit_queue),
    .hit_key_present  (hit_key_present),
    .hit_key_index    (hit_key_index),
    .hit_capsule      (hit_capsule),
    .kwr_valid        (kwr_valid),
    .kwr_index        (kwr_index),
    .kwr_key          (kwr_key),
    .kwr_select       (kwr_select),
    .kwr_head_valid   (kwr_head_valid),
    .kwr_head_index   (kwr_head_index),
    .kwr_port_valid   (kwr_port_valid),
    .kwr_port_index   (kwr_port_index),
    .key_rd_valid     (key_rd_valid),
    .key_rd_word      (key_rd_word),
    .cq_in_valid      (cq_in_valid),
    .cq_in_queue      (cq_in_queue),
    .cq_in_entry      (cq_in_entry),
    .cq_in_keyed      (cq_in_keyed),
    .cq_in_key_seq    (cq_in_key_seq),
    .key_accept_count (key_accept_count),
    .key_valid        (key_valid),
    .key_ready        (key_ready),
    .key_data         (key_data),
    .key_space        (key_space),
    .ev_key_mismatch  (ev_key_mismatch)
  );

  // group 2: completion queues, staging and output
  rce_cq #(
    .NUM_QP (NUM_QP)
  ) u_cq (
    .clk              (clk_g1),
    .rst              (rst_core),
    .cq_in_valid      (cq_in_valid),
    .cq_in_queue      (cq_in_queue),
    .cq_in_entry      (cq_in_entry),
    .cq_in_keyed      (cq_in_keyed),
    .cq_in_key_seq    (cq_in_key_seq),
    .db_valid         (db_valid),
    .db_data          (db_data),
    .cfg_cq_we        (cfg_cq_we),
    .cfg_cq_index     (cfg_cq_index),
    .cfg_cq_enable    (cfg_cq_enable),
    .cfg_cq_size      (cfg_cq_size),
    .stat_select      (stat_select),
    .stat_cq_enable   (stat_cq_enable),
    .stat_cq_size     (stat_cq_size),
    .stat_cq_tail     (stat_cq_tail),
    .stat_cq_phase    (stat_cq_phase),
    .stat_cq_head     (stat_cq_head),
    .ev_db_error      (ev_db_error),
    .push_valid       (push_valid),
    .push_queue_select (push_queue_select),
    .push_entry       (push_entry),
    .push_keyed       (push_keyed),
    .push_key_seq     (push_key_seq),
    .drop_disabled    (drop_disabled),
    .flush_valid      (flush_valid),
    .flush_queue      (flush_queue),
    .queue_open       (queue_open),
    .queue_staged     (queue_staged),
    .stage_any        (stage_any),
    .drain_pick       (drain_pick),
    .credit_any       (credit_any),
    .credit_two       (credit_two),
    .credit_take_post (credit_take_post),
    .cpl_load         (cpl_load),
    .cpl_load_stage   (cpl_load_stage),
    .cpl_load_queue   (cpl_load_queue),
    .cpl_load_slot    (cpl_load_slot),
    .cpl_load_phase   (cpl_load_phase),
    .cpl_load_entry   (cpl_load_entry)
  );

  rce_stage #(
    .NUM_QP (NUM_QP)
  ) u_stage (
    .clk               (clk_g2),
    .rst               (rst_core),
    .push_valid        (push_valid),
    .push_queue_select (push_queue_select),
    .push_entry        (push_entry),
    .push_keyed        (push_keyed),
    .push_key_seq      (push_key_seq),
    .drop_disabled     (drop_disabled),
    .flush_valid       (flush_valid),
    .flush_queue       (flush_queue),
    .queue_open        (queue_open),
    .credit_any        (credit_any),
    .key_accept_count  (key_accept_count),
    .key_valid         (key_valid),
    .key_ready         (key_ready),
    .queue_staged      (queue_staged),
    .stage_any         (stage_any),
    .drain_pick        (drain_pick),
    .credit_take_drain (credit_take_drain),
    .drain_entry       (drain_entry),
    .stage_free_count  (stage_free_count),
    .stage_used        (stage_used),
    .ev_disabled_drop  (ev_disabled_drop)
  );

  rce_cpl_out u_cpl_out (
    .clk               (clk_g3),
    .rst               (rst_core),
    .cpl_credit        (cpl_credit),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .credits_avail     (credits_avail),
    .credit_any        (credit_any),
    .credit_two        (credit_two),
    .credit_take_post  (credit_take_post),
    .credit_take_drain (credit_take_drain),
    .cpl_load          (cpl_load),
    .cpl_load_stage    (cpl_load_stage),
    .cpl_load_queue    (cpl_load_queue),
    .cpl_load_slot     (cpl_load_slot),
    .cpl_load_phase    (cpl_load_phase),
    .cpl_load_entry    (cpl_load_entry),
    .drain_entry       (drain_entry)
  );

  // group 3: send retire, registers and the ring node
  rce_retire #(
    .NUM_QP (NUM_QP)
  ) u_retire (
    .clk                 (clk_g3),
    .rst                 (rst_core),
    .ret_valid           (ret_valid),
    .ret_queue           (ret_queue),
    .ret_swr_index       (ret_swr_index),
    .inc_valid           (inc_valid),
    .inc_queue           (inc_queue),
    .sr_valid            (sr_valid),
    .sr_ready            (sr_ready),
    .sr_data             (sr_data),
    .retire_space        (retire_space),
    .stat_index          (stat_index),
    .stat_qp_outstanding (stat_qp_outstanding)
  );

  rce_regs #(
    .NUM_QP (NUM_QP)
  ) u_regs (
    .clk                 (clk_g3),
    .rst                 (rst_core),
    .ring_req            (ring_req),
    .ring_we             (ring_we),
    .ring_addr           (ring_addr),
    .ring_wdata          (ring_wdata),
    .ring_ack            (ring_ack),
    .ring_err            (ring_err),
    .ring_rdata          (ring_rdata),
    .core_in_reset       (core_in_reset),
    .cfg_cq_we           (cfg_cq_we),
    .cfg_cq_index        (cfg_cq_index),
    .cfg_cq_enable       (cfg_cq_enable),
    .cfg_cq_size         (cfg_cq_size),
    .stat_index          (stat_index),
    .stat_select         (stat_select),
    .stat_cq_enable      (stat_cq_enable),
    .stat_cq_size        (stat_cq_size),
    .stat_cq_tail        (stat_cq_tail),
    .stat_cq_phase       (stat_cq_phase),
    .stat_cq_head        (stat_cq_head),
    .stat_qp_outstanding (stat_qp_outstanding),
    .credits_avail       (credits_avail),
    .stage_used          (stage_used),
    .ev_cmd_miss         (ev_cmd_miss),
    .ev_key_mismatch     (ev_key_mismatch),
    .ev_disabled_drop    (ev_disabled_drop),
    .ev_db_error         (ev_db_error),
    .ev_alc_error        (ev_alc_error)
  );

  rce_ring u_ring (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .rng_in_valid  (rng_in_valid),
    .rng_in_data   (rng_in_data),
    .rng_out_valid (rng_out_valid),
    .rng_out_data  (rng_out_data),
    .rng_node_id   (rng_node_id),
    .ring_req      (ring_req),
    .ring_we       (ring_we),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .ring_ack      (ring_ack),
    .ring_err      (ring_err),
    .ring_rdata    (ring_rdata),
    .core_in_reset (core_in_reset)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
