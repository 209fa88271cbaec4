// ============================================================================
// mpe_core.sv : core logic, clock roots and resets
// ============================================================================

module mpe_core (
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
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------
  logic pi_clk_root;
  logic spi_clk_root;
  logic tap_clk_root;

  // In test mode every domain runs from clk, so that scan shifts through all
  mpe_clock_mux u_pi_clk_mux (
    .functional_clk (pi_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (pi_clk_root)
  );

  mpe_clock_mux u_spi_clk_mux (
    .functional_clk (spi_sclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (spi_clk_root)
  );

  mpe_clock_mux u_tap_clk_mux (
    .functional_clk (tap_tck),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (tap_clk_root)
  );

  assign po_clk = pi_clk_root;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic reg_rst_n;
  logic core_rst_n;
  logic port_rst_n;
  logic pi_rst_n;
  logic core_arst_n;
  logic port_arst_n;
  logic core_reset;
  logic port_reset;
  logic bist_active;
  logic port_hold;
  logic pi_clear;

  // These sources feed synchronizers only, so a short pulse while one hold
  // ends and another starts cannot release any logic. In test mode they are
  // rst_n, so that shifting the control registers never resets a chain.
  assign core_arst_n = test_mode ? rst_n : (rst_n && !core_reset && !bist_active);
  assign port_arst_n = test_mode ? rst_n : (rst_n && !core_reset && !bist_active && !port_reset);

  mpe_reset_sync u_reg_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (reg_rst_n)
  );

  mpe_reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (core_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  mpe_reset_sync u_port_reset (
    .clk        (clk),
    .arst_n     (port_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (port_rst_n)
  );

  mpe_reset_sync u_pi_reset (
    .clk        (pi_clk_root),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (pi_rst_n)
  );

  // Soft holds of the pixel ports. The pi_clk side takes them as a
  // synchronous clear, so that its outputs change only on pi_clk. A hold
  // lasts at least one SPI frame, long enough for both FIFOs to empty.
  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_hold <= 1'b0;
    end else begin
      port_hold <= !test_mode && (core_reset || port_reset || bist_active);
    end
  end

  mpe_sync u_pi_hold_sync (
    .clk   (pi_clk_root),
    .rst_n (pi_rst_n),
    .d     (port_hold),
    .q     (pi_clear)
  );

  // --------------------------------------------------------------------------
  // Pixel ports
  // --------------------------------------------------------------------------
  logic        in_empty;
  logic [18:0] in_beat;
  logic        in_pop;
  logic        in_overflow;
  logic        out_full;
  logic        out_push;
  logic [18:0] out_beat;
  logic        out_tile_sent;
  logic        out_result_lost;
  logic        out_busy;
  logic        in_tile_lost;

  mpe_pixel_in u_pixel_in (
    .scan_en      (scan_en),
    .pi_clk       (pi_clk_root),
    .pi_rst_n     (pi_rst_n),
    .pi_clear     (pi_clear),
    .pi_data      (pi_data),
    .pi_valid     (pi_valid),
    .pi_sot       (pi_sot),
    .pi_eol       (pi_eol),
    .clk          (clk),
    .rst_n        (reg_rst_n),
    .clear        (!port_rst_n),
    .in_empty     (in_empty),
    .in_beat      (in_beat),
    .in_pop       (in_pop),
    .in_overflow  (in_overflow),
    .in_tile_lost (in_tile_lost)
  );

  mpe_pixel_out u_pixel_out (
    .scan_en         (scan_en),
    .clk             (clk),
    .rst_n           (reg_rst_n),
    .clear           (!port_rst_n),
    .out_full        (out_full),
    .out_push        (out_push),
    .out_beat        (out_beat),
    .out_tile_sent   (out_tile_sent),
    .out_result_lost (out_result_lost),
    .out_busy        (out_busy),
    .pi_clk          (pi_clk_root),
    .pi_rst_n        (pi_rst_n),
    .pi_clear        (pi_clear),
    .po_data         (po_data),
    .po_valid        (po_valid),
    .po_sot          (po_sot),
    .po_eol          (po_eol)
  );

  // --------------------------------------------------------------------------
  // Buffers and pass engine
  // --------------------------------------------------------------------------
  logic [7:0]   act_width;
  logic [7:0]   act_height;
  logic [4:0]   act_length;
  logic [255:0] act_steps;

  logic         run_start;
  logic [7:0]   run_width;
  logic [7:0]   run_height;
  logic [4:0]   run_length;
  logic [255:0] run_steps;
  logic         run_done;

  logic         rd_en;
  logic         rd_from_mask;
  logic         mask_rd_en;
  logic [6:0]   rd_row;
  logic [2:0]   rd_word;
  logic [127:0] src_data;
  logic [127:0] mask_data;
  logic [1:0]   wr_en;
  logic [8:0]   wr_addr_even;
  logic [8:0]   wr_addr_odd;
  logic [127:0] wr_data_even;
  logic [127:0] wr_data_odd;

  logic         ev_drop_no_buffer;
  logic         ev_drop_overtake;
  logic         ev_framing;
  logic         ev_excess;
  logic         ev_overflow;
  logic         ev_pass_limit;
  logic         drop_count;
  logic         st_loading;
  logic         load_begins;
  logic         st_running;
  logic         st_draining;
  logic         result_sending;
  logic         st_waiting;
  logic         st_result_waits;
  logic         pass_end;
  logic [15:0]  pass_cycles;
  logic         prog_end;
  logic [11:0]  prog_passes;

  logic [2:0]   bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_value;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic [11:0]  buffer_fail;

  mpe_buffer_switch u_buffer_switch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .in_empty          (in_empty),
    .in_beat           (in_beat),
    .in_pop            (in_pop),
    .in_overflow       (in_overflow),
    .out_full          (out_full),
    .out_push          (out_push),
    .out_beat          (out_beat),
    .act_width         (act_width),
    .act_height        (act_height),
    .act_length        (act_length),
    .act_steps         (act_steps),
    .run_start         (run_start),
    .run_width         (run_width),
    .run_height        (run_height),
    .run_length        (run_length),
    .run_steps         (run_steps),
    .run_done          (run_done),
    .rd_en             (rd_en),
    .rd_from_mask      (rd_from_mask),
    .mask_rd_en        (mask_rd_en),
    .rd_row            (rd_row),
    .rd_word           (rd_word),
    .src_data          (src_data),
    .mask_data         (mask_data),
    .wr_en             (wr_en),
    .wr_addr_even      (wr_addr_even),
    .wr_addr_odd       (wr_addr_odd),
    .wr_data_even      (wr_data_even),
    .wr_data_odd       (wr_data_odd),
    .ev_drop_no_buffer (ev_drop_no_buffer),
    .ev_drop_overtake  (ev_drop_overtake),
    .ev_framing        (ev_framing),
    .ev_excess         (ev_excess),
    .ev_overflow       (ev_overflow),
    .drop_count        (drop_count),
    .st_loading        (st_loading),
    .load_begins       (load_begins),
    .st_running        (st_running),
    .st_draining       (st_draining),
    .st_waiting        (st_waiting),
    .st_result_waits   (st_result_waits),
    .bist_active       (bist_active),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_value        (bist_value),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (buffer_fail)
  );

  // A result counts as draining until its last beat has left the chip
  assign result_sending = st_draining || out_busy;

  mpe_pass_engine u_pass_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run_start     (run_start),
    .run_width     (run_width),
    .run_height    (run_height),
    .run_length    (run_length),
    .run_steps     (run_steps),
    .run_done      (run_done),
    .rd_en         (rd_en),
    .rd_from_mask  (rd_from_mask),
    .mask_rd_en    (mask_rd_en),
    .rd_row        (rd_row),
    .rd_word       (rd_word),
    .src_data      (src_data),
    .mask_data     (mask_data),
    .wr_en         (wr_en),
    .wr_addr_even  (wr_addr_even),
    .wr_addr_odd   (wr_addr_odd),
    .wr_data_even  (wr_data_even),
    .wr_data_odd   (wr_data_odd),
    .pass_end      (pass_end),
    .pass_cycles   (pass_cycles),
    .prog_end      (prog_end),
    .prog_passes   (prog_passes),
    .ev_pass_limit (ev_pass_limit)
  );

  // --------------------------------------------------------------------------
  // Host registers
  // --------------------------------------------------------------------------
  logic        bus_write;
  logic        bus_clock_enable;
  logic [6:0]  bus_address;
  logic [15:0] bus_write_data;
  logic [15:0] bus_read_data;
  logic        ev_bist_abort;

  mpe_spi_target u_spi_target (
    .clk              (clk),
    .rst_n            (reg_rst_n),
    .pin_rst_n        (rst_n),
    .test_mode        (test_mode),
    .spi_sclk         (spi_clk_root),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .bus_write        (bus_write),
    .bus_clock_enable (bus_clock_enable),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_read_data    (bus_read_data)
  );

  mpe_regfile u_regfile (
    .clk               (clk),
    .rst_n             (reg_rst_n),
    .scan_en           (scan_en),
    .bus_write         (bus_write),
    .bus_clock_enable  (bus_clock_enable),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_read_data     (bus_read_data),
    .act_width         (act_width),
    .act_height        (act_height),
    .act_length        (act_length),
    .act_steps         (act_steps),
    .core_reset        (core_reset),
    .port_reset        (port_reset),
    .st_loading        (st_loading),
    .st_running        (st_running),
    .st_draining       (result_sending),
    .st_bist           (bist_active),
    .st_waiting        (st_waiting),
    .st_result_waits   (st_result_waits),
    .ev_tile_done      (out_tile_sent),
    .ev_drop_no_buffer (ev_drop_no_buffer),
    .ev_drop_overtake  (ev_drop_overtake),
    .ev_framing        (ev_framing),
    .ev_excess         (ev_excess),
    .ev_bist_abort     (ev_bist_abort),
    .ev_overflow       (ev_overflow),
    .ev_pass_limit     (ev_pass_limit),
    .drop_count        (drop_count),
    .pass_end          (pass_end),
    .pass_cycles       (pass_cycles),
    .prog_end          (prog_end),
    .prog_passes       (prog_passes),
    .irq               (irq)
  );

  // --------------------------------------------------------------------------
  // Test access and memory BIST
  // --------------------------------------------------------------------------
  logic        bist_start_toggle;
  logic [11:0] bist_fail_bits;
  logic        tile_busy;
  logic        port_lost;

  // A start drops the work that the core holds, including a load that begins
  // in the same cycle. What the ports lose is judged where the hold meets them.
  assign tile_busy = st_loading || load_begins || st_running || st_draining || st_waiting ||
                     st_result_waits;
  assign port_lost = in_tile_lost || out_result_lost;

  mpe_tap u_tap (
    .tap_tck           (tap_clk_root),
    .tap_trst_n        (tap_trst_n),
    .pin_rst_n         (rst_n),
    .test_mode         (test_mode),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_bits    (bist_fail_bits)
  );

  mpe_bist u_bist (
    .clk          (clk),
    .rst_n        (reg_rst_n),
    .start_toggle (bist_start_toggle),
    .tile_busy    (tile_busy),
    .port_lost    (port_lost),
    .ev_abort     (ev_bist_abort),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .buffer_fail  (buffer_fail),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_bits    (bist_fail_bits)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched by the flow, which also connects scan_in and scan_out
  assign scan_out = '0;

endmodule
