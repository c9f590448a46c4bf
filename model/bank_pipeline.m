-- One bank against the update engine, one rule per cycle

const
  LANES: 2;
  ROWS: 2;
  PORTS: 2;
  DEPTH: 2;
  TAGS: 2;
  -- true: stepping B0 or C0, false: stepping A0
  AGING: true;
  -- C0's threshold register, 1 to 7 (B0's fixed rule is C0 at 4)
  AGE_LIMIT: 4;
  UPDATE_BOUND: 16;
  -- true: lanes present whenever they have room
  SATURATE: false;
  FORWARD: true;
  -- true: C0's first RTL, in which every grant restarted the wait count at 1
  STALE_AGE: false;
  -- false: the latency count is dropped once the first response beat has
  -- been checked, which merges states and leaves every check as it was
  KEEP_LATENCY: true;

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  port_t: 0..PORTS-1;
  bits_t: 0..3;
  tag_t: 0..TAGS-1;
  fill_t: 0..DEPTH;

  entry_t: record
    row: row_t;
    tag: tag_t;
  end;

  slot_t: enum { EMPTY, LOOKUP, UPDATE_READ, UPDATE_WRITE };

  stage_t: record
    slot: slot_t;
    lane: lane_t;
    row: row_t;
    tag: tag_t;
    expect: bits_t;
    data: bits_t;
  end;

  op_t: enum { JOIN, LEAVE, WRITE, READ };
  -- command phases
  phase_t: enum { IDLE, START, HOLD, READ_ASK, WB_FIRST, WB_ASK, WB_DONE, SEND, GAP };

var
  sram: array [row_t] of bits_t;
  arch: array [row_t] of bits_t;

  -- lanes
  pin_valid: array [lane_t] of boolean;
  pin: array [lane_t] of entry_t;
  fill: array [lane_t] of fill_t;
  queue: array [lane_t] of array [0..DEPTH-1] of entry_t;
  next_tag: array [lane_t] of tag_t;
  out_tag: array [lane_t] of tag_t;
  ptr: lane_t;

  -- pipeline
  l3: stage_t;
  l4: stage_t;
  l5: stage_t;

  -- pending row
  pend_valid: boolean;
  pend_row: row_t;
  pend_data: bits_t;

  -- update engine
  phase: phase_t;
  op: op_t;
  cmd_row: row_t;
  cmd_arg: bits_t;
  waited: 0..AGE_LIMIT;
  timer: 0..2;
  latency: 0..UPDATE_BOUND+1;
  out_valid: boolean;
  beats_left: 0..3;
  warm_up: 0..2;

function apply(o: op_t; old: bits_t; arg: bits_t): bits_t;
var low: 0..1; high: 0..1;
begin
  if o = WRITE then return arg; endif;
  if o = READ then return old; endif;
  low := old % 2;
  high := old / 2;
  if arg = 0 then
    low := (o = JOIN) ? 1 : 0;
  else
    high := (o = JOIN) ? 1 : 0;
  endif;
  return 2 * high + low;
end;

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.slot := EMPTY;
end;

procedure end_command();
begin
  phase := GAP;
  undefine timer;
  undefine op;
  undefine cmd_row;
  undefine cmd_arg;
  undefine waited;
  undefine latency;
  undefine beats_left;
  out_valid := false;
end;

-- C0's first RTL restarted its wait count at 1 on every grant that the engine
-- saw. The engine still asks in the cycle it sees its last grant (r+1 of a
-- READ, w+1 of a write-back), so the count read 1 in r+2 or w+2 with nothing
-- asking. The urgent flag is (age >= threshold) and the switch's hold
-- (update_select & update_urgent & ~grant_update) does not look at the
-- request, so with a threshold of 1 the lanes were held in that cycle. C0's
-- RTL now restarts the count at 1 only when a JOIN or LEAVE write-back
-- follows, and at 0 otherwise, so the flag is off in every cycle without a
-- request: in r+1 and w+1 grant_update masks it, and the count is 0 in all
-- others.
function last_grant_seen(): boolean;
begin
  switch phase
    case WB_DONE: return timer = 0 & !out_valid;
    case SEND: return timer = 1 & beats_left = 3;
    else return false;
  endswitch;
end;

startstate "after reset"
begin
  for r: row_t do
    sram[r] := 0;
    arch[r] := 0;
  endfor;
  for l: lane_t do
    pin_valid[l] := false;
    undefine pin[l];
    fill[l] := 0;
    undefine queue[l];
    next_tag[l] := 0;
    out_tag[l] := 0;
  endfor;
  ptr := 0;
  empty_stage(l3);
  empty_stage(l4);
  empty_stage(l5);
  pend_valid := false;
  undefine pend_row;
  undefine pend_data;
  phase := IDLE;
  undefine op;
  undefine cmd_row;
  undefine cmd_arg;
  undefine waited;
  undefine timer;
  undefine latency;
  out_valid := false;
  undefine beats_left;
  warm_up := SATURATE ? 2 : 0;
