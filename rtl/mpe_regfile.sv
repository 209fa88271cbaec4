// ============================================================================
// mpe_regfile.sv : control, status, event and program registers
// ============================================================================

module mpe_regfile
  import mpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bus_write,
  input  logic         bus_clock_enable,
  input  logic [6:0]   bus_address,
  input  logic [15:0]  bus_write_data,
  output logic [15:0]  bus_read_data,

  output logic [7:0]   act_width,
  output logic [7:0]   act_height,
  output logic [4:0]   act_length,
  output logic [255:0] act_steps,

  output logic         core_reset,
  output logic         port_reset,

  input  logic         st_loading,
  input  logic         st_running,
  input  logic         st_draining,
  input  logic         st_bist,
  input  logic         st_waiting,
  input  logic         st_result_waits,

  input  logic         ev_tile_done,
  input  logic         ev_drop_no_buffer,
  input  logic         ev_drop_overtake,
  input  logic         ev_framing,
  input  logic         ev_excess,
  input  logic         ev_bist_abort,
  input  logic         ev_overflow,
  input  logic         ev_pass_limit,
  input  logic         drop_count,

  input  logic         pass_end,
  input  logic [15:0]  pass_cycles,
  input  logic         prog_end,
  input  logic [11:0]  prog_passes,

  output logic         irq
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic write_control;
  logic write_events;
  logic write_irq_mask;
  logic write_pass_cycles;
  logic write_width;
  logic write_height;
  logic write_length;
  logic write_commit;
  logic write_step;

  assign write_control     = bus_write && bus_address == REG_CONTROL;
  assign write_events      = bus_write && bus_address == REG_EVENTS;
  assign write_irq_mask    = bus_write && bus_address == REG_IRQ_MASK;
  assign write_pass_cycles = bus_write && bus_address == REG_PASS_CYCLES;
  assign write_width       = bus_write && bus_address == REG_WIDTH;
  assign write_height      = bus_write && bus_address == REG_HEIGHT;
  assign write_length      = bus_write && bus_address == REG_LENGTH;
  assign write_commit      = bus_write && bus_address == REG_COMMIT;
  assign write_step        = bus_write && bus_address[6:4] == REG_STEP_BASE[6:4];

  // --------------------------------------------------------------------------
  // Written registers, clocked only in a write cycle
  // --------------------------------------------------------------------------
  logic                  write_clk;
  logic [8:0]            irq_mask;
  logic [7:0]            width;
  logic [7:0]            height;
  logic [4:0]            length;
  logic [15:0]           first_step;
  logic [STEPS-1:0][15:0] step;
  logic [STEPS-1:0][15:0] active_step;
  logic                  staged_valid;

  mpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bus_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      port_reset <= 1'b0;
      irq_mask   <= '0;
      width      <= 8'd128;
      height     <= 8'd128;
      length     <= 5'd1;
    end else begin
      if (write_control) begin
        core_reset <= bus_write_data[0];
        port_reset <= bus_write_data[1];
      end
      if (write_irq_mask) begin
        irq_mask <= bus_write_data[8:0];
      end
      if (write_width) begin
        width <= bus_write_data[7:0];
      end
      if (write_height) begin
        height <= bus_write_data[7:0];
      end
      if (write_length) begin
        length <= bus_write_data[4:0];
      end
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_step <= STEP_RESET;
    end else if (write_step && bus_address[3:0] == 4'd0) begin
      first_step <= bus_write_data;
    end
  end

  assign step[0] = first_step;

  // --------------------------------------------------------------------------
  // Steps 1 to 15, each clocked in the cycle after its own write
  // --------------------------------------------------------------------------
  logic [STEPS-1:1] step_clock_enable;
  logic [STEPS-1:1] step_clk;

  // Open in reset like the write clock. The first cycle after reset loads
  // bus_write_data, whose reset value 0 is also that of these steps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_clock_enable <= '1;
    end else begin
      for (int i = 1; i < STEPS; i++) begin
        step_clock_enable[i] <= write_step && bus_address[3:0] == 4'(i);
      end
    end
  end

  for (genvar i = 1; i < STEPS; i++) begin : g_step
    logic [15:0] value;

    mpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_clock_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (step_clk[i])
    );

    always_ff @(posedge step_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= bus_write_data;
      end
    end

    assign step[i] = value;
  end

  // --------------------------------------------------------------------------
  // Active set, clocked only in the cycle after a valid commit
  // --------------------------------------------------------------------------
  logic commit_clk;
  logic commit_clock_enable;

  // Open in reset like the write clock. The copy in the first cycle after
  // reset moves the staged reset values, which equal the active ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_clock_enable <= 1'b1;
    end else begin
      commit_clock_enable <= write_commit && staged_valid;
    end
  end

  mpe_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_width   <= 8'd128;
      act_height  <= 8'd128;
      act_length  <= 5'd1;
      active_step <= (STEPS*16)'(STEP_RESET);
    end else begin
      act_width   <= width;
      act_height  <= height;
      act_length  <= length;
      active_step <= step;
    end
  end

  assign act_steps = active_step;

  // --------------------------------------------------------------------------
  // Commit check
  // --------------------------------------------------------------------------
  logic [STEPS-1:0] limit_missing;

  // A reconstruction step with limit 0 counts only inside the length
  for (genvar i = 0; i < STEPS; i++) begin : g_check
    assign limit_missing[i] = i < length && step[i][1:0] == OP_RECONSTRUCT && step[i][15:8] == 8'd0;
  end

  assign staged_valid = width >= 8'd16 && width <= 8'd128
                     && height != 8'd0 && height <= 8'd128
                     && length != 5'd0 && length <= 5'd16
                     && step[0][1:0] != OP_RECONSTRUCT && step[0][3]
                     && limit_missing == '0;

  // --------------------------------------------------------------------------
  // Events and interrupt
  // --------------------------------------------------------------------------
  logic [EVENT_BITS-1:0] events;
  logic [EVENT_BITS-1:0] event_set;
  logic [EVENT_BITS-1:0] event_clear;

  always_comb begin
    event_set                    = '0;
    event_set[EV_TILE_DONE]      = ev_tile_done;
    event_set[EV_DROP_NO_BUFFER] = ev_drop_no_buffer;
    event_set[EV_DROP_OVERTAKE]  = ev_drop_overtake;
    event_set[EV_FRAMING]        = ev_framing;
    event_set[EV_EXCESS]         = ev_excess;
    event_set[EV_PROGRAM_ERROR]  = write_commit && !staged_valid;
    event_set[EV_BIST_ABORT]     = ev_bist_abort;
    event_set[EV_OVERFLOW]       = ev_overflow;
    event_set[EV_PASS_LIMIT]     = ev_pass_limit;
  end

  assign event_clear = write_events ? bus_write_data[EVENT_BITS-1:0] : '0;

  // An event in the cycle of the clearing write keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      irq    <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      irq    <= |(events & irq_mask);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [15:0] tiles_done;
  logic [15:0] tiles_dropped;
  logic [11:0] last_passes;
  logic [15:0] pass_cycles_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_done      <= '0;
      tiles_dropped   <= '0;
      last_passes     <= '0;
      pass_cycles_max <= '0;
    end else begin
      if (ev_tile_done) begin
        tiles_done <= tiles_done + 1'b1;
      end
      if (drop_count) begin
        tiles_dropped <= tiles_dropped + 1'b1;
      end
      if (prog_end) begin
        last_passes <= prog_passes;
      end
      // A pass that ends in the cycle of the clearing write is kept
      if (write_pass_cycles) begin
        pass_cycles_max <= pass_end ? pass_cycles : '0;
      end else if (pass_end && pass_cycles > pass_cycles_max) begin
        pass_cycles_max <= pass_cycles;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  always_comb begin
    bus_read_data = '0;
    case (bus_address)
      REG_ID:            bus_read_data = CHIP_ID;
      REG_CONFIG:        bus_read_data = {8'(STEPS), 8'(LANES)};
      REG_CONTROL:       bus_read_data = {14'd0, port_reset, core_reset};
      REG_STATUS:        bus_read_data = {10'd0, st_result_waits, st_waiting, st_bist, st_draining, st_running, st_loading};
      REG_EVENTS:        bus_read_data = 16'(events);
      REG_IRQ_MASK:      bus_read_data = 16'(irq_mask);
      REG_TILES_DONE:    bus_read_data = tiles_done;
      REG_TILES_DROPPED: bus_read_data = tiles_dropped;
      REG_LAST_PASSES:   bus_read_data = 16'(last_passes);
      REG_PASS_CYCLES:   bus_read_data = pass_cycles_max;
      REG_WIDTH:         bus_read_data = 16'(width);
      REG_HEIGHT:        bus_read_data = 16'(height);
      REG_LENGTH:        bus_read_data = 16'(length);
      REG_ACTIVE_WIDTH:  bus_read_data = 16'(act_width);
      REG_ACTIVE_HEIGHT: bus_read_data = 16'(act_height);
      REG_ACTIVE_LENGTH: bus_read_data = 16'(act_length);
      default: begin
        if (bus_address[6:4] == REG_STEP_BASE[6:4]) begin
          bus_read_data = step[bus_address[3:0]];
        end
        if (bus_address[6:4] == REG_ACTIVE_BASE[6:4]) begin
          bus_read_data = active_step[bus_address[3:0]];
        end
      end
    endcase
  end

endmodule
