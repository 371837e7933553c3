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

  input  logic [7:0]          stat_index,
  output logic                stat_cq_enable,
  output logic [15:0]         stat_cq_size,
  output logic [15:0]         stat_cq_tail,
  output logic                stat_cq_phase,
  output logic [15:0]         stat_cq_head,
  output logic                ev_db_error,

  output logic                push_valid,
  output logic [7:0]          push_queue,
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

  input  logic [7:0]          credits_avail,
  output logic                credit_take_post,
  output logic                cpl_load,
  output logic                cpl_load_stage,
  output logic [7:0]          cpl_load_queue,
  output logic [15:0]         cpl_load_slot,
  output logic                cpl_load_phase,
  output logic [127:0]        cpl_load_entry
);

  assign stat_cq_enable = 1'b0;
  assign stat_cq_size = '0;
  assign stat_cq_tail = '0;
  assign stat_cq_phase = 1'b0;
  assign stat_cq_head = '0;
  assign ev_db_error = 1'b0;
  assign push_valid = 1'b0;
  assign push_queue = cq_in_queue;
  assign push_entry = cq_in_entry;
  assign push_keyed = cq_in_keyed;
  assign push_key_seq = cq_in_key_seq;
  assign drop_disabled = 1'b0;
  assign flush_valid = 1'b0;
  assign flush_queue = '0;
  assign queue_open = '0;
  assign credit_take_post = 1'b0;
  assign cpl_load = 1'b0;
  assign cpl_load_stage = 1'b0;
  assign cpl_load_queue = '0;
  assign cpl_load_slot = '0;
  assign cpl_load_phase = 1'b0;
  assign cpl_load_entry = '0;

endmodule
