-- Chunk protocol

const
  LANES: 3;
  CHUNKS: 4;
  WINDOW: 2;
  RING: 3;
  TOKEN_CAP: 1;
  ME_DEPTH: 5;
  EV_DEPTH: 6;
  FIRST_POS: 2;
  LAST_POS: 12;

  -- stream choices, cut down by run_models.sh for each configuration
  MAX_UNITS: 2;
  ERRORS: 1;
  FALSE_STARTS: 1;
  PASSED_STARTS: 1;
  CUTS: 1;
  MEMBER_SPLITS: 1;
  BLOCK_SPLITS: 1;

  -- 1: a lane abandons a start as the frozen RTL does, with ABANDON and a search for a later candidate, and the
  -- resolver halts a block start before it confirms it
  SEARCH: 0;

  -- 1 (with SEARCH): the fixed protocol, in which CONFIRM and HALT name their start, a lane that has left that
  -- start decodes it again, CONFIRMED answers CONFIRM and a STOP at a start that the successor has left points
  -- the successor back there
  NAMED: 0;

type
  lane_t: scalarset(LANES);
  chunk_t: 0..CHUNKS-1;
  chunk_end_t: 0..CHUNKS;
  unit_t: 0..2*CHUNKS-1;
  count_t: 1..MAX_UNITS;
  pos_t: 0..LAST_POS;
  slot_t: 0..RING-1;

  start_t: enum { ST_FIRST, ST_MEMBER, ST_BLOCK, ST_CONT, ST_SKIP };
  fate_t: enum { FATE_REAL, FATE_ABANDON, FATE_PASSED };

  content_t: enum { SLOT_TOKEN, SLOT_JUNK, SLOT_BYTE, SLOT_WINDOW };
  store_slot_t: record
    content: content_t;
    unit: unit_t;
    pos: pos_t;
    drained: boolean;
    member_end: boolean;
  end;

  end_kind_t: enum { END_SPLIT, END_CUT, END_STREAM };

  me_op_t: enum { ME_CONFIRM, ME_HALT, ME_RESUME, ME_SET_STOP, ME_INPUT_MORE,
                  ME_DRAIN_GO, ME_FREE };
  me_t: record
    op: me_op_t;
    chunk: chunk_end_t;
    pos: pos_t;
  end;

  ev_code_t: enum { EV_CONTINUATION, EV_STOP, EV_NEED_INPUT, EV_PASSED, EV_ERROR,
                    EV_DRAINED, EV_HALTED, EV_FREED, EV_ABANDON, EV_CONFIRMED };
  ev_t: record
    code: ev_code_t;
    chunk: chunk_end_t;
    pos: pos_t;
  end;

  beat_kind_t: enum { DR_DATA, DR_SEGMENT };
  seg_kind_t: enum { SEG_PART, SEG_FAILED };
  beat_t: record
    kind: beat_kind_t;
    unit: unit_t;
    member_end: boolean;
    seg: seg_kind_t;
  end;

  cap_t: enum { CAP_FREE, CAP_HOLDING };
  dec_t: enum { DEC_RUN, DEC_FULL, DEC_NEED, DEC_STOPPED, DEC_DONE, DEC_ERROR, DEC_NONE, DEC_SEARCH };

  lane_state_t: record
    cap: cap_t;
    chunk: chunk_t;
    start: start_t;
    dec: dec_t;
    token_mode: boolean;
    confirmed: boolean;
    halted: boolean;
    current: chunk_t;
    produced: 0..2;
    input: chunk_t;
    consumed: boolean;
    stop: chunk_end_t;
    stream_end: boolean;
    write_pos: pos_t;
    drain_pos: pos_t;
    store: array[slot_t] of store_slot_t;
    draining: boolean;
    final_sent: boolean;
    fail_point: chunk_end_t;
  end;

  chunk_state_t: enum { CS_LIVE, CS_CONT, CS_MOVED, CS_DROPPED, CS_DONE };
  chunk_rec_t: record
    state: chunk_state_t;
    lane: lane_t;
    host: lane_t;
    split: boolean;
  end;

  host_t: record
    busy: boolean;
    own: chunk_t;
    last: chunk_t;
    host: boolean;
    confirmed: boolean;
    resolved: boolean;
    failed: boolean;
    stop: chunk_end_t;
    stopped: boolean;
    passed: chunk_t;
    need_input: boolean;
    drain_sent: boolean;
    drained: boolean;
    started: boolean;
    confirm_wanted: boolean;
    free_wanted: boolean;
    free_sent: boolean;
    abandoned: boolean;
    confirm_sent: boolean;
  end;

  job_t: enum { JOB_NONE, JOB_HALT, JOB_TOKENS, JOB_WINDOW, JOB_RESUME };

var
  -- stream as chosen by the dispatcher
  kind: array[chunk_t] of start_t;
  fate: array[chunk_t] of fate_t;
  units: array[chunk_t] of count_t;
  member_end: array[chunk_t] of boolean;
  data_error: array[chunk_t] of boolean;
  errors_left: 0..1;
  stream_fails: boolean;
  fail_at: chunk_end_t;

  -- dispatcher
  next_chunk: chunk_end_t;
  resync: boolean;

  -- channels
  me: array[lane_t] of record q: array[0..ME_DEPTH-1] of me_t; n: 0..ME_DEPTH; end;
  ev: array[lane_t] of record q: array[0..EV_DEPTH-1] of ev_t; n: 0..EV_DEPTH; end;

  lane: array[lane_t] of lane_state_t;

  -- resolver
  table: array[chunk_t] of chunk_rec_t;
  hosts: array[lane_t] of host_t;
  job: job_t;
  job_lane: lane_t;
  job_pred: lane_t;
  job_pos: pos_t;
  job_end: pos_t;
  failed_chunk: chunk_end_t;
  member_failed: boolean;

  -- merger
  out_chunk: chunk_end_t;
  out_unit: 0..2;
  failed_closed: boolean;

-- stream helpers

function is_start(c: chunk_t): boolean;
begin
  return kind[c] = ST_FIRST | kind[c] = ST_MEMBER | (kind[c] = ST_BLOCK & fate[c] = FATE_REAL);
end;

function first_unit(c: chunk_t): unit_t;
begin
  return 2 * c;
end;

function last_unit(c: chunk_t): unit_t;
begin
  return 2 * c + units[c] - 1;
end;

-- the unit before u in the stream, or -1 at a member start
function prev_unit(u: unit_t): -1..2*CHUNKS-1;
var c: chunk_t;
begin
  c := u / 2;
  if u % 2 = 1 then return u - 1; endif;
  if c = 0 then return -1; endif;
  if kind[c] = ST_FIRST | kind[c] = ST_MEMBER then return -1; endif;
  return last_unit(c - 1);
