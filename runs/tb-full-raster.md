# Top-level testbench on full rasters

`make tb-full-raster` builds the top-level testbench with `CI_RASTER = 0`
(1920 x 720 and 1280 x 480 at their real timing, Verilator 5.046) and runs
three scenarios side by side, one core each: full_raster (start-up to live,
9 cluster frame periods), full_raster_crc (a CRC fault on input frame 9 of
both panels, hold, return after five good frames, 18 periods) and
full_raster_clock (both link clocks stopped for 2 ms in the middle of input
frame 9, 12 periods). All three use seed 131 and drifting link clocks. The
model simulates about 20 us of a full-size raster per second of one core, so
a run takes two to four hours.

## First run, tree of 61b5b15

All three scenarios ran to their end, and each reported one error, the same
in all three:

```
error: hud output frame 5 at 100041.7 us matches no expected picture (live 6,
  candidates decoded frame 4 committed frame 2)
    output line 0: 2212aa 2214ae 2212b2 2414b4 2412b8 2212ba 2414bc 2412c0
    decoded frame 4 line 0: 3c4cb4 3c4eb8 3c4cbc 3e4ebe 3e4cc2 3c4cc4 3e4ec6 3e4cca
    committed frame 2 line 0: 0adaa2 06d8a2 08d8a8 0adaaa 0ad8ae 08d8b0 0adab2 0ad8b6
```

The output frame was the first after raster lock, in hold, and the HUD
writer had skipped input frame 4 because the decoders held its free buffer
while the raster slewed, which the Memory chapter allows out of lock. The
picture shown lies between frames 2 and 4 of the moving test picture and is
frame 3, the last frame committed (66,054 us). The scoreboard matched each
commit to the last record that ended no later than 2 us after it. A record
counts as sent at the end of its line, and on the HUD raster that is 2.7 us
after the receiver's verdict and the commit (records at 49,389.7 and
66,056.3 us, commits at 49,387.0 and 66,054.0 us), so each commit was taken
for the frame before and frame 3 was not a candidate. On the cluster raster
the gap is 1.5 us, inside the margin. The scoreboard now allows one line
period (caca58d), which is well short of the next record a frame later. The
design's picture was right, so the error is a testbench fault.

Everything else met the scenario requirements:

| Figure | full_raster | full_raster_crc | full_raster_clock |
|---|---|---|---|
| simulated, wall time | 150.0 ms in 7,385 s | 300.0 ms in 14,409 s | 200.0 ms in 9,659 s |
| cluster, HUD aligned | 2,553.6 us, 1,287.6 us | 2,620.3 us, 1,420.9 us | 2,620.3 us, 1,420.9 us |
| output raster locked | 100.0 ms (both) | 100.0 ms (both) | 100.0 ms (both) |
| cluster output modes | BBHHHL | BBHHHLLLHHHHHLL | BBHHHLLLH |
| HUD output modes | BBHH?L | BBHH?LLLHHHHHLL | BBHH?LLLH |
| live from | 116.2 ms (cluster), 116.3 ms (HUD) | the same | the same |
| fault | | CRC fault on the record of counter 10 (166.04 ms), hold from 166.23 and 166.33 ms, five good frames (counters 11 to 15), live again at 249.57 and 249.69 ms | clock stop at 156.69 ms, both links unaligned; hold from the next boundary (166.2 and 166.3 ms), two lines fell back to decoded lines in the frame of the stop |
| commits | 5 a panel | 13 a panel, none for the faulty frame | 5 a panel |
| vertical totals, cluster | 900 900 900 859 749 748 | 900 900 900 859, then 748 or 749 | 900 900 900 859 749 748 748 797 900 |
| vertical totals, HUD | 600 600 600 569 498 498 | 600 600 600 569, then 498 or 499 | 600 600 600 569 498 498 498 531 600 |
| live latency | 1.03 to 2.82 lines (cluster), 0.50 to 2.37 (HUD) | 0.77 to 2.85, 0.39 to 2.93 | 0.77 to 2.85, 0.39 to 2.39 |
| SRAM setup, hold and contention errors | 0 | 0 | 0 |

B is black (no last good frame yet), H hold, L live and ? the frame above.
Every hold frame after the CRC fault matched the decoded last good frame
pixel for pixel.
The output raster needs five frames to lock from its start-up phase (150 and
100 blanking lines a frame), and the panels go live at the first boundary
after the lock and a good verdict.

