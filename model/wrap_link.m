const
  DEPTH : 6;
  CUT_LIMIT : 3;
  PACE_LIMIT : 2;
  FRAME_WORDS : 3;
  DRAIN_GAP : 3;
  STALL_LIMIT : 8;
  QUEUE_FRAMES : 2;
  REQUEST_LIMIT : 2;

  -- set by the make fragment to show that the checks catch each of these faults
  GRANT_ONE_CYCLE : false;
  CUT_WITHOUT_GRANT : false;
  HOLD_MISSES_STARTS : false;
  HOLD_MISSES_GRANTS : false;
  OWN_REQUEST_MASKS_HOLD : false;

type
  side_t : 0..1;
  flow_t : enum { CLASS_A, CLASS_B, CLIENT };
  seq_t : 0..1;
  budget_t : 0..2;
  index_t : 0..FRAME_WORDS - 1;
  wrap_t : enum { OFF, FORWARD, DROP };
  source_t : enum { CUT, WRAP, PTQ, STQ, ADDQ };
  dest_t : enum { TO_TXF, TO_WRAP, TO_NONE };
  route_t : enum { ROUTE_NONE, ROUTE_CUT, ROUTE_PTQ, ROUTE_STQ };
  queue_name_t : enum { QUEUE_PTQ, QUEUE_STQ, QUEUE_ADD };

  frame_t : record
    ringlet : side_t;
    flow : flow_t;
    seq : seq_t;
    eligible : boolean;
  end;

  word_t : record
    frame : frame_t;
    index : index_t;
  end;

  queue_t : record
    used : 0..QUEUE_FRAMES;
    last_complete : boolean;
    reading : index_t;
    entry : array [0..QUEUE_FRAMES - 1] of frame_t;
  end;

  egress_t : record
    state : wrap_t;
    request : wrap_t;
    open : boolean;
    source : source_t;
    dest : dest_t;
    route : route_t;
    last_wrap : boolean;
    sof_age : boolean;
    count_seen : 0..DEPTH + 1;
    wrap_grant : boolean;
    wrap_commit : boolean;
    ready_d0 : boolean;
    ready_d1 : boolean;
    ready_d2 : boolean;
    auth_d0 : boolean;
    auth_d1 : boolean;
    txf_hold : boolean;
    wrap_hold : boolean;
    out : word_t;
    count : 0..DEPTH;
    drain_wait : 0..DRAIN_GAP;
    txf_open : boolean;
    txf_frame : frame_t;
    txf_next : index_t;
    ptq_empty : boolean;
  end;

  transit_t : record
    active : boolean;
    frame : frame_t;
    next : index_t;
  end;

var
  egress : array [side_t] of egress_t;
  transit : array [side_t] of transit_t;
  queue : array [side_t] of array [queue_name_t] of queue_t;
  protection_request : array [side_t] of wrap_t;
  generated : array [side_t] of array [flow_t] of budget_t;
  decided : array [side_t] of array [flow_t] of budget_t;
  disposed : array [side_t] of array [flow_t] of array [seq_t] of boolean;
  stall : 0..STALL_LIMIT;
  requests : 0..REQUEST_LIMIT;

function other(x : side_t) : side_t;
begin
  return 1 - x;
end;

function budget(r : side_t; f : flow_t) : budget_t;
begin
  if r = 1 | f = CLIENT then
    return f = CLASS_A ? 1 : 0;
  endif;
  return f = CLASS_A ? 2 : 1;
end;

-- The controller holds an egress only while a move is outstanding: the other egress's, or, after a flap,
-- its own once its request register differs from its state.
function may_hold(x : side_t) : boolean;
begin
  return protection_request[other(x)] != egress[other(x)].state
         | egress[other(x)].request != egress[other(x)].state
         | egress[x].request != egress[x].state;
end;

function head_ready(q : queue_t) : boolean;
begin
  return q.used > 1 | (q.used = 1 & q.last_complete);
end;

function quiet() : boolean;
begin
  for x : side_t do
    if egress[x].open | egress[x].txf_hold | egress[x].wrap_hold | transit[x].active then
      return false;
    endif;
    for q : queue_name_t do
      if queue[x][q].used != 0 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function all_accounted() : boolean;
