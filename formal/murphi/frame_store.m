-- frame store protocol of one panel, as messages between the clock domains

const
  LINES: 2;
  FIFO_DEPTH: 3;
  GIDS: 2;
  RESETS: 3;

type
  bank_t: 0..1;
  buf_t: 0..1;
  line_t: 0..LINES-1;
  count_t: 0..LINES;
  gid_t: 0..GIDS-1;
  verdict_t: enum {V_NONE, V_GOOD, V_BAD};
  kind_t: enum {M_LINE, M_VERDICT};

  -- gid is the true frame, a ghost field that the design never reads
  msg_t: record
    kind: kind_t;
    gid: gid_t;
    line: line_t;
    good: boolean;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    slot: array[0..FIFO_DEPTH-1] of msg_t;
  end;

  -- fresh: written under the sequence number of the frame that owns the
  -- buffer, so its seeded crc passes
  cell_t: enum {STALE, FRESH};

  pending_t: record
    valid: boolean;
    corrupt: boolean;
    counts: boolean;
    buf: buf_t;
    line: line_t;
  end;

var
  -- receiver and line store (clk_rx)
  src_gid: gid_t;
  src_sent: count_t;
  src_alive: boolean;
  src_verdict_done: boolean;

  -- verdict crossing clk_rx to clk_codec
  v_chan_full: boolean;
  v_chan_good: boolean;
  v_chan_gid: gid_t;

  -- writer, slice feeders and encoders (clk_codec)
  wr_done: count_t;
  wr_skip: boolean;

  -- write fifos clk_codec to clk_sram
  fifo: array[bank_t] of fifo_t;

  -- bank controllers (clk_sram)
  pend: array[bank_t] of pending_t;

  -- frame store (clk_sram)
  lgf_valid: boolean;
  lgf_buf: buf_t;
  latch_valid: boolean;
  latch_buf: buf_t;
  w_active: boolean;
  w_stored: boolean;
  w_broken: boolean;
  w_gid: gid_t;
  w_buf: buf_t;
  w_expect: array[bank_t] of count_t;
  w_retired: array[bank_t] of count_t;
  w_verdict: array[bank_t] of verdict_t;
  just_committed: boolean;

  -- external memory
  mem: array[buf_t] of array[bank_t] of array[line_t] of cell_t;
  resets_left: 0..RESETS;

procedure fifo_push(var f: fifo_t; m: msg_t);
begin
  assert f.count < FIFO_DEPTH "fifo overflow";
  f.slot[f.count] := m;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < f.count then
      f.slot[i] := f.slot[i+1];
    endif;
  endfor;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

procedure fifo_clear(var f: fifo_t);
begin
  f.count := 0;
  undefine f.slot;
end;

procedure pend_clear(var p: pending_t);
begin
  undefine p;
  p.valid := false;
end;

procedure frame_idle();
begin
  w_active := false;
  undefine w_stored;
  undefine w_broken;
  undefine w_gid;
  undefine w_buf;
  undefine w_expect;
  undefine w_retired;
  undefine w_verdict;
end;

procedure mem_corrupt(b: bank_t; p: pending_t);
begin
  mem[p.buf][b][p.line] := STALE;
end;

-- frame store: commit, or close a frame whose verdict is bad
procedure frame_check();
begin
  if w_active then
    if w_verdict[0] = V_BAD | w_verdict[1] = V_BAD then
      frame_idle();
    elsif w_stored & !w_broken
      & w_verdict[0] = V_GOOD & w_verdict[1] = V_GOOD
      & w_retired[0] = LINES & w_retired[1] = LINES then
      lgf_valid := true;
      lgf_buf := w_buf;
      frame_idle();
      just_committed := true;
    endif;
  endif;
end;

startstate
begin
  src_gid := 0;
  src_sent := 0;
  src_alive := true;
  src_verdict_done := false;
  v_chan_full := false;
  undefine v_chan_good;
  undefine v_chan_gid;
  wr_done := 0;
  wr_skip := false;
  for b: bank_t do
    fifo_clear(fifo[b]);
    pend_clear(pend[b]);
  endfor;
  lgf_valid := false;
  undefine lgf_buf;
  latch_valid := false;
  undefine latch_buf;
  frame_idle();
  just_committed := false;
  for k: buf_t do for b: bank_t do for l: line_t do
    mem[k][b][l] := STALE;
  endfor; endfor; endfor;
  resets_left := RESETS;
