// ============================================================================
// mpe_bist.sv : March C- engine for the tile buffer macros
// ============================================================================

module mpe_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_toggle,
  input  logic        tile_busy,
  input  logic        port_lost,
  output logic        ev_abort,

  output logic        bist_active,
  output logic [2:0]  bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [11:0] buffer_fail,

  output logic        done,
  output logic        fail,
  output logic [11:0] fail_bits
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SETTLE = 3'd1,
    OPEN   = 3'd2,
    MARCH  = 3'd3,
    CLOSE  = 3'd4
  } bist_state_t;

  // --------------------------------------------------------------------------
  // Start from the test clock domain
  // --------------------------------------------------------------------------
  logic start_synced;
  logic start_seen;
  logic start;

  mpe_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_synced)
  );

  assign start = start_synced != start_seen;

  // --------------------------------------------------------------------------
  // March C- element decode
  // --------------------------------------------------------------------------
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0
  bist_state_t state;
  logic [2:0]  wait_count;
  logic [1:0]  group;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic        second;
  logic [8:0]  address;
  logic        descending;
  logic        op_read;
  logic        op_last;
  logic        address_last;
  logic        op_value;

  assign descending   = element == 3'd3 || element == 3'd4;
  assign op_read      = element != 3'd0 && !second;
  assign op_last      = element == 3'd0 || element == 3'd5 || second;
  assign address_last = descending ? address == 9'd0 : address == 9'd511;
  assign element_next = element + 1'b1;

  // Read elements expect and write elements store the same background
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Each group gets three cycles after A_BIST_EN rises and five around its
  // fall without an access, which covers the macro's one-cycle rule and the
  // two cycles that the last read needs to reach its compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      group       <= '0;
      element     <= '0;
      second      <= 1'b0;
      address     <= '0;
      start_seen  <= 1'b0;
      bist_active <= 1'b0;
      bist_clear  <= 1'b0;
      ev_abort    <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      fail_bits   <= '0;
    end else begin
      start_seen <= start_synced;
      bist_clear <= 1'b0;
      ev_abort   <= bist_active && port_lost;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= SETTLE;
            wait_count  <= 3'd3;
            group       <= '0;
            bist_active <= 1'b1;
            bist_clear  <= 1'b1;
            ev_abort    <= tile_busy;
            done        <= 1'b0;
            fail        <= 1'b0;
            fail_bits   <= '0;
          end
        end
        SETTLE, OPEN: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 3'd0) begin
            state      <= MARCH;
            wait_count <= 3'd2;
            if (state == SETTLE) begin
              state <= OPEN;
            end
            element    <= '0;
            second     <= 1'b0;
            address    <= '0;
          end
        end
        MARCH: begin
          second <= !op_last;
          if (op_last && address_last) begin
            element <= element_next;
            address <= {9{element_next == 3'd3 || element_next == 3'd4}};
            if (element == 3'd5) begin
              state      <= CLOSE;
              wait_count <= 3'd4;
            end
          end else if (op_last) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end
        end
        default: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 3'd0) begin
            group      <= group + 1'b1;
            wait_count <= 3'd2;
            state      <= OPEN;
            if (group == 2'd2) begin
              state       <= IDLE;
              bist_active <= 1'b0;
              done        <= 1'b1;
              fail        <= |buffer_fail;
              fail_bits   <= buffer_fail;
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Macro port registers and compare pipeline
  // --------------------------------------------------------------------------
  logic value_delay;
  logic check_delay;
  logic group_open;

  assign group_open = state == OPEN || state == MARCH || (state == CLOSE && wait_count >= 3'd2);

  // A_BIST_EN has no asynchronous reset. It clears at the first clock edge
  // of a reset, one edge after the access enables, so that the macro keeps
  // a quiet cycle around the change when rst_n cuts a run.
  always_ff @(posedge clk) begin
    bist_en <= group_open ? 3'(1) << group : 3'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_value  <= 1'b0;
      value_delay <= 1'b0;
      check_delay <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_men    <= state == MARCH;
      bist_wen    <= state == MARCH && !op_read;
      bist_ren    <= state == MARCH && op_read;
      bist_addr   <= address;
      bist_value  <= op_value;
      value_delay <= bist_value;
      check_delay <= bist_ren;
      bist_check  <= check_delay;
      bist_expect <= value_delay;
    end
  end

endmodule
