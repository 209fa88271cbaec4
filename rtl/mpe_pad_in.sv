// ============================================================================
// mpe_pad_in.sv : input pad
// ============================================================================

module mpe_pad_in (
  input  wire  pad,
  output logic core
);

  // The cell's pad pin is inout. Verilator rejects an input port tied to it
  // straight, so the port goes through a net alias that synthesis removes.
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
