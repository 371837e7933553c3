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

  logic core_reset_released;
  logic ring_reset_released;

  // group roots
  rce_clk_mux u_mux_g0 (
    .clk0    (clk),
    .clk1    (test_clk0),
    .sel     (test_mode),
    .clk_out (clk_g0)
  );

  rce_clk_mux u_mux_g1 (
    .clk0    (clk),
    .clk1    (test_clk1),
    .sel     (test_mode),
    .clk_out (clk_g1)
  );

  rce_clk_mux u_mux_g2 (
    .clk0    (clk),
    .clk1    (test_clk2),
    .sel     (test_mode),
    .clk_out (clk_g2)
  );

  rce_clk_mux u_mux_g3 (
    .clk0    (clk),
    .clk1    (test_clk3),
    .sel     (test_mode),
    .clk_out (clk_g3)
  );

  // ring root, shifted with group 3
  rce_clk_mux u_mux_ring (
    .clk0    (ring_clk),
    .clk1    (test_clk3),
    .sel     (test_mode),
    .clk_out (clk_ring)
  );

  // reset synchronizers
  rce_sync u_rst_core_sync (
    .clk (clk_g0),
    .d   (rst_n),
    .q   (core_reset_released)
  );

  rce_sync u_rst_ring_sync (
    .clk (clk_ring),
    .d   (ring_rst_n),
    .q   (ring_reset_released)
  );

  // the synchronizer flops are outside the chains, so test mode takes the
  // reset pins directly and every other flop stays controllable
  assign rst_core = test_mode ? !rst_n : !core_reset_released;
  assign rst_ring = test_mode ? !ring_rst_n : !ring_reset_released;

endmodule
