# Frames judged from alignment where lanes 0 and 1 are clean at the fast-training point

Since the receiver revision the top-level testbench judged a frame only once
the receiver was aligned and lanes_centred had risen. On the CI rasters the
first sweep takes about eleven frames, so those frames were never judged.
sram_corrupt failed with "cl corrupt at 1520.0 us: no last good frame to
corrupt" although the cluster had committed nine frames, because lanes_centred
rose at 1,320.4 us and the scenario's own clock_stop (frame 10, line 40, at
1,332.9 us) dropped alignment 13 us later. The HUD never reached lanes_centred
before its clock_stop at 1,510.3 us. Neither alignment loss is a receiver
fault: both are the scheduled clock stops.

The testbench now derives the clean offset D of a lane 0 or 1 at the fast
training's sampling point (Verification chapter, Judged frames): 1,055 ps on
cluster link A, 1,046 ps on link B, 1,208 ps on the HUD. A panel whose drawn
lanes 0 and 1, drift included, lie within D is judged from alignment, any
other from lanes_centred. Each log prints the rule per panel.

Runs, all on the CI raster build of the tree with the change (make tb-build):

| Run | Before | After |
|---|---|---|
| sram_corrupt | fail, 4 errors, 0 concealed | pass, 12 (cluster) and 8 (HUD) concealed frames |
| release list, 33 scenarios, --jobs 3, known misses | 28 pass, 4 fail, 1 known miss | 29 pass, 4 known misses, 0 fail, 38 min 46 s |
| commits predicted certain, summed over the list | 548 commits, 4 skips, 917 either way | 1,164 commits, 59 skips, 246 either way |
| counters_repeat, R0 of link A inverted while lanes_centred is low (scratch copy) | pass (fault not caught) | fail, 12 errors, first "cl input frame 3: no commit from 456.2 to 459.0 us, the commit rule stores it" |
| rx_skew_budget with D raised to 3 ns (scratch copy) | | fail, 32 errors |
| lanes at 1.00 ns (cluster A), 0.78 ns (B), 1.15 ns (HUD), scratch scenario | | pass, judged from alignment |

The "before" column of the list is runs/tb-release-list-final.md (596f669).
Command of the list: `python3 tb/top/run_scenarios.py build/tb/ci/tb_bridge
<the 21 files of TB_FULL_SCENARIOS> --jobs 3 --timeout 1800 --known
tests/known_misses.txt --logs build/tb/x/release`.

Known misses of the run: clock_loss_end (cluster unaligned at 571.4 us with
no link fault, realigned at 936.7 us, first live at 2,509.9 us after the
clock stop at 1,315.7 us), clock_loss_blanking (HUD aligned only at 936.5 us,
first live at 3,238.2 us), record_bad (HUD aligned at 604.3 us, live at
2,363.2 us), rx_clock_loss_sweep (HUD lanes_centred never rose; both panels of
that scenario sit 1.15 and 1.23 ns from the PLL phase, beyond D, and are
judged from lanes_centred, so the HUD's frames are never judged).
sram_corrupt now passes and should leave tests/known_misses.txt.

Not run: telltale_row, the full-raster scenarios and the netlist build with
the rule. The bound of the PLL model's output jitter (45 ps) is argued from
its loop, not measured.
