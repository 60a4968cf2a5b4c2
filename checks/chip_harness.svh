logic       core_clk;
logic       line_clk;
logic       east_rx_clk;
logic       west_rx_clk;
logic       add_clk;
logic       rst_n;
logic [7:0] east_rx_data;
logic       east_rx_ctl;
logic [7:0] west_rx_data;
logic       west_rx_ctl;
logic [7:0] add_data;
logic       add_ctl;
logic       spi_sck;
logic       spi_cs_n;
logic       spi_mosi;
logic       span_fail_east;
logic       span_fail_west;
logic       span_degrade_east;
logic       span_degrade_west;
logic       scan_en;
logic       test_mode;

wire        east_tx_clk;
wire  [7:0] east_tx_data;
wire        east_tx_ctl;
wire        west_tx_clk;
wire  [7:0] west_tx_data;
wire        west_tx_ctl;
wire        add_ready;
wire        drop_clk;
wire  [7:0] drop_data;
wire        drop_ctl;
wire        spi_miso;
wire        irq_n;

polydeuces dut (.*);

// every input unknown at the start, then reset asserted
initial begin
  {core_clk, line_clk, east_rx_clk, west_rx_clk, add_clk} = 'x;
  {east_rx_data, east_rx_ctl, west_rx_data, west_rx_ctl, add_data, add_ctl} = 'x;
  {spi_sck, spi_cs_n, spi_mosi, scan_en, test_mode} = 'x;
  {span_fail_east, span_fail_west, span_degrade_east, span_degrade_west} = 'x;
  rst_n = 1'bx;
  #1ns;
  rst_n = 1'b0;
  scan_en = 1'b0;
  test_mode = 1'b0;
  spi_sck = 1'b0;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  {span_fail_east, span_fail_west, span_degrade_east, span_degrade_west} = '0;
  #49ns;
  {east_rx_data, east_rx_ctl} = {8'h07, 1'b1};
  {west_rx_data, west_rx_ctl} = {8'h07, 1'b1};
  {add_data, add_ctl} = {8'h07, 1'b1};
end

// clocks with unrelated phases
initial begin
  #3ns core_clk = 1'b0;
  forever #(CORE_HALF) core_clk = ~core_clk;
end
initial begin
  #5ns line_clk = 1'b0;
  forever #(LINE_HALF) line_clk = ~line_clk;
end
initial begin
  #7.1ns east_rx_clk = 1'b0;
  forever #(LINE_HALF) east_rx_clk = ~east_rx_clk;
end
initial begin
  #9.7ns west_rx_clk = 1'b0;
  forever #(LINE_HALF) west_rx_clk = ~west_rx_clk;
end
initial begin
  #11.3ns add_clk = 1'b0;
  forever #(LINE_HALF) add_clk = ~add_clk;
end
