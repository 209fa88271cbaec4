// ============================================================================
// mpe_writeback.sv : write-back delay line and marker write ports
// ============================================================================

module mpe_writeback
  import mpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Pass parameters
  input  logic                  pass_setup,
  input  logic [3:0]            source_age,

  // Item one stage before its result is formed
  input  logic                  item,
  input  logic [6:0]            item_row,
  input  logic [2:0]            item_word,
  input  logic                  item_direct,
  input  logic                  item_final,

  // Results, buffer order
  input  logic [WORD_BITS-1:0]  result_now,
  input  logic [WORD_BITS-1:0]  result,

  // Marker writes
  output logic [1:0]            wr_en,
  output logic [8:0]            wr_addr_even,
  output logic [8:0]            wr_addr_odd,
  output logic [WORD_BITS-1:0]  wr_data_even,
  output logic [WORD_BITS-1:0]  wr_data_odd,
  output logic                  final_written
);

  // A result is written a fixed number of cycles after it is formed, its age
  // (source_age): 0 straight from the row carry, 1 from the lanes' write-back
  // registers, 2 from the head register, 3 to 10 from delay entry age - 2.
  // Items marked direct (the last row of a wide neighborhood pass) leave
  // from the head register instead, ahead of the rows before them. The
  // sequencer chooses the ages so that no write meets a read of its bank.
  localparam int DEPTH = 8;

  typedef struct packed {
    logic       valid;
    logic       direct;
    logic       final_item;
    logic [6:0] row;
    logic [2:0] word;
  } tag_t;

  function automatic logic [8:0] address(input logic [6:0] row, input logic [2:0] word);
    address = {row[6:1], word};
  endfunction

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------
  tag_t             item_tag;
  tag_t             now_tag_q;
  tag_t             result_tag_q;
  tag_t             head_tag_q;
  tag_t             entry_tag [DEPTH];
  logic [DEPTH-1:0] entry_valid_q;
  logic [2:0]       write_pointer_q;
  logic             head_used;
  logic             tap_used;

  assign item_tag.valid      = item;
  assign item_tag.direct     = item_direct;
  assign item_tag.final_item = item_final;
  assign item_tag.row        = item_row;
  assign item_tag.word       = item_word;

  assign head_used = (source_age >= 4'd2);
  assign tap_used  = (source_age >= 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_tag_q       <= '0;
      result_tag_q    <= '0;
      head_tag_q      <= '0;
      entry_valid_q   <= '0;
      write_pointer_q <= '0;
    end else begin
      now_tag_q       <= item_tag;
      result_tag_q    <= now_tag_q;
      head_tag_q      <= result_tag_q;
      write_pointer_q <= write_pointer_q + 3'd1;
      for (int j = 0; j < DEPTH; j++) begin
        if (pass_setup) begin
          entry_valid_q[j] <= 1'b0;
        end else if (write_pointer_q == 3'(j)) begin
          entry_valid_q[j] <= head_tag_q.valid && tap_used;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register and delay entries
  // --------------------------------------------------------------------------
  logic                 head_enable_q;
  logic [DEPTH-1:0]     entry_enable_q;
  logic                 head_clk;
  logic [WORD_BITS-1:0] head_q;
  logic [WORD_BITS-1:0] entry [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_enable_q  <= 1'b0;
      entry_enable_q <= '0;
    end else begin
      head_enable_q <= now_tag_q.valid && (head_used || now_tag_q.direct);
      for (int j = 0; j < DEPTH; j++) begin
        entry_enable_q[j] <= result_tag_q.valid && tap_used && (write_pointer_q + 3'd1 == 3'(j));
      end
    end
  end

  mpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable_q),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= result;
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_q;
    tag_t                 entry_tag_q;

    mpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable_q[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q     <= '0;
        entry_tag_q <= '0;
      end else begin
        entry_q     <= head_q;
        entry_tag_q <= head_tag_q;
      end
    end

    assign entry[j]     = entry_q;
    assign entry_tag[j] = entry_tag_q;
  end

  // --------------------------------------------------------------------------
  // Write selection, one cycle ahead
  // --------------------------------------------------------------------------
  // The tag that will sit at the chosen age in the next cycle is found one
  // age younger now, so that the port registers' gates get their enables
  // from registers.
  logic [DEPTH-1:0] tap_select_q;
  logic [2:0]       look_index;
  tag_t             look_tag;
  tag_t             look_entry;
  tag_t             normal_tag_q;
  logic             normal_next;
  logic             direct_next;
  logic             load_even_q;
  logic             load_odd_q;

  assign look_index = write_pointer_q - (source_age[2:0] - 3'd3);

  always_comb begin
    look_entry       = entry_tag[look_index];
    look_entry.valid = entry_valid_q[look_index];
    case (source_age)
      4'd0:    look_tag = item_tag;
      4'd1:    look_tag = now_tag_q;
      4'd2:    look_tag = result_tag_q;
      4'd3:    look_tag = head_tag_q;
      default: look_tag = look_entry;
    endcase
  end

  assign normal_next = look_tag.valid && !look_tag.direct;
  assign direct_next = result_tag_q.valid && result_tag_q.direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_select_q <= '0;
      normal_tag_q <= '0;
      load_even_q  <= 1'b0;
      load_odd_q   <= 1'b0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        tap_select_q[j] <= (write_pointer_q + 3'd1 - (source_age[2:0] - 3'd2) == 3'(j));
      end
      normal_tag_q <= look_tag;
      load_even_q  <= (normal_next && !look_tag.row[0]) || (direct_next && !result_tag_q.row[0]);
      load_odd_q   <= (normal_next && look_tag.row[0]) || (direct_next && result_tag_q.row[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] tap_data;
  logic [WORD_BITS-1:0] normal_data;
  logic                 normal_fire;
  logic                 direct_fire;
  logic                 even_normal;
  logic                 odd_normal;
  logic                 even_clk;
  logic                 odd_clk;

  always_comb begin
    tap_data = '0;
    for (int j = 0; j < DEPTH; j++) begin
      tap_data = tap_data | (entry[j] & {WORD_BITS{tap_select_q[j]}});
    end
    case (source_age)
      4'd0:    normal_data = result_now;
      4'd1:    normal_data = result;
      4'd2:    normal_data = head_q;
      default: normal_data = tap_data;
    endcase
  end

  assign normal_fire = normal_tag_q.valid && !normal_tag_q.direct;
  assign direct_fire = head_tag_q.valid && head_tag_q.direct;
  assign even_normal = normal_fire && !normal_tag_q.row[0];
  assign odd_normal  = normal_fire && normal_tag_q.row[0];

  mpe_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (load_even_q),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  mpe_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (load_odd_q),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_even <= '0;
      wr_data_even <= '0;
    end else begin
      wr_addr_even <= even_normal ? address(normal_tag_q.row, normal_tag_q.word) : address(head_tag_q.row, head_tag_q.word);
      wr_data_even <= even_normal ? normal_data : head_q;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_odd <= '0;
      wr_data_odd <= '0;
    end else begin
      wr_addr_odd <= odd_normal ? address(normal_tag_q.row, normal_tag_q.word) : address(head_tag_q.row, head_tag_q.word);
      wr_data_odd <= odd_normal ? normal_data : head_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en         <= '0;
      final_written <= 1'b0;
    end else begin
      wr_en         <= {load_odd_q, load_even_q};
      final_written <= (normal_fire && normal_tag_q.final_item) || (direct_fire && head_tag_q.final_item);
    end
  end

  // Two writes on one port would lose one of them
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(normal_fire && direct_fire && (normal_tag_q.row[0] == head_tag_q.row[0])))
    else $error("mpe_writeback: two writes on one port");

endmodule
