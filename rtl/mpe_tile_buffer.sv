// ============================================================================
// mpe_tile_buffer.sv : four macros, read capture and BIST compare
// ============================================================================

module mpe_tile_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_active,
  input  logic         open_next,

  input  logic         even_read,
  input  logic         even_write,
  input  logic [8:0]   even_addr,
  input  logic [127:0] even_write_data,
  input  logic         odd_read,
  input  logic         odd_write,
  input  logic [8:0]   odd_addr,
  input  logic [127:0] odd_write_data,
  output logic [127:0] read_data,

  // {bank, word} of the beat for the low and the high macro, each from a
  // register of its own beside that macro pair
  input  logic [2:0]   drain_select_low,
  input  logic [2:0]   drain_select_high,
  output logic [15:0]  drain_low,
  output logic [15:0]  drain_high,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  // Macro order: even low, even high, odd low, odd high
  localparam int MACROS = 4;

  logic              group_open;
  logic              group_clk;
  logic [MACROS-1:0] macro_read;
  logic [MACROS-1:0] macro_write;
  logic [8:0]        macro_addr       [MACROS];
  logic [63:0]       macro_write_data [MACROS];
  logic [63:0]       macro_read_data  [MACROS];
  logic [MACROS-1:0] capture_enable;
  logic [MACROS-1:0] capture_clk;
  logic [63:0]       capture          [MACROS];
  logic              bist_read;
  logic              bist_read_issued;
  logic              bist_read_captured;
  logic              bank_issued;
  logic              bank_captured_low;
  logic              bank_captured_high;
  logic [63:0]       drain_low_word;
  logic [63:0]       drain_high_word;

  // --------------------------------------------------------------------------
  // Group clock gate
  // --------------------------------------------------------------------------
  // BIST forces the gate open because its accesses do not change the
  // buffer's state. The gate is also open during reset, so that a run cut by
  // rst_n lets the macros see A_BIST_EN fall in a cycle without an access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b1;
    end else begin
      group_open <= open_next | bist_active;
    end
  end

  mpe_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_open),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  assign macro_read  = {odd_read, odd_read, even_read, even_read};
  assign macro_write = {odd_write, odd_write, even_write, even_write};

  assign macro_addr[0] = even_addr;
  assign macro_addr[1] = even_addr;
  assign macro_addr[2] = odd_addr;
  assign macro_addr[3] = odd_addr;

  assign macro_write_data[0] = even_write_data[63:0];
  assign macro_write_data[1] = even_write_data[127:64];
  assign macro_write_data[2] = odd_write_data[63:0];
  assign macro_write_data[3] = odd_write_data[127:64];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mpe_sram_512x64 u_sram (
      .clk        (group_clk),
      .rst_n      (rst_n),
      .read       (macro_read[m]),
      .write      (macro_write[m]),
      .addr       (macro_addr[m]),
      .write_data (macro_write_data[m]),
      .read_data  (macro_read_data[m]),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_data  ({64{bist_value}})
    );
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // DOUT settles late in the cycle after the read, so each macro's capture
  // flops take it directly on their own gated clock, with no select in front.
  assign bist_read = bist_en & bist_men & bist_ren;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= macro_read | {MACROS{bist_read}};
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    mpe_clock_gate u_capture_gate (
      .clk         (group_clk),
      .enable      (capture_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[m])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= macro_read_data[m];
      end
    end

    assign capture[m] = captured;
  end

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------
  // The low half of the read word comes from the west block and the high half
  // from the east block, so each half selects its bank from a register copy
  // of its own beside its macros.
  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_issued <= 1'b0;
    end else begin
      bank_issued <= odd_read;
    end
  end

  mpe_select_copy #(.WIDTH(1)) u_bank_low (
    .clk   (group_clk),
    .rst_n (rst_n),
    .next  (bank_issued),
    .value (bank_captured_low)
  );

  mpe_select_copy #(.WIDTH(1)) u_bank_high (
    .clk   (group_clk),
    .rst_n (rst_n),
    .next  (bank_issued),
    .value (bank_captured_high)
  );

  assign read_data = {bank_captured_high ? capture[3] : capture[1],
                      bank_captured_low  ? capture[2] : capture[0]};

  // Drain beat: beats 0 to 3 of a word lie in its low macro, 4 to 7 in its
  // high one, and each half is selected where its macros are
  assign drain_low_word  = drain_select_low[2]  ? capture[2] : capture[0];
  assign drain_high_word = drain_select_high[2] ? capture[3] : capture[1];
  assign drain_low  = drain_low_word[16*drain_select_low[1:0] +: 16];
  assign drain_high = drain_high_word[16*drain_select_high[1:0] +: 16];

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_issued   <= 1'b0;
      bist_read_captured <= 1'b0;
    end else begin
      bist_read_issued   <= bist_read;
      bist_read_captured <= bist_read_issued;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[m] <= 1'b0;
      end else if (bist_clear) begin
        bist_fail[m] <= 1'b0;
      end else if (bist_check && bist_read_captured && (capture[m] != {64{bist_expect}})) begin
        bist_fail[m] <= 1'b1;
      end
    end
  end

endmodule
