# Restart of the first sweep at the end of the range

These runs decided the change of rtl/rx/rx_sweep_lane.v that counts an end of
the tap range only once a beat there has been compared, the upward ramp that
resumes below the highest passing tap, and the seeded draw of
tb/rx/seed_skews.cpp. They were made on the tree of fdc5737 with these changes
applied, with Verilator 5.046 and Yosys 0.69.

## Cause and fix

The scenario rx_clock_loss_sweep sets HUD lanes 0 and 1 at 1.23 ns either side
of the PLL phase, and HUD lanes_centred never rose in 40 frames, with lane 1
near tap 67. The eye of lane 1 reaches past tap 127, so its upper edge can only
be taken from a pass at tap 127. The first sweep restarted whenever the tap
stood at 127 at the end of a record line without both edges. A ramp that
arrived at 127 in the last cycles of the line, before the three-cycle lag had
brought a beat of tap 127, therefore threw away the lower edge and walked down
again. The unit bench with the scenario's HUD skews (+budget_hud +half_budget)
shows it in the sweep trace:

    hud_budget sweep ... | A1 s1 lo 1:46 hi 0:0 down 0 pass 1 46..126 tap 127 work 104
    hud_budget sweep ... | A1 s1 lo 0:46 hi 0:0 down 0 pass 1 81..104 tap 79 work 104

There the second sweep happened to pass at tap 127 and the lanes were centred
after 15.9 frames. In the scenario each new sweep ended the same way. The ends
of the range now count only on a compared beat. A failing beat at tap 0 on the
way down ends the downward ramp, and a failing beat at tap 127 on the way up
restarts the sweep. A tap that merely arrives at an end waits for the next
record line.

The first sweep also walked back over the taps it had already seen pass. When
the downward ramp ends, the lane now moves to a guard below the highest tap
that passed, and the upward ramp resumes there. Every compared beat is still
tagged with its tap, moves still start after the working check, the working
tap is still a guard inside the taps that passed, and the guard probes are
unchanged. At full size the whole sweep fits in one record line, so the change
does not act there.

tb/rx/seed_skews.cpp repeated the draw from before the receiver revision. It
now repeats PanelSource::set_skew: link A draws the middle of lanes 2 and 3
within a quarter bit, lanes 2 and 3 and then lanes 0 and 1 with the reach of
skew_draw_ns (0.8 ns), and link B draws its four data lanes within their
budgets against their clock lane. The wider draw can put a pin below 0 ps with
the fixed 1 ns of the old program, so one common delay now centres the pins in
the skew bench's range, and a seed whose pins span more than one bit less the
bench's jitter stops with an error.

## Results

| Run | Command | Result |
|---|---|---|
| HUD case, before the fix | `tb_rx +budget_hud +half_budget` | 14 passed, 1 failed: "lanes centred at half the budget within 14 frames"; centred 890.5 HUD line times (15.9 frames) after aligned, one restart; 8 min 43 s |
| HUD case, after the fix | `tb_rx +budget_hud +half_budget` | 19 passed, 0 failed; centred 442.5 line times (7.9 frames) after aligned, taps 36 and 86, no restart in the traced run; 4 min 54 s |
| hud_budget skews, before the fix | `tb_rx +budget_hud +sweep_trace` with lanes 0 and 1 at 1.23 ns about the middle of lanes 2 and 3 (a first version of the case) | 19 passed; the same restart at tap 127, centred 788.5 line times after aligned |
| scenario | `run_scenarios.py build/tb/ci/tb_bridge tests/cases/scenarios/rx_clock_loss_sweep.txt --jobs 1` | PASS, before FAIL ("hud: lanes_centred never rose"); HUD centred 1,348.6 us after aligned and 1.4 us after the return, taps 37 and 86; 4 min 32 s |
| unit benches | `make unit-rx` | stopped from outside after 29 min 14 s, in its second pair; cluster 121 passed, hud and loopback 115, skew_early and skew_late 66, all 0 failed; skew_seed11 and pattern_faults then run alone with the same plusargs (below) |
| lint | `make lint-rx` | pass |
| resources | `make synth-rx` | cluster 4,434 LUT4 and 2,598 FF, HUD 1,759 LUT4 and 992 FF |

The cluster bench centred its lanes 482.1 line times (8.0 frames) after
aligned, against 662.1 (11.0) in runs/rx-sweep.md. In the scenario the
cluster lanes were centred 739.9 us after aligned, against 863.0 us on the
tree before.

| Figure | Before | After |
|---|---|---|
| rx_clock_loss_sweep | FAIL, HUD never centred | PASS |
| HUD case, aligned to centred | 890.5 line times, one restart | 442.5 line times |
| cluster bench, aligned to centred | 662.1 line times | 482.1 line times |
| cluster LUT4 / FF (synth-rx) | 4,510 / 2,594 | 4,434 / 2,598 |
| HUD LUT4 / FF (synth-rx) | 1,769 / 990 | 1,759 / 992 |

## Checks seen to fail

- The 14-frame limit of the HUD case failed on the receiver before the fix,
  as listed above.
- seed_skews.cpp built from the tree before (the old draw) and a scratch copy
  that draws every lane within a quarter bit both stop with "skew draw differs
  from the testbench" and exit 1 for seed 11.
- The range check stops seed 22, whose pins span 2,995 ps: "skews of seed 22
  span 2995 ps, more than the skew bench takes (2953 ps)".

## Not run

make unit-rx did not run to its end in one piece, make unit-rx-budget and the
skew_budget bench were not run, and the full_size and full_width benches were
not run. No place and route was made.

## Seeds

make train-rx (TRAIN_JOBS=3) was stopped from outside after seeds 11, 12 and
13, and seed 22 had stopped at its range check. The other seeds were then run
two at a time with the per-seed command of tb/rx/train_seeds.sh, until the
time ran out. Line times are from the release of rst_rx to aligned, and each
passing seed gave 19 passed, 0 failed.

| Seeds | Line times | Result |
|---|---|---|
| 11, 12, 13 | 89.5, 90.5, 80.5 | pass |
| 21, 23 | 83.5, 84.5 | pass |
| 22 | none | fail, pins span more than the skew bench takes |
| 31, 41, 42, 43, 44 | 85.5, 95.5, 89.5, 85.5, 89.5 | pass |
| 51, 61, 71, 72, 81 | 84.5, 92.5, 89.5, 85.5, 83.5 | pass |
| 91, 92, 101, 111, 112 | 83.5, 85.5, 91.5, 87.5, 83.5 | pass |
| 113, 114 | stopped while running | not counted |
| 115, 121, 131, 141 to 146 | not run | |
