// ============================================================================
// mpe_select_copy.sv : one register copy of a select
// ============================================================================
// Synthesis keeps the hierarchy, so each instance stays a register of its
// own, which placement puts beside its loads; equal registers in one module
// would be merged into one.

module mpe_select_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= next;
    end
  end

endmodule
