// ============================================================================
// dumai_mpe.sv : chip top, pad ring and core
// ============================================================================

module dumai_mpe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pi_clk,
  input  logic [15:0] pi_data,
  input  logic        pi_valid,
  input  logic        pi_sot,
  input  logic        pi_eol,

  output logic        po_clk,
  output logic [15:0] po_data,
  output logic        po_valid,
  output logic        po_sot,
  output logic        po_eol,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        test_mode,
  input  logic        scan_en
);

  // --------------------------------------------------------------------------
  // Core side of the pads
  // --------------------------------------------------------------------------
  logic        clk_core;
  logic        rst_n_core;
  logic        pi_clk_core;
  logic [15:0] pi_data_core;
  logic        pi_valid_core;
  logic        pi_sot_core;
  logic        pi_eol_core;
  logic        po_clk_core;
  logic [15:0] po_data_core;
  logic [15:0] po_data_func;
  logic        po_valid_core;
  logic        po_sot_core;
  logic        po_eol_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        tap_tck_core;
  logic        tap_tms_core;
  logic        tap_tdi_core;
  logic        tap_tdo_core;
  logic        tap_trst_n_core;
  logic        bist_done_core;
  logic        bist_fail_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [15:0] scan_out;

  // --------------------------------------------------------------------------
  // West edge, pixel input
  // --------------------------------------------------------------------------
  mpe_pad_in  u_pad_pi_clk         (.pad (pi_clk),     .core (pi_clk_core));
  mpe_pad_in  u_pad_pi_data_0      (.pad (pi_data[0]), .core (pi_data_core[0]));
  mpe_pad_in  u_pad_pi_data_1      (.pad (pi_data[1]), .core (pi_data_core[1]));
  mpe_pad_in  u_pad_pi_data_2      (.pad (pi_data[2]), .core (pi_data_core[2]));
  mpe_pad_in  u_pad_pi_data_3      (.pad (pi_data[3]), .core (pi_data_core[3]));
  mpe_pad_in  u_pad_pi_data_4      (.pad (pi_data[4]), .core (pi_data_core[4]));
  mpe_pad_in  u_pad_pi_data_5      (.pad (pi_data[5]), .core (pi_data_core[5]));
  mpe_pad_in  u_pad_pi_data_6      (.pad (pi_data[6]), .core (pi_data_core[6]));
  mpe_pad_in  u_pad_pi_data_7      (.pad (pi_data[7]), .core (pi_data_core[7]));
  mpe_pad_in  u_pad_pi_data_8      (.pad (pi_data[8]), .core (pi_data_core[8]));
  mpe_pad_in  u_pad_pi_data_9      (.pad (pi_data[9]), .core (pi_data_core[9]));
  mpe_pad_in  u_pad_pi_data_10     (.pad (pi_data[10]), .core (pi_data_core[10]));
  mpe_pad_in  u_pad_pi_data_11     (.pad (pi_data[11]), .core (pi_data_core[11]));
  mpe_pad_in  u_pad_pi_data_12     (.pad (pi_data[12]), .core (pi_data_core[12]));
  mpe_pad_in  u_pad_pi_data_13     (.pad (pi_data[13]), .core (pi_data_core[13]));
  mpe_pad_in  u_pad_pi_data_14     (.pad (pi_data[14]), .core (pi_data_core[14]));
  mpe_pad_in  u_pad_pi_data_15     (.pad (pi_data[15]), .core (pi_data_core[15]));
  mpe_pad_in  u_pad_pi_valid       (.pad (pi_valid),   .core (pi_valid_core));
  mpe_pad_in  u_pad_pi_sot         (.pad (pi_sot),     .core (pi_sot_core));
  mpe_pad_in  u_pad_pi_eol         (.pad (pi_eol),     .core (pi_eol_core));

  (* keep *)
  mpe_pad_io_supply u_io_supply_west ();

  // --------------------------------------------------------------------------
  // East edge, pixel output
  // --------------------------------------------------------------------------
  mpe_pad_out u_pad_po_clk         (.core (po_clk_core),     .pad (po_clk));
  mpe_pad_out u_pad_po_data_0      (.core (po_data_core[0]), .pad (po_data[0]));
  mpe_pad_out u_pad_po_data_1      (.core (po_data_core[1]), .pad (po_data[1]));
  mpe_pad_out u_pad_po_data_2      (.core (po_data_core[2]), .pad (po_data[2]));
  mpe_pad_out u_pad_po_data_3      (.core (po_data_core[3]), .pad (po_data[3]));
  mpe_pad_out u_pad_po_data_4      (.core (po_data_core[4]), .pad (po_data[4]));
  mpe_pad_out u_pad_po_data_5      (.core (po_data_core[5]), .pad (po_data[5]));
  mpe_pad_out u_pad_po_data_6      (.core (po_data_core[6]), .pad (po_data[6]));
  mpe_pad_out u_pad_po_data_7      (.core (po_data_core[7]), .pad (po_data[7]));
  mpe_pad_out u_pad_po_data_8      (.core (po_data_core[8]), .pad (po_data[8]));
  mpe_pad_out u_pad_po_data_9      (.core (po_data_core[9]), .pad (po_data[9]));
  mpe_pad_out u_pad_po_data_10     (.core (po_data_core[10]), .pad (po_data[10]));
  mpe_pad_out u_pad_po_data_11     (.core (po_data_core[11]), .pad (po_data[11]));
  mpe_pad_out u_pad_po_data_12     (.core (po_data_core[12]), .pad (po_data[12]));
  mpe_pad_out u_pad_po_data_13     (.core (po_data_core[13]), .pad (po_data[13]));
  mpe_pad_out u_pad_po_data_14     (.core (po_data_core[14]), .pad (po_data[14]));
  mpe_pad_out u_pad_po_data_15     (.core (po_data_core[15]), .pad (po_data[15]));
  mpe_pad_out u_pad_po_valid       (.core (po_valid_core),   .pad (po_valid));
  mpe_pad_out u_pad_po_sot         (.core (po_sot_core),     .pad (po_sot));
  mpe_pad_out u_pad_po_eol         (.core (po_eol_core),     .pad (po_eol));

  (* keep *)
  mpe_pad_io_supply u_io_supply_east ();

  // --------------------------------------------------------------------------
  // North edge, host, reset and test
  // --------------------------------------------------------------------------
  mpe_pad_in  u_pad_spi_sclk       (.pad (spi_sclk),   .core (spi_sclk_core));
  mpe_pad_in  u_pad_spi_cs_n       (.pad (spi_cs_n),   .core (spi_cs_n_core));
  mpe_pad_in  u_pad_spi_mosi       (.pad (spi_mosi),   .core (spi_mosi_core));
  mpe_pad_out u_pad_spi_miso       (.core (spi_miso_core),   .pad (spi_miso));
  mpe_pad_in  u_pad_rst_n          (.pad (rst_n),      .core (rst_n_core));
  mpe_pad_out u_pad_irq            (.core (irq_core),        .pad (irq));
  mpe_pad_in  u_pad_tap_tck        (.pad (tap_tck),    .core (tap_tck_core));
  mpe_pad_in  u_pad_tap_tms        (.pad (tap_tms),    .core (tap_tms_core));
  mpe_pad_in  u_pad_tap_tdi        (.pad (tap_tdi),    .core (tap_tdi_core));
  mpe_pad_out u_pad_tap_tdo        (.core (tap_tdo_core),    .pad (tap_tdo));
  mpe_pad_in  u_pad_tap_trst_n     (.pad (tap_trst_n), .core (tap_trst_n_core));
  mpe_pad_in  u_pad_test_mode      (.pad (test_mode),  .core (test_mode_core));
  mpe_pad_in  u_pad_scan_en        (.pad (scan_en),    .core (scan_en_core));
  mpe_pad_out u_pad_bist_done      (.core (bist_done_core),  .pad (bist_done));
  mpe_pad_out u_pad_bist_fail      (.core (bist_fail_core),  .pad (bist_fail));

  (* keep *)
  mpe_pad_supply u_supply_north_0 ();

  (* keep *)
  mpe_pad_supply u_supply_north_1 ();

  // --------------------------------------------------------------------------
  // South edge, core clock and supply
  // --------------------------------------------------------------------------
  mpe_pad_in  u_pad_clk            (.pad (clk),        .core (clk_core));

  (* keep *)
  mpe_pad_supply u_supply_south_0 ();

  (* keep *)
  mpe_pad_supply u_supply_south_1 ();

  (* keep *)
  mpe_pad_supply u_supply_south_2 ();

  // --------------------------------------------------------------------------
  // Scan outputs on the pixel output pads
  // --------------------------------------------------------------------------
  assign po_data_core = test_mode_core ? scan_out : po_data_func;

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------
  mpe_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .pi_clk     (pi_clk_core),
    .pi_data    (pi_data_core),
    .pi_valid   (pi_valid_core),
    .pi_sot     (pi_sot_core),
    .pi_eol     (pi_eol_core),
    .po_clk     (po_clk_core),
    .po_data    (po_data_func),
    .po_valid   (po_valid_core),
    .po_sot     (po_sot_core),
    .po_eol     (po_eol_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core),
    .tap_tck    (tap_tck_core),
    .tap_tms    (tap_tms_core),
    .tap_tdi    (tap_tdi_core),
    .tap_tdo    (tap_tdo_core),
    .tap_trst_n (tap_trst_n_core),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (pi_data_core),
    .scan_out   (scan_out)
  );

endmodule
