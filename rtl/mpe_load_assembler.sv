// ============================================================================
// mpe_load_assembler.sv : input beats to buffer words, framing checks
// ============================================================================

module mpe_load_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_rst_n,

  input  logic         in_empty,
  input  logic [18:0]  in_beat,
  output logic         in_pop,

  input  logic [7:0]   act_width,
  input  logic [7:0]   act_height,

  output logic         tile_detect,
  output logic         tile_request,
  input  logic         tile_accept,

  output logic         write_request,
  output logic         write_bank,
  output logic [8:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_grant,

  output logic         load_complete,
  output logic         load_abort,
  output logic         loading,
  output logic         framing_drop,
  output logic         overflow_drop,
  output logic         excess
);

  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_LOAD = 2'd1,
    MODE_DONE = 2'd2
  } mode_t;

  mode_t       mode;
  logic        tile_request_q;
  logic        first_eol;
  logic        excess_seen;
  logic [5:0]  last_beat;
  logic        odd_width;
  logic [6:0]  last_row;
  logic [6:0]  row;
  logic [5:0]  beat;
  logic [15:0] lost_pending;

  logic        stage_valid;
  logic [15:0] stage_data;
  logic [8:0]  stage_addr;
  logic        stage_bank;
  logic        stage_word_end;
  logic        stage_tile_end;
  logic [7:0]  slot_enable;
  logic [7:0]  slot_clk;

  logic        pending;
  logic [8:0]  pending_addr;
  logic        pending_bank;
  logic        pending_last;

  logic        beat_record;
  logic        beat_sot;
  logic        beat_eol;
  logic [15:0] beat_data;
  logic        available;
  logic        record;
  logic        head_sot;
  logic        in_load;
  logic        first;
  logic [5:0]  store_beat;
  logic [6:0]  store_row;
  logic        end_of_row;
  logic        end_of_tile;
  logic        word_busy;
  logic        early_sot;
  logic        take;
  logic        eol_wrong;
  logic        store;
  logic        lost_drop;
  logic        lost_count;
  logic        abort;
  logic        reject_pop;
  logic        discard;

  assign beat_record = in_beat[18];
  assign beat_sot    = in_beat[17];
  assign beat_eol    = in_beat[16];
  assign beat_data   = in_beat[15:0];
  assign available   = !in_empty && port_rst_n;
  assign record      = available && beat_record;
  assign head_sot    = available && !beat_record && beat_sot;
  assign in_load     = (mode == MODE_LOAD);

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------
  // The first beat is stored in the cycle of its buffer choice. It never ends
  // a row, since every active width is at least 16.
  assign first      = tile_request && tile_accept;
  assign store_beat = first ? 6'd0 : beat;
  assign store_row  = first ? 7'd0 : row;

  assign end_of_row  = !first && (beat == last_beat);
  assign end_of_tile = end_of_row && (row == last_row);

  // --------------------------------------------------------------------------
  // Beat decisions
  // --------------------------------------------------------------------------
  // A completed word blocks further beats until its write is granted,
  // because the next beat would land in the word's own slots.
  assign word_busy = (stage_valid && stage_word_end) || (pending && !write_grant);

  assign early_sot = in_load && head_sot;
  assign take      = in_load && available && !beat_record && !beat_sot && !word_busy && !first_eol;
  assign eol_wrong = (beat_eol != end_of_row);

  assign framing_drop = in_load && (early_sot || first_eol || (take && eol_wrong));
  assign lost_drop    = in_load && record && !framing_drop;
  assign abort        = in_load && (!port_rst_n || framing_drop || lost_drop);
  assign store        = first || (take && !eol_wrong);

  // An early pi_sot drops the current load and is detected in the same cycle
  assign tile_detect  = head_sot && !tile_request_q && (in_load || (!stage_valid && !pending));
  assign tile_request = tile_request_q && port_rst_n;
  assign reject_pop   = tile_request && !tile_accept;
  assign discard      = !in_load && !tile_request && available && (beat_record || !beat_sot);
  assign excess       = discard && !beat_record && (mode == MODE_DONE) && !excess_seen;

  assign in_pop = tile_request || take || discard || (in_load && record);

  assign load_abort = abort;
  assign loading    = in_load || stage_valid || pending;

  // --------------------------------------------------------------------------
  // Tiles lost to a full FIFO
  // --------------------------------------------------------------------------
  // A record adds the tiles whose first beat was lost, and each is counted in
  // a cycle that counts no other drop.
  assign lost_count    = (lost_pending != 16'd0) && !framing_drop && !lost_drop && !reject_pop;
  assign overflow_drop = lost_drop || lost_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= '0;
    end else begin
      lost_pending <= lost_pending + (record ? beat_data : 16'd0) - 16'(lost_count);
    end
  end

  // --------------------------------------------------------------------------
  // Tile state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_IDLE;
      tile_request_q <= 1'b0;
      first_eol      <= 1'b0;
      excess_seen    <= 1'b0;
      last_beat      <= '0;
      odd_width      <= 1'b0;
      last_row       <= '0;
      row            <= '0;
      beat           <= '0;
    end else begin
      tile_request_q <= tile_detect;
      first_eol      <= first && beat_eol;

      if (abort || !port_rst_n) begin
        mode <= MODE_IDLE;
      end else if (first) begin
        mode        <= MODE_LOAD;
        excess_seen <= 1'b0;
        last_beat   <= 6'((act_width - 8'd1) >> 1);
        odd_width   <= act_width[0];
        last_row    <= 7'(act_height - 8'd1);
        row         <= '0;
        beat        <= 6'd1;
      end else if (reject_pop || record) begin
        mode <= MODE_IDLE;
      end else if (store) begin
        if (end_of_row) begin
          beat <= '0;
          row  <= row + 7'd1;
        end else begin
          beat <= beat + 6'd1;
        end
        if (end_of_tile) begin
          mode <= MODE_DONE;
        end
      end else if (excess) begin
        excess_seen <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage and pending word
  // --------------------------------------------------------------------------
  // The stage register lets each slot gate take its enable from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= 1'b0;
      stage_data     <= '0;
      stage_addr     <= '0;
      stage_bank     <= 1'b0;
      stage_word_end <= 1'b0;
      stage_tile_end <= 1'b0;
      slot_enable    <= '0;
      pending        <= 1'b0;
      pending_addr   <= '0;
      pending_bank   <= 1'b0;
      pending_last   <= 1'b0;
    end else begin
      stage_valid <= store;
      slot_enable <= store ? (8'd1 << store_beat[2:0]) : 8'd0;
      if (store) begin
        // Odd width: the unused high byte of a row's last beat is stored as 0
        stage_data     <= (end_of_row && odd_width) ? {8'h00, beat_data[7:0]} : beat_data;
        stage_addr     <= {store_row[6:1], store_beat[5:3]};
        stage_bank     <= store_row[0];
        stage_word_end <= (store_beat[2:0] == 3'd7) || end_of_row;
        stage_tile_end <= end_of_tile;
      end

      if (abort) begin
        stage_valid <= 1'b0;
        slot_enable <= '0;
        pending     <= 1'b0;
      end else if (stage_valid && stage_word_end) begin
        pending      <= 1'b1;
        pending_addr <= stage_addr;
        pending_bank <= stage_bank;
        pending_last <= stage_tile_end;
      end else if (write_grant) begin
        pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word slots
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 8; s++) begin : g_slot
    mpe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [15:0] slot;

    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
      end else begin
        slot <= stage_data;
      end
    end

    assign write_data[16*s +: 16] = slot;
  end

  assign write_request = pending;
  assign write_bank    = pending_bank;
  assign write_addr    = pending_addr;
  assign load_complete = write_grant && pending_last;

endmodule
