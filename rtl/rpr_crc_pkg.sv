package rpr_crc_pkg;

  // hec: crc-16/ccitt-false, no final xor
  localparam logic [15:0] HEC_POLY = 16'h1021;
  localparam logic [15:0] HEC_INIT = 16'hFFFF;

  // fcs: crc-32/bzip2, sent inverted
  localparam logic [31:0] FCS_POLY = 32'h04C11DB7;
  localparam logic [31:0] FCS_INIT = 32'hFFFFFFFF;

  // register value after the payload and its own fcs
  localparam logic [31:0] FCS_RESIDUE = 32'hC704DD7B;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      if (next[15] ^ data[i]) begin
        next = {next[14:0], 1'b0} ^ HEC_POLY;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [63:0] word);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = crc16_byte(next, word[8*i +: 8]);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      if (next[31] ^ data[i]) begin
        next = {next[30:0], 1'b0} ^ FCS_POLY;
      end else begin
        next = {next[30:0], 1'b0};
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_word8(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = crc32_byte(next, word[8*i +: 8]);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] word, input logic [3:0] nbytes);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < nbytes) begin
        next = crc32_byte(next, word[63 - 8*i -: 8]);
      end
    end
    return next;
  endfunction

  // register advanced over nbytes zero bytes (0..8), for constants
  function automatic logic [31:0] crc32_zero_bytes(input logic [31:0] crc, input int nbytes);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < nbytes; i++) begin
      next = crc32_byte(next, 8'h00);
    end
    return next;
  endfunction

  // hec change caused by a change of byte 0 (ttl), the other 15 bytes unchanged
  function automatic logic [15:0] hec_ttl_delta(input logic [7:0] ttl_old, input logic [7:0] ttl_new);
    logic [15:0] delta;
    delta = crc16_word(16'h0000, {ttl_old ^ ttl_new, 56'h0});
    delta = crc16_word(delta, 64'h0);
    return delta;
  endfunction

endpackage
