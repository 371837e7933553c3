module rce_ring (
  input  logic        clk_ring,
  input  logic        rst_ring,

  input  logic        rng_in_valid,
  input  logic [63:0] rng_in_data,
  output logic        rng_out_valid,
  output logic [63:0] rng_out_data,
  input  logic [5:0]  rng_node_id,

  output logic        ring_req,
  output logic        ring_we,
  output logic [21:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        ring_ack,
  input  logic        ring_err,
  input  logic [31:0] ring_rdata,
  input  logic        core_in_reset
);

  assign rng_out_valid = 1'b0;
  assign rng_out_data = '0;
  assign ring_req = 1'b0;
  assign ring_we = 1'b0;
  assign ring_addr = '0;
  assign ring_wdata = '0;

endmodule
