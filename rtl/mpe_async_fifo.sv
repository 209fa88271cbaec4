// ============================================================================
// mpe_async_fifo.sv : 16-entry clock-crossing FIFO, Gray pointers
// ============================================================================

module mpe_async_fifo #(
  parameter int WIDTH = 18
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_empty,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic             read_discard,
  output logic [WIDTH-1:0] read_head
);

  localparam int DEPTH = mpe_pkg::FIFO_DEPTH;
  localparam int INDEX = $clog2(DEPTH);

  function automatic logic [INDEX:0] to_gray(input logic [INDEX:0] value);
    return value ^ (value >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [INDEX:0]       write_count;
  logic [INDEX:0]       write_gray;
  logic [INDEX:0]       read_gray;
  logic [INDEX:0]       read_gray_synced;
  logic                 write_accept;
  logic [DEPTH-1:0]     entry_enable;
  logic [WIDTH-1:0]     stage_data;
  logic [DEPTH-1:0]     entry_clk;
  logic [WIDTH-1:0]     entry [DEPTH];

  for (genvar i = 0; i <= INDEX; i++) begin : g_read_sync
    mpe_sync u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // Full compares against the count that includes the staged word
  assign write_full   = to_gray(write_count) == {~read_gray_synced[INDEX:INDEX-1], read_gray_synced[INDEX-2:0]};
  assign write_empty  = to_gray(write_count) == read_gray_synced;
  assign write_accept = write_en && !write_full;

  // A word is staged for one cycle so that the entry's clock gate gets its
  // enable from a register. The pointer is published with the entry write.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count  <= '0;
      write_gray   <= '0;
      entry_enable <= '0;
      stage_data   <= '0;
    end else begin
      write_gray <= to_gray(write_count);
      stage_data <= write_data;
      if (write_accept) begin
        write_count  <= write_count + 1'b1;
        entry_enable <= DEPTH'(1) << write_count[INDEX-1:0];
      end else begin
        entry_enable <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    mpe_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i] or negedge write_rst_n) begin
      if (!write_rst_n) begin
        word <= '0;
      end else begin
        word <= stage_data;
      end
    end

    assign entry[i] = word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [INDEX:0] read_count;
  logic [INDEX:0] read_count_next;
  logic [INDEX:0] write_gray_synced;
  logic           available;
  logic           load;
  logic           out_valid;

  for (genvar i = 0; i <= INDEX; i++) begin : g_write_sync
    mpe_sync u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  assign available       = read_gray != write_gray_synced;
  assign load            = read_en || !out_valid;
  assign read_count_next = read_count + (INDEX+1)'(available);
  assign read_head       = entry[read_count[INDEX-1:0]];
  assign read_discard    = read_clear && available;

  // Output register, cleared while the FIFO is empty. A clear discards one
  // word a cycle, so the pointers stay in step and only rst_n resets them.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
      out_valid  <= 1'b0;
      read_data  <= '0;
    end else if (read_clear) begin
      read_count <= read_count_next;
      read_gray  <= to_gray(read_count_next);
      out_valid  <= 1'b0;
      read_data  <= '0;
    end else if (load) begin
      read_count <= read_count_next;
      read_gray  <= to_gray(read_count_next);
      out_valid  <= available;
      read_data  <= available ? read_head : '0;
    end
  end

  assign read_empty = !out_valid;

endmodule
