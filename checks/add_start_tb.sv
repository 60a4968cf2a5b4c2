module add_start_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_frame_pkg::*;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime SCK_HALF = 25ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime TIME_LIMIT = 4ms;
  localparam realtime READY_LIMIT = 20us;

  // a station nearer on ringlet 0, so its frames leave on east_tx
  localparam logic [47:0] STATION = 48'h020000001001;
  localparam int HOPS = 3;
  localparam int FIRST_GAP = 5;
  localparam int LAST_GAP = 13;

  `include "chip_harness.svh"
  `include "spi_host.svh"
  `include "add_host.svh"

  int unsigned tag = 32'h0300_0000;

  function automatic bytes_t next_frame(input int length);
    tag++;
    return client_frame(length, 2'd1, 1'b1, STATION, tag);
  endfunction

  // fall of add_ready after a start taken while it was still 1, in edges from the host's start edge
  int fall_min = 1000;
  int fall_max = -1;
  int release_min = 1000;
  int release_max = -1;

  task automatic note_fall(input string what, input int start_edge);
    int fall = edges_until(start_edge, 1'b0);
    $display("%s: add_ready falls at edge %0d after the start edge", what, fall);
    if (fall < 0) begin
      fail($sformatf("%s: add_ready did not fall after a start taken", what));
    end else if (ready_log[start_edge]) begin
      fall_min = fall < fall_min ? fall : fall_min;
      fall_max = fall > fall_max ? fall : fall_max;
    end
  endtask

  task automatic begin_case(input string what, output bit ready);
    settle();
    check_ports({what, ", before the case"});
    mark_counters();
    wait_ready(READY_LIMIT, ready);
    if (!ready) begin
      fail($sformatf("%s: add_ready stays 0 before the case", what));
    end
  endtask

  // A frame taken at E is closed at E + 3 by a second start: an empty frame (terminate at E + 1, idle at
  // E + 2), or one of two bytes. The second start is judged by add_ready as sampled at E + 3, and
  // while its frame is open add_ready must stay 0 once it has fallen.
  task automatic falling_case(input string what, input bit with_bytes);
    bytes_t first = next_frame(40);
    bytes_t second = next_frame(40);
    int wanted_counts [COUNTERS] = '{0, 1, 0, 0, 0, 0};
    int start_edge;
    int second_edge;
    int end_edge;
    int last_edge;
    int fall;
    bit sampled;
    bit second_sampled;
    bit ready;
    bit ignored;
    begin_case(what, ready);

    host_char(START, 1'b1, start_edge, sampled);
    if (with_bytes) begin
      host_char(first[0], 1'b0, last_edge, ignored);
      host_char(first[1], 1'b0, last_edge, ignored);
    end else begin
      host_char(TERMINATE, 1'b1, last_edge, ignored);
      host_char(IDLE, 1'b1, last_edge, ignored);
    end
    host_char(START, 1'b1, second_edge, second_sampled);
    host_bytes(second, last_edge);
    host_char(TERMINATE, 1'b1, end_edge, ignored);
    host_idles(1);

    $display("%s: starts at edges E and E + %0d, add_ready sampled %0d and %0d, launched %0d %0d %0d %0d after E",
             what, second_edge - start_edge, sampled, second_sampled, ready_log[start_edge],
             ready_log[start_edge + 1], ready_log[start_edge + 2], ready_log[start_edge + 3]);
    if (!sampled) begin
      fail($sformatf("%s: bench: the first start sampled add_ready 0", what));
    end
    note_fall({what, ", first start"}, start_edge);

    if (second_sampled) begin
      wanted_counts[FRAMES] = 1;
      wanted_counts[ADDED0] = 1;
      wanted.push_back(image_of(second, PORT_EAST, HOPS, "the frame started at E + 3"));
      fall = edges_until(second_edge, 1'b0);
      note_fall({what, ", second start"}, second_edge);
      if (fall > 0 && !held_low(second_edge + fall, end_edge)) begin
        fail($sformatf("%s: add_ready rose while the frame started at E + 3 was open", what));
      end
    end else begin
      wanted_counts[REFUSED] = 1;
      barred.push_back(image_of(second, PORT_EAST, HOPS, "the frame refused at E + 3"));
    end

    settle();
    check_ports(what);
    expect_counts(what, wanted_counts);
  endtask

  // A short frame taken, then gap idles after its terminate, then a second short frame started
  // whatever add_ready reads. At one gap the second start meets the edge at which add_ready rises, where
  // the host sampled 0, so that frame must be refused.
  int rising_hits = 0;

  task automatic rising_case(input int gap);
    string what = $sformatf("rising edge, %0d idles", gap);
    bytes_t first = next_frame(CLIENT_MIN);
    bytes_t second = next_frame(CLIENT_MIN);
    int wanted_counts [COUNTERS] = '{0, 0, 0, 1, 1, 0};
    int first_edge;
    int first_end;
    int second_edge;
    int second_end;
    int last_edge;
    int rise;
    bit sampled;
    bit second_sampled;
    bit ready;
    bit ignored;
    begin_case(what, ready);

    host_char(START, 1'b1, first_edge, sampled);
    host_bytes(first, last_edge);
    host_char(TERMINATE, 1'b1, first_end, ignored);
    host_idles(gap);
    host_frame(second, second_edge, second_sampled, second_end);
    wanted.push_back(image_of(first, PORT_EAST, HOPS, "the first frame"));
    if (!sampled) begin
      fail($sformatf("%s: bench: the first start sampled add_ready 0", what));
    end
    note_fall(what, first_edge);
    if (!held_low(first_edge + edges_until(first_edge, 1'b0), first_end)) begin
      fail($sformatf("%s: add_ready rose while the first frame was open", what));
    end

    rise = edges_until(first_end, 1'b1);
    $display("%s: add_ready rises at edge %0d after the terminate edge, second start at edge %0d, sampled %0d%s",
             what, rise, second_edge - first_end, second_sampled,
             !ready_log[second_edge - 1] && ready_log[second_edge] ? ", at the edge at which add_ready rises" : "");
    if (rise > 0) begin
      release_min = rise < release_min ? rise : release_min;
      release_max = rise > release_max ? rise : release_max;
    end
    if (!ready_log[second_edge - 1] && ready_log[second_edge]) begin
      rising_hits++;
    end

    if (second_sampled) begin
      wanted_counts[FRAMES] += 1;
      wanted_counts[ADDED0] += 1;
      wanted.push_back(image_of(second, PORT_EAST, HOPS, "the second frame"));
    end else begin
      wanted_counts[REFUSED] = 1;
      barred.push_back(image_of(second, PORT_EAST, HOPS, "the second frame, sampled 0,"));
    end

    settle();
    check_ports(what);
    expect_counts(what, wanted_counts);
  endtask

  initial begin
    #(TIME_LIMIT);
    $error("ADDSTART FAIL watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #(1ns + RESET_TIME);
    rst_n = 1'b1;
    #(200ns);

    node_setup();
    steer_station(STATION, HOPS, HOPS + 2);
    spi_write(REG_CONTROL, 32'h0);
    relaxed = 1'b0;

    falling_case("falling edge after an empty frame", 1'b0);
    falling_case("falling edge three edges into a frame", 1'b1);
    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++) begin
      rising_case(gap);
    end
    if (rising_hits == 0) begin
      fail("bench: no second start met the edge at which add_ready rises");
    end

    settle();
    check_ports("end");
    $display("add_ready falls at edge %0d to %0d after the host's start edge, and rises at edge %0d to %0d after the",
             fall_min, fall_max, release_min, release_max);
    $display("terminate edge of a written short frame, so a start is taken from the edge after that on");
    if (failures != 0) begin
      $error("ADDSTART FAIL %0d checks failed", failures);
    end else begin
      $display("ADDSTART PASS every start at the fall and at the rise of add_ready is judged as the host ",
               "sampled it, and add_ready stays 0 while a frame taken is open");
    end
    $finish;
  end

endmodule
