// ============================================================================
// mpe_buffer_switch.sv : tile buffer roles, load, drain and drop rules
// ============================================================================

module mpe_buffer_switch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           reg_rst_n,
  input  logic           port_rst_n,
  input  logic           bist_active,
  input  logic           scan_en,

  input  logic [7:0]     act_width,
  input  logic [7:0]     act_height,
  input  logic [4:0]     act_length,
  input  logic [255:0]   act_steps,

  input  logic           in_empty,
  input  logic [18:0]    in_beat,
  output logic           in_pop,
  input  logic           in_overflow,

  input  logic           out_full,
  output logic           out_push,
  output logic [18:0]    out_beat,

  output logic           run_start,
  output logic [7:0]     run_width,
  output logic [7:0]     run_height,
  output logic [4:0]     run_length,
  output logic [255:0]   run_steps,
  input  logic           run_done,

  input  logic           rd_en,
  input  logic           rd_from_mask,
  input  logic           mask_rd_en,
  input  logic [6:0]     rd_row,
  input  logic [2:0]     rd_word,
  output logic [127:0]   src_data,
  output logic [127:0]   mask_data,

  input  logic [1:0]     wr_en,
  input  logic [8:0]     wr_addr_even,
  input  logic [8:0]     wr_addr_odd,
  input  logic [127:0]   wr_data_even,
  input  logic [127:0]   wr_data_odd,

  output logic           ev_drop_no_buffer,
  output logic           ev_drop_overtake,
  output logic           ev_framing,
  output logic           ev_excess,
  output logic           ev_overflow,
  output logic           drop_count,

  output logic           st_loading,
  output logic           load_begins,
  output logic           st_running,
  output logic           st_draining,
  output logic           st_waiting,
  output logic           st_result_waits,

  input  logic [2:0]     bist_en,
  input  logic           bist_men,
  input  logic           bist_wen,
  input  logic           bist_ren,
  input  logic [8:0]     bist_addr,
  input  logic           bist_value,
  input  logic           bist_check,
  input  logic           bist_expect,
  input  logic           bist_clear,
  output logic [11:0]    bist_fail
);

  localparam int BUFFERS = mpe_pkg::BUFFERS;

  typedef enum logic [2:0] {
    BUFFER_FREE    = 3'd0,
    BUFFER_LOADING = 3'd1,
    BUFFER_LOADED  = 3'd2,
    BUFFER_MARKER  = 3'd3,
    BUFFER_RESULT  = 3'd4
  } buffer_state_t;

  buffer_state_t state      [BUFFERS];
  buffer_state_t state_next [BUFFERS];

  // Load side
  logic         tile_detect;
  logic         tile_request;
  logic         accept;
  logic         load_request;
  logic         load_bank;
  logic [8:0]   load_addr;
  logic [127:0] load_word;
  logic         load_grant;
  logic         load_complete;
  logic         load_abort;
  logic         loading;
  logic         framing_drop;
  logic         overflow_drop;
  logic         excess;
  logic [1:0]   load_buffer;

  // Drain side
  logic         head_valid;
  logic [1:0]   head_buffer;
  logic [7:0]   head_width;
  logic         release_valid;
  logic [1:0]   release_buffer;
  logic         drain_read;
  logic [1:0]   drain_buffer;
  logic         drain_bank;
  logic [8:0]   drain_addr;
  logic [6*BUFFERS-1:0]  beat_select;
  logic [32*BUFFERS-1:0] beat_halves;
  logic         draining;
  logic         result_waits;

  // Tile queue
  logic [1:0]   tile_count;
  logic         tile_head;
  logic [1:0]   tile_count_next;
  logic         tile_head_next;
  logic         tile_tail_next;
  logic         queue_full_next;
  logic [1:0]   slot_enable;
  logic [1:0]   slot_clk;
  logic [1:0]   slot_buffer [2];
  logic [7:0]   slot_width  [2];
  logic [7:0]   slot_height [2];
  logic [4:0]   slot_length [2];
  logic [255:0] slot_steps  [2];

  // Buffer choice
  logic [BUFFERS-1:0] free;
  logic [BUFFERS-1:0] load_free;
  logic               any_free;
  logic [1:0]         free_pick;
  logic               drain_target;
  logic [6:0]         new_beats;
  logic [6:0]         head_beats;
  logic               overtake;
  logic               queue_full;
  logic               drop_no_buffer;
  logic               drop_overtake;
  logic [1:0]         load_target;

  // Program start
  logic [1:0]         head_tile_buffer;
  logic               head_tile_loaded;
  logic               mask_drained;
  logic [1:0]         marker_pick;
  logic               start;
  logic               running;
  logic [1:0]         run_mask;
  logic [1:0]         run_marker;
  logic [7:0]         result_width;
  logic [7:0]         result_height;
  logic               result_push;

  // Buffer access
  logic [1:0]   engine_source;
  logic [1:0]   source_issued;
  logic [1:0]   source_captured;
  logic [8:0]   engine_read_addr;
  logic [1:0]   bank_read       [BUFFERS];
  logic [1:0]   bank_write      [BUFFERS];
  logic [8:0]   bank_addr       [BUFFERS][2];
  logic [127:0] bank_write_data [BUFFERS][2];
  logic [127:0] buffer_read_data [BUFFERS];
  logic [BUFFERS-1:0] open_next;

  // --------------------------------------------------------------------------
  // Load assembler
  // --------------------------------------------------------------------------
  mpe_load_assembler u_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_rst_n    (port_rst_n),
    .in_empty      (in_empty),
    .in_beat       (in_beat),
    .in_pop        (in_pop),
    .act_width     (act_width),
    .act_height    (act_height),
    .tile_detect   (tile_detect),
    .tile_request  (tile_request),
    .tile_accept   (accept),
    .write_request (load_request),
    .write_bank    (load_bank),
    .write_addr    (load_addr),
    .write_data    (load_word),
    .write_grant   (load_grant),
    .load_complete (load_complete),
    .load_abort    (load_abort),
    .loading       (loading),
    .framing_drop  (framing_drop),
    .overflow_drop (overflow_drop),
    .excess        (excess)
  );

  // --------------------------------------------------------------------------
  // Drain serializer
  // --------------------------------------------------------------------------
  mpe_drain_serializer u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .port_rst_n     (port_rst_n),
    .result_push    (result_push),
    .result_buffer  (run_marker),
    .result_width   (result_width),
    .result_height  (result_height),
    .head_valid     (head_valid),
    .head_buffer    (head_buffer),
    .head_width     (head_width),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .read_valid     (drain_read),
    .read_buffer    (drain_buffer),
    .read_bank      (drain_bank),
    .read_addr      (drain_addr),
    .beat_select    (beat_select),
    .beat_halves    (beat_halves),
    .out_full       (out_full),
    .out_push       (out_push),
    .out_beat       (out_beat),
    .draining       (draining),
    .result_waits   (result_waits)
  );

  // --------------------------------------------------------------------------
  // Buffer choice at a first beat
  // --------------------------------------------------------------------------
  // The choice is made one cycle after a first beat reaches the FIFO head,
  // and the tile's slot captures the active set of that same cycle. A free
  // buffer is preferred over the draining one. A starting program takes its
  // marker first, and the load chooses among the buffers that remain.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_free
    assign free[b]      = (state[b] == BUFFER_FREE);
    assign load_free[b] = free[b] && !(start && (marker_pick == 2'(b)));
  end

  assign any_free  = |load_free;
  assign free_pick = load_free[0] ? 2'd0 : (load_free[1] ? 2'd1 : 2'd2);

  assign drain_target = head_valid && (state[head_buffer] == BUFFER_RESULT);
  assign new_beats    = 7'((9'(act_width) + 9'd1) >> 1);
  assign head_beats   = 7'((9'(head_width) + 9'd1) >> 1);
  assign overtake     = (new_beats < head_beats);

  // Two tiles waiting to start already hold two buffers, and a third one
  // would leave no buffer for either marker.
  assign queue_full = (tile_count == 2'd2) && !run_start;

  assign accept         = tile_request && !queue_full && (any_free || (drain_target && !overtake));
  assign drop_no_buffer = tile_request && (queue_full || (!any_free && !drain_target));
  assign drop_overtake  = tile_request && !queue_full && !any_free && drain_target && overtake;
  assign load_target    = any_free ? free_pick : head_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_buffer <= '0;
    end else if (accept) begin
      load_buffer <= load_target;
    end
  end

  // --------------------------------------------------------------------------
  // Tile queue
  // --------------------------------------------------------------------------
  // Geometry and program of tiles accepted but not yet started. Each slot
  // has its own clock gate, opened for the request cycle of a first beat.
  assign tile_count_next = tile_count + {1'b0, accept} - {1'b0, run_start} - {1'b0, load_abort};
  assign tile_head_next  = tile_head ^ run_start;
  assign tile_tail_next  = tile_head_next ^ tile_count_next[0];
  assign queue_full_next = (tile_count_next == 2'd2) && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count  <= '0;
      tile_head   <= 1'b0;
      slot_enable <= '0;
    end else if (bist_active) begin
      tile_count  <= '0;
      tile_head   <= 1'b0;
      slot_enable <= '0;
    end else begin
      tile_count     <= tile_count_next;
      tile_head      <= tile_head_next;
      slot_enable[0] <= tile_detect && !queue_full_next && (tile_tail_next == 1'b0);
      slot_enable[1] <= tile_detect && !queue_full_next && (tile_tail_next == 1'b1);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    mpe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [1:0]   tile_buffer;
    logic [7:0]   tile_width;
    logic [7:0]   tile_height;
    logic [4:0]   tile_length;
    logic [255:0] tile_steps;

    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        tile_buffer <= '0;
        tile_width  <= '0;
        tile_height <= '0;
        tile_length <= '0;
        tile_steps  <= '0;
      end else begin
        tile_buffer <= load_target;
        tile_width  <= act_width;
        tile_height <= act_height;
        tile_length <= act_length;
        tile_steps  <= act_steps;
      end
    end

    assign slot_buffer[s] = tile_buffer;
    assign slot_width[s]  = tile_width;
    assign slot_height[s] = tile_height;
    assign slot_length[s] = tile_length;
    assign slot_steps[s]  = tile_steps;
  end

  // --------------------------------------------------------------------------
  // Program start and end
  // --------------------------------------------------------------------------
  // A loaded tile starts when the engine is idle, its buffer no longer
  // drains an earlier result, and a buffer is free for its marker.
  assign head_tile_buffer = slot_buffer[tile_head];
  assign head_tile_loaded = (tile_count != 2'd0) && (state[head_tile_buffer] == BUFFER_LOADED);
  assign mask_drained     = !(head_valid && (head_buffer == head_tile_buffer));

  assign marker_pick = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);
  assign start       = !running && head_tile_loaded && mask_drained && (|free) && !bist_active;
  assign result_push = run_done && running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start     <= 1'b0;
      running       <= 1'b0;
      run_mask      <= '0;
      run_marker    <= '0;
      result_width  <= '0;
      result_height <= '0;
    end else if (bist_active) begin
      run_start <= 1'b0;
      running   <= 1'b0;
    end else begin
      run_start <= start;
      if (start) begin
        running       <= 1'b1;
        run_mask      <= head_tile_buffer;
        run_marker    <= marker_pick;
        result_width  <= slot_width[tile_head];
        result_height <= slot_height[tile_head];
      end else if (result_push) begin
        running <= 1'b0;
      end
    end
  end

  assign run_width  = slot_width[tile_head];
  assign run_height = slot_height[tile_head];
  assign run_length = slot_length[tile_head];
  assign run_steps  = slot_steps[tile_head];

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------
  // Later lines take priority. A dropped load returns its buffer to the
  // result that still drains from it.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      state_next[b] = state[b];
      if (release_valid && (release_buffer == 2'(b)) && (state[b] == BUFFER_RESULT)) begin
        state_next[b] = BUFFER_FREE;
      end
      if (result_push && (run_mask == 2'(b))) begin
        state_next[b] = BUFFER_FREE;
      end
      if (result_push && (run_marker == 2'(b))) begin
        state_next[b] = BUFFER_RESULT;
      end
      if (start && (marker_pick == 2'(b))) begin
        state_next[b] = BUFFER_MARKER;
      end
      if (load_complete && (load_buffer == 2'(b))) begin
        state_next[b] = BUFFER_LOADED;
      end
      if (load_abort && (load_buffer == 2'(b))) begin
        if (head_valid && (head_buffer == 2'(b)) && !release_valid) begin
          state_next[b] = BUFFER_RESULT;
        end else begin
          state_next[b] = BUFFER_FREE;
        end
      end
      if (accept && (load_target == 2'(b))) begin
        state_next[b] = BUFFER_LOADING;
      end
      if (bist_active) begin
        state_next[b] = BUFFER_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= BUFFER_FREE;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= state_next[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer access
  // --------------------------------------------------------------------------
  // A drain read and a load write on one bank: the read goes first and the
  // load word waits in the assembler.
  assign load_grant = load_request
                   && !(drain_read && (drain_buffer == load_buffer) && (drain_bank == load_bank));

  assign engine_source    = rd_from_mask ? run_mask : run_marker;
  assign engine_read_addr = {rd_row[6:1], rd_word};

  for (genvar b = 0; b < BUFFERS; b++) begin : g_access
    for (genvar k = 0; k < 2; k++) begin : g_bank
      logic         engine_read;
      logic         engine_write;
      logic         load_write;
      logic         drain_access;
      logic [8:0]   engine_write_addr;
      logic [127:0] engine_write_data;

      assign engine_write_addr = (k == 1) ? wr_addr_odd : wr_addr_even;
      assign engine_write_data = (k == 1) ? wr_data_odd : wr_data_even;

      assign engine_read  = running && (rd_row[0] == 1'(k))
                         && ((rd_en && (engine_source == 2'(b))) || (mask_rd_en && (run_mask == 2'(b))));
      assign engine_write = running && wr_en[k] && (run_marker == 2'(b));
      assign load_write   = load_grant && (load_buffer == 2'(b)) && (load_bank == 1'(k));
      assign drain_access = drain_read && (drain_buffer == 2'(b)) && (drain_bank == 1'(k));

      assign bank_read[b][k]  = engine_read || drain_access;
      assign bank_write[b][k] = engine_write || load_write;
      assign bank_addr[b][k]  = ({9{drain_access}} & drain_addr)
                              | ({9{load_write}}   & load_addr)
                              | ({9{engine_write}} & engine_write_addr)
                              | ({9{engine_read}}  & engine_read_addr);

      // Role select, static while the buffer keeps its state
      assign bank_write_data[b][k] = (state[b] == BUFFER_LOADING) ? load_word : engine_write_data;
    end
  end

  // Source select follows the read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_issued   <= '0;
      source_captured <= '0;
    end else begin
      source_issued   <= engine_source;
      source_captured <= source_issued;
    end
  end

  assign src_data  = buffer_read_data[source_captured];
  assign mask_data = buffer_read_data[run_mask];

  // --------------------------------------------------------------------------
  // Tile buffers
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    assign open_next[b] = (state_next[b] != BUFFER_FREE);

    mpe_tile_buffer u_buffer (
      .clk             (clk),
      .rst_n           (reg_rst_n),
      .scan_en         (scan_en),
      .bist_active     (bist_active),
      .open_next       (open_next[b]),
      .even_read       (bank_read[b][0]),
      .even_write      (bank_write[b][0]),
      .even_addr       (bank_addr[b][0]),
      .even_write_data (bank_write_data[b][0]),
      .odd_read        (bank_read[b][1]),
      .odd_write       (bank_write[b][1]),
      .odd_addr        (bank_addr[b][1]),
      .odd_write_data  (bank_write_data[b][1]),
      .read_data       (buffer_read_data[b]),
      .drain_select_low  (beat_select[6*b +: 3]),
      .drain_select_high (beat_select[6*b+3 +: 3]),
      .drain_low         (beat_halves[32*b +: 16]),
      .drain_high        (beat_halves[32*b+16 +: 16]),
      .bist_en         (bist_en[b]),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_value      (bist_value),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[4*b +: 4])
    );
  end

  // --------------------------------------------------------------------------
  // Events and status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop_no_buffer <= 1'b0;
      ev_drop_overtake  <= 1'b0;
      ev_framing        <= 1'b0;
      ev_excess         <= 1'b0;
      ev_overflow       <= 1'b0;
      drop_count        <= 1'b0;
    end else begin
      ev_drop_no_buffer <= drop_no_buffer;
      ev_drop_overtake  <= drop_overtake;
      ev_framing        <= framing_drop;
      ev_excess         <= excess;
      ev_overflow       <= in_overflow;
      drop_count        <= drop_no_buffer | drop_overtake | framing_drop | overflow_drop;
    end
  end

  always_comb begin
    st_waiting = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if ((state[b] == BUFFER_LOADED) && !(running && (run_mask == 2'(b)))) begin
        st_waiting = 1'b1;
      end
    end
  end

  assign st_loading      = loading;
  assign load_begins     = accept;
  assign st_running      = running;
  assign st_draining     = draining;
  assign st_result_waits = result_waits;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_engine_quiet : assert property (@(posedge clk)
    running || !(rd_en || mask_rd_en || (wr_en != 2'b00)));

endmodule
