// ============================================================================
// mpe_bench.sv : testbench host, camera, scoreboard and runs
// ============================================================================

`timescale 1ns/1ps

package mpe_bench_pkg;

  import mpe_pkg::*;
  import mpe_tb_pkg::*;

class mpe_bench;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  virtual mpe_pins pins;
  real     clk_period      = 8.62;
  real     watchdog_us     = 4000.0;
  string   test_name       = "";
  string   golden_directory = "tests/cases";
  bit      model_only      = 1'b0;
  int      errors          = 0;
  bit      reset_seen      = 1'b0;
  realtime reset_fall_time = 0.0;
  realtime reset_rise_time = 0.0;

  function void fail(string message);
    errors++;
    if (errors <= 40) $display("%t ERROR %s", $realtime, message);
    if (errors == 40) $display("%t further errors are counted only", $realtime);
  endfunction

  function void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  function void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task wait_until(realtime moment);
    while (moment - $realtime > 1.0e6) #(1.0e6);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // --------------------------------------------------------------------------
  // SPI host
  // --------------------------------------------------------------------------
  realtime spi_rise_time = -1.0e6;
  int      spi_edges     = 0;
  int      spi_frames    = 0;

  // Frame of interface.rst 4.1: MOSI changes on the falling edge, the chip
  // samples on the rising edge, and MISO is sampled just before each rising
  // edge. Bits after the 32nd are sent as ones.
  task spi_frame(input bit write, input logic [6:0] address, input logic [15:0] value,
                 output logic [15:0] read_value, input int edges = 32);
    logic [31:0] frame;
    realtime     ready;
    frame      = {write, address, 8'h00, write ? value : 16'h0000};
    read_value = 16'h0000;
    ready      = spi_rise_time + SPI_GAP;
    if (reset_rise_time + SPI_GAP > ready) ready = reset_rise_time + SPI_GAP;
    wait_until(ready);
    if (pins.rst_n && pins.spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b between frames", pins.spi_miso));
    spi_edges = 0;
    spi_frames++;
    pins.spi_mosi = frame[31];
    pins.spi_cs_n = 1'b0;
    for (int k = 1; k <= edges; k++) begin
      #(SPI_HALF);
      if (!write && k >= 17 && k <= 32) read_value[32 - k] = pins.spi_miso;
      else if (pins.rst_n && pins.spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b at rising edge %0d of a frame to %02h", pins.spi_miso, k,
                       address));
      pins.spi_sclk = 1'b1;
      spi_edges     = k;
      #(SPI_HALF);
      pins.spi_sclk = 1'b0;
      pins.spi_mosi = (k < 32) ? frame[31 - k] : 1'b1;
    end
    #(SPI_HALF);
    pins.spi_cs_n = 1'b1;
    pins.spi_mosi = 1'b0;
    spi_rise_time = $realtime;
  endtask

  task spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame(1'b1, address, value, unused);
  endtask

  task spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b0, address, 16'h0000, value);
    if ($isunknown(value)) fail($sformatf("register %02h reads unknown bits %b", address, value));
  endtask

  task expect_register(input logic [6:0] address, input logic [15:0] expected,
                       input string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value,
                     expected));
  endtask

  // Starts a frame so that its 32nd rising edge falls at the given time
  task spi_write_at(input realtime edge_time, input logic [6:0] address,
                    input logic [15:0] value);
    realtime start;
    start = edge_time - (SPI_HALF + 31.0 * 2.0 * SPI_HALF);
    if (start < $realtime || start < spi_rise_time + SPI_GAP)
      fail($sformatf("bench schedule: frame for %02h cannot start at %t", address, start));
    wait_until(start);
    spi_write(address, value);
  endtask

  // --------------------------------------------------------------------------
  // TAP host
  // --------------------------------------------------------------------------
  bit      tap_reset_state = 1'b1;
  int      tap_held_edges  = 0;
  realtime tap_update_time = 0.0;
  bit      background      = 1'b0;

  task tap_cycle(input bit tms, input bit tdi, output bit tdo);
    pins.tap_tms = tms;
    pins.tap_tdi = tdi;
    #(TCK_HALF);
    tdo          = pins.tap_tdo;
    pins.tap_tck = 1'b1;
    if (tap_held_edges > 0) tap_held_edges--;
    #(TCK_HALF);
    pins.tap_tck = 1'b0;
  endtask

  // The edges that a reset release still holds are clocked with tap_tms
  // high, which keeps Test-Logic-Reset whether they are held or not.
  task tap_enter_idle();
    bit unused;
    if (tap_reset_state) begin
      while (tap_held_edges > 0) tap_cycle(1'b1, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_reset_state = 1'b0;
    end
  endtask

  task tap_tms_reset();
    bit unused;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_reset_state = 1'b1;
    tap_enter_idle();
  endtask

  task tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_enter_idle();
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < IR_BITS; i++) tap_cycle(i == IR_BITS - 1, code[i], captured[i]);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task tap_dr(input int bits, input logic [31:0] value, output logic [31:0] captured);
    bit unused;
    captured = 32'h0;
    tap_enter_idle();
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++) tap_cycle(i == bits - 1, value[i], captured[i]);
    tap_cycle(1'b1, 1'b0, unused);
    tap_update_time = $realtime;
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task expect_idcode(input string where);
    logic [31:0] value;
    tap_dr(32, 32'h0, value);
    if (value !== TAP_IDCODE) fail($sformatf("%s: IDCODE reads %08h", where, value));
  endtask

  task tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // Shift cycles, keeping the tap_tdo sample of each
  task tap_shift(input int bits, input logic [31:0] value, input bit exit_last,
                 output logic [31:0] captured);
    bit sample;
    captured = 32'h0;
    for (int i = 0; i < bits; i++) begin
      tap_cycle(exit_last && i == bits - 1, value[i], sample);
      captured[i] = sample;
    end
  endtask

  // A cycle outside Shift-IR and Shift-DR, where tap_tdo must be 0
  task tap_quiet_cycle(input bit tms, input string where);
    bit sample;
    tap_cycle(tms, 1'b1, sample);
    if (sample !== 1'b0) fail($sformatf("tap_tdo is %b in %s", sample, where));
  endtask

  task tap_release();
    pins.tap_trst_n = 1'b1;
    tap_reset_state = 1'b1;
    tap_held_edges  = TAP_RELEASE_EDGES;
  endtask

  task pulse_tap_reset();
    pins.tap_trst_n = 1'b0;
    #(200.0);
    tap_release();
  endtask

  // SCLK and TCK keep toggling in the power windows, with SPI deselected and
  // the TAP held in Test-Logic-Reset.
  task background_loop();
    forever begin
      wait (background);
      while (background) begin
        pins.tap_tms  = 1'b1;
        #(SPI_HALF);
        pins.spi_sclk = 1'b1;
        pins.tap_tck  = 1'b1;
        #(SPI_HALF);
        pins.spi_sclk = 1'b0;
        pins.tap_tck  = 1'b0;
      end
      tap_reset_state = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Camera
  // --------------------------------------------------------------------------
  beat_t   camera[$];
  int      next_tile         = 0;
  realtime last_negedge_time = 0.0;
  realtime tile_sot_time[int];
  realtime tile_end_time[int];
  realtime planned_sot_time[int];
  prng     gap_source;
  image    sent_tiles[int];

  function real pi_period();
    return pins.pi_period;
  endfunction

  function real pi_half();
    return pins.pi_period / 2.0;
  endfunction

  // The queue is planned at one period, so the camera must be quiet. The
  // clock takes the new period up at the rising edge after the falling edge
  // on which it is set, and the second rising edge leaves a whole new cycle
  // behind for planned_time.
  task set_pixel_period(real period);
    if (camera.size() != 0) fail("bench schedule: pi_clk period changed with beats queued");
    @(negedge pins.pi_clk);
    pins.pi_period = period;
    repeat (2) @(posedge pins.pi_clk);
    note($sformatf("pi_clk period %0.3f ns", period));
  endtask

  task camera_loop();
    beat_t beat;
    forever begin
      @(negedge pins.pi_clk);
      last_negedge_time = $realtime;
      if (camera.size() != 0) begin
        beat          = camera.pop_front();
        pins.pi_valid = beat.valid;
        pins.pi_sot   = beat.sot;
        pins.pi_eol   = beat.eol;
        pins.pi_data  = beat.data;
        if (beat.valid && beat.first) tile_sot_time[beat.tile] = $realtime + pi_half();
        if (beat.valid && beat.last) tile_end_time[beat.tile] = $realtime + pi_half();
      end else begin
        pins.pi_valid = 1'b0;
        pins.pi_sot   = 1'b0;
        pins.pi_eol   = 1'b0;
        pins.pi_data  = 16'h0000;
      end
    end
  endtask

  // Rising edge of pi_clk that takes the entry now at queue position index.
  // Valid when called between a rising and the next falling edge.
  function realtime planned_time(int index);
    return last_negedge_time + pi_period() * (index + 1) + pi_half();
  endfunction

  function void push_idle(int beats);
    beat_t beat;
    beat = '{valid: 1'b0, sot: 1'b0, eol: 1'b0, data: 16'h0000, tile: -1, first: 1'b0, last: 1'b0};
    repeat (beats) camera.push_back(beat);
  endfunction

  // Idle beats so that the next pushed beat is taken at or after moment.
  // Valid where planned_time is.
  function void push_idle_until(realtime moment);
    realtime next;
    next = planned_time(camera.size());
    if (moment > next) push_idle(int'($ceil((moment - next) / pi_period())));
  endfunction

  // Beats of one tile. rows may exceed the height (excess rows) or fall
  // short of it (truncated tile). Gap beats carry junk on every other input.
  function int push_tile(image tile, int rows = -1, int gap_percent = 0,
                         int fault = FAULT_NONE, int fault_row = 0, int fault_beat = 0,
                         int pause_row = -1, int pause_beats = 0);
    beat_t beat;
    int    id;
    int    per_row;
    id      = next_tile;
    next_tile++;
    per_row = (tile.width + 1) / 2;
    if (rows < 0) rows = tile.height;
    planned_sot_time[id] = planned_time(camera.size());
    sent_tiles[id]       = tile;
    for (int r = 0; r < rows; r++) begin
      if (r == pause_row) push_idle(pause_beats);
      for (int b = 0; b < per_row; b++) begin
        int low;
        int high;
        if (gap_percent > 0 && !(r == 0 && b == 0)) begin
          while (gap_source.range(0, 99) < gap_percent) begin
            beat.valid = 1'b0;
            beat.sot   = gap_source.range(0, 1) == 1;
            beat.eol   = gap_source.range(0, 1) == 1;
            beat.data  = 16'(gap_source.next());
            beat.tile  = id;
            beat.first = 1'b0;
            beat.last  = 1'b0;
            camera.push_back(beat);
          end
        end
        if (r < tile.height) begin
          low  = tile.get(r, 2 * b);
          high = (2 * b + 1 < tile.width) ? tile.get(r, 2 * b + 1) : (165 ^ (r & 255));
        end else begin
          low  = gap_source.range(0, 255);
          high = gap_source.range(0, 255);
        end
        beat.valid = 1'b1;
        beat.sot   = r == 0 && b == 0;
        beat.eol   = b == per_row - 1;
        if (fault == FAULT_EARLY_EOL && r == fault_row && b == fault_beat) beat.eol = 1'b1;
        if (fault == FAULT_MISSING_EOL && r == fault_row && b == per_row - 1) beat.eol = 1'b0;
        if (fault == FAULT_LATE_EOL && r == fault_row && b == per_row - 1) beat.eol = 1'b0;
        if (fault == FAULT_LATE_EOL && r == fault_row + 1 && b == fault_beat) beat.eol = 1'b1;
        beat.data  = {high[7:0], low[7:0]};
        beat.tile  = id;
        beat.first = r == 0 && b == 0;
        beat.last  = r == rows - 1 && b == per_row - 1;
        camera.push_back(beat);
      end
    end
    return id;
  endfunction

  // Beats that all carry pi_sot and no pi_eol, so that each one starts a
  // tile that the next one breaks
  function void push_sot_run(int beats);
    beat_t beat;
    for (int k = 0; k < beats; k++) begin
      beat = '{valid: 1'b1, sot: 1'b1, eol: 1'b0, data: 16'(gap_source.next()), tile: -1,
               first: 1'b0, last: 1'b0};
      camera.push_back(beat);
    end
  endfunction

  task align_camera();
    @(posedge pins.pi_clk);
    #(1.0);
  endtask

  task wait_tile_started(int id);
    while (!tile_sot_time.exists(id)) @(posedge pins.pi_clk);
  endtask

  task wait_tile_sent(int id);
    while (!tile_end_time.exists(id)) @(posedge pins.pi_clk);
  endtask

  function void check_plan(int id);
    realtime difference;
    difference = tile_sot_time.exists(id) ? tile_sot_time[id] - planned_sot_time[id] : 1.0e9;
    if (difference > 0.01 || difference < -0.01)
      fail($sformatf("bench schedule: tile %0d did not start at %t", id, planned_sot_time[id]));
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  expected_result expected[$];
  expected_result current          = null;
  int             current_beat     = 0;
  int             current_beats    = 0;
  bit             current_main_ok  = 1'b1;
  bit             current_alt_ok   = 1'b0;
  bit             current_may_stop = 1'b0;
  string          current_main_error;
  string          current_alt_error;
  bit             ignoring         = 1'b0;
  bit             output_forbidden = 1'b0;
  int             results_done     = 0;
  realtime        result_first_time[int];
  realtime        result_last_time[int];
  int             result_order[$];
  realtime        last_beat_time   = 0.0;

  int             exp_done         = 0;
  int             exp_dropped      = 0;
  logic [15:0]    exp_events       = 16'h0000;
  logic [15:0]    maybe_events     = 16'h0000;
  int             max_pass_words   = 0;

  // Empty when the beat holds the two expected pixels
  function string compare_pixels(image picture, int row, int column);
    int want_low;
    int want_high;
    want_low  = picture.get(row, column);
    want_high = (column + 1 < picture.width) ? picture.get(row, column + 1) : 0;
    if (pins.po_data[7:0] !== want_low[7:0] || pins.po_data[15:8] !== want_high[7:0])
      return $sformatf("row %0d columns %0d..%0d are %04h, expected %02h%02h", row, column,
                       column + 1, pins.po_data, want_high[7:0], want_low[7:0]);
    return "";
  endfunction

  function void take_beat();
    int    per_row;
    int    row;
    int    column;
    string difference;
    last_beat_time = $realtime;
    if (output_forbidden) fail("result beat on po_* while the output must be quiet");
    if (pins.po_sot === 1'b1) begin
      if (current != null && current_beat < current_beats && !current_may_stop)
        fail($sformatf("result of tile %0d (%s) cut short after %0d of %0d beats", current.tile,
                       current.name, current_beat, current_beats));
      if (expected.size() == 0) begin
        fail("result tile that no accepted tile explains");
        current  = null;
        ignoring = 1'b1;
        return;
      end
      current                         = expected.pop_front();
      current_beat                    = 0;
      current_beats                   = current.result.height * ((current.result.width + 1) / 2);
      current_main_ok                 = 1'b1;
      current_alt_ok                  = current.alternate != null;
      current_may_stop                = 1'b0;
      current_main_error              = "";
      current_alt_error               = "";
      ignoring                        = 1'b0;
      result_first_time[current.tile] = $realtime;
    end else if (ignoring) begin
      return;
    end else if (current == null || current_beat >= current_beats) begin
      fail("result beat outside a result tile (no po_sot)");
      ignoring = 1'b1;
      return;
    end

    per_row = (current.result.width + 1) / 2;
    row     = current_beat / per_row;
    column  = 2 * (current_beat % per_row);
    if (pins.po_sot !== (current_beat == 0) ||
        pins.po_eol !== (current_beat % per_row == per_row - 1)) begin
      if (current_main_ok) begin
        current_main_ok    = 1'b0;
        current_main_error = $sformatf("framing at beat %0d: po_sot %b po_eol %b", current_beat,
                                       pins.po_sot, pins.po_eol);
      end
      current_alt_ok = 1'b0;
    end
    difference = compare_pixels(current.result, row, column);
    if (current_main_ok && difference != "") begin
      current_main_ok    = 1'b0;
      current_main_error = difference;
    end
    if (current.alternate != null) begin
      difference = compare_pixels(current.alternate, row, column);
      if (current_alt_ok && difference != "") begin
        current_alt_ok    = 1'b0;
        current_alt_error = difference;
      end
    end

    current_beat++;
    if (current_beat == current_beats) begin
      if (!current_main_ok && !current_alt_ok) begin
        if (current.alternate != null)
          fail($sformatf("result of tile %0d (%s) matches neither set: %s / %s", current.tile,
                         current.name, current_main_error, current_alt_error));
        else
          fail($sformatf("result of tile %0d (%s): %s", current.tile, current.name,
                         current_main_error));
      end
      if (current.alternate != null)
        note($sformatf("tile %0d (%s), near a commit, took the %s set", current.tile, current.name,
                       current_main_ok ? "old" : "new"));
      results_done++;
      exp_done++;
      exp_events[EV_TILE_DONE]       = 1'b1;
      result_last_time[current.tile] = $realtime;
      result_order.push_back(current.tile);
    end
  endfunction

  function void check_reset_outputs();
    if (pins.po_valid !== 1'b0 || pins.po_sot !== 1'b0 || pins.po_eol !== 1'b0 ||
        pins.po_data !== 16'h0000)
      fail($sformatf("po_* not 0 in reset: valid %b sot %b eol %b data %h", pins.po_valid,
                     pins.po_sot,
                     pins.po_eol, pins.po_data));
    if (pins.irq !== 1'b0) fail($sformatf("irq is %b in reset", pins.irq));
    if (pins.spi_miso !== 1'b0) fail($sformatf("spi_miso is %b in reset", pins.spi_miso));
    if (pins.bist_done !== 1'b0 || pins.bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b in reset", pins.bist_done, pins.bist_fail));
  endfunction

  // Outputs change on the rising edge of pi_clk and are sampled mid-cycle
  task monitor_loop();
    forever begin
      @(negedge pins.pi_clk);
      if (reset_seen) begin
        if (!pins.rst_n) begin
          if ($realtime - reset_fall_time > 1.0) check_reset_outputs();
        end else begin
          if (pins.po_valid === 1'b1) take_beat();
          else if (pins.po_valid !== 1'b0) fail($sformatf("po_valid is %b", pins.po_valid));
          if (pins.irq !== 1'b0 && pins.irq !== 1'b1) fail($sformatf("irq is %b", pins.irq));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Output timing
  // --------------------------------------------------------------------------
  // The models carry no cell delays, so an output launched by pi_clk changes
  // in the time step of its rising edge, and a later change was launched by
  // another clock. A clk edge within the window of a pi_clk edge goes unseen.
  localparam real PO_CHANGE_WINDOW = 0.5;

  realtime pi_rise_time     = 0.0;
  realtime pi_fall_time     = 0.0;
  int      po_timing_errors = 0;

  task pi_edge_loop();
    forever begin
      @(pins.pi_clk);
      if (pins.pi_clk === 1'b1) pi_rise_time = $realtime;
      else pi_fall_time = $realtime;
    end
  endtask

  // A change may be seen before pi_edge_loop has taken the edge of the same
  // time step. pi_clk is then high while the last fall is newer than the
  // last rise, so the rise is the current one.
  task po_timing_loop();
    real since;
    forever begin
      @(pins.po_valid or pins.po_data or pins.po_sot or pins.po_eol);
      if (!reset_seen || !pins.rst_n) continue;
      since = $realtime - pi_rise_time;
      if (pins.pi_clk === 1'b1 && pi_fall_time > pi_rise_time) since = 0.0;
      if (since > PO_CHANGE_WINDOW) begin
        po_timing_errors++;
        if (po_timing_errors <= 10)
          fail($sformatf("po_* changed %0.3f ns after the rising edge of pi_clk to %b %b %b %h",
                         since, pins.po_valid, pins.po_sot, pins.po_eol, pins.po_data));
      end
    end
  endtask

  int po_clk_errors = 0;

  // po_clk is compared with pi_clk in both phases of every 64th cycle; sparse
  // samples keep the number of simulated time steps down. The half period is
  // read at the rising edge, where pi_clk takes up a new period.
  task po_clk_loop();
    real half;
    forever begin
      repeat (64) @(posedge pins.pi_clk);
      half = pi_half();
      if (reset_seen && pins.rst_n) begin
        #(half / 2.0);
        if (pins.rst_n && pins.po_clk !== 1'b1 && po_clk_errors < 3) begin
          po_clk_errors++;
          fail($sformatf("po_clk is %b in the high phase of pi_clk", pins.po_clk));
        end
        #(half);
        if (pins.rst_n && pins.po_clk !== 1'b0 && po_clk_errors < 3) begin
          po_clk_errors++;
          fail($sformatf("po_clk is %b in the low phase of pi_clk", pins.po_clk));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register shadows
  // --------------------------------------------------------------------------
  int          staged_width;
  int          staged_height;
  int          staged_length;
  logic [15:0] staged_steps[16];
  tile_set     active;
  logic [15:0] irq_mask = 16'h0000;
  logic [6:0]  unlisted_addresses[6] = '{7'h0A, 7'h0F, 7'h17, 7'h1F, 7'h40, 7'h7F};
  int          sampled_steps[5]      = '{0, 1, 6, 11, 15};

  function void forget_registers();
    staged_width  = 128;
    staged_height = 128;
    staged_length = 1;
    foreach (staged_steps[i]) staged_steps[i] = 16'h0000;
    staged_steps[0] = STEP_RESET;
    active          = new(128, 128);
    active.add(STEP_RESET);
    irq_mask = 16'h0000;
  endfunction

  function tile_set staged_set();
    tile_set staged;
    staged        = new(staged_width, staged_height);
    staged.length = staged_length;
    staged.steps  = staged_steps;
    return staged;
  endfunction

  task stage_set(tile_set setup);
    if (setup.width != staged_width) spi_write(REG_WIDTH, 16'(setup.width));
    if (setup.height != staged_height) spi_write(REG_HEIGHT, 16'(setup.height));
    if (setup.length != staged_length) spi_write(REG_LENGTH, 16'(setup.length));
    staged_width  = setup.width;
    staged_height = setup.height;
    staged_length = setup.length;
    for (int i = 0; i < setup.length && i < 16; i++) begin
      if (setup.steps[i] != staged_steps[i]) spi_write(REG_STEP_BASE + 7'(i), setup.steps[i]);
      staged_steps[i] = setup.steps[i];
    end
  endtask

  // Bookkeeping of a COMMIT frame that has been sent
  function void committed();
    tile_set staged;
    staged = staged_set();
    if (set_is_valid(staged)) begin
      active = staged;
    end else begin
      exp_events[EV_PROGRAM_ERROR] = 1'b1;
    end
  endfunction

  task commit_staged();
    spi_write(REG_COMMIT, 16'h0001);
    committed();
  endtask

  task commit_set(tile_set setup);
    if (!set_is_valid(setup)) fail($sformatf("bench: set %s is not valid", setup.describe()));
    stage_set(setup);
    commit_staged();
  endtask

  task set_irq_mask(input logic [15:0] value);
    spi_write(REG_IRQ_MASK, value);
    irq_mask = value;
  endtask

  // --------------------------------------------------------------------------
  // Expectations and checks
  // --------------------------------------------------------------------------
  function model_result expect_tile(int id, image tile, tile_set setup, string name,
                                    tile_set alternate = null);
    expected_result entry;
    model_result    outcome;
    model_result    other;
    outcome      = run_program(tile, setup);
    entry        = new();
    entry.tile   = id;
    entry.name   = name;
    entry.result = outcome.result;
    entry.passes = outcome.passes;
    if (alternate != null) begin
      other           = run_program(tile, alternate);
      entry.alternate = other.result;
      if (other.limit_hit != outcome.limit_hit) maybe_events[EV_PASS_LIMIT] = 1'b1;
    end
    expected.push_back(entry);
    if (outcome.limit_hit) exp_events[EV_PASS_LIMIT] = 1'b1;
    if (outcome.longest_pass_words > max_pass_words) max_pass_words = outcome.longest_pass_words;
    return outcome;
  endfunction

  // Tile with the active set, expected to be accepted
  function model_result send(image tile, string name, int gap_percent = 0);
    int id;
    if (tile.width != active.width || tile.height != active.height)
      fail($sformatf("bench: tile %s is %0dx%0d, active set is %0dx%0d", name, tile.width,
                     tile.height, active.width, active.height));
    id = push_tile(tile, -1, gap_percent);
    return expect_tile(id, tile, active, name);
  endfunction

  function void expect_drop(int event_bit);
    exp_dropped++;
    exp_events[event_bit] = 1'b1;
  endfunction

  function void lose_current_result();
    current_may_stop = 1'b1;
  endfunction

  // A reset or BIST start that must stop a result is judged only if the
  // result was still leaving on consecutive cycles
  function void check_streaming(realtime moment, string where);
    if (last_beat_time < moment - 1.5 * pi_period())
      fail($sformatf("bench schedule: no result streaming at %s, last beat at %t", where,
                     last_beat_time));
  endfunction

  function int pending_results();
    int count;
    count = expected.size();
    if (current != null && current_beat < current_beats && !current_may_stop) count++;
    return count;
  endfunction

  // Limits of waits that cover tile transfers stretch with a slower pi_clk
  function real transfer_scale();
    return (pi_period() > PI_DEFAULT_PERIOD) ? pi_period() / PI_DEFAULT_PERIOD : 1.0;
  endfunction

  task wait_results(input real limit_us = 1000.0);
    realtime deadline;
    limit_us = limit_us * transfer_scale();
    deadline = $realtime + limit_us * 1000.0;
    while (camera.size() != 0 || pending_results() != 0) begin
      if ($realtime > deadline) begin
        string names;
        names = "";
        if (current != null && current_beat < current_beats)
          names = $sformatf(" %s (%0d of %0d beats)", current.name, current_beat, current_beats);
        foreach (expected[i]) names = {names, " ", expected[i].name};
        fail($sformatf("results still missing after %0.0f us:%s", limit_us, names));
        expected.delete();
        current = null;
        break;
      end
      #(250.0);
    end
    #(2000.0);
  endtask

  task wait_pending(input int count, input real limit_us = 1000.0);
    realtime deadline;
    limit_us = limit_us * transfer_scale();
    deadline = $realtime + limit_us * 1000.0;
    while (pending_results() > count) begin
      if ($realtime > deadline) begin
        fail($sformatf("results still missing after %0.0f us", limit_us));
        break;
      end
      #(250.0);
    end
  endtask

  // A deadline that the expected results miss points to a deadlock, and
  // the expectations are dropped so that the run can end
  task wait_results_until(input realtime deadline, input string where);
    logic [15:0] status;
    string       names;
    while (camera.size() != 0 || pending_results() != 0) begin
      if ($realtime > deadline) begin
        names = "";
        if (current != null && current_beat < current_beats)
          names = $sformatf(" %s (%0d of %0d beats)", current.name, current_beat, current_beats);
        foreach (expected[i]) names = {names, " ", expected[i].name};
        spi_read(REG_STATUS, status);
        fail($sformatf("%s: deadlock, no result beat since %t, STATUS %02h, still missing:%s",
                       where, last_beat_time, status, names));
        expected.delete();
        current = null;
        break;
      end
      #(250.0);
    end
    #(2000.0);
  endtask

  task check_events(input string where);
    logic [15:0] value;
    logic        want_irq;
    spi_read(REG_EVENTS, value);
    if ((value & ~maybe_events) !== (exp_events & ~maybe_events))
      fail($sformatf("%s: EVENTS reads %03h, expected %03h", where, value, exp_events));
    want_irq = |(value & irq_mask & 16'h01FF);
    if (pins.irq !== want_irq)
      fail($sformatf("%s: irq is %b with EVENTS %03h and IRQ_MASK %03h", where, pins.irq, value,
                     irq_mask));
    if (value != 16'h0000) begin
      spi_write(REG_EVENTS, value);
      expect_register(REG_EVENTS, 16'h0000, {where, ", after clearing EVENTS"});
      if (pins.irq !== 1'b0)
        fail($sformatf("%s: irq is %b after EVENTS was cleared", where, pins.irq));
    end
    exp_events   = 16'h0000;
    maybe_events = 16'h0000;
  endtask

  task check_counters(input string where);
    expect_register(REG_TILES_DONE, 16'(exp_done), {where, ", TILES_DONE"});
    expect_register(REG_TILES_DROPPED, 16'(exp_dropped), {where, ", TILES_DROPPED"});
    check_events(where);
  endtask

  task check_passes(input model_result outcome, input string where);
    expect_register(REG_LAST_PASSES, 16'(outcome.passes), {where, ", LAST_PASSES"});
  endtask

  // Every pass reads every word once, so the longest pass cannot be shorter
  // than the largest tile's word count.
  task check_pass_cycles(input string where, input bit clear = 1'b1);
    logic [15:0] value;
    spi_read(REG_PASS_CYCLES, value);
    if (int'(value) < max_pass_words || int'(value) > FULL_PASS)
      fail($sformatf("%s: PASS_CYCLES is %0d, outside %0d..%0d", where, value, max_pass_words,
                     FULL_PASS));
    if (clear) begin
      spi_write(REG_PASS_CYCLES, 16'h0000);
      expect_register(REG_PASS_CYCLES, 16'h0000, {where, ", PASS_CYCLES after a write"});
      max_pass_words = 0;
    end
  endtask

  // In a stream of back-to-back tiles of one size, a tile of B beats
  // arrives in B pi_clk cycles, so its result must leave in B cycles too.
  // A result drains only after the one before it, so any excess delays
  // every later result, and a long enough stream would find no buffer.
  // Idle cycles within a result and growth of the latency past the first
  // result are therefore held to the jitter of the clock crossings.
  localparam int STREAM_JITTER = 2;

  task check_stream(input int ids[$], input string where);
    real first_latency;
    for (int k = 0; k < ids.size(); k++) begin
      int  id;
      int  beats;
      int  idle;
      real latency;
      real spacing;
      id = ids[k];
      if (!result_first_time.exists(id) || !result_last_time.exists(id)) begin
        fail($sformatf("%s: no result for tile %0d", where, id));
        continue;
      end
      beats   = sent_tiles[id].height * ((sent_tiles[id].width + 1) / 2);
      idle    = int'((result_last_time[id] - result_first_time[id]) / pi_period()) + 1 - beats;
      latency = (result_first_time[id] - tile_sot_time[id]) / pi_period();
      if (k == 0) first_latency = latency;
      note($sformatf("%s: tile %0d, %0d beats out in %0d cycles, latency %0.1f cycles", where, id,
                     beats, beats + idle, latency));
      if (k > 0) begin
        spacing = (tile_sot_time[id] - tile_sot_time[ids[k - 1]]) / pi_period();
        if (spacing > real'(beats) + 0.01 || spacing < real'(beats) - 0.01)
          fail($sformatf("bench schedule: %s tile %0d is %0.1f cycles after the one before", where,
                         id, spacing));
      end
      if (idle > STREAM_JITTER)
        fail($sformatf("%s: result of tile %0d has %0d idle cycles among its %0d beats", where, id,
                       idle, beats));
      if (latency - first_latency > real'(STREAM_JITTER))
        fail($sformatf("%s: result of tile %0d lags %0.1f cycles more than the first", where, id,
                       latency - first_latency));
    end
  endtask

  task check_status(input logic [15:0] mask, input logic [15:0] expected_bits,
                    input string where);
    logic [15:0] value;
    spi_read(REG_STATUS, value);
    if ((value & mask) !== (expected_bits & mask))
      fail($sformatf("%s: STATUS reads %02h, expected %02h in bits %02h", where, value,
                     expected_bits, mask));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task drop_everything();
    camera.delete();
    expected.delete();
    current_may_stop = 1'b1;
  endtask

  task assert_reset();
    @(negedge pins.pi_clk);
    #(2.0);
    pins.rst_n      = 1'b0;
    reset_seen      = 1'b1;
    reset_fall_time = $realtime;
    drop_everything();
  endtask

  task release_reset();
    @(negedge pins.pi_clk);
    #(2.0);
    pins.rst_n      = 1'b1;
    reset_rise_time = $realtime;
    tap_reset_state = 1'b1;
    tap_held_edges  = TAP_RELEASE_EDGES;
    bist_finished   = 1'b0;
    forget_registers();
    exp_done       = 0;
    exp_dropped    = 0;
    exp_events     = 16'h0000;
    maybe_events   = 16'h0000;
    max_pass_words = 0;
  endtask

  // Both resets start high and fall after time 0, because flops with an
  // asynchronous reset and no running clock (the TAP) act only on an edge.
  task power_on_reset();
    assert_reset();
    pins.tap_trst_n = 1'b0;
    repeat (12) @(posedge pins.pi_clk);
    tap_release();
    release_reset();
  endtask

  // The 8th rising edge of pi_clk after now takes the next pushed beat
  task wait_for_eighth_edge();
    repeat (7) @(posedge pins.pi_clk);
    #(1.0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: sustained full tiles, pass-cycle figure, full-load window
  // --------------------------------------------------------------------------
  task run_workload();
    prng         source;
    tile_set     in_place;
    tile_set     reconstruction;
    model_result outcome[8];
    int          ids[8];
    int          first_id;
    logic [15:0] value;
    realtime     start_ns;
    realtime     end_ns;
    int          pass_cycles;

    source   = new(32'h0001_1001);
    in_place = new(128, 128);
    in_place.add(step(ERODE, SQUARE, MASK));
    in_place.add(step(DILATE, SQUARE, MARKER));
    in_place.add(step(ERODE, HEX, MARKER));
    in_place.add(step(DILATE, HEX, MARKER));
    in_place.add(step(GRADIENT, SQUARE, MARKER));
    in_place.add(step(GRADIENT, HEX, MARKER));
    in_place.add(step(ERODE, SQUARE, MARKER));
    reconstruction = new(128, 128);
    reconstruction.add(step(ERODE, SQUARE, MASK));
    reconstruction.add(recon(SQUARE, 13));

    commit_set(in_place);
    spi_write(REG_PASS_CYCLES, 16'h0000);

    // Four tiles with no gap: one of in-place passes, three of reconstruction
    align_camera();
    first_id = next_tile;
    for (int k = 1; k <= 4; k++) begin
      image tile;
      tile_set setup;
      setup      = (k == 1) ? in_place : reconstruction;
      tile       = (k == 1) ? natural_image(source, 128, 128) : serpentine_image(source, 128, 128);
      ids[k]     = push_tile(tile);
      outcome[k] = expect_tile(ids[k], tile, setup, $sformatf("workload tile %0d", k));
      if (outcome[k].passes > 14)
        fail($sformatf("bench: workload tile %0d needs %0d passes", k, outcome[k].passes));
    end

    // The reconstruction set is committed in the middle of tile 1, and the
    // window covers the loads of tiles 3 and 4, while the programs of tiles
    // 2 and 3 run and the results of tiles 1 and 2 drain.
    stage_set(reconstruction);
    spi_write_at(planned_sot_time[ids[1]] + 60000.0, REG_COMMIT, 16'h0001);
    committed();

    wait_tile_started(ids[3]);
    start_ns   = $realtime;
    background = 1'b1;
    figure("power_start_ns", longint'(start_ns));
    wait_tile_sent(ids[4]);
    end_ns     = $realtime;
    background = 1'b0;
    figure("power_end_ns", longint'(end_ns));

    wait_results(1500.0);
    for (int k = 1; k <= 4; k++) check_plan(ids[k]);

    spi_read(REG_PASS_CYCLES, value);
    pass_cycles = int'(value);
    figure("pass_cycles", longint'(pass_cycles));
    if (pass_cycles < 1024 * 16 / LANES || pass_cycles > FULL_PASS)
      fail($sformatf("PASS_CYCLES %0d outside %0d..%0d for full tiles", pass_cycles,
                     1024 * 16 / LANES, FULL_PASS));
    if (14 * pass_cycles > TILE_CYCLES)
      fail($sformatf("14 passes of %0d cycles do not fit in a tile time of %0d cycles",
                     pass_cycles, TILE_CYCLES));
    spi_read(REG_CONFIG, value);
    figure("lanes", longint'(value[7:0]));
    if (int'(value[7:0]) != LANES || value[15:8] != 8'd16)
      fail($sformatf("CONFIG reads %04h, expected lanes %0d and 16 steps", value, LANES));
    check_passes(outcome[4], "workload");
    check_counters("workload");

    // Result timing seen from the pins. A result cannot start before its
    // passes have read every word, and it starts late only by a bounded
    // overhead or while the previous result drains.
    for (int k = 1; k <= 4; k++) begin
      int      id;
      real     latency;
      real     earliest;
      real     latest;
      realtime previous_end;
      id = ids[k];
      if (!result_first_time.exists(id) || !tile_end_time.exists(id)) continue;
      latency      = (result_first_time[id] - tile_end_time[id]) / clk_period;
      earliest     = real'(outcome[k].passes * 1024 * 16 / LANES);
      latest       = real'(outcome[k].passes * (FULL_PASS + 16) + 256);
      previous_end = (k > 1 && result_last_time.exists(ids[k - 1])) ? result_last_time[ids[k - 1]]
                                                                      : 0.0;
      note($sformatf("workload tile %0d: %0d passes, result %0.0f cycles after the last beat in", k,
                     outcome[k].passes, latency));
      if (latency < earliest)
        fail($sformatf("workload tile %0d: result after %0.0f cycles, %0d passes need %0.0f", k,
                       latency, outcome[k].passes, earliest));
      if (latency > latest && result_first_time[id] > previous_end + 16.0 * clk_period)
        fail($sformatf("workload tile %0d: result after %0.0f cycles, bound %0.0f for %0d passes",
                       k, latency, latest, outcome[k].passes));
    end

    // Tiles 2 to 4 run one program back to back, so their results must
    // keep pace with the camera
    if (outcome[3].passes == outcome[2].passes && outcome[4].passes == outcome[2].passes)
      check_stream('{ids[2], ids[3], ids[4]}, "workload");
    else
      note("workload tiles 2 to 4 differ in passes, output rate not checked");
  endtask

  // --------------------------------------------------------------------------
  // idle: reset values, configuration, then clocks only
  // --------------------------------------------------------------------------
  task run_idle();
    prng         source;
    tile_set     setup;
    model_result outcome;

    source = new(32'h0002_2002);
    expect_register(REG_ID, CHIP_ID, "first frame after rst_n");
    check_reset_values();

    setup = new(32, 8);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(SQUARE, 4));
    commit_set(setup);
    set_irq_mask(16'h01FF);
    check_events("idle, after configuration");

    output_forbidden = 1'b1;
    background       = 1'b1;
    figure("power_start_ns", longint'($realtime));
    #(20000.0);
    figure("power_end_ns", longint'($realtime));
    background = 1'b0;
    if (pins.irq !== 1'b0) fail("irq rose while idle");
    #(200.0);
    check_status(16'h003F, 16'h0000, "idle");
    output_forbidden = 1'b0;
    check_events("idle, after the window");

    outcome = send(natural_image(source, 32, 8), "tile after idle");
    wait_results();
    check_passes(outcome, "tile after idle");
    check_counters("idle, after one tile");
  endtask

  task check_reset_values();
    expect_register(REG_CONFIG, {8'd16, 8'(LANES)}, "CONFIG after reset");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after reset");
    expect_register(REG_STATUS, 16'h0000, "STATUS after reset");
    expect_register(REG_EVENTS, 16'h0000, "EVENTS after reset");
    expect_register(REG_IRQ_MASK, 16'h0000, "IRQ_MASK after reset");
    expect_register(REG_TILES_DONE, 16'h0000, "TILES_DONE after reset");
    expect_register(REG_TILES_DROPPED, 16'h0000, "TILES_DROPPED after reset");
    expect_register(REG_LAST_PASSES, 16'h0000, "LAST_PASSES after reset");
    expect_register(REG_PASS_CYCLES, 16'h0000, "PASS_CYCLES after reset");
    expect_register(REG_WIDTH, 16'h0080, "WIDTH after reset");
    expect_register(REG_HEIGHT, 16'h0080, "HEIGHT after reset");
    expect_register(REG_LENGTH, 16'h0001, "LENGTH after reset");
    expect_register(REG_COMMIT, 16'h0000, "COMMIT after reset");
    expect_register(REG_ACTIVE_WIDTH, 16'h0080, "ACTIVE_WIDTH after reset");
    expect_register(REG_ACTIVE_HEIGHT, 16'h0080, "ACTIVE_HEIGHT after reset");
    expect_register(REG_ACTIVE_LENGTH, 16'h0001, "ACTIVE_LENGTH after reset");
    foreach (sampled_steps[k]) begin
      int i;
      i = sampled_steps[k];
      expect_register(REG_STEP_BASE + 7'(i), (i == 0) ? STEP_RESET : 16'h0000,
                      $sformatf("STEP[%0d] after reset", i));
      expect_register(REG_ACTIVE_BASE + 7'(i), (i == 0) ? STEP_RESET : 16'h0000,
                      $sformatf("ACTIVE_STEP[%0d] after reset", i));
    end
    foreach (unlisted_addresses[i])
      expect_register(unlisted_addresses[i], 16'h0000, "unlisted address");
  endtask

  // --------------------------------------------------------------------------
  // partial: 64-pixel-wide tiles, one erosion each, camera at full rate
  // --------------------------------------------------------------------------
  task run_partial();
    prng         source;
    tile_set     setup;
    model_result outcome;
    int          ids[6];

    source = new(32'h0003_3003);
    setup  = new(64, 128);
    setup.add(step(ERODE, SQUARE, MASK));
    commit_set(setup);
    spi_write(REG_PASS_CYCLES, 16'h0000);

    align_camera();
    for (int k = 1; k <= 4; k++) begin
      ids[k]  = next_tile;
      outcome = send(natural_image(source, 64, 128), $sformatf("partial tile %0d", k));
    end
    wait_tile_started(ids[2]);
    background = 1'b1;
    figure("power_start_ns", longint'($realtime));
    wait_tile_sent(ids[3]);
    figure("power_end_ns", longint'($realtime));
    background = 1'b0;

    wait_results();
    check_stream('{ids[1], ids[2], ids[3], ids[4]}, "partial");
    check_passes(outcome, "partial");
    check_pass_cycles("partial");
    check_counters("partial");
  endtask

  // --------------------------------------------------------------------------
  // ops: every op and element at widths 16 to 128 and heights 1 to 128,
  // then a slower camera
  // --------------------------------------------------------------------------
  task run_ops();
    prng         source;
    int          widths[15]  = '{16, 17, 64, 120, 127, 128, 128, 16, 17, 64, 120, 127, 16, 64, 17};
    int          heights[15] = '{128, 1, 2, 5, 37, 2, 1, 1, 128, 128, 2, 1, 37, 1, 3};
    tile_set     setups[5];
    int          previous;
    model_result outcome;

    // Every op and element, from the mask and in place
    source = new(32'h0004_4004);
    foreach (setups[i]) setups[i] = new(16, 1);
    setups[0].add(step(ERODE, SQUARE, MASK));
    setups[0].add(step(DILATE, SQUARE, MARKER));
    setups[0].add(step(GRADIENT, SQUARE, MARKER));
    setups[1].add(step(DILATE, HEX, MASK));
    setups[1].add(step(ERODE, HEX, MARKER));
    setups[1].add(step(GRADIENT, HEX, MARKER));
    setups[2].add(step(GRADIENT, SQUARE, MASK) | 16'h55A0);
    setups[2].add(step(ERODE, HEX, MASK));
    setups[2].add(step(DILATE, SQUARE, MARKER));
    setups[2].add(step(GRADIENT, HEX, MARKER));
    setups[3].add(step(GRADIENT, HEX, MASK));
    setups[3].add(step(DILATE, HEX, MASK));
    setups[3].add(step(ERODE, SQUARE, MARKER));
    setups[3].add(step(DILATE, SQUARE, MASK));
    setups[4].add(step(ERODE, HEX, MASK) | 16'h0050);
    setups[4].add(step(GRADIENT, SQUARE, MARKER));
    setups[4].add(step(DILATE, HEX, MARKER));
    setups[4].add(step(ERODE, SQUARE, MARKER));
    setups[4].add(step(ERODE, SQUARE, MASK));
    setups[4].add(step(DILATE, HEX, MARKER));

    previous = -1;
    for (int k = 0; k < 15; k++) begin
      tile_set setup;
      image    tile;
      setup        = setups[k / 3];
      setup.width  = widths[k];
      setup.height = heights[k];
      case (k % 3)
        0: tile = natural_image(source, widths[k], heights[k]);
        1: tile = noise_image(source, widths[k], heights[k]);
        default: tile = binary_image(source, widths[k], heights[k],
                                     3 + widths[k] * heights[k] / 200);
      endcase

      // Commit only once the previous tile has been taken, and send only
      // when no older result is still draining, so a buffer is always free.
      if (previous >= 0) begin
        wait_tile_started(previous);
        #(1000.0);
      end
      commit_set(setup);
      wait_pending(1);
      previous = next_tile;
      outcome  = send(tile, $sformatf("ops %0dx%0d %s", widths[k], heights[k], setup.describe()),
                      (k % 4 == 3) ? 20 : 0);
    end
    wait_results();
    check_passes(outcome, "ops");
    check_pass_cycles("ops");
    check_counters("ops");

    slow_camera(source);
  endtask

  // A slower camera is a legal source, so full-width tiles stream back to
  // back at PI_SLOW_PERIOD through a program of three passes. The drain
  // reads words far faster than the port sends them, so the output FIFO
  // runs full through every result, and the results must still leave on
  // consecutive pi_clk cycles. The third and fourth tiles load into the
  // buffer whose result drains. The run's own period is then restored.
  task slow_camera(prng source);
    tile_set     setup;
    model_result outcome;
    int          stream[$];
    real         period;

    setup = new(128, 8);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(DILATE, HEX, MARKER));
    setup.add(step(GRADIENT, SQUARE, MARKER));
    commit_set(setup);
    period = pi_period();
    set_pixel_period(PI_SLOW_PERIOD);

    // Four tiles without a gap
    align_camera();
    for (int k = 1; k <= 4; k++) begin
      stream.push_back(next_tile);
      outcome = send(natural_image(source, 128, 8), $sformatf("slow camera tile %0d", k));
    end
    wait_results();
    foreach (stream[k]) check_plan(stream[k]);
    check_stream(stream, "slow camera");
    check_passes(outcome, "slow camera");

    // Back at the run's own rate
    set_pixel_period(period);
    align_camera();
    outcome = send(natural_image(source, 128, 8), "tile after the slow camera");
    wait_results();
    check_passes(outcome, "tile after the slow camera");
    check_pass_cycles("slow camera");
    check_counters("slow camera");
  endtask

  // --------------------------------------------------------------------------
  // recon: reconstruction in both directions, stop rule and limit
  // --------------------------------------------------------------------------
  task run_recon();
    prng         source;
    model_result outcome;
    tile_set     setup;
    image        tile;

    source = new(32'h0005_5005);
    set_irq_mask(16'h0001 << EV_PASS_LIMIT);

    // Ramp with the hexagonal element: the first forward pass changes nothing
    setup = new(32, 20);
    setup.add(step(ERODE, HEX, MASK));
    setup.add(recon(HEX, 255));
    recon_tile(ramp_image(32, 20), setup, "ramp hex");

    setup = new(40, 24);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(SQUARE, 255));
    recon_tile(ramp_image(40, 24), setup, "ramp square");

    // Backward passes through a partly used last word
    setup = new(120, 16);
    setup.add(step(ERODE, HEX, MASK));
    setup.add(recon(SQUARE, 255));
    recon_tile(serpentine_image(source, 120, 16), setup, "serpentine 120 square");

    setup = new(17, 24);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(HEX, 255));
    recon_tile(serpentine_image(source, 17, 24), setup, "serpentine 17 hex");

    setup = new(120, 64);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(ERODE, SQUARE, MARKER));
    setup.add(recon(SQUARE, 255));
    recon_tile(binary_image(source, 120, 64, 40), setup, "opening by reconstruction 120");

    setup = new(127, 9);
    setup.add(step(ERODE, HEX, MASK));
    setup.add(step(ERODE, HEX, MARKER));
    setup.add(recon(HEX, 255));
    recon_tile(natural_image(source, 127, 9), setup, "natural 127 hex");

    // Pass limit reached while passes still change pixels
    setup = new(16, 32);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(SQUARE, 3));
    recon_tile(serpentine_image(source, 16, 32), setup, "limit 3");

    setup = new(128, 9);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(SQUARE, 1));
    recon_tile(natural_image(source, 128, 9), setup, "limit 1");

    // Heights 1 and 2
    setup = new(64, 1);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(SQUARE, 255));
    recon_tile(noise_image(source, 64, 1), setup, "single row");

    setup = new(127, 2);
    setup.add(step(GRADIENT, SQUARE, MASK));
    setup.add(recon(HEX, 255));
    recon_tile(noise_image(source, 127, 2), setup, "two rows, marker above mask");

    // Full program mixing reconstruction with later reads of the mask
    setup = new(16, 5);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(SQUARE, 4));
    setup.add(step(DILATE, HEX, MARKER));
    setup.add(recon(HEX, 255));
    setup.add(step(ERODE, HEX, MASK));
    setup.add(recon(SQUARE, 2));
    setup.add(step(GRADIENT, HEX, MARKER));
    setup.add(recon(SQUARE, 255));
    setup.add(step(DILATE, SQUARE, MASK));
    setup.add(step(ERODE, SQUARE, MARKER));
    setup.add(recon(HEX, 1));
    setup.add(step(GRADIENT, SQUARE, MASK));
    setup.add(recon(HEX, 255));
    setup.add(step(ERODE, HEX, MARKER));
    setup.add(recon(SQUARE, 7));
    setup.add(step(DILATE, HEX, MARKER));
    recon_tile(natural_image(source, 16, 5), setup, "sixteen steps");

    setup = new(17, 128);
    setup.add(step(DILATE, SQUARE, MASK));
    setup.add(step(ERODE, HEX, MARKER));
    setup.add(step(ERODE, SQUARE, MARKER));
    setup.add(recon(HEX, 255));
    recon_tile(natural_image(source, 17, 128), setup, "17 x 128 hex");

    check_pass_cycles("recon");
    check_counters("recon");
  endtask

  task recon_tile(image tile, tile_set setup, string name);
    model_result outcome;
    commit_set(setup);
    outcome = send(tile, {name, " ", setup.describe()});
    note($sformatf("%s: %0d passes expected, limit %0d", name, outcome.passes, outcome.limit_hit));
    wait_results();
    check_passes(outcome, name);

    // Only PASS_LIMIT is enabled onto irq, so the pin tells the event
    if (pins.irq !== outcome.limit_hit)
      fail($sformatf("%s: irq is %b with only PASS_LIMIT enabled, expected %b", name, pins.irq,
                     outcome.limit_hit));
    if (pins.irq === 1'b1) begin
      spi_write(REG_EVENTS, 16'h0001 << EV_PASS_LIMIT);
      if (pins.irq !== 1'b0)
        fail($sformatf("%s: irq stays high after PASS_LIMIT was cleared", name));
    end
    exp_events[EV_PASS_LIMIT] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // golden: cases of the Python reference model, through the chip and the
  // bench's own model
  // --------------------------------------------------------------------------
  string       golden_cases[7] = '{"small_ops", "hex_ops", "recon_w17", "recon_w120",
 "ramp_recon_hex",
                                   "inplace_seq", "ramp_recon"};
  int          golden_previous = -1;
  model_result golden_last     = null;

  logic [16:0] golden_config[0:19];
  logic [8:0]  golden_in[0:16384];
  logic [8:0]  golden_out[0:16384];

  task run_golden();
    string name;
    foreach (golden_cases[i]) begin
      name = golden_cases[i];
      golden_case(golden_directory, name, model_only);
    end
    if (!model_only) begin
      wait_results();
      if (golden_last != null) check_passes(golden_last, "golden, last case");
      check_pass_cycles("golden");
      check_counters("golden");
    end
  endtask

  task golden_case(string directory, string name, bit model_only);
    string       prefix;
    int          handle;
    int          width;
    int          height;
    tile_set     setup;
    image        tile;
    image        wanted;
    model_result outcome;

    prefix = {directory, "/", name};
    handle = $fopen({prefix, "_cfg.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("golden case %s: %s_cfg.hex cannot be read", name, prefix));
      return;
    end
    $fclose(handle);
    foreach (golden_config[i]) golden_config[i] = 17'h1FFFF;
    foreach (golden_in[i]) golden_in[i] = 9'h1FF;
    foreach (golden_out[i]) golden_out[i] = 9'h1FF;
    $readmemh({prefix, "_cfg.hex"}, golden_config);
    $readmemh({prefix, "_in.hex"}, golden_in);
    $readmemh({prefix, "_out.hex"}, golden_out);

    for (int i = 0; i < 19; i++) begin
      if (golden_config[i][16]) begin
        fail($sformatf("golden case %s: configuration file ends at line %0d", name, i));
        return;
      end
    end
    width        = int'(golden_config[0]);
    height       = int'(golden_config[1]);
    setup        = new(width, height);
    setup.length = int'(golden_config[2]);
    for (int i = 0; i < 16; i++) setup.steps[i] = golden_config[3 + i][15:0];
    if (!set_is_valid(setup)) begin
      fail($sformatf("golden case %s: set %s is not valid", name, setup.describe()));
      return;
    end
    if (golden_in[width * height - 1][8] || golden_out[width * height - 1][8] ||
        !golden_in[width * height][8] || !golden_out[width * height][8]) begin
      fail($sformatf("golden case %s: pixel files do not hold %0d values", name, width * height));
      return;
    end
    tile   = new(width, height);
    wanted = new(width, height);
    for (int i = 0; i < width * height; i++) begin
      tile.px[i]   = golden_in[i][7:0];
      wanted.px[i] = golden_out[i][7:0];
    end

    outcome = run_program(tile, setup);
    if (!outcome.result.same(wanted))
      fail($sformatf("golden case %s: bench model differs from the file, %s", name,
                     outcome.result.first_difference(wanted)));
    note($sformatf("golden case %s %s: bench model %0d passes, limit %0d", name,
                   setup.describe(), outcome.passes, outcome.limit_hit));
    if (model_only) return;

    // Commit once the previous case has been taken, and send once no older
    // result is still draining, as in the ops run
    if (golden_previous >= 0) begin
      wait_tile_started(golden_previous);
      #(1000.0);
    end
    commit_set(setup);
    wait_pending(1);
    golden_previous = next_tile;
    void'(push_tile(tile));
    void'(expect_tile(golden_previous, tile, setup, {"golden ", name}));
    expected[expected.size() - 1].result = wanted;
    golden_last = outcome;
  endtask

  // --------------------------------------------------------------------------
  // order: long and short programs, size changes, no-buffer and overtake drops
  // --------------------------------------------------------------------------
  task run_order();
    prng         source;
    tile_set     long_set;
    tile_set     quick_set;
    tile_set     sizes[7];
    int          order_widths[7]  = '{128, 128, 64, 64, 128, 16, 128};
    int          order_heights[7] = '{128, 16, 128, 16, 128, 16, 128};
    int          ids[7];
    model_result outcome;
    int          a;
    int          b;
    int          c;

    source = new(32'h0006_6006);

    // A long program on A, a quick one on B; C finds no buffer
    long_set = new(16, 32);
    long_set.add(step(ERODE, SQUARE, MASK));
    for (int i = 1; i < 16; i++) long_set.add(recon((i % 2 == 0) ? HEX : SQUARE, 255));
    quick_set = new(16, 32);
    quick_set.add(step(DILATE, SQUARE, MASK));
    commit_set(long_set);
    stage_set(quick_set);
    align_camera();
    push_idle(90);
    a       = push_tile(serpentine_image(source, 16, 32));
    b       = push_tile(natural_image(source, 16, 32));
    c       = push_tile(natural_image(source, 16, 32));
    outcome = expect_tile(a, sent_tiles[a], long_set, "long program A");
    note($sformatf("long program A: %0d passes expected", outcome.passes));
    void'(expect_tile(b, sent_tiles[b], quick_set, "quick program B"));
    expect_drop(EV_DROP_NO_BUFFER);
    spi_write_at((planned_sot_time[a] + planned_sot_time[b]) / 2.0, REG_COMMIT, 16'h0001);
    committed();
    wait_until(planned_sot_time[b] + (256.0 + 92.0) * pi_period());
    check_status(16'h0012, 16'h0012, "long program running, B loaded and waiting");
    wait_results();
    check_plan(a);
    check_plan(b);
    check_plan(c);
    outcome = send(natural_image(source, 16, 32), "D after the long program");
    wait_results();
    check_passes(outcome, "D after the long program");
    check_counters("long program");

    // Sizes changing back to back: 128 x 128 (A), 128 x 16 (B), 64 x 128 (C,
    // dropped since it could overtake the drain of A), 64 x 16 (D), 128 x 128
    // (E, which loads behind the drain of A), 16 x 16 (F) and 128 x 128 (G,
    // which finds no buffer while E runs and F waits)
    for (int k = 0; k < 7; k++) sizes[k] = new(order_widths[k], order_heights[k]);
    sizes[0].add(step(ERODE, SQUARE, MASK));
    sizes[1].add(step(ERODE, SQUARE, MASK));
    sizes[1].add(step(DILATE, SQUARE, MARKER));
    sizes[2].add(step(ERODE, HEX, MASK));
    sizes[3].add(step(DILATE, HEX, MASK));
    sizes[4].add(step(ERODE, SQUARE, MASK));
    sizes[5].add(step(GRADIENT, HEX, MASK));
    sizes[6].add(step(ERODE, SQUARE, MASK));
    commit_set(sizes[0]);
    stage_set(sizes[1]);
    align_camera();
    for (int k = 0; k < 7; k++)
      ids[k] = push_tile(natural_image(source, order_widths[k], order_heights[k]));
    for (int k = 0; k < 7; k++) begin
      if (k == 2) expect_drop(EV_DROP_OVERTAKE);
      else if (k == 6) expect_drop(EV_DROP_NO_BUFFER);
      else void'(expect_tile(ids[k], sent_tiles[ids[k]], sizes[k],
                             $sformatf("size change %0d (%0dx%0d)", k, order_widths[k],
                                       order_heights[k])));
    end
    for (int k = 1; k < 7; k++) begin
      if (k > 1) stage_set(sizes[k]);
      spi_write_at((planned_sot_time[ids[k - 1]] + planned_sot_time[ids[k]]) / 2.0, REG_COMMIT,
                    16'h0001);
      committed();
    end
    wait_results();
    for (int k = 0; k < 7; k++) check_plan(ids[k]);
    check_pass_cycles("order");
    check_counters("size changes");

    two_waiting_tiles(source);
    marker_before_first_beat(source);
  endtask

  // Three full tiles of one pass each arrive back to back, so each result
  // must leave at the camera rate. R2 (128 x 64) follows at once and loads
  // into the buffer that S2 drains from. Its result then waits while S3's
  // drains, T loads into the free buffer and U into the draining one, and
  // both wait for a marker buffer. V arrives while R2's result drains. That
  // buffer is draining, but with T and U waiting V would hold the last
  // buffer, so it is dropped for lack of a buffer. Times come from the pass
  // table, a result leaving at one beat a pi_clk cycle, and at most 300 ns
  // for a beat to reach the core.
  task two_waiting_tiles(prng source);
    tile_set     full_set;
    tile_set     second;
    tile_set     short_set;
    model_result outcome;
    int          stream[$];
    int          r2;
    int          t;
    int          u;
    int          v;
    realtime     s3_end;
    realtime     r2_end;
    realtime     u_loaded;

    full_set = new(128, 128);
    full_set.add(step(ERODE, HEX, MASK));
    second = new(128, 64);
    second.add(step(DILATE, SQUARE, MASK));
    short_set = new(128, 8);
    short_set.add(step(GRADIENT, HEX, MASK));
    commit_set(full_set);
    stage_set(second);

    // Camera schedule
    align_camera();
    for (int k = 1; k <= 3; k++) begin
      stream.push_back(next_tile);
      void'(send(natural_image(source, 128, 128), $sformatf("one-pass full tile S%0d", k)));
    end
    r2     = push_tile(natural_image(source, 128, 64));
    s3_end = planned_sot_time[stream[2]] + 8191.0 * pi_period() + 300.0 +
             real'(program_time(128, 128, 1)) * clk_period;
    r2_end = planned_sot_time[r2] + 4095.0 * pi_period() + 300.0;
    if (s3_end > r2_end) r2_end = s3_end;
    r2_end = r2_end + real'(program_time(128, 64, 1)) * clk_period;
    push_idle_until(r2_end + 20000.0);
    t        = push_tile(natural_image(source, 128, 8));
    u        = push_tile(natural_image(source, 128, 8));
    u_loaded = planned_sot_time[u] + 512.0 * pi_period() + 300.0;
    push_idle_until(s3_end + (8192.0 + 2048.0) * pi_period());
    v        = push_tile(natural_image(source, 128, 8));
    void'(expect_tile(r2, sent_tiles[r2], second, "R2, waits to drain"));
    void'(expect_tile(t, sent_tiles[t], short_set, "T, waits in the free buffer"));
    void'(expect_tile(u, sent_tiles[u], short_set, "U, waits in the draining buffer"));
    expect_drop(EV_DROP_NO_BUFFER);
    note($sformatf("two waiting tiles: S3 ends near %t, R2 near %t, T at %t, V at %t", s3_end,
                   r2_end, planned_sot_time[t], planned_sot_time[v]));

    // Commits and STATUS along the way
    spi_write_at((planned_sot_time[stream[2]] + planned_sot_time[r2]) / 2.0, REG_COMMIT,
                 16'h0001);
    committed();
    stage_set(short_set);
    spi_write_at(planned_sot_time[t] - 12000.0, REG_COMMIT, 16'h0001);
    committed();
    wait_until(planned_sot_time[t] - 7000.0);
    check_status(16'h003F, 16'h0024, "S3 drains, R2's result waits");
    wait_until(u_loaded + 5000.0);
    check_status(16'h003F, 16'h0034, "S3 drains, R2's result, T and U wait");
    wait_until(planned_sot_time[v] + 512.0 * pi_period() + 2000.0);
    check_status(16'h0036, 16'h0014, "R2 drains, T and U wait, V dropped");

    // All of it must leave within the drain of R2 and the runs of T and U
    wait_results_until(planned_sot_time[v] + 5120.0 * pi_period() + 20000.0,
                       "two waiting tiles");
    foreach (planned_sot_time[i]) if (i >= stream[0]) check_plan(i);
    check_stream(stream, "one-pass full tiles");
    if (result_last_time.exists(stream[2]) && result_last_time.exists(r2)) begin
      if (result_last_time[stream[2]] > tile_sot_time[v] ||
          result_last_time[r2] < tile_sot_time[v] + 256.0 * pi_period())
        fail($sformatf("bench schedule: V at %t is not within the drain of R2 (%t to %t)",
                       tile_sot_time[v], result_last_time[stream[2]], result_last_time[r2]));
    end

    // The chip goes on with the next tile
    outcome = send(natural_image(source, 128, 8), "tile after the two waiting tiles");
    wait_results();
    check_passes(outcome, "tile after the two waiting tiles");
    check_pass_cycles("two waiting tiles");
    check_counters("two waiting tiles");
  endtask

  // A (128 x 32, sixteen passes) runs while B (128 x 8, one pass) loads into
  // the third buffer and waits for a marker. When A's program ends, B takes
  // A's mask buffer for its marker and runs at once, before A's result has
  // drained. C (96 x 8) arrives around the end of A's program. It finds all
  // three buffers held before that end (DROP_NO_BUFFER), and after it only
  // A's draining buffer, which a narrower tile may not take (DROP_OVERTAKE).
  // Offsets count pi_clk cycles from the estimated end, and near it either
  // event is accepted.
  localparam int MARKER_END_LATENCY = 4;
  localparam int MARKER_NEAR_END    = 1;

  task marker_before_first_beat(prng source);
    tile_set     long_set;
    tile_set     short_set;
    tile_set     narrow_set;
    int          offsets[5] = '{-3, -1, 0, 1, 3};
    int          errors_before;
    int          a;
    int          b;
    int          c;
    realtime     program_end;
    real         gap;
    string       where;
    logic [15:0] value;

    long_set = new(128, 32);
    long_set.add(step(ERODE, SQUARE, MASK));
    for (int i = 1; i < 16; i++) long_set.add(step(DILATE, (i % 2 == 0) ? HEX : SQUARE, MARKER));
    short_set = new(128, 8);
    short_set.add(step(DILATE, SQUARE, MASK));
    narrow_set = new(96, 8);
    narrow_set.add(step(DILATE, HEX, MASK));

    foreach (offsets[k]) begin
      where         = $sformatf("C %0d pi_clk cycles from the end of A", offsets[k]);
      errors_before = errors;
      commit_set(long_set);
      stage_set(short_set);
      align_camera();
      a           = push_tile(natural_image(source, 128, 32));
      b           = push_tile(natural_image(source, 128, 8));
      program_end = planned_sot_time[a] + 2047.0 * pi_period() +
                    real'(program_time(128, 32, 16) + MARKER_END_LATENCY) * clk_period;
      push_idle_until(program_end + real'(offsets[k]) * pi_period());
      c = push_tile(natural_image(source, 96, 8));
      void'(expect_tile(a, sent_tiles[a], long_set, {"A, ", where}));
      void'(expect_tile(b, sent_tiles[b], short_set, {"B, ", where}));
      exp_dropped++;
      if (offsets[k] < -MARKER_NEAR_END) exp_events[EV_DROP_NO_BUFFER] = 1'b1;
      else if (offsets[k] > MARKER_NEAR_END) exp_events[EV_DROP_OVERTAKE] = 1'b1;
      else maybe_events |= (16'h0001 << EV_DROP_NO_BUFFER) | (16'h0001 << EV_DROP_OVERTAKE);

      spi_write_at((planned_sot_time[a] + planned_sot_time[b]) / 2.0, REG_COMMIT, 16'h0001);
      committed();
      stage_set(narrow_set);
      spi_write_at(planned_sot_time[b] + 300.0 * pi_period(), REG_COMMIT, 16'h0001);
      committed();

      // B has run and its result waits while A's drains
      wait_until(planned_sot_time[c] + 2000.0);
      check_status(16'h0037, 16'h0024, where);
      wait_results();
      if (result_last_time.exists(a) && result_first_time.exists(b)) begin
        gap = (result_first_time[b] - result_last_time[a]) / pi_period();
        note($sformatf("%s: B's result %0.1f cycles after A's", where, gap));
        if (gap > 16.0) fail($sformatf("%s: B's result starts %0.1f cycles after A's", where, gap));
      end
      check_counters(where);

      // Counts of a failed offset are taken over, so that it alone is reported
      if (errors > errors_before) begin
        spi_read(REG_TILES_DONE, value);
        exp_done = int'(value);
        spi_read(REG_TILES_DROPPED, value);
        exp_dropped = int'(value);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // commit: registers, program errors, commits while tiles stream
  // --------------------------------------------------------------------------
  task run_commit();
    prng         source;
    tile_set     base;
    tile_set     setup;
    tile_set     sets[4];
    logic [15:0] value;
    model_result outcome;
    int          first;
    int          tiles;
    int          commit_tile[7];
    real         commit_offset[7];
    realtime     commit_edge[7];
    int          set_of_commit[7];

    source = new(32'h0007_7007);

    // Read-write registers
    set_irq_mask(16'h01FF);
    expect_register(REG_IRQ_MASK, 16'h01FF, "IRQ_MASK");
    set_irq_mask(16'h00A5);
    expect_register(REG_IRQ_MASK, 16'h00A5, "IRQ_MASK");
    foreach (sampled_steps[k]) begin
      int i;
      i = sampled_steps[k];
      spi_write(REG_STEP_BASE + 7'(i), 16'h1234 + 16'(i * 16'h0F0F));
      staged_steps[i] = 16'h1234 + 16'(i * 16'h0F0F);
    end
    foreach (sampled_steps[k]) begin
      int i;
      i = sampled_steps[k];
      expect_register(REG_STEP_BASE + 7'(i), staged_steps[i], $sformatf("STEP[%0d]", i));
      expect_register(REG_ACTIVE_BASE + 7'(i), (i == 0) ? STEP_RESET : 16'h0000,
                      $sformatf("ACTIVE_STEP[%0d] before COMMIT", i));
    end
    spi_write(REG_WIDTH, 16'h0033);
    spi_write(REG_HEIGHT, 16'h0007);
    spi_write(REG_LENGTH, 16'h000B);
    staged_width  = 51;
    staged_height = 7;
    staged_length = 11;
    expect_register(REG_WIDTH, 16'h0033, "WIDTH");
    expect_register(REG_HEIGHT, 16'h0007, "HEIGHT");
    expect_register(REG_LENGTH, 16'h000B, "LENGTH");
    expect_register(REG_ACTIVE_WIDTH, 16'h0080, "ACTIVE_WIDTH before COMMIT");
    expect_register(REG_ACTIVE_HEIGHT, 16'h0080, "ACTIVE_HEIGHT before COMMIT");
    expect_register(REG_ACTIVE_LENGTH, 16'h0001, "ACTIVE_LENGTH before COMMIT");

    // Read-only and unlisted addresses ignore writes
    spi_write(REG_ID, 16'hFFFF);
    spi_write(REG_CONFIG, 16'h0000);
    spi_write(REG_STATUS, 16'hFFFF);
    spi_write(REG_TILES_DONE, 16'h1111);
    spi_write(REG_TILES_DROPPED, 16'h2222);
    spi_write(REG_LAST_PASSES, 16'h3333);
    spi_write(REG_ACTIVE_WIDTH, 16'h0010);
    spi_write(REG_ACTIVE_BASE, 16'h0000);
    foreach (unlisted_addresses[i]) spi_write(unlisted_addresses[i], 16'hFFFF);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    expect_register(REG_CONFIG, {8'd16, 8'(LANES)}, "CONFIG after a write");
    expect_register(REG_STATUS, 16'h0000, "STATUS after a write");
    expect_register(REG_TILES_DONE, 16'h0000, "TILES_DONE after a write");
    expect_register(REG_TILES_DROPPED, 16'h0000, "TILES_DROPPED after a write");
    expect_register(REG_LAST_PASSES, 16'h0000, "LAST_PASSES after a write");
    expect_register(REG_ACTIVE_WIDTH, 16'h0080, "ACTIVE_WIDTH after a write");
    expect_register(REG_ACTIVE_BASE, STEP_RESET, "ACTIVE_STEP[0] after a write");
    foreach (unlisted_addresses[i])
      expect_register(unlisted_addresses[i], 16'h0000, "unlisted address after a write");
    expect_register(REG_COMMIT, 16'h0000, "COMMIT");

    // Short and long frames
    spi_frame(1'b1, REG_IRQ_MASK, 16'h0111, value, 31);
    expect_register(REG_IRQ_MASK, 16'h00A5, "IRQ_MASK after a frame of 31 edges");
    spi_frame(1'b1, REG_IRQ_MASK, 16'h0122, value, 40);
    irq_mask = 16'h0122;
    expect_register(REG_IRQ_MASK, 16'h0122, "IRQ_MASK after a frame of 40 edges");
    spi_frame(1'b0, REG_ID, 16'h0000, value, 36);
    if (value !== CHIP_ID) fail($sformatf("ID reads %04h in a frame of 36 edges", value));

    // Frames while clk is stopped: every read returns 0, and one write
    // takes effect once clk runs again, whether a read follows or precedes it
    spi_write(REG_WIDTH, 16'h0055);
    staged_width = 85;
    expect_register(REG_WIDTH, 16'h0055, "WIDTH before clk stops");
    stop_clk();
    expect_register(REG_ID, 16'h0000, "ID with clk stopped");
    expect_register(REG_IRQ_MASK, 16'h0000, "IRQ_MASK with clk stopped");
    expect_register(REG_WIDTH, 16'h0000, "WIDTH with clk stopped");
    expect_register(REG_CONFIG, 16'h0000, "CONFIG with clk stopped");
    start_clk();
    expect_register(REG_WIDTH, 16'h0055, "WIDTH after clk restarts");

    stop_clk();
    spi_write(REG_IRQ_MASK, 16'h0136);
    expect_register(REG_ID, 16'h0000, "ID read after a write with clk stopped");
    start_clk();
    irq_mask = 16'h0136;
    expect_register(REG_IRQ_MASK, 16'h0136, "IRQ_MASK written with clk stopped, then a read");

    stop_clk();
    expect_register(REG_ID, 16'h0000, "ID read before a write with clk stopped");
    spi_write(REG_IRQ_MASK, 16'h0149);
    start_clk();
    irq_mask = 16'h0149;
    expect_register(REG_IRQ_MASK, 16'h0149, "IRQ_MASK written with clk stopped after a read");
    expect_register(REG_ID, CHIP_ID, "ID after clk restarts");

    // Invalid sets leave the active set as it was
    base = new(48, 6);
    base.add(step(ERODE, HEX, MASK));
    base.add(recon(SQUARE, 255));
    base.add(step(DILATE, SQUARE, MARKER));
    commit_set(base);
    check_active(base, "valid COMMIT");
    set_irq_mask(16'h0001 << EV_PROGRAM_ERROR);
    check_events("valid COMMIT");
    for (int k = 0; k < 10; k++) begin
      setup = new(48, 6);
      setup.add(step(ERODE, SQUARE, MASK));
      setup.add(recon(HEX, 9));
      case (k)
        0: setup.steps[0] = recon(SQUARE, 5);
        1: setup.steps[0] = step(ERODE, SQUARE, MARKER);
        2: setup.steps[1] = recon(HEX, 0);
        3: setup.width = 15;
        4: setup.width = 129;
        5: setup.height = 0;
        6: setup.height = 129;
        7: setup.length = 0;
        8: setup.length = 17;
        default: begin
          setup.steps[0] = step(DILATE, HEX, MARKER);
          setup.steps[5] = recon(SQUARE, 0);
        end
      endcase
      if (set_is_valid(setup)) fail($sformatf("bench: error case %0d is valid", k));
      stage_set(setup);
      spi_write(REG_COMMIT, 16'h0001);
      committed();
      #(100.0);
      if (pins.irq !== 1'b1)
        fail($sformatf("irq is %b after the invalid set %0d %s", pins.irq, k, setup.describe()));
      spi_write(REG_EVENTS, 16'h0001 << EV_PROGRAM_ERROR);
      if (pins.irq !== 1'b0)
        fail($sformatf("irq stays high after PROGRAM_ERROR was cleared (case %0d)", k));
      exp_events[EV_PROGRAM_ERROR] = 1'b0;
    end
    check_active(base, "after the invalid sets", 6);
    outcome = send(natural_image(source, 48, 6), "tile after the invalid sets");
    wait_results();
    check_passes(outcome, "tile after the invalid sets");

    // Limit 0 on the last step of an odd length is an error, and limit 1
    // there is accepted
    check_events("before the last-step limits");
    for (int length = 3; length <= 5; length += 2) begin
      string where;
      where = $sformatf("limit 0 on step %0d of %0d", length - 1, length);
      setup = new(16 + 8 * length, length);
      setup.add(step(ERODE, SQUARE, MASK));
      for (int i = 1; i < length - 1; i++)
        setup.add((i % 2 == 1) ? recon(HEX, 2 + i) : step(DILATE, SQUARE, MARKER));
      setup.add(recon(SQUARE, 0));
      if (set_is_valid(setup)) fail($sformatf("bench: %s is valid", where));
      stage_set(setup);
      commit_staged();
      #(100.0);
      if (pins.irq !== 1'b1) fail($sformatf("%s: irq is %b after COMMIT", where, pins.irq));
      check_active(active, where, 6);
      check_events(where);

      setup.steps[length - 1] = recon(SQUARE, 1);
      where = $sformatf("limit 1 on step %0d of %0d", length - 1, length);
      stage_set(setup);
      commit_staged();
      #(100.0);
      if (pins.irq !== 1'b0) fail($sformatf("%s: irq is %b after COMMIT", where, pins.irq));
      check_active(setup, where, length);
      check_events(where);
      outcome = send(natural_image(source, setup.width, setup.height),
                     {where, " ", setup.describe()});
      wait_results();
      check_passes(outcome, where);
      check_events({where, ", after its tile"});
    end

    // Limit 0 beyond the length is valid
    setup = new(16, 1);
    setup.add(step(GRADIENT, SQUARE, MASK));
    setup.steps[1] = recon(HEX, 0);
    stage_set(setup);
    spi_write(REG_STEP_BASE + 7'd1, setup.steps[1]);
    staged_steps[1] = setup.steps[1];
    commit_staged();
    check_active(staged_set(), "limit 0 beyond the length");
    outcome = send(noise_image(source, 16, 1), "limit 0 beyond the length");
    wait_results();
    check_passes(outcome, "limit 0 beyond the length");

    // RW1C: a write of 0 keeps a bit, a write of 1 clears only its own
    set_irq_mask(16'h0001);
    setup.width = 200;
    stage_set(setup);
    commit_staged();
    #(200.0);
    expect_register(REG_EVENTS, 16'h0021, "EVENTS with TILE_DONE and PROGRAM_ERROR");
    if (pins.irq !== 1'b1) fail("irq low with TILE_DONE enabled and set");
    spi_write(REG_EVENTS, 16'h0000);
    expect_register(REG_EVENTS, 16'h0021, "EVENTS after writing 0");
    spi_write(REG_EVENTS, 16'h0001);
    expect_register(REG_EVENTS, 16'h0020, "EVENTS after clearing TILE_DONE");
    #(100.0);
    if (pins.irq !== 1'b0) fail("irq high with only a masked event set");
    exp_events = 16'h0020;
    check_events("RW1C");

    // Commits racing tiles that stream without gaps. Each tile takes the
    // whole old or whole new program; near a commit either is accepted.
    for (int i = 0; i < 4; i++) sets[i] = new(64, 16);
    sets[0].add(step(ERODE, SQUARE, MASK));
    sets[1].add(step(DILATE, HEX, MASK));
    sets[1].add(step(GRADIENT, SQUARE, MARKER));
    sets[1].add(step(ERODE, HEX, MARKER));
    sets[2].add(step(GRADIENT, HEX, MASK));
    sets[2].add(recon(SQUARE, 3));
    sets[3].add(step(DILATE, SQUARE, MASK));
    sets[3].add(step(ERODE, SQUARE, MASK));
    commit_set(sets[0]);
    commit_offset = '{-400.0, -60.0, -20.0, 0.0, 20.0, 60.0, 400.0};
    tiles         = 17;
    align_camera();
    push_idle(200);
    first = next_tile;
    for (int k = 0; k < tiles; k++) void'(push_tile(natural_image(source, 64, 16)));
    for (int j = 0; j < 7; j++) begin
      commit_tile[j]   = first + 2 + 2 * j;
      commit_edge[j]   = planned_sot_time[commit_tile[j]] + commit_offset[j];
      set_of_commit[j] = (j + 1) % 4;
    end
    for (int k = 0; k < tiles; k++) begin
      int      id;
      int      older;
      int      newer;
      realtime sot;
      id    = first + k;
      sot   = planned_sot_time[id];
      older = 0;
      newer = 0;
      for (int j = 0; j < 7; j++) begin
        // A beat needs at most 300 ns to reach the core side of the FIFO
        if (commit_edge[j] + 5.0 * clk_period < sot) begin
          older = set_of_commit[j];
          newer = set_of_commit[j];
        end else if (commit_edge[j] < sot + 300.0) begin
          newer = set_of_commit[j];
        end
      end
      if (older == newer)
        void'(expect_tile(id, sent_tiles[id], sets[older], $sformatf("streamed tile %0d", k)));
      else
        void'(expect_tile(id, sent_tiles[id], sets[older], $sformatf("streamed tile %0d", k),
                          sets[newer]));
    end
    for (int j = 0; j < 7; j++) begin
      stage_set(sets[set_of_commit[j]]);
      spi_write_at(commit_edge[j], REG_COMMIT, 16'h0001);
      committed();
    end
    wait_results();
    for (int k = 0; k < tiles; k++) check_plan(first + k);
    check_active(sets[set_of_commit[6]], "after the streamed commits");
    check_pass_cycles("commit");
    check_counters("commit");
  endtask

  // clk stops at its next low phase
  task stop_clk();
    pins.clk_hold = 1'b1;
    #(2.0 * clk_period);
  endtask

  task start_clk();
    pins.clk_hold = 1'b0;
    #(10.0 * clk_period);
  endtask

  task check_active(tile_set setup, string where, int steps = 16);
    expect_register(REG_ACTIVE_WIDTH, 16'(setup.width), {where, ", ACTIVE_WIDTH"});
    expect_register(REG_ACTIVE_HEIGHT, 16'(setup.height), {where, ", ACTIVE_HEIGHT"});
    expect_register(REG_ACTIVE_LENGTH, 16'(setup.length), {where, ", ACTIVE_LENGTH"});
    for (int i = 0; i < steps; i++)
      expect_register(REG_ACTIVE_BASE + 7'(i), active.steps[i],
                      $sformatf("%s, ACTIVE_STEP[%0d]", where, i));
  endtask

  // --------------------------------------------------------------------------
  // framing: eol and sot faults, excess rows, odd widths, gaps with junk
  // --------------------------------------------------------------------------
  task run_framing();
    prng         source;
    tile_set     setup;
    model_result outcome;
    int          id;

    source = new(32'h0008_8008);
    setup  = new(16, 8);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(DILATE, HEX, MARKER));
    commit_set(setup);
    set_irq_mask(16'h0018);

    void'(send(natural_image(source, 16, 8), "framing 1"));
    void'(push_tile(natural_image(source, 16, 8), -1, 0, FAULT_EARLY_EOL, 2, 3));
    expect_drop(EV_FRAMING);
    void'(send(natural_image(source, 16, 8), "framing 3"));
    void'(push_tile(natural_image(source, 16, 8), -1, 0, FAULT_MISSING_EOL, 5));
    expect_drop(EV_FRAMING);
    void'(send(natural_image(source, 16, 8), "framing 5"));
    void'(push_tile(natural_image(source, 16, 8), 3));
    expect_drop(EV_FRAMING);
    void'(send(natural_image(source, 16, 8), "framing 7, sot before the last one ended"));
    void'(push_tile(natural_image(source, 16, 8), -1, 0, FAULT_EARLY_EOL, 7, 0));
    expect_drop(EV_FRAMING);
    void'(send(natural_image(source, 16, 8), "framing 9, gaps with junk", 40));
    wait_results();
    check_counters("framing faults");

    // Row 0 missing its eol, and a tile that arrives as the first one after
    // a dropped tile with no gap
    void'(push_tile(natural_image(source, 16, 8), -1, 0, FAULT_MISSING_EOL, 0));
    expect_drop(EV_FRAMING);
    outcome = send(natural_image(source, 16, 8), "framing 11");
    wait_results();
    check_counters("missing eol on row 0");

    // Beats of a dropped tile that follow the fault carry no pi_sot. They
    // are discarded without EXCESS, also when they hold more rows than a
    // tile, and the next tile is taken.
    setup = new(32, 6);
    setup.add(step(DILATE, SQUARE, MASK));
    setup.add(step(GRADIENT, HEX, MARKER));
    commit_set(setup);
    for (int k = 0; k < 4; k++) begin
      string where;
      case (k)
        0: begin
          where = "early eol on row 2, beat 5";
          id    = push_tile(natural_image(source, 32, 6), -1, 0, FAULT_EARLY_EOL, 2, 5);
        end
        1: begin
          where = "eol of row 3 one beat late";
          id    = push_tile(natural_image(source, 32, 6), -1, 0, FAULT_LATE_EOL, 3, 0);
        end
        2: begin
          where = "early eol on beat 0, nine rows behind it";
          id    = push_tile(natural_image(source, 32, 6), 10, 0, FAULT_EARLY_EOL, 0, 0);
        end
        default: begin
          where = "eol of row 1 seven beats late";
          id    = push_tile(natural_image(source, 32, 6), -1, 0, FAULT_LATE_EOL, 1, 6);
        end
      endcase
      expect_drop(EV_FRAMING);
      push_idle(12);
      wait_tile_sent(id);
      #(30.0 * pi_period());
      check_counters({"tail of a dropped tile, ", where});
      outcome = send(natural_image(source, 32, 6), {"tile after the tail, ", where});
      wait_results();
      check_passes(outcome, {"tile after the tail, ", where});
      check_counters({"tile after the tail, ", where});
    end
    setup = new(16, 8);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(DILATE, HEX, MARKER));
    commit_set(setup);

    // clk held low for 40 pixel cycles in the middle of a tile: the input
    // FIFO overflows and the tile is dropped
    id = push_tile(natural_image(source, 16, 8));
    expect_drop(EV_OVERFLOW);
    wait_tile_started(id);
    repeat (20) @(posedge pins.pi_clk);
    pins.clk_hold = 1'b1;
    repeat (40) @(posedge pins.pi_clk);
    pins.clk_hold = 1'b0;
    outcome = send(natural_image(source, 16, 8), "tile after the overflow");
    wait_results();
    check_passes(outcome, "overflow");
    check_counters("overflow");

    // 65 rows for a height of 64
    setup = new(16, 64);
    setup.add(step(GRADIENT, HEX, MASK));
    commit_set(setup);
    id = push_tile(natural_image(source, 16, 64), 65);
    void'(expect_tile(id, sent_tiles[id], setup, "65 rows for 64"));
    exp_events[EV_EXCESS] = 1'b1;
    outcome               = send(natural_image(source, 16, 64), "tile after the excess row");
    wait_results();
    check_passes(outcome, "excess");
    check_counters("excess");

    // 65 rows for a height of 64, the extra row 600 beats late, so that the
    // accepted tile's result is already leaving when the extra row arrives
    setup = new(128, 64);
    setup.add(step(ERODE, SQUARE, MASK));
    commit_set(setup);
    id = push_tile(natural_image(source, 128, 64), 65, 0, FAULT_NONE, 0, 0, 64, 600);
    void'(expect_tile(id, sent_tiles[id], setup, "65 rows for 64, late extra row"));
    exp_events[EV_EXCESS] = 1'b1;
    outcome               = send(natural_image(source, 128, 64), "tile after the late excess row");
    wait_results();
    check_passes(outcome, "late excess");
    check_counters("late excess");

    // Odd widths with junk in the unused high byte
    setup = new(17, 9);
    setup.add(step(DILATE, SQUARE, MASK));
    commit_set(setup);
    void'(send(noise_image(source, 17, 9), "17 x 9"));
    void'(send(noise_image(source, 17, 9), "17 x 9 with gaps", 30));
    setup = new(127, 3);
    setup.add(step(ERODE, HEX, MASK));
    setup.add(recon(HEX, 255));
    wait_tile_started(next_tile - 1);
    #(1000.0);
    commit_set(setup);
    outcome = send(natural_image(source, 127, 3), "127 x 3");
    wait_results();
    check_passes(outcome, "odd widths");
    check_pass_cycles("framing");
    check_counters("odd widths");

    drop_in_draining_buffer(source);
    sot_on_every_beat(source);
  endtask

  // pi_sot on every beat at the full camera rate: each beat drops the tile
  // of the beat before with FRAMING, the input FIFO never overflows, and the
  // complete tile after one idle cycle is taken
  task sot_on_every_beat(prng source);
    tile_set     setup;
    model_result outcome;
    int          run_beats[2] = '{40, 79};
    string       where;

    setup = new(16, 1);
    setup.add(step(ERODE, SQUARE, MASK));
    commit_set(setup);
    foreach (run_beats[k]) begin
      where = $sformatf("%0d beats with pi_sot", run_beats[k]);
      align_camera();
      push_sot_run(run_beats[k]);
      repeat (run_beats[k]) expect_drop(EV_FRAMING);
      push_idle(1);
      outcome = send(natural_image(source, 16, 1), {"tile after ", where});
      wait_results(50.0);
      check_passes(outcome, where);
      check_counters(where);
    end
  endtask

  // P (eight passes) drains from its marker while Q (sixteen passes) holds
  // the other two buffers, so L loads into the buffer that P drains from.
  // L breaks its framing on beat 10, and the buffer must return to P's
  // drain: N, narrower than P, then finds only that draining buffer and is
  // dropped for overtaking, and P's result leaves whole.
  task drop_in_draining_buffer(prng source);
    tile_set     short_set;
    tile_set     long_set;
    tile_set     narrow_set;
    model_result outcome;
    int          p;
    int          q;
    int          l;
    int          n;

    short_set = new(128, 16);
    short_set.add(step(ERODE, SQUARE, MASK));
    for (int i = 1; i < 8; i++) short_set.add(step(i % 3, (i % 2 == 1) ? HEX : SQUARE, MARKER));
    long_set = new(128, 16);
    long_set.add(step(DILATE, HEX, MASK));
    for (int i = 1; i < 16; i++) long_set.add(step(i % 3, (i % 2 == 0) ? HEX : SQUARE, MARKER));
    narrow_set = new(64, 16);
    narrow_set.add(step(ERODE, SQUARE, MASK));
    commit_set(short_set);
    stage_set(long_set);

    // P and Q back to back, L once Q has started, N behind L's tail
    align_camera();
    p = push_tile(natural_image(source, 128, 16));
    q = push_tile(natural_image(source, 128, 16));
    push_idle(40);
    l = push_tile(natural_image(source, 128, 16), 1, 0, FAULT_EARLY_EOL, 0, 10);
    push_idle(8);
    n = push_tile(natural_image(source, 64, 16));
    void'(expect_tile(p, sent_tiles[p], short_set, "P, drains while L loads"));
    void'(expect_tile(q, sent_tiles[q], long_set, "Q, runs while L and N arrive"));
    expect_drop(EV_FRAMING);
    expect_drop(EV_DROP_OVERTAKE);

    spi_write_at((planned_sot_time[p] + planned_sot_time[q]) / 2.0, REG_COMMIT, 16'h0001);
    committed();
    stage_set(narrow_set);
    spi_write_at(planned_sot_time[l] + 40.0 * pi_period(), REG_COMMIT, 16'h0001);
    committed();

    wait_results();
    foreach (planned_sot_time[i]) if (i >= p) check_plan(i);
    if (!result_first_time.exists(p) || !result_last_time.exists(p) ||
        !result_first_time.exists(q)) begin
      fail("drop in a draining buffer: results of P or Q missing");
    end else if (result_first_time[p] > tile_sot_time[l] ||
                 result_last_time[p] < tile_sot_time[n] + 64.0 * pi_period() ||
                 result_first_time[q] < tile_sot_time[n] + 64.0 * pi_period()) begin
      fail($sformatf("bench schedule: P drains %t to %t, Q from %t, L at %t, N at %t",
                     result_first_time[p], result_last_time[p], result_first_time[q],
                     tile_sot_time[l], tile_sot_time[n]));
    end

    outcome = send(natural_image(source, 64, 16), "tile after the drop in a draining buffer");
    wait_results();
    check_passes(outcome, "drop in a draining buffer");
    check_counters("drop in a draining buffer");
  endtask

  // --------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, with an access in the first
  // allowed cycle after it
  // --------------------------------------------------------------------------
  task run_resets();
    prng         source;
    tile_set     setup;
    tile_set     reset_set;
    model_result outcome;
    logic [15:0] value;
    int          a;
    int          b;
    int          c;
    realtime     effect;

    source = new(32'h0009_9009);
    expect_register(REG_ID, CHIP_ID, "first frame after rst_n");

    // rst_n in the middle of a write frame: the rest of the frame is ignored
    set_irq_mask(16'h00F0);
    fork
      spi_frame(1'b1, REG_IRQ_MASK, 16'h01FF, value);
      begin
        wait (spi_edges == 12);
        #(30.0);
        assert_reset();
        #(150.0);
        release_reset();
      end
    join
    expect_register(REG_IRQ_MASK, 16'h0000, "IRQ_MASK after rst_n within its write frame");
    spi_write(REG_WIDTH, 16'h0020);
    staged_width = 32;
    fork
      spi_frame(1'b1, REG_WIDTH, 16'h0040, value);
      begin
        wait (spi_edges == 30);
        #(10.0);
        assert_reset();
        #(150.0);
        release_reset();
      end
    join
    expect_register(REG_WIDTH, 16'h0080, "WIDTH after rst_n within its write frame");
    fork
      spi_frame(1'b0, REG_ID, 16'h0000, value);
      begin
        wait (spi_edges == 20);
        #(10.0);
        assert_reset();
        #(150.0);
        release_reset();
      end
    join
    if (value[11:0] !== 12'h000) fail($sformatf("read frame cut by rst_n returned %04h", value));
    set_irq_mask(16'h0001);
    expect_register(REG_IRQ_MASK, 16'h0001, "first write after rst_n within a frame");

    // rst_n while tiles load, run and drain; SPI 100 ns and pixels on the
    // 8th pi_clk edge after it rises, with the reset set (128 x 128 erosion)
    setup = new(32, 8);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(DILATE, SQUARE, MARKER));
    commit_set(setup);
    set_irq_mask(16'h0001);
    a = next_tile;
    for (int k = 0; k < 6; k++)
      void'(send(natural_image(source, 32, 8), $sformatf("before rst_n %0d", k)));
    wait_tile_started(a + 3);
    repeat (60) @(posedge pins.pi_clk);
    if (pins.irq !== 1'b1) fail("irq low before rst_n with TILE_DONE enabled");
    assert_reset();
    #(200.0);
    release_reset();
    fork
      begin
        expect_register(REG_ID, CHIP_ID, "SPI frame 100 ns after rst_n rises");
        expect_register(REG_IRQ_MASK, 16'h0000, "IRQ_MASK after rst_n");
        expect_register(REG_TILES_DONE, 16'h0000, "TILES_DONE after rst_n");
        expect_register(REG_ACTIVE_WIDTH, 16'h0080, "ACTIVE_WIDTH after rst_n");
      end
      begin
        wait_for_eighth_edge();
        a       = next_tile;
        outcome = send(natural_image(source, 128, 128),
                                     "full tile on the 8th pi_clk edge after rst_n");
        #(pi_period());
        if (tile_sot_time[a] - reset_rise_time > 8.0 * pi_period())
          fail("bench schedule: first tile after rst_n later than the 8th edge");
      end
    join
    wait_results();
    check_passes(outcome, "after rst_n");
    check_counters("after rst_n");

    // CORE_RESET while A drains, B runs or waits and C loads
    setup = new(128, 16);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(DILATE, HEX, MARKER));
    setup.add(step(ERODE, SQUARE, MARKER));
    commit_set(setup);
    set_irq_mask(16'h01FF);
    align_camera();
    a = next_tile;
    void'(send(natural_image(source, 128, 16), "A before CORE_RESET"));
    b = next_tile;
    void'(send(natural_image(source, 128, 16), "B lost to CORE_RESET"));
    c      = push_tile(natural_image(source, 128, 16));
    effect = planned_sot_time[c] + 8000.0;
    wait_until(effect - 6600.0);
    check_status(16'h0005, 16'h0005, "before CORE_RESET");
    fork
      spi_write_at(effect, REG_CONTROL, 16'h0001);
      begin
        wait_until(effect);
        check_streaming(effect, "CORE_RESET");
        wait_until(effect + 5.0 * clk_period);
        lose_current_result();
        expected.delete();
        #(8.0 * pi_period());
        output_forbidden = 1'b1;
      end
    join
    wait_tile_sent(c);
    #(1000.0);
    expect_register(REG_CONTROL, 16'h0001, "CONTROL during CORE_RESET");
    expect_register(REG_ACTIVE_WIDTH, 16'd128, "ACTIVE_WIDTH during CORE_RESET");
    expect_register(REG_IRQ_MASK, 16'h01FF, "IRQ_MASK during CORE_RESET");
    check_counters("during CORE_RESET");
    output_forbidden = 1'b0;
    spi_write(REG_CONTROL, 16'h0000);
    fork
      check_status(16'h0001, 16'h0001, "first frame after CORE_RESET");
      begin
        wait_for_eighth_edge();
        outcome = send(natural_image(source, 128, 16), "first tile after CORE_RESET");
      end
    join
    wait_results();
    check_passes(outcome, "after CORE_RESET");
    check_counters("after CORE_RESET");

    // PORT_RESET while A drains, B runs and C loads: B's result waits and
    // drains after the bit is cleared
    align_camera();
    a = next_tile;
    void'(send(natural_image(source, 128, 16), "A lost to PORT_RESET"));
    b       = next_tile;
    outcome = send(natural_image(source, 128, 16), "B kept through PORT_RESET");
    c       = push_tile(natural_image(source, 128, 16));
    effect  = planned_sot_time[c] + 1300.0;
    wait_until(effect - 6600.0);
    check_status(16'h0004, 16'h0004, "before PORT_RESET");
    fork
      spi_write_at(effect, REG_CONTROL, 16'h0002);
      begin
        wait_until(effect);
        check_streaming(effect, "PORT_RESET");
        wait_until(effect + 5.0 * clk_period);
        lose_current_result();
        #(8.0 * pi_period());
        output_forbidden = 1'b1;
      end
    join
    wait_tile_sent(c);
    #(2000.0);
    check_status(16'h0020, 16'h0020, "B's result waiting during PORT_RESET");
    expect_register(REG_TILES_DONE, 16'(exp_done), "TILES_DONE during PORT_RESET");
    expect_register(REG_TILES_DROPPED, 16'(exp_dropped), "TILES_DROPPED during PORT_RESET");
    output_forbidden = 1'b0;
    spi_write(REG_CONTROL, 16'h0000);
    fork
      expect_register(REG_CONTROL, 16'h0000, "first frame after PORT_RESET");
      begin
        wait_for_eighth_edge();
        outcome = send(natural_image(source, 128, 16), "first tile after PORT_RESET");
      end
    join
    wait_results();
    check_passes(outcome, "after PORT_RESET");
    check_counters("after PORT_RESET");

    // tap_trst_n while tiles stream: nothing else changes
    setup = new(32, 8);
    setup.add(step(DILATE, SQUARE, MASK));
    commit_set(setup);
    a = next_tile;
    for (int k = 0; k < 4; k++)
      outcome = send(natural_image(source, 32, 8), $sformatf("around tap_trst_n %0d", k));
    wait_tile_started(a + 1);
    pulse_tap_reset();
    expect_idcode("first TAP access after tap_trst_n");
    expect_register(REG_ID, CHIP_ID, "SPI frame after tap_trst_n");
    wait_results();
    check_passes(outcome, "after tap_trst_n");
    check_counters("after tap_trst_n");

    // tap_trst_n in Shift-DR, released at a tap_tck edge and 1 ns before one
    tap_release_at_edge(0.0, 1'b0, "tap_trst_n released at a tap_tck edge");
    tap_release_at_edge(1.0, 1'b0, "tap_trst_n released 1 ns before a tap_tck edge");
    tap_release_at_edge(1.0, 1'b1, "tap_trst_n released 1 ns before an edge, tap_tms one on the third");

    core_reset_across_pass_end(source);
  endtask

  // tap_trst_n falls in the high phase of tap_tck during a BYPASS scan and
  // rises the given lead before a rising edge of tap_tck, as the chip sees
  // both. With a lead of 0 the two change in one time step, and whether
  // that edge counts is a race. tap_tms is low on the held edges, so both
  // outcomes end in Run-Test/Idle and the IDCODE scan from the third edge
  // after the release must work.
  task tap_release_at_edge(input real lead, input bit hold_check, input string where);
    logic [31:0] value;
    int          held;

    // Reset in mid-scan
    tap_hold_bypass_one();
    pins.tap_tck = 1'b1;
    #(TCK_HALF / 2.0);
    pins.tap_trst_n = 1'b0;
    #(TCK_HALF / 4.0);
    if (pins.tap_tdo !== 1'b0)
      fail($sformatf("%s: tap_tdo is %b with tap_trst_n low", where, pins.tap_tdo));
    #(TCK_HALF / 4.0);
    pins.tap_tck = 1'b0;

    // A free controller would walk from Test-Logic-Reset into Shift-DR here
    tap_quiet_cycle(1'b0, $sformatf("Test-Logic-Reset, tap_trst_n low (%s)", where));
    tap_quiet_cycle(1'b1, $sformatf("Test-Logic-Reset, tap_trst_n low (%s)", where));
    tap_quiet_cycle(1'b0, $sformatf("Test-Logic-Reset, tap_trst_n low (%s)", where));
    tap_quiet_cycle(1'b0, $sformatf("Test-Logic-Reset, tap_trst_n low (%s)", where));

    // Release
    pins.tap_tms = 1'b0;
    pins.tap_tdi = 1'b1;
    #(TCK_HALF - lead - RESET_COPY_DELAY);
    pins.tap_trst_n = 1'b1;
    #(lead + RESET_COPY_DELAY);
    if (pins.tap_tdo !== 1'b0)
      fail($sformatf("%s: tap_tdo is %b at the release", where, pins.tap_tdo));
    pins.tap_tck = 1'b1;
    #(TCK_HALF);
    pins.tap_tck = 1'b0;

    // An edge in the time step of the release is not after it
    held = (lead > 0.0) ? TAP_RELEASE_EDGES - 1 : TAP_RELEASE_EDGES;
    repeat (held)
      tap_quiet_cycle(1'b0, $sformatf("Test-Logic-Reset after the release (%s)", where));

    // A tap_tms one on the third edge keeps Test-Logic-Reset. Had the held
    // edges been followed, it would leave Run-Test/Idle for Select-DR-Scan
    // and put the scan below out of step.
    if (hold_check) tap_quiet_cycle(1'b1, $sformatf("Test-Logic-Reset (%s)", where));

    // IDCODE scan
    tap_reset_state = 1'b1;
    tap_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", where, value, IDCODE_VALUE));
  endtask

  // CORE_RESET in each cycle around the end of the first pass of a 16 x 4
  // tile, latest first. A pass cut before its last write has not ended, so
  // PASS_CYCLES, cleared before each tile, must read 0 or the pass time of
  // H + 9 cycles, whatever state the previous cut left behind. The window
  // counts core cycles from the tile's last beat to the last edge of the
  // CONTROL frame, and its cuts must fall on both sides of the pass end.
  localparam int CUT_EARLIEST = 48;
  localparam int CUT_LATEST   = 64;

  task core_reset_across_pass_end(prng source);
    tile_set     setup;
    logic [15:0] value;
    realtime     last_beat;
    int          id;
    int          pass_time;
    int          before_end;
    int          after_end;

    setup = new(16, 4);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(DILATE, SQUARE, MARKER));
    commit_set(setup);
    pass_time  = 4 + 9;
    before_end = 0;
    after_end  = 0;
    spi_write(REG_PASS_CYCLES, 16'h0000);

    for (int k = CUT_LATEST; k >= CUT_EARLIEST; k--) begin
      align_camera();
      push_idle(220);
      id        = push_tile(natural_image(source, 16, 4));
      last_beat = planned_sot_time[id] + 15.0 * pi_period();
      spi_write_at(last_beat + real'(k) * clk_period, REG_CONTROL, 16'h0001);
      spi_read(REG_PASS_CYCLES, value);
      if (value == 16'h0000) before_end++;
      else if (int'(value) == pass_time) after_end++;
      else
        fail($sformatf("CORE_RESET %0d cycles after the last beat: PASS_CYCLES %0d, not 0 or %0d",
                       k, value, pass_time));
      spi_write(REG_PASS_CYCLES, 16'h0000);
      spi_write(REG_CONTROL, 16'h0000);
    end

    note($sformatf("CORE_RESET across a pass end: %0d cuts before it, %0d after it", before_end,
                   after_end));
    if (before_end == 0 || after_end == 0)
      fail("bench schedule: the CORE_RESET cuts do not straddle the end of the pass");
    check_counters("after CORE_RESET across a pass end");
  endtask

  // --------------------------------------------------------------------------
  // widths: rows of five to seven words, with exact pass times
  // --------------------------------------------------------------------------
  task run_widths();
    prng         source;
    int          widths[10]  = '{72, 65, 80, 90, 96, 81, 100, 112, 97, 112};
    int          heights[10] = '{24, 9, 17, 20, 13, 1, 2, 30, 40, 3};
    tile_set     setup;
    image        tile;
    model_result outcome;
    logic [15:0] value;

    source = new(32'h000C_C00C);
    set_irq_mask(16'h0001 << EV_PASS_LIMIT);

    for (int k = 0; k < 10; k++) begin
      int    width;
      int    height;
      bit    reconstruction;
      int    longest;
      string name;
      width  = widths[k];
      height = heights[k];
      setup  = new(width, height);
      case (k)
        0: begin
          setup.add(step(ERODE, SQUARE, MASK));
          setup.add(step(DILATE, HEX, MARKER));
          setup.add(step(GRADIENT, SQUARE, MARKER));
          tile = natural_image(source, width, height);
        end
        1: begin
          setup.add(step(ERODE, HEX, MASK));
          setup.add(recon(SQUARE, 255));
          tile = serpentine_image(source, width, height);
        end
        2: begin
          setup.add(step(GRADIENT, HEX, MASK));
          setup.add(step(ERODE, SQUARE, MARKER));
          setup.add(step(DILATE, SQUARE, MASK));
          tile = noise_image(source, width, height);
        end
        3: begin
          setup.add(step(DILATE, SQUARE, MASK));
          setup.add(step(ERODE, HEX, MARKER));
          setup.add(recon(HEX, 255));
          tile = binary_image(source, width, height, 12);
        end
        4: begin
          setup.add(step(DILATE, HEX, MASK));
          setup.add(step(ERODE, HEX, MARKER));
          setup.add(step(GRADIENT, HEX, MARKER));
          tile = natural_image(source, width, height);
        end
        5: begin
          setup.add(step(ERODE, SQUARE, MASK));
          setup.add(recon(HEX, 255));
          tile = noise_image(source, width, height);
        end
        6: begin
          setup.add(step(GRADIENT, SQUARE, MASK));
          setup.add(step(DILATE, HEX, MARKER));
          setup.add(step(ERODE, SQUARE, MASK));
          tile = noise_image(source, width, height);
        end
        7: begin
          setup.add(step(ERODE, SQUARE, MASK));
          setup.add(recon(SQUARE, 255));
          tile = serpentine_image(source, width, height);
        end
        8: begin
          setup.add(step(ERODE, SQUARE, MASK));
          setup.add(step(ERODE, SQUARE, MARKER));
          setup.add(recon(HEX, 255));
          tile = binary_image(source, width, height, 30);
        end
        default: begin
          setup.add(step(ERODE, HEX, MASK));
          setup.add(recon(SQUARE, 2));
          tile = serpentine_image(source, width, height);
        end
      endcase

      reconstruction = 1'b0;
      for (int i = 0; i < setup.length; i++)
        if (setup.steps[i][1:0] == 2'(RECONSTRUCT)) reconstruction = 1'b1;
      longest = pass_time(width, height, 1'b0);
      if (reconstruction && pass_time(width, height, 1'b1) > longest)
        longest = pass_time(width, height, 1'b1);

      commit_set(setup);
      spi_write(REG_PASS_CYCLES, 16'h0000);
      name    = {"widths ", setup.describe()};
      outcome = send(tile, name);
      note($sformatf("%s: %0d passes of at most %0d cycles expected", name, outcome.passes,
                     longest));
      wait_results();
      check_passes(outcome, name);
      spi_read(REG_PASS_CYCLES, value);
      if (int'(value) != longest)
        fail($sformatf("%s: PASS_CYCLES is %0d, the pass table gives %0d", name, value, longest));
    end
    check_counters("widths");

    clear_among_pass_ends(source);
  endtask

  // Twenty 16 x 4 tiles, each with two reconstruction passes of 19 cycles
  // followed by fourteen neighborhood passes of 13. The clearing write to
  // PASS_CYCLES lands among the short passes, 7 ns later on each tile, so
  // the writes sweep more than one pass period and one meets a pass end.
  // Every read must give 13, since a write in the cycle of a pass end must
  // not keep the longer passes before it.
  task clear_among_pass_ends(prng source);
    tile_set     setup;
    model_result outcome;
    logic [15:0] value;
    int          id;
    int          short_pass;
    realtime     tile_end;

    setup = new(16, 4);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(recon(SQUARE, 2));
    for (int i = 2; i < 16; i++) setup.add(step(i % 3, (i % 2 == 1) ? HEX : SQUARE, MARKER));
    commit_set(setup);
    short_pass = pass_time(16, 4, 1'b0);
    if (pass_time(16, 4, 1'b1) <= short_pass)
      fail("bench: reconstruction passes are not the longer ones");

    for (int k = 0; k < 20; k++) begin
      align_camera();
      push_idle(120);
      id       = next_tile;
      outcome  = send(natural_image(source, 16, 4), $sformatf("clear among pass ends %0d", k));
      tile_end = planned_sot_time[id] + 31.0 * pi_period();
      spi_write_at(tile_end + 800.0 + real'(k) * 7.0, REG_PASS_CYCLES, 16'h0000);
      wait_results();
      spi_read(REG_PASS_CYCLES, value);
      if (int'(value) != short_pass)
        fail($sformatf("clear among pass ends %0d: PASS_CYCLES is %0d, expected %0d", k, value,
                       short_pass));
    end
    check_passes(outcome, "clear among pass ends");
    check_counters("clear among pass ends");
  endtask

  // --------------------------------------------------------------------------
  // bist: TAP instructions, March C- on an idle chip and mid-tile
  // --------------------------------------------------------------------------
  task run_bist();
    prng         source;
    tile_set     setup;
    model_result outcome;
    logic [31:0] value;
    logic [15:0] status;
    logic [3:0]  captured;
    realtime     start;
    real         cycles;
    int          a;

    source = new(32'h000A_A00A);

    // IDCODE is selected after reset and is the first TAP access
    expect_idcode("IDCODE after tap_trst_n");
    if (pins.bist_done !== 1'b0 || pins.bist_fail !== 1'b0)
      fail("bist_done or bist_fail set after reset");
    tap_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b", captured));
    tap_dr(9, 32'h0000_0135, value);
    if (value[8:0] !== 9'h06A) fail($sformatf("BYPASS returned %03h for 135", value[8:0]));
    tap_instruction(4'h5);
    tap_dr(9, 32'h0000_00CB, value);
    if (value[8:0] !== 9'h196)
      fail($sformatf("unused instruction returned %03h for 0CB", value[8:0]));
    tap_instruction(IR_IDCODE);
    expect_idcode("IDCODE instruction");
    tap_instruction(IR_BYPASS);
    tap_tms_reset();
    expect_idcode("IDCODE after five TMS ones");
    tap_instruction(IR_BIST_STATUS);
    tap_dr(14, 32'h0, value);
    if (value[13:0] !== 14'h0000)
      fail($sformatf("BIST_STATUS is %04h before any run", value[13:0]));

    tap_pause_states();
    tap_reset_mid_scan();

    setup = new(32, 8);
    setup.add(step(ERODE, HEX, MASK));
    commit_set(setup);
    set_irq_mask(16'h0040);
    void'(send(natural_image(source, 32, 8), "tile before BIST"));
    wait_results();
    check_events("before BIST");

    // BIST on an idle chip; a second start and tap_trst_n during the run
    // change nothing, and a tile sent meanwhile is not taken
    tap_instruction(IR_BIST_CTRL);
    bist_finished = 1'b0;
    tap_dr(1, 32'h1, value);
    start = tap_update_time;
    if (value[0] !== 1'b0) fail("BIST_CTRL did not capture 0");
    output_forbidden = 1'b1;
    check_status(16'h0008, 16'h0008, "BIST running");
    #(20000.0);
    pulse_tap_reset();
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 32'h1, value);
    void'(push_tile(natural_image(source, 32, 8)));
    wait_bist(start, "idle BIST");
    output_forbidden = 1'b0;
    wait_for_eighth_edge();
    outcome = send(natural_image(source, 32, 8), "tile on the 8th pi_clk edge after BIST");
    check_status(16'h0008, 16'h0000, "after the idle BIST run");
    tap_instruction(IR_BIST_STATUS);
    tap_dr(14, 32'h0, value);
    if (value[13:0] !== 14'h0001)
      fail($sformatf("BIST_STATUS is %04h after a clean run", value[13:0]));
    wait_results();
    check_passes(outcome, "after idle BIST");
    check_counters("after idle BIST");

    // BIST started while A drains and B loads: both are lost
    setup = new(64, 32);
    setup.add(step(ERODE, SQUARE, MASK));
    setup.add(step(DILATE, SQUARE, MARKER));
    commit_set(setup);
    align_camera();
    a = next_tile;
    void'(send(natural_image(source, 64, 32), "A lost to BIST"));
    void'(push_tile(natural_image(source, 64, 32)));
    void'(push_tile(natural_image(source, 64, 32)));
    tap_instruction(IR_BIST_CTRL);
    wait_until(planned_sot_time[a + 1] + 10000.0 - 5.0 * 2.0 * TCK_HALF);
    bist_finished = 1'b0;
    tap_dr(1, 32'h1, value);
    start = tap_update_time;
    check_streaming(start, "BIST start mid-tile");
    lose_current_result();
    expected.delete();
    #(1000.0);
    output_forbidden = 1'b1;
    if (pins.bist_done !== 1'b0) fail("bist_done did not fall when BIST started");
    wait_bist(start, "BIST mid-tile");
    output_forbidden = 1'b0;
    wait_for_eighth_edge();
    outcome = send(natural_image(source, 64, 32), "tile on the 8th edge after BIST mid-tile");
    check_status(16'h0008, 16'h0000, "after the BIST run started mid-tile");
    tap_instruction(IR_BIST_STATUS);
    tap_dr(14, 32'h0, value);
    if (value[13:0] !== 14'h0001)
      fail($sformatf("BIST_STATUS is %04h after the run started mid-tile", value[13:0]));
    wait_results();
    check_passes(outcome, "after BIST mid-tile");
    expect_register(REG_TILES_DONE, 16'(exp_done), "TILES_DONE after BIST mid-tile");
    expect_register(REG_TILES_DROPPED, 16'(exp_dropped), "TILES_DROPPED after BIST mid-tile");
    exp_events[EV_BIST_ABORT] = 1'b1;
    check_events("after BIST mid-tile");

    bist_at_result_end(source);
    bist_across_result_end(source);
    bist_across_tile_start(source);

    // rst_n during BIST, with the TAP in Shift-DR: the run is lost, the TAP
    // returns to Test-Logic-Reset and the chip works on
    tap_instruction(IR_BIST_CTRL);
    bist_finished = 1'b0;
    tap_dr(1, 32'h1, value);
    #(20000.0);
    tap_hold_bypass_one();
    assert_reset();
    #(20.0);
    if (pins.tap_tdo !== 1'b0) fail($sformatf("tap_tdo is %b with rst_n low", pins.tap_tdo));
    #(180.0);
    release_reset();
    tap_stay_in_reset();
    expect_idcode("IDCODE after rst_n in Shift-DR");
    setup = new(32, 8);
    setup.add(step(DILATE, HEX, MASK));
    commit_set(setup);
    #(20000.0);
    if (pins.bist_done !== 1'b0) fail("bist_done rose after rst_n ended the BIST run");
    check_status(16'h0008, 16'h0000, "after rst_n ended the BIST run");
    outcome = send(natural_image(source, 32, 8), "tile after rst_n during BIST");
    wait_results();
    check_passes(outcome, "after rst_n during BIST");
    check_counters("after rst_n during BIST");
  endtask

  // BIST started through the TAP while the last beats of a 64 x 4 result
  // leave: the result is lost and sets BIST_ABORT. A start once the last beat
  // has left loses nothing and sets no event. Update-DR comes five tap_tck
  // cycles after the scan starts.
  task bist_at_result_end(prng source);
    tile_set     setup;
    logic [31:0] value;
    realtime     start;
    int          beats;
    int          update_beats[3] = '{108, 114, 0};
    int          id;
    string       where;

    setup = new(64, 4);
    setup.add(step(ERODE, SQUARE, MASK));
    commit_set(setup);
    beats = 4 * 32;
    foreach (update_beats[k]) begin
      where = (update_beats[k] > 0) ? $sformatf("BIST_CTRL update at result beat %0d of %0d",
                                                update_beats[k], beats)
                                    : "BIST_CTRL update after the last result beat";
      tap_instruction(IR_BIST_CTRL);
      align_camera();
      id = next_tile;
      void'(send(natural_image(source, 64, 4), where));
      if (update_beats[k] > 0) begin
        while (!result_first_time.exists(id)) #(pi_half());
        wait_until(result_first_time[id] + real'(update_beats[k] - 1) * pi_period() -
                   5.0 * 2.0 * TCK_HALF);
      end else begin
        wait_results();
      end
      bist_finished = 1'b0;
      tap_dr(1, 32'h1, value);
      start = tap_update_time;
      if (update_beats[k] > 0) begin
        check_streaming(start, where);
        lose_current_result();
        #(1000.0);
        output_forbidden = 1'b1;
        note($sformatf("%s: %0d of %0d beats out", where, current_beat, beats));
        if (result_last_time.exists(id))
          fail($sformatf("%s: the result left whole", where));
        exp_events[EV_BIST_ABORT] = 1'b1;
      end
      wait_bist(start, where);
      output_forbidden = 1'b0;
      if (update_beats[k] > 0) begin
        expect_register(REG_TILES_DONE, 16'(exp_done), {"TILES_DONE after ", where});
        expect_register(REG_TILES_DROPPED, 16'(exp_dropped), {"TILES_DROPPED after ", where});
      end
      check_counters({"after ", where});
    end
  endtask

  // BIST_CTRL updates around the end of a 64 x 4 result, so that the falling
  // edge of tap_tck in Update-DR comes from 14 down to 0 pi_clk cycles before
  // the rising edge that samples the result's last beat, in half-cycle steps.
  // A result that leaves whole sets TILE_DONE alone and counts in TILES_DONE.
  // A result cut short sets BIST_ABORT alone and does not count.
  localparam int STOP_SWEEP_STEPS = 28;

  task bist_across_result_end(prng source);
    tile_set     setup;
    logic [31:0] value;
    realtime     start;
    realtime     last_edge;
    realtime     leave_edge;
    realtime     stop_edge;
    real         lead;
    real         stop_delay;
    real         longest_stop;
    int          beats;
    int          id;
    int          whole_points;
    int          cut_points;
    string       where;

    setup = new(64, 4);
    setup.add(step(ERODE, SQUARE, MASK));
    commit_set(setup);
    set_irq_mask(16'h0000);
    check_counters("before the BIST sweep across a result end");
    beats        = 4 * 32;
    longest_stop = -1.0e9;
    whole_points = 0;
    cut_points   = 0;

    for (int k = STOP_SWEEP_STEPS; k >= 0; k--) begin
      lead  = real'(k) / 2.0;
      where = $sformatf("BIST_CTRL update %0.1f cycles before the last result beat", lead);
      tap_instruction(IR_BIST_CTRL);
      align_camera();
      id = next_tile;
      void'(send(natural_image(source, 64, 4), where));

      // The monitor sees a beat half a cycle after its launch, and the
      // next rising edge samples it
      while (!result_first_time.exists(id)) #(pi_half());
      last_edge = result_first_time[id] + (real'(beats) - 0.5) * pi_period();
      wait_until(last_edge - lead * pi_period() - 5.0 * 2.0 * TCK_HALF);
      bist_finished = 1'b0;
      tap_dr(1, 32'h1, value);
      start      = tap_update_time;
      leave_edge = start + TCK_HALF;
      if (start - (last_edge - lead * pi_period()) > 0.01 ||
          start - (last_edge - lead * pi_period()) < -0.01)
        fail($sformatf("bench schedule: %s came at %t", where, start));
      lose_current_result();
      #(1000.0);
      output_forbidden = 1'b1;
      wait_bist(start, where);
      output_forbidden = 1'b0;

      // Outcome as seen at the po_ pins
      stop_edge  = last_beat_time + pi_half();
      stop_delay = (stop_edge - leave_edge) / pi_period();
      if (stop_delay > longest_stop) longest_stop = stop_delay;
      if (last_beat_time - result_first_time[id] >
          real'(current_beat - 1) * pi_period() + 0.01)
        fail($sformatf("%s: idle cycles among the %0d beats that left", where, current_beat));
      if (result_last_time.exists(id)) begin
        whole_points++;
        note($sformatf("%s: result whole, output stopped %0.2f cycles after the tap_tck edge",
                       where, stop_delay));
      end else begin
        cut_points++;
        exp_events[EV_BIST_ABORT] = 1'b1;
        note($sformatf("%s: %0d of %0d beats, output stopped %0.2f cycles after the tap_tck edge",
                       where, current_beat, beats, stop_delay));
      end
      check_counters({"after ", where});
    end

    note($sformatf("BIST sweep across a result end: %0d results whole, %0d cut", whole_points,
                   cut_points));
    note($sformatf("longest output stop after tap_tck left Update-DR: %0.2f pi_clk cycles",
                   longest_stop));
    if (whole_points == 0 || cut_points == 0)
      fail("bench schedule: the BIST sweep does not straddle the end of the result");
  endtask

  // BIST_CTRL updates around the first beat of a 64 x 4 tile, which the pins
  // take from 6 cycles before to 3 cycles after the rising edge of tap_tck
  // that leaves Update-DR, in half-cycle steps. The hold cannot reach the
  // input port within three cycles of that edge, so each of these tiles is
  // lost and sets BIST_ABORT alone. A tile that starts 20 cycles after the
  // edge meets the held port, and its beats are discarded without an event.
  localparam int TILE_SWEEP_FIRST = -12;
  localparam int TILE_SWEEP_LAST  = 6;
  localparam int TILE_HELD_OFFSET = 20;

  task bist_across_tile_start(prng source);
    tile_set     setup;
    logic [31:0] value;
    realtime     start;
    realtime     leave_edge;
    real         offset;
    int          id;
    int          errors_before;
    int          good_points;
    string       where;

    setup = new(64, 4);
    setup.add(step(ERODE, SQUARE, MASK));
    commit_set(setup);
    set_irq_mask(16'h0000);
    check_counters("before the BIST sweep across a tile start");
    good_points = 0;

    for (int k = TILE_SWEEP_FIRST; k <= TILE_SWEEP_LAST + 1; k++) begin
      offset = (k <= TILE_SWEEP_LAST) ? real'(k) / 2.0 : real'(TILE_HELD_OFFSET);
      where  = $sformatf("first tile beat %0.1f cycles after tap_tck left Update-DR", offset);
      errors_before = errors;
      tap_instruction(IR_BIST_CTRL);
      align_camera();
      push_idle(100);
      id         = push_tile(natural_image(source, 64, 4));
      leave_edge = planned_sot_time[id] - offset * pi_period();
      wait_until(leave_edge - TCK_HALF - 5.0 * 2.0 * TCK_HALF);
      bist_finished = 1'b0;
      tap_dr(1, 32'h1, value);
      start = tap_update_time;
      if (start + TCK_HALF - leave_edge > 0.01 || start + TCK_HALF - leave_edge < -0.01)
        fail($sformatf("bench schedule: %s, Update-DR came at %t", where, start));
      output_forbidden = 1'b1;
      if (offset <= 3.0) exp_events[EV_BIST_ABORT] = 1'b1;
      wait_bist(start, where);
      check_plan(id);
      if (camera.size() != 0 || !tile_end_time.exists(id))
        fail($sformatf("bench schedule: %s, tile still being sent when bist_done rose", where));

      // All buffers are free after the run, so nothing of the tile may leave
      #(2000.0);
      output_forbidden = 1'b0;
      check_counters({"after ", where});
      if (errors == errors_before) good_points++;
    end

    note($sformatf("BIST sweep across a tile start: %0d of %0d points as specified", good_points,
                   TILE_SWEEP_LAST - TILE_SWEEP_FIRST + 2));
  endtask

  // --------------------------------------------------------------------------
  // bist_fault: March C- against a cell that the testbench holds stuck
  // --------------------------------------------------------------------------
  // The stuck cell comes from a model wrapper outside this bench, which takes
  // the same +stuck_macro. Without it the run fails, since no macro fails.
  task run_bist_fault();
    logic [31:0] value;
    logic [13:0] expected_status;
    realtime     start;
    int          macro;

    if (!$value$plusargs("stuck_macro=%d", macro) || macro < 0 || macro > 11) begin
      fail("bist_fault needs +stuck_macro=0..11");
      return;
    end
    expected_status = 14'h0003 | (14'h0004 << macro);

    tap_instruction(IR_BIST_CTRL);
    bist_finished = 1'b0;
    tap_dr(1, 32'h1, value);
    start = tap_update_time;
    #(20000.0);
    if (pins.bist_done !== 1'b0 || pins.bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b while BIST runs", pins.bist_done,
                     pins.bist_fail));
    tap_instruction(IR_BIST_STATUS);
    tap_dr(14, 32'h0, value);
    if (value[13:0] !== 14'h0000)
      fail($sformatf("BIST_STATUS is %04h while BIST runs", value[13:0]));

    wait_bist(start, $sformatf("BIST with a stuck cell in macro %0d", macro), 1'b1);
    tap_instruction(IR_BIST_STATUS);
    tap_dr(14, 32'h0, value);
    if (value[13:0] !== expected_status)
      fail($sformatf("BIST_STATUS is %04h with a stuck cell in macro %0d, expected %04h",
                     value[13:0], macro, expected_status));
    else
      note($sformatf("BIST_STATUS %04h: fail bit %0d for macro %0d", value[13:0], macro + 2,
                     macro));
  endtask

  // Scans through Pause-IR and Pause-DR, and scans that update unshifted
  task tap_pause_states();
    logic [31:0] first;
    logic [31:0] second;
    bit          unused;

    // BIST_STATUS in two halves around Pause-IR, then Exit2-IR to Update-IR.
    // Its 14 bits capture 0 before any run, where a 1-bit register would
    // return the shifted ones.
    tap_enter_idle();
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift(2, 32'(IR_BIST_STATUS), 1'b1, first);
    tap_quiet_cycle(1'b0, "Exit1-IR");
    tap_quiet_cycle(1'b0, "Pause-IR");
    tap_quiet_cycle(1'b1, "Pause-IR");
    tap_quiet_cycle(1'b0, "Exit2-IR");
    tap_shift(2, 32'(IR_BIST_STATUS >> 2), 1'b1, second);
    tap_quiet_cycle(1'b0, "Exit1-IR");
    tap_quiet_cycle(1'b1, "Pause-IR");
    tap_quiet_cycle(1'b1, "Exit2-IR");
    tap_quiet_cycle(1'b0, "Update-IR");
    if ({second[1:0], first[1:0]} !== 4'b0001)
      fail($sformatf("instruction register captured %b%b across Pause-IR", second[1:0],
                     first[1:0]));
    tap_dr(14, 32'h0000_3FFF, first);
    if (first[13:0] !== 14'h0000)
      fail($sformatf("BIST_STATUS loaded across Pause-IR returned %04h for 3FFF", first[13:0]));

    // Capture-IR straight to Update-IR loads the captured 0001, IDCODE
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_quiet_cycle(1'b1, "Capture-IR");
    tap_quiet_cycle(1'b1, "Exit1-IR");
    tap_quiet_cycle(1'b0, "Update-IR");
    expect_idcode("IDCODE from an unshifted instruction scan");

    // IDCODE in 10 and 22 bits around Pause-DR
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift(10, 32'h0, 1'b1, first);
    tap_quiet_cycle(1'b0, "Exit1-DR");
    repeat (3) tap_quiet_cycle(1'b0, "Pause-DR");
    tap_quiet_cycle(1'b1, "Pause-DR");
    tap_quiet_cycle(1'b0, "Exit2-DR");
    tap_shift(22, 32'h0, 1'b1, second);
    tap_quiet_cycle(1'b1, "Exit1-DR");
    tap_quiet_cycle(1'b0, "Update-DR");
    if ({second[21:0], first[9:0]} !== TAP_IDCODE)
      fail($sformatf("IDCODE reads %08h across Pause-DR", {second[21:0], first[9:0]}));

    // Capture-DR to Exit1-DR, then Pause-DR and Exit2-DR back to Shift-DR:
    // the captured IDCODE is shifted out whole
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_quiet_cycle(1'b1, "Capture-DR");
    tap_quiet_cycle(1'b0, "Exit1-DR");
    tap_quiet_cycle(1'b1, "Pause-DR");
    tap_quiet_cycle(1'b0, "Exit2-DR");
    tap_shift(32, 32'h0, 1'b1, first);
    tap_quiet_cycle(1'b0, "Exit1-DR");
    tap_quiet_cycle(1'b1, "Pause-DR");
    tap_quiet_cycle(1'b1, "Exit2-DR");
    tap_quiet_cycle(1'b0, "Update-DR");
    if (first !== TAP_IDCODE)
      fail($sformatf("IDCODE reads %08h after Capture-DR to Exit1-DR", first));
  endtask

  // Stops in Shift-DR with BYPASS selected and a 1 on tap_tdo
  task tap_hold_bypass_one();
    bit unused;
    tap_instruction(IR_BYPASS);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b1, unused);
    tap_cycle(1'b0, 1'b1, unused);
    #(TCK_HALF);
    if (pins.tap_tdo !== 1'b1)
      fail($sformatf("tap_tdo is %b after BYPASS took a 1", pins.tap_tdo));
  endtask

  // tap_trst_n in Shift-DR: tap_tdo falls at once, and the controller
  // returns to Test-Logic-Reset with IDCODE selected
  task tap_reset_mid_scan();
    tap_hold_bypass_one();
    pins.tap_trst_n = 1'b0;
    #(20.0);
    if (pins.tap_tdo !== 1'b0) fail($sformatf("tap_tdo is %b with tap_trst_n low", pins.tap_tdo));
    #(180.0);
    tap_release();
    tap_stay_in_reset();
    expect_idcode("IDCODE after tap_trst_n in Shift-DR");
  endtask

  // A TMS one holds Test-Logic-Reset, so a reset to any other state puts
  // the following scan out of step
  task tap_stay_in_reset();
    bit unused;
    tap_cycle(1'b1, 1'b0, unused);
  endtask

  bit bist_finished = 1'b0;

  task bist_done_loop();
    forever begin
      @(negedge pins.bist_done);
      if (bist_finished && pins.rst_n)
        fail("bist_done fell with no BIST start");
    end
  endtask

  task wait_bist(input realtime start, input string where, input bit fail_expected = 1'b0);
    realtime deadline;
    real     cycles;
    deadline = start + 1.5 * real'(BIST_MAX) * clk_period;
    // The inner fork sits in its own process, so that disable fork stops
    // only the timer and not the bench's loops
    fork
      begin
        fork
          wait (pins.bist_done === 1'b1);
          wait_until(deadline);
        join_any
        disable fork;
      end
    join
    cycles = ($realtime - start) / clk_period;
    if (pins.bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done not set %0.0f cycles after the start", where, cycles));
      return;
    end
    note($sformatf("%s: bist_done after %0.0f core cycles", where, cycles));
    bist_finished = 1'b1;
    if (cycles < real'(BIST_MIN) || cycles > real'(BIST_MAX))
      fail($sformatf("%s: BIST took %0.0f cycles, expected %0d..%0d", where, cycles, BIST_MIN,
                     BIST_MAX));
    if (pins.bist_fail !== fail_expected)
      fail($sformatf("%s: bist_fail is %b, expected %b", where, pins.bist_fail, fail_expected));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  function new(virtual mpe_pins bench_pins);
    string text;
    pins       = bench_pins;
    gap_source = new(32'h0BAD_CAFE);
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    pins.pi_period = PI_DEFAULT_PERIOD;
    if ($value$plusargs("pi_period_ns=%s", text)) pins.pi_period = text.atoreal();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("golden_dir=%s", golden_directory)) golden_directory = "tests/cases";
    model_only = $test$plusargs("model_only");

    // The bist run holds 55 March C- runs of 134 us each
    if (test_name == "bist") watchdog_us = 12000.0;
    if ($value$plusargs("watchdog_us=%s", text)) watchdog_us = text.atoreal();
    forget_registers();
  endfunction

  task run();
    $timeformat(-9, 1, " ns", 14);
    note($sformatf("run %s, clk period %0.3f ns, pi_clk period %0.3f ns, %0d lanes", test_name,
                   clk_period, pi_period(), LANES));
    if (pi_period() < PI_FASTEST_PERIOD)
      fail($sformatf("pi_clk period %0.3f ns is shorter than %0.2f ns (58 MHz)", pi_period(),
                     PI_FASTEST_PERIOD));
    fork
      camera_loop();
      monitor_loop();
      po_clk_loop();
      pi_edge_loop();
      po_timing_loop();
      background_loop();
      bist_done_loop();
      watchdog();
    join_none
    power_on_reset();
    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "partial":    run_partial();
      "ops":        run_ops();
      "recon":      run_recon();
      "golden":     run_golden();
      "order":      run_order();
      "commit":     run_commit();
      "framing":    run_framing();
      "resets":     run_resets();
      "bist":       run_bist();
      "widths":     run_widths();
      "bist_fault": run_bist_fault();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    if (pending_results() != 0) fail("results still expected at the end of the run");
    note($sformatf("%0d results checked, %0d SPI frames, %0d errors", results_done, spi_frames,
                   errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Counted in microseconds, since one delay of several milliseconds in
  // picoseconds overflows a 32-bit count
  task watchdog();
    repeat (int'(watchdog_us)) #(1000.0);
    $display("%t ERROR watchdog: the run did not end within %0.0f us", $realtime, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  endtask

endclass

endpackage
