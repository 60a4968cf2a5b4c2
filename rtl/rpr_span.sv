module rpr_span #(
  parameter int DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  // receive FIFO
  input  logic [63:0] rxf_data,
  input  logic        rxf_sof,
  input  logic        rxf_eof,
  input  logic [2:0]  rxf_size,
  input  logic        rxf_err,
  input  logic        rxf_valid,
  output logic        rxf_ready,
  input  logic [4:0]  rxf_count,
  input  logic        rxf_reset,
  // transmit FIFO
  output logic [63:0] txf_data,
  output logic        txf_sof,
  output logic        txf_eof,
  output logic [2:0]  txf_size,
  output logic        txf_err,
  output logic        txf_valid,
  input  logic        txf_ready,
  input  logic [4:0]  txf_count,
  input  logic        txf_reset,
  // transit stream
  output logic [63:0] trs_out_data,
  output logic        trs_out_sof,
  output logic        trs_out_eof,
  output logic [2:0]  trs_out_size,
  output logic        trs_out_err,
  output logic        trs_out_valid,
  input  logic [63:0] trs_in_data,
  input  logic        trs_in_sof,
  input  logic        trs_in_eof,
  input  logic [2:0]  trs_in_size,
  input  logic        trs_in_err,
  input  logic        trs_in_valid,
  // wrap stream
  output logic [63:0] wrp_out_data,
  output logic        wrp_out_sof,
  output logic        wrp_out_eof,
  output logic [2:0]  wrp_out_size,
  output logic        wrp_out_err,
  output logic        wrp_out_valid,
  input  logic        wrp_out_ready,
  input  logic [63:0] wrp_in_data,
  input  logic        wrp_in_sof,
  input  logic        wrp_in_eof,
  input  logic [2:0]  wrp_in_size,
  input  logic        wrp_in_err,
  input  logic        wrp_in_valid,
  output logic        wrp_in_ready,
  // add queue
  input  logic [63:0] addq_data,
  input  logic        addq_sof,
  input  logic        addq_eof,
  input  logic [2:0]  addq_size,
  input  logic        addq_err,
  input  logic        addq_valid,
  output logic        addq_ready,
  // drop copy
  output logic [63:0] dropq_data,
  output logic        dropq_sof,
  output logic        dropq_eof,
  output logic [2:0]  dropq_size,
  output logic        dropq_err,
  output logic        dropq_valid,
  input  logic        dropq_ready,
  // configuration
  input  logic [47:0] cfg_mac,
  input  logic [7:0]  cfg_stq_threshold,
  // protection
  input  logic        prot_span_fail,
  input  logic [1:0]  prot_wrap_req,
  input  logic        prot_wrap_hold,
  output logic [1:0]  prot_wrap_state,
  // events
  output logic        evt_rx_frame,
  output logic        evt_hec_error,
  output logic        evt_fcs_error,
  output logic        evt_stomped,
  output logic        evt_cut,
  output logic        evt_ttl_expired,
  output logic        evt_strip,
  output logic        evt_tx_frame,
  output logic        evt_ptq_full,
  output logic        evt_stq_full,
  output logic        evt_drop_ineligible,
  output logic        evt_drop_isolated,
  output logic        evt_drop_cut,
  // BIST bus
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Both resets are released again by flops inside the partition, so the
  // release reaches the partition's own reset tree from a register beside it
  // and not across the die. The release comes two cycles after the pin's.
  logic span_rst_n;
  logic span_bist_rst_n;

  reset_sync u_rst_span (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (span_rst_n)
  );

  reset_sync u_rst_bist (
    .clk       (core_clk),
    .rst_in_n  (bist_rst_n),
    .test_mode (test_mode),
    .rst_out_n (span_bist_rst_n)
  );

  // receive and transit
  logic [63:0] rx_data;
  logic        rx_sof;
  logic        rx_eof;
  logic [2:0]  rx_size;
  logic        rx_err;
  logic        rx_valid;
  logic        rx_hec_word;
  logic        rx_frame_ok;
  logic        rx_da_match;
  logic        rx_sa_match;
  logic        rx_fcs_bad;

  rx_unit u_rx (
    .core_clk       (core_clk),
    .rst_n          (span_rst_n),
    .rxf_data       (rxf_data),
    .rxf_sof        (rxf_sof),
    .rxf_eof        (rxf_eof),
    .rxf_size       (rxf_size),
    .rxf_err        (rxf_err),
    .rxf_valid      (rxf_valid),
    .rxf_ready      (rxf_ready),
    .rxf_count      (rxf_count),
    .rxf_reset      (rxf_reset),
    .dropq_data     (dropq_data),
    .dropq_sof      (dropq_sof),
    .dropq_eof      (dropq_eof),
    .dropq_size     (dropq_size),
    .dropq_err      (dropq_err),
    .dropq_valid    (dropq_valid),
    .dropq_ready    (dropq_ready),
    .cfg_mac        (cfg_mac),
    .prot_span_fail (prot_span_fail),
    .rx_data        (rx_data),
    .rx_sof         (rx_sof),
    .rx_eof         (rx_eof),
    .rx_size        (rx_size),
    .rx_err         (rx_err),
    .rx_valid       (rx_valid),
    .rx_hec_word    (rx_hec_word),
    .rx_frame_ok    (rx_frame_ok),
    .rx_da_match    (rx_da_match),
    .rx_sa_match    (rx_sa_match),
    .rx_fcs_bad     (rx_fcs_bad),
    .evt_rx_frame   (evt_rx_frame),
    .evt_hec_error  (evt_hec_error),
    .evt_fcs_error  (evt_fcs_error),
    .evt_stomped    (evt_stomped),
    .evt_cut        (evt_cut)
  );

  transit_unit u_transit (
    .core_clk        (core_clk),
    .rst_n           (span_rst_n),
    .rx_data         (rx_data),
    .rx_sof          (rx_sof),
    .rx_eof          (rx_eof),
    .rx_size         (rx_size),
    .rx_err          (rx_err),
    .rx_valid        (rx_valid),
    .rx_hec_word     (rx_hec_word),
    .rx_frame_ok     (rx_frame_ok),
    .rx_da_match     (rx_da_match),
    .rx_sa_match     (rx_sa_match),
    .rx_fcs_bad      (rx_fcs_bad),
    .trs_out_data    (trs_out_data),
    .trs_out_sof     (trs_out_sof),
    .trs_out_eof     (trs_out_eof),
    .trs_out_size    (trs_out_size),
    .trs_out_err     (trs_out_err),
    .trs_out_valid   (trs_out_valid),
    .evt_ttl_expired (evt_ttl_expired),
    .evt_strip       (evt_strip)
  );

  // transit input register
  logic [63:0] transit_data;
  logic        transit_sof;
  logic        transit_eof;
  logic [2:0]  transit_size;
  logic        transit_err;
  logic        transit_valid;

  always_ff @(posedge core_clk or negedge span_rst_n) begin
    if (!span_rst_n) begin
      transit_valid <= 1'b0;
    end else begin
      transit_valid <= trs_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (trs_in_valid) begin
      transit_data <= trs_in_data;
      transit_sof <= trs_in_sof;
      transit_eof <= trs_in_eof;
      transit_size <= trs_in_size;
      transit_err <= trs_in_err;
    end
  end

  // configuration register
  logic [7:0] stq_threshold;

  always_ff @(posedge core_clk or negedge span_rst_n) begin
    if (!span_rst_n) begin
      stq_threshold <= 8'h20;
    end else begin
      stq_threshold <= cfg_stq_threshold;
    end
  end

  // BIST bus register, on the chip reset because BIST runs while rst_n is held
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_expect_q;
  logic       bist_cmp_q;
  logic       bist_clear_q;
  logic       bist_load;

  // The stage also loads while its own enable or clear is still set, so that
  // their fall reaches the macros and none is left in BIST mode.
  assign bist_load = bist_en | bist_clear | bist_en_q | bist_clear_q;

  always_ff @(posedge core_clk or negedge span_bist_rst_n) begin
    if (!span_bist_rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= 9'd0;
      bist_data_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else if (bist_load) begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_expect_q <= bist_expect;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  // queues
  logic        ptq_write;
  logic        stq_write;
  logic [63:0] ptq_data;
  logic        ptq_sof;
  logic        ptq_eof;
  logic [2:0]  ptq_size;
  logic        ptq_err;
  logic        ptq_valid;
  logic        ptq_ready;
  logic        ptq_empty;
  logic [63:0] stq_data;
  logic        stq_sof;
  logic        stq_eof;
  logic [2:0]  stq_size;
  logic        stq_err;
  logic        stq_valid;
  logic        stq_ready;
  logic        stq_over;

  primary_queue u_ptq (
    .core_clk    (core_clk),
    .rst_n       (span_rst_n),
    .scan_en     (scan_en),
    .wr_data     (transit_data),
    .wr_sof      (transit_sof),
    .wr_eof      (transit_eof),
    .wr_size     (transit_size),
    .wr_err      (transit_err),
    .wr_valid    (ptq_write),
    .rd_data     (ptq_data),
    .rd_sof      (ptq_sof),
    .rd_eof      (ptq_eof),
    .rd_size     (ptq_size),
    .rd_err      (ptq_err),
    .rd_valid    (ptq_valid),
    .rd_ready    (ptq_ready),
    .empty       (ptq_empty),
    .evt_full    (evt_ptq_full),
    .bist_rst_n  (span_bist_rst_n),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_expect (bist_expect_q),
    .bist_cmp    (bist_cmp_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[0])
  );

  secondary_queue u_stq (
    .core_clk    (core_clk),
    .rst_n       (span_rst_n),
    .scan_en     (scan_en),
    .wr_data     (transit_data),
    .wr_sof      (transit_sof),
    .wr_eof      (transit_eof),
    .wr_size     (transit_size),
    .wr_err      (transit_err),
    .wr_valid    (stq_write),
    .rd_data     (stq_data),
    .rd_sof      (stq_sof),
    .rd_eof      (stq_eof),
    .rd_size     (stq_size),
    .rd_err      (stq_err),
    .rd_valid    (stq_valid),
    .rd_ready    (stq_ready),
    .threshold   (stq_threshold),
    .over        (stq_over),
    .evt_full    (evt_stq_full),
    .bist_rst_n  (span_bist_rst_n),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_expect (bist_expect_q),
    .bist_cmp    (bist_cmp_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[3:1])
  );

  // egress
  egress_select #(
    .DEPTH (DEPTH)
  ) u_egress (
    .core_clk            (core_clk),
    .rst_n               (span_rst_n),
    .trs_data            (transit_data),
    .trs_sof             (transit_sof),
    .trs_eof             (transit_eof),
    .trs_size            (transit_size),
    .trs_err             (transit_err),
    .trs_valid           (transit_valid),
    .ptq_write           (ptq_write),
    .stq_write           (stq_write),
    .ptq_data            (ptq_data),
    .ptq_sof             (ptq_sof),
    .ptq_eof             (ptq_eof),
    .ptq_size            (ptq_size),
    .ptq_err             (ptq_err),
    .ptq_valid           (ptq_valid),
    .ptq_ready           (ptq_ready),
    .ptq_empty           (ptq_empty),
    .stq_data            (stq_data),
    .stq_sof             (stq_sof),
    .stq_eof             (stq_eof),
    .stq_size            (stq_size),
    .stq_err             (stq_err),
    .stq_valid           (stq_valid),
    .stq_ready           (stq_ready),
    .stq_over            (stq_over),
    .addq_data           (addq_data),
    .addq_sof            (addq_sof),
    .addq_eof            (addq_eof),
    .addq_size           (addq_size),
    .addq_err            (addq_err),
    .addq_valid          (addq_valid),
    .addq_ready          (addq_ready),
    .txf_data            (txf_data),
    .txf_sof             (txf_sof),
    .txf_eof             (txf_eof),
    .txf_size            (txf_size),
    .txf_err             (txf_err),
    .txf_valid           (txf_valid),
    .txf_ready           (txf_ready),
    .txf_count           (txf_count),
    .txf_reset           (txf_reset),
    .wrp_out_data        (wrp_out_data),
    .wrp_out_sof         (wrp_out_sof),
    .wrp_out_eof         (wrp_out_eof),
    .wrp_out_size        (wrp_out_size),
    .wrp_out_err         (wrp_out_err),
    .wrp_out_valid       (wrp_out_valid),
    .wrp_out_ready       (wrp_out_ready),
    .wrp_in_data         (wrp_in_data),
    .wrp_in_sof          (wrp_in_sof),
    .wrp_in_eof          (wrp_in_eof),
    .wrp_in_size         (wrp_in_size),
    .wrp_in_err          (wrp_in_err),
    .wrp_in_valid        (wrp_in_valid),
    .wrp_in_ready        (wrp_in_ready),
    .prot_wrap_req       (prot_wrap_req),
    .prot_wrap_hold      (prot_wrap_hold),
    .prot_wrap_state     (prot_wrap_state),
    .evt_tx_frame        (evt_tx_frame),
    .evt_drop_ineligible (evt_drop_ineligible),
    .evt_drop_isolated   (evt_drop_isolated),
    .evt_drop_cut        (evt_drop_cut)
  );

endmodule