begin
  for r : side_t do
    for f : flow_t do
      for s : seq_t do
        if s < generated[r][f] & !disposed[r][f][s] then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

procedure dispose(frame : frame_t);
begin
  if disposed[frame.ringlet][frame.flow][frame.seq] then
    error "frame duplicated";
  endif;
  disposed[frame.ringlet][frame.flow][frame.seq] := true;
end;

procedure decide(frame : frame_t);
begin
  if decided[frame.ringlet][frame.flow] != frame.seq then
    error "frame lost or reordered at the scheduler";
  endif;
  decided[frame.ringlet][frame.flow] := decided[frame.ringlet][frame.flow] + 1;
end;

procedure txf_write(x : side_t; word : word_t);
begin
  if egress[x].count = DEPTH then
    error "transmit FIFO overrun";
  endif;
  if word.index = 0 then
    if egress[x].txf_open then
      error "frame truncated at the transmit FIFO";
    endif;
    egress[x].txf_open := true;
    egress[x].txf_frame := word.frame;
    egress[x].txf_next := 1;
  else
    if !egress[x].txf_open | egress[x].txf_frame != word.frame | egress[x].txf_next != word.index then
      error "frame truncated or interleaved at the transmit FIFO";
    endif;
    if word.index < FRAME_WORDS - 1 then
      egress[x].txf_next := egress[x].txf_next + 1;
    endif;
  endif;
  if word.index = FRAME_WORDS - 1 then
    egress[x].txf_open := false;
    undefine egress[x].txf_frame;
    undefine egress[x].txf_next;
    dispose(word.frame);
  endif;
  egress[x].count := egress[x].count + 1;
end;

procedure queue_push(x : side_t; q : queue_name_t; frame : frame_t; complete : boolean);
begin
  if queue[x][q].used = QUEUE_FRAMES then
    error "queue overflow, outside the model's scope";
  endif;
  queue[x][q].entry[queue[x][q].used] := frame;
  queue[x][q].used := queue[x][q].used + 1;
  queue[x][q].last_complete := complete;
end;

-- the reader hands out the head frame word by word
procedure queue_advance(x : side_t; q : queue_name_t);
begin
  if queue[x][q].reading = FRAME_WORDS - 1 then
    for i : 0..QUEUE_FRAMES - 2 do
      if i + 1 < queue[x][q].used then
        queue[x][q].entry[i] := queue[x][q].entry[i + 1];
      endif;
    endfor;
    queue[x][q].used := queue[x][q].used - 1;
    undefine queue[x][q].entry[queue[x][q].used];
    queue[x][q].reading := 0;
    if queue[x][q].used = 0 then
      queue[x][q].last_complete := true;
    endif;
  else
    queue[x][q].reading := queue[x][q].reading + 1;
  endif;
end;

function queue_of(s : source_t) : queue_name_t;
begin
  switch s
  case PTQ: return QUEUE_PTQ;
  case STQ: return QUEUE_STQ;
  else return QUEUE_ADD;
  endswitch;
end;

startstate "spans up, queues empty"
begin
  for x : side_t do
    egress[x].state := OFF;
    egress[x].request := OFF;
    egress[x].open := false;
    egress[x].source := CUT;
    egress[x].dest := TO_NONE;
    egress[x].route := ROUTE_NONE;
    egress[x].last_wrap := false;
    egress[x].sof_age := false;
    egress[x].count_seen := 0;
    egress[x].wrap_grant := false;
    egress[x].wrap_commit := false;
    egress[x].ready_d0 := false;
    egress[x].ready_d1 := false;
    egress[x].ready_d2 := false;
    egress[x].auth_d0 := false;
    egress[x].auth_d1 := false;
    egress[x].txf_hold := false;
    egress[x].wrap_hold := false;
    undefine egress[x].out;
    egress[x].count := 0;
    egress[x].drain_wait := 0;
    egress[x].txf_open := false;
    undefine egress[x].txf_frame;
    undefine egress[x].txf_next;
    egress[x].ptq_empty := true;
    transit[x].active := false;
    undefine transit[x].frame;
    undefine transit[x].next;
    for q : queue_name_t do
      queue[x][q].used := 0;
      queue[x][q].last_complete := true;
      queue[x][q].reading := 0;
      undefine queue[x][q].entry;
    endfor;
    for f : flow_t do
      generated[x][f] := 0;
      decided[x][f] := 0;
      for s : seq_t do
        disposed[x][f][s] := false;
      endfor;
    endfor;
    protection_request[x] := OFF;
  endfor;
  stall := 0;
  requests := 0;
