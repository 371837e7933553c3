`include "rce_lockstep_cq_ports.svh"

module rce_regs_lockstep_pair #(
  parameter int NUM_QP = 48,
  parameter bit FROZEN = 1'b0
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                ring_req,
  input  logic                ring_we,
  input  logic [21:0]         ring_addr,
  input  logic [31:0]         ring_wdata,
  input  logic [15:0]         stat_qp_outstanding,
  input  logic [7:0]          credits_avail,
  input  logic [7:0]          stage_used,
  input  logic                ev_cmd_miss,
  input  logic                ev_key_mismatch,
  input  logic [7:0]          ev_disabled_drop,
  input  logic                ev_alc_error,

  `RCE_LOCKSTEP_CQ_TRAFFIC_INPUTS,
  input  logic [NUM_QP-1:0]   queue_staged,
  input  logic                stage_any,
  input  logic [NUM_QP-1:0]   drain_pick,
  input  logic                credit_any,
  input  logic                credit_two,

  output logic                ring_ack,
  output logic                ring_err,
  output logic [31:0]         ring_rdata,
  output logic                core_in_reset,
  output logic                cfg_cq_we,
  output logic [7:0]          cfg_cq_index,
  output logic                cfg_cq_enable,
  output logic [15:0]         cfg_cq_size,
  output logic [7:0]          stat_index,
  output logic [NUM_QP-1:0]   stat_select,

  `RCE_LOCKSTEP_CQ_OUTPUT_DECLS
);

  // register map and queue state wired as in the top, the frozen pair
  // through stat_index and the current one through stat_select
  `define RCE_REGS_LOCKSTEP_REGS_PORTS \
    .clk                 (clk), \
    .rst                 (rst), \
    .ring_req            (ring_req), \
    .ring_we             (ring_we), \
    .ring_addr           (ring_addr), \
    .ring_wdata          (ring_wdata), \
    .ring_ack            (ring_ack), \
    .ring_err            (ring_err), \
    .ring_rdata          (ring_rdata), \
    .core_in_reset       (core_in_reset), \
    .cfg_cq_we           (cfg_cq_we), \
    .cfg_cq_index        (cfg_cq_index), \
    .cfg_cq_enable       (cfg_cq_enable), \
    .cfg_cq_size         (cfg_cq_size), \
    .stat_index          (stat_index), \
    .stat_cq_enable      (stat_cq_enable), \
    .stat_cq_size        (stat_cq_size), \
    .stat_cq_tail        (stat_cq_tail), \
    .stat_cq_phase       (stat_cq_phase), \
    .stat_cq_head        (stat_cq_head), \
    .stat_qp_outstanding (stat_qp_outstanding), \
    .credits_avail       (credits_avail), \
    .stage_used          (stage_used), \
    .ev_cmd_miss         (ev_cmd_miss), \
    .ev_key_mismatch     (ev_key_mismatch), \
    .ev_disabled_drop    (ev_disabled_drop), \
    .ev_db_error         (ev_db_error), \
    .ev_alc_error        (ev_alc_error)

  if (FROZEN) begin : units
    rce_regs_frozen #(
      .NUM_QP (NUM_QP)
    ) u_regs (
      `RCE_REGS_LOCKSTEP_REGS_PORTS
    );

    rce_cq_frozen #(
      .NUM_QP (NUM_QP)
    ) u_cq (
      `RCE_LOCKSTEP_CQ_PORTS,
      .stat_index        (stat_index)
    );

    // the frozen select is the compare inside rce_cq
    assign stat_select = u_cq.stat_select;
  end else begin : units
    rce_regs #(
      .NUM_QP (NUM_QP)
    ) u_regs (
      `RCE_REGS_LOCKSTEP_REGS_PORTS,
      .stat_select         (stat_select)
    );

    rce_cq #(
      .NUM_QP (NUM_QP)
    ) u_cq (
      `RCE_LOCKSTEP_CQ_PORTS,
      .stat_select       (stat_select)
    );
  end

  `undef RCE_REGS_LOCKSTEP_REGS_PORTS

endmodule
