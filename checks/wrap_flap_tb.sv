module wrap_flap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_frame_pkg::*;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime CORE_PERIOD = 2 * CORE_HALF;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime LINE_PERIOD = 2 * LINE_HALF;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime TIME_LIMIT = 6ms;
  localparam realtime PULSE = 100ns;
  localparam realtime PHASE_STEP = 53ns;
  localparam realtime SPI_HALF = 25ns;
  localparam logic [31:0] ID_VALUE = 32'h`CHIP_ID_HEX;
  localparam logic [47:0] NODE_MAC = 48'h0A1B2C3D4E5F;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MAC_LO = 8'h02;
  localparam logic [7:0] REG_MAC_HI = 8'h03;
  localparam logic [7:0] REG_PROT_STATUS = 8'h06;
  localparam logic [7:0] REG_ISOLATED_RINGLET0 = 8'h2B;
  localparam logic [7:0] REG_ISOLATED_RINGLET1 = 8'h3B;

  // east failed, east egress forwarding, nothing pending
  localparam logic [8:0] WRAPPED_EAST = 9'h011;
  localparam int FLAPS = 16;
  localparam int FIRST_LENGTH = 1500;

  `include "chip_harness.svh"

  // line ports and host
  logic relaxed = 1'b1;
  logic [7:0] source_data [2];
  logic [1:0] source_ctl;
  logic       host_sck;
  logic       host_cs_n;
  logic       host_mosi;

  tb_line_source u_src_west (.clk(west_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[0]), .ctl(source_ctl[0]));
  tb_line_source u_src_east (.clk(east_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[1]), .ctl(source_ctl[1]));

  always @(source_data[0], source_ctl[0]) {west_rx_data, west_rx_ctl} = {source_data[0], source_ctl[0]};
  always @(source_data[1], source_ctl[1]) {east_rx_data, east_rx_ctl} = {source_data[1], source_ctl[1]};
  always @(host_sck, host_cs_n, host_mosi) {spi_sck, spi_cs_n, spi_mosi} = {host_sck, host_cs_n, host_mosi};

  tb_line_monitor #(.NAME("east_tx"), .PORT(PORT_EAST)) u_mon_east (
    .clk(east_tx_clk), .data(east_tx_data), .ctl(east_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));
  tb_line_monitor #(.NAME("west_tx"), .PORT(PORT_WEST)) u_mon_west (
    .clk(west_tx_clk), .data(west_tx_data), .ctl(west_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));

  tb_spi_master u_spi (.sck(host_sck), .cs_n(host_cs_n), .mosi(host_mosi), .miso(spi_miso));

  int failures = 0;
  int late = 0;
  string first_late = "";

  function automatic void fail(string message);
    $display("%t  %s", $realtime, message);
    failures++;
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    u_spi.write(address, value);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    bit [31:0] seen;
    u_spi.read(address, seen);
    value = seen;
  endtask

  // The status is read in the core at the sixteenth rising edge of the transfer, so a read started this
  // long before a time shows the register as it was at that time.
  function automatic realtime read_lead();
    return 31 * SPI_HALF + 3 * CORE_PERIOD;
  endfunction

  function automatic realtime wrap_bound();
    return RING_MAX * LINE_PERIOD + 8 * CORE_PERIOD;
  endfunction

  // class B and C frames of 1,500 to 1,616 bytes back to back on both receive ports
  bit traffic = 1'b0;
  int unsigned serial = 0;

  function automatic frame_rec long_frame(int ringlet);
    ring_fields_t f;
    frame_rec r = new;
    serial++;
    f.length = $urandom_range(FIRST_LENGTH, RING_MAX);
    f.ttl = 8'd32;
    f.cls = 2'($urandom_range(1, 2));
    f.we = 1'b1;
    f.ri = 1'(ringlet);
    f.da = {24'h0200C7, 24'(serial)};
    f.sa = {16'h0200, 32'(serial)};
    f.ttl_base = 8'd40;
    f.ext = 8'(serial);
    f.tag = serial;
    r.data = ring_frame(f);
    return r;
  endfunction

  always @(posedge west_rx_clk) begin
    if (traffic && u_src_west.items.size() < 2) begin
      u_src_west.send(long_frame(0));
    end
  end

  always @(posedge east_rx_clk) begin
    if (traffic && u_src_east.items.size() < 2) begin
      u_src_east.send(long_frame(1));
    end
  end

  // a ringlet 0 frame, wrapped by the east egress, has begun on west_tx once its base control byte is out
  function automatic bit wrapped_frame_begins();
    return u_mon_west.in_frame && u_mon_west.current != null && u_mon_west.current.data.size() == 2
           && u_mon_west.current.data[1][4] == 1'b0;
  endfunction

  wire [1:0] east_state = dut.u_span_east.prot_wrap_state;

  // The partitions' isolation events show a drop in the cycle after it, which the counters read over
  // SPI see only a transfer later.
  wire [1:0] isolated = {dut.u_span_east.evt_drop_isolated, dut.u_span_west.evt_drop_isolated};
  bit        watch_isolated = 1'b0;
  int        isolated_events = 0;

  always @(negedge core_clk) begin
    if (watch_isolated && isolated !== 2'b00) begin
      isolated_events++;
    end
  end

  task automatic wait_status(logic [8:0] wanted, realtime limit, output logic [8:0] seen);
    logic [31:0] value;
    realtime start = $realtime;
    do begin
      reg_read(REG_PROT_STATUS, value);
      seen = value[8:0];
    end while (seen !== wanted && $realtime - start < limit);
  endtask

  // A frame of the east egress that waited for its wrap grant when the request to drop came is taken over
  // and discarded as isolated, before the pin returns. From the return on, the east egress must start no
  // frame in drop. A flap during a frame makes the move out of forward wait for the frame's end.
  int waited = 0;

  task automatic flap(int index);
    realtime offset = index * PHASE_STEP;
    realtime returned;
    realtime forward_again = -1;
    logic [8:0] status;
    logic [31:0] isolated_returned [2];
    logic [31:0] isolated_read [2];
    logic [31:0] value;
    int dropped;
    string text;

    wait_status(WRAPPED_EAST, 4 * wrap_bound(), status);
    if (status !== WRAPPED_EAST) begin
      fail($sformatf("flap %0d: PROT_STATUS reads 0x%03h before the flap, wanted 0x%03h", index, status, WRAPPED_EAST));
      return;
    end

    do begin
      @(negedge west_tx_clk);
    end while (!wrapped_frame_begins());
    #(offset);
    span_fail_west = 1'b1;
    #(PULSE);
    span_fail_west = 1'b0;
    returned = $realtime;
    isolated_events = 0;
    watch_isolated = 1'b1;

    fork
      begin
        reg_read(REG_ISOLATED_RINGLET0, isolated_returned[0]);
        reg_read(REG_ISOLATED_RINGLET1, isolated_returned[1]);
        #(returned + wrap_bound() - read_lead() - $realtime);
        reg_read(REG_PROT_STATUS, value);
        status = value[8:0];
        watch_isolated = 1'b0;
        reg_read(REG_ISOLATED_RINGLET0, isolated_read[0]);
        reg_read(REG_ISOLATED_RINGLET1, isolated_read[1]);
      end
      begin
        @(negedge core_clk);
        while (east_state !== 2'd1 || dut.u_protection.pending) begin
          @(negedge core_clk);
        end
        forward_again = $realtime - returned;
      end
    join
    if (forward_again > 0.5 * wrap_bound()) begin
      waited++;
    end

    text = $sformatf("flap %0d, span_fail_west high %0.1f ns after a wrapped frame began on west_tx: PROT_STATUS 0x%03h %0.1f ns after the pin returned to 0, east egress back in forward after %0.1f ns",
                     index, offset + 2 * LINE_PERIOD, status, wrap_bound(), forward_again);
    $display("%s", text);
    dropped = isolated_read[0] - isolated_returned[0] + isolated_read[1] - isolated_returned[1];
    if (isolated_events > dropped) begin
      dropped = isolated_events;
    end
    if (status !== WRAPPED_EAST) begin
      fail({text, $sformatf(", wanted 0x%03h", WRAPPED_EAST)});
    end
    if (dropped != 0) begin
      fail($sformatf("flap %0d: %0d frames dropped as isolated after the pin returned to 0 (counters: ringlet 0 %0d, ringlet 1 %0d)",
                     index, dropped, isolated_read[0] - isolated_returned[0], isolated_read[1] - isolated_returned[1]));
    end
    if (status !== WRAPPED_EAST || dropped != 0) begin
      if (late == 0) begin
        first_late = $sformatf("flap %0d read 0x%03h and dropped %0d frames as isolated", index, status, dropped);
      end
      late++;
    end
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("WRAPFLAP FAIL watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    logic [31:0] id;
    logic [8:0] status;
    $timeformat(-9, 1, " ns", 12);
    #(1ns + RESET_TIME);
    rst_n = 1'b1;
    #(200ns);

    reg_read(REG_ID, id);
    if (id !== ID_VALUE) begin
      fail($sformatf("ID read %h, wanted %h", id, ID_VALUE));
    end
    reg_write(REG_MAC_LO, NODE_MAC[31:0]);
    reg_write(REG_MAC_HI, {16'h0, NODE_MAC[47:32]});
    relaxed = 1'b0;

    span_fail_east = 1'b1;
    wait_status(WRAPPED_EAST, 10us, status);
    if (status !== WRAPPED_EAST) begin
      fail($sformatf("PROT_STATUS reads 0x%03h with the east span failed, wanted 0x%03h", status, WRAPPED_EAST));
    end
    traffic = 1'b1;
    #(3 * wrap_bound());

    for (int index = 0; index < FLAPS; index++) begin
      flap(index);
    end
    traffic = 1'b0;

    failures += u_mon_east.violations + u_mon_west.violations;
    $display("%0d of %0d flaps came while the east egress was inside a frame, whose end its move waited for", waited, FLAPS);
    if (waited < FLAPS / 2) begin
      fail($sformatf("only %0d flaps came while the east egress was inside a frame", waited));
    end
    if (late != 0) begin
      $error("WRAPFLAP FAIL %0d of %0d flaps did not leave the east egress forwarding, with no frame dropped, within %0.1f ns of span_fail_west's return to 0: first %s",
             late, FLAPS, wrap_bound(), first_late);
    end
    if (failures != 0) begin
      $error("WRAPFLAP FAIL %0d bench checks failed", failures);
    end else begin
      $display("WRAPFLAP PASS %0d flaps of span_fail_west, PROT_STATUS 0x%03h within %0.1f ns of each return and no frame dropped as isolated after it",
               FLAPS, WRAPPED_EAST, wrap_bound());
    end
    $finish;
  end

endmodule