end;

-- chunks from the failure up to the next member start are lost
function lost(c: chunk_t): boolean;
begin
  if !stream_fails | c < fail_at then return false; endif;
  for k: chunk_t do
    if k > fail_at & k <= c & !isundefined(kind[k]) & (kind[k] = ST_FIRST | kind[k] = ST_MEMBER) then
      return false;
    endif;
  endfor;
  return true;
end;

-- channel helpers

procedure send_me(l: lane_t; op: me_op_t; c: chunk_end_t; p: pos_t);
begin
  assert me[l].n < ME_DEPTH "move-east queue overflow";
  me[l].q[me[l].n].op := op;
  if op = ME_SET_STOP | op = ME_INPUT_MORE | NAMED = 1 & (op = ME_CONFIRM | op = ME_HALT) then
    me[l].q[me[l].n].chunk := c;
  endif;
  if op = ME_RESUME then me[l].q[me[l].n].pos := p; endif;
  me[l].n := me[l].n + 1;
end;

procedure pop_me(l: lane_t);
begin
  for i := 1 to ME_DEPTH - 1 do me[l].q[i-1] := me[l].q[i]; endfor;
  undefine me[l].q[ME_DEPTH-1];
  me[l].n := me[l].n - 1;
end;

procedure send_ev(l: lane_t; code: ev_code_t; c: chunk_end_t; p: pos_t);
begin
  assert ev[l].n < EV_DEPTH "event queue overflow";
  ev[l].q[ev[l].n].code := code;
  if code = EV_STOP | code = EV_PASSED | code = EV_CONTINUATION | code = EV_ERROR |
     code = EV_DRAINED | code = EV_NEED_INPUT | code = EV_ABANDON | code = EV_CONFIRMED then
    ev[l].q[ev[l].n].chunk := c;
  endif;
  if code = EV_HALTED | code = EV_DRAINED then ev[l].q[ev[l].n].pos := p; endif;
  ev[l].n := ev[l].n + 1;
end;

procedure pop_ev(l: lane_t);
begin
  for i := 1 to EV_DEPTH - 1 do ev[l].q[i-1] := ev[l].q[i]; endfor;
  undefine ev[l].q[EV_DEPTH-1];
  ev[l].n := ev[l].n - 1;
end;

-- lane helpers

procedure clear_store(l: lane_t);
begin
  for s: slot_t do undefine lane[l].store[s]; endfor;
end;

procedure release_lane(l: lane_t);
begin
  undefine lane[l];
  lane[l].cap := CAP_FREE;
  send_ev(l, EV_FREED, 0, 0);
end;

-- a slot may be written when empty, or drained (window copies never drain)
-- and more than WINDOW positions behind the write
function slot_reusable(l: lane_t; p: pos_t): boolean;
var s: slot_t;
begin
  s := p % RING;
  if isundefined(lane[l].store[s].content) then return true; endif;
  if lane[l].store[s].pos + WINDOW >= p then return false; endif;
  if lane[l].store[s].content = SLOT_WINDOW then return true; endif;
  return lane[l].store[s].content = SLOT_BYTE & lane[l].store[s].drained;
end;

procedure write_slot(l: lane_t; p: pos_t; c: content_t; u: unit_t; mend: boolean);
var s: slot_t;
begin
  s := p % RING;
  assert slot_reusable(l, p) "store slot overwritten while still owned";
  lane[l].store[s].content := c;
  lane[l].store[s].unit := u;
  lane[l].store[s].pos := p;
  lane[l].store[s].drained := false;
  lane[l].store[s].member_end := mend;
end;

function tokens_held(l: lane_t): 0..RING;
var n: 0..RING;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(lane[l].store[s].content) &
       (lane[l].store[s].content = SLOT_TOKEN | lane[l].store[s].content = SLOT_JUNK) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- resolver helpers

function next_start_after(c: chunk_t): chunk_end_t;
begin
  -- the stop of a host is the first later chunk that still has a live start
  for k: chunk_t do
    if k > c then
      if isundefined(table[k].state) then
        -- not assigned yet: it has a start when the chunk before it was split
        if !isundefined(kind[k]) & (kind[k] = ST_MEMBER | kind[k] = ST_BLOCK) then return k; endif;
        return CHUNKS;
      endif;
      if table[k].state != CS_CONT then return k; endif;
    endif;
  endfor;
  return CHUNKS;
end;

-- a stop is final once the successor there is confirmed
function stop_final(l: lane_t): boolean;
var c: chunk_end_t; s: lane_t;
begin
  if hosts[l].failed then return true; endif;
  if !hosts[l].stopped then return false; endif;
  c := hosts[l].stop;
  if c = CHUNKS then return true; endif;
  if isundefined(table[c].state) then return false; endif;
  if table[c].state = CS_DROPPED | table[c].state = CS_DONE then return true; endif;
  if table[c].state != CS_LIVE | isundefined(table[c].lane) then return false; endif;
  s := table[c].lane;
  return hosts[s].busy & hosts[s].confirmed;
end;

-- a stopped host keeps its store until its successor no longer needs the window
function window_released(l: lane_t): boolean;
var c: chunk_end_t; s: lane_t;
begin
  if !stop_final(l) then return false; endif;
  if hosts[l].failed then return true; endif;
  c := hosts[l].stop;
  if c = CHUNKS then return true; endif;
  if kind[c] = ST_MEMBER | kind[c] = ST_FIRST then return true; endif;
  if table[c].state = CS_DROPPED | table[c].state = CS_DONE then return true; endif;
  s := table[c].lane;
  return hosts[s].resolved | hosts[s].failed;
end;

function room(l: lane_t): boolean;
begin
  return me[l].n + 2 <= ME_DEPTH;
end;

procedure drop_lane(l: lane_t);
begin
  if hosts[l].busy then hosts[l].free_wanted := true; endif;
end;

-- close the member that failed at chunk fc (CHUNKS: at the end of the stream)
procedure member_error(l: lane_t; fc: chunk_end_t);
var found: boolean;
begin
  assert !member_failed "second member failure in one run";
  assert stream_fails & fc = fail_at "member failure at the wrong place";
  member_failed := true;
  failed_chunk := fc;
  hosts[l].failed := true;
  -- a lane being resolved still has its good bytes resolved before they drain
  if job != JOB_NONE & job_pred = l then
    job := JOB_NONE;
    undefine job_lane;
    undefine job_pred;
    undefine job_pos;
    undefine job_end;
  endif;
  found := false;
  for c: chunk_t do
    if !found & c > fc & !isundefined(table[c].state) then
      if kind[c] = ST_MEMBER then
        found := true;
        if table[c].state = CS_LIVE then
          hosts[table[c].lane].confirm_wanted := true;
          if NAMED = 0 then hosts[table[c].lane].confirmed := true; endif;
          hosts[table[c].lane].resolved := true;
        endif;
      elsif table[c].state != CS_DONE then
        table[c].state := CS_DROPPED;
        if !isundefined(table[c].lane) then
          if table[c].lane != l then drop_lane(table[c].lane); endif;
        endif;
      endif;
    endif;
  endfor;
  if !found then resync := true; endif;
