module sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_rst_n,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic        bist_fail,
  input  logic        test_en
);

  logic [63:0] macro_dout;
  logic        read_issued;
  logic        dout_clk;
  logic        cmp_issue;
  logic        cmp_read;
  logic        expect_issue;
  logic        expect_read;
  logic        mismatch;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // A read of either port opens the read register's clock in the next cycle, when the macro's data
  // arrives, so the register keeps no logic before its D pin and holds its word between reads.
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= bist_en ? (bist_men && bist_ren) : (men && ren);
    end
  end

  clock_gate u_dout_gate (
    .clk     (clk),
    .en      (read_issued),
    .test_en (test_en),
    .gclk    (dout_clk)
  );

  // read register at the macro pins
  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

  // expected value follows the read into the read register
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      cmp_issue <= 1'b0;
      cmp_read <= 1'b0;
      expect_issue <= 1'b0;
      expect_read <= 1'b0;
    end else begin
      cmp_issue <= bist_cmp;
      cmp_read <= cmp_issue;
      expect_issue <= bist_expect;
      expect_read <= expect_issue;
    end
  end

  assign mismatch = |(dout ^ {64{expect_read}});

  // sticky fail
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (cmp_read && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
