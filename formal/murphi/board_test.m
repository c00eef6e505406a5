-- board test of SRAM bank A against the frame stores of both panels, the
-- limp-home loader and the decoders, as messages between the clock domains

const
  CLUSTER_LINES: 1;
  RESETS: 2;
  LOADS: 1;

type
  panel_t: 0..1;
  buf_t: 0..1;
  line_t: 0..CLUSTER_LINES-1;
  count_t: 0..CLUSTER_LINES;
  test_t: enum {T_IDLE, T_ENTER, T_RUN, T_DONE};
  latch_t: enum {L_NONE, L_NORMAL, L_LIMP};
  use_t: enum {B_FREE, B_WRITE, B_FETCH};
  cell_t: enum {STALE, FRESH};
  limp_cell_t: enum {BAD, LIVE, GOOD};

  latch_rec_t: record
    kind: latch_t;
    which: buf_t;
  end;

  -- one burst at a time on the bank
  bus_t: record
    use: use_t;
    panel: panel_t;
    buf: buf_t;
    line: line_t;
    counts: boolean;
  end;

  level_t: record
    on: boolean;
    idx: buf_t;
  end;

  -- live is a ghost that the design never reads
  word_t: record
    full: boolean;
    target: buf_t;
    live: boolean;
  end;

  frame_t: record
    active: boolean;
    stored: boolean;
    broken: boolean;
    buf: buf_t;
    next: count_t;
    retired: count_t;
    good: boolean;
    clean: boolean;
  end;

var
  -- supervisor and test registers (clk_ctrl)
  run_ctrl: boolean;
  valid: array[panel_t] of boolean;
  valid_idx: array[panel_t] of buf_t;
  loading: boolean;
  target: buf_t;
  sent: boolean;

  -- crossings
  run_sram: boolean;
  level_sram: array[panel_t] of level_t;
  loader: word_t;

  -- writers (clk_codec): next line of each panel, lines(p) for the marker
  next_record: array[panel_t] of count_t;

  -- frame stores, bank A and its test engine (clk_sram)
  test: test_t;
  boundary_seen: array[panel_t] of boolean;
  limp_block: array[panel_t] of boolean;
  committed: array[panel_t] of boolean;
  lgf_valid: array[panel_t] of boolean;
  lgf_buf: array[panel_t] of buf_t;
  latch: array[panel_t] of latch_rec_t;
  bank_latch: boolean;
  frame: array[panel_t] of frame_t;
  bus: bus_t;

  -- bank A: normal buffers and the cluster's limp-home buffers
  mem: array[panel_t] of array[buf_t] of array[line_t] of cell_t;
  limp_mem: array[panel_t] of array[buf_t] of limp_cell_t;

  -- ghosts
  resets_left: 0..RESETS;
  loads_left: 0..LOADS;

-- the cluster stream has CLUSTER_LINES lines a frame, the hud stream one
function lines(p: panel_t): count_t;
begin
  return p = 0 ? CLUSTER_LINES : 1;
end;

function test_active(): boolean;
begin
  return test = T_ENTER | test = T_RUN;
end;

function level_ctrl(p: panel_t): level_t;
var l: level_t;
begin
  l.on := valid[p];
  if l.on then
    l.idx := valid_idx[p];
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

function frame_whole(p: panel_t; b: buf_t): boolean;
begin
  return forall l: line_t do l >= lines(p) | mem[p][b][l] = FRESH endforall;
end;

procedure bus_free();
begin
  undefine bus;
  bus.use := B_FREE;
end;

procedure frame_idle(p: panel_t);
begin
  undefine frame[p];
  frame[p].active := false;
end;

procedure latch_none(p: panel_t);
begin
  latch[p].kind := L_NONE;
  undefine latch[p].which;
end;

procedure loader_clear();
begin
  undefine loader;
  loader.full := false;
end;

procedure load_idle();
begin
  loading := false;
  undefine target;
  undefine sent;
end;

-- the running load is over: its words no longer count
procedure load_dead();
begin
  if loader.full then
    loader.live := false;
  endif;
  for k: buf_t do
    if limp_mem[0][k] = LIVE then
      limp_mem[0][k] := BAD;
    endif;
  endfor;
  load_idle();
