const
  DEPTH : 4;
  -- words that a cut-through frame can bring back to back (three header words in the design)
  HEADER : 2;
  DRAIN_GAP : 2;
  STALL_LIMIT : 5;
  QUEUE_FRAMES : 2;
  REQUEST_LIMIT : 3;

  -- set by the make fragment to show that the checks catch each of these faults
  CUT_IN_FORWARD : false;
  EARLY_STATE_CHANGE : false;
  UNORDERED_REQUESTS : false;
  HOLD_MISSES_STARTS : false;
  OWN_REQUEST_MASKS_HOLD : false;

type
  side_t : 0..1;
  flow_t : enum { CLASS_A, CLASS_B, CLIENT };
  seq_t : 0..1;
  budget_t : 0..2;
  length_t : 1..2;
  index_t : 1..3;
  wrap_t : enum { OFF, FORWARD, DROP };
  source_t : enum { IDLE, CUT, PTQ, STQ, ADDQ, WRAP };
  queue_name_t : enum { QUEUE_PTQ, QUEUE_STQ, QUEUE_ADD };

  frame_t : record
    ringlet : side_t;
    flow : flow_t;
    seq : seq_t;
    length : length_t;
    eligible : boolean;
  end;

  word_t : record
    valid : boolean;
    frame : frame_t;
    index : length_t;
  end;

  queue_t : record
    used : 0..QUEUE_FRAMES;
    last_complete : boolean;
    entry : array [0..QUEUE_FRAMES - 1] of frame_t;
  end;

  egress_t : record
    state : wrap_t;
    request : wrap_t;
    reg : word_t;
    source : source_t;
    frame : frame_t;
    next : index_t;
    discard : boolean;
    count : 0..DEPTH;
    drain_wait : 0..DRAIN_GAP;
    txf_open : boolean;
    txf_frame : frame_t;
    txf_next : index_t;
  end;

  transit_t : record
    active : boolean;
    frame : frame_t;
    next : index_t;
    gap_used : boolean;
    route : source_t;
  end;

var
  egress : array [side_t] of egress_t;
  transit : array [side_t] of transit_t;
  queue : array [side_t] of array [queue_name_t] of queue_t;
  generated : array [side_t] of array [flow_t] of budget_t;
  decided : array [side_t] of array [flow_t] of budget_t;
  disposed : array [side_t] of array [flow_t] of array [seq_t] of boolean;
  stall : 0..STALL_LIMIT;
  requests : 0..REQUEST_LIMIT;

function other(x : side_t) : side_t;
begin
  return 1 - x;
end;

-- ringlet 0 carries the frames whose order is checked, ringlet 1 one class A frame that collides with them
function budget(r : side_t; f : flow_t) : budget_t;
begin
  if r = 1 then
    return f = CLASS_A ? 1 : 0;
  endif;
  return f = CLASS_A ? 2 : 1;
end;

function head_ready(q : queue_t) : boolean;
begin
  return q.used > 1 | (q.used = 1 & q.last_complete);
end;

-- The controller holds an egress only while a move is outstanding, the other egress's or, after a
-- flap, its own. The hold has no effect inside a frame.
function may_hold(x : side_t) : boolean;
begin
  return (egress[other(x)].request != egress[other(x)].state | egress[x].request != egress[x].state)
         & egress[x].source = IDLE;
end;

-- the egress obeys its hold also in the edge in which it takes its own request
function obeys_hold(x : side_t; held : boolean) : boolean;
begin
  return held & !(OWN_REQUEST_MASKS_HOLD & egress[x].request != egress[x].state);
end;

function routes_to_wrap(x : side_t) : boolean;
begin
  return egress[x].state = FORWARD;
end;

-- The count already holds a word written in this cycle, which the design sees as its held word.
function pace_ok(x : side_t) : boolean;
begin
  return egress[x].count < DEPTH - HEADER;
end;

function quiet() : boolean;
begin
  for x : side_t do
    if egress[x].reg.valid | egress[x].source != IDLE | transit[x].active then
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

-- order is checked where the ringlet's own scheduler takes a frame
procedure decide(frame : frame_t);
begin
  if decided[frame.ringlet][frame.flow] != frame.seq then
    error "frame lost or reordered at the scheduler";
  endif;
  decided[frame.ringlet][frame.flow] := decided[frame.ringlet][frame.flow] + 1;
end;

