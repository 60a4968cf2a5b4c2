module scan_shift_polydeuces_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       core_clk;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  wire  [7:0] drop_data;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (drop_data[3:0])
  );

  // The clock muxes give every domain core_clk in test mode, but the SPI clock has none, so spi_sck is
  // pulsed with core_clk. spi_cs_n is held low, because while it is high the SPI bit counter and shift
  // register are held in reset and break their chain. Every other input is held low.
  polydeuces dut (
    .east_rx_clk       (1'b0),
    .east_rx_data      (8'h00),
    .east_rx_ctl       (1'b0),
    .east_tx_clk       (),
    .east_tx_data      (),
    .east_tx_ctl       (),
    .west_rx_clk       (1'b0),
    .west_rx_data      (8'h00),
    .west_rx_ctl       (1'b0),
    .west_tx_clk       (),
    .west_tx_data      (),
    .west_tx_ctl       (),
    .add_clk           (1'b0),
    .add_data          ({4'h0, scan_in}),
    .add_ctl           (1'b0),
    .add_ready         (),
    .drop_clk          (),
    .drop_data         (drop_data),
    .drop_ctl          (),
    .core_clk          (core_clk),
    .line_clk          (1'b0),
    .rst_n             (1'b1),
    .spi_sck           (core_clk),
    .spi_cs_n          (1'b0),
    .spi_mosi          (1'b0),
    .spi_miso          (),
    .span_fail_east    (1'b0),
    .span_fail_west    (1'b0),
    .span_degrade_east (1'b0),
    .span_degrade_west (1'b0),
    .irq_n             (),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  // the held inputs as the chip's ports see them, for the dump
  initial begin
    #1ns;
    if (u_driver.dump != 0) begin
      $fdisplay(u_driver.dump, "hold east_rx_clk %b east_rx_data %b east_rx_ctl %b", dut.east_rx_clk,
                dut.east_rx_data, dut.east_rx_ctl);
      $fdisplay(u_driver.dump, "hold west_rx_clk %b west_rx_data %b west_rx_ctl %b", dut.west_rx_clk,
                dut.west_rx_data, dut.west_rx_ctl);
      $fdisplay(u_driver.dump, "hold add_clk %b add_data[7:4] %b add_ctl %b", dut.add_clk, dut.add_data[7:4],
                dut.add_ctl);
      $fdisplay(u_driver.dump, "hold line_clk %b rst_n %b spi_cs_n %b spi_mosi %b", dut.line_clk, dut.rst_n,
                dut.spi_cs_n, dut.spi_mosi);
      $fdisplay(u_driver.dump, "hold span_fail_east %b span_fail_west %b", dut.span_fail_east,
                dut.span_fail_west);
      $fdisplay(u_driver.dump, "hold span_degrade_east %b span_degrade_west %b", dut.span_degrade_east,
                dut.span_degrade_west);
      $fdisplay(u_driver.dump, "follow spi_sck core_clk");
    end
  end

endmodule
