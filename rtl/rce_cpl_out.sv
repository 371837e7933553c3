module rce_cpl_out (
  input  logic          clk,
  input  logic          rst,

  input  logic          cpl_credit,
  output logic          cpl_valid,
  output logic [159:0]  cpl_data,
  output logic [7:0]    credits_avail,

  input  logic          credit_take_post,
  input  logic          credit_take_drain,
  input  logic          cpl_load,
  input  logic          cpl_load_stage,
  input  logic [7:0]    cpl_load_queue,
  input  logic [15:0]   cpl_load_slot,
  input  logic          cpl_load_phase,
  input  logic [127:0]  cpl_load_entry,
  input  logic [127:0]  drain_entry
);

  assign cpl_valid = 1'b0;
  assign cpl_data = '0;
  assign credits_avail = '0;

endmodule