end;

procedure test_idle();
begin
  test := T_IDLE;
  undefine boundary_seen;
end;

procedure control_idle();
begin
  run_ctrl := false;
  for p: panel_t do
    valid[p] := false;
    undefine valid_idx[p];
  endfor;
  load_idle();
end;

procedure frame_check(p: panel_t);
begin
  if frame[p].active & frame[p].good & frame[p].stored & !frame[p].broken
    & frame[p].retired = lines(p) then
    assert frame[p].clean "commit of a frame written before or during a test";
    lgf_valid[p] := true;
    lgf_buf[p] := frame[p].buf;
    committed[p] := true;
    frame_idle(p);
  endif;
end;

procedure frame_open(p: panel_t);
var b: buf_t;
begin
  if lgf_valid[p] then
    b := 1 - lgf_buf[p];
  elsif latch[p].kind = L_NORMAL then
    b := 1 - latch[p].which;
  else
    b := 0;
  endif;
  frame[p].active := true;
  frame[p].stored := !(latch[p].kind = L_NORMAL & latch[p].which = b);
  frame[p].broken := false;
  frame[p].buf := b;
  frame[p].next := 1;
  frame[p].retired := 0;
  frame[p].good := false;
  frame[p].clean := !test_active();
  if frame[p].stored then
    for l: line_t do
      if l < lines(p) then
        mem[p][b][l] := STALE;
      endif;
    endfor;
  endif;
  -- a burst still in flight belongs to the frame before
  if bus.use = B_WRITE & bus.panel = p then
    bus.counts := false;
  endif;
end;

procedure write_start(p: panel_t; l: line_t);
begin
  bus.use := B_WRITE;
  bus.panel := p;
  bus.buf := frame[p].buf;
  bus.line := l;
  bus.counts := true;
end;

-- the start opens the entry
procedure test_start();
begin
  test := T_ENTER;
  for p: panel_t do
    lgf_valid[p] := false;
    undefine lgf_buf[p];
    if frame[p].active then
      frame[p].clean := false;
    endif;
    frame_idle(p);
    -- the old show level may still be crossing
    limp_block[p] := level_sram[p].on;
    boundary_seen[p] := false;
  endfor;
end;

startstate
begin
  control_idle();
  -- the hud starts with a valid limp-home frame loaded before the model
  valid[1] := true;
  valid_idx[1] := 0;
  run_sram := false;
  for p: panel_t do
    level_sram[p].on := false;
    undefine level_sram[p].idx;
    next_record[p] := 0;
    boundary_seen[p] := false;
    limp_block[p] := false;
    committed[p] := false;
    lgf_valid[p] := false;
    undefine lgf_buf[p];
    latch_none(p);
    frame_idle(p);
    for b: buf_t do
      for l: line_t do
        mem[p][b][l] := STALE;
      endfor;
      limp_mem[p][b] := BAD;
    endfor;
  endfor;
  limp_mem[1][0] := GOOD;
  bank_latch := false;
  loader_clear();
  test_idle();
  bus_free();
  resets_left := RESETS;
  loads_left := LOADS;
end;

-- supervisor: start command, with or without the key and a bank
ruleset key: boolean; bank: boolean do
  rule "start command"
    true
  ==>
  begin
    -- a refused start changes only the cause bits, which the model omits
    if key & bank & !run_ctrl & test = T_IDLE then
      run_ctrl := true;
      for p: panel_t do
        valid[p] := false;
        undefine valid_idx[p];
      endfor;
      if loading then
        load_dead();
      endif;
    endif;
  end;
end;

rule "stop command"
  run_ctrl
==>
begin
  run_ctrl := false;
end;

-- supervisor: a test of the bank is over
rule "test result"
  run_ctrl & test = T_DONE
==>
begin
  run_ctrl := false;
end;

-- limp-home loader of the cluster, one word a buffer
rule "load start"
  !run_ctrl & loads_left > 0
==>
begin
  loads_left := loads_left - 1;
  if loading then
    load_dead();
  endif;
  loading := true;
  target := valid[0] ? 1 - valid_idx[0] : 0;
  sent := false;
