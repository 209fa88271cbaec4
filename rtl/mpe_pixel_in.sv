// ============================================================================
// mpe_pixel_in.sv : input capture and input FIFO
// ============================================================================

module mpe_pixel_in (
  input  logic        scan_en,

  input  logic        pi_clk,
  input  logic        pi_rst_n,
  input  logic        pi_clear,
  input  logic [15:0] pi_data,
  input  logic        pi_valid,
  input  logic        pi_sot,
  input  logic        pi_eol,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        in_empty,
  output logic [18:0] in_beat,
  input  logic        in_pop,
  output logic        in_overflow,
  output logic        in_tile_lost
);

  // --------------------------------------------------------------------------
  // Accept only once the core side is out of reset
  // --------------------------------------------------------------------------
  logic core_ready;
  logic accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !clear;
    end
  end

  mpe_sync u_ready_sync (
    .clk   (pi_clk),
    .rst_n (pi_rst_n),
    .d     (core_ready),
    .q     (accept)
  );

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------
  logic [15:0] data_q;
  logic        valid_q;
  logic        sot_q;
  logic        eol_q;

  always_ff @(posedge pi_clk or negedge pi_rst_n) begin
    if (!pi_rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      sot_q   <= 1'b0;
      eol_q   <= 1'b0;
    end else if (pi_clear) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      sot_q   <= 1'b0;
      eol_q   <= 1'b0;
    end else begin
      data_q  <= pi_data;
      valid_q <= pi_valid && accept;
      sot_q   <= pi_sot;
      eol_q   <= pi_eol;
    end
  end

  // --------------------------------------------------------------------------
  // Loss record
  // --------------------------------------------------------------------------
  // Beats that find the FIFO full are lost. The next write is a record of the
  // pi_sot beats lost, in place of a beat, so that the core drops the tile it
  // is loading at the place of the loss and counts the tiles that never began.
  logic        full;
  logic        gap;
  logic [15:0] lost_tiles;
  logic [15:0] record_count;
  logic        write_en;
  logic [18:0] write_word;

  assign record_count = lost_tiles + 16'(valid_q && sot_q);
  assign write_en     = valid_q || gap;
  assign write_word   = gap ? {1'b1, 2'b00, record_count} : {1'b0, sot_q, eol_q, data_q};

  always_ff @(posedge pi_clk or negedge pi_rst_n) begin
    if (!pi_rst_n) begin
      gap        <= 1'b0;
      lost_tiles <= '0;
    end else if (pi_clear || (gap && !full)) begin
      gap        <= 1'b0;
      lost_tiles <= '0;
    end else if (valid_q && full) begin
      gap        <= 1'b1;
      lost_tiles <= record_count;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------
  logic        discard;
  logic [18:0] discard_beat;

  mpe_async_fifo #(
    .WIDTH (19)
  ) u_fifo (
    .scan_en      (scan_en),
    .write_clk    (pi_clk),
    .write_rst_n  (pi_rst_n),
    .write_en     (write_en),
    .write_data   (write_word),
    .write_full   (full),
    .write_empty  (),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_clear   (clear),
    .read_en      (in_pop),
    .read_data    (in_beat),
    .read_empty   (in_empty),
    .read_discard (discard),
    .read_head    (discard_beat)
  );

  // --------------------------------------------------------------------------
  // Tiles lost to a port hold
  // --------------------------------------------------------------------------
  // The core never saw a tile begin whose pi_sot beat the clear discards, so
  // only this side knows that the tile was taken and lost
  assign in_tile_lost = clear && ((!in_empty && !in_beat[18] && in_beat[17]) ||
                                  (discard && !discard_beat[18] && discard_beat[17]));

  // --------------------------------------------------------------------------
  // Overflow report
  // --------------------------------------------------------------------------
  logic overflow_toggle;
  logic overflow_synced;
  logic overflow_seen;

  always_ff @(posedge pi_clk or negedge pi_rst_n) begin
    if (!pi_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (valid_q && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  mpe_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
    end
  end

  assign in_overflow = overflow_synced != overflow_seen;

endmodule
