// ============================================================================
// mpe_sram_512x64.sv : 512 x 64 single-port macro with BIST port
// ============================================================================

module mpe_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_data
);

  logic access;
  logic bist_access;

  assign access      = read | write;
  assign bist_access = bist_men & bist_en;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  // A_DLY is tied high as the macro datasheet recommends. Both bit masks are
  // tied high because every access writes whole words.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A read and a write in one cycle would be a write-through, which the
  // bank schedule never intends.
  a_one_access : assert property (@(posedge clk) !(read && write));

  a_bist_port_only : assert property (@(posedge clk) !(bist_en && access));

  // The datasheet forbids any access in the cycle before and after a change
  // of A_BIST_EN. A chip reset cuts a run without that guard, and the macro
  // contents are lost then anyway.
  a_bist_switch_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en == $past(bist_en)) || !(access || $past(access) || bist_access || $past(bist_access)));

endmodule