end;

-- merger helpers

procedure merger_skip();
begin
  while out_chunk < CHUNKS & !isundefined(units[out_chunk]) &
        (kind[out_chunk] = ST_SKIP | out_unit = units[out_chunk] |
         (lost(out_chunk) & failed_closed)) do
    out_chunk := out_chunk + 1;
    out_unit := 0;
  endwhile;
end;

function history_held(l: lane_t; u: unit_t): boolean;
begin
  return exists s: slot_t do
    !isundefined(lane[l].store[s].content) & lane[l].store[s].unit = u &
    (lane[l].store[s].content = SLOT_BYTE | lane[l].store[s].content = SLOT_WINDOW)
  endexists;
end;

startstate "reset"
begin
  undefine kind;
  undefine fate;
  undefine units;
  undefine member_end;
  undefine data_error;
  errors_left := ERRORS;
  stream_fails := false;
  fail_at := CHUNKS;
  next_chunk := 0;
  resync := false;
  undefine me;
  undefine ev;
  for l: lane_t do
    me[l].n := 0;
    ev[l].n := 0;
    undefine lane[l];
    lane[l].cap := CAP_FREE;
    undefine hosts[l];
    hosts[l].busy := false;
  endfor;
  undefine table;
  job := JOB_NONE;
  undefine job_lane;
  undefine job_pred;
  undefine job_pos;
  undefine job_end;
  failed_chunk := CHUNKS;
  member_failed := false;
  out_chunk := 0;
  out_unit := 0;
  failed_closed := false;
end;

-------------------------------------------------------------------------------
-- dispatcher

-- ASSIGN is taken at once: the resolver sends a lane no command before its
-- START, so a later arrival of ASSIGN changes nothing the model can see
procedure lane_assign(l: lane_t; c: chunk_t; s: start_t; k: end_kind_t);
begin
  assert lane[l].cap = CAP_FREE "ASSIGN to a busy lane";
  lane[l].cap := CAP_HOLDING;
  lane[l].stream_end := (k = END_STREAM);
  lane[l].chunk := c;
  lane[l].start := s;
  lane[l].token_mode := (s = ST_BLOCK);
  lane[l].confirmed := (s = ST_FIRST);
  lane[l].halted := false;
  if s = ST_CONT then lane[l].dec := DEC_NONE; else lane[l].dec := DEC_RUN; endif;
  lane[l].current := c;
  lane[l].produced := 0;
  lane[l].input := c;
  lane[l].consumed := false;
  lane[l].stop := CHUNKS;
  lane[l].write_pos := FIRST_POS;
  lane[l].drain_pos := FIRST_POS;
  lane[l].draining := false;
  lane[l].final_sent := false;
end;

-- the split at the chunk end also fixes what the successor's start is
procedure split_after(c: chunk_t; cut: boolean; f: fate_t);
begin
  table[c].split := !cut & c < CHUNKS - 1;
  if c < CHUNKS - 1 then
    if cut then
      kind[c + 1] := ST_CONT;
    elsif member_end[c] then
      kind[c + 1] := ST_MEMBER;
    else
      kind[c + 1] := ST_BLOCK;
    endif;
    fate[c + 1] := f;
  endif;
end;

ruleset l: lane_t; n: count_t; e: boolean; err: boolean; cut: boolean; f: fate_t do
  rule "assign chunk"
    next_chunk < CHUNKS & !hosts[l].busy &
    (next_chunk > 0 & resync -> member_end[next_chunk-1]) &
    (err -> errors_left = 1) &
    (next_chunk = CHUNKS - 1 & !e -> errors_left = 1 & !err) &
    (next_chunk = CHUNKS - 1 -> !cut) &
    (next_chunk = CHUNKS - 1 | e | cut -> f = FATE_REAL) &
    (e -> !cut) &
    (cut -> CUTS = 1) &
    (next_chunk < CHUNKS - 1 & !cut & e -> MEMBER_SPLITS = 1) &
    (next_chunk < CHUNKS - 1 & !cut & !e -> BLOCK_SPLITS = 1) &
    (next_chunk = CHUNKS - 1 & !e -> SEARCH = 0) &
    (f = FATE_ABANDON -> FALSE_STARTS = 1) &
    (f = FATE_PASSED -> PASSED_STARTS = 1)
  ==>
  var c: chunk_t; s: start_t; k: end_kind_t;
  begin
    c := next_chunk;
    if c = 0 | resync then
      kind[c] := ST_FIRST;
      fate[c] := FATE_REAL;
      resync := false;
    endif;
    s := kind[c];
    if !isundefined(table[c].state) then s := ST_CONT; endif;
    units[c] := n;
    member_end[c] := e;
    data_error[c] := err;
    if err | (c = CHUNKS - 1 & !e) then errors_left := 0; stream_fails := true; endif;
    if err then fail_at := c; endif;
    if c = CHUNKS - 1 then k := END_STREAM; elsif cut then k := END_CUT; else k := END_SPLIT; endif;

    lane_assign(l, c, s, k);
    hosts[l].busy := true;
    hosts[l].own := c;
    hosts[l].last := c;
    hosts[l].host := (s != ST_CONT);
    hosts[l].confirmed := (s = ST_FIRST);
    hosts[l].resolved := (s = ST_FIRST | s = ST_MEMBER);
    hosts[l].failed := false;
    hosts[l].stop := CHUNKS;
    hosts[l].stopped := false;
    hosts[l].need_input := false;
    hosts[l].drain_sent := false;
    hosts[l].drained := false;
    hosts[l].started := true;
    hosts[l].confirm_wanted := false;
    hosts[l].free_wanted := false;
    hosts[l].free_sent := false;
    hosts[l].abandoned := false;
    hosts[l].confirm_sent := false;
    table[c].lane := l;
    table[c].host := l;
    if s = ST_CONT then table[c].state := CS_CONT; else table[c].state := CS_LIVE; endif;
    split_after(c, cut, f);
    next_chunk := c + 1;
  end;
end;

