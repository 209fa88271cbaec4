// ============================================================================
// mpe_pad_io_supply.sv : I/O supply pad pair
// ============================================================================

module mpe_pad_io_supply;

  (* keep *)
  sg13g2_IOPadIOVdd u_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_iovss ();

endmodule
