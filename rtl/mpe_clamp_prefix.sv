// ============================================================================
// mpe_clamp_prefix.sv : clamp prefix network and row carry
// ============================================================================

module mpe_clamp_prefix
  import mpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  // Stage 3: clamp terms a lane, in processing order, with neighbors
  // outside the tile already cleared
  input  logic [WORD_BITS-1:0]  own,
  input  logic [WORD_BITS-1:0]  earlier,
  input  logic [WORD_BITS-1:0]  above,
  input  logic [WORD_BITS-1:0]  later,
  input  logic [WORD_BITS-1:0]  ceiling,
  input  logic [WORD_BITS-1:0]  previous,

  // Stage 5
  input  logic [7:0]            late_floor,
  input  logic                  carry_continue,
  output logic [WORD_BITS-1:0]  update,
  output logic [WORD_BITS-1:0]  previous_out
);

  localparam int LEVELS = $clog2(LANES);
  localparam int LAST   = LANES - 1;

  typedef struct packed {
    logic [LANES-1:0][7:0] floor_value;
    logic [LANES-1:0][7:0] ceiling;
  } clamps_t;

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    maximum = (a > b) ? a : b;
  endfunction

  // One level of a Sklansky prefix. The clamp of a lower lane is applied
  // first: (f1, c1) then (f2, c2) gives (max(f1, f2), min(c2, max(f2, c1))).
  function automatic clamps_t prefix_level(input clamps_t clamps, input int level);
    int partner;
    prefix_level = clamps;
    for (int j = 0; j < LANES; j++) begin
      if (((j >> (level - 1)) & 1) == 1) begin
        partner = ((j >> level) << level) + (1 << (level - 1)) - 1;
        prefix_level.floor_value[j] = maximum(clamps.floor_value[partner], clamps.floor_value[j]);
        prefix_level.ceiling[j]     = minimum(clamps.ceiling[j], maximum(clamps.floor_value[j], clamps.ceiling[partner]));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stage 3: lane clamps and first level
  // --------------------------------------------------------------------------
  // A lane's floor is the maximum of its own pixel and its neighbors in the
  // row processed before.
  clamps_t lane_clamps;
  clamps_t first;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_clamps.floor_value[j] = maximum(maximum(own[8*j +: 8], earlier[8*j +: 8]), maximum(above[8*j +: 8], later[8*j +: 8]));
      lane_clamps.ceiling[j]     = ceiling[8*j +: 8];
    end
  end

  assign first = prefix_level(lane_clamps, 1);

  // --------------------------------------------------------------------------
  // Stage registers, one gate a lane
  // --------------------------------------------------------------------------
  clamps_t               first_stage;
  clamps_t               middle_stage;
  clamps_t               middle;
  logic [LANES-1:0][7:0] previous_stage5;
  logic [7:0]            last_ceiling_stage4_q;
  logic [7:0]            last_ceiling_stage5_q;
  logic [7:0]            carry_q;
  logic [7:0]            carry_next;
  logic                  last_clk;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic       lane_clk;
    logic [7:0] first_floor_q;
    logic [7:0] first_ceiling_q;
    logic [7:0] middle_floor_q;
    logic [7:0] middle_ceiling_q;
    logic [7:0] previous_stage4_q;
    logic [7:0] previous_stage5_q;

    mpe_clock_gate u_reconstruct_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_floor_q     <= '0;
        first_ceiling_q   <= '0;
        middle_floor_q    <= '0;
        middle_ceiling_q  <= '0;
        previous_stage4_q <= '0;
        previous_stage5_q <= '0;
      end else begin
        first_floor_q     <= first.floor_value[j];
        first_ceiling_q   <= first.ceiling[j];
        middle_floor_q    <= middle.floor_value[j];
        middle_ceiling_q  <= middle.ceiling[j];
        previous_stage4_q <= previous[8*j +: 8];
        previous_stage5_q <= previous_stage4_q;
      end
    end

    assign first_stage.floor_value[j]  = first_floor_q;
    assign first_stage.ceiling[j]      = first_ceiling_q;
    assign middle_stage.floor_value[j] = middle_floor_q;
    assign middle_stage.ceiling[j]     = middle_ceiling_q;
    assign previous_stage5[j]          = previous_stage5_q;

    if (j == LAST) begin : g_last
      assign last_clk = lane_clk;
    end
  end

  // The last lane's own ceiling is kept for the late neighbor, and the
  // carry register sits beside it.
  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ceiling_stage4_q <= '0;
      last_ceiling_stage5_q <= '0;
      carry_q               <= '0;
    end else begin
      last_ceiling_stage4_q <= ceiling[8*LAST +: 8];
      last_ceiling_stage5_q <= last_ceiling_stage4_q;
      carry_q               <= carry_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: middle levels
  // --------------------------------------------------------------------------
  always_comb begin
    middle = first_stage;
    for (int level = 2; level < LEVELS; level++) begin
      middle = prefix_level(middle, level);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: last level, late neighbor and row carry
  // --------------------------------------------------------------------------
  // The last lane's neighbor L in the next word of the row processed before
  // is folded in here, after the network, so that a row needs three word
  // slots instead of five. With the lane's own ceiling m, the clamp (f, c)
  // becomes (max(f, L), max(c, min(m, L))).
  clamps_t    complete;
  logic [7:0] last_floor;
  logic [7:0] last_ceiling;

  assign complete     = prefix_level(middle_stage, LEVELS);
  assign last_floor   = maximum(complete.floor_value[LAST], late_floor);
  assign last_ceiling = maximum(complete.ceiling[LAST], minimum(last_ceiling_stage5_q, late_floor));

  always_comb begin
    for (int j = 0; j < LAST; j++) begin
      update[8*j +: 8] = minimum(complete.ceiling[j], maximum(complete.floor_value[j], carry_q));
    end
    update[8*LAST +: 8] = minimum(last_ceiling, maximum(last_floor, carry_q));
  end

  // Row carry: two compare-selects from carry_q back to carry_q
  assign carry_next   = update[8*LAST +: 8] & {8{carry_continue}};
  assign previous_out = previous_stage5;

endmodule
