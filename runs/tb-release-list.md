# Release scenario list on the CI rasters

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

## Causes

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

## Not run

The full-raster scenarios are recorded in runs/tb-full-raster.md. The whole
list was not run again on the tree of 06cf8c3 or later, whose receiver
differs from 213946c in its pick pipeline and the IDDR71B model. The
coverage run on the tree of 57f0d9a ran the five CI scenarios, store_reset
and domain_resets: all passed except reset_ctrl and reset_out_hud, with the
same first errors as above.