-- after a failure with no held member start, the stream is read up to the
-- next member header without assigning a lane
ruleset e: boolean; f: fate_t do
  rule "skip chunk"
    next_chunk < CHUNKS & resync &
    !member_end[next_chunk-1] & (next_chunk = CHUNKS - 1 -> e) &
    (next_chunk = CHUNKS - 1 | e -> f = FATE_REAL) &
    (f = FATE_ABANDON -> FALSE_STARTS = 1) &
    (f = FATE_PASSED -> PASSED_STARTS = 1)
  ==>
  begin
    kind[next_chunk] := ST_SKIP;
    units[next_chunk] := 1;
    member_end[next_chunk] := e;
    data_error[next_chunk] := false;
    undefine table[next_chunk];
    split_after(next_chunk, false, f);
    next_chunk := next_chunk + 1;
  end;
end;

-------------------------------------------------------------------------------
-- lane: commands on the move-east bus

-- go back to the chunk's own start, whose input is still in the store
procedure restart(l: lane_t; token: boolean);
begin
  clear_store(l);
  lane[l].dec := DEC_RUN;
  lane[l].token_mode := token;
  lane[l].current := lane[l].chunk;
  lane[l].input := lane[l].chunk;
  lane[l].produced := 0;
  lane[l].consumed := false;
  lane[l].write_pos := FIRST_POS;
  lane[l].drain_pos := FIRST_POS;
end;

ruleset l: lane_t do
  rule "lane takes command"
    me[l].n > 0
  ==>
  var m: me_t;
  begin
    m := me[l].q[0];
    pop_me(l);
    assert lane[l].cap != CAP_FREE "command to a free lane";
    switch m.op
    case ME_CONFIRM:
      assert !lane[l].confirmed & (lane[l].start = ST_MEMBER | lane[l].start = ST_BLOCK) "unexpected CONFIRM";
      if NAMED = 1 then
        assert m.chunk = lane[l].chunk "CONFIRM names another start";
        if lane[l].dec = DEC_SEARCH | lane[l].dec = DEC_NONE then restart(l, false); endif;
        send_ev(l, EV_CONFIRMED, lane[l].chunk, 0);
      endif;
      lane[l].confirmed := true;
      -- the frozen lane takes a CONFIRM after its abandon as it comes
      if SEARCH = 0 & lane[l].dec = DEC_NONE then
        -- the start was abandoned before the confirm came, so it is a decode error
        lane[l].dec := DEC_ERROR;
        send_ev(l, EV_ERROR, lane[l].fail_point, 0);
      endif;
    case ME_HALT:
      assert (lane[l].confirmed | SEARCH = 1) & !lane[l].halted "unexpected HALT";
      if NAMED = 1 then
        assert m.chunk = lane[l].chunk & lane[l].start = ST_BLOCK & !lane[l].confirmed "HALT names another start";
        if lane[l].dec = DEC_SEARCH | lane[l].dec = DEC_NONE then restart(l, true); endif;
      endif;
      lane[l].halted := true;
      send_ev(l, EV_HALTED, 0, lane[l].write_pos);
    case ME_RESUME:
      assert lane[l].halted & lane[l].token_mode "unexpected RESUME";
      lane[l].halted := false;
      lane[l].token_mode := false;
      lane[l].write_pos := m.pos;
      if lane[l].dec = DEC_FULL then lane[l].dec := DEC_RUN; endif;
    case ME_SET_STOP:
      -- SET_STOP can cross an abandon or an error, so those states ignore it
      if lane[l].dec != DEC_NONE & lane[l].dec != DEC_ERROR & lane[l].dec != DEC_DONE then
        if lane[l].dec = DEC_STOPPED & m.chunk != lane[l].stop then
          -- moved stop: carry on from the old one, which needs the next input
          lane[l].dec := DEC_NEED;
          lane[l].final_sent := false;
          send_ev(l, EV_NEED_INPUT, lane[l].current + 1, 0);
        elsif lane[l].dec = DEC_NEED & lane[l].consumed & m.chunk = lane[l].current + 1 &
              m.chunk < CHUNKS then
          -- a late stop at the point where the decoder waits is checked there
          if is_start(m.chunk) & fate[lane[l].chunk] = FATE_REAL then
            lane[l].dec := DEC_STOPPED;
            send_ev(l, EV_STOP, m.chunk, 0);
          else
            send_ev(l, EV_PASSED, m.chunk, 0);
          endif;
        endif;
        lane[l].stop := m.chunk;
      endif;
    case ME_INPUT_MORE:
      if lane[l].dec != DEC_ERROR then
        assert lane[l].dec = DEC_NEED "INPUT_MORE to a lane that does not wait for input";
        assert m.chunk = lane[l].current + 1 "moved input out of stream order";
        assert lane[l].input = m.chunk "INPUT_MORE before the input was written";
        lane[l].current := m.chunk;
        lane[l].produced := 0;
        lane[l].consumed := false;
        lane[l].dec := DEC_RUN;
        if m.chunk = CHUNKS - 1 then lane[l].stream_end := true; endif;
      endif;
    case ME_DRAIN_GO:
      assert lane[l].confirmed & !lane[l].draining "unexpected DRAIN_GO";
      lane[l].draining := true;
    case ME_FREE:
      release_lane(l);
    endswitch;
  end;
end;

-------------------------------------------------------------------------------
-- lane: decoder and store writes

function holding(l: lane_t): boolean;
begin
  return lane[l].cap = CAP_HOLDING;
end;

function decoding(l: lane_t): boolean;
begin
  return holding(l) &
         lane[l].dec = DEC_RUN & !lane[l].halted &
         !isundefined(lane[l].input) & lane[l].input = lane[l].current;
end;

function fails_here(l: lane_t): boolean;
var x: chunk_t;
begin
  x := lane[l].current;
  return lane[l].produced = 0 &
         (data_error[x] | x = lane[l].chunk & fate[x] = FATE_ABANDON);
end;

-- the output is kept until the resolver answers, because a CONFIRM may be on its way
procedure abandon(l: lane_t; at: chunk_end_t);
begin
  if SEARCH = 1 then
    -- the frozen lane drops its output at once and reports the abandon before it searches on
    clear_store(l);
    lane[l].write_pos := FIRST_POS;
    lane[l].produced := 0;
    lane[l].dec := DEC_SEARCH;
    send_ev(l, EV_ABANDON, lane[l].chunk, 0);
  else
    lane[l].dec := DEC_NONE;
    lane[l].fail_point := at;
    send_ev(l, EV_CONTINUATION, lane[l].chunk, 0);
  endif;
end;

