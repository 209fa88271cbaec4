// ============================================================================
// mpe_sequencer.sv : program walk, pass schedule and read requests
// ============================================================================

module mpe_sequencer
  import mpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 engine_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Program start and end
  input  logic                 run_start,
  input  logic [7:0]           run_width,
  input  logic [7:0]           run_height,
  input  logic [4:0]           run_length,
  input  logic [16*STEPS-1:0]  run_steps,
  output logic                 run_done,
  output logic                 active,

  // Buffer reads
  output logic                 rd_en,
  output logic                 rd_from_mask,
  output logic                 mask_rd_en,
  output logic [6:0]           rd_row,
  output logic [2:0]           rd_word,

  // Pass parameters
  output logic                 pass_setup,
  output logic                 pass_reconstruct,
  output logic [1:0]           pass_op,
  output logic                 pass_hexagonal,
  output logic                 pass_backward,
  output logic [2:0]           pass_last_word,
  output logic [3:0]           pass_last_lane,
  output logic [3:0]           pass_source_age,

  // Stage 1: reconstruction item, for the row-above read
  output logic                 stage1_item,
  output logic [2:0]           stage1_logical_word,

  // Stage 2: read data on the source bus
  output logic                 stage2_read,
  output logic                 stage2_mask,
  output logic                 stage2_shift,
  output logic                 stage2_line_write,
  output logic [2:0]           stage2_position_word,
  output logic [2:0]           stage2_previous_word,
  output logic                 stage2_item,
  output logic [2:0]           stage2_word,
  output logic                 stage2_row_odd,
  output logic                 stage2_first_row,
  output logic                 stage2_first_word,

  // Stage 3: neighborhood columns and lane clamps
  output logic                 stage3_item,
  output logic [6:0]           stage3_row,
  output logic [2:0]           stage3_word,
  output logic                 stage3_first_row,
  output logic                 stage3_last_row,
  output logic                 stage3_direct,
  output logic                 stage3_final,

  // Stage 4: neighborhood result and middle clamp levels
  output logic                 stage4_item,
  output logic [6:0]           stage4_row,
  output logic [2:0]           stage4_word,
  output logic [2:0]           stage4_logical_word,
  output logic                 stage4_first_word,
  output logic                 stage4_last_word,
  output logic                 stage4_final,

  // Stage 5: row carry and reconstruction result
  output logic                 stage5_item,
  output logic                 stage5_row_odd,
  output logic                 stage5_first_row,
  output logic                 stage5_last_word,

  // Stage 6: write-back and change registers
  output logic                 stage6_item,
  output logic [2:0]           stage6_word,

  // Pass progress
  input  logic                 word_changed,
  input  logic                 final_written,

  // Pass and program results
  output logic                 pass_end,
  output logic [15:0]          pass_cycles,
  output logic                 prog_end,
  output logic [11:0]          prog_passes,
  output logic                 ev_pass_limit
);

  // --------------------------------------------------------------------------
  // Program capture
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0] limit;
    logic       from_mask;
    logic       hexagonal;
    logic [1:0] op;
  } program_step_t;

  logic                 program_clk;
  logic [7:0]           width_q;
  logic [7:0]           height_q;
  logic [4:0]           length_q;
  program_step_t        program_q [STEPS];
  logic                 start_q;

  mpe_clock_gate u_program_gate (
    .clk         (clk),
    .enable      (run_start),
    .test_enable (scan_en),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge program_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q  <= '0;
      height_q <= '0;
      length_q <= '0;
      for (int i = 0; i < STEPS; i++) begin
        program_q[i] <= '0;
      end
    end else begin
      width_q  <= run_width;
      height_q <= run_height;
      length_q <= run_length;
      for (int i = 0; i < STEPS; i++) begin
        program_q[i].limit     <= run_steps[16*i+8 +: 8];
        program_q[i].from_mask <= run_steps[16*i+3];
        program_q[i].hexagonal <= run_steps[16*i+2];
        program_q[i].op        <= run_steps[16*i +: 2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= run_start;
    end
  end

  // The captured program would change under a running one
  assert property (@(posedge clk) disable iff (!rst_n) !(run_start && active))
    else $error("mpe_sequencer: run_start while a program runs");

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------
  logic [6:0] width_last;
  logic [6:0] height_last;

  assign width_last  = width_q[6:0] - 7'd1;
  assign height_last = height_q[6:0] - 7'd1;

  // --------------------------------------------------------------------------
  // Step walk
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    STREAM,
    DRAIN,
    DECIDE
  } state_t;

  state_t        state_q;
  state_t        state_next;
  logic [3:0]    step_q;
  logic [7:0]    step_passes_q;
  logic          backward_q;
  logic          changed_q;
  logic [11:0]   total_passes_q;
  program_step_t step;
  logic          stream_done;

  assign step = program_q[step_q];

  // Decision after a pass
  logic       recon_stable;
  logic       recon_at_limit;
  logic       step_done;
  logic       program_done;
  logic [7:0] step_passes_next;

  assign step_passes_next = step_passes_q + 8'd1;
  assign recon_stable     = !changed_q && (step_passes_q != 8'd0);
  assign recon_at_limit   = (step_passes_next == step.limit);
  assign step_done        = !pass_reconstruct || recon_stable || recon_at_limit;
  assign program_done     = step_done && ({1'b0, step_q} == length_q - 5'd1);

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start_q) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = STREAM;
      end
      STREAM: begin
        if (stream_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (final_written) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        state_next = program_done ? IDLE : SETUP;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      step_q         <= '0;
      step_passes_q  <= '0;
      backward_q     <= 1'b0;
      total_passes_q <= '0;
      run_done       <= 1'b0;
      prog_end       <= 1'b0;
      prog_passes    <= '0;
      ev_pass_limit  <= 1'b0;
    end else begin
      state_q       <= state_next;
      run_done      <= 1'b0;
      prog_end      <= 1'b0;
      ev_pass_limit <= 1'b0;

      if (state_q == IDLE && start_q) begin
        step_q         <= '0;
        step_passes_q  <= '0;
        backward_q     <= 1'b0;
        total_passes_q <= '0;
      end

      if (state_q == DECIDE) begin
        total_passes_q <= total_passes_q + 12'd1;
        ev_pass_limit  <= pass_reconstruct && recon_at_limit && changed_q;
        if (!step_done) begin
          step_passes_q <= step_passes_next;
          backward_q    <= !backward_q;
        end else if (program_done) begin
          run_done    <= 1'b1;
          prog_end    <= 1'b1;
          prog_passes <= total_passes_q + 12'd1;
        end else begin
          step_q        <= step_q + 4'd1;
          step_passes_q <= '0;
          backward_q    <= 1'b0;
        end
      end
    end
  end

  assign active     = start_q || (state_q != IDLE);
  assign pass_setup = (state_q == SETUP);

  // --------------------------------------------------------------------------
  // Pass parameters
  // --------------------------------------------------------------------------
  logic       pass_from_mask;
  logic       pass_direct;
  logic [6:0] pass_last_row;
  logic [2:0] pass_last_slot;
  logic [3:0] source_age;
  logic       direct_rows;

  // Write-back age, from the cycle a result is formed to the cycle before
  // its write. A neighborhood pass writes row r in the read window of row
  // r + D at the same word, with D = 3 for nw >= 4, 5 for nw = 2 and 3, and
  // 9 for nw = 1, which is the first odd D that leaves the result time to
  // form and puts the write in the other bank: age (D - 1) x nw - 6. With
  // nw >= 5 the last row goes out at age 2, beside row H - 2 on the other
  // port. Reconstruction writes row r in the read window of the next row
  // when nw >= 6 (age nw - 6), otherwise three rows later
  // (age 3 x max(nw, 3) - 6).
  always_comb begin
    source_age  = 4'd2;
    direct_rows = 1'b0;
    if (step.op == OP_RECONSTRUCT) begin
      case (width_last[6:4])
        3'd0, 3'd1, 3'd2: source_age = 4'd3;
        3'd3:             source_age = 4'd6;
        3'd4:             source_age = 4'd9;
        3'd5:             source_age = 4'd0;
        3'd6:             source_age = 4'd1;
        default:          source_age = 4'd2;
      endcase
    end else begin
      case (width_last[6:4])
        3'd0, 3'd1, 3'd3: source_age = 4'd2;
        3'd2:             source_age = 4'd6;
        3'd4:             source_age = 4'd4;
        3'd5:             source_age = 4'd6;
        3'd6:             source_age = 4'd8;
        default:          source_age = 4'd10;
      endcase
      direct_rows = (width_last[6:4] >= 3'd4);
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_reconstruct <= 1'b0;
      pass_op          <= '0;
      pass_hexagonal   <= 1'b0;
      pass_backward    <= 1'b0;
      pass_from_mask   <= 1'b0;
      pass_direct      <= 1'b0;
      pass_last_word   <= '0;
      pass_last_lane   <= '0;
      pass_last_row    <= '0;
      pass_last_slot   <= '0;
      pass_source_age  <= '0;
    end else if (state_q == SETUP) begin
      pass_reconstruct <= (step.op == OP_RECONSTRUCT);
      pass_op          <= step.op;
      pass_hexagonal   <= step.hexagonal;
      pass_backward    <= backward_q;
      pass_from_mask   <= step.from_mask;
      pass_direct      <= direct_rows;
      pass_last_word   <= width_last[6:4];
      pass_last_lane   <= width_last[3:0];
      pass_last_row    <= height_last;
      pass_last_slot   <= (width_last[6:4] < 3'd2) ? 3'd2 : width_last[6:4];
      pass_source_age  <= source_age;
    end
  end

  // --------------------------------------------------------------------------
  // Position counters
  // --------------------------------------------------------------------------
  // A neighborhood pass runs (H + 1) x nw + 1 positions: output word (r, w)
  // leaves the column stage at the position of input word (r + 1, w + 1), so
  // the last nw + 1 positions read nothing. A reconstruction pass runs
  // max(nw, 3) positions a row, and the positions after the last word of a
  // row are the bubbles that wait for the row above.
  logic       counter_clk;
  logic       counter_enable_q;
  logic [7:0] position_row_q;
  logic [2:0] position_word_q;
  logic [3:0] fill_q;
  logic [6:0] item_row_q;
  logic [2:0] item_word_q;
  logic       previous_read_q;
  logic [2:0] previous_word_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_enable_q <= 1'b0;
    end else begin
      counter_enable_q <= (state_next == SETUP) || (state_next == STREAM);
    end
  end

  mpe_clock_gate u_counter_gate (
    .clk         (engine_clk),
    .enable      (counter_enable_q),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // Token of the current position
  typedef struct packed {
    logic       valid;
    logic       read;
    logic       mask;
    logic       shift;
    logic       line_write;
    logic [2:0] position_word;
    logic [2:0] previous_word;
    logic       item;
    logic [6:0] row;
    logic [2:0] word;
    logic [2:0] logical_word;
    logic       first_row;
    logic       last_row;
    logic       first_word;
    logic       last_word;
    logic       direct;
    logic       final_item;
  } token_t;

  token_t token;
  logic   position_last_word;
  logic   slot_last;

  assign position_last_word = (position_word_q == pass_last_word);
  assign slot_last          = (position_word_q == pass_last_slot);

  always_comb begin
    token = '0;
    if (pass_reconstruct) begin
      token.item         = (position_word_q <= pass_last_word);
      token.valid        = token.item;
      token.read         = token.item;
      token.mask         = token.item;
      token.logical_word = position_word_q;
      token.word         = pass_backward ? pass_last_word - position_word_q : position_word_q;
      token.row          = pass_backward ? pass_last_row - position_row_q[6:0] : position_row_q[6:0];
      token.first_row    = (position_row_q[6:0] == 7'd0);
      token.last_row     = (position_row_q[6:0] == pass_last_row);
      token.first_word   = (position_word_q == 3'd0);
      token.last_word    = position_last_word;
    end else begin
      token.valid         = 1'b1;
      token.read          = ({1'b0, pass_last_row} >= position_row_q);
      token.shift         = 1'b1;
      token.line_write    = previous_read_q;
      token.position_word = position_word_q;
      token.previous_word = previous_word_q;
      token.item          = (fill_q == 4'd0);
      token.row           = item_row_q;
      token.word          = item_word_q;
      token.logical_word  = item_word_q;
      token.first_row     = (item_row_q == 7'd0);
      token.last_row      = (item_row_q == pass_last_row);
      token.first_word    = (item_word_q == 3'd0);
      token.last_word     = (item_word_q == pass_last_word);
      token.direct        = token.last_row && pass_direct;
    end
    token.final_item = token.item && token.last_row && token.last_word;
  end

  assign stream_done = (state_q == STREAM) && token.final_item;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_row_q  <= '0;
      position_word_q <= '0;
      fill_q          <= '0;
      item_row_q      <= '0;
      item_word_q     <= '0;
      previous_read_q <= 1'b0;
      previous_word_q <= '0;
    end else if (state_q == SETUP) begin
      position_row_q  <= '0;
      position_word_q <= '0;
      fill_q          <= {1'b0, width_last[6:4]} + 4'd2;
      item_row_q      <= '0;
      item_word_q     <= '0;
      previous_read_q <= 1'b0;
      previous_word_q <= '0;
    end else begin
      previous_read_q <= token.read;
      previous_word_q <= position_word_q;

      // Next position
      if (pass_reconstruct ? slot_last : position_last_word) begin
        position_word_q <= '0;
        position_row_q  <= position_row_q + 8'd1;
      end else begin
        position_word_q <= position_word_q + 3'd1;
      end

      // Next output item
      if (fill_q != 4'd0) begin
        fill_q <= fill_q - 4'd1;
      end else if (item_word_q == pass_last_word) begin
        item_word_q <= '0;
        item_row_q  <= item_row_q + 7'd1;
      end else begin
        item_word_q <= item_word_q + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read requests and stage tokens
  // --------------------------------------------------------------------------
  token_t stage_q [7];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        stage_q[i] <= '0;
      end
      rd_en        <= 1'b0;
      rd_from_mask <= 1'b0;
      mask_rd_en   <= 1'b0;
      rd_row       <= '0;
      rd_word      <= '0;
    end else begin
      stage_q[0] <= (state_q == STREAM) ? token : '0;
      for (int i = 1; i < 7; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
      rd_en        <= (state_q == STREAM) && token.read;
      mask_rd_en   <= (state_q == STREAM) && token.mask;
      rd_from_mask <= !pass_reconstruct && pass_from_mask;
      rd_row       <= pass_reconstruct ? token.row : position_row_q[6:0];
      rd_word      <= pass_reconstruct ? token.word : position_word_q;
    end
  end

  assign stage1_item         = stage_q[1].mask;
  assign stage1_logical_word = stage_q[1].logical_word;

  assign stage2_read          = stage_q[2].read;
  assign stage2_mask          = stage_q[2].mask;
  assign stage2_shift         = stage_q[2].shift;
  assign stage2_line_write    = stage_q[2].line_write;
  assign stage2_position_word = stage_q[2].position_word;
  assign stage2_previous_word = stage_q[2].previous_word;
  assign stage2_item          = stage_q[2].item;
  assign stage2_word          = stage_q[2].word;
  assign stage2_row_odd       = stage_q[2].row[0];
  assign stage2_first_row     = stage_q[2].first_row;
  assign stage2_first_word    = stage_q[2].first_word;

  assign stage3_item      = stage_q[3].item;
  assign stage3_row       = stage_q[3].row;
  assign stage3_word      = stage_q[3].word;
  assign stage3_first_row = stage_q[3].first_row;
  assign stage3_last_row  = stage_q[3].last_row;
  assign stage3_direct    = stage_q[3].direct;
  assign stage3_final     = stage_q[3].final_item;

  assign stage4_item         = stage_q[4].item;
  assign stage4_row          = stage_q[4].row;
  assign stage4_word         = stage_q[4].word;
  assign stage4_logical_word = stage_q[4].logical_word;
  assign stage4_first_word   = stage_q[4].first_word;
  assign stage4_last_word    = stage_q[4].last_word;
  assign stage4_final        = stage_q[4].final_item;

  assign stage5_item      = stage_q[5].item;
  assign stage5_row_odd   = stage_q[5].row[0];
  assign stage5_first_row = stage_q[5].first_row;
  assign stage5_last_word = stage_q[5].last_word;

  assign stage6_item = stage_q[6].item;
  assign stage6_word = stage_q[6].word;

  // --------------------------------------------------------------------------
  // Pass time and change
  // --------------------------------------------------------------------------
  logic        stream_first_q;
  logic [15:0] pass_cycle_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_first_q <= 1'b0;
      pass_cycle_q   <= '0;
      changed_q      <= 1'b0;
      pass_end       <= 1'b0;
      pass_cycles    <= '0;
    end else begin
      stream_first_q <= (state_q == SETUP);
      pass_cycle_q   <= stream_first_q ? 16'd1 : pass_cycle_q + 16'd1;
      changed_q      <= (state_q == SETUP) ? 1'b0 : (changed_q || word_changed);
      pass_end       <= final_written;
      if (final_written) begin
        pass_cycles <= pass_cycle_q;
      end
    end
  end

endmodule
