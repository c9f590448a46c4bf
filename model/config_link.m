-- Credit link and configuration stream, one rule per cycle

const
  CREDITS: 8;
  SEQS: 4;
  OUTSTANDING: 3;
  -- false: ingress counters skip the rst_n pin register
  SENDER_SYNC_RESET: true;
  -- false: ready ignores busy
  READY_WAITS: true;

type
  credit_t: 0..CREDITS;
  seq_t: 0..SEQS-1;
  index_t: 0..2;
  count_t: 1..3;
  -- packet kinds of the source
  kind_t: enum { ONE, READ, WRITE, LONG, CUT, STRAY };

  beat_t: record
    start: boolean;
    last: boolean;
    kind: kind_t;
    seq: seq_t;
  end;

  parser_t: enum { HUNT, COLLECT };
  engine_t: enum { IDLE, EXEC, RESP };

  expect_t: record
    seq: seq_t;
    droppable: boolean;
  end;

var
  -- reset
  rst_q: boolean;

  -- credit link
  credits: credit_t;
  lookup_q: boolean;
  lane: credit_t;
  credit_q: boolean;

  -- configuration source
  src_valid: boolean;
  src_kind: kind_t;
  src_index: index_t;
  src_seq: seq_t;
  next_seq: seq_t;

  -- input side
  in_ready: boolean;
  in_valid: boolean;
  in_beat: beat_t;
  held_valid: boolean;
  held: beat_t;
  parser: parser_t;
  hdr_kind: kind_t;
  hdr_seq: seq_t;
  hdr_count: count_t;

  -- command engine and response register
  engine: engine_t;
  cmd_seq: seq_t;
  cmd_read: boolean;
  out_valid: boolean;
  out_start: boolean;
  out_last: boolean;
  out_seq: seq_t;
  out_left: 0..2;

  -- receiver and scoreboard
  rcv_open: boolean;
  rcv_seq: seq_t;
  expect_count: 0..OUTSTANDING;
  expect: array [0..OUTSTANDING-1] of expect_t;
  owed: 0..2;

function sent_length(k: kind_t): 1..3;
begin
  switch k
    case WRITE: return 3;
    case LONG: return 2;
    else return 1;
  endswitch;
end;

function header_length(k: kind_t): 1..3;
begin
  if k = WRITE | k = CUT then return 3; endif;
  return 1;
end;

function live_commands(): 0..OUTSTANDING;
var n: 0..OUTSTANDING;
begin
  n := 0;
  for i: 0..OUTSTANDING-1 do
    if i < expect_count then
      if !expect[i].droppable then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure pop_expect();
begin
  assert expect_count > 0 "response with no command";
  for i: 0..OUTSTANDING-2 do
    expect[i] := expect[i+1];
  endfor;
  undefine expect[OUTSTANDING-1];
  expect_count := expect_count - 1;
end;

procedure push_expect(s: seq_t);
begin
  assert expect_count < OUTSTANDING "scoreboard full";
  expect[expect_count].seq := s;
  expect[expect_count].droppable := false;
  expect_count := expect_count + 1;
end;

procedure clear_header();
begin
  parser := HUNT;
  undefine hdr_kind;
  undefine hdr_seq;
  undefine hdr_count;
end;

-- packet end
procedure end_packet(good: boolean);
begin
  if good then
    engine := EXEC;
    cmd_seq := hdr_seq;
    cmd_read := hdr_kind = READ;
  else
    engine := RESP;
    out_valid := true;
    out_start := true;
    out_last := true;
    out_seq := hdr_seq;
    out_left := 0;
  endif;
  clear_header();
end;

procedure hunt(b: beat_t);
begin
  if b.start then
    hdr_kind := b.kind;
    hdr_seq := b.seq;
    hdr_count := 1;
    if b.last then
      end_packet(header_length(b.kind) = 1);
    else
      parser := COLLECT;
    endif;
  endif;
end;

procedure collect(b: beat_t);
begin
  if b.start then
    end_packet(false);
    held_valid := true;
    held := b;
    owed := owed + 1;
  else
    assert hdr_count < 3 "packet longer than any command";
    hdr_count := hdr_count + 1;
    if b.last then
      end_packet(hdr_count = header_length(hdr_kind));
    endif;
  endif;
end;

procedure receive(start: boolean; last: boolean; s: seq_t);
begin
  if start then
    if rcv_open then
      assert expect_count > 0 & expect[0].seq = rcv_seq "open response lost its command";
      assert expect[0].droppable "live command with a cut response";
      pop_expect();
    endif;
    while expect_count > 0 & expect[0].seq != s & expect[0].droppable do
      pop_expect();
    end;
    assert expect_count > 0 "response nobody waits for";
    assert expect[0].seq = s "response out of order or missing";
    if last then
      pop_expect();
      rcv_open := false;
      undefine rcv_seq;
    else
      rcv_open := true;
      rcv_seq := s;
    endif;
  else
    assert rcv_open "response beat without header";
    if last then
      assert expect_count > 0 & expect[0].seq = rcv_seq "response tail mismatch";
      pop_expect();
      rcv_open := false;
      undefine rcv_seq;
    endif;
  endif;
end;

procedure reset_table();
begin
  lookup_q := false;
  lane := 0;
  credit_q := false;
  in_valid := false;
  undefine in_beat;
  held_valid := false;
  undefine held;
  clear_header();
  engine := IDLE;
  undefine cmd_seq;
  undefine cmd_read;
  out_valid := false;
  out_start := false;
  out_last := false;
  undefine out_seq;
  undefine out_left;
  owed := 0;
