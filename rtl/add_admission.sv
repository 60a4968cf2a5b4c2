module add_admission (
  input  logic       add_clk,
  input  logic       add_rst_n,
  input  logic       add_in_reset,
  input  logic       frame_started,
  input  logic       frame_refused,
  input  logic       frame_dropped,
  output logic       add_ready,
  output logic       start_enable,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       queue_in_reset,
  input  logic       frame_done,
  input  logic [8:0] free0,
  input  logic [8:0] free1,
  output logic       evt_add_refused,
  output logic       evt_add_dropped
);

  localparam logic [8:0] FRAME_WORDS = 9'd203;

  // Gray code of 3, one release behind a count of 0
  localparam logic [1:0] RELEASE_PENDING = 2'b10;

  logic [1:0] started;
  logic [1:0] started_next;
  logic [1:0] released_seen;
  logic       refused_toggle;
  logic       dropped_toggle;
  logic       refused_seen;
  logic       refused_last;
  logic       dropped_seen;
  logic       dropped_last;
  logic [1:0] finished;
  logic [1:0] released;
  logic       space;
  logic       ready_before;

  function automatic logic [1:0] gray_up(input logic [1:0] count);
    return {count[0], ~count[1]};
  endfunction

  // add domain
  // started counts the frames that line_rx took and did not drop before their first word, and the core
  // releases each of them once it is finished and both halves have room again. A start at the edge at
  // which add_ready falls is still taken and closes the frame before it, so two frames can be open and
  // a single toggle would cancel them.
  // The host drives a start at a rising edge of add_clk and samples add_ready there, which gives it the
  // value launched one edge earlier. line_rx registers the start at the next edge, when ready_before
  // holds that value, so a start is taken exactly when the host read add_ready as 1.
  assign started_next = started + {1'b0, frame_started} - {1'b0, frame_dropped};

  assign start_enable = ready_before;

  always_ff @(posedge add_clk or negedge add_rst_n) begin
    if (!add_rst_n) begin
      started <= 2'd0;
      refused_toggle <= 1'b0;
      dropped_toggle <= 1'b0;
      add_ready <= 1'b0;
      ready_before <= 1'b0;
    end else if (add_in_reset) begin
      started <= 2'd0;
      refused_toggle <= 1'b0;
      dropped_toggle <= 1'b0;
      add_ready <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      started <= started_next;
      refused_toggle <= refused_toggle ^ frame_refused;
      dropped_toggle <= dropped_toggle ^ frame_dropped;
      add_ready <= ({started_next[1], ^started_next} == released_seen);
      ready_before <= add_ready;
    end
  end

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (RELEASE_PENDING)
  ) u_sync_released (
    .clk   (add_clk),
    .rst_n (add_rst_n),
    .d     (released),
    .q     (released_seen)
  );

  // core domain
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_sync_events (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({dropped_toggle, refused_toggle}),
    .q     ({dropped_seen, refused_seen})
  );

  assign space = (free0 >= FRAME_WORDS) && (free1 >= FRAME_WORDS);

  // A reset of either side leaves one release pending, so add_ready rises again only once both halves
  // have room, also when a committed frame is still in the add queue.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 2'b00;
      released <= RELEASE_PENDING;
      refused_last <= 1'b0;
      dropped_last <= 1'b0;
      evt_add_refused <= 1'b0;
      evt_add_dropped <= 1'b0;
    end else if (queue_in_reset) begin
      finished <= 2'b00;
      released <= RELEASE_PENDING;
      refused_last <= refused_seen;
      dropped_last <= dropped_seen;
      evt_add_refused <= 1'b0;
      evt_add_dropped <= 1'b0;
    end else begin
      refused_last <= refused_seen;
      dropped_last <= dropped_seen;
      evt_add_refused <= refused_seen ^ refused_last;
      evt_add_dropped <= dropped_seen ^ dropped_last;
      if (frame_done) begin
        finished <= gray_up(finished);
      end
      if (released != finished && space) begin
        released <= gray_up(released);
      end
    end
  end

endmodule
