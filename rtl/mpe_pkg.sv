// ============================================================================
// mpe_pkg.sv : shared sizes, codes and register map
// ============================================================================

package mpe_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES         = 16;
  localparam int PIXEL_BITS    = 8;
  localparam int WORD_BITS     = LANES * PIXEL_BITS;
  localparam int MAX_WIDTH     = 128;
  localparam int MAX_HEIGHT    = 128;
  localparam int ROW_WORDS     = MAX_WIDTH / LANES;
  localparam int BANK_DEPTH    = 512;
  localparam int STEPS         = 16;
  localparam int FIFO_DEPTH    = 16;
  localparam int BUFFERS       = 3;
  localparam int MACROS        = 12;

  // --------------------------------------------------------------------------
  // Program step
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    OP_ERODE       = 2'd0,
    OP_DILATE      = 2'd1,
    OP_GRADIENT    = 2'd2,
    OP_RECONSTRUCT = 2'd3
  } op_t;

  typedef enum logic {
    ELEMENT_SQUARE = 1'b0,
    ELEMENT_HEX    = 1'b1
  } element_t;

  typedef struct packed {
    logic [7:0] pass_limit;
    logic [3:0] reserved;
    logic       from_mask;
    element_t   element;
    op_t        op;
  } step_t;

  localparam logic [15:0] STEP_RESET = 16'h0008;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONFIG        = 7'h01;
  localparam logic [6:0] REG_CONTROL       = 7'h02;
  localparam logic [6:0] REG_STATUS        = 7'h03;
  localparam logic [6:0] REG_EVENTS        = 7'h04;
  localparam logic [6:0] REG_IRQ_MASK      = 7'h05;
  localparam logic [6:0] REG_TILES_DONE    = 7'h06;
  localparam logic [6:0] REG_TILES_DROPPED = 7'h07;
  localparam logic [6:0] REG_LAST_PASSES   = 7'h08;
  localparam logic [6:0] REG_PASS_CYCLES   = 7'h09;
  localparam logic [6:0] REG_WIDTH         = 7'h10;
  localparam logic [6:0] REG_HEIGHT        = 7'h11;
  localparam logic [6:0] REG_LENGTH        = 7'h12;
  localparam logic [6:0] REG_COMMIT        = 7'h13;
  localparam logic [6:0] REG_ACTIVE_WIDTH  = 7'h14;
  localparam logic [6:0] REG_ACTIVE_HEIGHT = 7'h15;
  localparam logic [6:0] REG_ACTIVE_LENGTH = 7'h16;
  localparam logic [6:0] REG_STEP_BASE     = 7'h20;
  localparam logic [6:0] REG_ACTIVE_BASE   = 7'h30;

  localparam logic [15:0] CHIP_ID = 16'h4D50;

  // EVENTS bits
  localparam int EV_TILE_DONE      = 0;
  localparam int EV_DROP_NO_BUFFER = 1;
  localparam int EV_DROP_OVERTAKE  = 2;
  localparam int EV_FRAMING        = 3;
  localparam int EV_EXCESS         = 4;
  localparam int EV_PROGRAM_ERROR  = 5;
  localparam int EV_BIST_ABORT     = 6;
  localparam int EV_OVERFLOW       = 7;
  localparam int EV_PASS_LIMIT     = 8;
  localparam int EVENT_BITS        = 9;

  // --------------------------------------------------------------------------
  // Test access port
  // --------------------------------------------------------------------------
  localparam int          IR_BITS        = 4;
  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_BYPASS      = 4'hF;
  localparam logic [31:0] TAP_IDCODE     = 32'h0000_4D51;

endpackage
