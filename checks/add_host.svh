localparam logic [47:0] NODE_MAC = 48'h0A1B2C3D4E5F;
localparam realtime HOST_HOLD = 1ns;
localparam realtime QUIET_TIME = 4us;
localparam realtime DRAIN_LIMIT = 200us;
localparam realtime BIST_LIMIT = 100us;

localparam logic [7:0] REG_CONTROL = 8'h01;
localparam logic [7:0] REG_MAC_LO = 8'h02;
localparam logic [7:0] REG_MAC_HI = 8'h03;
localparam logic [7:0] REG_BIST_CTRL = 8'h09;
localparam logic [7:0] REG_BIST_STATUS = 8'h0A;
localparam logic [7:0] REG_STEER_ADDR = 8'h0C;
localparam logic [7:0] REG_STEER_LO = 8'h0D;
localparam logic [7:0] REG_STEER_HI = 8'h0E;
localparam logic [7:0] REG_STEER_CMD = 8'h0F;

localparam logic [31:0] HOLD_ADD = 32'h04;
localparam logic [31:0] HOLD_LINE = 32'h08;
localparam logic [31:0] HOLD_DATAPATH = 32'h10;

// client counters, then added of each ringlet
localparam int COUNTERS = 6;
localparam int MISS = 0;
localparam int ABANDONED = 1;
localparam int REFUSED = 2;
localparam int FRAMES = 3;
localparam int ADDED0 = 4;
localparam int ADDED1 = 5;
localparam string COUNTER_NAMES [COUNTERS] = '{"add_miss", "add_abandoned", "add_refused", "add_frames",
                                               "added of ringlet 0", "added of ringlet 1"};
localparam logic [7:0] COUNTER_ADDRESSES [COUNTERS] = '{8'h40, 8'h41, 8'h42, 8'h43, 8'h2F, 8'h3F};

int failures = 0;

function automatic void fail(string message);
  $display("%t  %s", $realtime, message);
  failures++;
endfunction

// ring ports
logic relaxed = 1'b1;

