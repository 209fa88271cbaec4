// ============================================================================
// mpe_extractor.sv : source registers, line buffers and row borders
// ============================================================================

module mpe_extractor
  import mpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        reconstruct,
  input  logic                        backward,

  // Buffer read data
  input  logic [WORD_BITS-1:0]        src_data,
  input  logic [WORD_BITS-1:0]        mask_data,

  // Stage 1
  input  logic                        stage1_item,
  input  logic [2:0]                  stage1_logical_word,

  // Stage 2
  input  logic                        stage2_read,
  input  logic                        stage2_mask,
  input  logic                        stage2_shift,
  input  logic                        stage2_line_write,
  input  logic [2:0]                  stage2_position_word,
  input  logic [2:0]                  stage2_previous_word,

  // Stage 3
  input  logic                        stage3_first_row,
  input  logic                        stage3_last_row,

  // Stage 4
  input  logic                        stage4_item,
  input  logic [2:0]                  stage4_logical_word,

  // Updated row, stage 5
  input  logic [WORD_BITS-1:0]        line_update,

  // Columns, stage 3 (lanes 0 to 15, then lane 0 of the next word)
  output logic [(LANES+1)*8-1:0]      column_top,
  output logic [(LANES+1)*8-1:0]      column_middle,
  output logic [(LANES+1)*8-1:0]      column_bottom,

  // Clamp inputs, stage 3
  output logic [WORD_BITS-1:0]        source,
  output logic [WORD_BITS-1:0]        mask,
  output logic [WORD_BITS-1:0]        row_above,
  output logic [7:0]                  above_earlier,

  // Late neighbor, stage 5
  output logic [7:0]                  above_later
);

  localparam int SLOTS = ROW_WORDS;

  // --------------------------------------------------------------------------
  // Source registers
  // --------------------------------------------------------------------------
  // A backward pass takes its words mirrored, so that the lanes see them in
  // processing order.
  function automatic logic [WORD_BITS-1:0] reverse_word(input logic [WORD_BITS-1:0] word);
    for (int i = 0; i < LANES; i++) begin
      reverse_word[8*i +: 8] = word[8*(LANES-1-i) +: 8];
    end
  endfunction

  logic                 source_clk;
  logic                 mask_clk;
  logic                 previous_clk;
  logic [WORD_BITS-1:0] source_q;
  logic [WORD_BITS-1:0] mask_q;
  logic [WORD_BITS-1:0] previous_q;

  mpe_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (stage2_read),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  mpe_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (stage2_mask),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  mpe_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (stage2_shift),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_q <= '0;
    end else begin
      source_q <= backward ? reverse_word(src_data) : src_data;
    end
  end

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else begin
      mask_q <= backward ? reverse_word(mask_data) : mask_data;
    end
  end

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= '0;
    end else begin
      previous_q <= source_q;
    end
  end

  assign source = source_q;
  assign mask   = mask_q;

  // --------------------------------------------------------------------------
  // Line buffer selects and slot enables
  // --------------------------------------------------------------------------
  // In a neighborhood pass line A holds the output row and line B the row
  // above it, read in stage 3; in reconstruction line A holds the updated
  // row processed before, read in stage 2.
  logic [SLOTS-1:0] full_select_q;
  logic [SLOTS-1:0] next_select_q;
  logic [SLOTS-1:0] earlier_select_q;
  logic [SLOTS-1:0] line_a_enable_q;
  logic [SLOTS-1:0] line_b_enable_q;
  logic [2:0]       full_index;
  logic [2:0]       next_index;
  logic [2:0]       earlier_index;
  logic [2:0]       write_index;
  logic             write_a;

  assign full_index    = reconstruct ? stage1_logical_word : stage2_previous_word;
  assign next_index    = reconstruct ? stage4_logical_word + 3'd1 : stage2_position_word;
  assign earlier_index = stage1_logical_word - 3'd1;
  assign write_index   = reconstruct ? stage4_logical_word : stage2_previous_word;
  assign write_a       = reconstruct ? stage4_item : stage2_line_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_select_q    <= '0;
      next_select_q    <= '0;
      earlier_select_q <= '0;
      line_a_enable_q  <= '0;
      line_b_enable_q  <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        full_select_q[j]    <= (full_index == 3'(j));
        next_select_q[j]    <= (next_index == 3'(j));
        earlier_select_q[j] <= (earlier_index == 3'(j));
        line_a_enable_q[j]  <= write_a && (write_index == 3'(j));
        line_b_enable_q[j]  <= !reconstruct && stage2_line_write && (stage2_previous_word == 3'(j));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] line_a [SLOTS];
  logic [WORD_BITS-1:0] line_b [SLOTS];
  logic [WORD_BITS-1:0] line_a_input;
  logic [WORD_BITS-1:0] line_a_full;
  logic [WORD_BITS-1:0] line_b_full;
  logic [7:0]           line_a_next;
  logic [7:0]           line_b_next;
  logic [7:0]           line_a_earlier;

  assign line_a_input = reconstruct ? line_update : previous_q;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic                 slot_a_clk;
    logic                 slot_b_clk;
    logic [WORD_BITS-1:0] line_a_q;
    logic [WORD_BITS-1:0] line_b_q;

    mpe_clock_gate u_line_a_gate (
      .clk         (clk),
      .enable      (line_a_enable_q[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_a_clk)
    );

    mpe_clock_gate u_line_b_gate (
      .clk         (clk),
      .enable      (line_b_enable_q[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_b_clk)
    );

    always_ff @(posedge slot_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_a_q <= '0;
      end else begin
        line_a_q <= line_a_input;
      end
    end

    always_ff @(posedge slot_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_b_q <= '0;
      end else begin
        line_b_q <= line_a_full;
      end
    end

    assign line_a[j] = line_a_q;
    assign line_b[j] = line_b_q;
  end

  // Slot reads, one-hot AND-OR
  always_comb begin
    line_a_full    = '0;
    line_b_full    = '0;
    line_a_next    = '0;
    line_b_next    = '0;
    line_a_earlier = '0;
    for (int j = 0; j < SLOTS; j++) begin
      line_a_full    = line_a_full | (line_a[j] & {WORD_BITS{full_select_q[j]}});
      line_b_full    = line_b_full | (line_b[j] & {WORD_BITS{full_select_q[j]}});
      line_a_next    = line_a_next | (line_a[j][7:0] & {8{next_select_q[j]}});
      line_b_next    = line_b_next | (line_b[j][7:0] & {8{next_select_q[j]}});
      line_a_earlier = line_a_earlier | (line_a[j][WORD_BITS-1 -: 8] & {8{earlier_select_q[j]}});
    end
  end

  // --------------------------------------------------------------------------
  // Row above, read a stage ahead
  // --------------------------------------------------------------------------
  // In a reconstruction row of three word slots the word above is still in
  // the row carry stage when it is read, so it is taken from the lanes.
  logic                 above_clk;
  logic                 above_bypass_q;
  logic [WORD_BITS-1:0] above_q;
  logic [7:0]           above_earlier_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_bypass_q <= 1'b0;
    end else begin
      above_bypass_q <= reconstruct && stage1_item && stage4_item && (stage1_logical_word == stage4_logical_word);
    end
  end

  mpe_clock_gate u_above_gate (
    .clk         (clk),
    .enable      (stage2_mask),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  always_ff @(posedge above_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q         <= '0;
      above_earlier_q <= '0;
    end else begin
      above_q         <= above_bypass_q ? line_update : line_a_full;
      above_earlier_q <= line_a_earlier;
    end
  end

  assign row_above     = above_q;
  assign above_earlier = above_earlier_q;
  assign above_later   = line_a_next;

  // --------------------------------------------------------------------------
  // Columns with row borders
  // --------------------------------------------------------------------------
  // A row outside the tile is replaced by the output row itself, which is
  // already in the element, so one substitution serves minimum and maximum.
  always_comb begin
    column_middle = {line_a_next, line_a_full};
    column_top    = {line_b_next, line_b_full};
    column_bottom = {source_q[7:0], previous_q};
    if (stage3_first_row) begin
      column_top = column_middle;
    end
    if (stage3_last_row) begin
      column_bottom = column_middle;
    end
  end

endmodule