ruleset l: lane_t do
  rule "lane hits an invalid code"
    decoding(l) & fails_here(l)
  ==>
  begin
    if lane[l].confirmed then
      lane[l].dec := DEC_ERROR;
      send_ev(l, EV_ERROR, lane[l].current, 0);
    else
      abandon(l, lane[l].current);
    endif;
  end;

  rule "lane writes a token"
    decoding(l) & !fails_here(l) & lane[l].token_mode &
    lane[l].produced < units[lane[l].current]
  ==>
  var x: chunk_t; u: unit_t;
  begin
    x := lane[l].current;
    u := 2 * x + lane[l].produced;
    if tokens_held(l) >= TOKEN_CAP then
      lane[l].dec := DEC_FULL;
    else
      if x = lane[l].chunk & fate[x] = FATE_PASSED then
        write_slot(l, lane[l].write_pos, SLOT_JUNK, u, false);
      else
        write_slot(l, lane[l].write_pos, SLOT_TOKEN, u,
                   lane[l].produced + 1 = units[x] & member_end[x]);
      endif;
      lane[l].write_pos := lane[l].write_pos + 1;
      lane[l].produced := lane[l].produced + 1;
    endif;
  end;

  -- byte mode waits for the drain when the slot is still needed
  rule "lane writes a byte"
    decoding(l) & !fails_here(l) & !lane[l].token_mode &
    lane[l].produced < units[lane[l].current] &
    lane[l].write_pos < lane[l].drain_pos + RING
  ==>
  var x: chunk_t; u: unit_t;
  begin
    x := lane[l].current;
    u := 2 * x + lane[l].produced;
    assert lane[l].write_pos < LAST_POS "write position out of range";
    write_slot(l, lane[l].write_pos, SLOT_BYTE, u,
               lane[l].produced + 1 = units[x] & member_end[x]);
    lane[l].write_pos := lane[l].write_pos + 1;
    lane[l].produced := lane[l].produced + 1;
  end;

  -- members start only at chunk boundaries here, so a search finds no later candidate
  rule "lane ends its search"
    holding(l) & lane[l].dec = DEC_SEARCH
  ==>
  begin
    lane[l].dec := DEC_NONE;
    send_ev(l, EV_CONTINUATION, lane[l].chunk, 0);
  end;

  rule "lane ends its input"
    decoding(l) & !fails_here(l) &
    lane[l].produced = units[lane[l].current] &
    (lane[l].current + 1 = lane[l].stop | lane[l].cap = CAP_HOLDING | lane[l].current != lane[l].chunk)
  ==>
  var x: chunk_t;
  begin
    x := lane[l].current;
    lane[l].consumed := true;
    if x + 1 = lane[l].stop & lane[l].stop < CHUNKS then
      if is_start(x + 1) & fate[lane[l].chunk] = FATE_REAL then
        lane[l].dec := DEC_STOPPED;
        send_ev(l, EV_STOP, x + 1, 0);
      else
        -- the last block runs past the successor's start
        lane[l].dec := DEC_NEED;
        send_ev(l, EV_PASSED, x + 1, 0);
        send_ev(l, EV_NEED_INPUT, lane[l].current + 1, 0);
      endif;
    elsif lane[l].stream_end then
      if member_end[x] then
        lane[l].dec := DEC_DONE;
        send_ev(l, EV_STOP, CHUNKS, 0);
      elsif lane[l].confirmed then
        -- truncated member
        lane[l].dec := DEC_ERROR;
        send_ev(l, EV_ERROR, CHUNKS, 0);
      else
        abandon(l, CHUNKS);
      endif;
    else
      lane[l].dec := DEC_NEED;
      send_ev(l, EV_NEED_INPUT, lane[l].current + 1, 0);
    endif;
  end;
end;

-------------------------------------------------------------------------------
-- lane: drain onto the drain bus


procedure merger_takes(b: beat_t);
begin
  merger_skip();
  if b.kind = DR_DATA then
    assert out_chunk < CHUNKS "data after the end of the stream";
    assert !(lost(out_chunk) & !failed_closed) "data where a failed member must close";
    assert b.unit = 2 * out_chunk + out_unit "output out of order";
    assert b.member_end = (out_unit + 1 = units[out_chunk] & member_end[out_chunk]) "member end misplaced";
    out_unit := out_unit + 1;
  elsif b.seg = SEG_FAILED then
    assert stream_fails & !failed_closed "failed member closed twice or without a failure";
    assert out_chunk = fail_at "failed member closed at the wrong place";
    failed_closed := true;
  endif;
  merger_skip();
end;

ruleset l: lane_t do
  rule "lane drains a byte"
    holding(l) & lane[l].draining & !lane[l].halted &
    lane[l].drain_pos < lane[l].write_pos &
    !isundefined(lane[l].store[lane[l].drain_pos % RING].content) &
    lane[l].store[lane[l].drain_pos % RING].content = SLOT_BYTE
  ==>
  var s: slot_t; b: beat_t;
  begin
    s := lane[l].drain_pos % RING;
    assert lane[l].store[s].pos = lane[l].drain_pos & !lane[l].store[s].drained "drain of a slot it does not own";
    undefine b;
    b.kind := DR_DATA;
    b.unit := lane[l].store[s].unit;
    b.member_end := lane[l].store[s].member_end;
    merger_takes(b);
    lane[l].store[s].drained := true;
    lane[l].drain_pos := lane[l].drain_pos + 1;
  end;

  rule "lane ends its drain"
    holding(l) & lane[l].draining & !lane[l].halted & !lane[l].final_sent &
    lane[l].drain_pos = lane[l].write_pos &
    (lane[l].dec = DEC_STOPPED | lane[l].dec = DEC_DONE | lane[l].dec = DEC_ERROR)
  ==>
  var b: beat_t;
  begin
    undefine b;
    b.kind := DR_SEGMENT;
    if lane[l].dec = DEC_ERROR then b.seg := SEG_FAILED; else b.seg := SEG_PART; endif;
    merger_takes(b);
    lane[l].final_sent := true;
    -- DRAINED names the stop it drained to, since that stop can still move
    if lane[l].dec = DEC_ERROR then
      send_ev(l, EV_DRAINED, lane[l].stop, 1);
    else
      send_ev(l, EV_DRAINED, lane[l].stop, 0);
    endif;
  end;
end;

-------------------------------------------------------------------------------
-- merger



-------------------------------------------------------------------------------
-- resolver: events

