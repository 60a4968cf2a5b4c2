const
  MOVE_LIMIT : 4;
  -- set by the make fragment to show that the checks catch a controller without the order rules
  UNORDERED : false;
  -- set by the make fragment to show that the checks catch egresses that start frames while a move waits
  NO_MOVE_HOLD : false;
  -- set by the make fragment to show that the checks catch a hold registered after the first request
  HOLD_AFTER_REQUEST : false;
  -- set by the make fragment to show that the checks catch a hold that the egress ignores in the cycle in
  -- which it takes its own request
  OWN_REQUEST_MASKS_HOLD : false;

type
  side_t : 0..1;
  wrap_t : enum { OFF, FORWARD, DROP };
  targets_t : array [side_t] of wrap_t;
  -- registers that the latest target has passed on its way to the egress's hold
  stage_t : 0..2;

  message_t : record
    valid : boolean;
    value : wrap_t;
  end;

var
  span_fail : array [side_t] of boolean;
  span_seen : array [side_t] of boolean;
  steer : array [side_t] of boolean;
  wrap_state : array [side_t] of wrap_t;
  in_frame : array [side_t] of boolean;
  controller_request : array [side_t] of wrap_t;
  request : array [side_t] of message_t;
  controller_hold : array [side_t] of boolean;
  egress_request : array [side_t] of wrap_t;
  egress_hold : array [side_t] of boolean;
  hold_stage : array [side_t] of stage_t;
  acknowledge : array [side_t] of message_t;
  pending : boolean;
  pending_side : side_t;
  pending_value : wrap_t;
  moves : 0..MOVE_LIMIT;

function other(x : side_t) : side_t;
begin
  return 1 - x;
end;

function target(x : side_t) : wrap_t;
begin
  if !span_seen[x] then
    return OFF;
  elsif span_seen[other(x)] | steer[x] then
    return DROP;
  else
    return FORWARD;
  endif;
end;

function settled() : boolean;
begin
  for x : side_t do
    if wrap_state[x] != target(x) then
      return false;
    endif;
  endfor;
  return !pending & span_seen[0] = span_fail[0] & span_seen[1] = span_fail[1];
end;

-- move classes, highest first
function leaves_forward(x : side_t) : boolean;
begin
  return wrap_state[x] = FORWARD & target(x) != FORWARD;
end;

function moves_back(x : side_t) : boolean;
begin
  return target(x) != FORWARD & wrap_state[x] != target(x);
end;

function enters_forward(x : side_t) : boolean;
begin
  return target(x) = FORWARD & wrap_state[x] != FORWARD & wrap_state[other(x)] = OFF;
end;

function may_move(x : side_t) : boolean;
begin
  if UNORDERED then
    return wrap_state[x] != target(x);
  endif;
  if leaves_forward(x) then
    return true;
  endif;
  if leaves_forward(other(x)) then
    return false;
  endif;
  if moves_back(x) then
    return true;
  endif;
  if moves_back(other(x)) then
    return false;
  endif;
  return enters_forward(x);
end;

-- next value of the controller's hold register: a move for this egress waits for its request
function hold(x : side_t) : boolean;
begin
  return target(x) != controller_request[x];
end;

-- the egress is held whenever its hold register is set, also in the cycle in which it takes a request
function held(x : side_t) : boolean;
begin
  return egress_hold[x] & (!OWN_REQUEST_MASKS_HOLD | egress_request[x] = wrap_state[x]);
end;

function targets() : targets_t;
var result : targets_t;
begin
  for x : side_t do
    result[x] := target(x);
  endfor;
  return result;
end;

procedure environment_change(before : targets_t);
begin
  moves := 0;
  for x : side_t do
    if target(x) != before[x] then
      hold_stage[x] := 0;
    endif;
  endfor;
end;

-- A frame that an egress starts once the change has reached its registers, while its state differs from
-- its target, makes a later move wait for it: the move after the other egress's move, or, once it has
-- taken a request that a flap has already undone, its own move back.
procedure start_frame(x : side_t);
begin
  if hold_stage[x] = 2 & wrap_state[x] != target(x) & pending then
    if pending_side != x then
      error "a move waits for a frame begun after the change was seen";
    elsif pending_value = wrap_state[x] then
      error "an egress starts a frame after taking a request that its target has already left";
    endif;
  endif;
  in_frame[x] := true;
end;

procedure controller_hold_edge();
begin
  for x : side_t do
    controller_hold[x] := hold(x);
  endfor;
end;

procedure advance_stage(from : stage_t);
begin
  for x : side_t do
    if hold_stage[x] = from then
      hold_stage[x] := from + 1;
    endif;
  endfor;
end;

