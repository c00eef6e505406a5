-- limp-home buffer ownership of one panel, as messages between the control
-- and SRAM domains

const
  WORDS: 2;
  FIFO_DEPTH: 3;
  RESETS: 4;

type
  idx_t: 0..1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  latch_t: enum {L_NONE, L_NORMAL, L_LIMP};
  settle_t: enum {S_LEVEL, S_REPORT, S_DONE};
  cause_t: enum {C_NONE, C_NOT_FREE, C_OVERRUN, C_OVERFLOW, C_SHORT, C_SRAM_RESET};

  -- live and offset are ghost fields that the design never reads
  word_msg_t: record
    first: boolean;
    target: idx_t;
    offset: word_t;
    live: boolean;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    slot: array[0..FIFO_DEPTH-1] of word_msg_t;
  end;

  -- good: part of the last load committed into the buffer
  -- live: written at its own offset by the running load
  cell_t: enum {BAD, LIVE, GOOD};

  level_t: record
    on: boolean;
    idx: idx_t;
  end;

var
  -- supervisor (control clock)
  valid: boolean;
  valid_idx: idx_t;
  committed_status: boolean;
  loading: boolean;
  committing: boolean;
  target: idx_t;
  count: count_t;
  settle: settle_t;
  cause: cause_t;

  -- crossings
  level_sram: level_t;
  report_ctrl: level_t;
  fifo: fifo_t;

  -- frame store and bank controller (SRAM clock)
  lgf_valid: boolean;
  committed: boolean;
  latch: latch_t;
  latch_idx: idx_t;
  addr_valid: boolean;
  addr_buf: idx_t;
  addr_pos: word_t;

  -- external memory, limp-home buffers only
  mem: array[idx_t] of array[word_t] of cell_t;

  -- ghosts
  good_since_reset: boolean;
  behaved: boolean;
  resets_left: 0..RESETS;

function level_ctrl(): level_t;
var l: level_t;
begin
  l.on := valid;
  if l.on then
    l.idx := valid_idx;
  else
    undefine l.idx;
  endif;
  return l;
end;

function report_sram(): level_t;
var l: level_t;
begin
  l.on := latch = L_LIMP;
  if l.on then
    l.idx := latch_idx;
  else
    undefine l.idx;
  endif;
  return l;
end;

function same_level(a: level_t; b: level_t): boolean;
begin
  if a.on != b.on then
    return false;
  endif;
  return !a.on | a.idx = b.idx;
end;

function free(): boolean;
begin
  return settle = S_DONE & !(report_ctrl.on & report_ctrl.idx = target);
end;

procedure fifo_push(m: word_msg_t);
begin
  assert fifo.count < FIFO_DEPTH "fifo overflow";
  fifo.slot[fifo.count] := m;
  fifo.count := fifo.count + 1;
end;

