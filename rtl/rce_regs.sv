module rce_regs #(
  parameter int NUM_QP = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [21:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic        ring_err,
  output logic [31:0] ring_rdata,
  output logic        core_in_reset,

  output logic        cfg_cq_we,
  output logic [7:0]  cfg_cq_index,
  output logic        cfg_cq_enable,
  output logic [15:0] cfg_cq_size,

  output logic [7:0]  stat_index,
  input  logic        stat_cq_enable,
  input  logic [15:0] stat_cq_size,
  input  logic [15:0] stat_cq_tail,
  input  logic        stat_cq_phase,
  input  logic [15:0] stat_cq_head,
  input  logic [15:0] stat_qp_outstanding,
  input  logic [7:0]  credits_avail,
  input  logic [7:0]  stage_used,

  input  logic        ev_cmd_miss,
  input  logic        ev_key_mismatch,
  input  logic [7:0]  ev_disabled_drop,
  input  logic        ev_db_error,
  input  logic        ev_alc_error
);

  assign ring_ack = 1'b0;
  assign ring_err = 1'b0;
  assign ring_rdata = '0;
  assign core_in_reset = rst;
  assign cfg_cq_we = 1'b0;
  assign cfg_cq_index = '0;
  assign cfg_cq_enable = 1'b0;
  assign cfg_cq_size = '0;
  assign stat_index = '0;

endmodule
