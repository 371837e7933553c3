`timescale 1ns/1ps

// Yosys leaves out the clock gates, whose Liberty function is a state table,
// and the physical cells, which have no Liberty view.

`define rce_icg_model(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define rce_icg_models(flavour) \
`rce_icg_model(ICGx1_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx2_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx2p67DC_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx3_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx4_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx4DC_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx5_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx5p33DC_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx6p67DC_ASAP7_75t_``flavour) \
`rce_icg_model(ICGx8DC_ASAP7_75t_``flavour)

`define rce_physical_models(flavour) \
module TAPCELL_ASAP7_75t_``flavour; endmodule \
module TAPCELL_WITH_FILLER_ASAP7_75t_``flavour; endmodule \
module FILLER_ASAP7_75t_``flavour; endmodule \
module FILLERxp5_ASAP7_75t_``flavour; endmodule \
module DECAPx1_ASAP7_75t_``flavour; endmodule \
module DECAPx2_ASAP7_75t_``flavour; endmodule \
module DECAPx2b_ASAP7_75t_``flavour; endmodule \
module DECAPx4_ASAP7_75t_``flavour; endmodule \
module DECAPx6_ASAP7_75t_``flavour; endmodule \
module DECAPx10_ASAP7_75t_``flavour; endmodule

`rce_icg_models(R)
`rce_icg_models(L)
`rce_icg_models(SL)

`rce_physical_models(R)
`rce_physical_models(L)
`rce_physical_models(SL)
