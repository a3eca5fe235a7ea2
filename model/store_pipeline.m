-- Lane store pipeline

const
  BANKS: 2;
  RING: 6;
  WINDOW: 4;
  MAX_DIST: 4;
  HISTORY: 3;
  OUTPUT: 7;
  MAX_LEN: 2;
  INPUT_SLOTS: 2;
  INPUT_WORDS: 7;

type
  bank_t: 0..BANKS-1;
  slot_t: 0..RING-1;
  pos_t: 0..OUTPUT;
  out_pos_t: 0..OUTPUT-1;
  dist_t: 1..MAX_DIST;
  len_t: 1..MAX_LEN;
  hist_t: 0..HISTORY-1;
  word_t: 0..INPUT_WORDS;

  -- literal of position p: p; byte k before the chunk start: OUTPUT + k - 1;
  -- pending token for that byte: OUTPUT + MAX_DIST + k - 1
  value_t: 0..OUTPUT+2*MAX_DIST-1;

  store_slot_t: record
    value: value_t;
    pos: out_pos_t;
    drained: boolean;
  end;

  source_t: enum { SRC_LITERAL, SRC_HISTORY, SRC_STORE, SRC_BEFORE };

var
  -- reference output
  ref: array[out_pos_t] of value_t;
  issued: pos_t;

  -- decoder command in the copy engine
  cmd_active: boolean;
  cmd_literal: boolean;
  cmd_left: 0..MAX_LEN;
  cmd_dist: dist_t;

  -- copy engine
  pos: pos_t;
  token_mode: boolean;
  history: array[hist_t] of value_t;
  read_valid: boolean;
  read_pos: out_pos_t;
  read_data: value_t;
  read_data_pos: out_pos_t;

  -- write assembly buffer
  asm_valid: boolean;
  asm_pos: out_pos_t;
  asm_value: value_t;
  asm_slipped: boolean;

  -- store banks, one token per word
  store: array[slot_t] of store_slot_t;

  -- drain
  drain_pos: pos_t;
  drain_read: boolean;
  drain_read_pos: out_pos_t;
  drain_data: value_t;
  drain_data_pos: out_pos_t;

  -- capture and bit reader on the input ring
  input: array[0..INPUT_SLOTS-1] of word_t;
  captured: word_t;
  consumed: word_t;
  bit_read: boolean;
  bit_word: word_t;
  bit_ready: 0..INPUT_SLOTS;

  -- resolver
  halt: enum { RUNNING, HALTING, HALTED, RESOLVED };
  resolve_pos: pos_t;

function bank_of_pos(p: out_pos_t): bank_t;
begin
  return (p % RING) % BANKS;
end;

function bank_of_input(i: word_t): bank_t;
begin
  return i % INPUT_SLOTS;
end;

function pending_of(v: value_t): value_t;
begin
  if v >= OUTPUT & v < OUTPUT + MAX_DIST then return v + MAX_DIST; endif;
  return v;
end;

-- value a token at p must have when stored
function expected(p: out_pos_t): value_t;
begin
  if token_mode then return pending_of(ref[p]); endif;
  return ref[p];
end;

function needs_store_read(): boolean;
begin
  return cmd_active & !cmd_literal & cmd_dist > HISTORY & cmd_dist <= pos;
end;

function pipeline_empty(): boolean;
begin
  return !asm_valid & !read_valid;
end;

procedure push_history(v: value_t);
begin
  for i := HISTORY - 1 to 1 by -1 do
    if isundefined(history[i-1]) then undefine history[i]; else history[i] := history[i-1]; endif;
  endfor;
  history[0] := v;
end;

-- a byte slot is reused when drained and more than WINDOW back; token mode never reuses
function slot_free(p: out_pos_t): boolean;
var s: slot_t;
begin
  s := p % RING;
  if isundefined(store[s].pos) then return true; endif;
  if token_mode then return false; endif;
  return store[s].drained & store[s].pos + WINDOW < p;
end;

startstate "reset"
begin
  undefine ref;
  issued := 0;
  cmd_active := false;
  undefine cmd_literal;
  cmd_left := 0;
  undefine cmd_dist;
  pos := 0;
  token_mode := true;
  undefine history;
  read_valid := false;
  undefine read_pos;
  undefine read_data;
  undefine read_data_pos;
  asm_valid := false;
  undefine asm_pos;
  undefine asm_value;
  asm_slipped := false;
  undefine store;
  drain_pos := 0;
  drain_read := false;
  undefine drain_read_pos;
  undefine drain_data;
  undefine drain_data_pos;
  undefine input;
  captured := 0;
  consumed := 0;
  bit_read := false;
  undefine bit_word;
  bit_ready := 0;
  halt := RUNNING;
  resolve_pos := 0;