end;

-- inputs of one cycle
-- Commands go to row 0 only. Rows are symmetric, so row 1 adds nothing.
ruleset present0: 0..2; present1: 0..2; command: 0..9; take: boolean do
rule "clock"
  (present0 = 0 | (pin_valid[0] ? 1 : 0) + fill[0] < DEPTH) &
  (present1 = 0 | (pin_valid[1] ? 1 : 0) + fill[1] < DEPTH) &
  (!SATURATE | present0 != 0 | (pin_valid[0] ? 1 : 0) + fill[0] = DEPTH) &
  (!SATURATE | present1 != 0 | (pin_valid[1] ? 1 : 0) + fill[1] = DEPTH) &
  (command = 0 | phase = IDLE) &
  (!take | out_valid)
==>
var
  present: array [lane_t] of 0..2;
  asks: array [lane_t] of boolean;
  lane_won: boolean;
  winner: lane_t;
  update_asks: boolean;
  update_won: boolean;
  hold: boolean;
  grants: 0..LANES+1;
  head: entry_t;
  data: bits_t;
  next3: stage_t;
  next4: stage_t;
  next5: stage_t;
begin
  present[0] := present0;
  present[1] := present1;

  -- requests
  for l: lane_t do
    asks[l] := fill[l] > 0;
  endfor;
  update_asks := phase = READ_ASK | phase = WB_ASK;

  -- arbitration
  lane_won := false;
  update_won := false;
  grants := 0;
  hold := false;
  if AGING then
    if update_asks then
      hold := waited = AGE_LIMIT;
    else
      hold := STALE_AGE & AGE_LIMIT = 1 & last_grant_seen();
    endif;
  endif;
  if hold then
    -- the lanes are held and the pointer stays, even with no update asking
    update_won := update_asks;
  else
    for k: 0..LANES-1 do
      if !lane_won & asks[(ptr + k) % LANES] then
        lane_won := true;
        winner := (ptr + k) % LANES;
      endif;
    endfor;
    if !lane_won & update_asks then
      update_won := true;
    endif;
  endif;
  if lane_won then grants := grants + 1; endif;
  if update_won then grants := grants + 1; endif;
  assert grants <= 1 "two accesses to one bank";
  if grants = 0 then
    assert !exists l: lane_t do asks[l] endexists "bank cycle lost while a lane asks";
  endif;

  -- L2 grant
  empty_stage(next3);
  if lane_won then
    head := queue[winner][0];
    next3.slot := LOOKUP;
    next3.lane := winner;
    next3.row := head.row;
    next3.tag := head.tag;
    next3.expect := arch[head.row];
    ptr := (winner + 1) % LANES;
    for i: 0..DEPTH-2 do
      queue[winner][i] := queue[winner][i+1];
    endfor;
    undefine queue[winner][DEPTH-1];
    fill[winner] := fill[winner] - 1;
  endif;
  if update_won then
    next3.row := cmd_row;
    if phase = READ_ASK then
      next3.slot := UPDATE_READ;
      -- point of change of JOIN and LEAVE is r+1
      if op != READ then
        arch[cmd_row] := apply(op, arch[cmd_row], cmd_arg);
      endif;
    else
      next3.slot := UPDATE_WRITE;
    endif;
  endif;

  -- L5 to the egress register
  if l5.slot = LOOKUP then
    assert l5.tag = out_tag[l5.lane] "lane results out of order";
    out_tag[l5.lane] := (out_tag[l5.lane] + 1) % TAGS;
  endif;

  -- L4 read data and forwarding
  empty_stage(next5);
  if l4.slot = LOOKUP then
    if FORWARD & pend_valid & pend_row = l4.row then
      data := pend_data;
    else
      data := l4.data;
    endif;
    assert data = l4.expect "lookup saw the wrong row";
    next5.slot := LOOKUP;
    next5.lane := l4.lane;
    next5.tag := l4.tag;
  elsif l4.slot = UPDATE_READ then
    assert !pend_valid "pending row overwritten";
    pend_valid := true;
    pend_row := l4.row;
    if op = READ then
      pend_data := l4.data;
    else
      pend_data := apply(op, l4.data, cmd_arg);
    endif;
  endif;

  -- L3 SRAM access
  next4 := l3;
  if l3.slot = LOOKUP | l3.slot = UPDATE_READ then
    next4.data := sram[l3.row];
  elsif l3.slot = UPDATE_WRITE then
    assert pend_valid & pend_row = l3.row "write-back without its row";
    sram[l3.row] := pend_data;
    pend_valid := false;
    undefine pend_row;
    undefine pend_data;
    empty_stage(next4);
  endif;

  -- update engine
  if phase != IDLE & phase != GAP & !isundefined(latency) then
    if latency <= UPDATE_BOUND then latency := latency + 1; endif;
  endif;
  if (update_asks | phase = WB_FIRST) & !update_won then
    if !isundefined(waited) then
      if waited < AGE_LIMIT then waited := waited + 1; endif;
    endif;
  endif;
  switch phase
    case IDLE:
      if command != 0 then
        phase := START;
        cmd_row := 0;
        if command <= 2 then
          op := JOIN;
          cmd_arg := command - 1;
          latency := 1;
        elsif command <= 4 then
          op := LEAVE;
          cmd_arg := command - 3;
          latency := 1;
        elsif command <= 8 then
          -- point of change of WRITE is p
          op := WRITE;
          cmd_arg := command - 5;
          arch[0] := cmd_arg;
          latency := 5;
        else
          op := READ;
          latency := 1;
        endif;
      endif;
    case START:
      if op = WRITE then
        phase := HOLD;
      else
        phase := READ_ASK;
        waited := 0;
      endif;
    case HOLD:
      assert !pend_valid "pending row overwritten";
      pend_valid := true;
      pend_row := cmd_row;
      pend_data := cmd_arg;
      phase := WB_ASK;
      waited := 0;
    case READ_ASK:
      if update_won then
        if op = READ then
          phase := SEND;
          timer := 2;
          beats_left := 3;
          undefine waited;
        else
          phase := WB_FIRST;
          waited := 0;
        endif;
      endif;
    case WB_FIRST:
      phase := WB_ASK;
    case WB_ASK:
      if update_won then
        phase := WB_DONE;
        timer := 1;
        undefine waited;
      endif;
    case WB_DONE:
      if timer = 0 then
        if !out_valid then
          -- acknowledge from w+3
          assert latency <= UPDATE_BOUND | !AGING "update over its latency bound";
          if !KEEP_LATENCY then undefine latency; endif;
          out_valid := true;
        elsif take then
          end_command();
        endif;
      else
        timer := timer - 1;
      endif;
    case SEND:
      if timer != 0 then
        timer := timer - 1;
        if timer = 0 then
          out_valid := true;
          if beats_left = 3 then
            assert latency <= UPDATE_BOUND | !AGING "update over its latency bound";
            if !KEEP_LATENCY then undefine latency; endif;
          endif;
          -- header from r+3
          if beats_left < 3 then
            assert pend_valid & pend_row = cmd_row "read data left the pending row";
          endif;
        endif;
      elsif take then
        out_valid := false;
        beats_left := beats_left - 1;
        if beats_left = 0 then
          -- both halves taken
          pend_valid := false;
          undefine pend_row;
          undefine pend_data;
          end_command();
        else
          timer := 1;
        endif;
      endif;
    case GAP:
      phase := IDLE;
    else
  endswitch;
  -- A0 needs the wait count only for the cover
  if phase = IDLE | phase = GAP | phase = WB_DONE | phase = SEND | (!AGING & !SATURATE) then
    undefine waited;
  endif;

  -- lanes take presented lookups
  for l: lane_t do
    if pin_valid[l] then
      assert fill[l] < DEPTH "lookup into a full lane";
      queue[l][fill[l]] := pin[l];
      fill[l] := fill[l] + 1;
    endif;
    if present[l] != 0 then
      pin_valid[l] := true;
      pin[l].row := present[l] - 1;
      pin[l].tag := next_tag[l];
      next_tag[l] := (next_tag[l] + 1) % TAGS;
    else
      pin_valid[l] := false;
      undefine pin[l];
    endif;
  endfor;

  l3 := next3;
  l4 := next4;
  l5 := next5;
  if warm_up != 0 then warm_up := warm_up - 1; endif;
end;
end;

-- saturating lookups
assume "bank always asked"
  !SATURATE | warm_up != 0 | fill[0] + fill[1] > 0;

cover "update waiting four cycles"
  !SATURATE | ((phase = READ_ASK | phase = WB_ASK) & waited = AGE_LIMIT);

invariant "pending row matches the architecture"
  pend_valid -> pend_data = arch[pend_row];

function changing(r: row_t): boolean;
begin
  switch phase
    case START, HOLD, WB_FIRST, WB_ASK: return cmd_row = r;
    case WB_DONE: return cmd_row = r & timer = 1;
    else return false;
  endswitch;
end;

invariant "SRAM matches the architecture outside an update"
  forall r: row_t do changing(r) | sram[r] = arch[r] endforall;

-- holds only in A0
invariant "update starves"
  !SATURATE | phase = IDLE | phase = START | phase = HOLD | phase = READ_ASK |
  phase = WB_ASK;