The receiver of this tree trained for 2.55 ms at full size; the tree of
38c51b6 trains in about 0.62 ms (Receiver chapter, Training time).


## Second run, tree of caca58d

The tree of caca58d has the pipelined memory unit and codec and the
scoreboard fix, and the receiver before its training change. full_raster
passed:

```
simulated 150020.0 us in 7090.9 s, 1163386759 evaluations
cl modes BBHHHL, hud modes BBHHHL
SRAM A: 3006720 writes, 2507206 reads, 0 setup or hold violations, 0 contentions
PASS full_raster
```

Its figures equal those of the first run (aligned at 2,553.6 and 1,287.6 us,
locked at 100.0 ms, live from 116.2 and 116.3 ms, the same vertical totals
and latencies), and the HUD frame at raster lock now matches the last
committed frame. full_raster_clock passed on the same tree:

```
simulated 200020.0 us in 9674.2 s, 1574532247 evaluations
cl modes BBHHHLLLH, 2 lines fell back to decoded mid-line
hud modes BBHHHLLLH, 2 lines fell back to decoded mid-line
cl sv_hold 0.0:hold 116219.5:live 166232.7:hold
PASS full_raster_clock
```

with the same clock stop, hold and return to alignment as in the first run.
full_raster_crc was not run again, because its four hours did not fit. No
full-raster scenario was run with the receiver of 38c51b6 or later.

## Third run, tree of 6e5ea67

`make tb-full-raster` on the tree of 6e5ea67, which has the final receiver
and the RTL of 06cf8c3, ran the three
scenarios side by side on a machine shared with up to fourteen other jobs.
Later trees differ in the SPI slave's CS# arming synchronizer (4d52480), the
SRAM pin reset copies (1c7bce5) and the decoder's 64-sample FIFO (c5ee626),
none of which these scenarios were run with.

```
full_raster:       simulated 150020.0 us in 8326.8 s    PASS full_raster
full_raster_crc:   simulated 300020.0 us in 15033.7 s   PASS full_raster_crc
full_raster_clock: simulated 200020.0 us in 10496.2 s   PASS full_raster_clock
3 passed, 0 failed
```

| Figure | full_raster | full_raster_crc | full_raster_clock |
|---|---|---|---|
| cluster, HUD aligned | 885.4 us, 754.2 us | 863.2 us, 854.2 us | 863.2 us, 854.2 us |
| output raster locked | 100.0 ms (both) | 100.0 ms (both) | 100.0 ms (both) |
| cluster, HUD output modes | BBHHHL, BBHHHL | BBHHHLLLHHHHHLL, the same | BBHHHLLLH, BBHHHLLLH |
| live from | 116.2 ms (cluster), 116.3 ms (HUD) | the same | the same |
| fault | | CRC fault on the record of counter 10 (166.04 and 166.06 ms, verdict cause 04), hold from 166.23 and 166.33 ms, five good verdicts (counters 11 to 15), live again at 249.57 and 249.69 ms | clock stop at 156.69 ms, hold from 166.23 and 166.33 ms, aligned again at 159.37 and 159.35 ms, two lines a panel fell back to decoded lines in the frame of the stop |
| commits | 5 a panel | 13 a panel, none for the faulty frame | 5 a panel |
| vertical totals, cluster | 900 900 900 859 749 748 | 900 900 900 859, then 748 or 749 | 900 900 900 859 749 748 748 797 900 |
| vertical totals, HUD | 600 600 600 569 498 498 | 600 600 600 569, then 498 or 499 | 600 600 600 569 498 498 498 531 600 |
| live latency | 1.03 to 2.82 lines (cluster), 0.50 to 2.37 (HUD) | 0.77 to 2.85, 0.39 to 2.93 | 0.77 to 2.85, 0.39 to 2.39 |
| SRAM setup, hold and contention errors | 0 | 0 | 0 |

In full_raster_crc every one of the eight hold frames of each panel matched
the decoded last good frame pixel for pixel, five of them after the CRC
fault, and the scoreboard error of the first run did not recur.

The receivers now align within the first frame, but the panels still go live
at 116 ms, because the output raster needs its five frames to lock from the
start-up phase.
