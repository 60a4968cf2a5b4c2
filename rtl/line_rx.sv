module line_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_ctl,
  input  logic        start_enable,
  output logic        frame_started,
  output logic        frame_refused,
  output logic        frame_dropped,
  output logic [63:0] out_data,
  output logic        out_sof,
  output logic        out_eof,
  output logic [2:0]  out_size,
  output logic        out_err,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        out_closed,
  input  logic        scan_en
);

  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] CHAR_IDLE = 8'h07;

  logic [7:0]  in_data;
  logic        in_ctl;
  logic        in_enable;

  logic        in_frame;
  logic [7:0][7:0] word;
  logic [3:0]  word_bytes;
  logic        word_first;

  logic        is_start;
  logic        is_terminate;
  logic        is_byte;
  logic        accept_start;
  logic        close_frame;
  logic        push;
  logic        push_eof;
  logic        push_err;
  logic        held;
  logic [7:0]  lane_load;
  logic [7:0]  lane_clk;
  logic        out_load;
  logic        out_clk;

  // input register at the pads, reset to idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= CHAR_IDLE;
      in_ctl <= 1'b1;
      in_enable <= 1'b0;
    end else begin
      in_data <= rx_data;
      in_ctl <= rx_ctl;
      in_enable <= start_enable;
    end
  end

  // character decode
  assign is_start = in_ctl & (in_data == CHAR_START);
  assign is_terminate = in_ctl & (in_data == CHAR_TERMINATE);
  assign is_byte = ~in_ctl;

  // a start inside a frame closes that frame with err and opens the next one
  assign accept_start = is_start & in_enable & ~out_closed;
  assign close_frame = in_frame & in_ctl;

  // word to the output register
  assign push = in_frame & ((is_byte & (word_bytes == 4'd8)) | (close_frame & (word_bytes != 4'd0)));
  assign push_eof = close_frame;
  assign push_err = close_frame & ~is_terminate;

  // the output register still holds a word after this cycle
  assign held = out_valid & ~out_ready;

  // frame assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      word_bytes <= 4'd0;
      word_first <= 1'b0;
    end else if (out_closed) begin
      in_frame <= 1'b0;
      word_bytes <= 4'd0;
    end else if (is_start) begin
      in_frame <= accept_start;
      word_bytes <= 4'd0;
      word_first <= 1'b1;
    end else if (close_frame) begin
      in_frame <= 1'b0;
      word_bytes <= 4'd0;
    end else if (push && held) begin
      in_frame <= 1'b0;
      word_bytes <= 4'd0;
    end else if (in_frame && is_byte) begin
      if (push) begin
        word_bytes <= 4'd1;
        word_first <= 1'b0;
      end else begin
        word_bytes <= word_bytes + 4'd1;
      end
    end
  end

  // byte store: each byte lane of the word has its own write enable from the byte count, most
  // significant lane first. The first byte after a full word also clears the lower lanes.
  // The lanes and the output word have no reset, and synthesis infers no gate behind this domain's
  // reset synchronizer, so their gates are placed here.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign lane_load[lane] = is_byte && ((word_bytes[2:0] == 3'(7 - lane)) || (word_bytes == 4'd8));

    clock_gate u_gate (
      .clk     (clk),
      .en      (lane_load[lane]),
      .test_en (scan_en),
      .gclk    (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      word[lane] <= (word_bytes[2:0] == 3'(7 - lane)) ? in_data : 8'd0;
    end
  end

  // output register. a word that finds the register still full cuts the frame:
  // the held word becomes its err end word, or, when the held word already
  // ends the previous frame, the new frame is dropped before its first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_closed) begin
      out_valid <= 1'b0;
    end else if (push) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign out_load = push && !held;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= word;
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_sof <= word_first;
      out_eof <= push_eof;
      out_size <= word_bytes[2:0];
      out_err <= push_err;
    end else if (push && !out_eof) begin
      out_eof <= 1'b1;
      out_size <= 3'd0;
      out_err <= 1'b1;
    end
  end

  // start events for admission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame_refused <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_started <= accept_start;
      frame_refused <= is_start & ~accept_start;
      frame_dropped <= ((push & held & out_eof) | (close_frame & (word_bytes == 4'd0))) & ~out_closed;
    end
  end

endmodule