end;

ruleset r : side_t; f : flow_t; eligible : boolean do
  rule "transit frame arrives"
    f != CLIENT & !transit[r].active & generated[r][f] < budget(r, f) & (f = CLASS_A | eligible)
  ==>
  begin
    transit[r].active := true;
    transit[r].frame.ringlet := r;
    transit[r].frame.flow := f;
    transit[r].frame.seq := generated[r][f];
    transit[r].frame.eligible := eligible;
    transit[r].next := 0;
    generated[r][f] := generated[r][f] + 1;
  end;
endruleset;

ruleset r : side_t do
  rule "client frame added"
    generated[r][CLIENT] < budget(r, CLIENT) & queue[r][QUEUE_ADD].used < QUEUE_FRAMES
  ==>
  var frame : frame_t;
  begin
    frame.ringlet := r;
    frame.flow := CLIENT;
    frame.seq := generated[r][CLIENT];
    frame.eligible := true;
    queue_push(r, QUEUE_ADD, frame, true);
    generated[r][CLIENT] := generated[r][CLIENT] + 1;
  end;
endruleset;

ruleset x : side_t do
  rule "line takes a word"
    egress[x].count > 0
  ==>
  begin
    egress[x].count := egress[x].count - 1;
    egress[x].drain_wait := 0;
    stall := 0;
  end;
endruleset;

-- the controller's requests, one outstanding, under the order rules
ruleset x : side_t; value : wrap_t do
  rule "protection request"
    requests < REQUEST_LIMIT
    & protection_request[0] = egress[0].state & protection_request[1] = egress[1].state
    & value != egress[x].state
    & (value != FORWARD | egress[other(x)].state = OFF)
    & (value = OFF | egress[x].state != OFF | egress[other(x)].state != FORWARD)
  ==>
  begin
    protection_request[x] := value;
    requests := requests + 1;
  end;
endruleset;

