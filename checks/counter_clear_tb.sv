module counter_clear_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime SCK_HALF = 25ns;
  localparam realtime RESET_TIME = 400ns;
  localparam int SETTLE_CYCLES = 16;

  // cycles from an event at the register file to the first read that returns it
  localparam int COUNT_DELAY = 2;

  // one counter of each partition, by its index among the 32 ringlet counters
  localparam int COUNTERS = 2;
  localparam string NAMES [COUNTERS] = '{"west rx_frames", "east hec_errors"};
  localparam int INDEXES [COUNTERS] = '{0, 17};

  localparam int LEADS = 3;
  localparam string CLEARS [LEADS] = '{"clear in the cycle of the event", "clear in the cycle after the event",
                                       "clear two cycles after the event"};

  `include "chip_harness.svh"
  `include "spi_host.svh"

  int failures = 0;

  task automatic fail(string message);
    $display("%t  %s", $realtime, message);
    failures++;
  endtask

  // cycle n begins at the n-th rising edge
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // the watched counter's event and host request at the register file, sampled mid-cycle
  int watched = 0;
  int event_cycle = -1;
  int request_cycle = -1;
  wire [31:0] register_events = {dut.u_regs.evt_ringlet1, dut.u_regs.evt_ringlet0};

  always @(negedge core_clk) begin
    if (register_events[watched] === 1'b1) begin
      event_cycle = cycle;
    end
    if ((dut.u_regs.host_write === 1'b1 || dut.u_regs.host_read === 1'b1)
        && dut.u_regs.host_addr === 8'h20 + 8'(watched)) begin
      request_cycle = cycle;
    end
  end

  // one cycle at the partition's port, called just after a rising edge
  task automatic pulse_port(input int counter);
    case (counter)
      0: force dut.u_span_west.evt_rx_frame = 1'b1;
      1: force dut.u_span_east.evt_hec_error = 1'b1;
    endcase
    @(posedge core_clk);
    #1ns;
    case (counter)
      0: release dut.u_span_west.evt_rx_frame;
      1: release dut.u_span_east.evt_hec_error;
    endcase
  endtask

  task automatic next_cycle();
    @(posedge core_clk);
    #1ns;
  endtask

  function automatic logic [7:0] address_of(input int counter);
    return 8'h20 + 8'(INDEXES[counter]);
  endfunction

  task automatic judge(input int counter, input string what, input logic [31:0] value, input logic [31:0] wanted);
    $display("%s %h, %s, read %h", NAMES[counter], address_of(counter), what, value);
    if (value !== wanted) begin
      fail($sformatf("%s %h, %s: read %h, wanted %h", NAMES[counter], address_of(counter), what, value, wanted));
    end
  endtask

  task automatic read_counter(input int counter, input string what, input logic [31:0] wanted);
    logic [31:0] value;
    spi_read(address_of(counter), value);
    judge(counter, what, value, wanted);
  endtask

  // A transfer started just after a rising edge reaches the register file a fixed number of cycles
  // later, so the pulse is placed from that count and the placement is checked where it lands. A write
  // clears the counter, which is then read; a read is judged itself.
  task automatic transfer_after_event(input int counter, input logic read, input int lag, input int latency,
                                      input int port_delay, input string what, input logic [31:0] wanted);
    logic [31:0] value;
    int start;
    next_cycle();
    start = cycle;
    event_cycle = -1;
    request_cycle = -1;
    fork
      if (read) begin
        spi_read(address_of(counter), value);
      end else begin
        spi_write(address_of(counter), 32'd0);
      end
      begin
        wait (cycle >= start + latency - port_delay - lag);
        #1ns;
        pulse_port(counter);
      end
    join
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    if (event_cycle < 0 || request_cycle < 0 || request_cycle - event_cycle != lag) begin
      fail($sformatf("%s: event in cycle %0d and request in cycle %0d at the register file, wanted %0d apart",
                     what, event_cycle, request_cycle, lag));
    end
    if (read) begin
      judge(counter, what, value, wanted);
    end else begin
      read_counter(counter, what, wanted);
    end
  endtask

  initial begin
    logic [31:0] value;
    int start;
    int port_delay;
    int write_latency;
    int read_latency;

    $timeformat(-9, 1, " ns", 12);
    #(RESET_TIME);
    rst_n = 1'b1;
    #(200ns);

    for (int counter = 0; counter < COUNTERS; counter++) begin
      watched = INDEXES[counter];

      // an event alone, which also gives the delay from the port to the register file
      next_cycle();
      start = cycle;
      event_cycle = -1;
      pulse_port(counter);
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      port_delay = event_cycle - start;
      if (event_cycle < 0) begin
        fail($sformatf("%s: the pulse at the port never reached the register file", NAMES[counter]));
        port_delay = 0;
      end
      read_counter(counter, "an event alone", 32'd1);

      // a clear and a read alone, which give each transfer's latency to the register file
      next_cycle();
      start = cycle;
      request_cycle = -1;
      spi_write(address_of(counter), 32'd0);
      write_latency = request_cycle - start;
      next_cycle();
      start = cycle;
      request_cycle = -1;
      spi_read(address_of(counter), value);
      read_latency = request_cycle - start;
      judge(counter, "a clear alone", value, 32'd0);
      $display("%s: port to register file %0d cycles, transfer start to write %0d and to read %0d cycles",
               NAMES[counter], port_delay, write_latency, read_latency);

      for (int lead = 0; lead < LEADS; lead++) begin
        transfer_after_event(counter, 1'b0, lead, write_latency, port_delay, CLEARS[lead], 32'd0);
      end

      next_cycle();
      pulse_port(counter);
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      read_counter(counter, "a later event", 32'd1);

      // the read that just misses an event and the first that returns it
      transfer_after_event(counter, 1'b1, COUNT_DELAY - 1, read_latency, port_delay,
                           $sformatf("read %0d cycle after the event", COUNT_DELAY - 1), 32'd1);
      transfer_after_event(counter, 1'b1, COUNT_DELAY, read_latency, port_delay,
                           $sformatf("read %0d cycles after the event", COUNT_DELAY), 32'd3);
    end

    if (failures != 0) begin
      $error("CLEAR FAIL %0d checks failed", failures);
    end else begin
      $display("CLEAR PASS a clear in the cycle of an event or after it leaves 0, a later event counts 1 and a ",
               "read returns an event %0d cycles after it, on a counter of each partition", COUNT_DELAY);
    end
    $finish;
  end

endmodule
