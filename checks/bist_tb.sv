module bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 8.51ns;
  localparam realtime CORE_HALF = CORE_PERIOD / 2;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime SCK_HALF = 25ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime TIME_LIMIT = 200us;
  localparam int RUN_CYCLES = 5134;
  localparam int START_CYCLES = 10;
  localparam int MACROS = 11;
  localparam logic [31:0] ID_VALUE = 32'h`CHIP_ID_HEX;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h07;
  localparam logic [7:0] REG_BIST_CTRL = 8'h09;
  localparam logic [7:0] REG_BIST_STATUS = 8'h0A;
  localparam logic [7:0] REG_BIST_RESULT = 8'h0B;

  // macros by their bit in BIST_RESULT
  localparam string MACRO_NAMES [MACROS] = '{"west PTQ", "west STQ 0", "west STQ 1", "west STQ 2", "east PTQ",
                                             "east STQ 0", "east STQ 1", "east STQ 2", "add queue",
                                             "drop queue", "steering table"};

  `include "chip_harness.svh"

  // SPI mode 0 at 20 MHz. A write is 48 rising edges. A read is 56, and data bit 31-k is launched at
  // edge 24+k and taken here after the falling edge that follows. The read times the rising edges 16
  // and 23, between which the core takes the register.
  realtime sample_from;
  realtime sample_to;

  // With +dump=FILE the clocks, the held inputs, the reset, every transfer and the bits that the bench
  // checks of each read are also written for the tester.
  int dump;
  int transfers = 0;

  initial begin
    string path;
    if ($value$plusargs("dump=%s", path)) begin
      dump = $fopen(path, "w");
      if (dump == 0) begin
        $error("BIST FAIL cannot write the dump %s", path);
        $finish;
      end
      $fdisplay(dump, "clock core_clk %0d", int'(CORE_PERIOD / 1ps));
      $fdisplay(dump, "clock line_clk %0d", int'(2 * LINE_HALF / 1ps));
      $fdisplay(dump, "clock east_rx_clk %0d", int'(2 * LINE_HALF / 1ps));
      $fdisplay(dump, "clock west_rx_clk %0d", int'(2 * LINE_HALF / 1ps));
      $fdisplay(dump, "clock add_clk %0d", int'(2 * LINE_HALF / 1ps));
      $fdisplay(dump, "clock spi_sck %0d", int'(2 * SCK_HALF / 1ps));
    end
  end

  // the held inputs as the chip's ports see them at the release of the reset
  task automatic dump_held();
    if (dump != 0) begin
      $fdisplay(dump, "hold test_mode %b scan_en %b", dut.test_mode, dut.scan_en);
      $fdisplay(dump, "hold east_rx_data %b east_rx_ctl %b", dut.east_rx_data, dut.east_rx_ctl);
      $fdisplay(dump, "hold west_rx_data %b west_rx_ctl %b", dut.west_rx_data, dut.west_rx_ctl);
      $fdisplay(dump, "hold add_data %b add_ctl %b", dut.add_data, dut.add_ctl);
      $fdisplay(dump, "hold span_fail_east %b span_fail_west %b", dut.span_fail_east, dut.span_fail_west);
      $fdisplay(dump, "hold span_degrade_east %b span_degrade_west %b", dut.span_degrade_east,
                dut.span_degrade_west);
      $fdisplay(dump, "release rst_n %0d", int'($realtime / 1ps));
    end
  endtask

  task automatic dump_check(input logic [31:0] mask);
    if (dump != 0) begin
      $fdisplay(dump, "check %0d %h", transfers, mask);
    end
  endtask

  task automatic spi_transfer(input logic [47:0] bits_out, input int edges, output logic [31:0] bits_in);
    realtime start;
    bits_in = '0;
    spi_cs_n = 1'b0;
    start = $realtime;
    #(SCK_HALF);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = (edge_number <= 48) ? bits_out[48 - edge_number] : 1'b0;
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (edge_number == 16) begin
        sample_from = $realtime;
      end else if (edge_number == 23) begin
        sample_to = $realtime;
      end
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (edge_number >= 24 && edge_number <= 55) begin
        bits_in[55 - edge_number] = spi_miso;
      end
    end
    spi_mosi = 1'b0;
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    transfers++;
    if (dump != 0) begin
      $fdisplay(dump, "spi %0d %0d %0d %s %h %h", transfers, int'(start / 1ps), int'($realtime / 1ps),
                bits_out[47] ? "read" : "write", bits_out[39:32], bits_out[47] ? bits_in : bits_out[31:0]);
    end
    #(2 * SCK_HALF);
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_transfer({1'b0, 7'd0, address, value}, 48, ignored);
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
    spi_transfer({1'b1, 7'd0, address, 32'd0}, 56, value);
  endtask

  int failures = 0;

  task automatic fail(string message);
    $display("%t  %s", $realtime, message);
    failures++;
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] irq;
    realtime started;
    realtime busy_until;
    realtime done_by;
    realtime earliest;
    realtime latest;
    int reads;
    string failing;

    $timeformat(-9, 1, " ns", 12);
    #(RESET_TIME);
    rst_n = 1'b1;
    dump_held();
    #(200ns);
    spi_read(REG_ID, id);
    dump_check('1);
    if (id !== ID_VALUE) begin
      fail($sformatf("ID read %h, wanted %h", id, ID_VALUE));
    end

    // start with the core datapath held in reset
    spi_write(REG_CONTROL, 32'h10);
    spi_write(REG_IRQ_STATUS, 32'h3F);
    spi_write(REG_BIST_CTRL, 32'h1);

    // the run is timed from the write's last rising edge
    started = $realtime - 4 * SCK_HALF;
    busy_until = started;

    reads = 0;
    do begin
      spi_read(REG_BIST_STATUS, status);
      reads++;
      if (reads == 1 && status[1:0] !== 2'b01) begin
        fail($sformatf("status 0x%h at the first read after the start, wanted busy", status));
      end
      if (reads == 1) begin
        dump_check(32'h3);
      end
      if (status[0] === 1'b1) begin
        busy_until = sample_from;
      end
    end while (status[1] !== 1'b1 && $isunknown(status) == 0 && $realtime - started < TIME_LIMIT);
    done_by = sample_to;
    $display("status 0x%h after %0d reads, done between %0.2f and %0.2f us after the start", status, reads,
             (busy_until - started) / 1us, (done_by - started) / 1us);

    if (status[3:0] !== 4'b1010) begin
      fail($sformatf("status 0x%h at the end, wanted done and pass, neither busy nor refused", status));
    end
    dump_check(32'hF);

    // the run length, within what the polling can tell
    earliest = RUN_CYCLES * CORE_PERIOD;
    latest = (RUN_CYCLES + START_CYCLES) * CORE_PERIOD + 100ns;
    if (status[1] === 1'b1 && (done_by - started < earliest || busy_until - started > latest)) begin
      fail($sformatf("the run did not take %0d core cycles", RUN_CYCLES));
    end

    spi_read(REG_BIST_RESULT, result);
    dump_check('1);
    failing = "";
    for (int k = 0; k < MACROS; k++) begin
      if (result[k] !== 1'b0) begin
        failing = {failing, (failing == "") ? "" : ", ", MACRO_NAMES[k], (result[k] === 1'b1) ? "" : " (unknown)"};
      end
    end
    if (failing != "") begin
      fail($sformatf("result 0x%h, failing macros: %s", result[10:0], failing));
    end
    if (result[31:MACROS] !== '0) begin
      fail($sformatf("result 0x%h has bits above the macros", result));
    end

    spi_read(REG_IRQ_STATUS, irq);
    dump_check(32'h20);
    if (irq[5] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS 0x%h without the BIST done bit", irq));
    end

    if (failures != 0) begin
      $error("BIST FAIL %0d checks failed, failing macros: %s", failures, (failing == "") ? "none" : failing);
    end else begin
      $display("BIST PASS March C- on all %0d macros, status 0x%h, result 0x%h, ID %h", MACROS, status,
               result[10:0], id);
    end
    if (dump != 0) begin
      $fdisplay(dump, "end %0d", transfers);
      $fclose(dump);
    end
    $finish;
  end

endmodule
