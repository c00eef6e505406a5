# Planted-fault draw for the limp-home frame

Rows 1 and 2 of the planted-fault table are equivalent and stay listed, and no
row had been drawn in place of either, so the table had five active rows. Its
last full run was on the RTL of a3e137d, before the limp-home frame. Four rows
were drawn and written into tests/faults.tsv before any of them ran: two in
place of rows 1 and 2 from every RTL file, and two from the lines that the
limp-home frame adds to the control and memory units. make faults is now a
release target.

## Draw

The draw gained two restrictions. `--files` keeps only the named files, and
`--added-since REV` keeps only the lines of those files that differ from
revision REV, which for the limp-home rows is release 1.0 (bcc8a1c). The note
of each drawn row records its seed and its restriction. The seeds were fixed
before the first draw.

```
python3 scripts/plant_faults.py --draw 1 --seed 2 --note "in place of row 1, which is equivalent"
python3 scripts/plant_faults.py --draw 1 --seed 3 --note "in place of row 2, which is equivalent"
python3 scripts/plant_faults.py --draw 1 --seed 4 --note "limp-home logic" --added-since bcc8a1c \
    --files rtl/ctrl/limp_loader.v,rtl/ctrl/supervisor.v,rtl/ctrl/panel_monitor.v
python3 scripts/plant_faults.py --draw 1 --seed 5 --note "limp-home logic" --added-since bcc8a1c \
    --files rtl/mem/mem_sram.v,rtl/mem/mem_bank.v,rtl/mem/mem_frame_store.v
```

| Row | Line | Operator | Checks |
|---|---|---|---|
| 8 | rtl/mem/codec_core.v, `reset_sync u_codec_rx_cl` with `.rst_in(rst_codec \| rst_rx_cl)` | drop_reset_term | make unit-mem, make tb |
| 9 | rtl/mem/mem_pulse_merge.v, `owed <= 4'd0;` | constant_plus_one | make unit-mem, make tb |
| 10 | rtl/ctrl/limp_loader.v, `count <= count + 21'd1;` | constant_plus_one | make unit-ctrl, make tb |
| 11 | rtl/mem/mem_frame_store.v, `wire latch_frame = latch_valid && !latch_code[1];` | and_or | make unit-mem, make tb |

## Run of the new rows

The new rows ran once on a copy of the working tree with the limp-home RTL,
taken before the draw and unchanged by it, on three cores. The table and the
script of that copy are exactly those of ef5a673, which was committed after
the run had started.

```
python3 scripts/plant_faults.py --apply --only 8,9,10,11 --table tests/faults.tsv --work build/faults/run --timeout 3600
```

Every check passed on the unchanged copy: make tb 7 passed (530 s), unit-ctrl
338 passed (117 s), unit-mem 129 passed (271 s).

| Row | unit check | make tb | Verdict |
|---|---|---|---|
| 8 | unit-mem 129 passed, 0 failed | 7 passed, 0 failed | missed |
| 9 | unit-mem 123 passed, 6 failed | 7 passed, 0 failed | caught by unit-mem |
| 10 | unit-ctrl 325 passed, 13 failed | 7 passed, 0 failed | caught by unit-ctrl |
| 11 | unit-mem, frame store 27 passed, 6 failed | 7 passed, 0 failed | caught by unit-mem |

```
8    MISSED          drop_reset_term      rtl/mem/codec_core.v rtl/mem/codec_core.v:127
9    CAUGHT          constant_plus_one    rtl/mem/mem_pulse_merge.v rtl/mem/mem_pulse_merge.v:54 by make unit-mem (exit 2, 266 s)
10   CAUGHT          constant_plus_one    rtl/ctrl/limp_loader.v rtl/ctrl/limp_loader.v:206 by make unit-ctrl (exit 2, 117 s)
11   CAUGHT          and_or               rtl/mem/mem_frame_store.v rtl/mem/mem_frame_store.v:115 by make unit-mem (exit 2, 324 s)
error: no fault in the constraints or flow settings
error: fault 8 was not caught (build/faults/run/8/checks.log)
3 caught, 1 not caught
```

The error on the constraints and flow is expected of a run restricted to
these rows. Every failure above is a test verdict, and no check timed out. Row 9 failed
the pulse merge cases of the codec core bench, for example "owed events are
dropped at the reset, a new one is sent". Row 10 failed the loader cases,
beginning with "every word to its bank with its first flag, panel and target"
and "crc mismatch fails the commit". Row 11 failed six frame store cases, from
"take in the first cycle after reset is accepted" to "first take after the
sram reset opens buffer 0", because an empty latch then counts as a latched frame
buffer 0, so the first frame after a reset opens buffer 1.

Row 8 stops a codec reset alone from reaching the cluster receive side of the
verdict crossing, so a verdict in flight at a codec reset is not cleared on
that side. Neither unit-mem nor the CI scenarios fail with it. The
domain_resets scenario of the full list was not run on it. The row stays in
the table as a miss and is not shown to be equivalent.

The CI scenario list of that copy held no limp-home scenario, so make tb could
not see rows 10 and 11, and none of the new rows was caught by make tb.

