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

  // one column per input bit of the linear map from (register, word) to the next register, so the
  // parallel forms below are a flat xor per output bit instead of a chain of byte steps
  function automatic logic [15:0][15:0] crc16_state_matrix();
    logic [15:0][15:0] matrix;
    logic [15:0] column;
    for (int k = 0; k < 16; k++) begin
      column = crc16_word(16'h0001 << k, 64'h0);
      for (int j = 0; j < 16; j++) begin
        matrix[j][k] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0][127:0] crc16_data_matrix();
    logic [15:0][127:0] matrix;
    logic [127:0] word;
    logic [15:0] column;
    for (int k = 0; k < 128; k++) begin
      word = 128'h1 << k;
      column = crc16_word(crc16_word(16'h0000, word[127:64]), word[63:0]);
      for (int j = 0; j < 16; j++) begin
        matrix[j][k] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0][31:0] crc32_state_matrix();
    logic [31:0][31:0] matrix;
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = crc32_word8(32'h1 << k, 64'h0);
      for (int j = 0; j < 32; j++) begin
        matrix[j][k] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0][63:0] crc32_data_matrix();
    logic [31:0][63:0] matrix;
    logic [31:0] column;
    for (int k = 0; k < 64; k++) begin
      column = crc32_word8(32'h0, 64'h1 << k);
      for (int j = 0; j < 32; j++) begin
        matrix[j][k] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [15:0][15:0] HEC_STATE_MATRIX = crc16_state_matrix();
  localparam logic [15:0][127:0] HEC_DATA_MATRIX = crc16_data_matrix();
  localparam logic [31:0][31:0] FCS_STATE_MATRIX = crc32_state_matrix();
  localparam logic [31:0][63:0] FCS_DATA_MATRIX = crc32_data_matrix();
  localparam logic [15:0] HEC_HEADER_START = crc16_word(crc16_word(HEC_INIT, 64'h0), 64'h0);

  // crc16_word in parallel form
  function automatic logic [15:0] crc16_word_flat(input logic [15:0] crc, input logic [63:0] word);
    logic [15:0] next;
    for (int j = 0; j < 16; j++) begin
      next[j] = ^(crc & HEC_STATE_MATRIX[j]) ^ ^(word & HEC_DATA_MATRIX[j][63:0]);
    end
    return next;
  endfunction

  // hec of a whole header (bytes 0..15) in parallel form
  function automatic logic [15:0] crc16_header_flat(input logic [63:0] word0, input logic [63:0] word1);
    logic [15:0] next;
    for (int j = 0; j < 16; j++) begin
      next[j] = HEC_HEADER_START[j] ^ ^({word0, word1} & HEC_DATA_MATRIX[j]);
    end
    return next;
  endfunction

  // crc32_word8 in parallel form
  function automatic logic [31:0] crc32_word8_flat(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] next;
    for (int j = 0; j < 32; j++) begin
      next[j] = ^(crc & FCS_STATE_MATRIX[j]) ^ ^(word & FCS_DATA_MATRIX[j]);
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
