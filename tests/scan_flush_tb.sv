// ============================================================================
// scan_flush_tb.sv : scan shift through every chain at 20 MHz
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_chains.svh"

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  // The tester drives pi_data and the other inputs +drive_ns after the rising
  // clk edge and strobes po_data +sample_ns after it. The strobe must fall in
  // the low phase, where the lockup latches are open. With both at one time
  // po_data is sampled first.
  localparam real    CLK_PERIOD   = 50.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer SEARCH       = LONGEST + 64;
  localparam integer WINDOW       = 256;
  localparam integer CYCLES       = SEARCH + WINDOW;
  localparam integer PROBE_CYCLES = 16;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  // The SPI and TAP resets are held active, since in test mode every reset
  // must come from rst_n alone.
  reg         clk        = 1'b0;
  reg         rst_n      = 1'b0;
  reg  [15:0] pi_data    = 16'h0000;
  reg         test_mode  = 1'b1;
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
    .pi_clk     (1'b0),
    .pi_data    (pi_data),
    .pi_valid   (1'b0),
    .pi_sot     (1'b0),
    .pi_eol     (1'b0),
    .po_clk     (po_clk),
    .po_data    (po_data),
    .po_valid   (po_valid),
    .po_sot     (po_sot),
    .po_eol     (po_eol),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .tap_tck    (1'b0),
    .tap_tms    (1'b1),
    .tap_tdi    (1'b0),
    .tap_tdo    (tap_tdo),
    .tap_trst_n (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  reg [63:0] state = 64'h9E37_79B9_7F4A_7C15;
  reg [15:0] sent [0:CYCLES-1];
  reg [15:0] seen [0:CYCLES-1];

  task next_state;
    begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
    end
  endtask

  // --------------------------------------------------------------------------
  // Element probes
  // --------------------------------------------------------------------------
  // In the last cycles every element is compared with the pattern delayed by
  // the flops up to it, so that a break is located at its first bad element.
  // An element ahead of the first flop follows the pad, which holds the
  // last value driven before the strobe.
  integer first_bad   [0:CHAINS-1];
  string  first_name  [0:CHAINS-1];
  integer probe_count = 0;
  integer last_driven;

  task probe(input integer chain, input integer position, input integer depth,
             input value, input integer cycle, input string name);
    integer source;
    begin
      probe_count = probe_count + 1;
      source      = cycle - depth;
      if (source > last_driven)
        source = last_driven;
      if (value !== sent[source][chain_in(chain)] && position < first_bad[chain]) begin
        first_bad[chain]  = position;
        first_name[chain] = name;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  real    drive_time;
  real    sample_time;
  integer cycle;
  integer chain;

  task drive(input integer cycle);
    begin
      next_state;
      sent[cycle] = state[47:32];
      pi_data     = state[47:32];
      last_driven = cycle;
    end
  endtask

  task sample(input integer cycle);
    begin
      seen[cycle] = po_data;
      if (cycle >= CYCLES - PROBE_CYCLES)
        probe_elements(cycle);
    end
  endtask

  initial begin
    if (!$value$plusargs("drive_ns=%f", drive_time))
      drive_time = 40.0;
    if (!$value$plusargs("sample_ns=%f", sample_time))
      sample_time = 40.0;
    $display("scan_flush: pi_data driven %0.1f ns and po_data sampled %0.1f ns after the rising clk edge",
             drive_time, sample_time);
    if (drive_time <= 0.0 || drive_time >= CLK_PERIOD ||
        sample_time <= CLK_PERIOD / 2.0 || sample_time >= CLK_PERIOD) begin
      $display("scan_flush: simulation FAIL, drive time outside the period or strobe outside the low phase");
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_bad[chain]  = 1 << 30;
      first_name[chain] = "";
    end
    annotate_delays;

    repeat (RESET_CYCLES) @(posedge clk);
    #(drive_time);
    rst_n = 1'b1;
    @(posedge clk);
    #(drive_time);
    scan_en     = 1'b1;
    last_driven = -1;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      if (drive_time < sample_time) begin
        #(drive_time);
        drive(cycle);
        #(sample_time - drive_time);
        sample(cycle);
      end else begin
        #(sample_time);
        sample(cycle);
        #(drive_time - sample_time);
        drive(cycle);
      end
    end

    report;
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  // The measured length is the first delay at which the whole window matches.
  // Mismatches and unknown bits are counted from the cycle in which the
  // chain's first driven bit should reach its pad.
  task report;
    integer chain;
    integer delay;
    integer measured;
    integer expected;
    integer mismatches;
    integer unknown;
    integer failed;
    integer flops;
    integer m;
    integer in_bit;
    integer out_bit;
    reg     match;
    reg     bit_seen;
    begin
      failed = 0;
      flops  = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        in_bit   = chain_in(chain);
        out_bit  = chain_out(chain);
        expected = chain_flops(chain);
        flops    = flops + expected;

        measured = -1;
        for (delay = 0; delay <= SEARCH && measured < 0; delay = delay + 1) begin
          match = 1'b1;
          for (m = SEARCH; m < CYCLES && match; m = m + 1)
            if (seen[m][out_bit] !== sent[m - delay][in_bit])
              match = 1'b0;
          if (match)
            measured = delay;
        end

        mismatches = 0;
        unknown    = 0;
        for (m = expected; m < CYCLES; m = m + 1) begin
          bit_seen = seen[m][out_bit];
          if (bit_seen !== sent[m - expected][in_bit])
            mismatches = mismatches + 1;
          if (bit_seen !== 1'b0 && bit_seen !== 1'b1)
            unknown = unknown + 1;
        end

        if (measured == expected && mismatches == 0 && unknown == 0)
          $display("scan_flush: chain %2d pi_data[%0d] to po_data[%0d] expected %4d measured %4d mismatches %4d unknown %4d PASS",
                   chain, in_bit, out_bit, expected, measured, mismatches, unknown);
        else begin
          failed = failed + 1;
          if (measured < 0)
            $display("scan_flush: chain %2d pi_data[%0d] to po_data[%0d] expected %4d measured none mismatches %4d unknown %4d FAIL",
                     chain, in_bit, out_bit, expected, mismatches, unknown);
          else
            $display("scan_flush: chain %2d pi_data[%0d] to po_data[%0d] expected %4d measured %4d mismatches %4d unknown %4d FAIL",
                     chain, in_bit, out_bit, expected, measured, mismatches, unknown);
        end
        if (first_bad[chain] < (1 << 30))
          $display("scan_flush: chain %2d first element off the pattern at position %0d, %0s",
                   chain, first_bad[chain], first_name[chain]);
      end

      $display("scan_flush: %0d cycles shifted, window %0d, %0d flops in chains, %0d element samples",
               CYCLES, WINDOW, flops, probe_count);
      if (failed == 0)
        $display("scan_flush: simulation PASS");
      else
        $display("scan_flush: simulation FAIL, %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule

// Bond pads are layout only and carry no logic
module mpe_bondpad (inout pad);
endmodule