ruleset l: lane_t do
  rule "resolver takes event"
    ev[l].n > 0
  ==>
  var m: ev_t; c: chunk_t; p: lane_t;
  begin
    m := ev[l].q[0];
    pop_ev(l);
    if m.code = EV_FREED then
      assert hosts[l].busy & hosts[l].free_sent "unexpected FREED";
      for k: chunk_t do
        if !isundefined(table[k].lane) & table[k].lane = l &
           (table[k].state = CS_DROPPED | table[k].state = CS_MOVED | table[k].state = CS_DONE) then
          undefine table[k].lane;
        endif;
      endfor;
      undefine hosts[l];
      hosts[l].busy := false;
    elsif hosts[l].free_wanted then
      -- events already on their way from a lane being freed are dropped
    elsif !hosts[l].host & (m.code = EV_STOP | m.code = EV_PASSED | m.code = EV_NEED_INPUT) then
      -- decoder events of a start already found false are dropped
    else
      assert hosts[l].busy "event from a free lane";
      switch m.code
      case EV_CONTINUATION:
        c := hosts[l].own;
        -- a PASSED from the predecessor may have dropped this start already
        assert m.chunk = c "CONTINUATION for another chunk";
        -- a lane named in CONFIRM or HALT goes back to its start, so its search's end is ignored
        if hosts[l].host & !hosts[l].confirmed & (NAMED = 1 -> !hosts[l].confirm_sent) & table[c].state = CS_LIVE then
          table[c].state := CS_CONT;
          hosts[l].host := false;
        endif;
      case EV_STOP:
        assert hosts[l].host "STOP from a lane that is not decoding";
        if m.chunk = hosts[l].stop then
          hosts[l].stopped := true;
        elsif NAMED = 1 & m.chunk < CHUNKS then
          -- the successor has left the start where this lane stopped, so it is pointed back there
          if m.chunk = hosts[l].last + 1 & !isundefined(table[m.chunk].state) then
            if table[m.chunk].state = CS_CONT & !isundefined(table[m.chunk].lane) &
               kind[m.chunk] != ST_CONT then
              assert hosts[table[m.chunk].lane].abandoned "STOP at a start that was never abandoned";
              table[m.chunk].state := CS_LIVE;
              hosts[table[m.chunk].lane].host := true;
            endif;
          endif;
        endif;
      case EV_PASSED:
        -- only a confirmed lane proves that the start it passed is false
        assert hosts[l].host "PASSED from a lane that is not decoding";
        hosts[l].passed := m.chunk;
      case EV_NEED_INPUT:
        -- a wait is named by the input it waits for, since the stop can move meanwhile
        assert hosts[l].host "NEED_INPUT from a lane that is not decoding";
        if m.chunk = hosts[l].last + 1 then hosts[l].need_input := true; endif;
      case EV_ERROR:
        assert hosts[l].host & hosts[l].confirmed "ERROR from an unconfirmed lane";
        member_error(l, m.chunk);
      case EV_DRAINED:
        assert hosts[l].drain_sent "unexpected DRAINED";
        if hosts[l].failed then
          hosts[l].drained := (m.pos = 1);
        else
          hosts[l].drained := (m.chunk = hosts[l].stop);
        endif;
      case EV_ABANDON:
        -- the frozen resolver notes an abandon only while the start is unconfirmed
        assert SEARCH = 1 & m.chunk = hosts[l].own "unexpected ABANDON";
        if hosts[l].host & !hosts[l].confirmed then hosts[l].abandoned := true; endif;
      case EV_CONFIRMED:
        assert NAMED = 1 & hosts[l].confirm_sent & m.chunk = hosts[l].own & !hosts[l].confirmed "unexpected CONFIRMED";
        hosts[l].confirmed := true;
      case EV_HALTED:
        assert job = JOB_HALT & job_lane = l "unexpected HALTED";
        if NAMED = 1 then
          send_me(l, ME_CONFIRM, hosts[l].own, 0);
        elsif SEARCH = 1 then
          -- the frozen resolver confirms a halted successor whatever it has reported meanwhile
          send_me(l, ME_CONFIRM, 0, 0);
          hosts[l].confirmed := true;
        endif;
        job := JOB_TOKENS;
        job_pos := FIRST_POS;
        job_end := m.pos;
      endswitch;
    endif;
  end;
end;

-------------------------------------------------------------------------------
-- resolver: own actions

-- The resolver is one state machine, so its own actions are taken one at a
-- time, by kind in a fixed priority order. Events are taken by a separate rule.

-- resolves a token unit
function can_resolves_a_token_unit(): boolean;
begin
  return
    job = JOB_TOKENS & job_pos < job_end;
end;

procedure do_resolves_a_token_unit();
  var s: slot_t; u: unit_t; r: -1..2*CHUNKS-1; first: unit_t;
begin
s := job_pos % RING;
assert !isundefined(lane[job_lane].store[s].content) &
       lane[job_lane].store[s].content = SLOT_TOKEN &
       lane[job_lane].store[s].pos = job_pos "resolver reads a token slot the lane does not hold";
u := lane[job_lane].store[s].unit;
first := first_unit(lane[job_lane].chunk);

-- look up every pending reference in the predecessor
r := prev_unit(u);
for k := 1 to WINDOW do
  if r >= 0 & r < first then
    assert history_held(job_pred, r) "pending reference not found in the predecessor's window";
  endif;
  if r >= 0 then r := prev_unit(r); endif;
endfor;

lane[job_lane].store[s].content := SLOT_BYTE;
lane[job_lane].store[s].drained := false;
job_pos := job_pos + 1;
end;

-- finishes tokens
function can_finishes_tokens(): boolean;
begin
  return
    job = JOB_TOKENS & job_pos = job_end;
end;

procedure do_finishes_tokens();
begin
job := JOB_WINDOW;
job_pos := FIRST_POS;
end;

-- copies window
function can_copies_window(): boolean;
begin
  return
    job = JOB_WINDOW & job_pos > 0;
end;

procedure do_copies_window();
  var r: -1..2*CHUNKS-1; own: 0..LAST_POS; p: pos_t;
begin
own := job_end - FIRST_POS;
p := job_pos - 1;
if own + (FIRST_POS - p) <= WINDOW then
  -- unit that sits FIRST_POS - p units before the successor's first unit
  r := prev_unit(first_unit(lane[job_lane].chunk));
  if FIRST_POS - p = 2 & r >= 0 then r := prev_unit(r); endif;
  if r >= 0 then
    assert history_held(job_pred, r) "window copy source missing in the predecessor";
    write_slot(job_lane, p, SLOT_WINDOW, r, false);
  endif;
endif;
job_pos := p;
end;

-- The resolver owns the halted successor's store, and its predecessor only
-- drains, so the whole resolution is one step. Only RESUME, which needs room
-- on the move-east bus, is taken on its own.
procedure do_resolves_successor();
begin
  while can_resolves_a_token_unit() do do_resolves_a_token_unit(); endwhile;
  do_finishes_tokens();
  while can_copies_window() do do_copies_window(); endwhile;
end;

-- resumes successor
function can_resumes_successor(): boolean;
begin
  return
    job = JOB_WINDOW & job_pos = 0 & room(job_lane);
end;

procedure do_resumes_successor();
begin
send_me(job_lane, ME_RESUME, 0, job_end);
hosts[job_lane].resolved := true;
job := JOB_NONE;
undefine job_lane;
undefine job_pred;
undefine job_pos;
undefine job_end;
end;

