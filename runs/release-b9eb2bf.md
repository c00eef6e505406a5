# Release run of b9eb2bf (not ended, overloaded)

`make -k -j14 release` ran on a clean clone of b9eb2bf (env -i, empty home
folder) from 21:03. b9eb2bf carries the per-slot beat counts of the line
store and the pulse_cross receiving-side reset. The machine (15 cores) ran at
the same time a four-seed place and route of the same netlist in a copy of
the tree and, from about 21:50, `.ci/run` on another clean clone, so the run
had well over the machine's cores for most of its time. The machine was
stopped at about 01:16 with the make still running; the run has no exit
status.

Several checks have fixed time limits. Those that failed on a time limit in
this run failed because of the load, not on a check of the design: each
killed bench had no result line or a result that arrived after its limit.
They are listed below, are not a result of b9eb2bf, and are redone by the
release run of 7ebeec0 (runs/release-7ebeec0.md).

## Ended

| Check | Result |
|---|---|
| pincheck, unit-common 8, unit-pulse-cross 1,512, selftest 24 cases (the short line shown live among them), unit-out 47, unit-ctrl 391, unit-mem 1,880, frame store 53, SRAM model 16, codec benches 12,545, 8,795 and 4,723 | pass |
| formal-compositor | pass (both proofs by k-induction); the copy without the merge fails as it must |
| xcheck | pass: 26 outputs known from 64 cycles after the reset release to 200 us |
| limp-bench, unit-size, mem-bt-full (32 checks) | pass |
| receiver unit benches (unit-rx) | 246 passed, 1 failed: the cluster bench was killed at its 3,600 s limit with no line written (load) |
| receiver budget benches (unit-rx-budget) | 134 passed, 1 failed: one bench killed at its 3,600 s limit (load) |
| out-full | 6 passed, 4 failed: the four runs with 16 returns ended on their time limit with no result line (load) |
| CI scenarios (tb, 900 s limit) | 8 passed, 8 failed, every failure a time-out (load); the same list with the 3,600 s limit (full-ci) passed every scenario that ended, live_short_line among them |
| tb-wide | telltale_row failed on its 3,600 s limit (load) |
| faults-ci | rows 3 and 4 caught; row 5 counted as missed because its check, which failed on the planted fault, ran past the time limit of the fault runner (load) |
| ooc-mem | **fail**, as in the runs of 431d609 and 0464cae: clk_sram 169.03, 168.66 and 159.87 MHz against 175 (the memory RTL is unchanged) |
| place and route (pnr-seeds) | seeds 1, 3 and 4 meet every clock and hold with the figures of the side run in runs/pnr-b9eb2bf.md (clk_sram 150.29, 141.92 and 133.53 MHz; nextpnr 4,801, 4,408 and 4,305 s under this load); every crossing (1,386 cells) and the edge clock check pass; packs of 1,642,301, 1,638,217 and 1,641,048 bytes pass the update check. Seed 2 stopped at the 7,200 s limit with its router not converging; its placement picture is runs/pnr-b9eb2bf-seed2-placed.png |
| CI pack step (not timing driven, two threads, seed 1) | **did not end**: router2 came down to 471 overused wires at iteration 20, then rose again to 13,423 at iteration 78, when the machine stopped (about three hours). The step had no time limit of its own, and the CI run of 0cf9427 (RTL of b9eb2bf) ran out of the 180-minute CI limit in this step. Mended in 7ebeec0 |

## Not ended

full_rates, the full-raster scenarios, netlist-sim, netlist-ctrl, the coverage
benches, make faults and the whole scenario list (tb-full) were running or
waiting when the machine stopped.

## CI run beside it

A clean `.ci/run` of b9eb2bf started at about 21:50 under the same load; its
live_short_line and crc_hold_return scenarios failed on the 900 s limit and
the run was stopped. It says nothing about the design.