tb_line_monitor #(.NAME("east_tx"), .PORT(PORT_EAST)) u_mon_east (
  .clk(east_tx_clk), .data(east_tx_data), .ctl(east_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
  .watched(1'b1));
tb_line_monitor #(.NAME("west_tx"), .PORT(PORT_WEST)) u_mon_west (
  .clk(west_tx_clk), .data(west_tx_data), .ctl(west_tx_ctl), .relaxed(relaxed), .chip_rst_n(rst_n),
  .watched(1'b1));

function automatic string port_name(int port);
  return port == PORT_EAST ? "east_tx" : "west_tx";
endfunction

// The host drives each character just after the add_clk edge that it belongs to, so the node takes it
// at the next edge, and samples add_ready at that edge, as launched at the edge before. Edge n is the
// n-th rising edge, and ready_log[n] holds the value that edge launched, taken at the falling edge after
// it, at ready_time[n].
int add_edge = 0;
bit ready_log [int];
realtime ready_time [int];

always @(negedge add_clk) begin
  add_edge++;
  ready_log[add_edge] = add_ready === 1'b1;
  ready_time[add_edge] = $realtime;
end

task automatic host_char(input logic [7:0] data, input logic ctl, output int edge_number, output bit sampled);
  @(posedge add_clk);
  edge_number = add_edge + 1;
  sampled = ready_log[add_edge];
  #(HOST_HOLD);
  add_data = data;
  add_ctl = ctl;
endtask

task automatic host_bytes(input bytes_t data, output int last_edge);
  bit ignored;
  foreach (data[i]) begin
    host_char(data[i], 1'b0, last_edge, ignored);
  end
endtask

task automatic host_idles(input int count);
  int ignored_edge;
  bit ignored;
  for (int i = 0; i < count; i++) begin
    host_char(IDLE, 1'b1, ignored_edge, ignored);
  end
endtask

// a whole frame: start, bytes, terminate and one idle
task automatic host_frame(input bytes_t data, output int start_edge, output bit sampled, output int end_edge);
  bit ignored;
  host_char(START, 1'b1, start_edge, sampled);
  host_bytes(data, end_edge);
  host_char(TERMINATE, 1'b1, end_edge, ignored);
  host_idles(1);
endtask

// returns just after a falling edge at which add_ready was 1, so the next edge samples 1
task automatic wait_ready(input realtime limit, output bit seen);
  realtime start = $realtime;
  seen = 1'b0;
  while (!seen && $realtime - start < limit) begin
    @(negedge add_clk);
    seen = add_ready === 1'b1;
  end
endtask

// edges after the one given until add_ready is launched at level, -1 if not within the log
function automatic int edges_until(input int from, input bit level);
  for (int n = from + 1; ready_log.exists(n); n++) begin
    if (ready_log[n] == level) begin
      return n - from;
    end
  end
  return -1;
endfunction

// a start taken whole keeps add_ready at 0 from its fall up to the edge given
function automatic bit held_low(input int from, input int to);
  for (int n = from; n <= to; n++) begin
    if (ready_log[n]) begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

// registers
task automatic reg_read_value(input logic [7:0] address, output int value);
  logic [31:0] bits;
  spi_read(address, bits);
  value = int'(bits);
endtask

int counts [COUNTERS];

task automatic read_counters(output int values [COUNTERS]);
  for (int k = 0; k < COUNTERS; k++) begin
    reg_read_value(COUNTER_ADDRESSES[k], values[k]);
  end
endtask

task automatic mark_counters();
  read_counters(counts);
endtask

// compares the growth of every counter since the mark, then marks again; a wanted growth below 0 is
// only shown
task automatic expect_counts(input string what, input int wanted [COUNTERS]);
  int now [COUNTERS];
  read_counters(now);
  for (int k = 0; k < COUNTERS; k++) begin
    if (wanted[k] < 0) begin
      $display("%s: %s grew by %0d (not judged)", what, COUNTER_NAMES[k], now[k] - counts[k]);
    end else if (now[k] - counts[k] != wanted[k]) begin
      fail($sformatf("%s: %s grew by %0d, wanted %0d", what, COUNTER_NAMES[k], now[k] - counts[k], wanted[k]));
    end
  end
  counts = now;
endtask

// steering entries at the hash of each station, with the table empty after BIST
bit steer_used [int];

task automatic steer_station(input logic [47:0] mac, input int hops0, input int hops1);
  logic [63:0] entry = {1'b1, 1'b0, 7'(hops0), 7'(hops1), mac};
  logic [31:0] status;
  int address = steer_hash(mac);
  while (steer_used.exists(address)) begin
    address = (address + 1) % 512;
  end
  steer_used[address] = 1'b1;
  spi_write(REG_STEER_ADDR, 32'(address));
  spi_write(REG_STEER_LO, entry[31:0]);
  spi_write(REG_STEER_HI, entry[63:32]);
  spi_write(REG_STEER_CMD, 32'h1);
  spi_read(REG_STEER_CMD, status);
  if (status[0] !== 1'b0) begin
    fail($sformatf("steering write at %0d stays busy", address));
  end
endtask

// node MAC, then BIST to empty the steering table, with the datapath held
task automatic node_setup();
  logic [31:0] status;
  realtime started;
  spi_write(REG_MAC_LO, NODE_MAC[31:0]);
  spi_write(REG_MAC_HI, {16'd0, NODE_MAC[47:32]});
  spi_write(REG_CONTROL, HOLD_DATAPATH);
  spi_write(REG_BIST_CTRL, 32'h1);
  started = $realtime;
  do begin
    spi_read(REG_BIST_STATUS, status);
  end while (status[1] !== 1'b1 && $realtime - started < BIST_LIMIT);
  if (status[3:0] !== 4'b1010) begin
    fail($sformatf("BIST status %h, wanted done and pass", status[3:0]));
  end
endtask

// ring frames that must leave whole, that must not leave, and that may leave whole or cut
typedef struct {
  bytes_t data;
  int port;
  string name;
} image_t;

image_t wanted [$];
image_t barred [$];
image_t allowed [$];

function automatic image_t image_of(input bytes_t client, input int port, input int hops, input string name);
  image_t image;
  image.data = add_image(client, NODE_MAC, port == PORT_WEST, 8'(hops));
  image.port = port;
  image.name = name;
  return image;
endfunction

function automatic bit is_cut_of(input frame_rec got, input bytes_t whole);
  if (!got.err_end || got.data.size() > (whole.size() + 7) / 8 * 8) begin
    return 1'b0;
  end
  for (int i = 0; i + 8 < got.data.size(); i++) begin
    if (got.data[i] != whole[i]) begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

function automatic int first_difference(input bytes_t got, input bytes_t whole);
  for (int i = 0; i < got.size() && i < whole.size(); i++) begin
    if (got[i] != whole[i]) begin
      return i;
    end
  end
  return got.size() < whole.size() ? got.size() : whole.size();
endfunction

// waits until both transmit ports have been idle for a while
task automatic settle();
  realtime start = $realtime;
  realtime last = $realtime;
  int seen = -1;
  while ($realtime - last < QUIET_TIME && $realtime - start < DRAIN_LIMIT) begin
    #(200ns);
    if (u_mon_east.in_frame || u_mon_west.in_frame || u_mon_east.frame_count + u_mon_west.frame_count != seen) begin
      seen = u_mon_east.frame_count + u_mon_west.frame_count;
      last = $realtime;
    end
  end
  if ($realtime - start >= DRAIN_LIMIT) begin
    fail("the transmit ports did not go quiet");
  end
endtask

// judges the frames seen since the last call against the lists, in the order wanted, and clears them
int violations_seen = 0;

task automatic check_ports(input string what);
  frame_rec seen [$];
  int next [2] = '{0, 0};
  while (u_mon_east.frames.size() != 0) begin
    seen.push_back(u_mon_east.frames.pop_front());
  end
  while (u_mon_west.frames.size() != 0) begin
    seen.push_back(u_mon_west.frames.pop_front());
  end
  foreach (seen[k]) begin
    frame_rec got = seen[k];
    int found = -1;
    foreach (wanted[i]) begin
      if (found < 0 && wanted[i].port == got.port && !got.err_end && !got.no_end && got.data == wanted[i].data) begin
        found = i;
      end
    end
    if (found >= 0) begin
      if (found != 0 && wanted[0].port == got.port) begin
        fail($sformatf("%s: %s left on %s before %s", what, wanted[found].name, port_name(got.port), wanted[0].name));
      end
      $display("%s: %s left whole on %s", what, wanted[found].name, port_name(got.port));
      wanted.delete(found);
      continue;
    end
    foreach (barred[i]) begin
      if (found < 0 && (got.data == barred[i].data || is_cut_of(got, barred[i].data))) begin
        found = i;
      end
    end
    if (found >= 0) begin
      fail($sformatf("%s: %s left on %s", what, barred[found].name, port_name(got.port)));
      continue;
    end
    foreach (allowed[i]) begin
      if (found < 0 && allowed[i].port == got.port
          && ((!got.err_end && !got.no_end && got.data == allowed[i].data) || is_cut_of(got, allowed[i].data))) begin
        found = i;
      end
    end
    if (found >= 0) begin
      $display("%s: %s left on %s%s", what, allowed[found].name, port_name(got.port), got.err_end ? " cut" : " whole");
      allowed.delete(found);
      continue;
    end
    foreach (wanted[i]) begin
      if (found < 0 && wanted[i].port == got.port && wanted[i].data.size() == got.data.size()) begin
        found = i;
      end
    end
    if (found >= 0) begin
      fail($sformatf("%s: %s left on %s with byte %0d on differing%s", what, wanted[found].name, port_name(got.port),
                     first_difference(got.data, wanted[found].data), got.err_end ? ", ending in error" : ""));
      wanted.delete(found);
      continue;
    end
    fail($sformatf("%s: unexpected frame of %0d bytes on %s%s: %s", what, got.data.size(), port_name(got.port),
                   got.err_end ? " ending in error" : "", hex_head(got.data, 24)));
  end
  foreach (wanted[i]) begin
    fail($sformatf("%s: %s never left whole on %s", what, wanted[i].name, port_name(wanted[i].port)));
  end
  if (u_mon_east.violations + u_mon_west.violations != violations_seen) begin
    fail($sformatf("%s: %0d line code violations on the transmit ports", what,
                   u_mon_east.violations + u_mon_west.violations - violations_seen));
    violations_seen = u_mon_east.violations + u_mon_west.violations;
  end
  wanted.delete();
  barred.delete();
  allowed.delete();
endtask
