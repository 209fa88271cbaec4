// ============================================================================
// reset_xcheck_tb.v : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  localparam real CLK_PERIOD    = 8.62;
  localparam real PIXEL_PERIOD  = 17.24;
  localparam real SERIAL_PERIOD = 100.0;
  localparam real RESET_TIME    = 200.0;
  localparam real SETTLE_TIME   = 3000.0;
  localparam integer CHECK_CYCLES = 400;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  // tap_trst_n stays high and tap_tms low, so that only rst_n can clear the
  // TAP. Five TCK cycles with tap_tms high would reset it on their own.
  reg         clk        = 1'b0;
  reg         rst_n      = 1'b0;
  reg         pi_clk     = 1'b0;
  reg  [15:0] pi_data    = 16'h0000;
  reg         pi_valid   = 1'b0;
  reg         pi_sot     = 1'b0;
  reg         pi_eol     = 1'b0;
  reg         spi_sclk   = 1'b0;
  reg         spi_cs_n   = 1'b1;
  reg         spi_mosi   = 1'b0;
  reg         tap_tck    = 1'b0;
  reg         tap_tms    = 1'b0;
  reg         tap_tdi    = 1'b1;
  reg         tap_trst_n = 1'b1;
  reg         test_mode  = 1'b0;
  reg         scan_en    = 1'b0;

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

  dumai_mpe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pi_clk     (pi_clk),
    .pi_data    (pi_data),
    .pi_valid   (pi_valid),
    .pi_sot     (pi_sot),
    .pi_eol     (pi_eol),
    .po_clk     (po_clk),
    .po_data    (po_data),
    .po_valid   (po_valid),
    .po_sot     (po_sot),
    .po_eol     (po_eol),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (tap_trst_n),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The slower clocks start with their own offsets, so that no domain keeps a
  // fixed phase to clk, as on a board.
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(PIXEL_PERIOD / 2.0) pi_clk = ~pi_clk;
  end

  initial begin
    #11.0;
    forever #(SERIAL_PERIOD / 2.0) spi_sclk = ~spi_sclk;
  end

  initial begin
    #37.0;
    forever #(SERIAL_PERIOD / 2.0) tap_tck = ~tap_tck;
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------
  integer samples      = 0;
  integer bad_samples  = 0;
  integer unknown_bits = 0;
  reg     sample_bad;

  task check_bits(input [8*12-1:0] name, input [15:0] value, input integer width);
    integer i;
    reg     unknown;
    begin
      unknown = 1'b0;
      for (i = 0; i < width; i = i + 1)
        if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
          unknown      = 1'b1;
          unknown_bits = unknown_bits + 1;
        end
      if (unknown) begin
        sample_bad = 1'b1;
        if (unknown_bits <= 20 && width == 1)
          $display("reset_xcheck: %0.2f ns %0s = %b", $realtime, name, value[0]);
        else if (unknown_bits <= 20)
          $display("reset_xcheck: %0.2f ns %0s = %b", $realtime, name, value);
      end
    end
  endtask

  // Only the outputs that a low rst_n clears at once are checked in reset.
  task check_outputs(input in_reset);
    begin
      sample_bad = 1'b0;
      check_bits("po_valid", po_valid, 1);
      check_bits("po_sot", po_sot, 1);
      check_bits("po_eol", po_eol, 1);
      check_bits("spi_miso", spi_miso, 1);
      check_bits("irq", irq, 1);
      if (po_valid === 1'b0)
        check_bits("po_data", po_data, 16);
      if (!in_reset) begin
        check_bits("po_clk", po_clk, 1);
        check_bits("tap_tdo", tap_tdo, 1);
        check_bits("bist_done", bist_done, 1);
        check_bits("bist_fail", bist_fail, 1);
      end
      samples = samples + 1;
      if (sample_bad)
        bad_samples = bad_samples + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Outputs are sampled 1 ns after each clk edge, clear of the edge itself.
  integer cycle;

  initial begin
    #(RESET_TIME / 2.0);
    while ($realtime < RESET_TIME - CLK_PERIOD) begin
      @(clk);
      #1.0;
      check_outputs(1'b1);
    end

    #(RESET_TIME - $realtime);
    rst_n = 1'b1;
    $display("reset_xcheck: rst_n released at %0.2f ns", $realtime);
    #(SETTLE_TIME);

    for (cycle = 0; cycle < 2 * CHECK_CYCLES; cycle = cycle + 1) begin
      @(clk);
      #1.0;
      check_outputs(1'b0);
    end

    $display("reset_xcheck: last sample po_valid=%b po_sot=%b po_eol=%b po_data=%h spi_miso=%b irq=%b",
             po_valid, po_sot, po_eol, po_data, spi_miso, irq);
    $display("reset_xcheck: last sample po_clk=%b tap_tdo=%b bist_done=%b bist_fail=%b",
             po_clk, tap_tdo, bist_done, bist_fail);
    if (bad_samples == 0) begin
      $display("reset_xcheck: PASS, %0d samples to %0.2f ns without an unknown control output",
               samples, $realtime);
      $finish;
    end
    $display("reset_xcheck: FAIL, %0d of %0d samples with %0d unknown output bits",
             bad_samples, samples, unknown_bits);
    $fatal(1, "reset_xcheck: unknown control outputs after reset");
  end

endmodule