procedure txf_write(x : side_t; word : word_t);
begin
  if word.index = 1 then
    if egress[x].txf_open then
      error "frame truncated at the transmit FIFO";
    endif;
    egress[x].txf_open := true;
    egress[x].txf_frame := word.frame;
    egress[x].txf_next := 2;
  else
    if !egress[x].txf_open | egress[x].txf_frame != word.frame | egress[x].txf_next != word.index then
      error "frame truncated or interleaved at the transmit FIFO";
    endif;
    egress[x].txf_next := egress[x].txf_next + 1;
  endif;
  if word.index = word.frame.length then
    egress[x].txf_open := false;
    undefine egress[x].txf_frame;
    undefine egress[x].txf_next;
    dispose(word.frame);
  endif;
  egress[x].count := egress[x].count + 1;
end;

procedure queue_pop(x : side_t; q : queue_name_t);
begin
  for i : 0..QUEUE_FRAMES - 2 do
    if i + 1 < queue[x][q].used then
      queue[x][q].entry[i] := queue[x][q].entry[i + 1];
    endif;
  endfor;
  queue[x][q].used := queue[x][q].used - 1;
  undefine queue[x][q].entry[queue[x][q].used];
  if queue[x][q].used = 0 then
    queue[x][q].last_complete := true;
  endif;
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

procedure finish_frame(x : side_t);
begin
  egress[x].source := IDLE;
  undefine egress[x].frame;
  undefine egress[x].next;
  egress[x].discard := false;
end;

procedure load(x : side_t; frame : frame_t; index : length_t);
begin
  egress[x].reg.valid := true;
  egress[x].reg.frame := frame;
  egress[x].reg.index := index;
end;

startstate "spans up, queues empty"
begin
  for x : side_t do
    egress[x].state := OFF;
    egress[x].request := OFF;
    egress[x].reg.valid := false;
    undefine egress[x].reg.frame;
    undefine egress[x].reg.index;
    egress[x].source := IDLE;
    undefine egress[x].frame;
    undefine egress[x].next;
    egress[x].discard := false;
    egress[x].count := 0;
    egress[x].drain_wait := 0;
    egress[x].txf_open := false;
    undefine egress[x].txf_frame;
    undefine egress[x].txf_next;
    transit[x].active := false;
    undefine transit[x].frame;
    undefine transit[x].next;
    transit[x].gap_used := false;
    transit[x].route := IDLE;
    for q : queue_name_t do
      queue[x][q].used := 0;
      queue[x][q].last_complete := true;
      undefine queue[x][q].entry;
    endfor;
    for f : flow_t do
      generated[x][f] := 0;
      decided[x][f] := 0;
      for s : seq_t do
        disposed[x][f][s] := false;
      endfor;
    endfor;
  endfor;
  stall := 0;
  requests := 0;
end;

-- upstream transit frame starts; its words then come one a cycle, with at most one gap
ruleset r : side_t; f : flow_t; length : length_t; eligible : boolean do
  rule "transit frame arrives"
    f != CLIENT & !transit[r].active & generated[r][f] < budget(r, f)
    & (f = CLASS_A | (length = 2 & eligible))
  ==>
  begin
    transit[r].active := true;
    transit[r].frame.ringlet := r;
    transit[r].frame.flow := f;
    transit[r].frame.seq := generated[r][f];
    transit[r].frame.length := length;
    transit[r].frame.eligible := eligible;
    transit[r].next := 1;
    transit[r].gap_used := false;
    transit[r].route := IDLE;
    generated[r][f] := generated[r][f] + 1;
  end;
endruleset;

-- the client unit writes whole frames into its half of the add queue
ruleset r : side_t do
  rule "client frame added"
    generated[r][CLIENT] < budget(r, CLIENT) & queue[r][QUEUE_ADD].used < QUEUE_FRAMES
  ==>
  var frame : frame_t;
  begin
    frame.ringlet := r;
    frame.flow := CLIENT;
    frame.seq := generated[r][CLIENT];
    frame.length := 2;
    frame.eligible := true;
    queue_push(r, QUEUE_ADD, frame, true);
    generated[r][CLIENT] := generated[r][CLIENT] + 1;
  end;
endruleset;

-- the line side takes a word at its own rate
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

-- protection requests, one outstanding, under the order rules
ruleset x : side_t; value : wrap_t do
  rule "protection request"
    requests < REQUEST_LIMIT
    & egress[0].request = egress[0].state & egress[1].request = egress[1].state
    & value != egress[x].state
    & (value != FORWARD | egress[other(x)].state = OFF | UNORDERED_REQUESTS)
    & (value = OFF | egress[x].state != OFF | egress[other(x)].state != FORWARD | UNORDERED_REQUESTS)
  ==>
  begin
    egress[x].request := value;
    requests := requests + 1;
  end;
