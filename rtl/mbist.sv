module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        datapath_reset,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        pass,
  output logic [10:0] result,
  output logic        done_event,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_expect,
  output logic        bist_cmp,
  output logic        bist_clear,
  input  logic [10:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    LEAVE,
    DRAIN
  } state_t;

  // cycles with bist_en steady and no memory access around each bist_en
  // change; the drain also covers the bus register, the read register and
  // the compare register between this block and the sticky fail bits
  localparam logic [3:0] SETTLE_CYCLES = 4'd2;
  localparam logic [3:0] GUARD_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  state_t      state;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic [8:0]  march_addr;
  logic        second_op;
  logic        accept;
  logic        run;
  logic        finish;
  logic        two_ops;
  logic        last_op;
  logic        op_read;
  logic        down;
  logic        wait_over;

  assign accept = start && (state == IDLE) && datapath_reset;
  assign wait_over = wait_count == 4'd1;
  assign finish = (state == DRAIN) && wait_over;

  // The registers load from the accepting cycle to the end of the run, so the bus clear and the
  // result reset both happen in the accepting cycle.
  assign run = accept || busy;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = element >= 3'd3;
  assign op_read = (element != 3'd0) && !second_op;
  assign last_op = !two_ops || second_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      march_addr <= '0;
      second_op <= 1'b0;
    end else if (run) begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETTLE;
            wait_count <= SETTLE_CYCLES;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_over) begin
            state <= ENTER;
            wait_count <= GUARD_CYCLES;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 4'd1;
          if (wait_over) begin
            state <= MARCH;
            element <= '0;
            march_addr <= '0;
            second_op <= 1'b0;
          end
        end
        MARCH: begin
          second_op <= two_ops && !second_op;
          if (last_op) begin
            march_addr <= march_addr + 9'd1;
            if (march_addr == 9'd511) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= LEAVE;
                wait_count <= GUARD_CYCLES;
              end
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_over) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_over) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bist bus, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else if (run) begin
      bist_en <= (state == ENTER) || (state == MARCH) || (state == LEAVE);
      bist_men <= state == MARCH;
      bist_wen <= (state == MARCH) && !op_read;
      bist_ren <= (state == MARCH) && op_read;
      bist_addr <= down ? ~march_addr : march_addr;
      bist_data <= element[0];
      bist_expect <= !element[0];
      bist_cmp <= (state == MARCH) && op_read;
      bist_clear <= accept;
    end
  end

  // status, result sampled once the last compare has landed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      result <= '0;
    end else if (run) begin
      busy <= !finish;
      done <= finish;
      result <= finish ? bist_fail : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= finish;
      if (accept) begin
        refused <= 1'b0;
      end else if (start && (state == IDLE)) begin
        refused <= 1'b1;
      end
    end
  end

  assign pass = done && (result == '0);

endmodule
