module config_copy_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 8.51ns;
  localparam realtime CORE_HALF = CORE_PERIOD / 2;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime SCK_HALF = 25ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime BIST_LIMIT = 100us;
  localparam int SETTLE_CYCLES = 16;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STQ_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_BIST_CTRL = 8'h09;
  localparam logic [7:0] REG_BIST_STATUS = 8'h0A;
  localparam logic [31:0] HELD = 32'h10;

  `include "chip_harness.svh"
  `include "spi_host.svh"

  int failures = 0;

  task automatic fail(string message);
    $display("%t  %s", $realtime, message);
    failures++;
  endtask

  // datapath resets as the partitions see them
  int west_resets = 0;
  int east_resets = 0;

  always @(negedge dut.u_span_west.rst_n) begin
    west_resets++;
  end

  always @(negedge dut.u_span_east.rst_n) begin
    east_resets++;
  end

  task automatic check_copies(input string when, input logic [7:0] wanted);
    logic [31:0] host_value;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    spi_read(REG_STQ_THRESHOLD, host_value);
    $display("%s: host %h, register file %h, west copy %h, east copy %h", when, host_value[7:0],
             dut.u_regs.cfg_stq_threshold, dut.u_span_west.stq_threshold, dut.u_span_east.stq_threshold);
    if (host_value !== {24'd0, wanted}) begin
      fail($sformatf("STQ_THRESHOLD read %h %s, wanted %h", host_value, when, wanted));
    end
    if (dut.u_span_west.stq_threshold !== dut.u_regs.cfg_stq_threshold) begin
      fail($sformatf("west copy %h %s, register file %h", dut.u_span_west.stq_threshold, when,
                     dut.u_regs.cfg_stq_threshold));
    end
    if (dut.u_span_east.stq_threshold !== dut.u_regs.cfg_stq_threshold) begin
      fail($sformatf("east copy %h %s, register file %h", dut.u_span_east.stq_threshold, when,
                     dut.u_regs.cfg_stq_threshold));
    end
  endtask

  task automatic expect_resets(input string what, input int west_before, input int east_before);
    if (west_resets == west_before || east_resets == east_before) begin
      fail($sformatf("%s did not reach both partitions (west %0d, east %0d resets)", what,
                     west_resets - west_before, east_resets - east_before));
    end
  endtask

  initial begin
    logic [31:0] status;
    int west_before;
    int east_before;
    realtime started;

    $timeformat(-9, 1, " ns", 12);
    #(RESET_TIME);
    rst_n = 1'b1;
    #(200ns);
    check_copies("after the chip reset", 8'h20);

    spi_write(REG_STQ_THRESHOLD, 32'h40);
    check_copies("after the host write", 8'h40);

    // datapath soft reset pulse
    west_before = west_resets;
    east_before = east_resets;
    spi_write(REG_CONTROL, HELD);
    spi_write(REG_CONTROL, 32'h0);
    expect_resets("the datapath reset", west_before, east_before);
    check_copies("after a datapath reset", 8'h40);

    // The host releases the datapath as soon as the run has started, so that the end of the run is
    // the release that the copies see.
    west_before = west_resets;
    east_before = east_resets;
    spi_write(REG_CONTROL, HELD);
    spi_write(REG_BIST_CTRL, 32'h1);
    started = $realtime;
    spi_write(REG_CONTROL, 32'h0);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    if (dut.u_span_west.rst_n !== 1'b0 || dut.u_span_east.rst_n !== 1'b0) begin
      fail("the partitions left reset while BIST was running");
    end
    do begin
      spi_read(REG_BIST_STATUS, status);
    end while (status[1] !== 1'b1 && $realtime - started < BIST_LIMIT);
    $display("BIST run: status %h after %0.1f us", status[3:0], ($realtime - started) / 1us);
    if (status[1] !== 1'b1) begin
      fail($sformatf("BIST not done within %0.0f us, status %h", BIST_LIMIT / 1us, status));
    end
    expect_resets("the BIST run", west_before, east_before);
    check_copies("after a BIST run", 8'h40);

    // a write that arrives while the datapath is held
    spi_write(REG_CONTROL, HELD);
    spi_write(REG_STQ_THRESHOLD, 32'h5A);
    spi_write(REG_CONTROL, 32'h0);
    check_copies("after a write in reset", 8'h5A);

    if (failures != 0) begin
      $error("COPY FAIL %0d checks failed", failures);
    end else begin
      $display("COPY PASS the STQ threshold copies of both partitions equal the register file's after a ",
               "datapath reset, a BIST run and a write in reset");
    end
    $finish;
  end

endmodule
