# Commit prediction in the top-level scoreboard

## Change

Until the tree of 4330165 the scoreboard accepted as a hold picture the frame
of the last commit pulse that it probed inside the design. A design that
stopped committing, or that committed the wrong buffer, then showed a picture
that the scoreboard took as correct.

The scoreboard now keeps a model of each panel's frame store and feeds it only
with what the testbench sent and saw at the pins: the frames with their verdict
conditions, the boundaries measured by the panel receiver, and the edges of the
codec, SRAM, output and control domain resets. The model applies the commit
rule of the Memory chapter (Buffer ownership and commit) and keeps every order
of events whose windows overlap as a branch. The windows and the rule behind
each are in the Verification chapter (Commit prediction). A decoded picture
must be a frame of one branch, and branches that disagree with a matched
output frame are dropped. The probed commit pulses, the committed buffer
(lgf_buf) and the decoder latch are compared with the prediction afterwards
and never feed it.

Two testbench faults were found on the way, both hidden before by the
probe-based picture. The receiver's first framed frame after alignment carries
a timing cause, and it can be the second frame after alignment because the
framer waits for a VSYNC, so a frame now counts as certainly judged only when
the receiver was aligned from the VSYNC before the previous frame. A control
reset restarts the reference time of the period check, so the frame whose
period spans it may be bad. The output reset's restart boundary, seven lines
after the release, is not seen at the pins and is now added by the scoreboard.

## Planted faults

Each fault was applied to the frame store of a scratch copy of the tree under
build/ and run with the new scoreboard and, for faults a and c, with the
scoreboard of 4330165.

| Fault in mem_frame_store.v | Scenario | Scoreboard of 4330165 | New scoreboard |
|---|---|---|---|
| a: no commit after the first (`&& !lgf_valid` added to `commit_due`) | live_pass | pass, 1 commit a panel, every hold frame taken as the first committed frame | fail, 26 errors, 4 hold frames match no predicted frame |
| a | steady_commit | fail, 53 errors, all from its commits command, every output frame matched | fail, 58 errors |
| b: the commit makes the other buffer the last good one (`lgf_buf <= ~w_buf`) | live_pass | not run | fail, 18 errors |
| c: commit without the stored flag (`w_stored` left out of `commit_due`) | live_pass | pass | pass |

The first errors of the new scoreboard were:

```
a  error: cl input frame 4: no commit from 579.3 to 582.0 us, the commit rule stores it
a  error: cl output frame 5 at 759.8 us matches no expected picture (live 6, candidates decoded frame 4)
b  error: cl output frame 4 at 636.4 us matches no expected picture (live 5, candidates decoded frame 3)
b  error: cl input frame 5: commit at 702.8 us, the commit rule does not store the frame
b  error: cl input frame 6: committed in buffer 1 at 825.9 us, predicted buffer 0
```

Fault c is equivalent. A frame that is not stored has no line writes, so
its retirement count never reaches VA and the commit test fails without the
stored flag. A first version of fault a gated the commit itself rather than
`commit_due`, so a due commit blocked every later take; both scoreboards then
failed live_pass on decoded pictures that were broken, which is not the case
of a design that stops committing while its decoded pictures stay whole.

## Selftest

`make tb-selftest` passes 14 of 14, five of them the new store prediction
cases. With one rule switched off, the case of that rule fails:

```
--without verdict  FAIL store prediction verdict: after frames 2 and 3 the prediction is {2} and {3}
--without latched  FAIL store prediction latched buffer: after frames 1 to 3 the prediction is {0} {2} {3}
--without reset    FAIL store prediction resets: codec resets in frame 2 and after frame 3's commit give {2} and {3}
--without window   FAIL store prediction windows: after frames 1 and 2 the prediction is {1} and {2}
```

`--without latched` also fails the windows case and `--without window` the
commits and verdict cases, whose commit windows then shrink to a point. The
negative halves of the commits and verdict cases (a missing commit, a commit
into the wrong buffer, a commit of a bad frame) must raise an error, and
their error lines are printed in the selftest output.

## Scenarios

The RTL and testbench of 4330165 are those of 03bb59b, where the 26 scenarios
of the release list passed (runs/tb-release-list.md). On 4330165 steady_commit,
live_pass, crc_hold_return, clock_loss_mid and crc_hold_return_late were run
again with the old scoreboard, and all five passed.

The list below ran on the tree of 4330165 with the new scoreboard, CI-raster
build, `tb/top/run_scenarios.py --jobs 2 --timeout 3600` over every file of
`TB_FULL_SCENARIOS`: 25 of 26 passed, 4,231 s of simulation, 2,212 s of wall
time. The list ran again on the final build, which adds the netlist guard of
the two new probes and the check that a run has a latch: the CI list below
and the other 21 scenarios (1,487 s of wall time) gave the same results and
the same counts in every scenario. The counts add both panels. "Either way"
counts frames whose commit the prediction allows and also allows to be
missing, mostly frames in training.

