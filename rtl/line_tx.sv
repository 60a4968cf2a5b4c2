module line_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [2:0]  in_size,
  input  logic        in_err,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_closed,
  output logic [7:0]  tx_data,
  output logic        tx_ctl,
  input  logic        scan_en
);

  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] CHAR_ERROR = 8'hFE;
  localparam logic [7:0] CHAR_IDLE = 8'h07;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic        gap;
  logic [63:0] word;
  logic        word_clk;
  logic        word_eof;
  logic        word_err;
  logic [2:0]  last_byte;
  logic [2:0]  byte_index;
  logic        stomp;
  logic        broken;

  logic        word_done;
  logic        take_first;
  logic        take_next;
  logic        skip;
  logic        load;

  // every slot of a word is sent before the next word is taken
  assign word_done = (byte_index == last_byte);
  assign take_first = (state == IDLE) & ~gap & in_valid & in_sof;
  assign take_next = ((state == DATA) & word_done & ~word_eof) | (state == WAIT);
  assign load = take_first | (take_next & in_valid & ~in_sof & ~broken & ~in_closed);
  assign skip = (state == IDLE) & in_valid & ~in_sof;
  assign in_ready = load | skip;

  // The word has no reset, and synthesis infers no gate behind this domain's reset synchronizer, so
  // its gate is placed here.
  clock_gate u_word_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= in_data;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_eof <= in_eof;
      word_err <= in_err;
      last_byte <= in_eof ? in_size - 3'd1 : 3'd7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gap <= 1'b0;
      byte_index <= 3'd0;
      stomp <= 1'b0;
      broken <= 1'b0;
      tx_data <= CHAR_IDLE;
      tx_ctl <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          gap <= 1'b0;
          tx_data <= CHAR_IDLE;
          tx_ctl <= 1'b1;
          if (take_first) begin
            state <= DATA;
            byte_index <= 3'd0;
            tx_data <= CHAR_START;
          end
        end

        DATA: begin
          broken <= broken | in_closed;
          tx_data <= word[8 * (7 - byte_index) +: 8];
          tx_ctl <= 1'b0;
          byte_index <= byte_index + 3'd1;
          if (word_done) begin
            byte_index <= 3'd0;
            stomp <= word_err;
            if (word_eof) begin
              state <= FINISH;
            end else if (in_closed || broken || (in_valid && in_sof)) begin
              state <= FINISH;
              stomp <= 1'b1;
            end else if (!in_valid) begin
              state <= WAIT;
            end
          end
        end

        // the fifo ran dry inside a frame. idles go out until the next word,
        // which the egress pacing rules out. a fifo reset seen at any time
        // inside the frame ends it with the error character
        WAIT: begin
          tx_data <= CHAR_IDLE;
          tx_ctl <= 1'b1;
          if (in_closed || broken || (in_valid && in_sof)) begin
            state <= FINISH;
            stomp <= 1'b1;
          end else if (in_valid) begin
            state <= DATA;
          end
        end

        FINISH: begin
          tx_data <= stomp ? CHAR_ERROR : CHAR_TERMINATE;
          tx_ctl <= 1'b1;
          gap <= 1'b1;
          broken <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
