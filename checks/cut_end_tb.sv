module cut_end_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_frame_pkg::*;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime LINE_PERIOD = 2 * LINE_HALF;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime TIME_LIMIT = 60ms;
  localparam logic [31:0] ID_VALUE = 32'h`CHIP_ID_HEX;
  localparam logic [47:0] NODE_MAC = 48'h0A1B2C3D4E5F;
  localparam logic [47:0] STATION = 48'h020000001001;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_MAC_LO = 8'h02;
  localparam logic [7:0] REG_MAC_HI = 8'h03;
  localparam logic [7:0] REG_STEER_ADDR = 8'h0C;
  localparam logic [7:0] REG_STEER_LO = 8'h0D;
  localparam logic [7:0] REG_STEER_HI = 8'h0E;
  localparam logic [7:0] REG_STEER_CMD = 8'h0F;
  localparam logic [31:0] LINE_HELD = 32'h08;

  localparam int SIDE_WEST = 0;
  localparam int SIDE_EAST = 1;
  localparam string SIDE_NAMES [2] = '{"west", "east"};

  // Y's start is aimed by its gap: its first word in the transit input register, counted in core cycles
  // from the end word of the last frame ahead in the output register of the egress that writes Y into its
  // FIFO
  localparam int AIM_TRIES = 8;
  localparam int AIM_BEFORE = 4;
  localparam int SCAN_STEPS = 10;
  localparam int SCAN_LIMIT = 40;
  localparam int WINDOW_LAST = 6;
  localparam int WINDOW_TRIES = 3;
  localparam int CUT_TRIES = 4;
  localparam int WAIT_CYCLES = 40000;

  // cases
  localparam int AHEAD_QUEUED = 0;
  localparam int AHEAD_SHORT = 1;
  localparam int LONG_FRAME = 1616;
  localparam int SHORT_FRAMES = 8;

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

  // The west receive clock is moved by a fraction of its period between tries, so that the tries meet the
  // line clock at different phases.
  realtime west_shift = 0;

  initial begin
    {east_rx_data, east_rx_ctl, west_rx_data, west_rx_ctl, add_data, add_ctl} = 'x;
    {span_fail_east, span_fail_west, span_degrade_east, span_degrade_west} = 'x;
    rst_n = 1'bx;
    #1ns;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    {span_fail_east, span_fail_west, span_degrade_east, span_degrade_west} = '0;
  end

  initial begin
    core_clk = 1'bx;
    #3ns core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end
  initial begin
    line_clk = 1'bx;
    #5ns line_clk = 1'b0;
    forever #(LINE_HALF) line_clk = ~line_clk;
  end
  initial begin
    east_rx_clk = 1'bx;
    #7.1ns east_rx_clk = 1'b0;
    forever #(LINE_HALF) east_rx_clk = ~east_rx_clk;
  end
  initial begin
    realtime half;
    west_rx_clk = 1'bx;
    #9.7ns west_rx_clk = 1'b0;
    forever begin
      half = LINE_HALF + west_shift;
      west_shift = 0;
      #(half) west_rx_clk = ~west_rx_clk;
    end
  end
  initial begin
    add_clk = 1'bx;
    #11.3ns add_clk = 1'b0;
    forever #(LINE_HALF) add_clk = ~add_clk;
  end

  // line ports and host
  logic relaxed = 1'b1;
  logic [7:0] source_data [3];
  logic [2:0] source_ctl;

  tb_line_source u_src_west (.clk(west_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[0]), .ctl(source_ctl[0]));
  tb_line_source u_src_east (.clk(east_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[1]), .ctl(source_ctl[1]));
  tb_line_source u_src_add (.clk(add_clk), .ready(add_ready === 1'b1), .gated(1'b1), .data(source_data[2]),
                            .ctl(source_ctl[2]));

  always @(source_data[0], source_ctl[0]) {west_rx_data, west_rx_ctl} = {source_data[0], source_ctl[0]};
  always @(source_data[1], source_ctl[1]) {east_rx_data, east_rx_ctl} = {source_data[1], source_ctl[1]};
  always @(source_data[2], source_ctl[2]) {add_data, add_ctl} = {source_data[2], source_ctl[2]};

  tb_line_monitor #(.NAME("east_tx"), .PORT(PORT_EAST)) u_mon_east (
    .clk(east_tx_clk), .data(east_tx_data), .ctl(east_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));
  tb_line_monitor #(.NAME("west_tx"), .PORT(PORT_WEST)) u_mon_west (
    .clk(west_tx_clk), .data(west_tx_data), .ctl(west_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));

  tb_spi_master u_spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  int depth = 6;
  int failures = 0;
  int damaged = 0;
  int tries = 0;
  int cut_start_level = 0;
  string first_damage = "";

  function automatic void fail(string message);
    $display("%t  %s", $realtime, message);
    failures++;
  endfunction

  // partition pins
  wire [1:0]  trs_valid = {dut.u_span_east.trs_in_valid, dut.u_span_west.trs_in_valid};
  wire [1:0]  trs_sof = {dut.u_span_east.trs_in_sof, dut.u_span_west.trs_in_sof};
  wire [47:0] trs_key [2];
  wire [1:0]  txf_valid = {dut.u_span_east.txf_valid, dut.u_span_west.txf_valid};
  wire [1:0]  txf_sof = {dut.u_span_east.txf_sof, dut.u_span_west.txf_sof};
  wire [1:0]  txf_eof = {dut.u_span_east.txf_eof, dut.u_span_west.txf_eof};
  wire [47:0] txf_key [2];
  wire [1:0]  wrap_state [2];

  assign trs_key[SIDE_WEST] = dut.u_span_west.trs_in_data[47:0];
  assign trs_key[SIDE_EAST] = dut.u_span_east.trs_in_data[47:0];
  assign txf_key[SIDE_WEST] = dut.u_span_west.txf_data[47:0];
  assign txf_key[SIDE_EAST] = dut.u_span_east.txf_data[47:0];
  assign wrap_state[SIDE_WEST] = dut.u_span_west.prot_wrap_state;
  assign wrap_state[SIDE_EAST] = dut.u_span_east.prot_wrap_state;

  // Egress internals. A word of a cut-through or wrap frame that the output register cannot take is
  // merged into the held word or lost, and a wrap frame granted in off must find the register free at its
  // first word. The level counted at the arrival of each such word shows the margin left.
  wire [1:0]  merge = {dut.u_span_east.u_egress.merge, dut.u_span_west.u_egress.merge};
  wire [1:0]  lose = {dut.u_span_east.u_egress.lose, dut.u_span_west.u_egress.lose};
  wire [1:0]  cut_take = {dut.u_span_east.u_egress.cut_take, dut.u_span_west.u_egress.cut_take};
  wire [47:0] cut_key [2];
  wire [1:0]  granted_without_room;
  wire [1:0]  stream_start;
  wire [1:0]  stream_word;
  wire [47:0] stream_key [2];
  wire [6:0]  level [2];

  assign cut_key[SIDE_WEST] = dut.u_span_west.u_egress.trs_data[47:0];
  assign cut_key[SIDE_EAST] = dut.u_span_east.u_egress.trs_data[47:0];
  assign granted_without_room[SIDE_WEST] = dut.u_span_west.u_egress.take_wrap & (dut.u_span_west.u_egress.mode == 2'd0)
                                           & ~dut.u_span_west.u_egress.txf_closed & ~dut.u_span_west.u_egress.out_free;
  assign granted_without_room[SIDE_EAST] = dut.u_span_east.u_egress.take_wrap & (dut.u_span_east.u_egress.mode == 2'd0)
                                           & ~dut.u_span_east.u_egress.txf_closed & ~dut.u_span_east.u_egress.out_free;
  assign stream_start[SIDE_WEST] = dut.u_span_west.u_egress.start & (dut.u_span_west.u_egress.start_dest == 2'd0)
                                   & (dut.u_span_west.u_egress.start_source <= 3'd1);
  assign stream_start[SIDE_EAST] = dut.u_span_east.u_egress.start & (dut.u_span_east.u_egress.start_dest == 2'd0)
                                   & (dut.u_span_east.u_egress.start_source <= 3'd1);
  assign stream_word[SIDE_WEST] = dut.u_span_west.u_egress.open & ~dut.u_span_west.u_egress.start
                                  & dut.u_span_west.u_egress.word_valid
                                  & (dut.u_span_west.u_egress.word_dest == 2'd0)
                                  & (dut.u_span_west.u_egress.source <= 3'd1);
  assign stream_word[SIDE_EAST] = dut.u_span_east.u_egress.open & ~dut.u_span_east.u_egress.start
                                  & dut.u_span_east.u_egress.word_valid
                                  & (dut.u_span_east.u_egress.word_dest == 2'd0)
                                  & (dut.u_span_east.u_egress.source <= 3'd1);
  assign stream_key[SIDE_WEST] = dut.u_span_west.u_egress.word_data[47:0];
  assign stream_key[SIDE_EAST] = dut.u_span_east.u_egress.word_data[47:0];
  assign level[SIDE_WEST] = dut.u_span_west.u_egress.txf_level;
  assign level[SIDE_EAST] = dut.u_span_east.u_egress.txf_level;

  longint cycle = 0;
  longint last_event = 0;
  bit     watching = 1'b0;
  longint transit_at [logic [47:0]];
  longint cut_at [logic [47:0]];
  int     start_level [logic [47:0]];
  longint end_at [2][logic [47:0]];
  logic [47:0] writing [2];
  bit     start_seen [2];
  bit     end_seen [2];
  int     worst_level [2] = '{0, 0};
  int     stream_words = 0;
  int     lost_words = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The end word of each frame is timed from its first cycle in the output register, and known by the
  // first word of its frame.
  always @(negedge core_clk) begin
    if (watching) begin
      for (int side = 0; side < 2; side++) begin
        if (trs_valid[side] === 1'b1) begin
          last_event = cycle;
          if (trs_sof[side] === 1'b1) begin
            transit_at[trs_key[side]] = cycle + 1;
          end
        end
        if (cut_take[side] === 1'b1) begin
          cut_at[cut_key[side]] = cycle;
        end
        if (stream_start[side] === 1'b1) begin
          start_level[stream_key[side]] = level[side];
        end
        if (txf_valid[side] === 1'b1 && txf_sof[side] === 1'b1 && !start_seen[side]) begin
          writing[side] = txf_key[side];
        end
        if (txf_valid[side] === 1'b1 && txf_eof[side] === 1'b1 && !end_seen[side]) begin
          end_at[side][writing[side]] = cycle;
        end
        start_seen[side] = txf_valid[side] === 1'b1 && txf_sof[side] === 1'b1;
        end_seen[side] = txf_valid[side] === 1'b1 && txf_eof[side] === 1'b1;
        if (txf_valid[side] === 1'b1) begin
          last_event = cycle;
        end
        if (stream_word[side] === 1'b1) begin
          stream_words++;
          if (int'(level[side]) > worst_level[side]) begin
            worst_level[side] = level[side];
          end
        end
        if (granted_without_room[side] === 1'b1) begin
          if (lost_words < 5) begin
            $display("%t  the %s egress found no room for the first word of a wrap frame that it granted, %0d of %0d entries counted",
                     $realtime, SIDE_NAMES[side], level[side], depth);
          end
          lost_words++;
        end
        if (merge[side] === 1'b1 || lose[side] === 1'b1) begin
          if (lost_words < 5) begin
            $display("%t  the %s egress %s a word of a cut-through or wrap frame, %0d of %0d entries counted",
                     $realtime, SIDE_NAMES[side], merge[side] ? "merged" : "lost", level[side], depth);
          end
          lost_words++;
        end
      end
    end
  end

  // the transmit FIFO's own level at each read of the line while X leaves the PTQ, paced
  realtime paced_from = 0;
  realtime paced_to = 0;
  int      paced_side = SIDE_EAST;
  int      paced_reads = 0;
  int      paced_fewest = 99;
  int      paced_most = 0;

  wire [1:0] tx_read = {dut.tx_east_valid & dut.tx_east_ready, dut.tx_west_valid & dut.tx_west_ready};
  wire [4:0] tx_write_pointer [2];
  wire [4:0] tx_read_pointer [2];

  assign tx_write_pointer[SIDE_WEST] = dut.u_fifo_tx_west.wr_ptr;
  assign tx_write_pointer[SIDE_EAST] = dut.u_fifo_tx_east.wr_ptr;
  assign tx_read_pointer[SIDE_WEST] = dut.u_fifo_tx_west.rd_ptr;
  assign tx_read_pointer[SIDE_EAST] = dut.u_fifo_tx_east.rd_ptr;

  always @(posedge line_clk) begin
    int level;
    if ($realtime > paced_from && $realtime < paced_to && tx_read[paced_side] === 1'b1) begin
      level = ((int'(tx_write_pointer[paced_side]) - int'(tx_read_pointer[paced_side])) % (2 * depth)
               + 2 * depth) % (2 * depth);
      paced_reads++;
      if (level < paced_fewest) begin
        paced_fewest = level;
      end
      if (level > paced_most) begin
        paced_most = level;
      end
    end
  end

  // host access
  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    u_spi.write(address, value);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    bit [31:0] seen;
    u_spi.read(address, seen);
    value = seen;
  endtask

  // the station is one hop away on ringlet 0
  task automatic steering_setup();
    logic [63:0] entry = {1'b1, 1'b0, 7'd1, 7'd7, STATION};
    logic [31:0] status;
    reg_write(REG_STEER_ADDR, 32'(steer_hash(STATION)));
    reg_write(REG_STEER_LO, entry[31:0]);
    reg_write(REG_STEER_HI, entry[63:32]);
    reg_write(REG_STEER_CMD, 32'h1);
    reg_read(REG_STEER_CMD, status);
    if (status[0] !== 1'b0) begin
      fail("the steering write stays busy");
    end
  endtask

  // frames
  int unsigned serial = 0;

  function automatic bytes_t ring(int length, bit [1:0] cls, output logic [47:0] key);
    ring_fields_t f;
    serial++;
    key = {24'h0200C7, 24'(serial)};
    f.length = length;
    f.ttl = 8'd32;
    f.cls = cls;
    f.we = 1'b1;
    f.ri = 1'b0;
    f.da = key;
    f.sa = {16'h0200, 32'(serial)};
    f.ttl_base = 8'd40;
    f.ext = 8'(serial);
    f.tag = serial;
    return ring_frame(f);
  endfunction

  function automatic void send_west(bytes_t data);
    frame_rec f = new;
    f.data = data;
    u_src_west.send(f);
  endfunction

  function automatic bytes_t send_client(int length);
    frame_rec f = new;
    serial++;
    f.data = client_frame(length, 2'd1, 1'b1, STATION, serial);
    u_src_add.send(f);
    return add_image(f.data, NODE_MAC, 1'b0, 8'd1);
  endfunction

  function automatic bit sources_busy();
    return u_src_west.busy() || u_src_east.busy() || u_src_add.busy();
  endfunction

  task automatic wait_quiet(int idle_cycles = 300);
    longint start = cycle;
    while ((sources_busy() || u_mon_east.in_frame || u_mon_west.in_frame || cycle - last_event < idle_cycles)
           && cycle - start < WAIT_CYCLES) begin
      @(posedge core_clk);
    end
    if (cycle - start >= WAIT_CYCLES) begin
      fail("the chip did not go quiet");
    end
  endtask

  task automatic wait_sent_all();
    longint start = cycle;
    while (sources_busy() && cycle - start < WAIT_CYCLES) begin
      @(posedge core_clk);
    end
  endtask

  // ringlet 0 leaves on east_tx, or wrapped on west_tx while the east span has failed
  task automatic wrap_ringlet0(bit wrapped);
    longint start = cycle;
    span_fail_east = wrapped;
    while (wrap_state[SIDE_EAST] !== (wrapped ? 2'd1 : 2'd0) && cycle - start < WAIT_CYCLES) begin
      @(posedge core_clk);
    end
    if (wrap_state[SIDE_EAST] !== (wrapped ? 2'd1 : 2'd0)) begin
      fail($sformatf("the east egress did not %s", wrapped ? "wrap" : "unwrap"));
    end
  endtask

  function automatic string describe(frame_rec f, bytes_t image);
    string text;
    int same = 0;
    if (f == null) begin
      return "did not leave";
    end
    while (same < f.data.size() && same < image.size() && f.data[same] == image[same]) begin
      same++;
    end
    text = $sformatf("left as %0d bytes ending with 0x%02x", f.data.size(), f.no_end ? IDLE : f.err_end ? ERROR : TERMINATE);
    if (same < f.data.size()) begin
      text = {text, $sformatf(", first wrong byte %0d", same)};
    end
    return text;
  endfunction

  function automatic bit whole(frame_rec f, bytes_t image);
    return f != null && !f.err_end && !f.no_end && f.data == image;
  endfunction

  function automatic int find_whole(frame_rec seen [$], bytes_t image);
    foreach (seen[i]) begin
      if (whole(seen[i], image)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // One try: the frames ahead are queued while the line is held, the line is released, and Y starts on
  // the west span delay receive clock periods after the release. The gap is taken from the end word of
  // the last frame ahead, and is negative where Y came first.
  task automatic run_try(int ahead, bit wrapped, int length, bit client, longint delay, output longint gap,
                         output bit cut, output bit good);
    string what;
    bytes_t images [$];
    bytes_t y_image;
    logic [47:0] key;
    logic [47:0] ahead_keys [$];
    longint last_end;
    logic [47:0] y_key;
    int port_side = wrapped ? SIDE_WEST : SIDE_EAST;
    frame_rec seen [$];
    frame_rec other [$];
    int y_index;
    int last_index = -1;

    gap = 0;
    cut = 1'b0;
    good = 1'b1;
    wait_quiet();
    tries++;
    west_shift = 3.7ns;
    u_mon_east.frames.delete();
    u_mon_west.frames.delete();
    end_at[port_side].delete();

    reg_write(REG_CONTROL, LINE_HELD);
    if (ahead == AHEAD_QUEUED) begin
      bytes_t x = ring(LONG_FRAME, 2'd0, key);
      send_west(x);
      images.push_back(transit_image(x));
      ahead_keys.push_back(key);
      if (client) begin
        images.push_back(send_client(13));
        ahead_keys.push_back(STATION);
      end
    end else begin
      for (int i = 0; i < SHORT_FRAMES; i++) begin
        bytes_t s = ring(RING_MIN, 2'd1, key);
        send_west(s);
        images.push_back(transit_image(s));
        ahead_keys.push_back(key);
      end
    end
    wait_sent_all();
    repeat (200) @(posedge core_clk);
    reg_write(REG_CONTROL, 32'h0);
    if (ahead == AHEAD_QUEUED) begin
      paced_side = port_side;
      paced_from = $realtime + 4us;
      paced_to = $realtime + 18us;
    end

    #(delay * LINE_PERIOD);
    y_image = ring(length, 2'd0, y_key);
    send_west(y_image);
    y_image = transit_image(y_image);
    wait_quiet();

    what = $sformatf("depth %0d, %s, Y %0d bytes behind %s", depth, wrapped ? "wrapped" : "unwrapped", length,
                     ahead == AHEAD_SHORT ? $sformatf("%0d frames of %0d bytes", SHORT_FRAMES, RING_MIN)
                                          : client ? "X and the client frame" : "X");
    last_end = -1;
    foreach (ahead_keys[i]) begin
      if (!end_at[port_side].exists(ahead_keys[i])) begin
        last_end = -2;
      end else if (last_end != -2 && end_at[port_side][ahead_keys[i]] > last_end) begin
        last_end = end_at[port_side][ahead_keys[i]];
      end
    end
    if (!transit_at.exists(y_key) || last_end < 0) begin
      fail({what, ": Y or a frame ahead was not seen at the egress"});
      good = 1'b0;
      gap = 0;
      return;
    end
    gap = transit_at[y_key] - last_end;
    cut = cut_at.exists(y_key);
    cut_start_level = cut && start_level.exists(y_key) ? start_level[y_key] : -1;

    if (wrapped) begin
      foreach (u_mon_west.frames[i]) seen.push_back(u_mon_west.frames[i]);
      foreach (u_mon_east.frames[i]) other.push_back(u_mon_east.frames[i]);
    end else begin
      foreach (u_mon_east.frames[i]) seen.push_back(u_mon_east.frames[i]);
      foreach (u_mon_west.frames[i]) other.push_back(u_mon_west.frames[i]);
    end

    // X before Y and the short frames in their order, the client frame anywhere
    foreach (images[i]) begin
      int index = find_whole(seen, images[i]);
      if (index < 0) begin
        fail($sformatf("%s, gap %0d: frame %0d ahead of Y did not leave whole", what, gap, i));
        good = 1'b0;
      end else if (ahead == AHEAD_SHORT) begin
        if (index < last_index) begin
          fail($sformatf("%s, gap %0d: frame %0d ahead of Y left out of order", what, gap, i));
          good = 1'b0;
        end
        last_index = index;
      end
    end
    y_index = find_whole(seen, y_image);
    if (y_index < 0) begin
      frame_rec y_frame = null;
      string text;
      foreach (seen[i]) begin
        if (seen[i].data.size() >= 24 && get_mac(seen[i].data, 2) == get_mac(y_image, 2)) begin
          y_frame = seen[i];
        end
      end
      text = $sformatf("%s, gap %0d, %s: Y %s", what, gap, cut ? "cut through" : "queued", describe(y_frame, y_image));
      fail(text);
      if (damaged == 0) begin
        first_damage = text;
      end
      damaged++;
      good = 1'b0;
    end else if (ahead == AHEAD_QUEUED && find_whole(seen, images[0]) > y_index) begin
      fail($sformatf("%s, gap %0d: Y left before X", what, gap));
      good = 1'b0;
    end
    if (seen.size() != images.size() + 1 || other.size() != 0) begin
      fail($sformatf("%s, gap %0d: %0d frames on the transmit ports, %0d sent", what, gap, seen.size() + other.size(),
                     images.size() + 1));
      good = 1'b0;
    end
    $display("try %0d: %s, delay %0d, gap %0d, %s%s, %s", tries, what, delay, gap,
             cut ? "cut through" : "queued", cut ? $sformatf(" with %0d entries counted", cut_start_level) : "",
             good ? "whole" : "damaged");
  endtask

  // The delay is first brought to where Y arrives just before the end word of the last frame ahead. A
  // receive period moves Y by one or two core cycles, so the delay is then stepped by one receive period
  // at a time over the window in which Y arrives just after it, and on until enough tries were cut through,
  // in steps of two while none was.
  task automatic sweep(int ahead, bit wrapped, int length, bit client, inout longint delay);
    longint gap;
    bit cut;
    bit good;
    int window = 0;
    int cut_count = 0;
    int fullest = -1;
    for (int attempt = 0; attempt < AIM_TRIES; attempt++) begin
      run_try(ahead, wrapped, length, client, delay, gap, cut, good);
      if (gap >= -AIM_BEFORE && gap < 0) begin
        break;
      end
      if (gap + AIM_BEFORE > 60) begin
        delay = delay - 40;
      end else if (gap < -60) begin
        delay = delay + 40;
      end else if (gap >= 0) begin
        delay = delay - longint'($ceil((gap + AIM_BEFORE / 2) / 1.5));
      end else begin
        delay = delay + longint'($floor((-AIM_BEFORE / 2 - gap) / 1.5));
      end
    end
    for (int step = 1; step <= SCAN_STEPS || (cut_count < CUT_TRIES && step <= SCAN_LIMIT); step++) begin
      if (step > SCAN_STEPS && cut_count == 0) begin
        delay = delay + 1;
      end
      run_try(ahead, wrapped, length, client, delay + step, gap, cut, good);
      if (gap >= 0 && gap <= WINDOW_LAST) begin
        window++;
      end
      if (cut) begin
        cut_count++;
        if (cut_start_level > fullest) begin
          fullest = cut_start_level;
        end
      end
    end
    $display("sweep: depth %0d, %s, Y %0d bytes, %s: %0d tries within %0d cycles after the end word, %0d cut through, at most %0d entries counted at the start",
             depth, wrapped ? "wrapped" : "unwrapped", length,
             ahead == AHEAD_SHORT ? "short frames ahead" : client ? "X and the client frame ahead" : "X ahead",
             window, WINDOW_LAST, cut_count, fullest);
    if (window < WINDOW_TRIES || cut_count < CUT_TRIES) begin
      fail($sformatf("the sweep put %0d tries within %0d cycles after the end word ahead and cut %0d through, wanted %0d and %0d",
                     window, WINDOW_LAST, cut_count, WINDOW_TRIES, CUT_TRIES));
    end
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("CUTEND FAIL watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    logic [31:0] id;
    longint queued_delay [2][2];
    longint short_delay [2];
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("fifo_depth=%d", depth));
    if (dut.u_span_east.DEPTH != depth || dut.u_span_west.DEPTH != depth) begin
      fail($sformatf("the partitions are built for depth %0d, the bench was told %0d", dut.u_span_east.DEPTH, depth));
    end
    #(1ns + RESET_TIME);
    rst_n = 1'b1;
    #(200ns);

    reg_read(REG_ID, id);
    if (id !== ID_VALUE) begin
      fail($sformatf("ID read %h, wanted %h", id, ID_VALUE));
    end
    reg_write(REG_MAC_LO, NODE_MAC[31:0]);
    reg_write(REG_MAC_HI, {16'h0, NODE_MAC[47:32]});
    steering_setup();
    relaxed = 1'b0;
    watching = 1'b1;

    // about 20.4 us after the release for X, about 1 us for the short frames
    queued_delay = '{'{1556, 1580}, '{1558, 1558}};
    short_delay = '{150, 152};
    for (int wrapped = 0; wrapped < 2; wrapped++) begin
      wrap_ringlet0(1'(wrapped));
      for (int residue = 1; residue <= 2; residue++) begin
        for (int client = 1; client >= 0; client--) begin
          sweep(AHEAD_QUEUED, 1'(wrapped), 1456 + residue, 1'(client), queued_delay[wrapped][client]);
        end
        sweep(AHEAD_SHORT, 1'(wrapped), 200 + residue, 1'b0, short_delay[wrapped]);
      end
    end
    wrap_ringlet0(1'b0);

    failures += u_mon_east.violations + u_mon_west.violations;
    $display("%0d tries, %0d words of cut-through and wrap frames at the transmit FIFOs", tries, stream_words);
    $display("level seen at the arrival of such a word, at most: west egress %0d, east egress %0d, of %0d entries",
             worst_level[SIDE_WEST], worst_level[SIDE_EAST], depth);
    $display("paced out of the PTQ, X kept %0d to %0d words in the transmit FIFO at %0d reads of the line, %0.0f to %0.0f core cycles of line time",
             paced_fewest, paced_most, paced_reads, paced_fewest * 8 * LINE_PERIOD / (2 * CORE_HALF),
             paced_most * 8 * LINE_PERIOD / (2 * CORE_HALF));
    if (lost_words != 0) begin
      $error("CUTEND FAIL %0d words of cut-through or wrap frames merged, lost or refused at the egress output register",
             lost_words);
    end
    if (damaged != 0) begin
      $error("CUTEND FAIL %0d of %0d tries damaged Y: first %s", damaged, tries, first_damage);
    end
    if (failures != 0) begin
      $error("CUTEND FAIL %0d bench checks failed", failures);
    end
    if (failures == 0 && lost_words == 0) begin
      $display("CUTEND PASS depth %0d: %0d tries, every Y and every frame ahead of it whole on its port", depth, tries);
    end
    $finish;
  end

endmodule