startstate "both spans up"
begin
  for x : side_t do
    span_fail[x] := false;
    span_seen[x] := false;
    steer[x] := false;
    wrap_state[x] := OFF;
    in_frame[x] := false;
    controller_request[x] := OFF;
    request[x].valid := false;
    undefine request[x].value;
    controller_hold[x] := false;
    egress_request[x] := OFF;
    egress_hold[x] := false;
    hold_stage[x] := 2;
    acknowledge[x].valid := false;
    undefine acknowledge[x].value;
  endfor;
  pending := false;
  undefine pending_side;
  undefine pending_value;
  moves := 0;
end;

ruleset x : side_t do

  -- span status at the pin, any time
  rule "span status changes"
    true
  ==>
  begin
    span_fail[x] := !span_fail[x];
  end;

  -- synchronizer catches up; a pulse shorter than its sampling can be missed
  rule "synchronized status follows"
    span_seen[x] != span_fail[x]
  ==>
  var before : targets_t;
  begin
    before := targets();
    span_seen[x] := span_fail[x];
    environment_change(before);
  end;

  rule "host writes steer bit"
    true
  ==>
  var before : targets_t;
  begin
    before := targets();
    steer[x] := !steer[x];
    environment_change(before);
  end;

  -- controller
  rule "controller requests a move"
    !pending & !request[x].valid & !acknowledge[x].valid & may_move(x)
  ==>
  begin
    if moves = MOVE_LIMIT then
      error "controller does not settle while its inputs hold";
    endif;
    moves := moves + 1;
    if !HOLD_AFTER_REQUEST then
      controller_hold_edge();
    endif;
    advance_stage(0);
    pending := true;
    pending_side := x;
    pending_value := target(x);
    controller_request[x] := target(x);
    request[x].valid := true;
    request[x].value := target(x);
  end;

  rule "controller takes acknowledgement"
    acknowledge[x].valid
  ==>
  begin
    if !pending | pending_side != x | pending_value != acknowledge[x].value then
      error "unexpected acknowledgement";
    endif;
    acknowledge[x].valid := false;
    undefine acknowledge[x].value;
    pending := false;
    undefine pending_side;
    undefine pending_value;
  end;

  -- An egress at a frame boundary takes a request that has arrived before it starts a frame, or in the
  -- same cycle.
  rule "egress starts a frame"
    !in_frame[x] & egress_request[x] = wrap_state[x] & (NO_MOVE_HOLD | !held(x))
  ==>
  begin
    start_frame(x);
  end;

  rule "egress ends its frame"
    in_frame[x]
  ==>
  begin
    in_frame[x] := false;
  end;

  -- egress takes the request at one of its frame boundaries, and may start a frame in the new state in
  -- the same cycle unless it is held
  ruleset start : boolean do
    rule "egress frame boundary"
      egress_request[x] != wrap_state[x] & !in_frame[x] & (!start | NO_MOVE_HOLD | !held(x))
    ==>
    begin
      if egress_request[x] = FORWARD & wrap_state[other(x)] != OFF then
        error "forward requested while the other egress is not off";
      endif;
      if wrap_state[x] = OFF & wrap_state[other(x)] = FORWARD then
        error "egress leaves off while the other egress forwards";
      endif;
      if acknowledge[x].valid then
        error "acknowledgement overrun";
      endif;
      wrap_state[x] := egress_request[x];
      acknowledge[x].valid := true;
      acknowledge[x].value := egress_request[x];
      if start then
        start_frame(x);
      endif;
    end;
  endruleset;

endruleset;

-- Both egresses register the controller's requests and holds at the same edge. The controller
-- registers a hold with the request of the egress that moves first, so the hold of an egress whose
-- move waits arrives no later than that request.
rule "egress registers follow the controller"
  exists x : side_t do
    request[x].valid | egress_hold[x] != controller_hold[x] | controller_hold[x] != hold(x)
    | hold_stage[x] != 2
  endexists
==>
begin
  for x : side_t do
    if request[x].valid then
      if request[x].value = wrap_state[x] then
        error "request for the state the egress is in";
      endif;
      egress_request[x] := request[x].value;
      request[x].valid := false;
      undefine request[x].value;
    endif;
    egress_hold[x] := controller_hold[x];
  endfor;
  advance_stage(1);
  controller_hold_edge();
  advance_stage(0);
end;

invariant "never two forwarding egresses"
  !(wrap_state[0] = FORWARD & wrap_state[1] = FORWARD);

invariant "a forwarding egress feeds an egress that is off"
  forall x : side_t do
    wrap_state[x] = FORWARD -> wrap_state[other(x)] = OFF
  endforall;

invariant "one request outstanding"
  !(request[0].valid & request[1].valid) & !(acknowledge[0].valid & acknowledge[1].valid)
  & !(egress_request[0] != wrap_state[0] & egress_request[1] != wrap_state[1]);

invariant "an egress whose move waits behind the other egress is held"
  forall x : side_t do
    hold_stage[x] = 2 & wrap_state[x] != target(x) & pending & pending_side != x -> held(x)
  endforall;

liveness "wrap states reach their targets"
  settled();
