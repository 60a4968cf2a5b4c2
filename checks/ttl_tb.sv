module ttl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_frame_pkg::*;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime SCK_HALF = 25ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime QUIET_TIME = 4us;
  localparam realtime DRAIN_LIMIT = 200us;
  localparam realtime TIME_LIMIT = 1ms;
  localparam logic [47:0] NODE_MAC = 48'h0A1B2C3D4E5F;

  localparam logic [7:0] REG_MAC_LO = 8'h02;
  localparam logic [7:0] REG_MAC_HI = 8'h03;

  // TTL values with each bit of the expiry compare set alone and with bit 0
  localparam int VALUES = 20;
  localparam int TTLS [VALUES] = '{0, 1, 2, 3, 4, 5, 8, 9, 16, 17, 32, 33, 64, 65, 126, 127, 128, 129, 254, 255};
  localparam int ROUNDS = 2;

  // ringlet counters at 0x20 + 16r + k
  localparam int COUNTERS = 5;
  localparam int RX_FRAMES = 0;
  localparam int HEC_ERRORS = 1;
  localparam int TTL_EXPIRED = 2;
  localparam int STRIPPED = 3;
  localparam int TX_FRAMES = 4;
  localparam int COUNTER_OFFSETS [COUNTERS] = '{0, 1, 5, 6, 7};
  localparam string COUNTER_NAMES [COUNTERS] = '{"rx_frames", "hec_errors", "ttl_expired", "stripped", "tx_frames"};

  // SA of every frame sent, its low 32 bits the frame's serial
  localparam logic [15:0] SOURCE_HIGH = 16'h0200;

  `include "chip_harness.svh"
  `include "spi_host.svh"

  int failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    $display("%t  %s", $realtime, message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
  endfunction

  // ringlet 0 arrives on the west span and leaves on the east span, ringlet 1 the reverse
  logic relaxed = 1'b1;
  logic [7:0] source_data [2];
  logic [1:0] source_ctl;

  tb_line_source u_src_west (.clk(west_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[0]), .ctl(source_ctl[0]));
  tb_line_source u_src_east (.clk(east_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[1]), .ctl(source_ctl[1]));

  always @(source_data[0], source_ctl[0]) {west_rx_data, west_rx_ctl} = {source_data[0], source_ctl[0]};
  always @(source_data[1], source_ctl[1]) {east_rx_data, east_rx_ctl} = {source_data[1], source_ctl[1]};

  tb_line_monitor #(.NAME("east_tx"), .PORT(PORT_EAST)) u_mon_east (
    .clk(east_tx_clk), .data(east_tx_data), .ctl(east_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));
  tb_line_monitor #(.NAME("west_tx"), .PORT(PORT_WEST)) u_mon_west (
    .clk(west_tx_clk), .data(west_tx_data), .ctl(west_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));

  function automatic int leaving_port(int ringlet);
    return ringlet == 0 ? PORT_EAST : PORT_WEST;
  endfunction

  function automatic string port_name(int port);
    return port == PORT_EAST ? "east_tx" : "west_tx";
  endfunction

  // frames sent, by serial
  class transit_frame;
    int ringlet;
    int ttl;
    bytes_t image;
    int passed;
  endclass

  transit_frame frames [int unsigned];
  int sent [2][256];
  int passed [2][256];
  int unsigned serial = 0;

  function automatic void send_frame(int ringlet, int ttl);
    ring_fields_t f;
    frame_rec r = new;
    transit_frame t = new;
    serial++;
    f.length = RING_MIN + (serial * 37) % 160;
    f.ttl = 8'(ttl);
    f.cls = 2'(serial % 3);
    f.we = 1'b1;
    f.ri = 1'(ringlet);
    f.da = {24'h0200C7, 24'(serial)};
    f.sa = {SOURCE_HIGH, 32'(serial)};
    f.ttl_base = 8'd255;
    f.ext = 8'(serial);
    f.tag = serial;
    r.data = ring_frame(f);
    r.idles_after = 1 + serial % 3;
    t.ringlet = ringlet;
    t.ttl = ttl;
    t.image = transit_image(r.data);
    t.passed = 0;
    frames[serial] = t;
    sent[ringlet][ttl]++;
    if (ringlet == 0) begin
      u_src_west.send(r);
    end else begin
      u_src_east.send(r);
    end
  endfunction

  // counters
  task automatic read_counters(output int values [2][COUNTERS]);
    logic [31:0] value;
    for (int ringlet = 0; ringlet < 2; ringlet++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        spi_read(8'(8'h20 + 16 * ringlet + COUNTER_OFFSETS[k]), value);
        values[ringlet][k] = int'(value);
      end
    end
  endtask

  // waits until both transmit ports have been idle for a while
  task automatic settle();
    realtime start = $realtime;
    realtime last = $realtime;
    int seen = -1;
    while ($realtime - last < QUIET_TIME && $realtime - start < DRAIN_LIMIT) begin
      #(200ns);
      if (u_src_west.busy() || u_src_east.busy() || u_mon_east.in_frame || u_mon_west.in_frame
          || u_mon_east.frame_count + u_mon_west.frame_count != seen) begin
        seen = u_mon_east.frame_count + u_mon_west.frame_count;
        last = $realtime;
      end
    end
    if ($realtime - start >= DRAIN_LIMIT) begin
      fail("the transmit ports did not go quiet");
    end
  endtask

  // every frame seen, found by its SA and judged against the frame as it must be passed on
  task automatic check_ports();
    frame_rec seen [$];
    while (u_mon_east.frames.size() != 0) begin
      seen.push_back(u_mon_east.frames.pop_front());
    end
    while (u_mon_west.frames.size() != 0) begin
      seen.push_back(u_mon_west.frames.pop_front());
    end

    foreach (seen[k]) begin
      frame_rec got = seen[k];
      transit_frame t;
      logic [47:0] sa;
      string what;
      bit good;
      if (got.data.size() >= 14) begin
        sa = get_mac(got.data, 8);
      end
      if (got.data.size() < 14 || sa[47:32] != SOURCE_HIGH || !frames.exists(sa[31:0])) begin
        fail($sformatf("unexpected frame of %0d bytes on %s%s: %s", got.data.size(), port_name(got.port),
                       got.err_end ? " ending in error" : "", hex_head(got.data, 24)));
        continue;
      end
      t = frames[sa[31:0]];
      good = 1'b1;
      what = $sformatf("ringlet %0d TTL %0d", t.ringlet, t.ttl);

      if (got.port != leaving_port(t.ringlet)) begin
        fail($sformatf("%s: left on %s, wanted %s", what, port_name(got.port), port_name(leaving_port(t.ringlet))));
        continue;
      end
      if (got.err_end || got.no_end) begin
        fail($sformatf("%s: left on %s %s after %0d bytes", what, port_name(got.port),
                       got.no_end ? "cut" : "ending in error", got.data.size()));
        continue;
      end
      if (got.data.size() != t.image.size()) begin
        fail($sformatf("%s: left with %0d bytes, wanted %0d", what, got.data.size(), t.image.size()));
        continue;
      end
      if (got.data[0] != t.image[0]) begin
        fail($sformatf("%s: left with TTL %0d, wanted %0d", what, got.data[0], t.image[0]));
        good = 1'b0;
      end
      if (!hec_good(got.data)) begin
        fail($sformatf("%s: left with HEC %02x%02x, which is not the CRC of its header", what, got.data[16], got.data[17]));
        good = 1'b0;
      end
      if (good && got.data != t.image) begin
        for (int i = 1; i < got.data.size(); i++) begin
          if (good && got.data[i] != t.image[i]) begin
            fail($sformatf("%s: left with byte %0d 0x%02x, wanted 0x%02x", what, i, got.data[i], t.image[i]));
            good = 1'b0;
          end
        end
      end
      if (good) begin
        t.passed++;
        passed[t.ringlet][t.ttl]++;
      end
    end

    foreach (frames[key]) begin
      if (frames[key].passed > 1) begin
        fail($sformatf("ringlet %0d TTL %0d: frame %0d left %0d times", frames[key].ringlet, frames[key].ttl, key,
                       frames[key].passed));
      end
    end
  endtask

  // frames passed whole for each TTL value
  task automatic check_passes();
    int ttl;
    int total;
    for (int ringlet = 0; ringlet < 2; ringlet++) begin
      total = 0;
      foreach (TTLS[i]) begin
        ttl = TTLS[i];
        total += passed[ringlet][ttl];
        if (ttl >= 2 && passed[ringlet][ttl] != sent[ringlet][ttl]) begin
          fail($sformatf("ringlet %0d TTL %0d: passed %0d of %0d", ringlet, ttl, passed[ringlet][ttl], sent[ringlet][ttl]));
        end
        if (ttl <= 1 && passed[ringlet][ttl] != 0) begin
          fail($sformatf("ringlet %0d TTL %0d: passed %0d of %0d, though the TTL had expired", ringlet, ttl,
                         passed[ringlet][ttl], sent[ringlet][ttl]));
        end
      end
      $display("%t  ringlet %0d: %0d frames passed whole on %s", $realtime, ringlet, total,
               port_name(leaving_port(ringlet)));
    end
  endtask

  task automatic check_counts(input int first_counts [2][COUNTERS], input int last_counts [2][COUNTERS]);
    int wanted [2][COUNTERS];
    for (int ringlet = 0; ringlet < 2; ringlet++) begin
      wanted[ringlet] = '{0, 0, 0, 0, 0};
      foreach (TTLS[i]) begin
        wanted[ringlet][RX_FRAMES] += sent[ringlet][TTLS[i]];
        if (TTLS[i] <= 1) begin
          wanted[ringlet][TTL_EXPIRED] += sent[ringlet][TTLS[i]];
        end else begin
          wanted[ringlet][TX_FRAMES] += sent[ringlet][TTLS[i]];
        end
      end
      for (int k = 0; k < COUNTERS; k++) begin
        if (last_counts[ringlet][k] - first_counts[ringlet][k] != wanted[ringlet][k]) begin
          fail($sformatf("ringlet %0d: %s grew by %0d, wanted %0d", ringlet, COUNTER_NAMES[k],
                         last_counts[ringlet][k] - first_counts[ringlet][k], wanted[ringlet][k]));
        end
      end
    end
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("TTL FAIL watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    int first_counts [2][COUNTERS];
    int last_counts [2][COUNTERS];
    int expired;
    int ttl;
    $timeformat(-9, 1, " ns", 12);
    #(1ns + RESET_TIME);
    rst_n = 1'b1;
    #(200ns);

    spi_write(REG_MAC_LO, NODE_MAC[31:0]);
    spi_write(REG_MAC_HI, {16'd0, NODE_MAC[47:32]});
    relaxed = 1'b0;
    read_counters(first_counts);

    // rising TTL, then falling, on both ringlets at once
    for (int round = 0; round < ROUNDS; round++) begin
      for (int i = 0; i < VALUES; i++) begin
        ttl = round % 2 == 0 ? TTLS[i] : TTLS[VALUES - 1 - i];
        send_frame(0, ttl);
        send_frame(1, ttl);
      end
    end
    settle();
    check_ports();
    check_passes();
    read_counters(last_counts);
    check_counts(first_counts, last_counts);

    if (u_mon_east.violations + u_mon_west.violations != 0) begin
      fail($sformatf("%0d line code violations on the transmit ports", u_mon_east.violations + u_mon_west.violations));
    end

    expired = sent[0][0] + sent[0][1];
    if (failures != 0) begin
      $error("TTL FAIL %0d checks failed, first: %s", failures, first_failure);
    end else begin
      $display("TTL PASS %0d transit frames on each ringlet, TTL 0 to 255: every frame with TTL 2 or more left once, whole, with TTL - 1 and a good HEC, none with TTL 0 or 1 left, and ttl_expired counted %0d on each ringlet",
               serial / 2, expired);
    end
    $finish;
  end

endmodule
