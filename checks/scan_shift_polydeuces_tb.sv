module scan_shift_polydeuces_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       core_clk;
  logic [3:0] scan_in;
  wire  [7:0] drop_data;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (drop_data[3:0])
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
    .scan_en           (1'b1),
    .test_mode         (1'b1)
  );

endmodule