-- The hold register is chosen afresh at every edge, so the hold may arrive and leave at any point of an
-- outstanding move, against any state of the grant pipeline. The edges after the other egress's move
-- until this egress's own request is issued, in which the controller still holds it, are left out.
ruleset held0 : boolean; held1 : boolean do
  rule "core clock edge"
    (egress[0].count = 0 | egress[0].drain_wait < DRAIN_GAP)
    & (egress[1].count = 0 | egress[1].drain_wait < DRAIN_GAP)
    & (!held0 | may_hold(0)) & (!held1 | may_hold(1))
  ==>
  var
    old : array [side_t] of egress_t;
    trs_valid : array [side_t] of boolean;
    trs : array [side_t] of word_t;
    wrap_in_valid : array [side_t] of boolean;
    taken_by_other : array [side_t] of boolean;
    load_word : array [side_t] of word_t;
    moved : boolean;
    x : side_t;
    y : side_t;
    room_sure : boolean;
    txf_accept : boolean;
    wrap_accept : boolean;
    out_free : boolean;
    txf_level : 0..DEPTH + 2;
    pace_ok : boolean;
    cut_room : boolean;
    class_a : boolean;
    wrap_sof : boolean;
    own_pending : boolean;
    mode : wrap_t;
    retarget : boolean;
    take_wrap : boolean;
    own_block : boolean;
    cut_take : boolean;
    cut_dest : dest_t;
    queue_found : boolean;
    queue_choice : source_t;
    queue_frame : frame_t;
    queue_take : boolean;
    queue_dest : dest_t;
    start : boolean;
    start_source : source_t;
    start_dest : dest_t;
    word_source : source_t;
    word_dest : dest_t;
    word_valid : boolean;
    word : word_t;
    consume : boolean;
    load : boolean;
    open_next : boolean;
    source_next : source_t;
    dest_next : dest_t;
    state_next : wrap_t;
    last_wrap_next : boolean;
    wrap_level : 0..DEPTH + 5;
    ready_next : boolean;
    auth_next : boolean;
    route_next : route_t;
    ptq_started : array [side_t] of boolean;
    held : array [side_t] of boolean;
    obeyed : boolean;
    decided_before : array [side_t] of array [flow_t] of budget_t;
  begin
    moved := false;
    old := egress;
    held[0] := held0;
    held[1] := held1;
    decided_before := decided;

    for r : side_t do
      trs_valid[r] := transit[r].active;
      if trs_valid[r] then
        trs[r].frame := transit[r].frame;
        trs[r].index := transit[r].next;
        moved := true;
      else
        undefine trs[r];
      endif;
      wrap_in_valid[r] := old[other(r)].wrap_hold;
      taken_by_other[r] := false;
      undefine load_word[r];
    endfor;

    for step : 0..1 do
      x := step;
      y := other(x);

      -- the egress obeys its hold also in the edge in which it takes its own request
      obeyed := held[x] & !(OWN_REQUEST_MASKS_HOLD & old[x].request != old[x].state);

      -- output register hand-over
      room_sure := old[x].count_seen < DEPTH;
      txf_accept := old[x].txf_hold & old[x].count < DEPTH;
      if old[x].txf_hold & room_sure & !txf_accept then
        error "registered count reads below the FIFO's own";
      endif;
      wrap_accept := old[x].wrap_hold & (old[x].out.index != 0 | old[x].wrap_commit);
      out_free := (!old[x].txf_hold & !old[x].wrap_hold) | (old[x].txf_hold & room_sure) | wrap_accept;

      txf_level := old[x].count_seen + (old[x].txf_hold ? 1 : 0);
      pace_ok := txf_level < PACE_LIMIT;
      cut_room := txf_level < CUT_LIMIT;

      class_a := trs_valid[x] & trs[x].index = 0 & trs[x].frame.flow = CLASS_A;
      wrap_sof := wrap_in_valid[x] & old[y].out.index = 0;
      own_pending := head_ready(queue[x][QUEUE_PTQ]) | head_ready(queue[x][QUEUE_STQ]) | head_ready(queue[x][QUEUE_ADD]);

      mode := old[x].open ? old[x].state : old[x].request;
      retarget := old[x].open & old[x].dest = TO_WRAP & old[x].wrap_hold & old[x].out.index = 0
                  & !old[x].wrap_commit & old[x].request != FORWARD;
      take_wrap := !old[x].open & (GRANT_ONE_CYCLE ? old[x].ready_d1 : old[x].ready_d2) & wrap_sof;
      own_block := old[x].ready_d0 | old[x].ready_d1 | take_wrap;

      -- cut-through
      cut_take := false;
      cut_dest := TO_NONE;
      if !old[x].open & class_a & old[x].ptq_empty & !own_block & (!obeyed | HOLD_MISSES_STARTS) then
        switch mode
        case OFF:
          cut_take := out_free & cut_room;
          cut_dest := TO_TXF;
        case FORWARD:
          if trs[x].frame.eligible then
            cut_take := (old[x].wrap_grant | CUT_WITHOUT_GRANT) & out_free;
            cut_dest := TO_WRAP;
          else
            cut_take := true;
          endif;
        else
          cut_take := true;
        endswitch;
      endif;

      -- queued sources (the STQ threshold is never passed in the model)
      queue_found := true;
      if head_ready(queue[x][QUEUE_PTQ]) then
        queue_choice := PTQ;
      elsif head_ready(queue[x][QUEUE_ADD]) then
        queue_choice := ADDQ;
      elsif head_ready(queue[x][QUEUE_STQ]) then
        queue_choice := STQ;
      else
        queue_found := false;
        undefine queue_choice;
      endif;
      if queue_found then
        queue_frame := queue[x][queue_of(queue_choice)].entry[0];
      else
        undefine queue_frame;
      endif;

      queue_take := false;
      queue_dest := TO_NONE;
      if !old[x].open & queue_found & !cut_take & !own_block & (!obeyed | HOLD_MISSES_STARTS) then
        switch mode
        case OFF:
          queue_take := pace_ok & out_free;
          queue_dest := TO_TXF;
        case FORWARD:
          if queue_frame.eligible then
            queue_take := out_free;
            queue_dest := TO_WRAP;
          else
            queue_take := true;
          endif;
        else
          queue_take := true;
        endswitch;
      endif;

      start := true;
      if take_wrap then
        start_source := WRAP;
        start_dest := (mode = OFF & out_free) ? TO_TXF : TO_NONE;
      elsif cut_take then
        start_source := CUT;
        start_dest := cut_dest;
      elsif queue_take then
        start_source := queue_choice;
        start_dest := queue_dest;
      else
        start := false;
        undefine start_source;
        undefine start_dest;
      endif;

      if old[x].open then
        word_source := old[x].source;
        word_dest := old[x].dest;
      elsif start then
        word_source := start_source;
        word_dest := start_dest;
      else
        undefine word_source;
        undefine word_dest;
      endif;

      -- word multiplexer
      word_valid := false;
      undefine word;
      if old[x].open | start then
        switch word_source
        case CUT:
          word_valid := trs_valid[x] & (old[x].open -> old[x].route = ROUTE_CUT);
          if word_valid then
            word := trs[x];
          endif;
        case WRAP:
          word_valid := wrap_in_valid[x];
          if word_valid then
            word := old[y].out;
          endif;
        else
          word_valid := head_ready(queue[x][queue_of(word_source)]);
          if word_valid then
            word.frame := queue[x][queue_of(word_source)].entry[0];
            word.index := queue[x][queue_of(word_source)].reading;
          endif;
        endswitch;
      endif;

      consume := false;
      load := false;
      if start then
        consume := true;
        load := start_dest != TO_NONE;
        if start_source != WRAP then
          decide(word.frame);
        endif;
        if start_dest = TO_NONE then
          if start_source = WRAP & mode = OFF then
            error "wrap frame dropped for lack of room";
          endif;
          if start_source = WRAP then
            error "wrap frame arrives at an egress that is not off";
          endif;
        endif;
      elsif old[x].open & word_valid then
        if word_dest = TO_NONE then
          consume := true;
        elsif word_source = CUT | word_source = WRAP then
          consume := true;
          load := out_free;
          if !out_free then
            error "cut-through or wrap word lost";
          endif;
        elsif word_dest = TO_TXF then
          consume := pace_ok & out_free;
          load := consume;
        else
          consume := old[x].wrap_grant & !old[x].sof_age & out_free & !(old[x].wrap_hold & old[x].out.index = 0);
          load := consume;
        endif;
      endif;

      -- sources give up the word
      if consume then
        moved := true;
        if word_source = WRAP then
          taken_by_other[y] := true;
        elsif word_source != CUT then
          queue_advance(x, queue_of(word_source));
        endif;
        if word_dest = TO_NONE & word.index = FRAME_WORDS - 1 then
          dispose(word.frame);
        endif;
      endif;

      -- the held word leaves
      if txf_accept then
        txf_write(x, old[x].out);
        moved := true;
      endif;

      -- transit routing at the first word
      route_next := old[x].route;
      if trs_valid[x] & trs[x].index = 0 then
        if trs[x].frame.flow != CLASS_A then
          route_next := ROUTE_STQ;
        elsif cut_take then
          route_next := ROUTE_CUT;
        else
          route_next := ROUTE_PTQ;
        endif;
      endif;

      -- frame state after this cycle
      open_next := old[x].open;
      source_next := old[x].source;
      dest_next := old[x].dest;
      if retarget then
        dest_next := (old[x].request = OFF) ? TO_TXF : TO_NONE;
      endif;
      last_wrap_next := old[x].last_wrap;
      if start then
        open_next := true;
        source_next := start_source;
        dest_next := start_dest;
        last_wrap_next := start_source = WRAP;
      endif;
      if consume & word.index = FRAME_WORDS - 1 then
        open_next := false;
      endif;
      state_next := (old[x].open & !retarget) ? old[x].state : old[x].request;

      -- wrap input grant, two cycles ahead of the word it admits
      wrap_level := txf_level + ((load & word_source = WRAP) ? 1 : 0) + (old[x].auth_d0 ? 1 : 0) + (old[x].auth_d1 ? 1 : 0);
      ready_next := false;
      auth_next := false;
      if open_next & source_next = WRAP then
        ready_next := dest_next = TO_NONE | wrap_level < PACE_LIMIT;
        auth_next := ready_next;
      elsif state_next = OFF & !open_next & wrap_level < CUT_LIMIT & (!obeyed | HOLD_MISSES_GRANTS) then
        ready_next := last_wrap_next ? !own_pending : (wrap_sof & !take_wrap);
      endif;

      -- a held egress gives no grant at its frame boundary and takes no frame of its own ringlet
      if held[x] & ready_next & !auth_next then
        error "held egress gives a wrap grant";
      endif;
      if held[x] & decided[x] != decided_before[x] then
        error "held egress starts a frame of its own";
      endif;

      -- registers
      egress[x].request := protection_request[x];
      egress[x].state := state_next;
      egress[x].open := open_next;
      egress[x].source := source_next;
      egress[x].dest := dest_next;
      egress[x].route := route_next;
      egress[x].last_wrap := last_wrap_next;
      egress[x].sof_age := wrap_accept & old[x].out.index = 0;
      egress[x].count_seen := old[x].count + (txf_accept ? 1 : 0);
      egress[x].wrap_grant := old[y].ready_d0;
      egress[x].wrap_commit := old[x].wrap_grant;
      egress[x].ready_d0 := ready_next;
      egress[x].ready_d1 := old[x].ready_d0;
      egress[x].ready_d2 := old[x].ready_d1;
      egress[x].auth_d0 := auth_next;
      egress[x].auth_d1 := old[x].auth_d0;

      if load then
        egress[x].txf_hold := word_dest = TO_TXF;
        egress[x].wrap_hold := word_dest = TO_WRAP;
        load_word[x] := word;
      elsif retarget then
        egress[x].txf_hold := old[x].request = OFF;
        egress[x].wrap_hold := false;
      else
        egress[x].txf_hold := old[x].txf_hold & !txf_accept;
        egress[x].wrap_hold := old[x].wrap_hold & !wrap_accept;
      endif;

      if wrap_accept then
        moved := true;
      endif;
    endfor;

    -- sender and receiver must agree on every word of the wrap link
    for x : side_t do
      if (old[x].wrap_hold & (old[x].wrap_commit | old[x].out.index != 0)) != taken_by_other[x] then
        error "sender and receiver disagree on a wrap link word";
      endif;
      if egress[x].txf_hold | egress[x].wrap_hold then
        if !isundefined(load_word[x].index) then
          egress[x].out := load_word[x];
        endif;
      else
        undefine egress[x].out;
      endif;
    endfor;

    -- transit words not cut through go to their queue
    for r : side_t do
      ptq_started[r] := false;
      if trs_valid[r] then
        if egress[r].route = ROUTE_PTQ then
          if trs[r].index = 0 then
            ptq_started[r] := true;
            queue_push(r, QUEUE_PTQ, trs[r].frame, false);
          endif;
          if trs[r].index = FRAME_WORDS - 1 then
            queue[r][QUEUE_PTQ].last_complete := true;
          endif;
        elsif egress[r].route = ROUTE_STQ then
          if trs[r].index = 0 then
            queue_push(r, QUEUE_STQ, trs[r].frame, false);
          endif;
          if trs[r].index = FRAME_WORDS - 1 then
            queue[r][QUEUE_STQ].last_complete := true;
          endif;
        endif;
        if trs[r].index = FRAME_WORDS - 1 then
          transit[r].active := false;
          undefine transit[r].frame;
          undefine transit[r].next;
          egress[r].route := ROUTE_NONE;
        else
          transit[r].next := transit[r].next + 1;
        endif;
      endif;
    endfor;

    -- The PTQ's empty flag falls two cycles after a write, since the queue registers its input, and
    -- rises in the cycle after the last word is read.
    for r : side_t do
      egress[r].ptq_empty := queue[r][QUEUE_PTQ].used = 0
                             | (queue[r][QUEUE_PTQ].used = 1 & ptq_started[r]);
    endfor;

    for r : side_t do
      if egress[r].count > 0 then
        egress[r].drain_wait := egress[r].drain_wait + 1;
      else
        egress[r].drain_wait := 0;
      endif;
    endfor;
    if quiet() | moved then
      stall := 0;
    elsif stall + 1 = STALL_LIMIT then
      error "no progress";
    else
      stall := stall + 1;
    endif;
  end;
endruleset;

invariant "every frame is sent whole or lawfully dropped"
  quiet() -> all_accounted();

invariant "never two forwarding egresses"
  !(egress[0].state = FORWARD & egress[1].state = FORWARD);
