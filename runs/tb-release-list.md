# Release scenario list on the CI rasters

The release scenarios of the top-level testbench (the `tb-full` list without
`full_raster`) were run once on the tree of b93d950, with the CI-raster
build of `make tb` and `tb/top/run_scenarios.py --jobs 5`. 7 of 21 scenarios
passed.

| Scenario | Result | First error |
|---|---|---|
| counters_repeat | pass | |
| counter_stuck | pass | |
| sram_corrupt | pass | |
| codec_reset_mid_frame | pass | |
| tolerance_fast_source | pass | |
| tolerance_slow_source | pass | |
| reset_rx_cl | pass | |
| clock_loss_start, clock_loss_end | fail | cl: return seen 0 times |
| record_bad, short_line, dropped_lines | fail | cl: return seen 0 times |
| video_stop | fail | cl: return seen 0 times |
| reset_out_hud | fail | hud: return seen 0 times |
| clock_loss_blanking | fail | cl output frame 30 is not live 7.1 frames after the fifth good verdict |
| steady_commit | fail | cl input frame 9: no commit within six lines of its verdict |
| sram_reset_mid_frame | fail | SRAM B: write data not driven on all 16 bits |
| telltale_random, reset_out_cl, reset_rx_hud | fail | cluster output frames black where a decoded frame was expected |

## Causes

Most cluster failures have one cause. The cluster receiver trains for about
0.64 ms, five CI frames, and the first good cluster verdict comes at 948.6 us,
so the cluster has only just gone live, or has not, when these scenarios apply
their fault, and the testbench sees no return from live. The CI list carries
two of them as known misses and runs the same faults later.

In telltale_random, reset_out_cl and reset_rx_hud every cluster verdict has the
record and CRC causes (0x06, counter 0) from the start: with their seeds the
lane offsets fall outside what the receiver's training can centre, because
lanes 0 and 1 of link A cannot be observed. No cluster frame is committed, so
the cluster output stays black.

steady_commit found a good cluster frame without a commit, at the point where
the output raster was still slewing and its boundary came before the commit
of the previous frame, so the writer found the free buffer latched and skipped
the frame, which the Memory chapter allows out of lock. The scenario requires
every good frame to commit.

sram_reset_mid_frame shows that an SRAM domain reset cuts the write data of
the last two write commands already issued, which the SRAM model reports as
a write with undriven data. The frame in progress is never committed, so no
stored picture is affected, but the bus protocol is broken at that moment.

## Not run

full_raster and the release checks of runs/release-*.md were not repeated on
this tree.