end;

-- One rule is one clock cycle. The parameters are the environment: the
-- command the decoder offers, merger back-pressure and the resolver's HALT.
ruleset literal: boolean; len: len_t; dist: dist_t; offer: boolean;
        drain_ok: boolean; halt_now: boolean do
  rule "clock"
    (literal -> len = 1 & dist = 1) &
    (!offer -> literal) &
    (halt_now -> token_mode & halt = RUNNING)
  ==>
  var
    busy: array[bank_t] of boolean;
    write_bank: bank_t;
    copy_read: boolean; copy_bank: bank_t;
    want_drain: boolean;
    v: value_t; src: source_t; p: out_pos_t; s: slot_t;
    produce: boolean; write_now: boolean;
  begin
    for b: bank_t do busy[b] := false; endfor;

    -- resolver access has priority
    if halt = HALTED & resolve_pos < pos then
      p := resolve_pos;
      s := p % RING;
      busy[bank_of_pos(p)] := true;
      assert !isundefined(store[s].pos) & store[s].pos = p "resolver rewrites a slot that does not hold its token";
      assert store[s].value = pending_of(ref[p]) "resolver reads a wrong token";
      store[s].value := ref[p];
      resolve_pos := resolve_pos + 1;
    endif;

    -- a write that slipped once wins its bank
    if asm_valid & asm_slipped then
      write_bank := bank_of_pos(asm_pos);
      if !busy[write_bank] then busy[write_bank] := true; endif;
    endif;

    -- copy engine read for the next token
    copy_read := false;
    if halt = RUNNING & needs_store_read() & !read_valid & pos < OUTPUT &
       (token_mode -> pos < RING) then
      copy_bank := bank_of_pos(pos - cmd_dist);
      if !busy[copy_bank] then
        busy[copy_bank] := true;
        copy_read := true;
      endif;
    endif;

    -- drain read, behind the copy engine
    want_drain := drain_ok & !token_mode & halt = RUNNING & !drain_read & drain_pos < pos &
                  !(asm_valid & asm_pos = drain_pos);
    if want_drain then
      if busy[bank_of_pos(drain_pos)] then want_drain := false; endif;
    endif;
    if want_drain then busy[bank_of_pos(drain_pos)] := true; endif;

    -- assembly buffer write, which slips once on a read to its bank
    write_now := false;
    if asm_valid then
      write_bank := bank_of_pos(asm_pos);
      if asm_slipped then
        write_now := true;
      elsif busy[write_bank] then
        asm_slipped := true;
      else
        busy[write_bank] := true;
        write_now := true;
      endif;
    endif;

    -- store read data of last cycle
    if drain_read then
      s := drain_read_pos % RING;
      assert drain_data_pos = drain_read_pos & drain_data = ref[drain_read_pos] "drain read a wrong value";
      store[s].drained := true;
      drain_read := false;
      undefine drain_read_pos;
      undefine drain_data;
      undefine drain_data_pos;
      drain_pos := drain_pos + 1;
    endif;

    -- copy engine makes one token
    produce := false;
    -- a token whose read is in flight still completes after HALT
    if (halt = RUNNING | halt = HALTING & read_valid) & cmd_active & pos < OUTPUT &
       (!asm_valid | write_now) &
       (token_mode -> pos < RING) & slot_free(pos) then
      if halt = HALTING & !read_valid then
      elsif cmd_literal then
        v := ref[pos];
        produce := true;
      elsif cmd_dist > pos then
        -- before the chunk start: a pending token, or the window once resolved
        if token_mode then v := pending_of(ref[pos]); else v := ref[pos]; endif;
        produce := true;
      elsif cmd_dist <= HISTORY then
        v := history[cmd_dist - 1];
        produce := true;
      elsif read_valid then
        assert read_data_pos = pos - cmd_dist "copy read a slot that does not hold its source";
        v := read_data;
        produce := true;
      endif;
    endif;
    if produce then
      assert v = expected(pos) "copy engine made a wrong token";
      push_history(v);
      if read_valid then
        read_valid := false;
        undefine read_pos;
        undefine read_data;
        undefine read_data_pos;
      endif;
    endif;

    -- store write from the assembly buffer
    if write_now then
      s := asm_pos % RING;
      assert slot_free(asm_pos) | (!isundefined(store[s].pos) & store[s].pos = asm_pos)
             "store slot overwritten while still owned";
      store[s].value := asm_value;
      store[s].pos := asm_pos;
      store[s].drained := false;
      asm_valid := false;
      asm_slipped := false;
      undefine asm_pos;
      undefine asm_value;
    endif;

    if produce then
      asm_valid := true;
      asm_pos := pos;
      asm_value := v;
      asm_slipped := false;
      pos := pos + 1;
      cmd_left := cmd_left - 1;
      if cmd_left = 0 then
        cmd_active := false;
        undefine cmd_literal;
        undefine cmd_dist;
      endif;
    endif;

    -- store reads issued this cycle return next cycle
    if copy_read & !produce then
      s := (pos - cmd_dist) % RING;
      read_valid := true;
      read_pos := pos - cmd_dist;
      read_data := store[s].value;
      read_data_pos := store[s].pos;
    endif;
    if want_drain then
      s := drain_pos % RING;
      drain_read := true;
      drain_read_pos := drain_pos;
      drain_data := store[s].value;
      drain_data_pos := store[s].pos;
    endif;

    -- bit reader, then capture, on banks left free
    if bit_read then
      assert input[bit_word % INPUT_SLOTS] = bit_word "bit reader read a wrong word";
      bit_read := false;
      bit_ready := bit_ready + 1;
      undefine bit_word;
    endif;
    if !bit_read & consumed + bit_ready < captured & bit_ready < 1 &
       !busy[bank_of_input(consumed + bit_ready)] then
      busy[bank_of_input(consumed + bit_ready)] := true;
      bit_read := true;
      bit_word := consumed + bit_ready;
    endif;
    if captured < INPUT_WORDS & captured < consumed + INPUT_SLOTS &
       !busy[bank_of_input(captured)] then
      input[captured % INPUT_SLOTS] := captured;
      captured := captured + 1;
    endif;

    -- decoder hands over a command once it has read a word
    if offer & !cmd_active & bit_ready > 0 & issued < OUTPUT & issued + len <= OUTPUT &
       (!literal -> !token_mode | dist <= MAX_DIST) &
       (!token_mode & !literal -> dist <= issued) then
      cmd_active := true;
      cmd_literal := literal;
      cmd_left := len;
      cmd_dist := dist;
      for k := 0 to MAX_LEN - 1 do
        if k < len then
          if literal then
            ref[issued + k] := issued + k;
          elsif dist > issued + k then
            ref[issued + k] := OUTPUT + dist - (issued + k) - 1;
          else
            ref[issued + k] := ref[issued + k - dist];
          endif;
        endif;
      endfor;
      issued := issued + len;
      bit_ready := bit_ready - 1;
      consumed := consumed + 1;
    endif;

    -- HALT finishes the copy pipeline first
    if halt_now then halt := HALTING; endif;
    if halt = HALTING & pipeline_empty() then halt := HALTED; endif;
  end;
end;

-- RESUME reloads the history from the resolved store, then runs in byte mode
rule "resume"
  halt = HALTED & resolve_pos = pos
==>
var p: 0..OUTPUT;
begin
  for i: hist_t do
    if i < pos then
      p := pos - 1 - i;
      history[i] := store[p % RING].value;
    endif;
  endfor;
  token_mode := false;
  halt := RUNNING;
  resolve_pos := 0;
end;

rule "done, restart"
  pos = OUTPUT & issued = OUTPUT & drain_pos = OUTPUT & !asm_valid & !drain_read &
  !bit_read & !read_valid
==>
begin
  undefine ref;
  issued := 0;
  pos := 0;
  token_mode := true;
  undefine history;
  undefine store;
  drain_pos := 0;
  undefine input;
  captured := 0;
  consumed := 0;
  bit_ready := 0;
  halt := RUNNING;
  resolve_pos := 0;
end;


invariant "history holds the last tokens"
  halt = RUNNING ->
  forall i: hist_t do
    i < pos & !isundefined(ref[pos - 1 - i]) -> history[i] = expected(pos - 1 - i)
  endforall;
