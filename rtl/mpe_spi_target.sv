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

  // The frame logic has no synchronizer because spi_sclk runs only inside a
  // frame. Its release is the falling edge of spi_cs_n, timed as recovery.
  assign frame_rst_n = test_mode ? pin_rst_n : (pin_rst_n && !spi_cs_n && !block);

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
  logic        request_toggle;
  logic        ack_synced;
  logic        acked;

  assign command_edge = bit_count == 6'd7;
  assign data_edge    = bit_count == 6'd31;
  assign acked        = ack_synced == request_toggle;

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
      read_shift <= (!request_write && acked) ? read_data : '0;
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
  // Request to the core
  // --------------------------------------------------------------------------
  logic [6:0]  request_address;
  logic [15:0] request_data;

  // Reset by the pin only, because spi_cs_n may rise right after the 32nd
  // edge while the core has not yet taken the request
  always_ff @(posedge spi_sclk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_toggle  <= 1'b0;
    end else begin
      if (command_edge) begin
        request_write   <= shift_in[6];
        request_address <= {shift_in[5:0], spi_mosi};
      end
      if (data_edge && request_write) begin
        request_data <= {shift_in[14:0], spi_mosi};
      end
      if ((command_edge && !shift_in[6]) || (data_edge && request_write)) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic deselected;
  logic request_synced;
  logic request_seen;
  logic request_new;
  logic ack_toggle;
  logic bus_read;

  // Reset to selected, so that a frame cut by rst_n stays blocked
  mpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (deselected)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 1'b1;
    end else if (deselected) begin
      block <= 1'b0;
    end
  end

  mpe_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign request_new = request_synced != request_seen;

  // The register file clock opens with each write and stays open in reset.
  // Its reset comes through a synchronizer, so a simulation that starts
  // with rst_n low sees no falling edge, and a closed clock would then keep
  // the start values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen     <= 1'b0;
      bus_write        <= 1'b0;
      bus_clock_enable <= 1'b1;
      bus_read         <= 1'b0;
      bus_address      <= '0;
      bus_write_data   <= '0;
    end else begin
      request_seen     <= request_synced;
      bus_write        <= request_new && request_write;
      bus_clock_enable <= request_new && request_write;
      bus_read         <= request_new && !request_write;
      if (request_new) begin
        bus_address    <= request_address;
        bus_write_data <= request_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data  <= '0;
      ack_toggle <= 1'b0;
    end else begin
      if (bus_read) begin
        read_data <= bus_read_data;
      end
      if (bus_write || bus_read) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  mpe_sync u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (pin_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

endmodule
