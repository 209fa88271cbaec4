// ============================================================================
// mpe_tap.sv : IEEE 1149.1 test access port for memory BIST
// ============================================================================

module mpe_tap
  import mpe_pkg::*;
(
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        pin_rst_n,
  input  logic        test_mode,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  output logic        bist_start_toggle,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_fail_bits
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  logic tap_arst_n;
  logic tap_rst_n;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Either pin asserts the reset at once. Its release waits two rising edges
  // of tap_tck, so that a release close to an edge cannot leave the state
  // register split between two states. In test mode rst_n alone resets the
  // synchronizer too, so that tap_trst_n cannot hold its flops in a chain.
  assign tap_arst_n = test_mode ? pin_rst_n : (tap_trst_n && pin_rst_n);

  mpe_reset_sync u_tap_reset (
    .clk        (tap_tck),
    .arst_n     (tap_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (pin_rst_n),
    .rst_n      (tap_rst_n)
  );

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [IR_BITS-1:0] ir_shift;
  logic [IR_BITS-1:0] instruction;

  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift    <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tap_tdi, ir_shift[IR_BITS-1:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic        done_synced;
  logic [31:0] dr_shift;
  logic [13:0] status;

  assign select_idcode  = instruction == IR_IDCODE;
  assign select_control = instruction == IR_BIST_CTRL;
  assign select_status  = instruction == IR_BIST_STATUS;

  mpe_sync u_done_sync (
    .clk   (tap_tck),
    .rst_n (tap_rst_n),
    .d     (bist_done),
    .q     (done_synced)
  );

  // Fail bits are read only once the done flag has crossed, while they hold
  assign status = done_synced ? {bist_fail_bits, bist_fail, 1'b1} : 14'd0;

  // IDCODE is 32 bits long, BIST_STATUS 14 and the others 1
  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= TAP_IDCODE;
      end else if (select_status) begin
        dr_shift <= 32'(status);
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift[31]    <= tap_tdi;
      dr_shift[30:14] <= dr_shift[31:15];
      dr_shift[13]    <= select_status ? tap_tdi : dr_shift[14];
      dr_shift[12:1]  <= dr_shift[13:2];
      dr_shift[0]     <= (select_idcode || select_status) ? dr_shift[1] : tap_tdi;
    end
  end

  // --------------------------------------------------------------------------
  // BIST start
  // --------------------------------------------------------------------------

  // Reset by the pin alone, so that tap_trst_n never fakes a start edge
  always_ff @(posedge tap_tck or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_control && dr_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Test data out, falling edge
  // --------------------------------------------------------------------------
  always_ff @(negedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