-- drops a passed start
function can_drops_a_passed_start(l: lane_t): boolean;
begin
  return
    hosts[l].busy & !hosts[l].free_wanted & hosts[l].confirmed & !isundefined(hosts[l].passed);
end;

procedure do_drops_a_passed_start(l: lane_t);
  var c: chunk_t;
begin
  c := hosts[l].passed;
  undefine hosts[l].passed;
  if isundefined(table[c].state) then
    -- passed before it was assigned: it will be assigned as a continuation
    table[c].state := CS_CONT;
  elsif table[c].state = CS_LIVE then
    assert !hosts[table[c].lane].confirmed "a confirmed start was passed";
    table[c].state := CS_CONT;
    hosts[table[c].lane].host := false;
  endif;
end;

-- confirms successor
function can_confirms_successor(l: lane_t): boolean;
begin
  return
    hosts[l].busy & hosts[l].host & hosts[l].confirmed & hosts[l].resolved &
    hosts[l].stopped & hosts[l].stop < CHUNKS & !hosts[l].failed &
    !isundefined(table[hosts[l].stop].state) &
    table[hosts[l].stop].state = CS_LIVE & !hosts[table[hosts[l].stop].lane].confirmed &
    hosts[table[hosts[l].stop].lane].started & room(table[hosts[l].stop].lane) &
    (NAMED = 1 -> !hosts[table[hosts[l].stop].lane].confirm_sent) &
    (NAMED = 0 -> !hosts[table[hosts[l].stop].lane].abandoned) &
    (kind[hosts[l].stop] = ST_BLOCK -> job = JOB_NONE);
end;

procedure do_confirms_successor(l: lane_t);
  var s: lane_t;
begin
  s := table[hosts[l].stop].lane;
  hosts[s].confirm_sent := true;
  if NAMED = 1 then
    -- the start counts as confirmed only when the lane answers, because it may be abandoned meanwhile
    if kind[hosts[l].stop] = ST_BLOCK then
      send_me(s, ME_HALT, hosts[l].stop, 0);
      job := JOB_HALT;
      job_lane := s;
      job_pred := l;
    else
      send_me(s, ME_CONFIRM, hosts[l].stop, 0);
    endif;
    return;
  endif;
  if kind[hosts[l].stop] = ST_BLOCK & SEARCH = 1 then
    -- the frozen resolver sends CONFIRM only once the lane has halted
    send_me(s, ME_HALT, 0, 0);
    job := JOB_HALT;
    job_lane := s;
    job_pred := l;
    return;
  endif;
  send_me(s, ME_CONFIRM, 0, 0);
  hosts[s].confirmed := true;
  if kind[hosts[l].stop] = ST_BLOCK then
    send_me(s, ME_HALT, 0, 0);
    job := JOB_HALT;
    job_lane := s;
    job_pred := l;
  endif;
end;

-- closes a member whose start the successor abandoned where this lane stopped
function can_closes_an_abandoned_start(l: lane_t): boolean;
var c: chunk_end_t;
begin
  if SEARCH = 0 | NAMED = 1 | !hosts[l].busy | hosts[l].free_wanted | !hosts[l].host | !hosts[l].confirmed |
     !hosts[l].resolved | !hosts[l].stopped | hosts[l].failed | !hosts[l].drain_sent | !hosts[l].drained then
    return false;
  endif;
  c := hosts[l].stop;
  if c = CHUNKS then return false; endif;
  if isundefined(table[c].state) then return false; endif;
  if table[c].state != CS_LIVE then return false; endif;
  return hosts[table[c].lane].abandoned & !hosts[table[c].lane].confirmed;
end;

-- The error segment goes into the drain ring ahead of lane 0 once this lane has drained, so the merger takes it
-- next, and the member's bytes in the abandoning lane are lost.
procedure do_closes_an_abandoned_start(l: lane_t);
var c: chunk_t; b: beat_t;
begin
  c := hosts[l].stop;
  undefine b;
  b.kind := DR_SEGMENT;
  b.seg := SEG_FAILED;
  merger_takes(b);
  member_error(l, c);
  table[c].state := CS_DROPPED;
  drop_lane(table[c].lane);
end;

-- moves a stop
function can_moves_a_stop(l: lane_t): boolean;
begin
  return
    room(l) & hosts[l].busy & hosts[l].started & hosts[l].host & !hosts[l].free_wanted & !hosts[l].failed &
    !isundefined(table[hosts[l].own].split) &
    next_start_after(hosts[l].last) != hosts[l].stop;
end;

procedure do_moves_a_stop(l: lane_t);
begin
  hosts[l].stop := next_start_after(hosts[l].last);
  hosts[l].stopped := false;
  hosts[l].drained := false;
  send_me(l, ME_SET_STOP, hosts[l].stop, 0);
end;

-- moves input
function can_moves_input(x: chunk_t): boolean;
begin
  return
    !isundefined(table[x].state) & table[x].state = CS_CONT & x > 0 &
    !isundefined(table[x].lane) &
    !isundefined(table[x-1].host) &
    hosts[table[x-1].host].busy & hosts[table[x-1].host].host &
    hosts[table[x-1].host].last = x - 1 &
    hosts[table[x-1].host].confirmed & hosts[table[x-1].host].need_input &
    !hosts[table[x-1].host].failed &
    holding(table[x].lane) & !isundefined(lane[table[x].lane].input) &
    lane[table[x].lane].input = x & room(table[x-1].host);
end;

procedure do_moves_input(x: chunk_t);
  var h: lane_t;
begin
  h := table[x-1].host;
  assert lane[h].consumed & lane[h].confirmed | lane[h].consumed & hosts[h].confirmed "input slot reused before it is free";
  lane[h].input := x;
  send_me(h, ME_INPUT_MORE, x, 0);
  hosts[h].last := x;
  hosts[h].need_input := false;
  table[x].state := CS_MOVED;
  table[x].host := h;
  drop_lane(table[x].lane);
end;

-- starts drain
function can_starts_drain(l: lane_t): boolean;
begin
  return
    room(l) & hosts[l].busy & hosts[l].started & !hosts[l].free_wanted & hosts[l].confirmed &
    !hosts[l].confirm_wanted & !hosts[l].drain_sent &
    (hosts[l].host | hosts[l].failed) &
    forall k: lane_t do
    k = l | !hosts[k].busy | hosts[k].free_wanted | !hosts[k].host & !hosts[k].failed |
    hosts[k].own > hosts[l].own | hosts[k].drained & stop_final(k)
    endforall;
end;

procedure do_starts_drain(l: lane_t);
begin
  send_me(l, ME_DRAIN_GO, 0, 0);
  hosts[l].drain_sent := true;
end;