end;

-- receiver: announce a picture line
rule "announce line"
  src_alive & src_sent < LINES & wr_done = src_sent
==>
begin
  just_committed := false;
  src_sent := src_sent + 1;
end;

-- receiver: verdict at the end of the record line
ruleset good: boolean do
  rule "verdict"
    src_alive & src_sent = LINES & !src_verdict_done & !v_chan_full
  ==>
  begin
    just_committed := false;
    src_verdict_done := true;
    v_chan_full := true;
    v_chan_good := good;
    v_chan_gid := src_gid;
  end;
end;

-- receiver: next frame start, after the blanking lines
rule "next frame"
  (src_alive & src_sent = LINES & src_verdict_done | !src_alive)
  & !v_chan_full & wr_done = src_sent
==>
begin
  just_committed := false;
  src_gid := (src_gid + 1) % GIDS;
  src_sent := 0;
  src_alive := true;
  src_verdict_done := false;
  wr_done := 0;
end;

-- writer: encode the next announced line into every bank fifo
rule "encode line"
  wr_done < src_sent
==>
var m: msg_t;
begin
  just_committed := false;
  -- a frame starts only into empty fifos, so no fifo holds two frames
  if wr_done = 0 then
    wr_skip := fifo[0].count != 0 | fifo[1].count != 0;
  endif;
  if !wr_skip then
    m.kind := M_LINE;
    m.gid := src_gid;
    m.line := wr_done;
    undefine m.good;
    for b: bank_t do
      -- a line that does not fit is dropped whole
      if fifo[b].count < FIFO_DEPTH - 1 then
        fifo_push(fifo[b], m);
      endif;
    endfor;
  endif;
  wr_done := wr_done + 1;
end;

-- writer: verdict marker behind the last line of the frame
rule "verdict marker"
  v_chan_full & wr_done = LINES
==>
var m: msg_t;
begin
  just_committed := false;
  if !wr_skip then
    m.kind := M_VERDICT;
    m.gid := v_chan_gid;
    undefine m.line;
    m.good := v_chan_good;
    for b: bank_t do
      if fifo[b].count < FIFO_DEPTH then
        fifo_push(fifo[b], m);
      endif;
    endfor;
  endif;
  v_chan_full := false;
  undefine v_chan_good;
  undefine v_chan_gid;
end;

