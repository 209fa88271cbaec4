// ============================================================================
// mpe_drain_serializer.sv : result queue, buffer reads, output beats
// ============================================================================

module mpe_drain_serializer #(
  parameter int BUFFERS = mpe_pkg::BUFFERS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_rst_n,

  input  logic        result_push,
  input  logic [1:0]  result_buffer,
  input  logic [7:0]  result_width,
  input  logic [7:0]  result_height,

  output logic        head_valid,
  output logic [1:0]  head_buffer,
  output logic [7:0]  head_width,
  output logic        release_valid,
  output logic [1:0]  release_buffer,

  output logic        read_valid,
  output logic [1:0]  read_buffer,
  output logic        read_bank,
  output logic [8:0]  read_addr,

  // One copy of the beat's bank and word for each half of each buffer, as
  // {bank, word}, and that half's 16 bits of the captured word
  output logic [6*BUFFERS-1:0]  beat_select,
  input  logic [32*BUFFERS-1:0] beat_halves,

  input  logic        out_full,
  output logic        out_push,
  output logic [18:0] out_beat,

  output logic        draining,
  output logic        result_waits
);

  localparam int HALVES = 2 * BUFFERS;

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------
  // Two entries are enough: a running program holds two of the three
  // buffers, so at most two results exist at any time.
  logic [1:0] count;
  logic [1:0] entry_buffer [2];
  logic [7:0] entry_width  [2];
  logic [7:0] entry_height [2];
  logic [1:0] started;

  logic       finish;
  logic       lost;
  logic       pop;
  logic [1:0] count_after_pop;
  logic [1:0] count_next;

  // Read side
  logic       active;
  logic       serial_clk;
  logic [1:0] read_entry;
  logic [6:0] read_row;
  logic [2:0] read_word;
  logic       read_captured;
  logic [1:0] outstanding;
  logic [1:0] ready;
  logic [2:0] last_slot;

  logic       read_exists;
  logic [1:0] read_entry_buffer;
  logic [2:0] read_last_word;
  logic [6:0] read_last_row;
  logic [2:0] next_slot;
  logic       issue;
  logic [1:0] read_entry_after;

  // Send side
  logic [6:0] send_row;
  logic [5:0] send_beat;
  logic [6:0] send_row_next;
  logic [5:0] send_beat_next;
  logic [15:0] beat_data;
  logic       out_valid;
  logic [18:0] out_beat_q;

  logic [5:0] send_last_beat;
  logic [6:0] send_last_row;
  logic       send_eol;
  logic       send_sot;
  logic       send_last;
  logic       take;
  logic       word_done;
  logic       out_valid_next;

  assign head_valid  = (count != 2'd0);
  assign head_buffer = entry_buffer[0];
  assign head_width  = entry_width[0];

  assign lost            = !port_rst_n && head_valid && started[0];
  assign pop             = finish || lost;
  assign release_valid   = pop;
  assign release_buffer  = entry_buffer[0];
  assign count_after_pop = count - {1'b0, pop};
  assign count_next      = count_after_pop + {1'b0, result_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= '0;
      started <= '0;
      for (int e = 0; e < 2; e++) begin
        entry_buffer[e] <= '0;
        entry_width[e]  <= '0;
        entry_height[e] <= '0;
      end
    end else begin
      count <= count_next;

      if (pop) begin
        entry_buffer[0] <= entry_buffer[1];
        entry_width[0]  <= entry_width[1];
        entry_height[0] <= entry_height[1];
      end
      if (result_push) begin
        entry_buffer[count_after_pop[0]] <= result_buffer;
        entry_width[count_after_pop[0]]  <= result_width;
        entry_height[count_after_pop[0]] <= result_height;
      end

      // Started marks an entry whose first read has been issued
      if (!port_rst_n) begin
        started <= '0;
      end else if (pop) begin
        started <= {1'b0, started[1] | (issue && (read_entry == 2'd1))};
      end else if (issue) begin
        started[read_entry[0]] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Serializer clock gate
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= (count_next != 2'd0) || out_valid_next;
    end
  end

  mpe_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (serial_clk)
  );

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // A read overwrites its bank's capture registers one cycle later, so it
  // is issued only when no word still being sent sits in that slot. Rows
  // alternate banks, which lets the next row and the next result be read
  // ahead of the word in flight.
  assign read_exists       = (read_entry < count);
  assign read_entry_buffer = entry_buffer[read_entry[0]];
  assign read_last_word    = 3'((entry_width[read_entry[0]] - 8'd1) >> 4);
  assign read_last_row     = 7'(entry_height[read_entry[0]] - 8'd1);
  assign next_slot         = {read_entry_buffer, read_row[0]};

  assign issue = port_rst_n && read_exists
              && ((outstanding == 2'd0) || ((outstanding == 2'd1) && (next_slot != last_slot)));

  always_comb begin
    read_entry_after = read_entry;
    if (issue && (read_word == read_last_word) && (read_row == read_last_row)) begin
      read_entry_after = read_entry + 2'd1;
    end
  end

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry    <= '0;
      read_row      <= '0;
      read_word     <= '0;
      read_valid    <= 1'b0;
      read_buffer   <= '0;
      read_bank     <= 1'b0;
      read_addr     <= '0;
      read_captured <= 1'b0;
      last_slot     <= '0;
    end else if (!port_rst_n) begin
      read_entry    <= '0;
      read_row      <= '0;
      read_word     <= '0;
      read_valid    <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_valid    <= issue;
      read_captured <= read_valid;

      if (issue) begin
        read_buffer <= read_entry_buffer;
        read_bank   <= read_row[0];
        read_addr   <= {read_row[6:1], read_word};
        last_slot   <= next_slot;
        if (read_word == read_last_word) begin
          read_word <= '0;
          if (read_row == read_last_row) begin
            read_row <= '0;
          end else begin
            read_row <= read_row + 7'd1;
          end
        end else begin
          read_word <= read_word + 3'd1;
        end
      end

      // Entries move down by one when the head leaves
      read_entry <= read_entry_after - {1'b0, finish};
    end
  end

  // --------------------------------------------------------------------------
  // Send
  // --------------------------------------------------------------------------
  assign send_last_beat = 6'((entry_width[0] - 8'd1) >> 1);
  assign send_last_row  = 7'(entry_height[0] - 8'd1);
  assign send_eol       = (send_beat == send_last_beat);
  assign send_sot       = (send_row == 7'd0) && (send_beat == 6'd0);
  assign send_last      = send_eol && (send_row == send_last_row);

  assign take      = port_rst_n && head_valid && (ready != 2'd0) && (!out_valid || !out_full);
  assign word_done = take && ((send_beat[2:0] == 3'd7) || send_eol);
  assign finish    = take && send_last;

  always_comb begin
    send_row_next  = send_row;
    send_beat_next = send_beat;
    if (!port_rst_n) begin
      send_row_next  = '0;
      send_beat_next = '0;
    end else if (take) begin
      if (send_eol) begin
        send_beat_next = '0;
        send_row_next  = send_last ? '0 : send_row + 7'd1;
      end else begin
        send_beat_next = send_beat + 6'd1;
      end
    end
  end

  // Rows alternate banks, and beats 0 to 3 of a word lie in its low macro,
  // 4 to 7 in its high one. Each half of each buffer has its own copy of the
  // bank and word select, so that no register drives selects in both macro
  // blocks. The copies take the same next value as send_row and send_beat
  // on the same clock, so they always equal send_row[0] and send_beat[1:0].
  for (genvar h = 0; h < HALVES; h++) begin : g_select
    mpe_select_copy #(.WIDTH(3)) u_copy (
      .clk   (serial_clk),
      .rst_n (rst_n),
      .next  ({send_row_next[0], send_beat_next[1:0]}),
      .value (beat_select[3*h +: 3])
    );
  end

  // The half of the head buffer that holds this beat
  assign beat_data = beat_halves[16 * {entry_buffer[0], send_beat[2]} +: 16];

  assign out_push = out_valid && !out_full;
  assign out_beat = out_beat_q;

  always_comb begin
    out_valid_next = out_valid;
    if (!port_rst_n) begin
      out_valid_next = 1'b0;
    end else if (take) begin
      out_valid_next = 1'b1;
    end else if (out_push) begin
      out_valid_next = 1'b0;
    end
  end

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_row    <= '0;
      send_beat   <= '0;
      out_valid   <= 1'b0;
      out_beat_q  <= '0;
      outstanding <= '0;
      ready       <= '0;
    end else if (!port_rst_n) begin
      send_row    <= send_row_next;
      send_beat   <= send_beat_next;
      out_valid   <= 1'b0;
      outstanding <= '0;
      ready       <= '0;
    end else begin
      send_row    <= send_row_next;
      send_beat   <= send_beat_next;
      out_valid   <= out_valid_next;
      outstanding <= outstanding + {1'b0, issue} - {1'b0, word_done};
      ready       <= ready + {1'b0, read_captured} - {1'b0, word_done};

      if (take) begin
        // Odd width: the unused high byte of a row's last beat is sent as 0
        out_beat_q[18]   <= send_last;
        out_beat_q[17]   <= send_sot;
        out_beat_q[16]   <= send_eol;
        out_beat_q[15:8] <= (send_eol && entry_width[0][0]) ? 8'h00 : beat_data[15:8];
        out_beat_q[7:0]  <= beat_data[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign draining     = head_valid && port_rst_n;
  assign result_waits = (count == 2'd2) || (head_valid && !port_rst_n);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_queue_room : assert property (@(posedge clk) !(result_push && (count_after_pop == 2'd2)));

endmodule
