module cdc_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 70
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_count,
  output logic             wr_in_reset,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [4:0]       rd_count,
  output logic             rd_in_reset,
  input  logic             scan_en
);

  // pointers count modulo 2*DEPTH with an offset of 16-DEPTH, so their gray
  // codes stay one bit apart across the wrap for any DEPTH
  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam logic [4:0] FIRST = 5'(16 - DEPTH);
  localparam logic [4:0] LAST = 5'(15 + DEPTH);
  localparam logic [4:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [5:0] SPAN = 6'(2 * DEPTH);

  logic [WIDTH-1:0] entry_data [DEPTH];

  logic                  wr_both;
  logic                  wr_peer_both;
  logic                  wr_open;
  logic [4:0]            wr_ptr;
  logic [4:0]            wr_ptr_next;
  logic [4:0]            wr_gray;
  logic [4:0]            wr_full_gray;
  logic [ADDR_WIDTH-1:0] wr_addr;
  logic [4:0]            wr_rd_gray;
  logic [4:0]            wr_rd_ptr;
  logic [5:0]            wr_diff;
  logic [4:0]            wr_level;
  logic                  wr_push;

  logic                  rd_both;
  logic                  rd_peer_both;
  logic                  rd_open;
  logic [4:0]            rd_ptr;
  logic [4:0]            rd_ptr_next;
  logic [4:0]            rd_gray;
  logic [ADDR_WIDTH-1:0] rd_addr;
  logic [4:0]            rd_wr_gray;
  logic [4:0]            rd_wr_ptr;
  logic [5:0]            rd_diff;
  logic [4:0]            rd_level;
  logic                  rd_pop;

  logic                  both_rst_n;

  // either reset closes both sides at once. each side clears its pointers
  // while its own view of the pair is down, and opens only after the other
  // side reports that it has done the same
  assign both_rst_n = wr_rst_n & rd_rst_n;

  sync_2ff u_wr_both (
    .clk   (wr_clk),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (wr_both)
  );

  sync_2ff u_wr_peer_both (
    .clk   (wr_clk),
    .rst_n (both_rst_n),
    .d     (rd_both),
    .q     (wr_peer_both)
  );

  sync_2ff u_rd_both (
    .clk   (rd_clk),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (rd_both)
  );

  sync_2ff u_rd_peer_both (
    .clk   (rd_clk),
    .rst_n (both_rst_n),
    .d     (wr_both),
    .q     (rd_peer_both)
  );

  assign wr_open = wr_both & wr_peer_both;
  assign rd_open = rd_both & rd_peer_both;
  assign wr_in_reset = ~wr_open;
  assign rd_in_reset = ~rd_open;

  // write side
  assign wr_ptr_next = (wr_ptr == LAST) ? FIRST : wr_ptr + 5'd1;
  assign wr_push = wr_valid & wr_ready;

  // the read pointer at which the FIFO is full, DEPTH behind the write
  // pointer, is kept as a Gray code beside it, so room is one compare of
  // two registers and not a decode of the synchronized pointer
  function automatic logic [4:0] full_gray(input logic [4:0] pointer);
    logic [4:0] behind;
    behind = pointer[4] ? pointer - 5'(DEPTH) : pointer + 5'(DEPTH);
    return behind ^ (behind >> 1);
  endfunction

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= FIRST;
      wr_gray <= FIRST_GRAY;
      wr_full_gray <= full_gray(FIRST);
      wr_addr <= '0;
    end else if (!wr_both) begin
      wr_ptr <= FIRST;
      wr_gray <= FIRST_GRAY;
      wr_full_gray <= full_gray(FIRST);
      wr_addr <= '0;
    end else if (wr_push) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      wr_full_gray <= full_gray(wr_ptr_next);
      wr_addr <= (wr_addr == ADDR_WIDTH'(DEPTH - 1)) ? '0 : wr_addr + 1'b1;
    end
  end

  // storage, one clock gate per entry
  // Each entry is a register of its own: an array written from several gated clocks would be read as a
  // memory with one write port per clock, which the equivalence reader cannot map to registers.
  for (genvar i = 0; i < DEPTH; i++) begin : storage
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk     (wr_clk),
      .en      (wr_push & (wr_addr == ADDR_WIDTH'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry_data[i] = word;
  end

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (FIRST_GRAY)
  ) u_wr_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (wr_rd_gray)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      wr_rd_ptr[i] = ^(wr_rd_gray >> i);
    end
  end

  assign wr_diff = {1'b0, wr_ptr} - {1'b0, wr_rd_ptr};
  assign wr_level = wr_diff[5] ? 5'(wr_diff + SPAN) : wr_diff[4:0];
  assign wr_count = wr_open ? wr_level : 5'd0;
  assign wr_ready = wr_open & (wr_rd_gray != wr_full_gray);

  // read side
  assign rd_ptr_next = (rd_ptr == LAST) ? FIRST : rd_ptr + 5'd1;
  assign rd_pop = rd_valid & rd_ready;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= FIRST;
      rd_gray <= FIRST_GRAY;
      rd_addr <= '0;
    end else if (!rd_both) begin
      rd_ptr <= FIRST;
      rd_gray <= FIRST_GRAY;
      rd_addr <= '0;
    end else if (rd_pop) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      rd_addr <= (rd_addr == ADDR_WIDTH'(DEPTH - 1)) ? '0 : rd_addr + 1'b1;
    end
  end

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (FIRST_GRAY)
  ) u_rd_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (rd_wr_gray)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_wr_ptr[i] = ^(rd_wr_gray >> i);
    end
  end

  assign rd_diff = {1'b0, rd_wr_ptr} - {1'b0, rd_ptr};
  assign rd_level = rd_diff[5] ? 5'(rd_diff + SPAN) : rd_diff[4:0];
  assign rd_count = rd_open ? rd_level : 5'd0;
  assign rd_valid = rd_open & (rd_wr_gray != rd_gray);
  assign rd_data = entry_data[rd_addr];

endmodule
