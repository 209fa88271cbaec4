// ============================================================================
// mpe_lane.sv : one lane's minimum, maximum and write-back registers
// ============================================================================

module mpe_lane
  import mpe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       column_enable,
  input  logic       output_enable,

  // Column stage
  input  logic [7:0] top,
  input  logic [7:0] middle,
  input  logic [7:0] bottom,
  output logic [7:0] column_min,
  output logic [7:0] column_max,
  output logic [7:0] column_middle,

  // Neighborhood stage
  input  logic [7:0] left_min,
  input  logic [7:0] left_max,
  input  logic [7:0] left_middle,
  input  logic [7:0] right_min,
  input  logic [7:0] right_max,
  input  logic [7:0] right_middle,
  input  logic       left_out,
  input  logic       right_out,
  input  logic       left_middle_only,
  input  logic       right_middle_only,
  input  logic [1:0] op,
  input  logic       reconstruct,

  // Row carry stage
  input  logic [7:0] update,
  input  logic [7:0] previous,

  // Write-back and change registers
  output logic [7:0] result,
  output logic       changed
);

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    maximum = (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Column stage
  // --------------------------------------------------------------------------
  logic column_clk;

  mpe_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_min    <= '0;
      column_max    <= '0;
      column_middle <= '0;
    end else begin
      column_min    <= minimum(minimum(top, middle), bottom);
      column_max    <= maximum(maximum(top, middle), bottom);
      column_middle <= middle;
    end
  end

  // --------------------------------------------------------------------------
  // Neighborhood stage
  // --------------------------------------------------------------------------
  // A column outside the tile is replaced by the lane's own column.
  logic [7:0] left_min_term;
  logic [7:0] left_max_term;
  logic [7:0] right_min_term;
  logic [7:0] right_max_term;
  logic [7:0] neighborhood_min;
  logic [7:0] neighborhood_max;
  logic [7:0] morphology;

  always_comb begin
    left_min_term  = left_middle_only ? left_middle : left_min;
    left_max_term  = left_middle_only ? left_middle : left_max;
    right_min_term = right_middle_only ? right_middle : right_min;
    right_max_term = right_middle_only ? right_middle : right_max;
    if (left_out) begin
      left_min_term = column_min;
      left_max_term = column_max;
    end
    if (right_out) begin
      right_min_term = column_min;
      right_max_term = column_max;
    end
  end

  assign neighborhood_min = minimum(minimum(left_min_term, column_min), right_min_term);
  assign neighborhood_max = maximum(maximum(left_max_term, column_max), right_max_term);

  always_comb begin
    case (op)
      OP_ERODE:  morphology = neighborhood_min;
      OP_DILATE: morphology = neighborhood_max;
      default:   morphology = neighborhood_max - neighborhood_min;
    endcase
  end

  // --------------------------------------------------------------------------
  // Write-back and change registers
  // --------------------------------------------------------------------------
  logic output_clk;

  mpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      result  <= '0;
      changed <= 1'b0;
    end else begin
      result  <= reconstruct ? update : morphology;
      changed <= (update != previous);
    end
  end

endmodule