procedure fifo_pop();
begin
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo.count then
      fifo.slot[i] := fifo.slot[i+1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.slot[fifo.count];
end;

procedure fifo_clear();
begin
  fifo.count := 0;
  undefine fifo.slot;
end;

procedure addr_clear();
begin
  addr_valid := false;
  undefine addr_buf;
  undefine addr_pos;
end;

-- the running load is over: its words no longer count
procedure load_dead();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo.count then
      fifo.slot[i].live := false;
    endif;
  endfor;
  for k: idx_t do for w: word_t do
    if mem[k][w] = LIVE then
      mem[k][w] := BAD;
    endif;
  endfor; endfor;
end;

procedure load_idle();
begin
  loading := false;
  committing := false;
  undefine target;
  undefine count;
  undefine settle;
  behaved := false;
end;

procedure load_fail(c: cause_t);
begin
  assert cause = C_NONE "second cause for one load";
  cause := c;
  load_dead();
  load_idle();
end;

procedure control_idle();
begin
  valid := false;
  undefine valid_idx;
  committed_status := false;
  load_idle();
  cause := C_NONE;
end;

startstate
begin
  control_idle();
  level_sram.on := false;
  undefine level_sram.idx;
  report_ctrl.on := false;
  undefine report_ctrl.idx;
  fifo_clear();
  lgf_valid := false;
  committed := false;
  latch := L_NONE;
  undefine latch_idx;
  addr_clear();
  for k: idx_t do for w: word_t do
    mem[k][w] := BAD;
  endfor; endfor;
  good_since_reset := false;
  behaved := false;
  resets_left := RESETS;
end;

-- controller: start, abandoning a running load
rule "start"
  !behaved
==>
begin
  if loading then
    load_dead();
  endif;
  loading := true;
  committing := false;
  target := valid ? 1 - valid_idx : 0;
  count := 0;
  cause := C_NONE;
  -- free waits for the level of the start to reach the frame store and for
  -- the report of every latch taken before it
  if !same_level(level_sram, level_ctrl()) then
    settle := S_LEVEL;
  elsif !same_level(report_ctrl, report_sram()) then
    settle := S_REPORT;
  else
    settle := S_DONE;
  endif;
end;

-- controller: next word of the stream
rule "data word"
  loading & (!behaved | free() & count < WORDS & fifo.count < FIFO_DEPTH)
==>
var m: word_msg_t;
begin
  if !free() then
    load_fail(C_NOT_FREE);
  elsif count = WORDS then
    load_fail(C_OVERRUN);
  elsif fifo.count = FIFO_DEPTH then
    load_fail(C_OVERFLOW);
  else
    m.first := count = 0;
    m.target := target;
    m.offset := count;
    m.live := true;
    fifo_push(m);
    count := count + 1;
  endif;
end;

rule "commit"
  loading & !committing & (!behaved | count = WORDS)
==>
begin
  committing := true;
end;

-- controller: from here on it waits for free, sends the whole stream in
-- order and commits, and no domain reset comes
rule "controller behaves"
  loading & !behaved
==>
begin
  behaved := true;
end;

-- supervisor: commit after every word has reached the pins
rule "commit check"
  loading & committing & fifo.count = 0
==>
begin
  if count = WORDS then
    assert forall w: word_t do mem[target][w] = LIVE endforall
      "commit of a load that is not whole";
    for w: word_t do
      mem[target][w] := GOOD;
    endfor;
    valid := true;
    valid_idx := target;
    load_idle();
  else
    load_fail(C_SHORT);
  endif;
end;

-- crossings, each a delayed copy of its source level
rule "level to sram"
  !same_level(level_sram, level_ctrl()) | loading & settle = S_LEVEL
==>
begin
  level_sram := level_ctrl();
  if loading & settle = S_LEVEL then
    settle := same_level(report_ctrl, report_sram()) ? S_DONE : S_REPORT;
  endif;
end;

rule "report to control"
  !same_level(report_ctrl, report_sram()) | loading & settle = S_REPORT
==>
begin
  report_ctrl := report_sram();
  if loading & settle = S_REPORT then
    settle := S_DONE;
  endif;
end;

-- status copy of the committed bit, never used as a gate
rule "committed to control"
  committed_status != committed
==>
begin
  committed_status := committed;
end;

-- frame store: good frame committed, possibly during a load
rule "normal commit"
  !lgf_valid | !committed
==>
begin
  lgf_valid := true;
  committed := true;
  good_since_reset := true;
end;

-- frame store: latch at the output frame boundary
rule "boundary"
  true
==>
begin
  if lgf_valid then
    latch := L_NORMAL;
    undefine latch_idx;
  elsif level_sram.on & !committed then
    latch := L_LIMP;
    latch_idx := level_sram.idx;
    assert forall w: word_t do mem[latch_idx][w] = GOOD endforall
      "latched limp-home buffer not whole";
    assert valid & valid_idx = latch_idx | !same_level(level_sram, level_ctrl())
      "limp-home buffer that is not valid";
    assert !good_since_reset
      "limp-home frame after a good commit";
  else
    assert !(valid & same_level(level_sram, level_ctrl()) & !good_since_reset)
      "black while the valid limp-home frame is due";
    latch := L_NONE;
    undefine latch_idx;
  endif;
end;

-- bank controller: loader word to the pins
rule "bank write"
  fifo.count > 0
==>
var m: word_msg_t;
begin
  m := fifo.slot[0];
  fifo_pop();
  if m.first then
    addr_valid := true;
    addr_buf := m.target;
    addr_pos := 0;
  endif;
  assert addr_valid "loader word without an address";
  assert !(latch = L_LIMP & latch_idx = addr_buf)
    "loader word into a latched buffer";
  if m.live & m.offset = addr_pos & m.target = addr_buf then
    mem[addr_buf][addr_pos] := LIVE;
  else
    mem[addr_buf][addr_pos] := BAD;
  endif;
  if addr_pos = WORDS - 1 then
    addr_clear();
  else
    addr_pos := addr_pos + 1;
  endif;
end;

-- resets of one domain
rule "reset codec"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  latch := L_NONE;
  undefine latch_idx;
end;

rule "reset sram"
  resets_left > 0 & !behaved
==>
begin
  resets_left := resets_left - 1;
  lgf_valid := false;
  latch := L_NONE;
  undefine latch_idx;
  level_sram.on := false;
  undefine level_sram.idx;
  fifo_clear();
  addr_clear();
  -- the control domain sees the reset asserted asynchronously
  if loading then
    load_fail(C_SRAM_RESET);
  endif;
end;

rule "reset control"
  resets_left > 0 & !behaved
==>
begin
  resets_left := resets_left - 1;
  if loading then
    load_dead();
  endif;
  control_idle();
  report_ctrl.on := false;
  undefine report_ctrl.idx;
  fifo_clear();
  -- the copy of the control reset in the sram clock, asserted at once
  committed := false;
  good_since_reset := false;
end;

invariant "valid buffer whole"
  valid -> forall w: word_t do mem[valid_idx][w] = GOOD endforall;

invariant "latched buffer whole"
  latch = L_LIMP -> forall w: word_t do mem[latch_idx][w] = GOOD endforall;

invariant "committed status only after a good commit"
  committed_status -> good_since_reset;

liveness "a load that behaves completes"
  !(behaved & loading);
