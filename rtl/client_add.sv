module client_add
  import rpr_crc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        host_rst_n,
  input  logic [63:0] addf_data,
  input  logic        addf_sof,
  input  logic        addf_eof,
  input  logic [2:0]  addf_size,
  input  logic        addf_err,
  input  logic        addf_valid,
  output logic        addf_ready,
  input  logic        addf_reset,
  output logic        queue_valid,
  output logic        queue_half,
  output logic [63:0] queue_data,
  output logic        queue_sof,
  output logic        queue_eof,
  output logic [15:0] queue_descriptor,
  input  logic [47:0] cfg_mac,
  input  logic [8:0]  steer_addr,
  input  logic [63:0] steer_wdata,
  input  logic        steer_write,
  input  logic        steer_read,
  output logic        steer_busy,
  output logic [63:0] steer_rdata,
  output logic        steer_rdata_valid,
  output logic        evt_add_frames,
  output logic [1:0]  evt_added,
  output logic        evt_add_miss,
  output logic        evt_add_abandoned,
  output logic        frame_done,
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
  input  logic        scan_en
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOOKUP = 3'd1;
  localparam logic [2:0] STATE_HEADER0 = 3'd2;
  localparam logic [2:0] STATE_HEADER1 = 3'd3;
  localparam logic [2:0] STATE_STREAM = 3'd4;
  localparam logic [2:0] STATE_FLUSH = 3'd5;

  localparam logic [10:0] CLIENT_MAX_BYTES = 11'd1605;
  localparam logic [10:0] CLIENT_MIN_BYTES = 11'd13;
  localparam logic [10:0] HEADER_GROWTH = 11'd11;
  localparam int PROBES = 16;

  logic [2:0]  state;
  logic [2:0]  state_next;

  // input register
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_sof;
  logic        in_eof;
  logic [2:0]  in_size;
  logic        in_err;
  logic [3:0]  in_bytes;
  logic        take;

  // frame being built
  logic [1:0]  frame_class;
  logic        frame_we;
  logic [47:0] frame_da;
  logic [7:0]  frame_byte7;
  logic [10:0] byte_count;
  logic [10:0] count_next;
  logic [23:0] carry;
  logic        first_data;
  logic        ringlet;
  logic [6:0]  hops;
  logic [15:0] hec;
  logic [63:0] header_word0;
  logic [63:0] header_word1;

  // steps of the current cycle
  logic        write;
  logic [63:0] write_data;
  logic        write_sof;
  logic        write_eof;
  logic        abandoned;
  logic        missed;
  logic        written;
  logic        start;
  logic        done_delay;

  // lookup
  logic [8:0]  hash;
  logic [8:0]  probe_addr;
  logic [4:0]  probes_issued;
  logic [3:0]  probes_seen;
  logic [1:0]  probe_tag;
  logic        probe_go;
  logic        result_valid;
  logic        entry_match;
  logic        entry_reachable;
  logic        use_ringlet0;
  logic        lookup_hit;
  logic        lookup_miss;

  // host access
  logic        host_cmd;
  logic        host_write;
  logic [1:0]  host_tag;
  logic        host_request;

  // sram port
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [8:0]  ram_addr;
  logic [63:0] ram_dout;

  // bist bus register
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_expect_q;
  logic        bist_cmp_q;
  logic        bist_clear_q;
  logic        bist_load;

  // input word
  assign in_bytes = (in_eof && in_size != 3'd0) ? {1'b0, in_size} : 4'd8;
  assign count_next = byte_count + {7'd0, in_bytes};
  assign addf_ready = !in_valid || take;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (addf_reset) begin
      in_valid <= 1'b0;
    end else if (addf_ready) begin
      in_valid <= addf_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (addf_ready && addf_valid) begin
      in_data <= addf_data;
      in_sof <= addf_sof;
      in_eof <= addf_eof;
      in_size <= addf_size;
      in_err <= addf_err;
    end
  end

  // steering hash of the destination
  always_comb begin
    logic [47:0] da;
    da = in_data[55:8];
    hash = da[8:0] ^ da[17:9] ^ da[26:18] ^ da[35:27] ^ da[44:36] ^ {6'd0, da[47:45]};
  end

  // ring header
  assign header_word0 = {1'b0, hops, frame_class, frame_we, ringlet, 4'b0000, frame_da};
  assign header_word1 = {cfg_mac, 1'b0, hops, 8'h00};

  // idle drops every word up to the next start, and with it the tail of a missed or
  // abandoned frame
  always_comb begin
    state_next = state;
    take = 1'b0;
    write = 1'b0;
    write_data = {carry, in_data[63:24]};
    write_sof = 1'b0;
    write_eof = 1'b0;
    abandoned = 1'b0;
    missed = 1'b0;
    written = 1'b0;
    start = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (in_valid) begin
          take = 1'b1;
          if (in_sof && in_eof) begin
            abandoned = 1'b1;
          end else if (in_sof) begin
            start = 1'b1;
            state_next = STATE_LOOKUP;
          end
        end
      end
      STATE_LOOKUP: begin
        if (addf_reset) begin
          abandoned = 1'b1;
          state_next = STATE_IDLE;
        end else if (lookup_hit) begin
          state_next = STATE_HEADER0;
        end else if (lookup_miss) begin
          missed = 1'b1;
          state_next = STATE_IDLE;
        end
      end
      STATE_HEADER0: begin
        if (addf_reset) begin
          abandoned = 1'b1;
          state_next = STATE_IDLE;
        end else begin
          write = 1'b1;
          write_sof = 1'b1;
          write_data = header_word0;
          state_next = STATE_HEADER1;
        end
      end
      STATE_HEADER1: begin
        if (addf_reset) begin
          abandoned = 1'b1;
          state_next = STATE_IDLE;
        end else begin
          write = 1'b1;
          write_data = header_word1;
          state_next = STATE_STREAM;
        end
      end
      STATE_STREAM: begin
        if (first_data) begin
          write_data = {hec, frame_byte7, in_data[63:24]};
        end
        if (addf_reset) begin
          abandoned = 1'b1;
          state_next = STATE_IDLE;
        end else if (in_valid) begin
          if (in_sof) begin
            abandoned = 1'b1;
            state_next = STATE_IDLE;
          end else if (in_eof && in_err) begin
            take = 1'b1;
            abandoned = 1'b1;
            state_next = STATE_IDLE;
          end else if (count_next > CLIENT_MAX_BYTES) begin
            take = 1'b1;
            abandoned = 1'b1;
            state_next = STATE_IDLE;
          end else if (in_eof && count_next < CLIENT_MIN_BYTES) begin
            take = 1'b1;
            abandoned = 1'b1;
            state_next = STATE_IDLE;
          end else begin
            take = 1'b1;
            write = 1'b1;
            if (in_eof) begin
              if (in_bytes >= 4'd6) begin
                state_next = STATE_FLUSH;
              end else begin
                write_eof = 1'b1;
                written = 1'b1;
                state_next = STATE_IDLE;
              end
            end
          end
        end
      end
      STATE_FLUSH: begin
        write = 1'b1;
        write_eof = 1'b1;
        write_data = {carry, 40'd0};
        written = 1'b1;
        state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      first_data <= 1'b0;
      byte_count <= '0;
    end else begin
      state <= state_next;
      if (start) begin
        byte_count <= 11'd8;
      end else if (take) begin
        byte_count <= count_next;
      end
      if (state == STATE_HEADER1) begin
        first_data <= 1'b1;
      end else if (write) begin
        first_data <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      frame_class <= in_data[63:62];
      frame_we <= in_data[61];
      frame_da <= in_data[55:8];
      frame_byte7 <= in_data[7:0];
    end
    if (take) begin
      carry <= in_data[23:0];
    end
    if (state == STATE_HEADER0) begin
      hec <= crc16_header_flat(header_word0, header_word1);
    end
  end

  // queue write register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      queue_data <= write_data;
      queue_sof <= write_sof;
      queue_eof <= write_eof;
    end
    if (state == STATE_STREAM && take) begin
      queue_descriptor <= {frame_class, frame_we, 1'b0, 1'b0, count_next + HEADER_GROWTH};
    end
  end

  assign queue_half = ringlet;

  // events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_add_frames <= 1'b0;
      evt_added <= 2'b00;
      evt_add_miss <= 1'b0;
      evt_add_abandoned <= 1'b0;
      done_delay <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      evt_add_frames <= written;
      evt_added <= {written && ringlet, written && !ringlet};
      evt_add_miss <= missed;
      evt_add_abandoned <= abandoned;
      done_delay <= written || missed || abandoned;
      frame_done <= done_delay;
    end
  end

  // steering lookup, host access wins the port
  assign probe_go = (state == STATE_LOOKUP) && !probes_issued[4] && !host_cmd && !bist_en_q;
  assign result_valid = (state == STATE_LOOKUP) && probe_tag[1];
  assign entry_match = ram_dout[63] && (ram_dout[47:0] == frame_da);
  assign entry_reachable = (ram_dout[61:55] != 7'd0) || (ram_dout[54:48] != 7'd0);
  assign use_ringlet0 = (ram_dout[61:55] != 7'd0) && ((ram_dout[54:48] == 7'd0) || (ram_dout[61:55] <= ram_dout[54:48]));
  assign lookup_hit = result_valid && entry_match && entry_reachable;
  assign lookup_miss = result_valid && !lookup_hit && (entry_match || !ram_dout[63] || probes_seen == 4'(PROBES - 1));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_addr <= '0;
      probes_issued <= '0;
      probes_seen <= '0;
      probe_tag <= 2'b00;
      ringlet <= 1'b0;
      hops <= '0;
    end else begin
      if (start) begin
        probe_addr <= hash;
        probes_issued <= '0;
        probes_seen <= '0;
      end else if (probe_go) begin
        probe_addr <= probe_addr + 9'd1;
        probes_issued <= probes_issued + 5'd1;
      end
      if (result_valid) begin
        probes_seen <= probes_seen + 4'd1;
      end
      if (state_next == STATE_LOOKUP && state == STATE_LOOKUP) begin
        probe_tag <= {probe_tag[0], probe_go};
      end else begin
        probe_tag <= 2'b00;
      end
      if (lookup_hit) begin
        ringlet <= !use_ringlet0;
        hops <= use_ringlet0 ? ram_dout[61:55] : ram_dout[54:48];
      end
    end
  end

  // host access
  assign host_request = (steer_write || steer_read) && !steer_busy;
  assign steer_busy = host_cmd || host_tag[0];
  assign steer_rdata = ram_dout;
  assign steer_rdata_valid = host_tag[1];

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_cmd <= 1'b0;
      host_write <= 1'b0;
      host_tag <= 2'b00;
    end else begin
      host_cmd <= host_request;
      if (host_request) begin
        host_write <= steer_write;
      end
      host_tag <= {host_tag[0], host_cmd && !host_write && !bist_en_q};
    end
  end

  // sram port
  always_comb begin
    ram_men = probe_go;
    ram_wen = 1'b0;
    ram_ren = probe_go;
    ram_addr = probe_addr;
    if (host_cmd) begin
      ram_men = !bist_en_q;
      ram_wen = host_write;
      ram_ren = !host_write;
      ram_addr = steer_addr;
    end
  end

  sram_512x64 u_steer_ram (
    .clk         (core_clk),
    .men         (ram_men),
    .wen         (ram_wen),
    .ren         (ram_ren),
    .addr        (ram_addr),
    .din         (steer_wdata),
    .dout        (ram_dout),
    .bist_rst_n  (host_rst_n),
    .bist_en     (bist_en_q),
    .bist_men    (bist_men_q),
    .bist_wen    (bist_wen_q),
    .bist_ren    (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_data   (bist_data_q),
    .bist_expect (bist_expect_q),
    .bist_cmp    (bist_cmp_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail),
    .test_en     (scan_en)
  );

  // bist bus register
  // The stage loads while the enable or the clear is on at its input or at its output, so the clear
  // reaches the macro and the falling enable is taken after the run.
  assign bist_load = bist_en || bist_clear || bist_en_q || bist_clear_q;

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else if (bist_load) begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bist_load) begin
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_expect_q <= bist_expect;
    end
  end

endmodule
