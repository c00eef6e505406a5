# Fast training of lanes 2 and 3: phase search and picture lines

These runs decided the two changes of rtl/rx/rx_link.v and
rtl/rx/rx_line_check.v in a73006d and baaee66. They were made with Verilator
5.046 on the tree of bcf5d90 with the changes applied. The release run of the
tree of aa0f275 repeats every bench and scenario named here.

## Causes and fixes

Link A and the HUD share one PLL phase for lanes 2 and 3. When the slips at a
phase failed, the training jumped eight phase steps (half a bit) and tried
again, always by eight, so only two phases were ever tried. With lanes 2 and 3
drawn in opposite directions their common eye is narrower than half a bit and
can lie between the two, and the link then aligned only when random bits of
the IDDR71B aperture model let a line pass. The HUD of record_bad (lanes 2 and
3 at 1.15 ns either side of their middle) aligned at 604.3 us and that of
clock_loss_blanking (1.11 ns) at 936.5 us. The search now visits all 16
phases in bit-reversed order (0, 8, 4, 12, 2, ...), whose first two are the
old ones.

With that fix the HUD of clock_loss_blanking aligned at 180.7 us but dropped
alignment again 8 to 21 us later, with no fault on the link. Lane 3 bit 6 can
only fail next to changing picture bits, so a blanking line tests lane 2
alone, and edge-search steps made in vertical blanking followed the eye of lane
2. The centre then lay outside the common eye, four picture lines failed and
the link trained again. The cluster drop of clock_loss_end at 571.4 us (link A
lanes 2 and 3 at 0.77 ns) has the same form. A training check now counts a
passing line only when DE was high on it, so a check that starts in vertical
blanking waits for the first picture line. Training takes up to one vertical
blanking longer per link, and the bench limit of a cluster link-up became 120
line times plus one vertical blanking per link (176 CI line times).

## Results

| Run | Before | After both changes |
|---|---|---|
| record_bad | fail, HUD aligned at 604.3 us, live only after the fault | pass |
| clock_loss_blanking | fail, HUD aligned at 936.5 us | pass |
| clock_loss_end | fail, cluster dropped at 571.4 and 1,315.7 us | pass |
| clock_loss_start, counter_stuck, short_line, dropped_lines, live_pass, rx_skew_budget, crc_hold_return, rx_bit_order, rx_lane_swap, video_stop | pass | pass |
| tb_rx +cluster | 121 passed | 121 passed, 1,158 s |
| tb_rx +hud +loopback | 115 passed | 121 passed |
| tb_rx +skew_early +skew_late | 66 passed | 66 passed, trained in 128.5 and 137.5 line times |
| tb_rx +skew_seed11 +pattern_faults | 59 passed | 59 passed, 125.4 to 139.5 line times |
| tb_rx +train_budget (cluster link A lanes 2 and 3 at 1.29 ns either way) | no alignment in 11 minutes | aligned after 301.5 line times, 48 passed, 1 failed (the check fault under Budget-end benches) |
| tb_rx +train_hud (HUD lanes 2 and 3 at 1.45 ns either way) | not run | aligned after 183.7 line times, 46 passed, 1 failed (the check fault under Budget-end benches) |

The scenarios ran side by side with run_scenarios.py on the CI-raster build
(13 passed, 0 failed). With only the phase search, clock_loss_blanking still
failed and the unit benches trained in 73.5 to 90.5 line times.

## Budget-end benches

train_budget and train_hud failed their last check, "alignment kept with
lanes 2 and 3 at their budget", in this record and in both release runs, and
the failure was read as a loss of alignment. A monitor of link A's state,
line checks and aligned, added to a scratch copy of the testbench, showed no
failing line and no loss of alignment after training on the HUD. The check
compared the loss count with the variable `seen`, which the good-frame task
that runs just before it overwrites with the count of good verdicts, so it
could never pass. The check now keeps its own count.

Runs of the fixed bench on the RTL of a3e137d, one at a time beside other
work (`build/rx/obj_tb/tb_rx +train_budget`, `+train_hud`):

| Bench | Aligned after rst_rx | Lanes centred after rst_rx | Losses in 14 frames | Result |
|---|---|---|---|---|
| train_budget | 301.5 line times | 872.6 line times, taps A 61 61 B 77 68 | 0 | 49 passed, 0 failed, 596 s |
| train_hud | 183.7 line times | 816.5 line times, taps A 64 64 | 0 | 47 passed, 0 failed, 599 s |

A scratch copy of the bench that moves HUD lane 2 a further 0.7 ns after
training lost alignment ("link A 0 bad lines 4"), printed one loss and
failed the check, along with the verdict and picture checks of the frames
that followed.

Each bench places the PLL's phase grid in one position against the common
eye of lanes 2 and 3, so the margin left at other positions within half a
phase step was not simulated.

## Not checked

The limits of 662 and 561 line times that train_budget and train_hud apply
are the derived worst case of the Receiver chapter (Training time), which no
run has measured.
