// ============================================================================
// mpe_reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module mpe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // In test mode the tester drives every reset straight from rst_n
  assign rst_n = test_mode ? test_rst_n : released;

endmodule
