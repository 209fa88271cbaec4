// ============================================================================
// mpe_pass_engine.sv : processing datapath and its tile-level clock gate
// ============================================================================

module mpe_pass_engine
  import mpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Program start and end
  input  logic                  run_start,
  input  logic [7:0]            run_width,
  input  logic [7:0]            run_height,
  input  logic [4:0]            run_length,
  input  logic [16*STEPS-1:0]   run_steps,
  output logic                  run_done,

  // Buffer reads
  output logic                  rd_en,
  output logic                  rd_from_mask,
  output logic                  mask_rd_en,
  output logic [6:0]            rd_row,
  output logic [2:0]            rd_word,
  input  logic [WORD_BITS-1:0]  src_data,
  input  logic [WORD_BITS-1:0]  mask_data,

  // Marker writes
  output logic [1:0]            wr_en,
  output logic [8:0]            wr_addr_even,
  output logic [8:0]            wr_addr_odd,
  output logic [WORD_BITS-1:0]  wr_data_even,
  output logic [WORD_BITS-1:0]  wr_data_odd,

  // Pass and program results
  output logic                  pass_end,
  output logic [15:0]           pass_cycles,
  output logic                  prog_end,
  output logic [11:0]           prog_passes,
  output logic                  ev_pass_limit
);

  // --------------------------------------------------------------------------
  // Tile-level clock gate
  // --------------------------------------------------------------------------
  logic engine_clk;
  logic engine_enable_q;
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable_q <= 1'b0;
    end else begin
      engine_enable_q <= run_start || active;
    end
  end

  mpe_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable_q),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic       pass_setup;
  logic       pass_reconstruct;
  logic [1:0] pass_op;
  logic       pass_hexagonal;
  logic       pass_backward;
  logic [2:0] pass_last_word;
  logic [3:0] pass_last_lane;
  logic [3:0] pass_source_age;
  logic       stage1_item;
  logic [2:0] stage1_logical_word;
  logic       stage2_read;
  logic       stage2_mask;
  logic       stage2_shift;
  logic       stage2_line_write;
  logic [2:0] stage2_position_word;
  logic [2:0] stage2_previous_word;
  logic       stage2_item;
  logic [2:0] stage2_word;
  logic       stage2_row_odd;
  logic       stage2_first_row;
  logic       stage2_first_word;
  logic       stage3_item;
  logic [6:0] stage3_row;
  logic [2:0] stage3_word;
  logic       stage3_first_row;
  logic       stage3_last_row;
  logic       stage3_direct;
  logic       stage3_final;
  logic       stage4_item;
  logic [6:0] stage4_row;
  logic [2:0] stage4_word;
  logic [2:0] stage4_logical_word;
  logic       stage4_first_word;
  logic       stage4_last_word;
  logic       stage4_final;
  logic       stage5_item;
  logic       stage5_row_odd;
  logic       stage5_first_row;
  logic       stage5_last_word;
  logic       stage6_item;
  logic [2:0] stage6_word;
  logic       word_changed;
  logic       final_written;

  mpe_sequencer u_sequencer (
    .clk                  (clk),
    .engine_clk           (engine_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .run_start            (run_start),
    .run_width            (run_width),
    .run_height           (run_height),
    .run_length           (run_length),
    .run_steps            (run_steps),
    .run_done             (run_done),
    .active               (active),
    .rd_en                (rd_en),
    .rd_from_mask         (rd_from_mask),
    .mask_rd_en           (mask_rd_en),
    .rd_row               (rd_row),
    .rd_word              (rd_word),
    .pass_setup           (pass_setup),
    .pass_reconstruct     (pass_reconstruct),
    .pass_op              (pass_op),
    .pass_hexagonal       (pass_hexagonal),
    .pass_backward        (pass_backward),
    .pass_last_word       (pass_last_word),
    .pass_last_lane       (pass_last_lane),
    .pass_source_age      (pass_source_age),
    .stage1_item          (stage1_item),
    .stage1_logical_word  (stage1_logical_word),
    .stage2_read          (stage2_read),
    .stage2_mask          (stage2_mask),
    .stage2_shift         (stage2_shift),
    .stage2_line_write    (stage2_line_write),
    .stage2_position_word (stage2_position_word),
    .stage2_previous_word (stage2_previous_word),
    .stage2_item          (stage2_item),
    .stage2_word          (stage2_word),
    .stage2_row_odd       (stage2_row_odd),
    .stage2_first_row     (stage2_first_row),
    .stage2_first_word    (stage2_first_word),
    .stage3_item          (stage3_item),
    .stage3_row           (stage3_row),
    .stage3_word          (stage3_word),
    .stage3_first_row     (stage3_first_row),
    .stage3_last_row      (stage3_last_row),
    .stage3_direct        (stage3_direct),
    .stage3_final         (stage3_final),
    .stage4_item          (stage4_item),
    .stage4_row           (stage4_row),
    .stage4_word          (stage4_word),
    .stage4_logical_word  (stage4_logical_word),
    .stage4_first_word    (stage4_first_word),
    .stage4_last_word     (stage4_last_word),
    .stage4_final         (stage4_final),
    .stage5_item          (stage5_item),
    .stage5_row_odd       (stage5_row_odd),
    .stage5_first_row     (stage5_first_row),
    .stage5_last_word     (stage5_last_word),
    .stage6_item          (stage6_item),
    .stage6_word          (stage6_word),
    .word_changed         (word_changed),
    .final_written        (final_written),
    .pass_end             (pass_end),
    .pass_cycles          (pass_cycles),
    .prog_end             (prog_end),
    .prog_passes          (prog_passes),
    .ev_pass_limit        (ev_pass_limit)
  );

  // --------------------------------------------------------------------------
  // Extractor
  // --------------------------------------------------------------------------
  logic [(LANES+1)*8-1:0] column_top;
  logic [(LANES+1)*8-1:0] column_middle;
  logic [(LANES+1)*8-1:0] column_bottom;
  logic [WORD_BITS-1:0]   source;
  logic [WORD_BITS-1:0]   mask;
  logic [WORD_BITS-1:0]   row_above;
  logic [7:0]             above_earlier;
  logic [7:0]             above_later;
  logic [WORD_BITS-1:0]   line_update;

  mpe_extractor u_extractor (
    .clk                  (engine_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .reconstruct          (pass_reconstruct),
    .backward             (pass_backward),
    .src_data             (src_data),
    .mask_data            (mask_data),
    .stage1_item          (stage1_item),
    .stage1_logical_word  (stage1_logical_word),
    .stage2_read          (stage2_read),
    .stage2_mask          (stage2_mask),
    .stage2_shift         (stage2_shift),
    .stage2_line_write    (stage2_line_write),
    .stage2_position_word (stage2_position_word),
    .stage2_previous_word (stage2_previous_word),
    .stage3_first_row     (stage3_first_row),
    .stage3_last_row      (stage3_last_row),
    .stage4_item          (stage4_item),
    .stage4_logical_word  (stage4_logical_word),
    .line_update          (line_update),
    .column_top           (column_top),
    .column_middle        (column_middle),
    .column_bottom        (column_bottom),
    .source               (source),
    .mask                 (mask),
    .row_above            (row_above),
    .above_earlier        (above_earlier),
    .above_later          (above_later)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] result_now;
  logic [WORD_BITS-1:0] result;

  mpe_lane_array u_lane_array (
    .clk               (engine_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reconstruct       (pass_reconstruct),
    .op                (pass_op),
    .hexagonal         (pass_hexagonal),
    .backward          (pass_backward),
    .last_word         (pass_last_word),
    .last_lane         (pass_last_lane),
    .stage2_item       (stage2_item),
    .stage2_word       (stage2_word),
    .stage2_row_odd    (stage2_row_odd),
    .stage2_first_row  (stage2_first_row),
    .stage2_first_word (stage2_first_word),
    .stage3_item       (stage3_item),
    .stage3_word       (stage3_word),
    .stage4_item       (stage4_item),
    .stage4_word       (stage4_word),
    .stage4_row_odd    (stage4_row[0]),
    .stage4_first_word (stage4_first_word),
    .stage4_last_word  (stage4_last_word),
    .stage5_item       (stage5_item),
    .stage5_row_odd    (stage5_row_odd),
    .stage5_first_row  (stage5_first_row),
    .stage5_last_word  (stage5_last_word),
    .stage6_item       (stage6_item),
    .stage6_word       (stage6_word),
    .column_top        (column_top),
    .column_middle     (column_middle),
    .column_bottom     (column_bottom),
    .source            (source),
    .mask              (mask),
    .row_above         (row_above),
    .above_earlier     (above_earlier),
    .above_later       (above_later),
    .line_update       (line_update),
    .result_now        (result_now),
    .result            (result),
    .word_changed      (word_changed)
  );

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  // A neighborhood result is formed in stage 4 and a reconstruction result in
  // stage 5, so the write-back follows the item from the stage before.
  logic       item;
  logic [6:0] item_row;
  logic [2:0] item_word;
  logic       item_direct;
  logic       item_final;

  assign item        = pass_reconstruct ? stage4_item : stage3_item;
  assign item_row    = pass_reconstruct ? stage4_row : stage3_row;
  assign item_word   = pass_reconstruct ? stage4_word : stage3_word;
  assign item_direct = !pass_reconstruct && stage3_direct;
  assign item_final  = pass_reconstruct ? stage4_final : stage3_final;

  mpe_writeback u_writeback (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_setup    (pass_setup),
    .source_age    (pass_source_age),
    .item          (item),
    .item_row      (item_row),
    .item_word     (item_word),
    .item_direct   (item_direct),
    .item_final    (item_final),
    .result_now    (result_now),
    .result        (result),
    .wr_en         (wr_en),
    .wr_addr_even  (wr_addr_even),
    .wr_addr_odd   (wr_addr_odd),
    .wr_data_even  (wr_data_even),
    .wr_data_odd   (wr_data_odd),
    .final_written (final_written)
  );

endmodule
