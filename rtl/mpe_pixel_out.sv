// ============================================================================
// mpe_pixel_out.sv : output FIFO and output registers
// ============================================================================

module mpe_pixel_out (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        out_full,
  input  logic        out_push,
  input  logic [18:0] out_beat,
  output logic        out_tile_sent,
  output logic        out_busy,

  input  logic        pi_clk,
  input  logic        pi_rst_n,
  input  logic        pi_clear,
  output logic [15:0] po_data,
  output logic        po_valid,
  output logic        po_sot,
  output logic        po_eol
);

  // --------------------------------------------------------------------------
  // Push side
  // --------------------------------------------------------------------------
  logic ready;
  logic full;
  logic empty_written;
  logic pi_clear_synced;

  mpe_sync u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pi_clear),
    .q     (pi_clear_synced)
  );

  // Reads as full while the port is held and until the pi_clk side has left
  // its clear, so that no beat of a waiting result is discarded there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !clear && !pi_clear_synced;
    end
  end

  assign out_full = full || !ready;

  // A beat is still on its way out until the read side has taken the last
  // word. That word then leaves before any later hold can reach pi_clk.
  assign out_busy = !clear && (out_push || !empty_written);

  // --------------------------------------------------------------------------
  // FIFO, its output register drives the pins
  // --------------------------------------------------------------------------
  logic [18:0] beat;
  logic        empty;

  mpe_async_fifo #(
    .WIDTH (19)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_en    (out_push),
    .write_data  (out_beat),
    .write_full  (full),
    .write_empty (empty_written),
    .read_clk    (pi_clk),
    .read_rst_n  (pi_rst_n),
    .read_clear  (pi_clear),
    .read_en     (1'b1),
    .read_data   (beat),
    .read_empty  (empty)
  );

  assign po_data  = beat[15:0];
  assign po_eol   = beat[16];
  assign po_sot   = beat[17];
  assign po_valid = !empty;

  // --------------------------------------------------------------------------
  // Result sent
  // --------------------------------------------------------------------------
  logic sent_toggle;
  logic sent_synced;
  logic sent_seen;

  always_ff @(posedge pi_clk or negedge pi_rst_n) begin
    if (!pi_rst_n) begin
      sent_toggle <= 1'b0;
    end else if (beat[18]) begin
      sent_toggle <= !sent_toggle;
    end
  end

  mpe_sync u_sent_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sent_toggle),
    .q     (sent_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_seen <= 1'b0;
    end else begin
      sent_seen <= sent_synced;
    end
  end

  assign out_tile_sent = sent_synced != sent_seen;

endmodule
