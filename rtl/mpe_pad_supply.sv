// ============================================================================
// mpe_pad_supply.sv : core supply pad pair
// ============================================================================

module mpe_pad_supply;

  (* keep *)
  sg13g2_IOPadVdd u_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_vss ();

endmodule