## After the draw

Row 8 was missed because no check drove a verdict during a codec reset
alone. A case added to the +resets run of the memory unit bench
(tb/mem/tb_codec_core.v) offers a good verdict on both receiver clocks
during a codec reset and checks that the crossing takes neither, that no
verdict reaches the codec clock, that no marker or commit follows and that
the FIFO empty flags stay set after the release. On the unchanged RTL the run
gave `codec core: 45 passed, 0 failed`, and with row 8 applied in a scratch
copy of the tree

```
FAIL no verdict is taken in a codec reset at 1630978000
FAIL no verdict reaches the codec clock after a codec reset at 1630978000
FAIL fifo empty flags held after a codec reset at 1630978000
codec core: 42 passed, 3 failed
```

The mutant takes the verdict, holds it and delivers it four codec clocks
after the reset, when the slice writers are still in reset, so no marker is
written. Its one effect at the ports is a low `fifos_empty` for one clock,
which skips a frame whose line 0 starts feeding in exactly that clock.
`make unit-mem` on the unchanged tree then gave 134 passed, 0 failed. The
whole table was not run again with the new check.

## Release 1.2: rows 8, 9 and 11 at the top level

Rows 8, 9 and 11 were caught by unit-mem alone in the release run of
6a62f66. Each was worked through the RTL to what it changes at the pins or
registers, and a scenario was written for each row that can be seen there.
Each scenario ran on a clean clone of 3c902db and on a clone with its row
planted by hand with the row's own replacement line.

| Build | fault_catch_latch_code | fault_catch_crc_counters |
|---|---|---|
| unchanged | pass | pass |
| row 8 planted | pass | pass |
| row 9 planted | pass | fail: `cl CRC_RETRY read 1 at 338.1 us, 0 to 0 expected` (8 errors) |
| row 11 planted | fail: `cl input frame 7: no commit within six lines of its verdict` (2 errors) | pass |

Row 9 resets the CRC event merge's owed count to 1, so after every release of
the SRAM reset, power-up included, each of the four merges sends one event,
which the control clock counts: CL_CRC_RETRY, CL_CRC_FAIL and the HUD's
counters read 1 with no SRAM reset and 2 after one. The scenario reads the
four counters at 320 us, resets the SRAM domain at 520 us while a cluster
frame is being written, and reads them again at 580 us, expecting 0.

Row 11 makes the frame store treat a stale latch code as latched after a
codec reset has cleared latch_valid. With a commit after the last boundary
latch and the next latch lost to the reset, the stale code names the buffer
that the next frame opens into, so that frame is not stored and one commit
goes missing. The scenario puts `reset codec 808 18.5` 2.1 us after the
cluster commit at 825.9 us, and `commits` requires the commits at 949.0 us
(cluster) and 975.7 us (HUD). The other windows of the fault (after power-up
or an SRAM reset, latch code 00) only choose buffer 1 instead of 0 for the
first frame, which no check at the pins distinguishes.

Row 8 drops the codec reset from the receiver-side reset of the verdict
crossing, so a verdict offered during a codec reset is held and taken after
it. Counted from the first codec edge with rst_codec low, the held verdict
becomes req_sync at edge 2 and dst_valid at edge 3 and is sampled at edge 4,
when fifo_rst_c is still high, so the slice writers ignore it. Its one trace,
fifos_empty low from edge 4 to edge 5, matters only to a line-0 feed decision
at edge 5, and the line store announces a line at edge 7 at the earliest
(cs_ready_q is gated by its codec reset hold, and the announce handshake is
held in reset on the receive side for about three receive clocks). A sweep
of the release over 20 codec clocks ahead of line 0 gave the same commits
with and without the fault. The row keeps its checks and is caught by
unit-mem; the earlier note that a frame starting to feed in exactly that
clock would be skipped does not hold, since that clock cannot be reached.

Both scenarios run in CI (about 85 s of one job). No row has yet been drawn
from the lines that release 1.2 adds, and make faults has not run on the
release 1.2 RTL.

## Release 1.2: draw from the new logic

Two rows were drawn from the lines that release 1.2 adds, and written into
tests/faults.tsv before any of them ran:

```
python3 scripts/plant_faults.py --draw 1 --seed 6 --note "board test logic" --added-since 6a62f66 \
    --files rtl/mem/mem_board_test.v,rtl/mem/mem_sram.v,rtl/mem/mem_bank.v
python3 scripts/plant_faults.py --draw 1 --seed 7 --note "pattern, signature and test register logic" \
    --added-since 6a62f66 --files rtl/out/out_pattern.v,rtl/out/out_signature.v,rtl/ctrl/bringup_regs.v
```

| Row | Line | Operator | Checks |
|---|---|---|---|
| 12 | rtl/mem/mem_sram.v, `status_q <= 80'd0;` (reset of the board test status word) | constant_plus_one | make unit-mem, make tb |
| 13 | rtl/ctrl/bringup_regs.v, `element[4 * bank +: 4] <= 4'd0;` (reset of the first failure's element) | constant_plus_one | make unit-ctrl, make tb |

Neither row has run yet.
