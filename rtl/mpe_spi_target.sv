// ============================================================================
// mpe_spi_target.sv : SPI mode 0 target and core handshake
// ============================================================================

module mpe_spi_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        test_mode,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_write,
  output logic        bus_clock_enable,
  output logic [6:0]  bus_address,
  output logic [15:0] bus_write_data,
  input  logic [15:0] bus_read_data
);

  // --------------------------------------------------------------------------
  // Frame reset
  // --------------------------------------------------------------------------
  logic block;
  logic frame_rst_n;
  logic select_rst_n;
  logic selected;

  // The frame logic has no synchronizer because spi_sclk runs only inside a
  // frame. Its release is the falling edge of spi_cs_n, timed as recovery.
  assign frame_rst_n  = test_mode ? pin_rst_n : (pin_rst_n && !spi_cs_n && !block);
  assign select_rst_n = test_mode ? pin_rst_n : !spi_cs_n;

  // Frame seen, cleared while spi_cs_n is high. The core learns of a
  // deselect from this flop rather than from the pad, so that spi_cs_n is
  // timed against spi_sclk alone. rst_n leaves it alone, or a frame cut by
  // rst_n would read as deselected before its first edge after the release.
  always_ff @(posedge spi_sclk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame logic
  // --------------------------------------------------------------------------
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic [15:0] read_shift;
  logic [15:0] read_data;
  logic        command_edge;
  logic        data_edge;
  logic        request_write;
  logic        request_issued;
  logic        write_request;
  logic        read_request;
  logic        write_ack_synced;
  logic        read_ack_synced;
  logic        write_waiting;
  logic        read_waiting;

  assign command_edge  = bit_count == 6'd7;
  assign data_edge     = bit_count == 6'd31;
  assign write_waiting = write_ack_synced != write_request;
  assign read_waiting  = read_ack_synced != read_request;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else if (!bit_count[5]) begin
      bit_count <= bit_count + 1'b1;
      shift_in  <= {shift_in[13:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_shift <= '0;
    end else if (bit_count == 6'd15) begin
      read_shift <= (!request_write && request_issued && !read_waiting) ? read_data : '0;
    end else begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  always_ff @(negedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_shift[15];
    end
  end

  // --------------------------------------------------------------------------
  // Requests to the core
  // --------------------------------------------------------------------------
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic [6:0]  read_address;

  // Reset by the pin only, because spi_cs_n may rise right after the 32nd
  // edge while the core has not yet taken the request. A frame issues
  // nothing while a request of its own kind waits for its acknowledge, so
  // the waiting request keeps its address and data. Such a read returns 0,
  // and such a write is dropped.
  always_ff @(posedge spi_sclk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      request_write  <= 1'b0;
      request_issued <= 1'b0;
      write_request  <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
      read_request   <= 1'b0;
      read_address   <= '0;
    end else begin
      if (command_edge) begin
        request_write  <= shift_in[6];
        request_issued <= shift_in[6] ? !write_waiting : !read_waiting;
      end

      if (command_edge && shift_in[6] && !write_waiting) begin
        write_address <= {shift_in[5:0], spi_mosi};
      end
      if (data_edge && request_write && request_issued) begin
        write_data    <= {shift_in[14:0], spi_mosi};
        write_request <= !write_request;
      end

      if (command_edge && !shift_in[6] && !read_waiting) begin
        read_address <= {shift_in[5:0], spi_mosi};
        read_request <= !read_request;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic deselected;
  logic write_synced;
  logic read_synced;
  logic write_ack;
  logic read_seen;
  logic read_ack;
  logic write_new;
  logic read_new;
  logic read_take;
  logic bus_read;

  // Reset to selected, so that a frame cut by rst_n stays blocked
  mpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!selected),
    .q     (deselected)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 1'b1;
    end else if (deselected) begin
      block <= 1'b0;
    end
  end

  mpe_sync u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_request),
    .q     (write_synced)
  );

  mpe_sync u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_request),
    .q     (read_synced)
  );

  // A write goes before a read that is new in the same cycle
  assign write_new = write_synced != write_ack;
  assign read_new  = read_synced != read_seen;
  assign read_take = read_new && !write_new;

  // The register file clock opens with each write and stays open in reset.
  // Its reset comes through a synchronizer, so a simulation that starts
  // with rst_n low sees no falling edge, and a closed clock would then keep
  // the start values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ack        <= 1'b0;
      read_seen        <= 1'b0;
      bus_write        <= 1'b0;
      bus_clock_enable <= 1'b1;
      bus_read         <= 1'b0;
      bus_address      <= '0;
      bus_write_data   <= '0;
    end else begin
      write_ack        <= write_synced;
      read_seen        <= read_seen ^ read_take;
      bus_write        <= write_new;
      bus_clock_enable <= write_new;
      bus_read         <= read_take;
      if (write_new) begin
        bus_address    <= write_address;
        bus_write_data <= write_data;
      end else if (read_take) begin
        bus_address    <= read_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      read_ack  <= 1'b0;
    end else if (bus_read) begin
      read_data <= bus_read_data;
      read_ack  <= !read_ack;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledges to the SPI side
  // --------------------------------------------------------------------------
  mpe_sync u_write_ack_sync (
    .clk   (spi_sclk),
    .rst_n (pin_rst_n),
    .d     (write_ack),
    .q     (write_ack_synced)
  );

  mpe_sync u_read_ack_sync (
    .clk   (spi_sclk),
    .rst_n (pin_rst_n),
    .d     (read_ack),
    .q     (read_ack_synced)
  );

endmodule
