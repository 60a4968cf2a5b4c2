module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 4.255ns;
  localparam realtime LINE_HALF = 6.43ns;
  localparam realtime SCK_HALF = 25ns;
  localparam realtime RESET_TIME = 400ns;
  localparam realtime JUDGE_FROM = 200ns;
  localparam realtime RUN_TIME = 5000ns;
  localparam logic [31:0] ID_VALUE = 32'h`CHIP_ID_HEX;

  `include "chip_harness.svh"

  // control outputs and forwarded clocks, judged at every change from the middle of the reset on
  localparam int WATCHED = 9;
  localparam string NAMES [WATCHED] = '{"irq_n", "add_ready", "spi_miso", "east_tx_ctl", "west_tx_ctl",
                                        "drop_ctl", "east_tx_clk", "west_tx_clk", "drop_clk"};
  wire [WATCHED-1:0] watched = {drop_clk, west_tx_clk, east_tx_clk, drop_ctl, west_tx_ctl, east_tx_ctl,
                                spi_miso, add_ready, irq_n};
  logic    judging = 1'b0;
  int      unknown [WATCHED];
  realtime first_unknown [WATCHED];
  int      toggles [WATCHED];
  int      failures = 0;

  task automatic judge();
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown[i]++;
      end
    end
  endtask

  always @(watched) begin
    if (judging) begin
      judge();
    end
  end

  for (genvar i = 6; i < WATCHED; i++) begin : g_toggles
    always @(watched[i]) begin
      if (judging) begin
        toggles[i]++;
      end
    end
  end

  // tx data may be idle, so unknown data is only counted
  int unknown_data = 0;
  always @(east_tx_data or west_tx_data or drop_data) begin
    if (judging && $isunknown({east_tx_data, west_tx_data, drop_data})) begin
      unknown_data++;
    end
  end

  // SPI read, mode 0: command on edges 1 to 16, data bit 31-k launched at edge 24+k
  task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
    logic [15:0] command;
    command = {1'b1, 7'd0, address};
    value = '0;
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    for (int edge_number = 1; edge_number <= 56; edge_number++) begin
      spi_mosi = (edge_number <= 16) ? command[16 - edge_number] : 1'b0;
      #(SCK_HALF);
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (edge_number >= 24 && edge_number <= 55) begin
        value[55 - edge_number] = spi_miso;
      end
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
  endtask

  initial begin
    logic [31:0] id;
    $timeformat(-9, 1, " ns", 10);
    #(JUDGE_FROM);
    judging = 1'b1;
    judge();

    // spi_cs_n stays high across the release of rst_n
    #(RESET_TIME - JUDGE_FROM);
    rst_n = 1'b1;
    #(200ns);
    spi_read(8'h00, id);
    if (id !== ID_VALUE) begin
      $display("ID read %h, wanted %h", id, ID_VALUE);
      failures++;
    end

    #(RUN_TIME - $realtime);
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown at %0d checks, first at %t", NAMES[i], unknown[i], first_unknown[i]);
        failures++;
      end
    end
    for (int i = 6; i < WATCHED; i++) begin
      if (toggles[i] < 100) begin
        $display("%s toggled only %0d times", NAMES[i], toggles[i]);
        failures++;
      end
    end
    $display("tx data unknown at %0d changes (not judged)", unknown_data);
    if (failures != 0) begin
      $error("FOURSTATE FAIL %0d outputs unknown, silent or wrong after reset", failures);
    end else begin
      $display("FOURSTATE PASS no unknown control output from %t on, ID %h", JUDGE_FROM, id);
    end
    $finish;
  end

endmodule
