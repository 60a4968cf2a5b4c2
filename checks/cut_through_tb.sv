module cut_through_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_frame_pkg::*;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime TIME_LIMIT = 4ms;
  localparam logic [31:0] ID_VALUE = 32'h`CHIP_ID_HEX;
  localparam logic [47:0] NODE_MAC = 48'h0A1B2C3D4E5F;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MAC_LO = 8'h02;
  localparam logic [7:0] REG_MAC_HI = 8'h03;
  localparam logic [7:0] REG_STEER_ADDR = 8'h0C;
  localparam logic [7:0] REG_STEER_LO = 8'h0D;
  localparam logic [7:0] REG_STEER_HI = 8'h0E;
  localparam logic [7:0] REG_STEER_CMD = 8'h0F;

  localparam int AHEAD_LENGTH = 96;
  localparam int PROBE_LENGTH = 48;
  localparam int QUIET_PROBES = 3;
  localparam int CUT_PROBES = 2;
  localparam int ATTEMPTS = 16;
  localparam int CLOSEST = 5;
  localparam int AROUND = 3;
  localparam int PHASE_BINS = 16;
  localparam int END_ATTEMPTS = 64;
  localparam int WAIT_CYCLES = 20000;

  localparam int SIDE_WEST = 0;
  localparam int SIDE_EAST = 1;
  localparam string SIDE_NAMES [2] = '{"west", "east"};

  localparam int AHEAD_QUIET = 0;
  localparam int AHEAD_CUT = 1;
  localparam int AHEAD_PTQ = 2;
  localparam int AHEAD_STQ = 3;
  localparam int AHEAD_ADD = 4;
  localparam int AHEAD_PTQ_END = 5;
  localparam int AHEAD_STQ_END = 6;
  localparam string AHEAD_NAMES [7] = '{"quiet", "cut", "ptq", "stq", "add", "ptq_end", "stq_end"};

  `include "chip_harness.svh"

  // line ports and host
  logic relaxed = 1'b1;

  // The harness sets the pins from its own start-up process, so the sources and the host drive them
  // through copies rather than through the port connections.
  logic [7:0] source_data [3];
  logic [2:0] source_ctl;
  logic       host_sck;
  logic       host_cs_n;
  logic       host_mosi;

  tb_line_source u_src_west (.clk(west_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[0]), .ctl(source_ctl[0]));
  tb_line_source u_src_east (.clk(east_rx_clk), .ready(1'b1), .gated(1'b0), .data(source_data[1]), .ctl(source_ctl[1]));
  tb_line_source u_src_add (.clk(add_clk), .ready(add_ready === 1'b1), .gated(1'b1), .data(source_data[2]),
                            .ctl(source_ctl[2]));

  always @(source_data[0], source_ctl[0]) {west_rx_data, west_rx_ctl} = {source_data[0], source_ctl[0]};
  always @(source_data[1], source_ctl[1]) {east_rx_data, east_rx_ctl} = {source_data[1], source_ctl[1]};
  always @(source_data[2], source_ctl[2]) {add_data, add_ctl} = {source_data[2], source_ctl[2]};
  always @(host_sck, host_cs_n, host_mosi) {spi_sck, spi_cs_n, spi_mosi} = {host_sck, host_cs_n, host_mosi};

  tb_line_monitor #(.NAME("east_tx"), .PORT(PORT_EAST)) u_mon_east (
    .clk(east_tx_clk), .data(east_tx_data), .ctl(east_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));
  tb_line_monitor #(.NAME("west_tx"), .PORT(PORT_WEST)) u_mon_west (
    .clk(west_tx_clk), .data(west_tx_data), .ctl(west_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
    .watched(1'b1));

  tb_spi_master u_spi (.sck(host_sck), .cs_n(host_cs_n), .mosi(host_mosi), .miso(spi_miso));

  // Probes on the partition pins, which the routed top keeps with its partition instances. The receive
  // FIFO's read enable is rxf_valid and rxf_ready, and the transmit FIFO's write enable is txf_valid and
  // txf_ready, with nothing between, so the events are the FIFOs' own with no cycle offset.
  wire [1:0]  rxf_valid = {dut.u_span_east.rxf_valid, dut.u_span_west.rxf_valid};
  wire [1:0]  rxf_ready = {dut.u_span_east.rxf_ready, dut.u_span_west.rxf_ready};
  wire [1:0]  rxf_sof = {dut.u_span_east.rxf_sof, dut.u_span_west.rxf_sof};
  wire [47:0] rxf_key [2];
  wire [1:0]  trs_valid = {dut.u_span_east.trs_in_valid, dut.u_span_west.trs_in_valid};
  wire [1:0]  trs_sof = {dut.u_span_east.trs_in_sof, dut.u_span_west.trs_in_sof};
  wire [1:0]  grant = {dut.u_span_east.wrp_out_ready, dut.u_span_west.wrp_out_ready};
  wire [47:0] trs_key [2];
  wire [1:0]  txf_valid = {dut.u_span_east.txf_valid, dut.u_span_west.txf_valid};
  wire [1:0]  txf_ready = {dut.u_span_east.txf_ready, dut.u_span_west.txf_ready};
  wire [1:0]  txf_sof = {dut.u_span_east.txf_sof, dut.u_span_west.txf_sof};
  wire [1:0]  txf_eof = {dut.u_span_east.txf_eof, dut.u_span_west.txf_eof};
  wire [47:0] txf_key [2];
  wire [1:0]  wrp_valid = {dut.u_span_east.wrp_out_valid, dut.u_span_west.wrp_out_valid};
  wire [1:0]  wrp_sof = {dut.u_span_east.wrp_out_sof, dut.u_span_west.wrp_out_sof};
  wire [1:0]  wrp_eof = {dut.u_span_east.wrp_out_eof, dut.u_span_west.wrp_out_eof};
  wire [47:0] wrp_key [2];
  wire [1:0]  wrap_state [2];

  assign rxf_key[SIDE_WEST] = dut.u_span_west.rxf_data[47:0];
  assign rxf_key[SIDE_EAST] = dut.u_span_east.rxf_data[47:0];
  assign trs_key[SIDE_WEST] = dut.u_span_west.trs_in_data[47:0];
  assign trs_key[SIDE_EAST] = dut.u_span_east.trs_in_data[47:0];
  assign txf_key[SIDE_WEST] = dut.u_span_west.txf_data[47:0];
  assign txf_key[SIDE_EAST] = dut.u_span_east.txf_data[47:0];
  assign wrp_key[SIDE_WEST] = dut.u_span_west.wrp_out_data[47:0];
  assign wrp_key[SIDE_EAST] = dut.u_span_east.wrp_out_data[47:0];
  assign wrap_state[SIDE_WEST] = dut.u_span_west.prot_wrap_state;
  assign wrap_state[SIDE_EAST] = dut.u_span_east.prot_wrap_state;

  int failures = 0;

  function automatic void fail(string message);
    $display("%t  %s", $realtime, message);
    failures++;
  endfunction

  // event log, sampled in mid-cycle
  longint cycle = 0;
  longint last_event = 0;
  bit     watching = 1'b0;
  int     unknown_probes = 0;

  longint transit_at [logic [47:0]];
  longint write_at [logic [47:0]];
  longint wrap_at [logic [47:0]];
  longint txf_ends [2][$];
  longint wrap_ends [2][$];
  bit     wrap_sof_seen [2];
  logic [47:0] wrap_sof_key [2];

  realtime core_edge = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_edge = $realtime;
  end

  always @(negedge core_clk) begin
    if (watching) begin
      for (int side = 0; side < 2; side++) begin
        if ($isunknown({rxf_valid[side], rxf_ready[side], trs_valid[side], grant[side], txf_valid[side],
                        txf_ready[side], wrp_valid[side]})
            || (rxf_valid[side] === 1'b1 && $isunknown(rxf_sof[side]))
            || (trs_valid[side] === 1'b1 && $isunknown(trs_sof[side]))
            || (txf_valid[side] === 1'b1 && $isunknown({txf_sof[side], txf_eof[side]}))
            || (wrp_valid[side] === 1'b1 && $isunknown({wrp_sof[side], wrp_eof[side]}))) begin
          if (unknown_probes < 5) begin
            fail($sformatf("unknown value on the %s partition's probe pins", SIDE_NAMES[side]));
          end
          unknown_probes++;
        end

        if (rxf_valid[side] === 1'b1 && rxf_ready[side] === 1'b1 && rxf_sof[side] === 1'b1) begin
          $display("ct pop %0d %s %012h", cycle, SIDE_NAMES[side], rxf_key[side]);
          last_event = cycle;
        end

        // the egress registers the wrap grant with the word, so both are seen in the same cycle
        if (trs_valid[side] === 1'b1 && trs_sof[side] === 1'b1) begin
          $display("ct transit %0d %s %012h %b", cycle, SIDE_NAMES[side], trs_key[side], grant[side]);
          transit_at[trs_key[side]] = cycle;
          last_event = cycle;
        end

        if (txf_valid[side] === 1'b1 && txf_ready[side] === 1'b1) begin
          if (txf_sof[side] === 1'b1) begin
            $display("ct write %0d %s %012h", cycle, SIDE_NAMES[side], txf_key[side]);
            write_at[txf_key[side]] = cycle;
          end
          if (txf_eof[side] === 1'b1) begin
            $display("ct end %0d %s txf", cycle, SIDE_NAMES[side]);
            txf_ends[side].push_back(cycle);
          end
          last_event = cycle;
        end

        // a first word may wait for its grant, so only its first cycle is logged
        if (wrp_valid[side] === 1'b1) begin
          if (wrp_sof[side] === 1'b1 && !(wrap_sof_seen[side] && wrap_sof_key[side] == wrp_key[side])) begin
            $display("ct wrap %0d %s %012h", cycle, SIDE_NAMES[side], wrp_key[side]);
            wrap_at[wrp_key[side]] = cycle;
          end
          if (wrp_eof[side] === 1'b1) begin
            $display("ct end %0d %s wrap", cycle, SIDE_NAMES[side]);
            wrap_ends[side].push_back(cycle);
          end
          last_event = cycle;
        end
        wrap_sof_seen[side] = wrp_valid[side] === 1'b1 && wrp_sof[side] === 1'b1;
        wrap_sof_key[side] = wrp_key[side];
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

  function automatic logic [47:0] station_mac(int ringlet);
    return ringlet == 0 ? 48'h020000001001 : 48'h020000001007;
  endfunction

  // one station nearer on each ringlet
  task automatic steering_setup();
    int used = -1;
    for (int ringlet = 0; ringlet < 2; ringlet++) begin
      logic [47:0] mac = station_mac(ringlet);
      logic [63:0] entry = {1'b1, 1'b0, ringlet == 0 ? 7'd1 : 7'd7, ringlet == 0 ? 7'd7 : 7'd1, mac};
      int address = steer_hash(mac);
      logic [31:0] status;
      if (address == used) begin
        address = (address + 1) % 512;
      end
      used = address;
      reg_write(REG_STEER_ADDR, 32'(address));
      reg_write(REG_STEER_LO, entry[31:0]);
      reg_write(REG_STEER_HI, entry[63:32]);
      reg_write(REG_STEER_CMD, 32'h1);
      for (int i = 0; i < 20; i++) begin
        reg_read(REG_STEER_CMD, status);
        if (status[0] === 1'b0) begin
          break;
        end
      end
      if (status[0] !== 1'b0) begin
        fail($sformatf("steering write at %0d stays busy", address));
      end
    end
  endtask

  // frames
  int unsigned serial = 0;

  class probe_rec;
    bytes_t data;
    logic [47:0] key;
    int port;
  endclass

  probe_rec probes [$];

  function automatic bytes_t ring(int length, bit [1:0] cls, int ringlet, output logic [47:0] key);
    ring_fields_t f;
    serial++;
    key = {24'h0200C7, 24'(serial)};
    f.length = length;
    f.ttl = 8'd32;
    f.cls = cls;
    f.we = 1'b1;
    f.ri = 1'(ringlet);
    f.da = key;
    f.sa = {16'h0200, 32'(serial)};
    f.ttl_base = 8'd40;
    f.ext = 8'(serial);
    f.tag = serial;
    return ring_frame(f);
  endfunction

  // ringlet 0 arrives west, ringlet 1 east
  function automatic bit send_ring(int ringlet, bytes_t data, int idles_after = 1);
    frame_rec f = new;
    bit busy;
    f.data = data;
    f.idles_after = idles_after;
    if (ringlet == 0) begin
      busy = u_src_west.busy();
      u_src_west.send(f);
    end else begin
      busy = u_src_east.busy();
      u_src_east.send(f);
    end
    return busy;
  endfunction

  function automatic logic [47:0] send_add(int ringlet, int length);
    frame_rec f = new;
    serial++;
    f.data = client_frame(length - 11, 2'd1, 1'b1, station_mac(ringlet), serial);
    u_src_add.send(f);
    return station_mac(ringlet);
  endfunction

  function automatic string case_name(int ringlet, bit wrapped, int ahead);
    return $sformatf("ringlet%0d/%s/%s", ringlet, wrapped ? "wrapped" : "unwrapped", AHEAD_NAMES[ahead]);
  endfunction

  // A probe leaves on the port of its ringlet's egress, or wrapped on the other one. back_to_back marks
  // a probe that was queued behind the frame ahead on the receive line, as close as the pins allow.
  function automatic logic [47:0] send_probe(int ringlet, bit wrapped, int ahead, int attempt);
    probe_rec p = new;
    bit busy;
    p.data = ring(PROBE_LENGTH, 2'd0, ringlet, p.key);
    p.port = ((ringlet == 0) != wrapped) ? PORT_EAST : PORT_WEST;
    probes.push_back(p);
    busy = send_ring(ringlet, p.data);
    $display("ct probe %012h %s %0d %s", p.key, case_name(ringlet, wrapped, ahead), attempt,
             busy ? "back_to_back" : "spaced");
    return p.key;
  endfunction

  function automatic bit sources_busy();
    return u_src_west.busy() || u_src_east.busy() || u_src_add.busy();
  endfunction

  task automatic wait_quiet(int idle_cycles = 150);
    longint start = cycle;
    while ((sources_busy() || u_mon_east.in_frame || u_mon_west.in_frame || cycle - last_event < idle_cycles)
           && cycle - start < WAIT_CYCLES) begin
      @(posedge core_clk);
    end
    if (cycle - start >= WAIT_CYCLES) begin
      fail("the chip did not go quiet");
    end
  endtask

  task automatic wait_key(ref longint at [logic [47:0]], input logic [47:0] key, input string what,
                          output longint found);
    longint start = cycle;
    while (!at.exists(key) && cycle - start < WAIT_CYCLES) begin
      @(posedge core_clk);
    end
    if (at.exists(key)) begin
      found = at[key];
    end else begin
      found = -1;
      fail($sformatf("no %s of frame %012h", what, key));
    end
  endtask

  // the egress that decides on a ringlet's frames hands them on to its FIFO, or wrapped to the wrap link
  task automatic wait_handoff(bit wrapped, logic [47:0] key, output longint found);
    if (wrapped) begin
      wait_key(wrap_at, key, "wrap output", found);
    end else begin
      wait_key(write_at, key, "transmit write", found);
    end
  endtask

  task automatic wait_end_after(int side, bit wrapped, longint after, output longint found);
    longint start = cycle;
    found = -1;
    while (found < 0 && cycle - start < WAIT_CYCLES) begin
      for (int i = 0; i < (wrapped ? wrap_ends[side].size() : txf_ends[side].size()); i++) begin
        longint at = wrapped ? wrap_ends[side][i] : txf_ends[side][i];
        if (found < 0 && at > after) begin
          found = at;
        end
      end
      if (found < 0) begin
        @(posedge core_clk);
      end
    end
    if (found < 0) begin
      fail("no end word of the frame ahead at its egress");
    end
  endtask

  // cycles from a probe's send to its transit input register, taken from the quiet probes
  longint send_to_transit = 60;

  task automatic quiet_probes(int ringlet, bit wrapped);
    for (int i = 0; i < QUIET_PROBES; i++) begin
      logic [47:0] key;
      longint sent;
      longint transit;
      wait_quiet(400);
      sent = cycle;
      key = send_probe(ringlet, wrapped, AHEAD_QUIET, i);
      wait_key(transit_at, key, "transit", transit);
      if (transit >= 0) begin
        send_to_transit = transit + 1 - sent;
      end
    end
    wait_quiet();
  endtask

  function automatic void declare_ahead(logic [47:0] key, int ringlet, bit wrapped, int ahead, int attempt);
    $display("ct ahead %012h %s %0d", key, case_name(ringlet, wrapped, ahead), attempt);
  endfunction

  task automatic cut_probes(int ringlet, bit wrapped);
    for (int i = 0; i < CUT_PROBES; i++) begin
      logic [47:0] key;
      wait_quiet();
      void'(send_ring(ringlet, ring(AHEAD_LENGTH, 2'd0, ringlet, key)));
      declare_ahead(key, ringlet, wrapped, AHEAD_CUT, i);
      key = send_probe(ringlet, wrapped, AHEAD_CUT, i);
    end
    wait_quiet();
  endtask

  // One frame ahead and a probe behind it, sent a delay in core cycles after the frame ahead left its
  // egress's output register with its first word. The gap counts from the frame ahead's end word leaving
  // the egress to the probe's first word in the transit input register.
  task automatic probe_behind(int ringlet, bit wrapped, int ahead, int attempt, longint delay,
                              output bit busy, output bit measured, output longint gap);
    int side = 1 - ringlet;
    bit around = ahead == AHEAD_PTQ_END || ahead == AHEAD_STQ_END;
    logic [47:0] ahead_key;
    logic [47:0] key;
    longint anchor;
    longint transit;
    longint end_word;
    measured = 1'b0;
    case (ahead)
      AHEAD_PTQ, AHEAD_PTQ_END: begin
        // the class C frame holds the egress, so the class A frame right behind it is queued
        void'(send_ring(ringlet, ring(AHEAD_LENGTH, 2'd2, ringlet, key)));
        void'(send_ring(ringlet, ring(AHEAD_LENGTH, 2'd0, ringlet, ahead_key)));
        declare_ahead(ahead_key, ringlet, wrapped, ahead, attempt);
      end
      AHEAD_STQ, AHEAD_STQ_END: begin
        void'(send_ring(ringlet, ring(AHEAD_LENGTH, 2'd1, ringlet, ahead_key)));
        if (around) begin
          declare_ahead(ahead_key, ringlet, wrapped, ahead, attempt);
        end
      end
      default: begin
        // every add frame of a ringlet carries its station's address
        write_at.delete(station_mac(ringlet));
        wrap_at.delete(station_mac(ringlet));
        ahead_key = send_add(ringlet, AHEAD_LENGTH);
      end
    endcase
    wait_handoff(wrapped, ahead_key, anchor);
    if (anchor < 0) begin
      return;
    end
    if (delay > 0) begin
      repeat (delay) @(posedge core_clk);
    end
    busy = ringlet == 0 ? u_src_west.busy() : u_src_east.busy();
    key = send_probe(ringlet, wrapped, ahead, attempt);
    wait_key(transit_at, key, "transit", transit);
    wait_end_after(side, wrapped, anchor, end_word);
    if (transit < 0 || end_word < 0) begin
      return;
    end
    gap = transit + 1 - end_word;
    measured = 1'b1;
  endtask

  // The delay is moved so that the probe's first word reaches the transit input register in each of the
  // first cycles after the frame ahead's end word left, up to CLOSEST. The receive clock's phase decides
  // the cycle to within one either way, so the first cycle is given eight tries and every other two. The
  // search ends early once the probe follows the frame ahead on the receive line.
  task automatic behind_probes(int ringlet, bit wrapped, int ahead);
    longint delay = (AHEAD_LENGTH / 8 - 3) * 12 + 3 - send_to_transit;
    bit hit [CLOSEST + 1];
    int tries [CLOSEST + 1];
    int target = 0;
    for (int attempt = 0; attempt < ATTEMPTS && target <= CLOSEST; attempt++) begin
      bit busy;
      bit measured;
      longint gap;
      wait_quiet();
      probe_behind(ringlet, wrapped, ahead, attempt, delay, busy, measured, gap);
      if (!measured) begin
        return;
      end
      if (gap >= 0 && gap <= CLOSEST) begin
        hit[gap] = 1;
      end
      tries[target]++;
      if (gap > target && (busy || delay <= 0)) begin
        break;
      end
      while (target <= CLOSEST && (hit[target] || tries[target] >= (target == 0 ? 8 : 2))) begin
        target++;
      end
      delay = delay + target - gap;
    end
    wait_quiet();
  endtask

  // The frame ahead starts on the receive clock edge after the send, so sending it on a rising edge
  // whose next falling edge lies in the given bin of the core clock period sets the phase of the try.
  task automatic wait_phase(int ringlet, int bin);
    realtime core_period = 2 * CORE_HALF;
    realtime phase;
    do begin
      if (ringlet == 0) begin
        @(posedge west_rx_clk);
      end else begin
        @(posedge east_rx_clk);
      end
      phase = $realtime + LINE_HALF - core_edge;
      phase = phase - core_period * $floor(phase / core_period);
    end while (int'($floor(phase * PHASE_BINS / core_period)) % PHASE_BINS != bin);
  endtask

  function automatic longint distance(longint a, longint b);
    return a > b ? a - b : b - a;
  endfunction

  // The end cases aim at every cycle from AROUND before the end word of a PTQ or STQ frame to AROUND
  // after it. The probe's first word and the end word reach the core clock through different line clocks,
  // so at some phases of the core clock a delay one longer moves the probe two cycles and a cycle is
  // skipped (ringlet 0 unwrapped behind an STQ frame reaches cycle +1 in only a few phases).
  // Each try therefore starts at a chosen phase, one of PHASE_BINS, and the gap of every delay tried is
  // kept per phase. A phase is passed by once two delays one apart fall either side of the cycle.
  task automatic end_probes(int ringlet, bit wrapped, int ahead);
    longint gaps [PHASE_BINS][longint];
    bit hit [2 * AROUND + 1];
    longint last_delay = (AHEAD_LENGTH / 8 - 3) * 12 + 3 - send_to_transit - AROUND;
    longint last_gap = -AROUND;
    int attempt = 0;
    for (int target = -AROUND; target <= AROUND; target++) begin
      for (int step = 0; step < PHASE_BINS && !hit[target + AROUND] && attempt < END_ATTEMPTS; step++) begin
        // 7 is prime to the bin count, so the first tries spread over the period
        int bin = step * 7 % PHASE_BINS;
        while (!hit[target + AROUND] && attempt < END_ATTEMPTS) begin
          bit known = 1'b0;
          bit bounded_below = 1'b0;
          bit bounded_above = 1'b0;
          longint below;
          longint above;
          longint near_delay = last_delay;
          longint near_gap = last_gap;
          longint delay;
          bit busy;
          bit measured;
          longint gap;
          longint phase_gaps [longint] = gaps[bin];
          foreach (phase_gaps[tried]) begin
            if (phase_gaps[tried] < target && (!bounded_below || tried > below)) begin
              below = tried;
              bounded_below = 1'b1;
            end
            if (phase_gaps[tried] > target && (!bounded_above || tried < above)) begin
              above = tried;
              bounded_above = 1'b1;
            end
            if (!known || distance(phase_gaps[tried], target) < distance(near_gap, target)) begin
              near_delay = tried;
              near_gap = phase_gaps[tried];
              known = 1'b1;
            end
          end
          if (bounded_below && bounded_above && above - below <= 1) begin
            break;
          end
          delay = near_delay + target - near_gap;
          if (bounded_below && delay <= below) begin
            delay = below + 1;
          end
          if (bounded_above && delay >= above) begin
            delay = above - 1;
          end

          wait_quiet();
          wait_phase(ringlet, bin);
          probe_behind(ringlet, wrapped, ahead, attempt, delay, busy, measured, gap);
          attempt++;
          if (!measured) begin
            return;
          end
          gaps[bin][delay] = gap;
          last_delay = delay;
          last_gap = gap;
          if (gap >= -AROUND && gap <= AROUND) begin
            hit[gap + AROUND] = 1;
          end
        end
      end
    end
    wait_quiet();
  endtask

  // a span failure wraps the ringlet at the egress that faces it
  task automatic wrap_ringlet(int ringlet, bit wrapped);
    int side = 1 - ringlet;
    longint start = cycle;
    if (ringlet == 0) begin
      span_fail_east = wrapped;
    end else begin
      span_fail_west = wrapped;
    end
    while (wrap_state[side] !== (wrapped ? 2'd1 : 2'd0) && cycle - start < WAIT_CYCLES) begin
      @(posedge core_clk);
    end
    if (wrap_state[side] !== (wrapped ? 2'd1 : 2'd0)) begin
      fail($sformatf("the %s egress did not %s", SIDE_NAMES[side], wrapped ? "wrap" : "unwrap"));
    end
  endtask

  // An egress that has taken a wrap frame grants the wrap link while it is idle, so it queues its own next
  // class A frame. The first class A frame after a wrap is queued too, because the other egress grants
  // only once a wrap frame waits. Two frames pass before each set of cases.
  task automatic warm_up(int ringlet);
    logic [47:0] key;
    for (int i = 0; i < 2; i++) begin
      wait_quiet();
      void'(send_ring(ringlet, ring(AHEAD_LENGTH, 2'd0, ringlet, key)));
    end
    wait_quiet();
  endtask

  task automatic check_outputs();
    frame_rec seen [$];
    int missing = 0;
    foreach (u_mon_east.frames[i]) seen.push_back(u_mon_east.frames[i]);
    foreach (u_mon_west.frames[i]) seen.push_back(u_mon_west.frames[i]);
    foreach (probes[i]) begin
      bytes_t image = transit_image(probes[i].data);
      bit found = 0;
      foreach (seen[k]) begin
        if (!found && seen[k].port == probes[i].port && !seen[k].err_end && !seen[k].no_end && seen[k].data == image) begin
          found = 1;
        end
      end
      if (!found) begin
        if (missing < 5) begin
          fail($sformatf("probe %012h never left on the %s port whole", probes[i].key,
                         probes[i].port == PORT_EAST ? "east" : "west"));
        end
        missing++;
      end
    end
    if (missing > 5) begin
      failures += missing - 5;
    end
    $display("%0d probes sent, %0d seen whole on their transmit port", probes.size(), probes.size() - missing);
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("CUTTHROUGH FAIL watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    logic [31:0] id;
    $timeformat(-9, 1, " ns", 12);
    // the harness asserts the reset at 1 ns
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

    for (int ringlet = 0; ringlet < 2; ringlet++) begin
      for (int wrapped = 0; wrapped < 2; wrapped++) begin
        wrap_ringlet(ringlet, 1'(wrapped));
        warm_up(ringlet);
        quiet_probes(ringlet, 1'(wrapped));
        cut_probes(ringlet, 1'(wrapped));
        for (int ahead = AHEAD_PTQ; ahead <= AHEAD_ADD; ahead++) begin
          behind_probes(ringlet, 1'(wrapped), ahead);
        end
        end_probes(ringlet, 1'(wrapped), AHEAD_PTQ_END);
        end_probes(ringlet, 1'(wrapped), AHEAD_STQ_END);
      end
      wrap_ringlet(ringlet, 1'b0);
    end

    wait_quiet(400);
    check_outputs();
    failures += u_mon_east.violations + u_mon_west.violations;
    $display("ct done");
    if (failures != 0) begin
      $error("CUTTHROUGH FAIL %0d bench checks failed", failures);
    end else begin
      $display("CUTTHROUGH PASS %0d probes logged, last core cycle %0d", probes.size(), cycle);
    end
    $finish;
  end

endmodule
