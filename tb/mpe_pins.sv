// ============================================================================
// mpe_pins.sv : pins of dumai_mpe as seen by the testbench
// ============================================================================

`timescale 1ns/1ps

interface mpe_pins;

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        pi_clk     = 1'b0;
  logic [15:0] pi_data    = 16'h0000;
  logic        pi_valid   = 1'b0;
  logic        pi_sot     = 1'b0;
  logic        pi_eol     = 1'b0;
  logic        po_clk;
  logic [15:0] po_data;
  logic        po_valid;
  logic        po_sot;
  logic        po_eol;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic        spi_miso;
  logic        irq;
  logic        tap_tck    = 1'b0;
  logic        tap_tms    = 1'b1;
  logic        tap_tdi    = 1'b0;
  logic        tap_tdo;
  logic        tap_trst_n = 1'b1;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;

  // Stops clk at its next low phase
  logic        clk_hold   = 1'b0;

  // Period of pi_clk in ns, taken up at its next rising edge
  real         pi_period;

endinterface
