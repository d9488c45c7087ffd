const
  REQUESTS: 3;
  RESETS: 2;
  RATIO_MIN: 8;
  RATIO_MAX: 9;
  SWEEP: 128;
  -- false: a core reset loads the held response with an error response
  RESET_KEEPS_RESPONSE: true;

type
  request_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  reset_count_t: 0..RESETS;
  ratio_t: 0..RATIO_MAX;
  sweep_t: 0..SWEEP;

  sync_t: record
    first: boolean;
    out: boolean;
  end;

  ring_state_t: enum { RING_IDLE, RING_ARM, RING_WAIT };
  core_state_t: enum { CORE_IDLE, CORE_DONE };

  result_t: enum { NO_RESULT, RESULT, RESET_RESULT };

  fate_t: enum { UNSENT, DISCARDED, ACCEPTED, ANSWERED, ABANDONED };

var
  -- ring node, ring_clk
  ring_reset: boolean;
  ring_state: ring_state_t;
  req: boolean;
  req_id: request_t;
  reply_pending: boolean;
  reply_id: request_t;
  reply_error: boolean;
  reply_right: boolean;
  ack_sync: sync_t;
  busy_sync: sync_t;

  -- core side, core_clk
  core_reset: boolean;
  sweeping: boolean;
  swept: sweep_t;
  core_state: core_state_t;
  ack: boolean;
  seen_idle: boolean;
  result: result_t;
  result_id: request_t;
  result_moved: boolean;
  req_sync: sync_t;

  -- bookkeeping
  issued: request_count_t;
  fate: array[request_t] of fate_t;
  performed: array[request_t] of boolean;
  reset_after: array[request_t] of boolean;
  core_resets: reset_count_t;
  ring_resets: reset_count_t;
  core_steps: ratio_t;

-- a two-flop synchronizer that resolves in one or two cycles

procedure sample(var s: sync_t; d: boolean; fast: boolean);
begin
  if fast then
    s.out := d;
  else
    s.out := s.first;
  endif;
  s.first := d;
end;

procedure send_reply();
begin
  if fate[reply_id] != ACCEPTED then
    error "response to a request that is not waiting for one";
  endif;
  if !reply_error & !performed[reply_id] then
    error "access answered as done but not performed";
  endif;
  if !reply_error & !reply_right then
    error "access answered as done with a value that is not its result";
  endif;
  if reply_error & performed[reply_id] & !reset_after[reply_id] then
    error "access performed but answered with error";
  endif;
  fate[reply_id] := ANSWERED;
  reply_pending := false;
  undefine reply_id;
  undefine reply_error;
  undefine reply_right;
end;

procedure abandon(id: request_t);
begin
  if fate[id] = ACCEPTED then
    fate[id] := ABANDONED;
  endif;
end;

startstate
begin
  ring_reset := false;
  ring_state := RING_IDLE;
  req := false;
  undefine req_id;
  reply_pending := false;
  undefine reply_id;
  undefine reply_error;
  undefine reply_right;
  ack_sync.first := false;
  ack_sync.out := false;
  busy_sync.first := false;
  busy_sync.out := false;

  core_reset := false;
  sweeping := false;
  undefine swept;
  core_state := CORE_IDLE;
  ack := false;
  seen_idle := true;
  result := NO_RESULT;
  undefine result_id;
  result_moved := false;
  req_sync.first := false;
  req_sync.out := false;

  issued := 0;
  for r: request_t do
    fate[r] := UNSENT;
    performed[r] := false;
    reset_after[r] := false;
  endfor;
  core_resets := RESETS;
  ring_resets := RESETS;
  core_steps := 0;
end;

-- The core's response reaches the ring node's flops on paths bounded only to one core period, so
-- a capture at the first ring edge after a core edge that changed it may take any value.

function capture_overlaps(): boolean;
begin
  return !ring_reset & ring_state = RING_WAIT & !busy_sync.out & ack_sync.out & result_moved;
end;

-- ring_clk edge, with a request for this node arriving or a word to pass on