end;

startstate "power up in reset"
begin
  rst_q := true;
  credits := CREDITS;
  src_valid := false;
  undefine src_kind;
  undefine src_index;
  undefine src_seq;
  next_seq := 0;
  in_ready := false;
  rcv_open := false;
  undefine rcv_seq;
  expect_count := 0;
  undefine expect;
  reset_table();
end;

ruleset rst_n: boolean; send: boolean; grant: boolean; offer: 0..6;
        finish: boolean; take: boolean do
rule "clock"
  (!send | credits > 0) & (!grant | lane > 0) &
  (offer = 0 | !src_valid) & (!finish | engine = EXEC) & (!take | out_valid)
==>
var
  kind: kind_t;
  beat: beat_t;
  in_taken: boolean;
  busy: boolean;
  sender_reset: boolean;
  ready_next: boolean;
  engine_was: engine_t;
begin

  -- source offers a new packet
  if offer != 0 then
    switch offer
      case 1: kind := ONE;
      case 2: kind := READ;
      case 3: kind := WRITE;
      case 4: kind := LONG;
      case 5: kind := CUT;
      else kind := STRAY;
    endswitch;
    src_valid := true;
    src_kind := kind;
    src_index := 0;
    if kind != STRAY then
      src_seq := next_seq;
      next_seq := (next_seq + 1) % SEQS;
    endif;
  endif;

  -- beat on the wires
  in_taken := in_ready & src_valid;
  if in_taken then
    beat.kind := src_kind;
    beat.start := src_index = 0 & src_kind != STRAY;
    beat.last := src_index = sent_length(src_kind) - 1 & src_kind != CUT;
    if src_kind = STRAY then
      undefine beat.seq;
    else
      beat.seq := src_seq;
    endif;
    if beat.start then
      push_expect(src_seq);
    endif;
    if src_index + 1 = sent_length(src_kind) then
      src_valid := false;
      undefine src_kind;
      undefine src_index;
      undefine src_seq;
    else
      src_index := src_index + 1;
    endif;
  else
    undefine beat;
  endif;

  -- response beat on the wires
  if take then
    receive(out_start, out_last, out_seq);
  endif;

  -- commands cut by reset may stay unanswered
  if !rst_n | rst_q then
    for i: 0..OUTSTANDING-1 do
      if i < expect_count then expect[i].droppable := true; endif;
    endfor;
  endif;

  -- ingress counter
  if SENDER_SYNC_RESET then
    sender_reset := rst_q;
  else
    sender_reset := !rst_n;
  endif;
  if sender_reset then
    credits := CREDITS;
  else
    if send then credits := credits - 1; endif;
    if credit_q then
      assert credits < CREDITS "credit with a full counter";
      credits := credits + 1;
    endif;
  endif;

  if rst_q then
    reset_table();
    ready_next := false;

    -- nothing from before the reset can still arrive
    if rcv_open then
      assert expect_count > 0 & expect[0].seq = rcv_seq "open response lost its command";
      rcv_open := false;
      undefine rcv_seq;
    endif;
    while expect_count > 0 do
      assert expect[0].droppable "live command in reset";
      pop_expect();
    end;
  else

    -- lane and credit return
    if lookup_q then
      assert lane < CREDITS "lookup into a full lane";
      lane := lane + 1;
    endif;
    if grant then
      lane := lane - 1;
    endif;
    credit_q := grant;
    lookup_q := send & !sender_reset;

    -- response register and engine
    engine_was := engine;
    busy := engine != IDLE | held_valid;
    if engine = EXEC & finish then
      engine := RESP;
      out_valid := true;
      out_start := true;
      out_last := !cmd_read;
      out_seq := cmd_seq;
      if cmd_read then out_left := 2; else out_left := 0; endif;
      undefine cmd_seq;
      undefine cmd_read;
    elsif engine = RESP then
      if out_valid then
        if take then
          out_valid := false;
          if out_left = 0 then
            engine := IDLE;
            undefine out_seq;
            undefine out_left;
          endif;
        endif;
      else
        out_valid := true;
        out_start := false;
        out_left := out_left - 1;
        out_last := out_left = 0;
      endif;
    endif;

    -- beat processing
    if in_valid then
      assert !busy "beat arrived while busy";
      assert owed > 0 "beat processed twice";
      owed := owed - 1;
      if parser = HUNT then
        hunt(in_beat);
      else
        collect(in_beat);
      endif;
    elsif held_valid & engine_was = IDLE then
      owed := owed - 1;
      held_valid := false;
      hunt(held);
      undefine held;
    endif;
    busy := busy | engine != IDLE | held_valid;

    -- input register
    if in_taken then
      assert !in_valid "two beats in two cycles";
      in_valid := true;
      in_beat := beat;
      owed := owed + 1;
    else
      in_valid := false;
      undefine in_beat;
    endif;

    ready_next := !in_ready & (!busy | !READY_WAITS) & rst_n;
  endif;

  in_ready := ready_next;
  rst_q := !rst_n;
end;
end;

invariant "credits conserved"
  credits + (lookup_q ? 1 : 0) + lane + (credit_q ? 1 : 0) = CREDITS;

invariant "no beat lost"
  owed = (in_valid ? 1 : 0) + (held_valid ? 1 : 0);

invariant "one response at a time"
  engine = RESP | !out_valid;

invariant "no beat taken while busy"
  !(in_ready & (engine != IDLE | held_valid));

liveness "every live command answered"
  live_commands() = 0;

liveness "credits come home"
  credits = CREDITS;