endruleset;

-- The hold is chosen afresh at every edge, so it may arrive and leave at any point of an outstanding
-- move. The edges after the other egress's move until this egress's own request is issued, in which the
-- controller still holds it, are left out. The model has no wrap grant, so here a held egress only
-- starts no frame of its own.
ruleset hold0 : boolean; hold1 : boolean; held0 : boolean; held1 : boolean do
  rule "core clock edge"
    (!hold0 | (transit[0].active & transit[0].next = 2 & !transit[0].gap_used))
    & (!hold1 | (transit[1].active & transit[1].next = 2 & !transit[1].gap_used))
    & (egress[0].count = 0 | egress[0].drain_wait < DRAIN_GAP)
    & (egress[1].count = 0 | egress[1].drain_wait < DRAIN_GAP)
    & (!held0 | may_hold(0)) & (!held1 | may_hold(1))
  ==>
  var
    arrive : array [side_t] of word_t;
    wrap_out : array [side_t] of word_t;
    taken : array [side_t] of boolean;
    free : boolean;
    moved : boolean;
    first : side_t;
    x : side_t;
    y : side_t;
    hold : boolean;
    started : boolean;
    frame : frame_t;
    held : array [side_t] of boolean;
    obeyed : array [side_t] of boolean;
    decided_before : array [side_t] of array [flow_t] of budget_t;
  begin
    moved := false;
    held[0] := held0;
    held[1] := held1;
    for r : side_t do
      obeyed[r] := obeys_hold(r, held[r]);
    endfor;
    decided_before := decided;

    -- transit words at the egress input register
    for r : side_t do
      hold := (r = 0 & hold0) | (r = 1 & hold1);
      taken[r] := false;
      if transit[r].active & !hold then
        arrive[r].valid := true;
        arrive[r].frame := transit[r].frame;
        arrive[r].index := transit[r].next;
        moved := true;
      else
        undefine arrive[r];
        arrive[r].valid := false;
      endif;
    endfor;

    for r : side_t do
      if egress[r].reg.valid & routes_to_wrap(r) then
        wrap_out[r] := egress[r].reg;
      else
        undefine wrap_out[r];
        wrap_out[r].valid := false;
      endif;
    endfor;

    if wrap_out[0].valid & wrap_out[1].valid then
      error "both egresses send into the wrap stream";
    endif;

    -- the egress receiving the wrap stream goes first, so the sender knows whether its word was taken
    first := 0;
    if wrap_out[0].valid then
      first := 1;
    endif;

    for step : 0..1 do
      if step = 0 then
        x := first;
      else
        x := other(first);
      endif;
      y := other(x);

      -- register word leaves
      if !egress[x].reg.valid then
        free := true;
      elsif wrap_out[x].valid then
        free := taken[x];
      elsif egress[x].count < DEPTH then
        txf_write(x, egress[x].reg);
        free := true;
        moved := true;
      else
        free := false;
      endif;
      if free then
        egress[x].reg.valid := false;
        undefine egress[x].reg.frame;
        undefine egress[x].reg.index;
      endif;

      if egress[x].source = IDLE then
        -- frame boundary: the wrap state changes once the last word has left the register
        if free | EARLY_STATE_CHANGE then
          egress[x].state := egress[x].request;
        endif;
        started := false;

        if free & (!obeyed[x] | HOLD_MISSES_STARTS)
           & arrive[x].valid & arrive[x].index = 1 & arrive[x].frame.flow = CLASS_A
           & queue[x][QUEUE_PTQ].used = 0 & (egress[x].state != FORWARD | CUT_IN_FORWARD) then
          decide(arrive[x].frame);
          transit[x].route := CUT;
          started := true;
          egress[x].source := CUT;
          egress[x].frame := arrive[x].frame;
          egress[x].next := 2;
          if egress[x].state = DROP | (egress[x].state = FORWARD & !arrive[x].frame.eligible) then
            egress[x].discard := true;
            if arrive[x].frame.length = 1 then
              dispose(arrive[x].frame);
              finish_frame(x);
            endif;
          else
            load(x, arrive[x].frame, 1);
            if arrive[x].frame.length = 1 then
              finish_frame(x);
            endif;
          endif;
        endif;

        if !started & free & wrap_out[y].valid then
          if wrap_out[y].index != 1 then
            error "wrap stream starts inside a frame";
          endif;
          if egress[x].state != OFF then
            error "wrap stream into an egress that is not off";
          endif;
          if pace_ok(x) then
            started := true;
            taken[y] := true;
            egress[x].source := WRAP;
            egress[x].frame := wrap_out[y].frame;
            egress[x].next := 2;
            load(x, wrap_out[y].frame, 1);
            moved := true;
            if wrap_out[y].frame.length = 1 then
              finish_frame(x);
            endif;
          else
            started := true;
          endif;
        endif;

        for q : queue_name_t do
          if !started & free & (!obeyed[x] | HOLD_MISSES_STARTS) & head_ready(queue[x][q]) then
            frame := queue[x][q].entry[0];
            if egress[x].state = DROP | (egress[x].state = FORWARD & !frame.eligible) then
              decide(frame);
              dispose(frame);
              queue_pop(x, q);
              started := true;
              moved := true;
            elsif egress[x].state = FORWARD | pace_ok(x) then
              decide(frame);
              started := true;
              moved := true;
              load(x, frame, 1);
              if frame.length = 1 then
                queue_pop(x, q);
              else
                switch q
                case QUEUE_PTQ: egress[x].source := PTQ;
                case QUEUE_STQ: egress[x].source := STQ;
                else egress[x].source := ADDQ;
                endswitch;
                egress[x].frame := frame;
                egress[x].next := 2;
              endif;
            else
              started := true;
            endif;
          endif;
        endfor;

      elsif egress[x].source = CUT then
        if arrive[x].valid then
          if egress[x].discard then
            if arrive[x].index = egress[x].frame.length then
              dispose(egress[x].frame);
              finish_frame(x);
            endif;
          elsif free then
            load(x, arrive[x].frame, arrive[x].index);
            if arrive[x].index = egress[x].frame.length then
              finish_frame(x);
            endif;
          else
            error "cut-through word lost";
          endif;
        endif;

      elsif egress[x].source = WRAP then
        if wrap_out[y].valid then
          if wrap_out[y].frame != egress[x].frame | wrap_out[y].index != egress[x].next then
            error "wrap stream broken inside a frame";
          endif;
          if free & pace_ok(x) then
            taken[y] := true;
            load(x, egress[x].frame, egress[x].next);
            moved := true;
            if egress[x].next = egress[x].frame.length then
              finish_frame(x);
            else
              egress[x].next := egress[x].next + 1;
            endif;
          endif;
        endif;

      else
        -- queued frame in progress (frames in the model have at most two words)
        if free & (routes_to_wrap(x) | pace_ok(x)) then
          load(x, egress[x].frame, egress[x].next);
          moved := true;
          switch egress[x].source
          case PTQ: queue_pop(x, QUEUE_PTQ);
          case STQ: queue_pop(x, QUEUE_STQ);
          else queue_pop(x, QUEUE_ADD);
          endswitch;
          finish_frame(x);
        endif;
      endif;
    endfor;

    -- transit words not cut through are written to their queue
    for r : side_t do
      if arrive[r].valid then
        if arrive[r].index = 1 & transit[r].route = IDLE then
          if arrive[r].frame.flow = CLASS_A then
            transit[r].route := PTQ;
            queue_push(r, QUEUE_PTQ, arrive[r].frame, arrive[r].frame.length = 1);
          else
            transit[r].route := STQ;
            queue_push(r, QUEUE_STQ, arrive[r].frame, arrive[r].frame.length = 1);
          endif;
        elsif arrive[r].index = 2 then
          if transit[r].route = PTQ then
            queue[r][QUEUE_PTQ].last_complete := true;
          elsif transit[r].route = STQ then
            queue[r][QUEUE_STQ].last_complete := true;
          endif;
        endif;
        if arrive[r].index = arrive[r].frame.length then
          transit[r].active := false;
          undefine transit[r].frame;
          undefine transit[r].next;
          transit[r].gap_used := false;
          transit[r].route := IDLE;
        else
          transit[r].next := transit[r].next + 1;
        endif;
      elsif transit[r].active then
        transit[r].gap_used := true;
      endif;
    endfor;

    -- a held egress takes no frame of its own ringlet from its scheduler
    for r : side_t do
      if held[r] & decided[r] != decided_before[r] then
        error "held egress starts a frame of its own";
      endif;
    endfor;

    -- line-side pacing and progress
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
