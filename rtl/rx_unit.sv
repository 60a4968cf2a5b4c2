module rx_unit
  import rpr_crc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // receive fifo
  input  logic [63:0] rxf_data,
  input  logic        rxf_sof,
  input  logic        rxf_eof,
  input  logic [2:0]  rxf_size,
  input  logic        rxf_err,
  input  logic        rxf_valid,
  output logic        rxf_ready,
  input  logic [4:0]  rxf_count,
  input  logic        rxf_reset,

  // drop copy
  output logic [63:0] dropq_data,
  output logic        dropq_sof,
  output logic        dropq_eof,
  output logic [2:0]  dropq_size,
  output logic        dropq_err,
  output logic        dropq_valid,
  input  logic        dropq_ready,

  input  logic [47:0] cfg_mac,
  input  logic        prot_span_fail,

  // stream to the transit unit
  output logic [63:0] rx_data,
  output logic        rx_sof,
  output logic        rx_eof,
  output logic [2:0]  rx_size,
  output logic        rx_err,
  output logic        rx_valid,
  output logic        rx_hec_word,
  output logic        rx_frame_ok,
  output logic        rx_da_match,
  output logic        rx_sa_match,
  output logic        rx_fcs_bad,

  // events
  output logic        evt_rx_frame,
  output logic        evt_hec_error,
  output logic        evt_fcs_error,
  output logic        evt_stomped,
  output logic        evt_cut
);

  localparam int DROP_DEPTH = 4;
  localparam logic [7:0] LAST_WORD = 8'd201;

  // a start that stays below three words for about four word times at line rate has lost its line,
  // so it is popped anyway and discarded as a runt
  localparam logic [5:0] START_WAIT = 6'd48;

  // initial value advanced over the six payload bytes of word 2, whose hec bytes are fed as zero
  localparam logic [31:0] FCS_HEAD = crc32_zero_bytes(FCS_INIT, 6);

  // expected register per end-word size, the missing bytes fed as zero
  localparam logic [31:0] RESIDUE_SIZE1 = crc32_zero_bytes(FCS_RESIDUE, 7);
  localparam logic [31:0] RESIDUE_SIZE2 = crc32_zero_bytes(FCS_RESIDUE, 6);
  localparam logic [31:0] RESIDUE_SIZE3 = crc32_zero_bytes(FCS_RESIDUE, 5);
  localparam logic [31:0] RESIDUE_SIZE4 = crc32_zero_bytes(FCS_RESIDUE, 4);
  localparam logic [31:0] RESIDUE_SIZE5 = crc32_zero_bytes(FCS_RESIDUE, 3);
  localparam logic [31:0] RESIDUE_SIZE6 = crc32_zero_bytes(FCS_RESIDUE, 2);
  localparam logic [31:0] RESIDUE_SIZE7 = crc32_zero_bytes(FCS_RESIDUE, 1);

  typedef enum logic [1:0] {
    IDLE,
    HEADER1,
    HEADER2,
    BODY
  } state_t;

  typedef struct packed {
    logic        err;
    logic [2:0]  size;
    logic        eof;
    logic        sof;
    logic [63:0] data;
  } word_t;

  state_t      state;
  state_t      state_next;
  logic [7:0]  word_count;
  logic [5:0]  start_wait;
  logic        close_pending;
  logic        fail_q;
  logic        running;

  logic        pop;
  logic        enter;
  logic        close_now;
  logic        oversize;
  logic [1:0]  pop_index;
  logic [1:0]  in_flight;
  logic [2:0]  drop_count;
  logic [2:0]  drop_reserved;
  logic        room_frame;
  logic        room_word;

  // pipeline stages
  logic        s1_valid;
  word_t       s1_word;
  logic        s1_cut;
  logic [1:0]  s1_index;
  logic [7:0]  s1_fcs_keep;
  logic        s2_valid;
  word_t       s2_word;
  logic        s2_cut;
  logic [1:0]  s2_index;
  logic [31:0] s2_fcs_term;
  logic        s3_valid;
  word_t       s3_word;
  logic        s3_cut;
  logic [1:0]  s3_index;

  // header and fcs state
  logic [15:0] hec_crc;
  logic        da_match;
  logic        da_group;
  logic        sa_match;
  logic [31:0] fcs_crc;
  logic [7:0]  fcs_keep;
  logic [63:0] fcs_mask;
  logic [63:0] fcs_input;
  logic [31:0] fcs_expect;

  // decision
  logic        runt;
  logic        hec_ok;
  logic        frame_ok;
  logic        copy;
  logic        frame_ok_q;
  logic        copy_q;
  logic        end_checked;
  logic        fcs_bad;

  // drop buffer
  logic [69:0] drop_word [DROP_DEPTH];
  logic        drop_full [DROP_DEPTH];
  logic        drop_push;
  logic        drop_pop;
  word_t       drop_in;
  logic [2:0]  drop_slot;

  // room in the drop buffer for every word in flight, since the pipeline never stalls
  always_comb begin
    in_flight = 2'(s1_valid) + 2'(s2_valid) + 2'(s3_valid);
    drop_count = 3'd0;
    for (int i = 0; i < DROP_DEPTH; i++) begin
      drop_count = drop_count + 3'(drop_full[i]);
    end
    drop_reserved = drop_count + 3'(in_flight);
    room_frame = drop_reserved <= 3'(DROP_DEPTH - 3);
    room_word = drop_reserved <= 3'(DROP_DEPTH - 1);
  end

  // pop control, closed until the first edge after reset
  always_comb begin
    pop = 1'b0;
    enter = 1'b0;
    close_now = 1'b0;
    oversize = 1'b0;
    pop_index = 2'd0;
    state_next = state;
    case (state)
      IDLE: begin
        if (rxf_valid && !rxf_reset && running) begin
          if (!rxf_sof) begin
            pop = 1'b1;
          end else if (room_frame && (rxf_eof || rxf_count >= 5'd3 || start_wait == START_WAIT)) begin
            pop = 1'b1;
            enter = 1'b1;
            if (!rxf_eof) begin
              state_next = HEADER1;
            end
          end
        end
      end

      HEADER1, HEADER2: begin
        pop_index = (state == HEADER1) ? 2'd1 : 2'd2;
        if (rxf_valid && !rxf_sof && !rxf_reset) begin
          pop = 1'b1;
          enter = 1'b1;
          if (rxf_eof) begin
            state_next = IDLE;
          end else if (state == HEADER1) begin
            state_next = HEADER2;
          end else begin
            state_next = BODY;
          end
        end else begin
          state_next = IDLE;
        end
      end

      default: begin
        pop_index = 2'd3;
        if (room_word) begin
          if (close_pending || (rxf_valid && rxf_sof)) begin
            close_now = 1'b1;
            enter = 1'b1;
            state_next = IDLE;
          end else if (rxf_valid && !rxf_reset) begin
            pop = 1'b1;
            enter = 1'b1;
            if (rxf_eof) begin
              state_next = IDLE;
            end else if (word_count == LAST_WORD) begin
              oversize = 1'b1;
              state_next = IDLE;
            end
          end
        end
      end
    endcase
  end

  assign rxf_ready = pop;

  // frame front end
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word_count <= 8'd0;
      start_wait <= 6'd0;
      close_pending <= 1'b0;
      fail_q <= 1'b0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      state <= state_next;
      fail_q <= prot_span_fail;

      if (pop) begin
        word_count <= (state == IDLE) ? 8'd1 : word_count + 8'd1;
      end

      if (state == IDLE && rxf_valid && rxf_sof && !pop) begin
        if (start_wait != START_WAIT) begin
          start_wait <= start_wait + 6'd1;
        end
      end else begin
        start_wait <= 6'd0;
      end

      // a close request is kept until the header has been popped
      if (state_next == IDLE) begin
        close_pending <= 1'b0;
      end else if (state != IDLE && ((prot_span_fail && !fail_q) || rxf_reset)) begin
        close_pending <= 1'b1;
      end
    end
  end

  // pipeline valid bits
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= enter;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // pipeline data
  always_ff @(posedge core_clk) begin
    if (enter) begin
      if (close_now) begin
        s1_word.data <= 64'h0;
        s1_word.sof <= 1'b0;
      end else begin
        s1_word.data <= rxf_data;
        s1_word.sof <= rxf_sof;
      end
      s1_word.eof <= rxf_eof || close_now || oversize;
      s1_word.size <= (close_now || oversize) ? 3'd0 : rxf_size;
      s1_word.err <= (rxf_eof && rxf_err) || close_now || oversize;
      s1_cut <= close_now || oversize;
      s1_index <= pop_index;
      s1_fcs_keep <= fcs_keep;
    end

    if (s1_valid) begin
      s2_word <= s1_word;
      s2_cut <= s1_cut;
      s2_index <= s1_index;
      s2_fcs_term <= crc32_word8_flat(32'h0, fcs_input);
    end

    if (s2_valid) begin
      s3_word <= s2_word;
      s3_cut <= s2_cut;
      s3_index <= s2_index;
    end
  end

  // header check, first stage
  always_ff @(posedge core_clk) begin
    if (s1_valid && s1_index == 2'd0) begin
      hec_crc <= crc16_word_flat(HEC_INIT, s1_word.data);
      da_match <= s1_word.data[47:0] == cfg_mac;
      da_group <= s1_word.data[40];
    end else if (s1_valid && s1_index == 2'd1) begin
      hec_crc <= crc16_word_flat(hec_crc, s1_word.data);
      sa_match <= s1_word.data[63:16] == cfg_mac;
    end
  end

  // fcs bytes of a word: the hec bytes of word 2 and the bytes past the end are fed as zero
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fcs_keep[7 - i] = !(pop_index == 2'd2 && i < 2) && !(rxf_eof && rxf_size != 3'd0 && 3'(i) >= rxf_size);
    end
    for (int i = 0; i < 8; i++) begin
      fcs_mask[8*i +: 8] = {8{s1_fcs_keep[i]}};
    end
    fcs_input = s1_word.data & fcs_mask;
  end

  // fcs register, second stage
  always_ff @(posedge core_clk) begin
    if (s2_valid && s2_index == 2'd2) begin
      fcs_crc <= FCS_HEAD ^ s2_fcs_term;
    end else if (s2_valid && s2_index == 2'd3) begin
      fcs_crc <= crc32_word8_flat(fcs_crc, 64'h0) ^ s2_fcs_term;
    end
  end

  always_comb begin
    case (s3_word.size)
      3'd1: fcs_expect = RESIDUE_SIZE1;
      3'd2: fcs_expect = RESIDUE_SIZE2;
      3'd3: fcs_expect = RESIDUE_SIZE3;
      3'd4: fcs_expect = RESIDUE_SIZE4;
      3'd5: fcs_expect = RESIDUE_SIZE5;
      3'd6: fcs_expect = RESIDUE_SIZE6;
      3'd7: fcs_expect = RESIDUE_SIZE7;
      default: fcs_expect = FCS_RESIDUE;
    endcase
  end

  // decision on the start word, third stage: word 1 is in s2 and word 2 in s1
  always_comb begin
    runt = !(s1_valid && s1_index == 2'd2) || (s1_word.eof && s1_word.size != 3'd0);
    hec_ok = hec_crc == s1_word.data[63:48];
    frame_ok = !runt && hec_ok;
    copy = frame_ok && (da_match || da_group) && !sa_match;
    fcs_bad = fcs_crc != fcs_expect;
    end_checked = s3_valid && s3_word.eof && !s3_word.sof && frame_ok_q;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok_q <= 1'b0;
      copy_q <= 1'b0;
    end else if (s3_valid && s3_word.sof) begin
      frame_ok_q <= frame_ok;
      copy_q <= copy;
    end
  end

  assign rx_data = s3_word.data;
  assign rx_sof = s3_word.sof;
  assign rx_eof = s3_word.eof;
  assign rx_size = s3_word.size;
  assign rx_err = s3_word.err;
  assign rx_valid = s3_valid;
  assign rx_hec_word = s3_index == 2'd2;
  assign rx_frame_ok = frame_ok;
  assign rx_da_match = da_match;
  assign rx_sa_match = sa_match;
  assign rx_fcs_bad = fcs_bad;

  // events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_rx_frame <= 1'b0;
      evt_hec_error <= 1'b0;
      evt_fcs_error <= 1'b0;
      evt_stomped <= 1'b0;
      evt_cut <= 1'b0;
    end else begin
      evt_rx_frame <= s3_valid && s3_word.sof;
      evt_hec_error <= s3_valid && s3_word.sof && !runt && !hec_ok;
      evt_cut <= (s3_valid && s3_word.sof && runt) || (end_checked && s3_cut);
      evt_stomped <= end_checked && !s3_cut && s3_word.err;
      evt_fcs_error <= end_checked && !s3_word.err && fcs_bad;
    end
  end

  // drop buffer: entry 0 drives the port, entries shift down on a transfer
  always_comb begin
    drop_push = s3_valid && (s3_word.sof ? copy : copy_q);
    drop_pop = drop_full[0] && dropq_ready;
    drop_in = s3_word;
    drop_in.err = s3_word.eof && (s3_word.err || fcs_bad);
    drop_slot = drop_count - 3'(drop_pop);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DROP_DEPTH; i++) begin
        drop_full[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DROP_DEPTH; i++) begin
        if (drop_push && drop_slot == 3'(i)) begin
          drop_full[i] <= 1'b1;
        end else if (drop_pop) begin
          drop_full[i] <= (i < DROP_DEPTH - 1) ? drop_full[(i + 1) % DROP_DEPTH] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DROP_DEPTH; i++) begin
      if (drop_push && drop_slot == 3'(i)) begin
        drop_word[i] <= drop_in;
      end else if (drop_pop && i < DROP_DEPTH - 1) begin
        drop_word[i] <= drop_word[(i + 1) % DROP_DEPTH];
      end
    end
  end

  assign {dropq_err, dropq_size, dropq_eof, dropq_sof, dropq_data} = drop_word[0];
  assign dropq_valid = drop_full[0];

endmodule
