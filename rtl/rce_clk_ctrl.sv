module rce_clk_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic test_clk0,
  input  logic test_clk1,
  input  logic test_clk2,
  input  logic test_clk3,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic clk_g0,
  output logic clk_g1,
  output logic clk_g2,
  output logic clk_g3,
  output logic clk_ring,
  output logic rst_core,
  output logic rst_ring
);

  assign clk_g0 = clk;
  assign clk_g1 = clk;
  assign clk_g2 = clk;
  assign clk_g3 = clk;
  assign clk_ring = ring_clk;
  assign rst_core = !rst_n;
  assign rst_ring = !ring_rst_n;

endmodule
