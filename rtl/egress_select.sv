module egress_select #(
  parameter int DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  // transit input register
  input  logic [63:0] trs_data,
  input  logic        trs_sof,
  input  logic        trs_eof,
  input  logic [2:0]  trs_size,
  input  logic        trs_err,
  input  logic        trs_valid,
  output logic        ptq_write,
  output logic        stq_write,
  // primary queue
  input  logic [63:0] ptq_data,
  input  logic        ptq_sof,
  input  logic        ptq_eof,
  input  logic [2:0]  ptq_size,
  input  logic        ptq_err,
  input  logic        ptq_valid,
  output logic        ptq_ready,
  input  logic        ptq_empty,
  // secondary queue
  input  logic [63:0] stq_data,
  input  logic        stq_sof,
  input  logic        stq_eof,
  input  logic [2:0]  stq_size,
  input  logic        stq_err,
  input  logic        stq_valid,
  output logic        stq_ready,
  input  logic        stq_over,
  // add queue
  input  logic [63:0] addq_data,
  input  logic        addq_sof,
  input  logic        addq_eof,
  input  logic [2:0]  addq_size,
  input  logic        addq_err,
  input  logic        addq_valid,
  output logic        addq_ready,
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
  // protection
  input  logic [1:0]  prot_wrap_req,
  input  logic        prot_wrap_hold,
  output logic [1:0]  prot_wrap_state,
  // events
  output logic        evt_tx_frame,
  output logic        evt_drop_ineligible,
  output logic        evt_drop_isolated,
  output logic        evt_drop_cut
);

  localparam logic [1:0] STATE_OFF = 2'd0;
  localparam logic [1:0] STATE_FORWARD = 2'd1;
  localparam logic [1:0] STATE_DROP = 2'd2;

  localparam logic [2:0] SOURCE_CUT = 3'd0;
  localparam logic [2:0] SOURCE_WRAP = 3'd1;
  localparam logic [2:0] SOURCE_PTQ = 3'd2;
  localparam logic [2:0] SOURCE_STQ = 3'd3;
  localparam logic [2:0] SOURCE_ADD = 3'd4;

  localparam logic [1:0] DEST_TXF = 2'd0;
  localparam logic [1:0] DEST_WRAP = 2'd1;
  localparam logic [1:0] DEST_NONE = 2'd2;

  localparam logic [1:0] ROUTE_NONE = 2'd0;
  localparam logic [1:0] ROUTE_CUT = 2'd1;
  localparam logic [1:0] ROUTE_PTQ = 2'd2;
  localparam logic [1:0] ROUTE_STQ = 2'd3;

  // A cut-through or wrap frame cannot wait, and its words after the header arrive every eight byte
  // times. A word ahead of it can take nine on the line (in a frame of three words with its terminate,
  // idle and start), so the words ahead may fill only about eight ninths of the FIFO beyond the header's
  // room. Queued words are paced one entry lower, so that every frame boundary has that room.
  localparam logic [6:0] CUT_LIMIT = 7'((8 * DEPTH - 21) / 9);
  localparam logic [6:0] PACE_LIMIT = CUT_LIMIT - 7'd1;

  // add stream skid buffer
  logic [69:0] add_entry [2];
  logic [1:0]  add_count;
  logic [1:0]  add_count_next;
  logic        add_push;
  logic        add_pop;
  logic [69:0] add_word;
  logic        add_valid;

  assign add_word = {addq_err, addq_size, addq_eof, addq_sof, addq_data};
  assign add_push = addq_valid & addq_ready;
  assign add_valid = add_count != 2'd0;

  always_comb begin
    add_count_next = add_count;
    if (add_push && !add_pop) begin
      add_count_next = add_count + 2'd1;
    end else if (add_pop && !add_push) begin
      add_count_next = add_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_count <= 2'd0;
      addq_ready <= 1'b0;
    end else begin
      add_count <= add_count_next;
      addq_ready <= add_count_next < 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (add_pop) begin
      add_entry[0] <= (add_push && add_count == 2'd1) ? add_word : add_entry[1];
      if (add_push && add_count == 2'd2) begin
        add_entry[1] <= add_word;
      end
    end else if (add_push) begin
      add_entry[add_count[0]] <= add_word;
    end
  end

  // registers
  logic [63:0] out_data;
  logic        out_sof;
  logic        out_eof;
  logic [2:0]  out_size;
  logic        out_err;
  logic        txf_hold;
  logic        wrap_hold;
  logic [1:0]  state;
  logic [1:0]  request;
  logic        hold;
  logic        open;
  logic [2:0]  source;
  logic [1:0]  dest;
  logic [1:0]  route;
  logic        overrun;
  logic        last_wrap;
  logic        sof_age;
  logic        wrap_waiting;
  logic        wrap_grant;
  logic        wrap_commit;
  logic        ready_d0;
  logic        ready_d1;
  logic        ready_d2;
  logic        auth_d0;
  logic        auth_d1;

  // output register hand-over
  logic txf_accept;
  logic wrap_accept;
  logic out_cut;
  logic out_free;
  logic [5:0] count_seen;
  logic room_sure;

  // The FIFO's count and ready come out of its pointer decode, so the choice
  // works from a registered count that includes the last cycle's write. That
  // count never reads below the FIFO's own, so a held word it sees room for
  // is taken in this cycle.
  // The FIFO's reset flag is registered too. It rises asynchronously to this
  // clock, so acting one cycle later is the same as a reset one cycle later,
  // and the FIFO takes nothing while it is closed.
  logic txf_closed;

  assign room_sure = (count_seen < 6'(DEPTH)) & ~txf_closed;
  assign txf_accept = txf_hold & txf_ready & ~txf_closed;
  assign wrap_accept = wrap_hold & (~out_sof | wrap_commit);
  assign out_cut = txf_hold & txf_closed;
  assign out_free = (~txf_hold & ~wrap_hold) | (txf_hold & room_sure) | wrap_accept | out_cut;

  // pacing of queued frames
  logic [6:0] txf_level;
  logic       pace_ok;
  logic       cut_room;

  assign txf_level = 7'(count_seen) + 7'(txf_hold);
  assign pace_ok = txf_level < PACE_LIMIT;
  assign cut_room = txf_level < CUT_LIMIT;

  // source words
  logic        class_a;
  logic        trs_we;
  logic        wrap_sof;
  logic        ptq_head;
  logic        stq_head;
  logic        add_head;
  logic        own_pending;

  assign class_a = trs_data[55:54] == 2'd0;
  assign trs_we = trs_data[53];
  assign wrap_sof = wrp_in_valid & wrp_in_sof;
  assign ptq_head = ptq_valid & ptq_sof;
  assign stq_head = stq_valid & stq_sof;
  assign add_head = add_valid & add_entry[0][64];
  assign own_pending = ptq_head | stq_head | add_head;

  // frame start and word moves
  logic [1:0]  mode;
  logic        take_wrap;
  logic        own_block;
  logic        cut_take;
  logic [1:0]  cut_dest;
  logic [2:0]  queue_choice;
  logic        queue_found;
  logic        queue_we;
  logic        queue_take;
  logic [1:0]  queue_dest;
  logic        stray_add;
  logic        start;
  logic [2:0]  start_source;
  logic [1:0]  start_dest;
  logic [2:0]  word_source;
  logic [1:0]  word_dest;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_sof;
  logic        word_eof;
  logic [2:0]  word_size;
  logic        word_err;
  logic        consume;
  logic        load;
  logic        merge;
  logic        lose;
  logic        cut_now;
  logic        drop_ineligible;
  logic        drop_isolated;
  logic        drop_cut;

  // A wrap frame whose first word still waits for its grant has not begun on
  // the link, so a new state takes it over instead of waiting.
  logic retarget;

  // While the controller holds the egress, no frame of its own starts and no wrap grant is given, also
  // in the cycle in which it takes a request. A wrap frame already granted is still taken.
  logic held;

  assign held = hold;
  assign mode = open ? state : request;
  assign retarget = open & (dest == DEST_WRAP) & wrap_hold & out_sof & ~wrap_commit & (request != STATE_FORWARD);
  assign take_wrap = ~open & ready_d2 & wrap_sof;
  assign cut_now = txf_closed & open & (dest == DEST_TXF);

  // The wrap grant admits a first word two cycles later. It is worked out
  // from registers and the wrap input only, and a frame of this egress does
  // not start in a cycle that grants.
  logic [6:0] wrap_level;
  logic       wrap_word;
  logic       wrap_open_next;
  logic       wrap_drop_next;
  logic       grant_own;
  logic       grant_next;
  logic       ready_next;
  logic       auth_next;

  assign wrap_word = take_wrap | (open & (source == SOURCE_WRAP) & wrp_in_valid);
  assign wrap_level = txf_level + 7'(wrap_word) + 7'(auth_d0) + 7'(auth_d1);
  assign wrap_open_next = open ? ((source == SOURCE_WRAP) & ~(wrp_in_valid & wrp_in_eof)) : (take_wrap & ~wrp_in_eof);
  assign wrap_drop_next = open ? ((dest == DEST_NONE) | cut_now) : ~((request == STATE_OFF) & ~txf_closed & out_free);
  assign grant_own = ~open & ~held & (request == STATE_OFF) & ~txf_closed & ((txf_level + 7'(auth_d0) + 7'(auth_d1)) < CUT_LIMIT)
                     & (last_wrap ? ~own_pending : wrap_waiting);
  assign grant_next = grant_own & ~take_wrap;

  always_comb begin
    ready_next = grant_next;
    auth_next = 1'b0;
    if (wrap_open_next) begin
      ready_next = wrap_drop_next | (wrap_level < PACE_LIMIT);
      auth_next = ready_next;
    end
  end

  // Own frames wait out every grant still running, whether or not a wrap
  // frame comes, and the grant looks at a first word waiting since the last
  // cycle, so the wrap input reaches only the output register.
  assign own_block = ready_d0 | ready_d1 | ready_d2 | grant_own;

  always_comb begin
    cut_take = 1'b0;
    cut_dest = DEST_NONE;
    if (!open && trs_valid && trs_sof && class_a && ptq_empty && !own_block && !held) begin
      case (mode)
        STATE_OFF: begin
          cut_take = out_free & ~txf_closed & cut_room;
          cut_dest = DEST_TXF;
        end
        STATE_FORWARD: begin
          cut_take = trs_we ? (wrap_grant & out_free) : 1'b1;
          cut_dest = trs_we ? DEST_WRAP : DEST_NONE;
        end
        default: begin
          cut_take = 1'b1;
        end
      endcase
    end
  end

  // queued source priority
  always_comb begin
    queue_found = 1'b1;
    queue_choice = SOURCE_STQ;
    queue_we = stq_data[53];
    if (ptq_head) begin
      queue_choice = SOURCE_PTQ;
      queue_we = ptq_data[53];
    end else if (stq_head && stq_over) begin
      queue_choice = SOURCE_STQ;
    end else if (add_head) begin
      queue_choice = SOURCE_ADD;
      queue_we = add_entry[0][53];
    end else if (!stq_head) begin
      queue_found = 1'b0;
    end
  end

  always_comb begin
    queue_take = 1'b0;
    queue_dest = DEST_NONE;
    if (!open && queue_found && !cut_take && !own_block && !held) begin
      case (mode)
        STATE_OFF: begin
          queue_take = pace_ok & out_free & ~txf_closed;
          queue_dest = DEST_TXF;
        end
        STATE_FORWARD: begin
          queue_take = queue_we ? out_free : 1'b1;
          queue_dest = queue_we ? DEST_WRAP : DEST_NONE;
        end
        default: begin
          queue_take = 1'b1;
        end
      endcase
    end
  end

  assign stray_add = ~open & add_valid & ~add_entry[0][64];

  always_comb begin
    start = 1'b1;
    start_source = queue_choice;
    start_dest = queue_dest;
    if (take_wrap) begin
      start_source = SOURCE_WRAP;
      start_dest = (mode == STATE_OFF && !txf_closed && out_free) ? DEST_TXF : DEST_NONE;
    end else if (cut_take) begin
      start_source = SOURCE_CUT;
      start_dest = cut_dest;
    end else if (!queue_take) begin
      start = 1'b0;
    end
  end

  assign word_source = open ? source : start_source;

  always_comb begin
    word_dest = open ? dest : start_dest;
    if (cut_now) begin
      word_dest = DEST_NONE;
    end
  end

  // word multiplexer
  always_comb begin
    case (word_source)
      SOURCE_CUT: begin
        word_valid = trs_valid & (open ? route == ROUTE_CUT : 1'b1);
        word_data = trs_data;
        word_sof = trs_sof;
        word_eof = trs_eof;
        word_size = trs_size;
        word_err = trs_err;
      end
      SOURCE_WRAP: begin
        word_valid = wrp_in_valid;
        word_data = wrp_in_data;
        word_sof = wrp_in_sof;
        word_eof = wrp_in_eof;
        word_size = wrp_in_size;
        word_err = wrp_in_err;
      end
      SOURCE_PTQ: begin
        word_valid = ptq_valid;
        word_data = ptq_data;
        word_sof = ptq_sof;
        word_eof = ptq_eof;
        word_size = ptq_size;
        word_err = ptq_err;
      end
      SOURCE_ADD: begin
        word_valid = add_valid;
        word_data = add_entry[0][63:0];
        word_sof = add_entry[0][64];
        word_eof = add_entry[0][65];
        word_size = add_entry[0][68:66];
        word_err = add_entry[0][69];
      end
      default: begin
        word_valid = stq_valid;
        word_data = stq_data;
        word_sof = stq_sof;
        word_eof = stq_eof;
        word_size = stq_size;
        word_err = stq_err;
      end
    endcase
  end

  // A word of a cut-through or wrap frame cannot wait. When the transmit
  // FIFO refuses it, it is lost and the frame's end word is marked err.
  always_comb begin
    consume = 1'b0;
    load = 1'b0;
    merge = 1'b0;
    lose = 1'b0;
    if (start) begin
      consume = 1'b1;
      load = start_dest != DEST_NONE;
    end else if (open && word_valid) begin
      if (word_dest == DEST_NONE) begin
        consume = 1'b1;
      end else if (source == SOURCE_CUT || source == SOURCE_WRAP) begin
        consume = 1'b1;
        load = out_free;
        merge = ~out_free & word_eof;
        lose = ~out_free & ~word_eof;
      end else if (word_dest == DEST_TXF) begin
        consume = pace_ok & out_free;
        load = consume;
      end else begin
        consume = wrap_grant & ~sof_age & out_free & ~(wrap_hold & out_sof);
        load = consume;
      end
    end
  end

  // Pops are written apart from the word multiplexer and the wrap start,
  // neither of which can coincide with them, to keep the wrap input off the
  // queue buffers.
  logic head_valid;
  logic queue_move;
  logic queue_pop;

  always_comb begin
    case (source)
      SOURCE_PTQ: head_valid = ptq_valid;
      SOURCE_STQ: head_valid = stq_valid;
      SOURCE_ADD: head_valid = add_valid;
      default: head_valid = 1'b0;
    endcase
  end

  always_comb begin
    queue_move = 1'b0;
    if (head_valid) begin
      if (dest == DEST_NONE || cut_now) begin
        queue_move = 1'b1;
      end else if (dest == DEST_TXF) begin
        queue_move = pace_ok & out_free;
      end else begin
        queue_move = wrap_grant & ~sof_age & out_free & ~(wrap_hold & out_sof);
      end
    end
  end

  assign queue_pop = open ? queue_move : queue_take;
  assign ptq_ready = queue_pop & ((open ? source : queue_choice) == SOURCE_PTQ);
  assign stq_ready = queue_pop & ((open ? source : queue_choice) == SOURCE_STQ);
  assign add_pop = (queue_pop & ((open ? source : queue_choice) == SOURCE_ADD)) | stray_add;

  // drop reasons
  always_comb begin
    drop_ineligible = 1'b0;
    drop_isolated = retarget & (request == STATE_DROP);
    drop_cut = cut_now | out_cut;
    if (start && start_dest == DEST_NONE) begin
      if (start_source == SOURCE_WRAP) begin
        drop_isolated = mode != STATE_OFF;
        drop_cut = drop_cut | (mode == STATE_OFF);
      end else if (mode == STATE_FORWARD) begin
        drop_ineligible = 1'b1;
      end else begin
        drop_isolated = 1'b1;
      end
    end
  end

  // transit routing, decided at the first word
  logic [1:0] route_next;

  always_comb begin
    route_next = route;
    if (trs_valid && trs_sof) begin
      if (!class_a) begin
        route_next = ROUTE_STQ;
      end else if (cut_take) begin
        route_next = ROUTE_CUT;
      end else begin
        route_next = ROUTE_PTQ;
      end
    end
  end

  assign ptq_write = trs_valid & (route_next == ROUTE_PTQ);
  assign stq_write = trs_valid & (route_next == ROUTE_STQ);

  // frame state after this cycle
  logic       open_next;
  logic [2:0] source_next;
  logic [1:0] dest_next;
  logic [1:0] state_next;
  logic       last_wrap_next;

  always_comb begin
    open_next = open;
    source_next = source;
    dest_next = cut_now ? DEST_NONE : dest;
    if (retarget) begin
      dest_next = (request == STATE_OFF) ? DEST_TXF : DEST_NONE;
    end
    last_wrap_next = last_wrap;
    if (start) begin
      open_next = 1'b1;
      source_next = start_source;
      dest_next = start_dest;
      last_wrap_next = start_source == SOURCE_WRAP;
    end
    if (consume && word_eof) begin
      open_next = 1'b0;
    end
  end

  assign state_next = (open & ~retarget) ? state : request;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_OFF;
      request <= STATE_OFF;
      hold <= 1'b0;
      open <= 1'b0;
      source <= SOURCE_CUT;
      dest <= DEST_NONE;
      route <= ROUTE_NONE;
      overrun <= 1'b0;
      last_wrap <= 1'b0;
      sof_age <= 1'b0;
      wrap_waiting <= 1'b0;
      count_seen <= 6'd0;
      txf_closed <= 1'b1;
      wrap_grant <= 1'b0;
      wrap_commit <= 1'b0;
      ready_d0 <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
      auth_d0 <= 1'b0;
      auth_d1 <= 1'b0;
      txf_hold <= 1'b0;
      wrap_hold <= 1'b0;
      evt_tx_frame <= 1'b0;
      evt_drop_ineligible <= 1'b0;
      evt_drop_isolated <= 1'b0;
      evt_drop_cut <= 1'b0;
    end else begin
      request <= (prot_wrap_req == 2'd3) ? STATE_DROP : prot_wrap_req;
      hold <= prot_wrap_hold;
      state <= state_next;
      open <= open_next;
      source <= source_next;
      dest <= dest_next;
      route <= route_next;
      last_wrap <= last_wrap_next;
      sof_age <= wrap_accept & out_sof;
      wrap_waiting <= wrap_sof & ~take_wrap & ~open;
      count_seen <= 6'(txf_count) + 6'(txf_accept);
      txf_closed <= txf_reset;
      wrap_grant <= wrp_out_ready;
      wrap_commit <= wrap_grant;
      ready_d0 <= ready_next;
      ready_d1 <= ready_d0;
      ready_d2 <= ready_d1;
      auth_d0 <= auth_next;
      auth_d1 <= auth_d0;
      if (start) begin
        overrun <= 1'b0;
      end else if (lose) begin
        overrun <= 1'b1;
      end
      if (load) begin
        txf_hold <= word_dest == DEST_TXF;
        wrap_hold <= word_dest == DEST_WRAP;
      end else if (retarget) begin
        txf_hold <= request == STATE_OFF;
        wrap_hold <= 1'b0;
      end else if (!merge) begin
        txf_hold <= txf_hold & ~txf_accept & ~out_cut;
        wrap_hold <= wrap_hold & ~wrap_accept;
      end
      evt_tx_frame <= txf_accept & out_eof;
      evt_drop_ineligible <= drop_ineligible;
      evt_drop_isolated <= drop_isolated;
      evt_drop_cut <= drop_cut;
    end
  end

  // output word
  always_ff @(posedge core_clk) begin
    if (load) begin
      out_data <= word_data;
      out_sof <= word_sof;
      out_eof <= word_eof;
      out_size <= word_size;
      out_err <= word_err | (word_eof & overrun & ~start);
    end else if (merge) begin
      out_eof <= 1'b1;
      out_size <= word_size;
      out_err <= 1'b1;
    end
  end

  assign txf_data = out_data;
  assign txf_sof = out_sof;
  assign txf_eof = out_eof;
  assign txf_size = out_size;
  assign txf_err = out_err;
  assign txf_valid = txf_hold;
  assign wrp_out_data = out_data;
  assign wrp_out_sof = out_sof;
  assign wrp_out_eof = out_eof;
  assign wrp_out_size = out_size;
  assign wrp_out_err = out_err;
  assign wrp_out_valid = wrap_hold;
  assign wrp_in_ready = ready_d0;
  assign prot_wrap_state = state;

endmodule
