// ============================================================================
// mpe_tb.sv : self-checking top-level testbench of dumai_mpe
// ============================================================================

`timescale 1ns/1ps

module mpe_tb;

  import mpe_tb_pkg::*;
  import mpe_bench_pkg::*;

  mpe_pins  pins ();
  mpe_bench bench;

  // Outputs reach the bench through plain nets, since the pad models drive
  // them as tristates.
  wire        po_clk;
  wire [15:0] po_data;
  wire        po_valid;
  wire        po_sot;
  wire        po_eol;
  wire        spi_miso;
  wire        irq;
  wire        tap_tdo;
  wire        bist_done;
  wire        bist_fail;

  assign pins.po_clk    = po_clk;
  assign pins.po_data   = po_data;
  assign pins.po_valid  = po_valid;
  assign pins.po_sot    = po_sot;
  assign pins.po_eol    = po_eol;
  assign pins.spi_miso  = spi_miso;
  assign pins.irq       = irq;
  assign pins.tap_tdo   = tap_tdo;
  assign pins.bist_done = bist_done;
  assign pins.bist_fail = bist_fail;

  // The asynchronous resets reach the chip through copies made here, 1 ps
  // after the bench's class sets them. Verilator 5.046 does not re-evaluate
  // logic derived from a pin that a class writes through the virtual
  // interface, so the TAP's reset term never fell when driven directly.
  logic rst_n_pin      = 1'b1;
  logic tap_trst_n_pin = 1'b1;

  always @(pins.rst_n) begin
    #(RESET_COPY_DELAY);
    rst_n_pin = pins.rst_n;
  end

  always @(pins.tap_trst_n) begin
    #(RESET_COPY_DELAY);
    tap_trst_n_pin = pins.tap_trst_n;
  end

  dumai_mpe dut (
    .clk        (pins.clk),
    .rst_n      (rst_n_pin),
    .pi_clk     (pins.pi_clk),
    .pi_data    (pins.pi_data),
    .pi_valid   (pins.pi_valid),
    .pi_sot     (pins.pi_sot),
    .pi_eol     (pins.pi_eol),
    .po_clk     (po_clk),
    .po_data    (po_data),
    .po_valid   (po_valid),
    .po_sot     (po_sot),
    .po_eol     (po_eol),
    .spi_sclk   (pins.spi_sclk),
    .spi_cs_n   (pins.spi_cs_n),
    .spi_mosi   (pins.spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .tap_tck    (pins.tap_tck),
    .tap_tms    (pins.tap_tms),
    .tap_tdi    (pins.tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (tap_trst_n_pin),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (pins.test_mode),
    .scan_en    (pins.scan_en)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real clk_period = 8.62;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    forever begin
      #(clk_period / 2.0);
      if (!(pins.clk_hold && !pins.clk)) pins.clk = ~pins.clk;
    end
  end

  // The bench sets the period at time 0 and may change it between tiles.
  // A new period starts at a rising edge, so every cycle has equal phases.
  initial begin
    real half;
    #(PI_PHASE);
    forever begin
      half        = pins.pi_period / 2.0;
      pins.pi_clk = 1'b1;
      #(half);
      pins.pi_clk = 1'b0;
      #(half);
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