-- bank controller: take the next record from its fifo
ruleset b: bank_t do
  -- a verdict marker does not wait for the burst ahead of it
  rule "bank pop"
    fifo[b].count > 0 & (!pend[b].valid | fifo[b].slot[0].kind = M_VERDICT)
  ==>
  var m: msg_t;
  var opens: boolean;
  begin
    just_committed := false;
    m := fifo[b].slot[0];
    fifo_pop(fifo[b]);
    switch m.kind
    case M_LINE:
      if m.line = 0 then
        -- the second bank joins the frame that the first one opened
        if w_active & w_expect[b] = 0 & w_verdict[b] = V_NONE then
          opens := false;
          assert m.gid = w_gid "line of another frame";
          w_expect[b] := 1;
          if w_stored & !w_broken then
            pend[b].valid := true;
            pend[b].corrupt := false;
            pend[b].counts := true;
            pend[b].buf := w_buf;
            pend[b].line := 0;
          endif;
        else
          opens := true;
        endif;
      elsif w_active then
        opens := false;
        if m.line = w_expect[b] then
          assert m.gid = w_gid "line of another frame";
          w_expect[b] := w_expect[b] + 1;
          if w_stored & !w_broken then
            pend[b].valid := true;
            pend[b].corrupt := false;
            pend[b].counts := true;
            pend[b].buf := w_buf;
            pend[b].line := m.line;
          endif;
        else
          w_broken := true;
        endif;
      else
        opens := false;
      endif;
      if opens then
          -- frame start: buffer and sequence number are fixed here
          frame_idle();
          w_active := true;
          w_broken := false;
          w_gid := m.gid;
          if lgf_valid then
            w_buf := 1 - lgf_buf;
          elsif latch_valid then
            w_buf := 1 - latch_buf;
          else
            w_buf := 0;
          endif;
          w_stored := !(latch_valid & latch_buf = w_buf);
          for i: bank_t do
            w_expect[i] := 0;
            w_retired[i] := 0;
            w_verdict[i] := V_NONE;
          endfor;
          w_expect[b] := 1;
          -- forget what the buffer held: any line this frame does not
          -- write is stale, whatever its stamp
          if w_stored then
            for i: bank_t do for l: line_t do
              mem[w_buf][i][l] := STALE;
            endfor; endfor;
          endif;
          -- a burst still in flight belongs to the frame before
          for i: bank_t do
            if pend[i].valid then
              pend[i].counts := false;
            endif;
          endfor;
          if w_stored then
            pend[b].valid := true;
            pend[b].corrupt := false;
            pend[b].counts := true;
            pend[b].buf := w_buf;
            pend[b].line := 0;
          endif;
      endif;
    case M_VERDICT:
      if w_active then
        if w_verdict[b] != V_NONE then
          error "second verdict for the open frame";
        endif;
        assert m.gid = w_gid "verdict of another frame";
        w_verdict[b] := m.good ? V_GOOD : V_BAD;
      endif;
    else
      error "unexpected record";
    endswitch;
    frame_check();
  end;

  -- bank controller: the line reaches the pins
  rule "bank retire"
    pend[b].valid
  ==>
  begin
    just_committed := false;
    assert !(latch_valid & latch_buf = pend[b].buf) "write to a latched buffer";
    assert !(lgf_valid & lgf_buf = pend[b].buf) "write to the last good buffer";
    -- a line of an older frame carries an older sequence number
    if pend[b].corrupt | !pend[b].counts | !w_active then
      mem_corrupt(b, pend[b]);
    else
      mem[pend[b].buf][b][pend[b].line] := FRESH;
      w_retired[b] := w_retired[b] + 1;
    endif;
    pend_clear(pend[b]);
    frame_check();
  end;
end;

-- output frame boundary, asynchronous to the input frame: the decoders
-- latch the last good buffer
rule "boundary"
  true
==>
begin
  just_committed := false;
  latch_valid := lgf_valid;
  if lgf_valid then
    latch_buf := lgf_buf;
  else
    undefine latch_buf;
  endif;
end;

-- resets of one domain
rule "reset codec"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  just_committed := false;
  wr_skip := true;
  v_chan_full := false;
  undefine v_chan_good;
  undefine v_chan_gid;
  for b: bank_t do
    fifo_clear(fifo[b]);
    -- a burst in flight is cut short by the fifo reset
    if pend[b].valid then
      pend[b].corrupt := true;
    endif;
  endfor;
  frame_idle();
  -- the decoders restart and hold no buffer until the next boundary
  latch_valid := false;
  undefine latch_buf;
end;

rule "reset sram"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  just_committed := false;
  for b: bank_t do
    fifo_clear(fifo[b]);
    if pend[b].valid then
      mem_corrupt(b, pend[b]);
    endif;
    pend_clear(pend[b]);
  endfor;
  lgf_valid := false;
  undefine lgf_buf;
  latch_valid := false;
  undefine latch_buf;
  frame_idle();
end;

rule "reset receiver"
  src_alive & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  just_committed := false;
  src_alive := false;
  v_chan_full := false;
  undefine v_chan_good;
  undefine v_chan_gid;
  undefine v_chan_gid;
end;

-- every line of the last good buffer belongs to the committed frame
invariant "last good frame whole"
  lgf_valid ->
    forall b: bank_t do forall l: line_t do
      mem[lgf_buf][b][l] = FRESH
    endforall endforall;

invariant "latched buffer whole"
  latch_valid ->
    forall b: bank_t do forall l: line_t do
      mem[latch_buf][b][l] = FRESH
    endforall endforall;

invariant "writer avoids the last good buffer"
  w_active & lgf_valid -> w_buf != lgf_buf;

liveness "frames keep being committed"
  just_committed;