| Scenario | Result | Commits as predicted | Skips as predicted | Either way | Output frames with two allowed frames |
|---|---|---|---|---|---|
| live_pass | pass | 24 | 2 | 3 | 3 |
| crc_hold_return | pass | 32 | 2 | 3 | 3 |
| clock_loss_mid | pass | 37 | 2 | 8 | 7 |
| crc_hold_return_late | pass | 39 | 2 | 3 | 3 |
| clock_loss_mid_late | pass | 54 | 2 | 8 | 7 |
| clock_loss_start | pass | 46 | 2 | 6 | 6 |
| clock_loss_end | pass | 44 | 2 | 8 | 7 |
| clock_loss_blanking | pass | 46 | 2 | 8 | 7 |
| counters_repeat | pass | 23 | 2 | 4 | 4 |
| record_bad | pass | 31 | 2 | 4 | 4 |
| counter_stuck | pass | 31 | 2 | 4 | 4 |
| short_line | pass | 31 | 2 | 4 | 4 |
| dropped_lines | pass | 32 | 2 | 3 | 3 |
| video_stop | pass | 27 | 2 | 7 | 7 |
| sram_corrupt | pass | 13 | 2 | 6 | 5 |
| codec_reset_mid_frame | pass | 27 | 4 | 3 | 3 |
| sram_reset_mid_frame | pass | 26 | 4 | 4 | 4 |
| telltale_random | pass | 32 | 2 | 6 | 6 |
| tolerance_fast_source | pass | 26 | 2 | 4 | 4 |
| tolerance_slow_source | pass | 26 | 2 | 4 | 4 |
| steady_commit | pass | 60 | 2 | 3 | 3 |
| reset_ctrl | pass | 30 | 2 | 7 | 4 |
| reset_out_cl | pass | 31 | 4 | 4 | 4 |
| reset_out_hud | fail | 33 | 2 | 4 | 4 |
| reset_rx_cl | pass | 30 | 2 | 7 | 7 |
| reset_rx_hud | pass | 31 | 2 | 6 | 6 |

Every probed decoder latch but the one below lay -0.04 to +0.07 lines from
its boundary, and no run needed more than 9 branches.

reset_out_hud fails on a design fault:

```
error: hud: decoder latch at 2020.1 us, -7.32 lines from the boundary at the pins
out_hud reset at 2020.0 us for 1.0 us
```

The latch came 0.1 us after rst_out_hud rose and 7.3 lines after the last
boundary. The boundary crossing `u_hud_boundary` (`sync_pulse` in codec_core)
clears its source toggle with `hud_codec_rst_out`, which follows rst_out_hud,
while its codec-side register is not reset, so a toggle left at 1 gives one
false boundary pulse in the codec clock. The scheduler then sends the line 0
fetch request that carries the latch flag during the output reset, which the
Memory chapter (Reset behaviour) rules out. In reset_out_cl the toggle was
at 0 and nothing happened. The picture was not affected in this run, because no commit
fell between the last boundary and the false one. The RTL was not changed.

The CI list (live_pass, crc_hold_return, clock_loss_mid,
crc_hold_return_late, clock_loss_mid_late) was run again on the final build
with `--jobs 2 --timeout 900 --known tests/known_misses.txt`: 5 passed, 0
failed, 483 s of wall time, after tb-selftest passed 14 of 14.

## steady_commit

steady_commit checks that every good frame whose record ends in its windows
(1,000 to 3,600 and 3,700 to 5,600 us of scenario time on the cluster, 20 us
earlier than the log times below) has a probed commit pulse within six lines. At b93d950 it failed on cluster input frame 9 (record at
about 1,195 us), which the writer skipped because a boundary of the slewing
raster fell before the commit of the frame before, as the Memory chapter
allows out of lock. The receiver then trained in about 300 CI line times.
Since 38c51b6, part of the tree of 213946c, it trains in about 90, the
cluster is locked at 636 us, and the one skip of the run falls on cluster
input frame 5 (record at 703.0 us) and HUD input frame 4 (806.2 us), before
the windows. That is why it passes since 213946c. The log of 4330165 shows no
other good frame without a commit.

The scenario catches a design that stops committing only through its commits
command, which reads the design's own pulse. With fault a and the scoreboard
of 4330165 all 43 cluster and 31 HUD output frames matched, 17 and 13 of them
hold frames showing the first committed frame, and only the 53 commit errors
failed it. The scenario does not do all that its name says: the windows leave
out the start-up skip instead of checking it, a pulse is not tied to a frame
or buffer, and the HUD is live for 16 frames (from 1,170 us), not 20. With the
prediction every commit of every scenario is checked, the skips included, so
its commits command is now a second check.

## Not run

- tb-full-raster (three full-size scenarios, two to four hours each) was not
  run with the new scoreboard. The windows are stated in lines and were only
  measured on the CI rasters.
- The codec and SRAM reset edges come from the domain reset probes, because
  the release after power-up follows the PLL lock. The scenario's own reset
  times are not compared with them.
- The commits and latches of the last output frame period of a run are not
  compared, and the corrupt command still picks the frame to corrupt by the
  old rule (the latest good verdict eight lines before), which fails loudly
  if its words are not found.
- The planted faults were run in scratch copies only, not as rows of
  tests/faults.tsv.
- The netlist smoke test (make netlist-sim) was not run. Its build has no
  frame store hierarchy, so tb_top.sv reads the committed buffer and the
  latch only without `NO_INCLUDES`, and the netlist run compares commit pulses
  but neither buffer nor latch. Only a lint of tb_top.sv with
  tb/release/netlist_top.v and a stub netlist was run, which passes with the
  define and fails without it on `dut.u_codec`.
- reset_out_hud fails in the release list until the boundary crossing is
  fixed. It is not in the CI list, so tests/known_misses.txt is unchanged.
