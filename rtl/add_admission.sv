module add_admission (
  input  logic       add_clk,
  input  logic       add_rst_n,
  input  logic       add_in_reset,
  input  logic       frame_started,
  input  logic       frame_refused,
  input  logic       frame_dropped,
  output logic       add_ready,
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

  logic start_toggle;
  logic start_toggle_next;
  logic refused_toggle;
  logic dropped_toggle;
  logic done_toggle;
  logic done_seen;
  logic start_seen;
  logic refused_seen;
  logic refused_last;
  logic dropped_seen;
  logic dropped_last;
  logic accepted;
  logic finished;
  logic space;

  // add domain
  // a start closes add_ready in the next cycle, and the core flips the done toggle back
  // once that frame is finished and both halves hold a maximum frame again, so one
  // accepted frame at most is open
  // a frame that line_rx drops before its first word (an empty one too) never reaches the
  // core, so its start is taken back here
  assign start_toggle_next = start_toggle ^ frame_started ^ frame_dropped;

  always_ff @(posedge add_clk or negedge add_rst_n) begin
    if (!add_rst_n) begin
      start_toggle <= 1'b0;
      refused_toggle <= 1'b0;
      dropped_toggle <= 1'b0;
      add_ready <= 1'b0;
    end else if (add_in_reset) begin
      start_toggle <= 1'b0;
      refused_toggle <= 1'b0;
      dropped_toggle <= 1'b0;
      add_ready <= 1'b0;
    end else begin
      start_toggle <= start_toggle_next;
      refused_toggle <= refused_toggle ^ frame_refused;
      dropped_toggle <= dropped_toggle ^ frame_dropped;
      add_ready <= (start_toggle_next == done_seen);
    end
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_done (
    .clk   (add_clk),
    .rst_n (add_rst_n),
    .d     (done_toggle),
    .q     (done_seen)
  );

  // core domain
  sync_2ff #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_sync_start (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({dropped_toggle, refused_toggle, start_toggle}),
    .q     ({dropped_seen, refused_seen, start_seen})
  );

  assign accepted = start_seen ^ done_toggle;
  assign space = (free0 >= FRAME_WORDS) && (free1 >= FRAME_WORDS);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_toggle <= 1'b0;
      finished <= 1'b0;
      refused_last <= 1'b0;
      dropped_last <= 1'b0;
      evt_add_refused <= 1'b0;
      evt_add_dropped <= 1'b0;
    end else if (queue_in_reset) begin
      done_toggle <= 1'b0;
      finished <= 1'b0;
      refused_last <= refused_seen;
      dropped_last <= dropped_seen;
      evt_add_refused <= 1'b0;
      evt_add_dropped <= 1'b0;
    end else begin
      refused_last <= refused_seen;
      dropped_last <= dropped_seen;
      evt_add_refused <= refused_seen ^ refused_last;
      evt_add_dropped <= dropped_seen ^ dropped_last;
      if (accepted && finished && space) begin
        done_toggle <= ~done_toggle;
        finished <= 1'b0;
      end else if (accepted && frame_done) begin
        finished <= 1'b1;
      end
    end
  end

endmodule
