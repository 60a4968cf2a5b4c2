module drop_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic [63:0] in0_data,
  input  logic        in0_sof,
  input  logic        in0_eof,
  input  logic [2:0]  in0_size,
  input  logic        in0_err,
  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [63:0] in1_data,
  input  logic        in1_sof,
  input  logic        in1_eof,
  input  logic [2:0]  in1_size,
  input  logic        in1_err,
  input  logic        in1_valid,
  output logic        in1_ready,
  output logic [63:0] out_data,
  output logic        out_sof,
  output logic        out_eof,
  output logic [2:0]  out_size,
  output logic        out_err,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        out_closed,
  output logic [1:0]  evt_full,
  output logic [1:0]  evt_delivered,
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

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DESCRIPTOR,
    READ_DATA
  } read_state_t;

  logic        up;

  // input buffers, two words per ringlet
  logic [69:0] in_word [2];
  logic [1:0]  in_valid;
  logic [1:0]  in_ready;
  logic [69:0] buffer [2][2];
  logic [1:0]  buffer_head;
  logic [5:0]  head_flags [2];
  logic [1:0]  buffer_count [2];
  logic [1:0]  push;
  logic [1:0]  pop;

  logic [63:0] head_data [2];
  logic [1:0]  head_sof;
  logic [1:0]  head_eof;
  logic [2:0]  head_size [2];
  logic [1:0]  head_err;
  logic [1:0]  head_present;

  // frame writers
  logic [1:0]  open;
  logic [1:0]  descriptor_pending;
  logic [8:0]  base [2];
  logic [8:0]  write_ptr [2];
  logic [8:0]  commit_ptr [2];
  logic [8:0]  start_ptr [2];
  logic [10:0] length [2];
  logic [1:0]  frame_class [2];
  logic [1:0]  frame_we;
  logic [8:0]  target [2];
  logic [8:0]  room_start [2];
  logic [8:0]  room_next [2];
  logic [1:0]  fits;
  logic [1:0]  write_request;
  logic [1:0]  write_grant;
  logic [1:0]  no_room;
  logic        write_turn;
  logic [10:0] word_bytes [2];

  // frame reader
  read_state_t read_state;
  logic [8:0]  read_ptr [2];
  logic [1:0]  available;
  logic        read_half;
  logic        read_turn;
  logic        pick_half;
  logic        read_request;
  logic        read_grant;
  logic [7:0]  words_left;
  logic [2:0]  last_size;
  logic        frame_err;
  logic        first_word;
  logic        in_flight;
  logic        flight_skip;
  logic [2:0]  flight_stage;
  logic        flight_descriptor;
  logic        flight_sof;
  logic        flight_eof;
  logic        arrival;
  logic [10:0] arrival_length;
  logic [7:0]  arrival_words;

  // memory request register
  logic        request_men;
  logic        request_wen;
  logic        request_ren;
  logic [8:0]  request_addr;
  logic [63:0] request_din;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else begin
      up <= 1'b1;
    end
  end

  assign in_word[0] = {in0_err, in0_size, in0_eof, in0_sof, in0_data};
  assign in_word[1] = {in1_err, in1_size, in1_eof, in1_sof, in1_data};
  assign in_valid = {in1_valid, in0_valid};
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];

  for (genvar r = 0; r < 2; r++) begin : g_ringlet

    // input buffer
    assign in_ready[r] = up & (buffer_count[r] != 2'd2);
    assign push[r] = in_valid[r] & in_ready[r];
    assign head_present[r] = (buffer_count[r] != 2'd0);
    assign head_data[r] = buffer[r][buffer_head[r]][63:0];
    assign {head_err[r], head_size[r], head_eof[r], head_sof[r]} = head_flags[r];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_head[r] <= 1'b0;
        buffer_count[r] <= 2'd0;
      end else begin
        if (pop[r]) begin
          buffer_head[r] <= ~buffer_head[r];
        end
        buffer_count[r] <= buffer_count[r] + {1'b0, push[r]} - {1'b0, pop[r]};
      end
    end

    always_ff @(posedge clk) begin
      if (push[r]) begin
        buffer[r][buffer_head[r] ^ buffer_count[r][0]] <= in_word[r];
      end
    end

    // the head's flags are kept apart, so the room check starts at a register
    always_ff @(posedge clk) begin
      if (pop[r]) begin
        head_flags[r] <= buffer_count[r][1] ? buffer[r][~buffer_head[r]][69:64] : in_word[r][69:64];
      end else if (push[r] && buffer_count[r] == 2'd0) begin
        head_flags[r] <= in_word[r][69:64];
      end
    end

    // a new frame starts after the last committed one, so a dropped frame
    // leaves nothing behind. every slot up to the target must be free
    assign target[r] = head_sof[r] ? start_ptr[r] : write_ptr[r];
    assign room_start[r] = start_ptr[r] - read_ptr[r];
    assign room_next[r] = write_ptr[r] - read_ptr[r];
    assign fits[r] = head_sof[r] ? ~room_start[r][8] : ~room_next[r][8];
    assign word_bytes[r] = head_eof[r] ? {7'd0, ~|head_size[r], head_size[r]} : 11'd8;

    always_comb begin
      write_request[r] = 1'b0;
      pop[r] = 1'b0;
      no_room[r] = 1'b0;
      if (descriptor_pending[r]) begin
        write_request[r] = 1'b1;
      end else if (head_present[r]) begin
        if (!open[r] && !head_sof[r]) begin
          pop[r] = 1'b1;
        end else if (head_eof[r] && head_err[r]) begin
          pop[r] = 1'b1;
        end else if (!fits[r]) begin
          pop[r] = 1'b1;
          no_room[r] = 1'b1;
        end else begin
          write_request[r] = 1'b1;
          pop[r] = write_grant[r];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open[r] <= 1'b0;
        descriptor_pending[r] <= 1'b0;
        base[r] <= 9'd0;
        write_ptr[r] <= 9'd0;
        commit_ptr[r] <= 9'd0;
        start_ptr[r] <= 9'd1;
        length[r] <= 11'd0;
        frame_class[r] <= 2'd0;
        frame_we[r] <= 1'b0;
        evt_full[r] <= 1'b0;
      end else begin
        evt_full[r] <= no_room[r] & (open[r] | head_sof[r]);
        if (descriptor_pending[r]) begin
          if (write_grant[r]) begin
            descriptor_pending[r] <= 1'b0;
            commit_ptr[r] <= write_ptr[r];
            start_ptr[r] <= write_ptr[r] + 9'd1;
          end
        end else if (pop[r]) begin
          if (write_grant[r]) begin
            open[r] <= ~head_eof[r];
            descriptor_pending[r] <= head_eof[r];
            write_ptr[r] <= target[r] + 9'd1;
            if (head_sof[r]) begin
              base[r] <= commit_ptr[r];
              length[r] <= word_bytes[r];
              frame_class[r] <= head_data[r][55:54];
              frame_we[r] <= head_data[r][53];
            end else begin
              length[r] <= length[r] + word_bytes[r];
            end
          end else begin
            open[r] <= 1'b0;
          end
        end
      end
    end

    assign available[r] = (commit_ptr[r] != read_ptr[r]);

  end

  // port arbitration: writes first, ringlets in turn
  always_comb begin
    write_grant = 2'b00;
    if (write_request == 2'b11) begin
      write_grant[write_turn] = 1'b1;
    end else begin
      write_grant = write_request;
    end
  end

  assign read_grant = read_request & ~|write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
    end else if (write_grant[0]) begin
      write_turn <= 1'b1;
    end else if (write_grant[1]) begin
      write_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_men <= 1'b0;
      request_wen <= 1'b0;
      request_ren <= 1'b0;
    end else begin
      request_men <= |write_grant | read_grant;
      request_wen <= |write_grant;
      request_ren <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant[0]) begin
      request_addr <= {1'b0, descriptor_pending[0] ? base[0][7:0] : target[0][7:0]};
      request_din <= descriptor_pending[0] ?
                     {48'd0, frame_class[0], frame_we[0], 2'b00, length[0]} : head_data[0];
    end else if (write_grant[1]) begin
      request_addr <= {1'b1, descriptor_pending[1] ? base[1][7:0] : target[1][7:0]};
      request_din <= descriptor_pending[1] ?
                     {48'd0, frame_class[1], frame_we[1], 2'b00, length[1]} : head_data[1];
    end else if (read_grant) begin
      request_addr <= {read_half, read_ptr[read_half][7:0]};
    end
  end

  // reader: whole frames, halves in turn
  assign pick_half = available[read_turn] ? read_turn : ~read_turn;

  always_comb begin
    read_half = pick_half;
    read_request = 1'b0;
    if (read_state == READ_IDLE) begin
      read_request = |available & ~out_closed;
    end else begin
      read_half = read_turn;
      if (read_state == READ_DATA) begin
        read_request = (words_left != 8'd0) & ~in_flight & ~out_valid & ~out_closed;
      end
    end
  end

  // the read register answers three cycles after the grant
  assign arrival = flight_stage[2];
  assign arrival_length = ram_dout[10:0];
  assign arrival_words = 8'((arrival_length + 11'd7) >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_turn <= 1'b0;
      read_ptr[0] <= 9'd0;
      read_ptr[1] <= 9'd0;
      words_left <= 8'd0;
      last_size <= 3'd0;
      frame_err <= 1'b0;
      first_word <= 1'b0;
      in_flight <= 1'b0;
      flight_skip <= 1'b0;
      flight_stage <= 3'd0;
      flight_descriptor <= 1'b0;
      flight_sof <= 1'b0;
      flight_eof <= 1'b0;
      out_valid <= 1'b0;
      evt_delivered <= 2'b00;
    end else begin
      flight_stage <= {flight_stage[1:0], read_grant};
      evt_delivered <= 2'b00;

      if (read_grant) begin
        read_ptr[read_half] <= read_ptr[read_half] + 9'd1;
        in_flight <= 1'b1;
        flight_descriptor <= (read_state == READ_IDLE);
        flight_sof <= first_word;
        flight_eof <= (words_left == 8'd1);
        if (read_state == READ_IDLE) begin
          read_turn <= pick_half;
          read_state <= READ_DESCRIPTOR;
        end else begin
          words_left <= words_left - 8'd1;
          first_word <= 1'b0;
        end
      end

      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
        if (out_eof) begin
          evt_delivered[read_turn] <= 1'b1;
        end
      end

      if (arrival) begin
        in_flight <= 1'b0;
        flight_skip <= 1'b0;
        if (flight_descriptor) begin
          last_size <= arrival_length[2:0];
          frame_err <= ram_dout[12];
          first_word <= 1'b1;
          words_left <= arrival_words;
          read_state <= READ_DATA;
        end else if (!out_closed && !flight_skip) begin
          out_valid <= 1'b1;
        end
      end

      // a closed drop fifo lost the head of the frame, so its rest is skipped
      if (out_closed) begin
        out_valid <= 1'b0;
        if (read_state == READ_DATA) begin
          read_ptr[read_turn] <= read_ptr[read_turn] + {1'b0, words_left};
          words_left <= 8'd0;
          flight_skip <= in_flight & ~arrival;
        end else if (arrival && flight_descriptor) begin
          read_ptr[read_turn] <= read_ptr[read_turn] + {1'b0, arrival_words};
          read_state <= READ_IDLE;
        end
      end

      if (read_state == READ_DATA && words_left == 8'd0 && !in_flight && !out_valid) begin
        read_state <= READ_IDLE;
        read_turn <= ~read_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && !flight_descriptor) begin
      out_data <= ram_dout;
      out_sof <= flight_sof;
      out_eof <= flight_eof;
      out_size <= last_size;
      out_err <= frame_err;
    end
  end

  // bist bus register of the south strip
  // The stage loads while the enable or the clear is on at its input or at its output, so the clear
  // reaches the macro and the falling enable is taken after the run.
  assign bist_load = bist_en || bist_clear || bist_en_q || bist_clear_q;

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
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

  sram_512x64 u_ram (
    .clk         (clk),
    .men         (request_men),
    .wen         (request_wen),
    .ren         (request_ren),
    .addr        (request_addr),
    .din         (request_din),
    .dout        (ram_dout),
    .bist_rst_n  (bist_rst_n),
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

endmodule