ruleset arrive: boolean; pass: boolean; fast_ack: boolean; fast_busy: boolean;
        caught_error: boolean; caught_right: boolean do
  rule "ring clock"
    core_steps >= RATIO_MIN & (!arrive | (issued < REQUESTS & !ring_reset)) & (!ring_reset | !pass)
    & (capture_overlaps() | (!caught_error & !caught_right))
  ==>
  var
    id: request_t;
  begin
    core_steps := 0;

    -- the synchronizers of the core's levels are not reset
    if ring_reset then
      sample(ack_sync, ack, fast_ack);
      sample(busy_sync, core_reset | sweeping, fast_busy);
      return;
    endif;

    -- the state below acts on the synchronizer outputs of the last edge
    switch ring_state
    case RING_ARM:
      if busy_sync.out then
        reply_pending := true;
        reply_id := req_id;
        reply_error := true;
        reply_right := false;
        ring_state := RING_IDLE;
        undefine req_id;
      elsif !ack_sync.out then
        req := true;
        ring_state := RING_WAIT;
      endif;
    case RING_WAIT:
      if busy_sync.out then
        req := false;
        reply_pending := true;
        reply_id := req_id;
        reply_error := true;
        reply_right := false;
        ring_state := RING_IDLE;
        undefine req_id;
      elsif ack_sync.out then
        if result = NO_RESULT then
          error "response captured from a core that holds none";
        endif;
        if result = RESULT & result_id != req_id then
          error "response belongs to another access";
        endif;
        req := false;
        reply_pending := true;
        reply_id := req_id;
        if result_moved then
          reply_error := caught_error;
          reply_right := caught_right;
        else
          reply_error := result = RESET_RESULT;
          reply_right := result = RESULT;
        endif;
        ring_state := RING_IDLE;
        undefine req_id;
      endif;
    endswitch;

    -- a response leaves in a cycle with nothing to pass on
    if reply_pending & !pass then
      send_reply();
    endif;

    if arrive then
      id := issued;
      issued := issued + 1;
      if ring_state != RING_IDLE | reply_pending then
        fate[id] := DISCARDED;
      elsif busy_sync.out then
        fate[id] := ACCEPTED;
        reply_pending := true;
        reply_id := id;
        reply_error := true;
        reply_right := false;
      else
        fate[id] := ACCEPTED;
        req_id := id;
        ring_state := RING_ARM;
      endif;
    endif;

    sample(ack_sync, ack, fast_ack);
    sample(busy_sync, core_reset | sweeping, fast_busy);
  end;
endruleset;

-- core_clk edge

ruleset fast: boolean; sweep_end: boolean do
  rule "core clock"
    core_steps < RATIO_MAX & (!sweep_end | sweeping & !core_reset & swept = SWEEP)
  ==>
  begin
    core_steps := core_steps + 1;
    result_moved := false;
    if core_reset then
      sample(req_sync, req, fast);
      return;
    endif;

    if !req_sync.out then
      seen_idle := true;
    endif;

    switch core_state
    case CORE_IDLE:
      if req_sync.out & seen_idle & !sweeping then
        if isundefined(req_id) then
          error "core performed an access that no request holds";
        endif;
        if performed[req_id] then
          error "access performed twice";
        endif;
        performed[req_id] := true;
        result := RESULT;
        result_id := req_id;
        result_moved := true;
        ack := true;
        core_state := CORE_DONE;
      endif;
    case CORE_DONE:
      if !req_sync.out then
        ack := false;
        core_state := CORE_IDLE;
      endif;
    endswitch;

    if sweep_end then
      sweeping := false;
      undefine swept;
    elsif sweeping & swept < SWEEP then
      swept := swept + 1;
    endif;

    sample(req_sync, req, fast);
  end;
endruleset;

rule "core reset asserted"
  !core_reset & core_resets > 0 & core_steps < RATIO_MAX
==>
begin
  core_steps := core_steps + 1;
  core_resets := core_resets - 1;
  core_reset := true;
  sweeping := true;
  swept := 0;
  core_state := CORE_IDLE;
  ack := false;
  seen_idle := false;
  result_moved := false;
  if !RESET_KEEPS_RESPONSE then
    result_moved := result != RESET_RESULT;
    result := RESET_RESULT;
    undefine result_id;
  endif;
  for r: request_t do
    if performed[r] then
      reset_after[r] := true;
    endif;
  endfor;
end;

rule "core reset released"
  core_reset & core_steps < RATIO_MAX
==>
begin
  core_steps := core_steps + 1;
  core_reset := false;
  result_moved := false;
end;

rule "ring reset asserted"
  !ring_reset & ring_resets > 0 & core_steps >= RATIO_MIN
==>
begin
  core_steps := 0;
  ring_resets := ring_resets - 1;
  ring_reset := true;
  if !isundefined(req_id) then
    abandon(req_id);
  endif;
  if reply_pending then
    abandon(reply_id);
  endif;
  ring_state := RING_IDLE;
  req := false;
  undefine req_id;
  reply_pending := false;
  undefine reply_id;
  undefine reply_error;
  undefine reply_right;
end;

rule "ring reset released"
  ring_reset & core_steps >= RATIO_MIN
==>
begin
  core_steps := 0;
  ring_reset := false;
end;

invariant "request line low while the ring node holds no request"
  req -> !isundefined(req_id);

liveness "every request is answered or abandoned"
  forall r: request_t do
    fate[r] != ACCEPTED
  endforall
  & !req & !ack & !ring_reset & !core_reset;
