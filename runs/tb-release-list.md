# Release scenario list on the CI rasters

## Run on the tree of 03bb59b

The 26 scenarios of the `tb-full` list ran on the tree of 03bb59b, which adds
the SRAM pin reset copies and the decoder's 64-sample FIFO, with the CI-raster
build and `--jobs 5`: 26 passed, 0 failed, 3,726 s of simulation in all. The
overrun counts of telltale_random are the same as in the run below.

## Run on the tree of 45b3b8d

The 26 scenarios of the `tb-full` list (every file of `TB_FULL_SCENARIOS` in
mk/tb.mk) ran once on the tree of 45b3b8d with the CI-raster build of
`make tb` and `tb/top/run_scenarios.py --jobs 6 --timeout 3600`: 26 passed,
0 failed, 4,682 s of simulation in all.

The three failures of the run on 213946c below had these causes:

| Scenario | Cause | Change |
|---|---|---|
| reset_ctrl | design: the SPI slave's CS# arming synchronizer was held low by the control reset, so the position word of the slot write that the scenario starts in the first control cycle after the reset was dropped and slot 30 was drawn at x 0, y 0 (a trace of the slot copies showed the RTL receiving `x 0 y 0` where the harness wrote `x 4 y 2`) | the synchronizer keeps sampling through the reset (4d52480); unit-ctrl now starts a read 2 ns after the first clock edge out of reset and failed on the old synchronizer |
| telltale_random | testbench: the scenario puts up to 17 covering slots on lines of 96 (cluster) or 128 (HUD) clocks, which hold three or five (Control chapter); the compositor showed those renders cut short, as specified, and the scoreboard expected every slot. A trace showed every slot copy arriving in the compositor as written | the scoreboard accepts a render cut short in slot order on lines next to a compositor overrun pulse, and fails any overrun on the full rasters (45b3b8d) |
| telltale_random (HUD) | testbench: HUD line 9 ended its active part before the link clock stopped at line 10 but less than a line before it, and was shown live up to its last beat; the scoreboard required it decoded | such a line may be shown live, spliced or decoded (45b3b8d) |
| reset_out_hud | testbench: the HUD of seed 113 is live only from about 1,340 us, and the reset at 1,500 us came before any live HUD frame; the single hold frame after the reset was also inside the exempt window of one frame period and a half | the reset is at 2,000 us, and an output reset exempts only the frame in progress (45b3b8d) |

In this run telltale_random had 204 overrun pulses on the cluster and 46 on
the HUD; 141 and 18 output lines matched only as a render cut short, the rest
matched the full overlay because the slots left out had no coverage on those
rows. One HUD line was shown live after the clock stop. No other scenario
had an overrun pulse.

## Run on the tree of 213946c

The scenarios of the `tb-full` list on the CI rasters (every file of
`TB_FULL_SCENARIOS` in mk/tb.mk, 26 scenarios) were run once on the tree of
213946c, with the CI-raster build of `make tb` and
`tb/top/run_scenarios.py --jobs 3 --timeout 3600`. 23 of 26 passed. The run
before, on the tree of b93d950, passed 7 of 21.

| Scenario | b93d950 | 213946c | First error at 213946c |
|---|---|---|---|
| live_pass, crc_hold_return_late, clock_loss_mid_late | pass | pass | |
| crc_hold_return, clock_loss_mid | fail (known misses) | pass | |
| clock_loss_start, clock_loss_end, clock_loss_blanking | fail | pass | |
| counters_repeat, counter_stuck | pass | pass | |
| record_bad, short_line, dropped_lines, video_stop | fail | pass | |
| sram_corrupt, codec_reset_mid_frame | pass | pass | |
| sram_reset_mid_frame | fail | pass | |
| tolerance_fast_source, tolerance_slow_source | pass | pass | |
| steady_commit | fail | pass | |
| reset_out_cl, reset_rx_hud | fail | pass | |
| reset_rx_cl | pass | pass | |
| telltale_random | fail | fail | cl output frame 22: 13 lines differ from decoded frame 21, first line 19, x 37 (output 747678, expected 726f71) |
| reset_ctrl | not run | fail | cl output frames 16 to 20: 10 lines differ, first line 0, x 18 (output f186f3, expected ff80ff) |
| reset_out_hud | fail | fail | hud output frame 16 is not live 10.1 frames after the fifth good verdict; one line of frame 16 differs (line 9, x 0) |

### Causes

The receiver's training time and the link B clock-lane centring caused most
failures of the earlier run; the receiver now aligns in about 90 CI line
times on every seed (Receiver chapter, Training time). sram_reset_mid_frame
passes since the data pins finish the writes already issued. steady_commit
passes on this tree; why the frame skip seen before no longer falls inside
its commit windows was not traced.

The pixel errors of telltale_random and reset_ctrl lie inside telltale
slots: the blended pixels differ from the blend rule while the picture
around them matches. The netlist smoke run shows errors of the same kind
(runs/release-netlist-sim.md). reset_out_hud does not return to live after
the HUD output reset. None of the three causes was found in this run.

### Not run

The full-raster scenarios are recorded in runs/tb-full-raster.md. The whole
list was not run again on the tree of 06cf8c3 or later, whose receiver
differs from 213946c in its pick pipeline and the IDDR71B model. The
coverage run on the tree of 57f0d9a ran the five CI scenarios, store_reset
and domain_resets: all passed except reset_ctrl and reset_out_hud, with the
same first errors as above.
