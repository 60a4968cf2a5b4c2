// The kit's SRAM under its own name, with one cell stuck at 1 in the macro whose instance path holds
// every slash-separated part of +stuck_macro, at +stuck_address and +stuck_bit. Writes to the cell from
// either port keep the bit at 1.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  bit         stuck;
  logic [8:0] stuck_address;
  int         stuck_bit;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string wanted;
    string path;
    int from;
    path = $sformatf("%m");
    stuck = 0;
    if (!$value$plusargs("stuck_address=%d", stuck_address)) begin
      stuck_address = 9'h1A5;
    end
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
      stuck_bit = 42;
    end
    if ($value$plusargs("stuck_macro=%s", wanted)) begin
      stuck = 1;
      from = 0;
      for (int i = 0; i <= wanted.len(); i++) begin
        if (i == wanted.len() || wanted[i] == "/") begin
          stuck &= contains(path, wanted.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    if (stuck) begin
      $display("stuck cell: %s address 0x%h bit %0d at 1", path, stuck_address, stuck_bit);
    end
  end

  wire [63:0] stuck_mask = stuck ? 64'(1) << stuck_bit : '0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       ((A_ADDR == stuck_address) ? (A_DIN | stuck_mask) : A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  ((A_BIST_ADDR == stuck_address) ? (A_BIST_DIN | stuck_mask) : A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
