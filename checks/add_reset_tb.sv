module add_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_frame_pkg::*;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime SCK_HALF = 25ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime TIME_LIMIT = 6ms;
  localparam realtime READY_LIMIT = 100us;
  localparam realtime HELD_WINDOW = 30us;
  localparam realtime RESET_AT = 2us;
  localparam realtime WRITE_TIME = 2us;
  localparam int FRAME_WORDS = 203;

  // one station on each ringlet, the second reachable on ringlet 1 only, so it leaves on west_tx
  localparam logic [47:0] STATION0 = 48'h020000001001;
  localparam logic [47:0] STATION1 = 48'h020000001007;
  localparam int HOPS0 = 3;
  localparam int HOPS1 = 4;

  `include "chip_harness.svh"
  `include "spi_host.svh"
  `include "add_host.svh"

  int unsigned tag = 32'h0500_0000;

  function automatic bytes_t next_frame(input logic [47:0] station, input int length);
    tag++;
    return client_frame(length, 2'd1, 1'b1, station, tag);
  endfunction

  // add_ready is 1 only while both halves can take a maximum frame
  int room_failures = 0;

  always @(negedge add_clk) begin
    if (add_ready === 1'b1 && rst_n === 1'b1
        && (dut.u_add_queue.free0 < FRAME_WORDS || dut.u_add_queue.free1 < FRAME_WORDS)) begin
      if (room_failures < 3) begin
        fail($sformatf("add_ready is 1 while a half of the add queue has %0d free words",
                       dut.u_add_queue.free0 < dut.u_add_queue.free1 ? dut.u_add_queue.free0 : dut.u_add_queue.free1));
      end
      room_failures++;
    end
  end

  task automatic begin_case(input string what);
    settle();
    check_ports({what, ", before the case"});
    mark_counters();
  endtask

  task automatic host_ready_frame(input string what, input bytes_t data, output int start_edge);
    int end_edge;
    bit sampled;
    bit ready;
    wait_ready(READY_LIMIT, ready);
    if (!ready) begin
      fail($sformatf("%s: add_ready stays 0", what));
    end
    host_frame(data, start_edge, sampled, end_edge);
    if (!sampled) begin
      fail($sformatf("%s: bench: a start sampled add_ready 0", what));
    end
  endtask

  // A maximum frame of ringlet 1 (203 words) is written whole into its half while the line is held. The
  // add domain is reset and released, the host waits for add_ready and sends a second one, and the line
  // is released later. add_ready must stay 0 until the first frame leaves, and both leave whole.
  task automatic full_half_case();
    string what = "add reset over a full half";
    bytes_t first = next_frame(STATION1, CLIENT_MAX);
    bytes_t second = next_frame(STATION1, CLIENT_MAX);
    int wanted_counts [COUNTERS] = '{0, 0, 0, 2, 0, 2};
    int first_edge;
    int second_edge;
    int free_words;
    int rise;
    realtime released;
    realtime left;
    begin_case(what);

    spi_write(REG_CONTROL, HOLD_LINE);
    host_ready_frame(what, first, first_edge);
    #(WRITE_TIME);
    free_words = dut.u_add_queue.free1;
    $display("%s: the first frame is in ringlet 1's half, %0d words free, add_ready %b", what, free_words, add_ready);
    if (free_words >= FRAME_WORDS) begin
      fail($sformatf("%s: bench: ringlet 1's half has %0d free words after the first frame", what, free_words));
    end
    spi_write(REG_CONTROL, HOLD_ADD | HOLD_LINE);
    spi_write(REG_CONTROL, HOLD_LINE);
    fork
      host_ready_frame(what, second, second_edge);
      begin
        #(HELD_WINDOW);
        spi_write(REG_CONTROL, 32'h0);
        released = $realtime;
      end
    join
    wanted.push_back(image_of(first, PORT_WEST, HOPS1, "the first frame"));
    wanted.push_back(image_of(second, PORT_WEST, HOPS1, "the second frame"));
    settle();

    rise = first_edge + edges_until(first_edge, 1'b0);
    rise = edges_until(rise, 1'b1) < 0 ? add_edge : rise + edges_until(rise, 1'b1);
    left = u_mon_west.frames.size() != 0 ? u_mon_west.frames[0].t_start : $realtime;
    $display("%s: line released at %t, add_ready rose at %t, the first frame started on west_tx at %t", what,
             released, ready_time[rise], left);
    if (ready_time[rise] < left) begin
      fail($sformatf("%s: add_ready rose at %t, before the first frame left on west_tx at %t", what,
                     ready_time[rise], left));
    end
    check_ports(what);
    expect_counts(what, wanted_counts);
  endtask

  // Starts a frame in the first add_clk cycle after a reset: for the add domain at the edge at which its
  // reset synchronizer lets go, which is seen one edge ahead, otherwise at the first edge after the
  // datapath has left reset.
  task automatic first_start(input string what, input bit add_domain, input bytes_t data, output bit sampled);
    int start_edge;
    int end_edge;
    if (add_domain) begin
      do begin
        @(negedge add_clk);
      end while (dut.u_rst_add.meta !== 1'b1);
    end else begin
      do begin
        @(negedge add_clk);
      end while (dut.core_dp_rst_n !== 1'b1);
    end
    host_frame(data, start_edge, sampled, end_edge);
    $display("%s: start in the first cycle after the release, add_ready sampled %0d, launched 1 at edge %0d after it",
             what, sampled, edges_until(start_edge, 1'b1));
  endtask

  // A maximum frame is taken and is still leaving, a second frame is in progress when one domain is
  // reset, and the reset is released after its end. The host starts a frame in the first cycle after the
  // domain leaves reset, judged by add_ready as sampled, and another at the first edge that samples 1.
  // A start refused while the add FIFO is still closed is not counted add_refused, so that count is only
  // shown.
  task automatic reset_case(input string what, input logic [31:0] hold);
    bytes_t kept = next_frame(STATION0, CLIENT_MAX);
    bytes_t cut = next_frame(STATION0, 1000);
    bytes_t early = next_frame(STATION0, 100);
    bytes_t first = next_frame(STATION0, 100);
    bit add_domain = hold == HOLD_ADD;
    int wanted_counts [COUNTERS] = '{0, -1, -1, 2, 2, 0};
    int start_edge;
    bit sampled;
    bit during;
    begin_case(what);

    host_ready_frame(what, kept, start_edge);
    relaxed = !add_domain;
    fork
      host_ready_frame(what, cut, start_edge);
      begin
        wait_ready(READY_LIMIT, during);
        #(RESET_AT);
        spi_write(REG_CONTROL, hold);
        #(1us);
        during = add_ready;
      end
    join
    if (during !== 1'b0) begin
      fail($sformatf("%s: add_ready is %b during the reset", what, during));
    end
    fork
      spi_write(REG_CONTROL, 32'h0);
      first_start(what, add_domain, early, sampled);
    join
    host_ready_frame(what, first, start_edge);

    if (add_domain) begin
      wanted_counts[ABANDONED] = 1;
      wanted.push_back(image_of(kept, PORT_EAST, HOPS0, "the frame in the add queue"));
    end else begin
      allowed.push_back(image_of(kept, PORT_EAST, HOPS0, "the frame in the add queue"));
    end
    barred.push_back(image_of(cut, PORT_EAST, HOPS0, "the frame cut by the reset"));
    if (sampled) begin
      wanted_counts[FRAMES]++;
      wanted_counts[ADDED0]++;
      wanted.push_back(image_of(early, PORT_EAST, HOPS0, "the frame started in the first cycle"));
    end else begin
      barred.push_back(image_of(early, PORT_EAST, HOPS0, "the frame refused in the first cycle"));
    end
    wanted.push_back(image_of(first, PORT_EAST, HOPS0, "the first frame taken after the reset"));
    settle();
    relaxed = 1'b0;
    check_ports(what);
    expect_counts(what, wanted_counts);
  endtask

  // The same with the chip reset, after which the host writes the node MAC again and the counters
  // start from 0.
  task automatic chip_reset_case();
    string what = "chip reset";
    bytes_t kept = next_frame(STATION0, CLIENT_MAX);
    bytes_t cut = next_frame(STATION0, 1000);
    bytes_t early = next_frame(STATION0, 100);
    bytes_t first = next_frame(STATION0, 100);
    int wanted_counts [COUNTERS] = '{0, 0, 0, 1, 1, 0};
    int start_edge;
    bit sampled;
    bit during;
    begin_case(what);

    host_ready_frame(what, kept, start_edge);
    relaxed = 1'b1;
    fork
      host_ready_frame(what, cut, start_edge);
      begin
        wait_ready(READY_LIMIT, during);
        #(RESET_AT);
        rst_n = 1'b0;
        #(1us);
        during = add_ready;
      end
    join
    if (during !== 1'b0) begin
      fail($sformatf("%s: add_ready is %b during the reset", what, during));
    end
    fork
      rst_n = 1'b1;
      first_start(what, 1'b1, early, sampled);
    join
    spi_write(REG_MAC_LO, NODE_MAC[31:0]);
    spi_write(REG_MAC_HI, {16'd0, NODE_MAC[47:32]});
    mark_counters();
    host_ready_frame(what, first, start_edge);

    allowed.push_back(image_of(kept, PORT_EAST, HOPS0, "the frame in the add queue"));
    barred.push_back(image_of(cut, PORT_EAST, HOPS0, "the frame cut by the reset"));
    if (sampled) begin
      wanted.push_back(image_of(early, PORT_EAST, HOPS0, "the frame started in the first cycle"));
    end else begin
      barred.push_back(image_of(early, PORT_EAST, HOPS0, "the frame refused in the first cycle"));
    end
    wanted.push_back(image_of(first, PORT_EAST, HOPS0, "the first frame taken after the reset"));
    settle();
    relaxed = 1'b0;
    check_ports(what);
    expect_counts(what, wanted_counts);
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("ADDRESET FAIL watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #(1ns + RESET_TIME);
    rst_n = 1'b1;
    #(200ns);

    node_setup();
    steer_station(STATION0, HOPS0, HOPS0 + 2);
    steer_station(STATION1, 0, HOPS1);
    spi_write(REG_CONTROL, 32'h0);
    relaxed = 1'b0;

    full_half_case();
    reset_case("add reset in mid-frame", HOLD_ADD);
    reset_case("datapath reset in mid-frame", HOLD_DATAPATH);
    chip_reset_case();

    settle();
    check_ports("end");
    if (failures != 0) begin
      $error("ADDRESET FAIL %0d checks failed", failures);
    end else begin
      $display("ADDRESET PASS add_ready stays 0 until both halves have room after every reset, frames in the ",
               "add queue leave whole, and the first start after each reset is judged as sampled");
    end
    $finish;
  end

endmodule
