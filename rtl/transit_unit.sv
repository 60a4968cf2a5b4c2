module transit_unit
  import rpr_crc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // stream from the receive unit
  input  logic [63:0] rx_data,
  input  logic        rx_sof,
  input  logic        rx_eof,
  input  logic [2:0]  rx_size,
  input  logic        rx_err,
  input  logic        rx_valid,
  input  logic        rx_hec_word,
  input  logic        rx_frame_ok,
  input  logic        rx_da_match,
  input  logic        rx_sa_match,
  input  logic        rx_fcs_bad,

  // transit output
  output logic [63:0] trs_out_data,
  output logic        trs_out_sof,
  output logic        trs_out_eof,
  output logic [2:0]  trs_out_size,
  output logic        trs_out_err,
  output logic        trs_out_valid,

  // events
  output logic        evt_ttl_expired,
  output logic        evt_strip
);

  logic [7:0]  ttl;
  logic [7:0]  ttl_next;
  logic        ttl_expired;
  logic        strip;
  logic        pass;
  logic        pass_q;
  logic [7:1]  ttl_change;
  logic [63:0] data_out;

  // strip or pass, decided on the start word
  always_comb begin
    ttl = rx_data[63:56];
    ttl_next = ttl - 8'd1;
    ttl_expired = ttl[7:1] == 7'd0;
    strip = rx_da_match || rx_sa_match;
    pass = rx_frame_ok && !strip && !ttl_expired;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
    end else if (rx_valid && rx_sof) begin
      pass_q <= pass;
    end
  end

  // ttl bits changed by the decrement, for the hec of word 2 (bit 0 always changes)
  always_ff @(posedge core_clk) begin
    if (rx_valid && rx_sof) begin
      ttl_change <= ttl[7:1] ^ ttl_next[7:1];
    end
  end

  always_comb begin
    data_out = rx_data;
    if (rx_sof) begin
      data_out[63:56] = ttl_next;
    end
    if (rx_hec_word) begin
      data_out[63:48] = rx_data[63:48] ^ hec_ttl_delta({ttl_change, 1'b1}, 8'h00);
    end
  end

  // output register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      trs_out_valid <= 1'b0;
      evt_ttl_expired <= 1'b0;
      evt_strip <= 1'b0;
    end else begin
      trs_out_valid <= rx_valid && (rx_sof ? pass : pass_q);
      evt_ttl_expired <= rx_valid && rx_sof && rx_frame_ok && !strip && ttl_expired;
      evt_strip <= rx_valid && rx_sof && rx_frame_ok && strip;
    end
  end

  // the fcs stomp marks the end word, since fcs bytes may already have left in the word before
  always_ff @(posedge core_clk) begin
    if (rx_valid) begin
      trs_out_data <= data_out;
      trs_out_sof <= rx_sof;
      trs_out_eof <= rx_eof;
      trs_out_size <= rx_size;
      trs_out_err <= rx_eof && (rx_err || rx_fcs_bad);
    end
  end

endmodule
