module soft_reset_tx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_frame_pkg::*;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime TIME_LIMIT = 2ms;
  localparam logic [47:0] NODE_MAC = 48'h0A1B2C3D4E5F;
  localparam logic [47:0] STATION_MAC = 48'h020000001001;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MAC_LO = 8'h02;
  localparam logic [7:0] REG_MAC_HI = 8'h03;
  localparam logic [7:0] REG_DROP_CUT [2] = '{8'h2C, 8'h3C};
  localparam logic [31:0] LINE_HELD = 32'h8;

  localparam int CUT_AFTER = 400;
  localparam int HOLD_CYCLES = 400;
  localparam int QUIET_CYCLES = 300;
  localparam int WAIT_CYCLES = 20000;

  // The write lands within 10 core cycles of its 48th rising edge. The transmitter then sends the rest
  // of the words it has taken, at most a whole word when it took one in the cycle before the reset, and
  // the error character.
  localparam realtime END_LIMIT = 10 * 2 * CORE_HALF + 10 * 2 * LINE_HALF;
  localparam int REST_LIMIT = 8;

  localparam string PORT_NAMES [3] = '{"east_tx", "west_tx", "drop"};

  `include "chip_harness.svh"

  // The harness drives the pins from its own start-up process, so the sources and the SPI host reach
  // them through copies.
  logic [7:0] source_data [2];
  logic [1:0] source_ctl;
  logic       host_sck;
  logic       host_cs_n;
  logic       host_mosi;

  // the receive domains run on core_clk in test mode, and the sources with them
  logic on_core = 1'b0;
  wire  west_source_clk = on_core ? core_clk : west_rx_clk;
  wire  east_source_clk = on_core ? core_clk : east_rx_clk;

  tb_line_source u_src_west (.clk(west_source_clk), .ready(1'b1), .gated(1'b0), .data(source_data[0]), .ctl(source_ctl[0]));
  tb_line_source u_src_east (.clk(east_source_clk), .ready(1'b1), .gated(1'b0), .data(source_data[1]), .ctl(source_ctl[1]));

  always @(source_data[0], source_ctl[0]) {west_rx_data, west_rx_ctl} = {source_data[0], source_ctl[0]};
  always @(source_data[1], source_ctl[1]) {east_rx_data, east_rx_ctl} = {source_data[1], source_ctl[1]};
  always @(host_sck, host_cs_n, host_mosi) {spi_sck, spi_cs_n, spi_mosi} = {host_sck, host_cs_n, host_mosi};

  tb_spi_master u_spi (.sck(host_sck), .cs_n(host_cs_n), .mosi(host_mosi), .miso(spi_miso));

  // A chip reset cuts the frames on the pins, which the monitors then tolerate. The drop port's low data
  // bits carry the scan outputs in test mode, so its monitor is off there.
  logic relax_ports = 1'b0;
  logic drop_watched = 1'b1;

  tb_line_monitor #(.NAME("east_tx"), .PORT(PORT_EAST)) u_mon_east (
    .clk(east_tx_clk), .data(east_tx_data), .ctl(east_tx_ctl), .relaxed(relax_ports), .chip_rst_n(rst_n),
    .watched(1'b1));
  tb_line_monitor #(.NAME("west_tx"), .PORT(PORT_WEST)) u_mon_west (
    .clk(west_tx_clk), .data(west_tx_data), .ctl(west_tx_ctl), .relaxed(relax_ports), .chip_rst_n(rst_n),
    .watched(1'b1));
  tb_line_monitor #(.NAME("drop"), .PORT(PORT_DROP)) u_mon_drop (
    .clk(drop_clk), .data(drop_data), .ctl(drop_ctl), .relaxed(relax_ports), .chip_rst_n(rst_n),
    .watched(drop_watched));

  int failures = 0;

  function automatic void fail(string message);
    $display("%t  %s", $realtime, message);
    failures++;
  endfunction

  // every byte slot of the three ports, {ctl, data}
  logic [8:0] slots [3][$];
  realtime    slot_times [3][$];
  int         frame_bytes [3];

  always @(negedge line_clk) begin
    if (rst_n === 1'b1) begin
      logic [8:0] seen [3];
      seen[PORT_EAST] = {east_tx_ctl, east_tx_data};
      seen[PORT_WEST] = {west_tx_ctl, west_tx_data};
      seen[PORT_DROP] = {drop_ctl, drop_data};
      for (int port = 0; port < 3; port++) begin
        slots[port].push_back(seen[port]);
        slot_times[port].push_back($realtime);
        if (seen[port] === {1'b1, START}) begin
          frame_bytes[port] = 0;
        end else if (seen[port][8] === 1'b0) begin
          frame_bytes[port]++;
        end
      end
    end
  end

  // data slots in a row on each port, and idle while watched, on the forwarded clocks' common root
  int data_run [3];
  bit idle_watch = 1'b0;
  bit idle_failed [3];
  string idle_when;

  always @(negedge east_tx_clk) begin
    logic [8:0] seen [3];
    bit idle;
    seen[PORT_EAST] = {east_tx_ctl, east_tx_data};
    seen[PORT_WEST] = {west_tx_ctl, west_tx_data};
    seen[PORT_DROP] = {drop_ctl, drop_data};
    for (int port = 0; port < 3; port++) begin
      data_run[port] = seen[port][8] === 1'b0 ? data_run[port] + 1 : 0;
      // drop_data[3:0] carry the scan outputs in test mode
      if (port == PORT_DROP && test_mode === 1'b1) begin
        idle = seen[port][8:4] === {1'b1, IDLE[7:4]};
      end else begin
        idle = seen[port] === {1'b1, IDLE};
      end
      if (idle_watch && !idle && !idle_failed[port]) begin
        idle_failed[port] = 1'b1;
        fail($sformatf("%s: ctl %b, data %02x %s", PORT_NAMES[port], seen[port][8], seen[port][7:0], idle_when));
      end
    end
  end

  // the 48th rising edge of the last transfer, where a write is requested
  int      spi_edges = 0;
  realtime request_time = 0;
  int      request_slot [3];

  always @(negedge host_cs_n) begin
    spi_edges = 0;
  end

  always @(posedge host_sck) begin
    if (host_cs_n === 1'b0) begin
      spi_edges++;
      if (spi_edges == 48) begin
        request_time = $realtime;
        for (int port = 0; port < 3; port++) begin
          request_slot[port] = slots[port].size();
        end
      end
    end
  end

  // the assertion of the line domain's reset, as its FIFOs see it
  realtime line_reset_time = 0;

  always @(negedge dut.line_rst_n) begin
    line_reset_time = $realtime;
  end

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    u_spi.write(address, value);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    bit [31:0] seen;
    u_spi.read(address, seen);
    value = seen;
  endtask

  // frames
  int unsigned serial = 0;

  function automatic bytes_t ring(int length, bit [1:0] cls, int ringlet, logic [47:0] da);
    ring_fields_t f;
    serial++;
    f.length = length;
    f.ttl = 8'd32;
    f.cls = cls;
    f.we = 1'b1;
    f.ri = 1'(ringlet);
    f.da = da;
    f.sa = {16'h0200, 32'(serial)};
    f.ttl_base = 8'd40;
    f.ext = 8'(serial);
    f.tag = serial;
    return ring_frame(f);
  endfunction

  // ringlet 0 arrives west, ringlet 1 east
  function automatic void send_ring(int ringlet, bytes_t data);
    frame_rec f = new;
    f.data = data;
    if (ringlet == 0) begin
      u_src_west.send(f);
    end else begin
      u_src_east.send(f);
    end
  endfunction

  function automatic bit line_busy();
    return u_src_west.busy() || u_src_east.busy() || u_mon_east.in_frame || u_mon_west.in_frame
      || u_mon_drop.in_frame;
  endfunction

  task automatic wait_quiet();
    int quiet = 0;
    int waited = 0;
    while (quiet < QUIET_CYCLES && waited < WAIT_CYCLES) begin
      @(negedge line_clk);
      quiet = line_busy() ? 0 : quiet + 1;
      waited++;
    end
    if (quiet < QUIET_CYCLES) begin
      fail("the ports did not go quiet");
    end
  endtask

  task automatic wait_bytes(int port, int count, output bit found);
    int waited = 0;
    found = 1'b0;
    while (!found && waited < WAIT_CYCLES) begin
      @(negedge line_clk);
      found = (port == PORT_EAST ? u_mon_east.in_frame : port == PORT_WEST ? u_mon_west.in_frame
               : u_mon_drop.in_frame) && frame_bytes[port] >= count;
      waited++;
    end
    if (!found) begin
      fail($sformatf("%s: no frame reached %0d bytes", PORT_NAMES[port], count));
    end
  endtask

  function automatic string slot_text(logic [8:0] slot);
    return $sformatf("%s %02x", slot[8] ? "control" : "data", slot[7:0]);
  endfunction

  // The frame in progress at the write must end with the error character after a part of its own bytes,
  // and the port must send idle from then on while the line domain is held.
  function automatic void check_cut(int port, int first, bytes_t image, realtime written, int released);
    int at = first;
    int length = 0;
    int closed;
    int rest = 0;
    while (at < slots[port].size() && slots[port][at] !== {1'b1, START}) begin
      at++;
    end
    if (at >= slots[port].size()) begin
      fail($sformatf("%s: no frame to cut", PORT_NAMES[port]));
      return;
    end
    at++;
    while (at < slots[port].size() && slots[port][at][8] === 1'b0) begin
      if (length < image.size() && slots[port][at][7:0] !== image[length]) begin
        fail($sformatf("%s: byte %0d of the cut frame is %02x, not %02x", PORT_NAMES[port], length,
                       slots[port][at][7:0], image[length]));
      end
      // a slot is sampled half a cycle after its byte was launched
      if (slot_times[port][at] - LINE_HALF > line_reset_time) begin
        rest++;
      end
      length++;
      at++;
    end
    closed = at;
    if (closed >= slots[port].size()) begin
      fail($sformatf("%s: the cut frame has no end", PORT_NAMES[port]));
      return;
    end
    $display("%s: frame of %0d bytes cut after %0d bytes by %s, %0.1f ns after the write, %0d bytes after the line reset",
             PORT_NAMES[port], image.size(), length, slot_text(slots[port][closed]), slot_times[port][closed] - written,
             rest);
    if (slot_times[port][closed] < written) begin
      fail($sformatf("%s: the frame ended before the write", PORT_NAMES[port]));
    end else if (slots[port][closed] !== {1'b1, ERROR}) begin
      fail($sformatf("%s: the frame cut by the line reset ended with %s after %0d bytes, not with the error character",
                     PORT_NAMES[port], slot_text(slots[port][closed]), length));
    end else if (slot_times[port][closed] - written > END_LIMIT) begin
      fail($sformatf("%s: the error character came %0.1f ns after the write, over %0.1f ns", PORT_NAMES[port],
                     slot_times[port][closed] - written, END_LIMIT));
    end
    if (rest > REST_LIMIT) begin
      fail($sformatf("%s: %0d bytes left after the line reset, over the %0d of the word taken",
                     PORT_NAMES[port], rest, REST_LIMIT));
    end
    if (length >= image.size()) begin
      fail($sformatf("%s: the frame left whole, %0d bytes", PORT_NAMES[port], length));
    end
    for (int i = closed + 1; i < released; i++) begin
      if (slots[port][i] !== {1'b1, IDLE}) begin
        fail($sformatf("%s: %s %0.1f ns after the cut frame, while the line domain is held", PORT_NAMES[port],
                       slot_text(slots[port][i]), slot_times[port][i] - slot_times[port][closed]));
        break;
      end
    end
  endfunction

  function automatic void check_idle(int port, int first, int last, string what);
    for (int i = first; i < last; i++) begin
      if (slots[port][i] !== {1'b1, IDLE}) begin
        fail($sformatf("%s: %s %s", PORT_NAMES[port], slot_text(slots[port][i]), what));
        break;
      end
    end
  endfunction

  // frames after the release, each whole and ended by the terminate, in the order given
  function automatic void check_after(int port, int first, bytes_t images [$], string what);
    int at = first;
    int count = 0;
    while (at < slots[port].size()) begin
      bytes_t data;
      if (slots[port][at] !== {1'b1, START}) begin
        if (slots[port][at] !== {1'b1, IDLE}) begin
          fail($sformatf("%s: %s outside a frame %s", PORT_NAMES[port], slot_text(slots[port][at]), what));
          return;
        end
        at++;
        continue;
      end
      at++;
      while (at < slots[port].size() && slots[port][at][8] === 1'b0) begin
        data.push_back(slots[port][at][7:0]);
        at++;
      end
      if (count >= images.size()) begin
        fail($sformatf("%s: an extra frame of %0d bytes %s", PORT_NAMES[port], data.size(), what));
      end else if (data != images[count]) begin
        fail($sformatf("%s: frame %0d %s has %0d bytes, head %s, not the %0d bytes sent", PORT_NAMES[port], count,
                       what, data.size(), hex_head(data, 8), images[count].size()));
      end
      if (at >= slots[port].size() || slots[port][at] !== {1'b1, TERMINATE}) begin
        fail($sformatf("%s: frame %0d %s does not end with the terminate", PORT_NAMES[port], count, what));
      end
      count++;
      at++;
    end
    if (count < images.size()) begin
      fail($sformatf("%s: %0d of %0d frames left %s", PORT_NAMES[port], count, images.size(), what));
    end
  endfunction

  task automatic expect_drop_cut(int ringlet, logic [31:0] earlier, int wanted);
    logic [31:0] value;
    reg_read(REG_DROP_CUT[ringlet], value);
    if (value - earlier !== 32'(wanted)) begin
      fail($sformatf("drop_cut of ringlet %0d counted %0d, not %0d", ringlet, value - earlier, wanted));
    end
  endtask

  // The line domain leaves reset, and a frame is started on the west span in the first line cycle
  // after that, with a register read behind the release write.
  task automatic release_line(bytes_t first_frame, output int released [3]);
    logic [31:0] value;
    reg_write(REG_CONTROL, 32'h0);
    released = request_slot;
    wait (dut.line_rst_n === 1'b1);
    @(negedge line_clk);
    send_ring(0, first_frame);
    reg_read(REG_CONTROL, value);
    if (value !== 32'h0) begin
      fail($sformatf("CONTROL read %h after the release", value));
    end
  endtask

  // A maximum class B frame of each ringlet passes to the other span's transmit port, and the line
  // domain is reset about 400 bytes into them. A class B and a class A frame arrive while it is held.
  task automatic transit_case(int offset);
    bytes_t east_cut;
    bytes_t west_cut;
    bytes_t east_held;
    bytes_t west_held;
    bytes_t east_first;
    int first [3];
    realtime written;
    int released [3];
    logic [31:0] cut_before [2];
    bit found;

    wait_quiet();
    for (int ringlet = 0; ringlet < 2; ringlet++) begin
      reg_read(REG_DROP_CUT[ringlet], cut_before[ringlet]);
    end
    for (int port = 0; port < 3; port++) begin
      first[port] = slots[port].size();
    end

    east_cut = ring(RING_MAX, 2'd1, 0, STATION_MAC);
    west_cut = ring(RING_MAX, 2'd1, 1, STATION_MAC);
    send_ring(0, east_cut);
    send_ring(1, west_cut);
    wait_bytes(PORT_EAST, CUT_AFTER + offset, found);
    if (!found) begin
      return;
    end
    reg_write(REG_CONTROL, LINE_HELD);
    written = request_time;

    east_held = ring(200, 2'd1, 0, STATION_MAC);
    west_held = ring(100, 2'd0, 1, STATION_MAC);
    send_ring(0, east_held);
    send_ring(1, west_held);
    while (u_src_west.busy() || u_src_east.busy()) begin
      @(negedge line_clk);
    end
    repeat (HOLD_CYCLES) @(negedge line_clk);

    east_first = ring(64, 2'd1, 0, STATION_MAC);
    release_line(east_first, released);
    wait_quiet();

    check_cut(PORT_EAST, first[PORT_EAST], transit_image(east_cut), written, released[PORT_EAST]);
    check_cut(PORT_WEST, first[PORT_WEST], transit_image(west_cut), written, released[PORT_WEST]);
    check_idle(PORT_DROP, first[PORT_DROP], slots[PORT_DROP].size(), "with no frame for the node");
    check_after(PORT_EAST, released[PORT_EAST], '{transit_image(east_held), transit_image(east_first)},
                "after the release");
    check_after(PORT_WEST, released[PORT_WEST], '{transit_image(west_held)}, "after the release");
    expect_drop_cut(0, cut_before[0], 1);
    expect_drop_cut(1, cut_before[1], 1);
  endtask

  // A maximum frame for the node is cut on the drop port in the same way. The frame for the node that
  // arrives while the line domain is held waits in the drop queue.
  task automatic drop_case(int offset);
    bytes_t drop_cut;
    bytes_t drop_held;
    bytes_t drop_first;
    int first [3];
    realtime written;
    int released [3];
    bit found;

    wait_quiet();
    for (int port = 0; port < 3; port++) begin
      first[port] = slots[port].size();
    end

    drop_cut = ring(RING_MAX, 2'd1, 0, NODE_MAC);
    send_ring(0, drop_cut);
    wait_bytes(PORT_DROP, CUT_AFTER + offset, found);
    if (!found) begin
      return;
    end
    reg_write(REG_CONTROL, LINE_HELD);
    written = request_time;

    drop_held = ring(64, 2'd1, 0, NODE_MAC);
    send_ring(0, drop_held);
    while (u_src_west.busy()) begin
      @(negedge line_clk);
    end
    repeat (HOLD_CYCLES) @(negedge line_clk);

    drop_first = ring(100, 2'd1, 0, NODE_MAC);
    release_line(drop_first, released);
    wait_quiet();

    check_cut(PORT_DROP, first[PORT_DROP], drop_cut, written, released[PORT_DROP]);
    check_after(PORT_DROP, released[PORT_DROP], '{drop_held, drop_first}, "after the release");
    check_idle(PORT_EAST, first[PORT_EAST], slots[PORT_EAST].size(), "with frames only for the node");
    check_idle(PORT_WEST, first[PORT_WEST], slots[PORT_WEST].size(), "with frames only for the node");
  endtask

  task automatic wait_runs(int count, bit ports [3], output bit found);
    int waited = 0;
    found = 1'b0;
    while (!found && waited < WAIT_CYCLES) begin
      @(negedge east_tx_clk);
      found = 1'b1;
      for (int port = 0; port < 3; port++) begin
        found &= !ports[port] || data_run[port] >= count;
      end
      waited++;
    end
  endtask

  // Test mode with scan_en low, which puts every domain on core_clk and passes rst_n straight through
  // every reset synchronizer. SPI is on core_clk too, so the node keeps its reset MAC of 0 and its
  // frames carry that address. rst_n falls while the drop port and both transmit ports are in mid-frame,
  // and every port must send idle while it is low and after the release.
  task automatic test_mode_case();
    bytes_t drop_frame;
    bytes_t east_frame;
    bytes_t west_frame;
    bit found;

    wait_quiet();
    drop_watched = 1'b0;
    rst_n = 1'b0;
    #(100ns);
    test_mode = 1'b1;
    on_core = 1'b1;
    #(100ns);
    rst_n = 1'b1;
    #(200ns);

    // Class A frames are cut through, so each transit frame leaves while it arrives. The node's frame is
    // sent whole from the drop queue while the frame behind it passes to east_tx.
    drop_frame = ring(RING_MAX, 2'd1, 0, 48'h0);
    east_frame = ring(RING_MAX, 2'd0, 0, STATION_MAC);
    west_frame = ring(RING_MAX, 2'd0, 1, STATION_MAC);
    send_ring(0, drop_frame);
    send_ring(0, east_frame);
    wait_runs(1, '{1'b1, 1'b0, 1'b0}, found);
    if (!found) begin
      fail("test mode: no frame on east_tx");
      return;
    end
    send_ring(1, west_frame);
    wait_runs(CUT_AFTER, '{1'b1, 1'b1, 1'b1}, found);
    if (!found) begin
      fail($sformatf("test mode: the three ports were never %0d bytes into a frame at once", CUT_AFTER));
      return;
    end

    @(posedge core_clk);
    #(CORE_HALF / 2);
    $display("test mode: rst_n falls %0d, %0d and %0d bytes into the frames on east_tx, west_tx and drop",
             data_run[PORT_EAST], data_run[PORT_WEST], data_run[PORT_DROP]);
    relax_ports = 1'b1;
    rst_n = 1'b0;
    idle_when = "while rst_n is low in test mode";
    idle_watch = 1'b1;
    while (u_src_west.busy() || u_src_east.busy()) begin
      @(negedge core_clk);
    end
    repeat (HOLD_CYCLES) @(negedge core_clk);

    @(posedge core_clk);
    #(CORE_HALF / 2);
    rst_n = 1'b1;
    idle_when = "after the release in test mode, with no frame sent";
    repeat (QUIET_CYCLES) @(negedge core_clk);
    idle_watch = 1'b0;
    relax_ports = 1'b0;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("time limit reached");
    $error("SOFTRESET FAIL the bench did not finish within %0.0f us", TIME_LIMIT / 1us);
    $finish;
  end

  initial begin
    int violations;
    $timeformat(-9, 1, " ns", 12);
    #(RESET_TIME);
    rst_n = 1'b1;
    #(200ns);
    reg_write(REG_MAC_LO, NODE_MAC[31:0]);
    reg_write(REG_MAC_HI, {16'h0, NODE_MAC[47:32]});

    // the write starts at each byte of a word in turn
    for (int offset = 0; offset < 8; offset++) begin
      transit_case(offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      drop_case(offset);
    end
    test_mode_case();

    violations = u_mon_east.violations + u_mon_west.violations + u_mon_drop.violations;
    if (violations != 0) begin
      fail($sformatf("the port monitors found %0d violations", violations));
    end
    if (failures != 0) begin
      $error("SOFTRESET FAIL %0d checks failed", failures);
    end else begin
      $display("SOFTRESET PASS a line reset ends the frames in progress on east_tx, west_tx and drop with the ",
               "error character, the ports stay idle while it is held, and the frames after it leave whole, and a ",
               "chip reset in test mode sends idle on all three at once");
    end
    $finish;
  end

endmodule
