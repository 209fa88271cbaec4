// ============================================================================
// mpe_stuck_cell.sv : stuck cell in one SRAM macro model
// ============================================================================

`timescale 1ns/1ps

module mpe_stuck_cell (
  input logic clk
);

  int macro;
  int stuck_macro;
  int stuck_address;
  int stuck_bit;
  int stuck_value;

  // First decimal digit after text in path, or -1
  function automatic int digit_after(string path, string text);
    for (int i = 0; i + text.len() < path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text && path[i + text.len()] inside {["0":"9"]})
        return int'(path[i + text.len()] - "0");
    return -1;
  endfunction

  // Macro number 4 x buffer + macro, as the BIST_STATUS fail bits count
  // them. The path reads the same in the RTL and in a flattened netlist,
  // where the macro keeps its whole name as one escaped identifier.
  initial begin
    string path;
    int    buffer;
    int    half;
    path   = $sformatf("%m");
    buffer = digit_after(path, "g_buffer[");
    half   = digit_after(path, "g_macro[");
    macro  = (buffer < 0 || half < 0) ? -2 : 4 * buffer + half;
    if (!$value$plusargs("stuck_macro=%d", stuck_macro)) stuck_macro = -1;
    if (!$value$plusargs("stuck_address=%d", stuck_address)) stuck_address = 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
    if (macro == stuck_macro)
      $display("stuck cell: macro %0d address %0d bit %0d at %0d, %m", macro, stuck_address,
               stuck_bit, stuck_value);
  end

  // The cell is set back after every clock edge that may have written it,
  // so the next read finds the stuck value. A write-through read returns
  // the written data instead, as the macro's own output path does.
  always @(negedge clk)
    if (macro == stuck_macro)
      i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = 1'(stuck_value);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist mpe_stuck_cell u_stuck_cell (.clk(A_BIST_CLK));
