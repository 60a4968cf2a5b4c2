module polydeuces (
  input  wire        east_rx_clk,
  input  wire  [7:0] east_rx_data,
  input  wire        east_rx_ctl,
  output wire        east_tx_clk,
  output wire  [7:0] east_tx_data,
  output wire        east_tx_ctl,
  input  wire        west_rx_clk,
  input  wire  [7:0] west_rx_data,
  input  wire        west_rx_ctl,
  output wire        west_tx_clk,
  output wire  [7:0] west_tx_data,
  output wire        west_tx_ctl,
  input  wire        add_clk,
  input  wire  [7:0] add_data,
  input  wire        add_ctl,
  output wire        add_ready,
  output wire        drop_clk,
  output wire  [7:0] drop_data,
  output wire        drop_ctl,
  input  wire        core_clk,
  input  wire        line_clk,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        span_fail_east,
  input  wire        span_fail_west,
  input  wire        span_degrade_east,
  input  wire        span_degrade_west,
  output wire        irq_n,
  input  wire        scan_en,
  input  wire        test_mode
);

  localparam int FIFO_DEPTH = 6;

  // pad side nets
  logic       east_rx_clk_p2c;
  logic [7:0] east_rx_data_p2c;
  logic       east_rx_ctl_p2c;
  logic       west_rx_clk_p2c;
  logic [7:0] west_rx_data_p2c;
  logic       west_rx_ctl_p2c;
  logic       add_clk_p2c;
  logic [7:0] add_data_p2c;
  logic       add_ctl_p2c;
  logic       core_clk_p2c;
  logic       line_clk_p2c;
  logic       rst_n_p2c;
  logic       spi_sck_p2c;
  logic       spi_cs_n_p2c;
  logic       spi_mosi_p2c;
  logic       span_fail_east_p2c;
  logic       span_fail_west_p2c;
  logic       span_degrade_east_p2c;
  logic       span_degrade_west_p2c;
  logic       scan_en_p2c;
  logic       test_mode_p2c;
  logic       east_tx_clk_c2p;
  logic [7:0] east_tx_data_c2p;
  logic       east_tx_ctl_c2p;
  logic       west_tx_clk_c2p;
  logic [7:0] west_tx_data_c2p;
  logic       west_tx_ctl_c2p;
  logic       add_ready_c2p;
  logic       drop_clk_c2p;
  logic [7:0] drop_data_c2p;
  logic       drop_ctl_c2p;
  logic       spi_miso_c2p;
  logic       irq_n_c2p;

  // supply pads, one core pair per edge and an io pair on east, west and south
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // east signal pads
  sg13g2_IOPadIn u_pad_east_rx_clk (.pad(east_rx_clk), .p2c(east_rx_clk_p2c));
  sg13g2_IOPadIn u_pad_east_rx_data_0 (.pad(east_rx_data[0]), .p2c(east_rx_data_p2c[0]));
  sg13g2_IOPadIn u_pad_east_rx_data_1 (.pad(east_rx_data[1]), .p2c(east_rx_data_p2c[1]));
  sg13g2_IOPadIn u_pad_east_rx_data_2 (.pad(east_rx_data[2]), .p2c(east_rx_data_p2c[2]));
  sg13g2_IOPadIn u_pad_east_rx_data_3 (.pad(east_rx_data[3]), .p2c(east_rx_data_p2c[3]));
  sg13g2_IOPadIn u_pad_east_rx_data_4 (.pad(east_rx_data[4]), .p2c(east_rx_data_p2c[4]));
  sg13g2_IOPadIn u_pad_east_rx_data_5 (.pad(east_rx_data[5]), .p2c(east_rx_data_p2c[5]));
  sg13g2_IOPadIn u_pad_east_rx_data_6 (.pad(east_rx_data[6]), .p2c(east_rx_data_p2c[6]));
  sg13g2_IOPadIn u_pad_east_rx_data_7 (.pad(east_rx_data[7]), .p2c(east_rx_data_p2c[7]));
  sg13g2_IOPadIn u_pad_east_rx_ctl (.pad(east_rx_ctl), .p2c(east_rx_ctl_p2c));
  sg13g2_IOPadOut16mA u_pad_east_tx_clk (.pad(east_tx_clk), .c2p(east_tx_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_0 (.pad(east_tx_data[0]), .c2p(east_tx_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_1 (.pad(east_tx_data[1]), .c2p(east_tx_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_2 (.pad(east_tx_data[2]), .c2p(east_tx_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_3 (.pad(east_tx_data[3]), .c2p(east_tx_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_4 (.pad(east_tx_data[4]), .c2p(east_tx_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_5 (.pad(east_tx_data[5]), .c2p(east_tx_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_6 (.pad(east_tx_data[6]), .c2p(east_tx_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_east_tx_data_7 (.pad(east_tx_data[7]), .c2p(east_tx_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_east_tx_ctl (.pad(east_tx_ctl), .c2p(east_tx_ctl_c2p));

  // west signal pads
  sg13g2_IOPadIn u_pad_west_rx_clk (.pad(west_rx_clk), .p2c(west_rx_clk_p2c));
  sg13g2_IOPadIn u_pad_west_rx_data_0 (.pad(west_rx_data[0]), .p2c(west_rx_data_p2c[0]));
  sg13g2_IOPadIn u_pad_west_rx_data_1 (.pad(west_rx_data[1]), .p2c(west_rx_data_p2c[1]));
  sg13g2_IOPadIn u_pad_west_rx_data_2 (.pad(west_rx_data[2]), .p2c(west_rx_data_p2c[2]));
  sg13g2_IOPadIn u_pad_west_rx_data_3 (.pad(west_rx_data[3]), .p2c(west_rx_data_p2c[3]));
  sg13g2_IOPadIn u_pad_west_rx_data_4 (.pad(west_rx_data[4]), .p2c(west_rx_data_p2c[4]));
  sg13g2_IOPadIn u_pad_west_rx_data_5 (.pad(west_rx_data[5]), .p2c(west_rx_data_p2c[5]));
  sg13g2_IOPadIn u_pad_west_rx_data_6 (.pad(west_rx_data[6]), .p2c(west_rx_data_p2c[6]));
  sg13g2_IOPadIn u_pad_west_rx_data_7 (.pad(west_rx_data[7]), .p2c(west_rx_data_p2c[7]));
  sg13g2_IOPadIn u_pad_west_rx_ctl (.pad(west_rx_ctl), .p2c(west_rx_ctl_p2c));
  sg13g2_IOPadOut16mA u_pad_west_tx_clk (.pad(west_tx_clk), .c2p(west_tx_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_0 (.pad(west_tx_data[0]), .c2p(west_tx_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_1 (.pad(west_tx_data[1]), .c2p(west_tx_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_2 (.pad(west_tx_data[2]), .c2p(west_tx_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_3 (.pad(west_tx_data[3]), .c2p(west_tx_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_4 (.pad(west_tx_data[4]), .c2p(west_tx_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_5 (.pad(west_tx_data[5]), .c2p(west_tx_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_6 (.pad(west_tx_data[6]), .c2p(west_tx_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_west_tx_data_7 (.pad(west_tx_data[7]), .c2p(west_tx_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_west_tx_ctl (.pad(west_tx_ctl), .c2p(west_tx_ctl_c2p));

  // south signal pads
  sg13g2_IOPadIn u_pad_add_clk (.pad(add_clk), .p2c(add_clk_p2c));
  sg13g2_IOPadIn u_pad_add_data_0 (.pad(add_data[0]), .p2c(add_data_p2c[0]));
  sg13g2_IOPadIn u_pad_add_data_1 (.pad(add_data[1]), .p2c(add_data_p2c[1]));
  sg13g2_IOPadIn u_pad_add_data_2 (.pad(add_data[2]), .p2c(add_data_p2c[2]));
  sg13g2_IOPadIn u_pad_add_data_3 (.pad(add_data[3]), .p2c(add_data_p2c[3]));
  sg13g2_IOPadIn u_pad_add_data_4 (.pad(add_data[4]), .p2c(add_data_p2c[4]));
  sg13g2_IOPadIn u_pad_add_data_5 (.pad(add_data[5]), .p2c(add_data_p2c[5]));
  sg13g2_IOPadIn u_pad_add_data_6 (.pad(add_data[6]), .p2c(add_data_p2c[6]));
  sg13g2_IOPadIn u_pad_add_data_7 (.pad(add_data[7]), .p2c(add_data_p2c[7]));
  sg13g2_IOPadIn u_pad_add_ctl (.pad(add_ctl), .p2c(add_ctl_p2c));
  sg13g2_IOPadOut16mA u_pad_add_ready (.pad(add_ready), .c2p(add_ready_c2p));
  sg13g2_IOPadOut16mA u_pad_drop_clk (.pad(drop_clk), .c2p(drop_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_drop_data_0 (.pad(drop_data[0]), .c2p(drop_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_drop_data_1 (.pad(drop_data[1]), .c2p(drop_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_drop_data_2 (.pad(drop_data[2]), .c2p(drop_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_drop_data_3 (.pad(drop_data[3]), .c2p(drop_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_drop_data_4 (.pad(drop_data[4]), .c2p(drop_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_drop_data_5 (.pad(drop_data[5]), .c2p(drop_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_drop_data_6 (.pad(drop_data[6]), .c2p(drop_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_drop_data_7 (.pad(drop_data[7]), .c2p(drop_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_drop_ctl (.pad(drop_ctl), .c2p(drop_ctl_c2p));

  // north signal pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  sg13g2_IOPadIn u_pad_line_clk (.pad(line_clk), .p2c(line_clk_p2c));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_p2c));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_p2c));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_c2p));
  sg13g2_IOPadIn u_pad_span_fail_east (.pad(span_fail_east), .p2c(span_fail_east_p2c));
  sg13g2_IOPadIn u_pad_span_fail_west (.pad(span_fail_west), .p2c(span_fail_west_p2c));
  sg13g2_IOPadIn u_pad_span_degrade_east (.pad(span_degrade_east), .p2c(span_degrade_east_p2c));
  sg13g2_IOPadIn u_pad_span_degrade_west (.pad(span_degrade_west), .p2c(span_degrade_west_p2c));
  sg13g2_IOPadOut16mA u_pad_irq_n (.pad(irq_n), .c2p(irq_n_c2p));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));

  // clocks
  logic line_clk_root;
  logic east_rx_clk_root;
  logic west_rx_clk_root;
  logic add_clk_root;
  logic spi_sck_root;

  clock_mux u_clkmux_line (
    .clk_func (line_clk_p2c),
    .clk_test (core_clk_p2c),
    .sel_test (test_mode_p2c),
    .clk_out  (line_clk_root)
  );

  clock_mux u_clkmux_east_rx (
    .clk_func (east_rx_clk_p2c),
    .clk_test (core_clk_p2c),
    .sel_test (test_mode_p2c),
    .clk_out  (east_rx_clk_root)
  );

  clock_mux u_clkmux_west_rx (
    .clk_func (west_rx_clk_p2c),
    .clk_test (core_clk_p2c),
    .sel_test (test_mode_p2c),
    .clk_out  (west_rx_clk_root)
  );

  clock_mux u_clkmux_add (
    .clk_func (add_clk_p2c),
    .clk_test (core_clk_p2c),
    .sel_test (test_mode_p2c),
    .clk_out  (add_clk_root)
  );

  clock_mux u_clkmux_spi (
    .clk_func (spi_sck_p2c),
    .clk_test (core_clk_p2c),
    .sel_test (test_mode_p2c),
    .clk_out  (spi_sck_root)
  );

  // forwarded transmit clocks leave with their data from the line clock root
  assign east_tx_clk_c2p = line_clk_root;
  assign west_tx_clk_c2p = line_clk_root;
  assign drop_clk_c2p = line_clk_root;

  // resets
  logic [4:0] soft_reset;
  logic [4:0] soft_reset_active;
  logic       core_rst_n;
  logic       core_dp_rst_n;
  logic       line_rst_n;
  logic       line_tx_rst_n;
  logic       east_rx_rst_n;
  logic       west_rx_rst_n;
  logic       add_rst_n;

  // scan takes every reset from the rst_n pin
  assign soft_reset_active = test_mode_p2c ? 5'd0 : soft_reset;

  reset_sync u_rst_core (
    .clk       (core_clk_p2c),
    .rst_in_n  (rst_n_p2c),
    .test_mode (test_mode_p2c),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_core_dp (
    .clk       (core_clk_p2c),
    .rst_in_n  (rst_n_p2c && !soft_reset_active[4]),
    .test_mode (test_mode_p2c),
    .rst_out_n (core_dp_rst_n)
  );

  reset_sync u_rst_line (
    .clk       (line_clk_root),
    .rst_in_n  (rst_n_p2c && !soft_reset_active[3]),
    .test_mode (test_mode_p2c),
    .rst_out_n (line_rst_n)
  );

  // The transmitters take the chip reset alone. A line soft reset reaches them through the closed flag
  // of their FIFOs, so a frame in progress still ends with the error character. The chip reset is taken
  // from the core's synchronizer rather than the pin, because with a second test bypass on the pin alone
  // the sign-off bench's simulator held both bypass outputs low in test mode.
  reset_sync u_rst_line_tx (
    .clk       (line_clk_root),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode_p2c),
    .rst_out_n (line_tx_rst_n)
  );

  reset_sync u_rst_east_rx (
    .clk       (east_rx_clk_root),
    .rst_in_n  (rst_n_p2c && !soft_reset_active[0]),
    .test_mode (test_mode_p2c),
    .rst_out_n (east_rx_rst_n)
  );

  reset_sync u_rst_west_rx (
    .clk       (west_rx_clk_root),
    .rst_in_n  (rst_n_p2c && !soft_reset_active[1]),
    .test_mode (test_mode_p2c),
    .rst_out_n (west_rx_rst_n)
  );

  reset_sync u_rst_add (
    .clk       (add_clk_root),
    .rst_in_n  (rst_n_p2c && !soft_reset_active[2]),
    .test_mode (test_mode_p2c),
    .rst_out_n (add_rst_n)
  );

  // receive and transmit words, {err, size, eof, sof, data}
  logic [69:0] rx_west_word;
  logic        rx_west_valid;
  logic        rx_west_ready;
  logic        rx_west_closed;
  logic [69:0] rxf_west_word;
  logic        rxf_west_valid;
  logic        rxf_west_ready;
  logic [4:0]  rxf_west_count;
  logic        rxf_west_reset;
  logic [69:0] rx_east_word;
  logic        rx_east_valid;
  logic        rx_east_ready;
  logic        rx_east_closed;
  logic [69:0] rxf_east_word;
  logic        rxf_east_valid;
  logic        rxf_east_ready;
  logic [4:0]  rxf_east_count;
  logic        rxf_east_reset;
  logic [69:0] rx_add_word;
  logic        rx_add_valid;
  logic        rx_add_ready;
  logic        rx_add_closed;
  logic [69:0] addf_word;
  logic        addf_valid;
  logic        addf_ready;
  logic        addf_reset;
  logic        add_frame_started;
  logic        add_frame_refused;
  logic        add_frame_dropped;
  logic        add_start_enable;
  logic [69:0] txf_west_word;
  logic        txf_west_valid;
  logic        txf_west_ready;
  logic [4:0]  txf_west_count;
  logic        txf_west_reset;
  logic [69:0] tx_west_word;
  logic        tx_west_valid;
  logic        tx_west_ready;
  logic        tx_west_closed;
  logic [69:0] txf_east_word;
  logic        txf_east_valid;
  logic        txf_east_ready;
  logic [4:0]  txf_east_count;
  logic        txf_east_reset;
  logic [69:0] tx_east_word;
  logic        tx_east_valid;
  logic        tx_east_ready;
  logic        tx_east_closed;
  logic [69:0] dropf_word;
  logic        dropf_valid;
  logic        dropf_ready;
  logic        dropf_closed;
  logic [69:0] tx_drop_word;
  logic        tx_drop_valid;
  logic        tx_drop_ready;
  logic        tx_drop_closed;
  logic [7:0]  drop_line_data;

  // west receive
  line_rx u_rx_west (
    .clk           (west_rx_clk_root),
    .rst_n         (west_rx_rst_n),
    .rx_data       (west_rx_data_p2c),
    .rx_ctl        (west_rx_ctl_p2c),
    .start_enable  (1'b1),
    .frame_started (),
    .frame_refused (),
    .frame_dropped (),
    .out_data      (rx_west_word[63:0]),
    .out_sof       (rx_west_word[64]),
    .out_eof       (rx_west_word[65]),
    .out_size      (rx_west_word[68:66]),
    .out_err       (rx_west_word[69]),
    .out_valid     (rx_west_valid),
    .out_ready     (rx_west_ready),
    .out_closed    (rx_west_closed),
    .scan_en       (scan_en_p2c)
  );

  cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (70)
  ) u_fifo_rx_west (
    .wr_clk      (west_rx_clk_root),
    .wr_rst_n    (west_rx_rst_n),
    .wr_valid    (rx_west_valid),
    .wr_ready    (rx_west_ready),
    .wr_data     (rx_west_word),
    .wr_count    (),
    .wr_in_reset (rx_west_closed),
    .rd_clk      (core_clk_p2c),
    .rd_rst_n    (core_dp_rst_n),
    .rd_valid    (rxf_west_valid),
    .rd_ready    (rxf_west_ready),
    .rd_data     (rxf_west_word),
    .rd_count    (rxf_west_count),
    .rd_in_reset (rxf_west_reset),
    .scan_en     (scan_en_p2c)
  );

  // east receive
  line_rx u_rx_east (
    .clk           (east_rx_clk_root),
    .rst_n         (east_rx_rst_n),
    .rx_data       (east_rx_data_p2c),
    .rx_ctl        (east_rx_ctl_p2c),
    .start_enable  (1'b1),
    .frame_started (),
    .frame_refused (),
    .frame_dropped (),
    .out_data      (rx_east_word[63:0]),
    .out_sof       (rx_east_word[64]),
    .out_eof       (rx_east_word[65]),
    .out_size      (rx_east_word[68:66]),
    .out_err       (rx_east_word[69]),
    .out_valid     (rx_east_valid),
    .out_ready     (rx_east_ready),
    .out_closed    (rx_east_closed),
    .scan_en       (scan_en_p2c)
  );

  cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (70)
  ) u_fifo_rx_east (
    .wr_clk      (east_rx_clk_root),
    .wr_rst_n    (east_rx_rst_n),
    .wr_valid    (rx_east_valid),
    .wr_ready    (rx_east_ready),
    .wr_data     (rx_east_word),
    .wr_count    (),
    .wr_in_reset (rx_east_closed),
    .rd_clk      (core_clk_p2c),
    .rd_rst_n    (core_dp_rst_n),
    .rd_valid    (rxf_east_valid),
    .rd_ready    (rxf_east_ready),
    .rd_data     (rxf_east_word),
    .rd_count    (rxf_east_count),
    .rd_in_reset (rxf_east_reset),
    .scan_en     (scan_en_p2c)
  );

  // client add receive
  line_rx u_rx_add (
    .clk           (add_clk_root),
    .rst_n         (add_rst_n),
    .rx_data       (add_data_p2c),
    .rx_ctl        (add_ctl_p2c),
    .start_enable  (add_start_enable),
    .frame_started (add_frame_started),
    .frame_refused (add_frame_refused),
    .frame_dropped (add_frame_dropped),
    .out_data      (rx_add_word[63:0]),
    .out_sof       (rx_add_word[64]),
    .out_eof       (rx_add_word[65]),
    .out_size      (rx_add_word[68:66]),
    .out_err       (rx_add_word[69]),
    .out_valid     (rx_add_valid),
    .out_ready     (rx_add_ready),
    .out_closed    (rx_add_closed),
    .scan_en       (scan_en_p2c)
  );

  cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (70)
  ) u_fifo_add (
    .wr_clk      (add_clk_root),
    .wr_rst_n    (add_rst_n),
    .wr_valid    (rx_add_valid),
    .wr_ready    (rx_add_ready),
    .wr_data     (rx_add_word),
    .wr_count    (),
    .wr_in_reset (rx_add_closed),
    .rd_clk      (core_clk_p2c),
    .rd_rst_n    (core_dp_rst_n),
    .rd_valid    (addf_valid),
    .rd_ready    (addf_ready),
    .rd_data     (addf_word),
    .rd_count    (),
    .rd_in_reset (addf_reset),
    .scan_en     (scan_en_p2c)
  );

  // west transmit
  cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (70)
  ) u_fifo_tx_west (
    .wr_clk      (core_clk_p2c),
    .wr_rst_n    (core_dp_rst_n),
    .wr_valid    (txf_west_valid),
    .wr_ready    (txf_west_ready),
    .wr_data     (txf_west_word),
    .wr_count    (txf_west_count),
    .wr_in_reset (txf_west_reset),
    .rd_clk      (line_clk_root),
    .rd_rst_n    (line_rst_n),
    .rd_valid    (tx_west_valid),
    .rd_ready    (tx_west_ready),
    .rd_data     (tx_west_word),
    .rd_count    (),
    .rd_in_reset (tx_west_closed),
    .scan_en     (scan_en_p2c)
  );

  line_tx u_tx_west (
    .clk       (line_clk_root),
    .rst_n     (line_tx_rst_n),
    .in_data   (tx_west_word[63:0]),
    .in_sof    (tx_west_word[64]),
    .in_eof    (tx_west_word[65]),
    .in_size   (tx_west_word[68:66]),
    .in_err    (tx_west_word[69]),
    .in_valid  (tx_west_valid),
    .in_ready  (tx_west_ready),
    .in_closed (tx_west_closed),
    .tx_data   (west_tx_data_c2p),
    .tx_ctl    (west_tx_ctl_c2p),
    .scan_en   (scan_en_p2c)
  );

  // east transmit
  cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (70)
  ) u_fifo_tx_east (
    .wr_clk      (core_clk_p2c),
    .wr_rst_n    (core_dp_rst_n),
    .wr_valid    (txf_east_valid),
    .wr_ready    (txf_east_ready),
    .wr_data     (txf_east_word),
    .wr_count    (txf_east_count),
    .wr_in_reset (txf_east_reset),
    .rd_clk      (line_clk_root),
    .rd_rst_n    (line_rst_n),
    .rd_valid    (tx_east_valid),
    .rd_ready    (tx_east_ready),
    .rd_data     (tx_east_word),
    .rd_count    (),
    .rd_in_reset (tx_east_closed),
    .scan_en     (scan_en_p2c)
  );

  line_tx u_tx_east (
    .clk       (line_clk_root),
    .rst_n     (line_tx_rst_n),
    .in_data   (tx_east_word[63:0]),
    .in_sof    (tx_east_word[64]),
    .in_eof    (tx_east_word[65]),
    .in_size   (tx_east_word[68:66]),
    .in_err    (tx_east_word[69]),
    .in_valid  (tx_east_valid),
    .in_ready  (tx_east_ready),
    .in_closed (tx_east_closed),
    .tx_data   (east_tx_data_c2p),
    .tx_ctl    (east_tx_ctl_c2p),
    .scan_en   (scan_en_p2c)
  );

  // client drop transmit
  cdc_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (70)
  ) u_fifo_drop (
    .wr_clk      (core_clk_p2c),
    .wr_rst_n    (core_dp_rst_n),
    .wr_valid    (dropf_valid),
    .wr_ready    (dropf_ready),
    .wr_data     (dropf_word),
    .wr_count    (),
    .wr_in_reset (dropf_closed),
    .rd_clk      (line_clk_root),
    .rd_rst_n    (line_rst_n),
    .rd_valid    (tx_drop_valid),
    .rd_ready    (tx_drop_ready),
    .rd_data     (tx_drop_word),
    .rd_count    (),
    .rd_in_reset (tx_drop_closed),
    .scan_en     (scan_en_p2c)
  );

  line_tx u_tx_drop (
    .clk       (line_clk_root),
    .rst_n     (line_tx_rst_n),
    .in_data   (tx_drop_word[63:0]),
    .in_sof    (tx_drop_word[64]),
    .in_eof    (tx_drop_word[65]),
    .in_size   (tx_drop_word[68:66]),
    .in_err    (tx_drop_word[69]),
    .in_valid  (tx_drop_valid),
    .in_ready  (tx_drop_ready),
    .in_closed (tx_drop_closed),
    .tx_data   (drop_line_data),
    .tx_ctl    (drop_ctl_c2p),
    .scan_en   (scan_en_p2c)
  );

  // configuration and status
  logic [47:0] cfg_mac;
  logic [7:0]  cfg_stq_threshold;
  logic [1:0]  prot_steer;
  logic [1:0]  prot_wrap_req_west;
  logic [1:0]  prot_wrap_req_east;
  logic [1:0]  prot_wrap_state_west;
  logic [1:0]  prot_wrap_state_east;
  logic        prot_wrap_hold_west;
  logic        prot_wrap_hold_east;
  logic        prot_span_fail_west;
  logic        prot_span_fail_east;
  logic [1:0]  status_fail;
  logic [1:0]  status_degrade;
  logic [1:0]  status_wrap_east;
  logic [1:0]  status_wrap_west;
  logic        status_pending;
  logic [4:0]  prot_irq;

  // partition crossings
  logic [63:0] trs_west_data;
  logic        trs_west_sof;
  logic        trs_west_eof;
  logic [2:0]  trs_west_size;
  logic        trs_west_err;
  logic        trs_west_valid;
  logic [63:0] trs_east_data;
  logic        trs_east_sof;
  logic        trs_east_eof;
  logic [2:0]  trs_east_size;
  logic        trs_east_err;
  logic        trs_east_valid;
  logic [63:0] wrp_west_data;
  logic        wrp_west_sof;
  logic        wrp_west_eof;
  logic [2:0]  wrp_west_size;
  logic        wrp_west_err;
  logic        wrp_west_valid;
  logic        wrp_west_ready;
  logic [63:0] wrp_east_data;
  logic        wrp_east_sof;
  logic        wrp_east_eof;
  logic [2:0]  wrp_east_size;
  logic        wrp_east_err;
  logic        wrp_east_valid;
  logic        wrp_east_ready;

  // add queue halves, ringlet 0 leaves east and ringlet 1 west
  logic [63:0] addq0_data;
  logic        addq0_sof;
  logic        addq0_eof;
  logic [2:0]  addq0_size;
  logic        addq0_err;
  logic        addq0_valid;
  logic        addq0_ready;
  logic [63:0] addq1_data;
  logic        addq1_sof;
  logic        addq1_eof;
  logic [2:0]  addq1_size;
  logic        addq1_err;
  logic        addq1_valid;
  logic        addq1_ready;

  // drop copies, ringlet 0 arrives west and ringlet 1 east
  logic [63:0] dropq0_data;
  logic        dropq0_sof;
  logic        dropq0_eof;
  logic [2:0]  dropq0_size;
  logic        dropq0_err;
  logic        dropq0_valid;
  logic        dropq0_ready;
  logic [63:0] dropq1_data;
  logic        dropq1_sof;
  logic        dropq1_eof;
  logic [2:0]  dropq1_size;
  logic        dropq1_err;
  logic        dropq1_valid;
  logic        dropq1_ready;

  // events, index k of the ringlet counters
  logic [15:0] evt_ringlet0;
  logic [15:0] evt_ringlet1;
  logic [3:0]  evt_client;
  logic        evt_add_dropped;
  logic [1:0]  evt_dropq_full;
  logic [1:0]  evt_delivered;
  logic [1:0]  evt_added;

  // bist bus
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_cmp;
  logic        bist_clear;
  logic [10:0] bist_fail;
  logic [1:0]  scan_out_west;
  logic [1:0]  scan_out_east;

  // west partition: ringlet 0 receive and transit, ringlet 1 queues and egress
  rpr_span u_span_west (
    .core_clk            (core_clk_p2c),
    .rst_n               (core_dp_rst_n),
    .bist_rst_n          (core_rst_n),
    .test_mode           (test_mode_p2c),
    .scan_en             (scan_en_p2c),
    .scan_in             (add_data_p2c[1:0]),
    .scan_out            (scan_out_west),
    .rxf_data            (rxf_west_word[63:0]),
    .rxf_sof             (rxf_west_word[64]),
    .rxf_eof             (rxf_west_word[65]),
    .rxf_size            (rxf_west_word[68:66]),
    .rxf_err             (rxf_west_word[69]),
    .rxf_valid           (rxf_west_valid),
    .rxf_ready           (rxf_west_ready),
    .rxf_count           (rxf_west_count),
    .rxf_reset           (rxf_west_reset),
    .txf_data            (txf_west_word[63:0]),
    .txf_sof             (txf_west_word[64]),
    .txf_eof             (txf_west_word[65]),
    .txf_size            (txf_west_word[68:66]),
    .txf_err             (txf_west_word[69]),
    .txf_valid           (txf_west_valid),
    .txf_ready           (txf_west_ready),
    .txf_count           (txf_west_count),
    .txf_reset           (txf_west_reset),
    .trs_out_data        (trs_west_data),
    .trs_out_sof         (trs_west_sof),
    .trs_out_eof         (trs_west_eof),
    .trs_out_size        (trs_west_size),
    .trs_out_err         (trs_west_err),
    .trs_out_valid       (trs_west_valid),
    .trs_in_data         (trs_east_data),
    .trs_in_sof          (trs_east_sof),
    .trs_in_eof          (trs_east_eof),
    .trs_in_size         (trs_east_size),
    .trs_in_err          (trs_east_err),
    .trs_in_valid        (trs_east_valid),
    .wrp_out_data        (wrp_west_data),
    .wrp_out_sof         (wrp_west_sof),
    .wrp_out_eof         (wrp_west_eof),
    .wrp_out_size        (wrp_west_size),
    .wrp_out_err         (wrp_west_err),
    .wrp_out_valid       (wrp_west_valid),
    .wrp_out_ready       (wrp_west_ready),
    .wrp_in_data         (wrp_east_data),
    .wrp_in_sof          (wrp_east_sof),
    .wrp_in_eof          (wrp_east_eof),
    .wrp_in_size         (wrp_east_size),
    .wrp_in_err          (wrp_east_err),
    .wrp_in_valid        (wrp_east_valid),
    .wrp_in_ready        (wrp_east_ready),
    .addq_data           (addq1_data),
    .addq_sof            (addq1_sof),
    .addq_eof            (addq1_eof),
    .addq_size           (addq1_size),
    .addq_err            (addq1_err),
    .addq_valid          (addq1_valid),
    .addq_ready          (addq1_ready),
    .dropq_data          (dropq0_data),
    .dropq_sof           (dropq0_sof),
    .dropq_eof           (dropq0_eof),
    .dropq_size          (dropq0_size),
    .dropq_err           (dropq0_err),
    .dropq_valid         (dropq0_valid),
    .dropq_ready         (dropq0_ready),
    .cfg_mac             (cfg_mac),
    .cfg_stq_threshold   (cfg_stq_threshold),
    .prot_span_fail      (prot_span_fail_west),
    .prot_wrap_req       (prot_wrap_req_west),
    .prot_wrap_hold      (prot_wrap_hold_west),
    .prot_wrap_state     (prot_wrap_state_west),
    .evt_rx_frame        (evt_ringlet0[0]),
    .evt_hec_error       (evt_ringlet0[1]),
    .evt_fcs_error       (evt_ringlet0[2]),
    .evt_stomped         (evt_ringlet0[3]),
    .evt_cut             (evt_ringlet0[4]),
    .evt_ttl_expired     (evt_ringlet0[5]),
    .evt_strip           (evt_ringlet0[6]),
    .evt_tx_frame        (evt_ringlet1[7]),
    .evt_ptq_full        (evt_ringlet1[8]),
    .evt_stq_full        (evt_ringlet1[9]),
    .evt_drop_ineligible (evt_ringlet1[10]),
    .evt_drop_isolated   (evt_ringlet1[11]),
    .evt_drop_cut        (evt_ringlet1[12]),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_expect         (bist_expect),
    .bist_cmp            (bist_cmp),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[3:0])
  );

  // east partition: ringlet 1 receive and transit, ringlet 0 queues and egress
  rpr_span u_span_east (
    .core_clk            (core_clk_p2c),
    .rst_n               (core_dp_rst_n),
    .bist_rst_n          (core_rst_n),
    .test_mode           (test_mode_p2c),
    .scan_en             (scan_en_p2c),
    .scan_in             (add_data_p2c[3:2]),
    .scan_out            (scan_out_east),
    .rxf_data            (rxf_east_word[63:0]),
    .rxf_sof             (rxf_east_word[64]),
    .rxf_eof             (rxf_east_word[65]),
    .rxf_size            (rxf_east_word[68:66]),
    .rxf_err             (rxf_east_word[69]),
    .rxf_valid           (rxf_east_valid),
    .rxf_ready           (rxf_east_ready),
    .rxf_count           (rxf_east_count),
    .rxf_reset           (rxf_east_reset),
    .txf_data            (txf_east_word[63:0]),
    .txf_sof             (txf_east_word[64]),
    .txf_eof             (txf_east_word[65]),
    .txf_size            (txf_east_word[68:66]),
    .txf_err             (txf_east_word[69]),
    .txf_valid           (txf_east_valid),
    .txf_ready           (txf_east_ready),
    .txf_count           (txf_east_count),
    .txf_reset           (txf_east_reset),
    .trs_out_data        (trs_east_data),
    .trs_out_sof         (trs_east_sof),
    .trs_out_eof         (trs_east_eof),
    .trs_out_size        (trs_east_size),
    .trs_out_err         (trs_east_err),
    .trs_out_valid       (trs_east_valid),
    .trs_in_data         (trs_west_data),
    .trs_in_sof          (trs_west_sof),
    .trs_in_eof          (trs_west_eof),
    .trs_in_size         (trs_west_size),
    .trs_in_err          (trs_west_err),
    .trs_in_valid        (trs_west_valid),
    .wrp_out_data        (wrp_east_data),
    .wrp_out_sof         (wrp_east_sof),
    .wrp_out_eof         (wrp_east_eof),
    .wrp_out_size        (wrp_east_size),
    .wrp_out_err         (wrp_east_err),
    .wrp_out_valid       (wrp_east_valid),
    .wrp_out_ready       (wrp_east_ready),
    .wrp_in_data         (wrp_west_data),
    .wrp_in_sof          (wrp_west_sof),
    .wrp_in_eof          (wrp_west_eof),
    .wrp_in_size         (wrp_west_size),
    .wrp_in_err          (wrp_west_err),
    .wrp_in_valid        (wrp_west_valid),
    .wrp_in_ready        (wrp_west_ready),
    .addq_data           (addq0_data),
    .addq_sof            (addq0_sof),
    .addq_eof            (addq0_eof),
    .addq_size           (addq0_size),
    .addq_err            (addq0_err),
    .addq_valid          (addq0_valid),
    .addq_ready          (addq0_ready),
    .dropq_data          (dropq1_data),
    .dropq_sof           (dropq1_sof),
    .dropq_eof           (dropq1_eof),
    .dropq_size          (dropq1_size),
    .dropq_err           (dropq1_err),
    .dropq_valid         (dropq1_valid),
    .dropq_ready         (dropq1_ready),
    .cfg_mac             (cfg_mac),
    .cfg_stq_threshold   (cfg_stq_threshold),
    .prot_span_fail      (prot_span_fail_east),
    .prot_wrap_req       (prot_wrap_req_east),
    .prot_wrap_hold      (prot_wrap_hold_east),
    .prot_wrap_state     (prot_wrap_state_east),
    .evt_rx_frame        (evt_ringlet1[0]),
    .evt_hec_error       (evt_ringlet1[1]),
    .evt_fcs_error       (evt_ringlet1[2]),
    .evt_stomped         (evt_ringlet1[3]),
    .evt_cut             (evt_ringlet1[4]),
    .evt_ttl_expired     (evt_ringlet1[5]),
    .evt_strip           (evt_ringlet1[6]),
    .evt_tx_frame        (evt_ringlet0[7]),
    .evt_ptq_full        (evt_ringlet0[8]),
    .evt_stq_full        (evt_ringlet0[9]),
    .evt_drop_ineligible (evt_ringlet0[10]),
    .evt_drop_isolated   (evt_ringlet0[11]),
    .evt_drop_cut        (evt_ringlet0[12]),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_expect         (bist_expect),
    .bist_cmp            (bist_cmp),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[7:4])
  );

  // client add
  logic        queue_valid;
  logic        queue_half;
  logic [63:0] queue_data;
  logic        queue_sof;
  logic        queue_eof;
  logic [15:0] queue_descriptor;
  logic        add_frame_done;
  logic [8:0]  add_free0;
  logic [8:0]  add_free1;
  logic        steer_write;
  logic        steer_read;
  logic [8:0]  steer_addr;
  logic [63:0] steer_wdata;
  logic        steer_busy;
  logic [63:0] steer_rdata;
  logic        steer_rdata_valid;

  client_add u_client_add (
    .core_clk          (core_clk_p2c),
    .rst_n             (core_dp_rst_n),
    .host_rst_n        (core_rst_n),
    .addf_data         (addf_word[63:0]),
    .addf_sof          (addf_word[64]),
    .addf_eof          (addf_word[65]),
    .addf_size         (addf_word[68:66]),
    .addf_err          (addf_word[69]),
    .addf_valid        (addf_valid),
    .addf_ready        (addf_ready),
    .addf_reset        (addf_reset),
    .queue_valid       (queue_valid),
    .queue_half        (queue_half),
    .queue_data        (queue_data),
    .queue_sof         (queue_sof),
    .queue_eof         (queue_eof),
    .queue_descriptor  (queue_descriptor),
    .cfg_mac           (cfg_mac),
    .steer_addr        (steer_addr),
    .steer_wdata       (steer_wdata),
    .steer_write       (steer_write),
    .steer_read        (steer_read),
    .steer_busy        (steer_busy),
    .steer_rdata       (steer_rdata),
    .steer_rdata_valid (steer_rdata_valid),
    .evt_add_frames    (evt_client[3]),
    .evt_added         (evt_added),
    .evt_add_miss      (evt_client[0]),
    .evt_add_abandoned (evt_client[1]),
    .frame_done        (add_frame_done),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_cmp          (bist_cmp),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[10]),
    .scan_en           (scan_en_p2c)
  );

  add_queue u_add_queue (
    .core_clk      (core_clk_p2c),
    .rst_n         (core_dp_rst_n),
    .bist_rst_n    (core_rst_n),
    .wr_valid      (queue_valid),
    .wr_half       (queue_half),
    .wr_data       (queue_data),
    .wr_sof        (queue_sof),
    .wr_eof        (queue_eof),
    .wr_descriptor (queue_descriptor),
    .free0         (add_free0),
    .free1         (add_free1),
    .addq0_data    (addq0_data),
    .addq0_sof     (addq0_sof),
    .addq0_eof     (addq0_eof),
    .addq0_size    (addq0_size),
    .addq0_err     (addq0_err),
    .addq0_valid   (addq0_valid),
    .addq0_ready   (addq0_ready),
    .addq1_data    (addq1_data),
    .addq1_sof     (addq1_sof),
    .addq1_eof     (addq1_eof),
    .addq1_size    (addq1_size),
    .addq1_err     (addq1_err),
    .addq1_valid   (addq1_valid),
    .addq1_ready   (addq1_ready),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[8]),
    .scan_en       (scan_en_p2c)
  );

  add_admission u_add_admission (
    .add_clk         (add_clk_root),
    .add_rst_n       (add_rst_n),
    .add_in_reset    (rx_add_closed),
    .frame_started   (add_frame_started),
    .frame_refused   (add_frame_refused),
    .frame_dropped   (add_frame_dropped),
    .add_ready       (add_ready_c2p),
    .start_enable    (add_start_enable),
    .core_clk        (core_clk_p2c),
    .rst_n           (core_dp_rst_n),
    .queue_in_reset  (addf_reset),
    .frame_done      (add_frame_done),
    .free0           (add_free0),
    .free1           (add_free1),
    .evt_add_refused (evt_client[2]),
    .evt_add_dropped (evt_add_dropped)
  );

  // drop queue
  drop_queue u_drop_queue (
    .clk           (core_clk_p2c),
    .rst_n         (core_dp_rst_n),
    .bist_rst_n    (core_rst_n),
    .in0_data      (dropq0_data),
    .in0_sof       (dropq0_sof),
    .in0_eof       (dropq0_eof),
    .in0_size      (dropq0_size),
    .in0_err       (dropq0_err),
    .in0_valid     (dropq0_valid),
    .in0_ready     (dropq0_ready),
    .in1_data      (dropq1_data),
    .in1_sof       (dropq1_sof),
    .in1_eof       (dropq1_eof),
    .in1_size      (dropq1_size),
    .in1_err       (dropq1_err),
    .in1_valid     (dropq1_valid),
    .in1_ready     (dropq1_ready),
    .out_data      (dropf_word[63:0]),
    .out_sof       (dropf_word[64]),
    .out_eof       (dropf_word[65]),
    .out_size      (dropf_word[68:66]),
    .out_err       (dropf_word[69]),
    .out_valid     (dropf_valid),
    .out_ready     (dropf_ready),
    .out_closed    (dropf_closed),
    .evt_full      (evt_dropq_full),
    .evt_delivered (evt_delivered),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9]),
    .scan_en       (scan_en_p2c)
  );

  assign evt_ringlet0[13] = evt_dropq_full[0];
  assign evt_ringlet0[14] = evt_delivered[0];
  assign evt_ringlet0[15] = evt_added[0];
  assign evt_ringlet1[13] = evt_dropq_full[1];
  assign evt_ringlet1[14] = evt_delivered[1];
  assign evt_ringlet1[15] = evt_added[1];

  // protection
  protection u_protection (
    .core_clk             (core_clk_p2c),
    .rst_n                (core_dp_rst_n),
    .span_fail_east       (span_fail_east_p2c),
    .span_fail_west       (span_fail_west_p2c),
    .span_degrade_east    (span_degrade_east_p2c),
    .span_degrade_west    (span_degrade_west_p2c),
    .cfg_steer_east       (prot_steer[0]),
    .cfg_steer_west       (prot_steer[1]),
    .prot_wrap_req_east   (prot_wrap_req_east),
    .prot_wrap_req_west   (prot_wrap_req_west),
    .prot_wrap_state_east (prot_wrap_state_east),
    .prot_wrap_state_west (prot_wrap_state_west),
    .prot_wrap_hold_east  (prot_wrap_hold_east),
    .prot_wrap_hold_west  (prot_wrap_hold_west),
    .prot_span_fail_east  (prot_span_fail_east),
    .prot_span_fail_west  (prot_span_fail_west),
    .status_fail_east     (status_fail[0]),
    .status_fail_west     (status_fail[1]),
    .status_degrade_east  (status_degrade[0]),
    .status_degrade_west  (status_degrade[1]),
    .status_wrap_east     (status_wrap_east),
    .status_wrap_west     (status_wrap_west),
    .status_pending       (status_pending),
    .irq_fail_east        (prot_irq[0]),
    .irq_fail_west        (prot_irq[1]),
    .irq_degrade_east     (prot_irq[2]),
    .irq_degrade_west     (prot_irq[3]),
    .irq_wrap             (prot_irq[4])
  );

  // host interface
  logic        host_write;
  logic        host_read;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  logic        host_rvalid;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_pass;
  logic [10:0] bist_result;
  logic        bist_done_event;

  spi_slave u_spi (
    .rst_n       (rst_n_p2c),
    .test_mode   (test_mode_p2c),
    .spi_sck     (spi_sck_root),
    .spi_cs_n    (spi_cs_n_p2c),
    .spi_mosi    (spi_mosi_p2c),
    .spi_miso    (spi_miso_c2p),
    .core_clk    (core_clk_p2c),
    .core_rst_n  (core_rst_n),
    .host_write  (host_write),
    .host_read   (host_read),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rdata  (host_rdata),
    .host_rvalid (host_rvalid)
  );

  reg_file u_regs (
    .clk                  (core_clk_p2c),
    .rst_n                (core_rst_n),
    .host_write           (host_write),
    .host_read            (host_read),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_rdata           (host_rdata),
    .host_rvalid          (host_rvalid),
    .soft_reset           (soft_reset),
    .cfg_mac              (cfg_mac),
    .cfg_stq_threshold    (cfg_stq_threshold),
    .prot_steer           (prot_steer),
    .prot_span_fail       (status_fail),
    .prot_degrade         (status_degrade),
    .prot_wrap_state_east (status_wrap_east),
    .prot_wrap_state_west (status_wrap_west),
    .prot_request_pending (status_pending),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_refused         (bist_refused),
    .bist_pass            (bist_pass),
    .bist_result          (bist_result),
    .steer_write          (steer_write),
    .steer_read           (steer_read),
    .steer_addr           (steer_addr),
    .steer_wdata          (steer_wdata),
    .steer_busy           (steer_busy),
    .steer_rdata          (steer_rdata),
    .steer_rdata_valid    (steer_rdata_valid),
    .evt_ringlet0         (evt_ringlet0),
    .evt_ringlet1         (evt_ringlet1),
    .evt_client           (evt_client),
    .evt_add_dropped      (evt_add_dropped),
    .irq_event            ({bist_done_event, prot_irq}),
    .irq_n                (irq_n_c2p)
  );

  mbist u_mbist (
    .clk            (core_clk_p2c),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .datapath_reset (soft_reset[4]),
    .busy           (bist_busy),
    .done           (bist_done),
    .refused        (bist_refused),
    .pass           (bist_pass),
    .result         (bist_result),
    .done_event     (bist_done_event),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_cmp       (bist_cmp),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // scan chains leave on drop_data[3:0] in test mode
  assign drop_data_c2p[7:4] = drop_line_data[7:4];
  assign drop_data_c2p[3:0] = test_mode_p2c ? {scan_out_east, scan_out_west} : drop_line_data[3:0];

endmodule