end;

rule "load word"
  loading & !sent & !loader.full
==>
begin
  loader.full := true;
  loader.target := target;
  loader.live := true;
  sent := true;
end;

rule "load commit"
  loading & sent & !loader.full
==>
begin
  assert limp_mem[0][target] = LIVE "commit of a load that is not whole";
  limp_mem[0][target] := GOOD;
  valid[0] := true;
  valid_idx[0] := target;
  load_idle();
end;

-- crossings, each a delayed copy of its source
-- the engine takes the rise in the clock in which it leaves the synchronizer
rule "run to sram"
  run_sram != run_ctrl
==>
begin
  run_sram := run_ctrl;
  if run_sram & test = T_IDLE then
    test_start();
  endif;
end;

-- the cluster's show level is left out, so its limp-home buffers are never
-- latched and always free
ruleset p: panel_t do
  rule "level to sram"
    p = 1 & !same_level(level_sram[p], level_ctrl(p))
  ==>
  begin
    level_sram[p] := level_ctrl(p);
    if !level_sram[p].on then
      limp_block[p] := false;
    endif;
  end;
end;

rule "test owns the bank"
  test = T_ENTER & boundary_seen[0] & boundary_seen[1] & bus.use = B_FREE
==>
begin
  test := T_RUN;
  undefine boundary_seen;
end;

rule "march write"
  test = T_RUN
==>
begin
  assert bus.use = B_FREE "march write beside another burst";
  for p: panel_t do
    assert latch[p].kind = L_NONE "march write into a latched buffer";
    for b: buf_t do
      for l: line_t do
        if l < lines(p) then
          mem[p][b][l] := STALE;
        endif;
      endfor;
      limp_mem[p][b] := BAD;
    endfor;
  endfor;
end;

rule "march done"
  test = T_RUN
==>
begin
  test := T_DONE;
end;

-- a stop is reported by the supervisor itself, so the engine goes idle at once
rule "test stop"
  test_active() & !run_sram
==>
begin
  test_idle();
end;

rule "test back to idle"
  test = T_DONE & !run_sram
==>
begin
  test_idle();
end;

ruleset p: panel_t do
  -- output frame boundary of the panel: the latch request reaches the store
  rule "boundary"
    true
  ==>
  begin
    if lgf_valid[p] then
      latch[p].kind := L_NORMAL;
      latch[p].which := lgf_buf[p];
    elsif level_sram[p].on & !committed[p] & !limp_block[p] then
      latch[p].kind := L_LIMP;
      latch[p].which := level_sram[p].idx;
    else
      latch_none(p);
    endif;
    if test = T_ENTER then
      boundary_seen[p] := true;
    endif;
  end;

  -- bank: a fetch of the latched buffer; with nothing latched, or while the
  -- test owns the bank, it is answered as a failed line without the bus
  rule "fetch start"
    bus.use = B_FREE & (p = 0 ? bank_latch : latch[p].kind != L_NONE)
    & test != T_RUN
  ==>
  begin
    bus.use := B_FETCH;
  end;

  -- bank: take of the cluster's next write record
  ruleset good: boolean do
    rule "take"
      p = 0 & bus.use = B_FREE & (good | next_record[p] = lines(p))
    ==>
    var l: line_t;
    begin
      if next_record[p] = lines(p) then
        if test_active() then
          -- dropped
        elsif frame[p].active then
          if good then
            frame[p].good := true;
          else
            frame_idle(p);
          endif;
        endif;
        next_record[p] := 0;
      else
        l := next_record[p];
        if test_active() then
          -- dropped
        elsif l = 0 then
          frame_open(p);
          if frame[p].stored then
            write_start(p, 0);
          endif;
        elsif frame[p].active then
          if l = frame[p].next then
            frame[p].next := l + 1;
            if frame[p].stored & !frame[p].broken then
              write_start(p, l);
            endif;
          else
            frame[p].broken := true;
          endif;
        endif;
        next_record[p] := next_record[p] + 1;
      endif;
      frame_check(p);
    end;
  end;
end;

-- registered copy of the cluster's latch in the bank controller; the hud
-- fetch reads the latch itself
rule "latch to bank"
  bank_latch != (latch[0].kind != L_NONE)
