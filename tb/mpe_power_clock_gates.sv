// ============================================================================
// mpe_power_clock_gates.sv : clock gate cells for gate-level power runs
// ============================================================================

// The PDK's Liberty describes these cells with a state table, from which
// Yosys derives no model, so the two gates are written out here. The latches
// use an explicit event list, because with always_latch and SAIF tracing the
// simulator (Verilator 5.046) stops with an internal error in V3Localize.

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  logic enable_latched;

  always @(CLK or GATE)
    if (!CLK) enable_latched <= GATE;

  assign GCLK = CLK & enable_latched;

endmodule
