module spi_slave (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        host_write,
  output logic        host_read,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic [31:0] host_rdata,
  input  logic        host_rvalid
);

  logic        transfer_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        miso_q;
  logic        command_edge;
  logic        load_edge;
  logic        write_edge;
  logic        data_window;
  logic        ack_seen;
  logic        req_toggle;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_sync;
  logic        req_sync;
  logic        req_seen;
  logic        request;
  logic        ack_toggle;

  // no reset synchronizer here, because spi_sck runs only inside a
  // transfer: transfer state is cleared while spi_cs_n is high. In
  // test_mode the state is reset by rst_n alone, so it can shift.
  assign transfer_rst_n = rst_n & (~spi_cs_n | test_mode);

  // edge n of a transfer sees bit_count = n - 1
  assign command_edge = bit_count == 6'd15;
  assign load_edge = bit_count == 6'd22;
  assign write_edge = bit_count == 6'd47;
  assign data_window = (bit_count >= 6'd23) && (bit_count <= 6'd54);
  assign ack_seen = ack_sync == req_toggle;

  // bit counter
  always_ff @(posedge spi_sck or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'd63) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // shift register, mosi in and read data out
  always_ff @(posedge spi_sck or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift <= '0;
    end else if (load_edge && !held_write) begin
      shift <= ack_seen ? host_rdata : '0;
    end else begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  // miso launch
  always_ff @(posedge spi_sck or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= data_window && !held_write && shift[31];
    end
  end

  assign spi_miso = miso_q;

  // request fields live across transfers until the core has taken them,
  // so they are cleared by rst_n alone
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_addr <= '0;
    end else if (command_edge) begin
      held_write <= !shift[14];
      held_addr <= {shift[6:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      held_wdata <= '0;
    end else if (write_edge && held_write) begin
      held_wdata <= {shift[30:0], spi_mosi};
    end
  end

  // request toggle: reads at edge 16, writes at edge 48
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if ((command_edge && shift[14]) || (write_edge && held_write)) begin
      req_toggle <= !req_toggle;
    end
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // core side
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign request = req_sync ^ req_seen;

  // held_* are stable here: they change at least 16 sck edges before
  // the next toggle and are sampled two core cycles after this one
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
      host_write <= 1'b0;
      host_read <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else begin
      req_seen <= req_sync;
      host_write <= request && held_write;
      host_read <= request && !held_write;
      if (request) begin
        host_addr <= held_addr;
        host_wdata <= held_wdata;
      end
    end
  end

  // host_rdata is held by the register file until the next read
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (host_write || host_rvalid) begin
      ack_toggle <= !ack_toggle;
    end
  end

endmodule