-- frees a drained lane
function can_frees_a_drained_lane(l: lane_t): boolean;
begin
  return
    hosts[l].busy & !hosts[l].free_wanted & hosts[l].drained &
    !(job != JOB_NONE & (job_lane = l | job_pred = l)) &
    window_released(l);
end;

procedure do_frees_a_drained_lane(l: lane_t);
begin
  for k: chunk_t do
    if !isundefined(table[k].host) & table[k].host = l &
       (table[k].state = CS_LIVE | table[k].state = CS_MOVED) then
      table[k].state := CS_DONE;
    endif;
  endfor;
  drop_lane(l);
end;

-- sends FREE
function can_send_free(l: lane_t): boolean;
begin
  return
    room(l) & hosts[l].busy & hosts[l].started & hosts[l].free_wanted & !hosts[l].free_sent &
    !(job != JOB_NONE & (job_lane = l | job_pred = l));
end;

procedure do_send_free(l: lane_t);
begin
  send_me(l, ME_FREE, 0, 0);
  hosts[l].free_sent := true;
end;

-- sends CONFIRM to a new member
function can_send_confirm(l: lane_t): boolean;
begin
  return
    room(l) & hosts[l].busy & hosts[l].started & hosts[l].confirm_wanted & !hosts[l].free_wanted;
end;

procedure do_send_confirm(l: lane_t);
begin
  send_me(l, ME_CONFIRM, hosts[l].own, 0);
  hosts[l].confirm_sent := true;
  hosts[l].confirm_wanted := false;
end;

-- highest-priority action the resolver has, 11 when it has none
function resolver_rank(): 0..11;
begin
  -- the frozen resolver does nothing else while it waits for HALTED
  if SEARCH = 1 & job = JOB_HALT then return 11; endif;
  if job = JOB_TOKENS then return 0; endif;
  if can_resumes_successor() then return 1; endif;
  if exists l: lane_t do can_drops_a_passed_start(l) endexists then return 2; endif;
  if exists l: lane_t do can_confirms_successor(l) endexists then return 3; endif;
  if exists l: lane_t do can_closes_an_abandoned_start(l) endexists then return 10; endif;
  if exists l: lane_t do can_moves_a_stop(l) endexists then return 4; endif;
  if exists x: chunk_t do can_moves_input(x) endexists then return 5; endif;
  if exists l: lane_t do can_starts_drain(l) endexists then return 6; endif;
  if exists l: lane_t do can_frees_a_drained_lane(l) endexists then return 7; endif;
  if exists l: lane_t do can_send_free(l) endexists then return 8; endif;
  if exists l: lane_t do can_send_confirm(l) endexists then return 9; endif;
  return 11;
end;

function lane_action(r: 0..11; l: lane_t): boolean;
begin
  switch r
  case 2: return can_drops_a_passed_start(l);
  case 3: return can_confirms_successor(l);
  case 4: return can_moves_a_stop(l);
  case 6: return can_starts_drain(l);
  case 7: return can_frees_a_drained_lane(l);
  case 8: return can_send_free(l);
  case 9: return can_send_confirm(l);
  case 10: return can_closes_an_abandoned_start(l);
  else return false;
  endswitch;
end;

rule "resolver step"
  resolver_rank() <= 1 | resolver_rank() = 5
==>
var done: boolean;
begin
  switch resolver_rank()
  case 0: do_resolves_successor();
  case 1: do_resumes_successor();
  else
    done := false;
    for x: chunk_t do
      if !done & can_moves_input(x) then do_moves_input(x); done := true; endif;
    endfor;
  endswitch;
end;

-- The arbiter between lanes is left open: any lane with an action of the
-- highest kind may go first, so lanes stay symmetric.
ruleset l: lane_t do
  rule "resolver step for a lane"
    lane_action(resolver_rank(), l)
  ==>
  begin
    switch resolver_rank()
    case 2: do_drops_a_passed_start(l);
    case 3: do_confirms_successor(l);
    case 4: do_moves_a_stop(l);
    case 6: do_starts_drain(l);
    case 7: do_frees_a_drained_lane(l);
    case 8: do_send_free(l);
    case 10: do_closes_an_abandoned_start(l);
    else do_send_confirm(l);
    endswitch;
  end;
end;

-------------------------------------------------------------------------------
-- end of stream

function stream_done(): boolean;
begin
  return next_chunk = CHUNKS &
         forall l: lane_t do !hosts[l].busy & me[l].n = 0 & ev[l].n = 0 &
                             true endforall;
end;

rule "stream done, restart"
  stream_done()
==>
begin
  merger_skip();
  assert out_chunk = CHUNKS "output incomplete at the end of the stream";
  assert !stream_fails | failed_closed "failed member ends without its closing beat";
  stream_fails := false;
  fail_at := CHUNKS;
  undefine kind;
  undefine fate;
  undefine units;
  undefine member_end;
  undefine data_error;
  errors_left := ERRORS;
  next_chunk := 0;
  resync := false;
  undefine lane;
  undefine hosts;
  for l: lane_t do
    lane[l].cap := CAP_FREE;
    hosts[l].busy := false;
  endfor;
  undefine table;
  failed_chunk := CHUNKS;
  member_failed := false;
  out_chunk := 0;
  out_unit := 0;
  failed_closed := false;
end;

-------------------------------------------------------------------------------
-- properties


-- last unit of history a lane must hold, or -1 when it needs none yet
function history_end(l: lane_t): -1..2*CHUNKS-1;
begin
  if lane[l].write_pos > FIRST_POS then
    return lane[l].store[(lane[l].write_pos - 1) % RING].unit;
  endif;
  if lane[l].start = ST_BLOCK then return prev_unit(first_unit(lane[l].chunk)); endif;
  return -1;
end;

invariant "confirmed lane holds its window"
  forall l: lane_t do
    lane[l].cap = CAP_HOLDING &
    lane[l].confirmed & !lane[l].token_mode & !lane[l].halted &
    lane[l].dec != DEC_ERROR & lane[l].dec != DEC_NONE & lane[l].dec != DEC_SEARCH
    ->
    (history_end(l) < 0 | history_held(l, history_end(l))) &
    (history_end(l) < 0 | prev_unit(history_end(l)) < 0 |
     history_held(l, prev_unit(history_end(l))))
  endforall;

invariant "one confirmed decoder per input"
  forall a: lane_t do forall b: lane_t do
    a != b &
    lane[a].cap = CAP_HOLDING &
    lane[b].cap = CAP_HOLDING &
    lane[a].confirmed & lane[b].confirmed &
    lane[a].dec != DEC_NONE & lane[a].dec != DEC_ERROR & lane[a].dec != DEC_SEARCH &
    lane[b].dec != DEC_NONE & lane[b].dec != DEC_ERROR & lane[b].dec != DEC_SEARCH
    -> lane[a].current != lane[b].current
  endforall endforall;
