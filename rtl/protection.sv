module protection (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       span_fail_east,
  input  logic       span_fail_west,
  input  logic       span_degrade_east,
  input  logic       span_degrade_west,
  input  logic       cfg_steer_east,
  input  logic       cfg_steer_west,
  output logic [1:0] prot_wrap_req_east,
  output logic [1:0] prot_wrap_req_west,
  input  logic [1:0] prot_wrap_state_east,
  input  logic [1:0] prot_wrap_state_west,
  output logic       prot_wrap_hold_east,
  output logic       prot_wrap_hold_west,
  output logic       prot_span_fail_east,
  output logic       prot_span_fail_west,
  output logic       status_fail_east,
  output logic       status_fail_west,
  output logic       status_degrade_east,
  output logic       status_degrade_west,
  output logic [1:0] status_wrap_east,
  output logic [1:0] status_wrap_west,
  output logic       status_pending,
  output logic       irq_fail_east,
  output logic       irq_fail_west,
  output logic       irq_degrade_east,
  output logic       irq_degrade_west,
  output logic       irq_wrap
);

  localparam logic [1:0] WRAP_OFF = 2'd0;
  localparam logic [1:0] WRAP_FORWARD = 2'd1;
  localparam logic [1:0] WRAP_DROP = 2'd2;

  logic [3:0] pins;
  logic       fail_east;
  logic       fail_west;
  logic [1:0] target_east;
  logic [1:0] target_west;
  logic [1:0] state_east;
  logic [1:0] state_west;
  logic [1:0] state_east_last;
  logic [1:0] state_west_last;
  logic [3:0] pins_last;
  logic       pending;

  // span status pins
  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0000)
  ) u_sync_status (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({span_degrade_west, span_degrade_east, span_fail_west, span_fail_east}),
    .q     (pins)
  );

  assign fail_east = pins[0];
  assign fail_west = pins[1];

  assign prot_span_fail_east = fail_east;
  assign prot_span_fail_west = fail_west;

  // target state per egress
  always_comb begin
    target_east = WRAP_OFF;
    if (fail_east) begin
      if (fail_west || cfg_steer_east) begin
        target_east = WRAP_DROP;
      end else begin
        target_east = WRAP_FORWARD;
      end
    end
  end

  always_comb begin
    target_west = WRAP_OFF;
    if (fail_west) begin
      if (fail_east || cfg_steer_west) begin
        target_west = WRAP_DROP;
      end else begin
        target_west = WRAP_FORWARD;
      end
    end
  end

  // acknowledged states
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_east <= WRAP_OFF;
      state_west <= WRAP_OFF;
    end else begin
      state_east <= prot_wrap_state_east;
      state_west <= prot_wrap_state_west;
    end
  end

  assign pending = (prot_wrap_req_east != state_east) || (prot_wrap_req_west != state_west);

  // one move at a time, in this order: leave forward, go off, go drop, enter forward
  // drop and forward targets never coexist, so this order alone keeps an egress out of
  // forward unless the other is off, and out of drop while the other forwards
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      prot_wrap_req_east <= WRAP_OFF;
      prot_wrap_req_west <= WRAP_OFF;
    end else if (!pending) begin
      if (prot_wrap_req_east == WRAP_FORWARD && target_east != WRAP_FORWARD) begin
        prot_wrap_req_east <= target_east;
      end else if (prot_wrap_req_west == WRAP_FORWARD && target_west != WRAP_FORWARD) begin
        prot_wrap_req_west <= target_west;
      end else if (target_east == WRAP_OFF && prot_wrap_req_east != WRAP_OFF) begin
        prot_wrap_req_east <= WRAP_OFF;
      end else if (target_west == WRAP_OFF && prot_wrap_req_west != WRAP_OFF) begin
        prot_wrap_req_west <= WRAP_OFF;
      end else if (target_east == WRAP_DROP && prot_wrap_req_east != WRAP_DROP) begin
        prot_wrap_req_east <= WRAP_DROP;
      end else if (target_west == WRAP_DROP && prot_wrap_req_west != WRAP_DROP) begin
        prot_wrap_req_west <= WRAP_DROP;
      end else if (target_east == WRAP_FORWARD && prot_wrap_req_east != WRAP_FORWARD) begin
        prot_wrap_req_east <= WRAP_FORWARD;
      end else if (target_west == WRAP_FORWARD && prot_wrap_req_west != WRAP_FORWARD) begin
        prot_wrap_req_west <= WRAP_FORWARD;
      end
    end
  end

  // A move that waits holds its egress at the next frame boundary, so that the egress has no frame
  // of its own begun after the change to finish when its request comes.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      prot_wrap_hold_east <= 1'b0;
      prot_wrap_hold_west <= 1'b0;
    end else begin
      prot_wrap_hold_east <= target_east != prot_wrap_req_east;
      prot_wrap_hold_west <= target_west != prot_wrap_req_west;
    end
  end

  // status and interrupt sources
  assign status_fail_east = fail_east;
  assign status_fail_west = fail_west;
  assign status_degrade_east = pins[2];
  assign status_degrade_west = pins[3];
  assign status_wrap_east = state_east;
  assign status_wrap_west = state_west;
  assign status_pending = pending;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pins_last <= 4'b0000;
      state_east_last <= WRAP_OFF;
      state_west_last <= WRAP_OFF;
      irq_fail_east <= 1'b0;
      irq_fail_west <= 1'b0;
      irq_degrade_east <= 1'b0;
      irq_degrade_west <= 1'b0;
      irq_wrap <= 1'b0;
    end else begin
      pins_last <= pins;
      state_east_last <= state_east;
      state_west_last <= state_west;
      irq_fail_east <= pins[0] ^ pins_last[0];
      irq_fail_west <= pins[1] ^ pins_last[1];
      irq_degrade_east <= pins[2] ^ pins_last[2];
      irq_degrade_west <= pins[3] ^ pins_last[3];
      irq_wrap <= (state_east != state_east_last) || (state_west != state_west_last);
    end
  end

endmodule
