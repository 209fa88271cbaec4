// ============================================================================
// mpe_lane_array.sv : sixteen lanes, clamp network and change detection
// ============================================================================

module mpe_lane_array
  import mpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Pass parameters
  input  logic                      reconstruct,
  input  logic [1:0]                op,
  input  logic                      hexagonal,
  input  logic                      backward,
  input  logic [2:0]                last_word,
  input  logic [3:0]                last_lane,

  // Stage 2
  input  logic                      stage2_item,
  input  logic [2:0]                stage2_word,
  input  logic                      stage2_row_odd,
  input  logic                      stage2_first_row,
  input  logic                      stage2_first_word,

  // Stage 3
  input  logic                      stage3_item,
  input  logic [2:0]                stage3_word,

  // Stage 4
  input  logic                      stage4_item,
  input  logic [2:0]                stage4_word,
  input  logic                      stage4_row_odd,
  input  logic                      stage4_first_word,
  input  logic                      stage4_last_word,

  // Stage 5
  input  logic                      stage5_item,
  input  logic                      stage5_row_odd,
  input  logic                      stage5_first_row,
  input  logic                      stage5_last_word,

  // Stage 6
  input  logic                      stage6_item,
  input  logic [2:0]                stage6_word,

  // From the extractor
  input  logic [(LANES+1)*8-1:0]    column_top,
  input  logic [(LANES+1)*8-1:0]    column_middle,
  input  logic [(LANES+1)*8-1:0]    column_bottom,
  input  logic [WORD_BITS-1:0]      source,
  input  logic [WORD_BITS-1:0]      mask,
  input  logic [WORD_BITS-1:0]      row_above,
  input  logic [7:0]                above_earlier,
  input  logic [7:0]                above_later,

  // Results
  output logic [WORD_BITS-1:0]      line_update,
  output logic [WORD_BITS-1:0]      result_now,
  output logic [WORD_BITS-1:0]      result,
  output logic                      word_changed
);

  localparam int LAST = LANES - 1;

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    maximum = (a > b) ? a : b;
  endfunction

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  // Lanes of a word inside the tile, in buffer order
  function automatic logic [LANES-1:0] tile_lanes(input logic [2:0] word);
    for (int i = 0; i < LANES; i++) begin
      tile_lanes[i] = (word != last_word) || (i <= last_lane);
    end
  endfunction

  function automatic logic [LANES-1:0] reverse_lanes(input logic [LANES-1:0] lanes);
    for (int i = 0; i < LANES; i++) begin
      reverse_lanes[i] = lanes[LAST-i];
    end
  endfunction

  // Lanes in processing order, mirrored in a backward pass
  function automatic logic [LANES-1:0] processing_lanes(input logic [LANES-1:0] lanes);
    processing_lanes = backward ? reverse_lanes(lanes) : lanes;
  endfunction

  function automatic logic [WORD_BITS-1:0] reverse_word(input logic [WORD_BITS-1:0] word);
    for (int i = 0; i < LANES; i++) begin
      reverse_word[8*i +: 8] = word[8*(LAST-i) +: 8];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Gate enables
  // --------------------------------------------------------------------------
  logic [LANES-1:0] column_enable_q;
  logic [LANES-1:0] output_enable_q;
  logic             edge_enable_q;
  logic             reconstruct_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_enable_q      <= '0;
      output_enable_q      <= '0;
      edge_enable_q        <= 1'b0;
      reconstruct_enable_q <= 1'b0;
    end else begin
      column_enable_q      <= (!reconstruct && stage2_item) ? tile_lanes(stage2_word) : '0;
      edge_enable_q        <= !reconstruct && stage2_item;
      reconstruct_enable_q <= reconstruct && (stage2_item || stage3_item || stage4_item);
      if (reconstruct) begin
        output_enable_q <= stage4_item ? processing_lanes(tile_lanes(stage4_word)) : '0;
      end else begin
        output_enable_q <= stage3_item ? tile_lanes(stage3_word) : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [7:0]           lane_min    [LANES];
  logic [7:0]           lane_max    [LANES];
  logic [7:0]           lane_middle [LANES];
  logic [7:0]           before_min;
  logic [7:0]           before_max;
  logic [7:0]           before_middle;
  logic [7:0]           after_min;
  logic [7:0]           after_max;
  logic [7:0]           after_middle;
  logic [LANES-1:0]     changed;
  logic [WORD_BITS-1:0] previous;
  logic [WORD_BITS-1:0] update;
  logic [WORD_BITS-1:0] lane_result;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic       left_out;
    logic       right_out;
    logic [7:0] left_min;
    logic [7:0] left_max;
    logic [7:0] left_middle;
    logic [7:0] right_min;
    logic [7:0] right_max;
    logic [7:0] right_middle;

    assign left_out  = (i == 0) && stage4_first_word;
    assign right_out = stage4_last_word && (last_lane == i);

    // The first lane's left neighbor is the last lane of the word before,
    // and the last lane's right neighbor the first lane of the word after.
    if (i == 0) begin : g_first
      assign left_min    = before_min;
      assign left_max    = before_max;
      assign left_middle = before_middle;
    end else begin : g_left
      assign left_min    = lane_min[i-1];
      assign left_max    = lane_max[i-1];
      assign left_middle = lane_middle[i-1];
    end

    if (i == LAST) begin : g_last
      assign right_min    = after_min;
      assign right_max    = after_max;
      assign right_middle = after_middle;
    end else begin : g_right
      assign right_min    = lane_min[i+1];
      assign right_max    = lane_max[i+1];
      assign right_middle = lane_middle[i+1];
    end

    mpe_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .column_enable     (column_enable_q[i]),
      .output_enable     (output_enable_q[i]),
      .top               (column_top[8*i +: 8]),
      .middle            (column_middle[8*i +: 8]),
      .bottom            (column_bottom[8*i +: 8]),
      .column_min        (lane_min[i]),
      .column_max        (lane_max[i]),
      .column_middle     (lane_middle[i]),
      .left_min          (left_min),
      .left_max          (left_max),
      .left_middle       (left_middle),
      .right_min         (right_min),
      .right_max         (right_max),
      .right_middle      (right_middle),
      .left_out          (left_out),
      .right_out         (right_out),
      .left_middle_only  (hexagonal && stage4_row_odd),
      .right_middle_only (hexagonal && !stage4_row_odd),
      .op                (op),
      .reconstruct       (reconstruct),
      .update            (update[8*i +: 8]),
      .previous          (previous[8*i +: 8]),
      .result            (lane_result[8*i +: 8]),
      .changed           (changed[i])
    );
  end

  // --------------------------------------------------------------------------
  // Edge columns
  // --------------------------------------------------------------------------
  // The column before the word is the last lane's column of the previous
  // item, taken as the lanes move on; the column after it is the first
  // column of the next word.
  logic edge_clk;

  mpe_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_enable_q),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      before_min    <= '0;
      before_max    <= '0;
      before_middle <= '0;
      after_min     <= '0;
      after_max     <= '0;
      after_middle  <= '0;
    end else begin
      before_min    <= lane_min[LAST];
      before_max    <= lane_max[LAST];
      before_middle <= lane_middle[LAST];
      after_min     <= minimum(minimum(column_top[8*LANES +: 8], column_middle[8*LANES +: 8]), column_bottom[8*LANES +: 8]);
      after_max     <= maximum(maximum(column_top[8*LANES +: 8], column_middle[8*LANES +: 8]), column_bottom[8*LANES +: 8]);
      after_middle  <= column_middle[8*LANES +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Clamp terms
  // --------------------------------------------------------------------------
  // Lanes and neighbors are in processing order here, mirrored in a
  // backward pass. A lane outside the tile gets floor 0 whatever its
  // registers hold; its ceiling does not matter, because such lanes come
  // first in a backward row, where the carry is 0, or last in a forward row,
  // where the carry is dropped. The masks are registered a stage ahead to
  // keep the control fanout off the row-above path.
  logic [LANES-1:0]     in_tile;
  logic [LANES-1:0]     earlier_in_tile;
  logic [LANES-1:0]     later_in_tile;
  logic                 above;
  logic                 use_earlier;
  logic                 use_later;
  logic [LANES-1:0]     own_mask_q;
  logic [LANES-1:0]     earlier_mask_q;
  logic [LANES-1:0]     above_mask_q;
  logic [LANES-1:0]     later_mask_q;

  assign in_tile     = processing_lanes(tile_lanes(stage2_word));
  assign above       = !stage2_first_row;
  assign use_earlier = !hexagonal || (stage2_row_odd == backward);
  assign use_later   = !hexagonal || (stage2_row_odd != backward);

  // The last lane's neighbor after it is handled late, in stage 5
  assign earlier_in_tile = {in_tile[LANES-2:0], !stage2_first_word};
  assign later_in_tile   = {1'b0, in_tile[LANES-1:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_mask_q     <= '0;
      earlier_mask_q <= '0;
      above_mask_q   <= '0;
      later_mask_q   <= '0;
    end else begin
      own_mask_q     <= in_tile;
      above_mask_q   <= in_tile & {LANES{above}};
      earlier_mask_q <= in_tile & earlier_in_tile & {LANES{above && use_earlier}};
      later_mask_q   <= in_tile & later_in_tile & {LANES{above && use_later}};
    end
  end

  // Stage 3, with source and mask already in processing order
  logic [WORD_BITS-1:0] own_term;
  logic [WORD_BITS-1:0] earlier_term;
  logic [WORD_BITS-1:0] above_term;
  logic [WORD_BITS-1:0] later_term;

  for (genvar j = 0; j < LANES; j++) begin : g_clamp
    logic [7:0] earlier_pixel;
    logic [7:0] later_pixel;

    if (j == 0) begin : g_first
      assign earlier_pixel = above_earlier;
    end else begin : g_previous
      assign earlier_pixel = row_above[8*(j-1) +: 8];
    end

    if (j == LAST) begin : g_last
      assign later_pixel = '0;
    end else begin : g_next
      assign later_pixel = row_above[8*(j+1) +: 8];
    end

    assign own_term[8*j +: 8]     = source[8*j +: 8] & {8{own_mask_q[j]}};
    assign earlier_term[8*j +: 8] = earlier_pixel & {8{earlier_mask_q[j]}};
    assign above_term[8*j +: 8]   = row_above[8*j +: 8] & {8{above_mask_q[j]}};
    assign later_term[8*j +: 8]   = later_pixel & {8{later_mask_q[j]}};
  end

  // --------------------------------------------------------------------------
  // Clamp network and row carry
  // --------------------------------------------------------------------------
  logic [7:0] late_floor;
  logic       late_used;

  assign late_used  = !stage5_first_row && !stage5_last_word && (!hexagonal || (stage5_row_odd != backward));
  assign late_floor = above_later & {8{late_used}};

  mpe_clamp_prefix u_clamp_prefix (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (reconstruct_enable_q),
    .own            (own_term),
    .earlier        (earlier_term),
    .above          (above_term),
    .later          (later_term),
    .ceiling        (mask),
    .previous       (source),
    .late_floor     (late_floor),
    .carry_continue (stage5_item && !stage5_last_word),
    .update         (update),
    .previous_out   (previous)
  );

  // A reconstruction result stays in processing order in the lanes'
  // registers and is mirrored after them, off the row carry path.
  assign line_update = update;
  assign result_now  = backward ? reverse_word(update) : update;
  assign result      = (reconstruct && backward) ? reverse_word(lane_result) : lane_result;

  // --------------------------------------------------------------------------
  // Change detection, stage 6
  // --------------------------------------------------------------------------
  // Change registers of lanes outside the tile are closed and hold old
  // values, so they are masked here.
  assign word_changed = reconstruct && stage6_item && |(changed & processing_lanes(tile_lanes(stage6_word)));

endmodule