==>
begin
  bank_latch := latch[0].kind != L_NONE;
end;

-- the hud frame is written and committed in one step, outside a test
rule "hud frame"
  !test_active()
==>
var b: buf_t;
begin
  if lgf_valid[1] then
    b := 1 - lgf_buf[1];
  elsif latch[1].kind = L_NORMAL then
    b := 1 - latch[1].which;
  else
    b := 0;
  endif;
  if !(latch[1].kind = L_NORMAL & latch[1].which = b) then
    mem[1][b][0] := FRESH;
    lgf_valid[1] := true;
    lgf_buf[1] := b;
    committed[1] := true;
  endif;
end;

-- bank: the burst on the bus ends
rule "burst end"
  bus.use != B_FREE
==>
var p: panel_t;
begin
  if bus.use = B_WRITE then
    p := bus.panel;
    assert !(latch[p].kind = L_NORMAL & latch[p].which = bus.buf)
      "write to a latched buffer";
    assert !(lgf_valid[p] & lgf_buf[p] = bus.buf) "write to the last good buffer";
    if bus.counts & frame[p].active then
      mem[p][bus.buf][bus.line] := FRESH;
      frame[p].retired := frame[p].retired + 1;
    else
      mem[p][bus.buf][bus.line] := STALE;
    endif;
    bus_free();
    frame_check(p);
  else
    bus_free();
  endif;
end;

-- bank: loader word to the pins, held back while a test runs
rule "loader write"
  loader.full & bus.use = B_FREE & !test_active()
==>
begin
  assert test != T_RUN "loader word while the test owns the bank";
  assert !(latch[0].kind = L_LIMP & latch[0].which = loader.target)
    "loader word into a latched buffer";
  limp_mem[0][loader.target] := loader.live ? LIVE : BAD;
  loader_clear();
end;

-- resets of one domain
rule "reset codec"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for p: panel_t do
    frame_idle(p);
    latch_none(p);
    next_record[p] := 0;
  endfor;
  -- a burst in flight is cut short by the fifo reset
  if bus.use = B_WRITE then
    bus.counts := false;
  endif;
end;

rule "reset sram"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if bus.use = B_WRITE then
    mem[bus.panel][bus.buf][bus.line] := STALE;
  endif;
  bus_free();
  bank_latch := false;
  test_idle();
  run_sram := false;
  for p: panel_t do
    lgf_valid[p] := false;
    undefine lgf_buf[p];
    latch_none(p);
    frame_idle(p);
    level_sram[p].on := false;
    undefine level_sram[p].idx;
    limp_block[p] := false;
  endfor;
  loader_clear();
  -- the control domain sees the reset asserted asynchronously
  if loading then
    load_dead();
  endif;
  run_ctrl := false;
end;

rule "reset control"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if loading then
    load_dead();
  endif;
  control_idle();
  loader_clear();
  -- the copy of the control reset in the sram clock, asserted at once
  run_sram := false;
  test_idle();
  for p: panel_t do
    committed[p] := false;
  endfor;
end;

invariant "bank owned by the test alone"
  test = T_RUN -> bus.use = B_FREE;

invariant "no frame open during a test"
  test_active() -> forall p: panel_t do !frame[p].active endforall;

invariant "last good frame whole"
  forall p: panel_t do lgf_valid[p] -> frame_whole(p, lgf_buf[p]) endforall;

invariant "latched buffer whole"
  forall p: panel_t do
    (latch[p].kind = L_NORMAL -> frame_whole(p, latch[p].which))
    & (latch[p].kind = L_LIMP -> limp_mem[p][latch[p].which] = GOOD)
  endforall;

invariant "valid limp-home buffer whole"
  forall p: panel_t do valid[p] -> limp_mem[p][valid_idx[p]] = GOOD endforall;

invariant "writer avoids the last good buffer"
  forall p: panel_t do
    frame[p].active & lgf_valid[p] -> frame[p].buf != lgf_buf[p]
  endforall;

liveness "a test can always complete"
  test = T_DONE;

liveness "both panels commit again"
  lgf_valid[0] & lgf_valid[1];
