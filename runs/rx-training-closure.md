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
| tb_rx +train_budget (cluster link A lanes 2 and 3 at 1.29 ns either way) | no alignment in 11 minutes | aligned after 301.5 line times, alignment lost again within 12 frames, 48 passed, 1 failed |
| tb_rx +train_hud (HUD lanes 2 and 3 at 1.45 ns either way) | not run | aligned after 183.7 line times, alignment lost again, 46 passed, 1 failed |

The scenarios ran side by side with run_scenarios.py on the CI-raster build
(13 passed, 0 failed). With only the phase search, clock_loss_blanking still
failed and the unit benches trained in 73.5 to 90.5 line times.

## Not met

At the exact ends of the derived budget of lanes 2 and 3 (1.29 ns cluster,
1.45 ns HUD, either way from their middle) the common eye is about one phase
step wide, the link aligns but does not keep its alignment for 12 frames, and
train_budget and train_hud fail. These two benches are part of make
unit-rx-budget (release), not of CI. The limits of 662 and 561 line times
that they apply are the derived worst case of the Receiver chapter (Training
time), which no run has measured.
