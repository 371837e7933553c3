module rce_stage #(
  parameter int NUM_QP = 64
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                push_valid,
  input  logic [7:0]          push_queue,
  input  logic [127:0]        push_entry,
  input  logic                push_keyed,
  input  logic [5:0]          push_key_seq,
  input  logic                drop_disabled,
  input  logic                flush_valid,
  input  logic [7:0]          flush_queue,
  input  logic [NUM_QP-1:0]   queue_open,
  input  logic [7:0]          credits_avail,
  input  logic [5:0]          key_accept_count,

  output logic [NUM_QP-1:0]   queue_staged,
  output logic                stage_any,
  output logic [NUM_QP-1:0]   drain_pick,
  output logic                credit_take_drain,
  output logic [127:0]        drain_entry,

  output logic [7:0]          stage_free_count,
  output logic [7:0]          stage_used,
  output logic [7:0]          ev_disabled_drop
);

  assign queue_staged = '0;
  assign stage_any = 1'b0;
  assign drain_pick = '0;
  assign credit_take_drain = 1'b0;
  assign drain_entry = '0;
  assign stage_free_count = 8'd128;
  assign stage_used = '0;
  assign ev_disabled_drop = '0;

endmodule
