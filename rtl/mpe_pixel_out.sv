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
  output logic        out_result_lost,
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

  // Draining until the read side has taken the last word
  assign out_busy = !clear && (out_push || !empty_written);

  // --------------------------------------------------------------------------
  // FIFO, its output register drives the pins
  // --------------------------------------------------------------------------
  logic [18:0] beat;
  logic        empty;
  logic        discard;

  mpe_async_fifo #(
    .WIDTH (19)
  ) u_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk),
    .write_rst_n  (rst_n),
    .write_en     (out_push),
    .write_data   (out_beat),
    .write_full   (full),
    .write_empty  (empty_written),
    .read_clk     (pi_clk),
    .read_rst_n   (pi_rst_n),
    .read_clear   (pi_clear),
    .read_en      (1'b1),
    .read_data    (beat),
    .read_empty   (empty),
    .read_discard (discard),
    .read_head    ()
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

  // --------------------------------------------------------------------------
  // Result cut by a port hold
  // --------------------------------------------------------------------------
  // The hold reaches the pins last, so a cut is judged here: the clear finds a
  // beat on the pins that is not a result's last, or discards a queued word.
  // The flag holds until the clear ends.
  logic cut;
  logic cut_synced;
  logic cut_seen;

  always_ff @(posedge pi_clk or negedge pi_rst_n) begin
    if (!pi_rst_n) begin
      cut <= 1'b0;
    end else begin
      cut <= pi_clear && (cut || discard || (!empty && !beat[18]));
    end
  end

  mpe_sync u_cut_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cut),
    .q     (cut_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_seen <= 1'b0;
    end else begin
      cut_seen <= cut_synced;
    end
  end

  assign out_result_lost = cut_synced && !cut_seen;

endmodule
