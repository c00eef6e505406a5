# Release run of 7ebeec0 (not ended when recorded)

`make -k -j12 release` ran on a clean clone of 7ebeec0 (env -i, empty home
folder) from 04:19, the whole run at nice 5 and the full-size simulations
raised to nice -10. Until 05:14 a clean CI run of the same commit ran beside
it at nice 0 (runs/ci-7ebeec0.md), so the release's own timed checks had
less than their share of the 15 cores then. The load stayed at 20 to 27 for
most of the run. This record was written at 09:52 with full_raster_crc,
full_raster_clock, full_raster_limp and the coverage benches still running.
7ebeec0 has the RTL of b9eb2bf.

## Ended

| Check | Result |
|---|---|
| pincheck, unit-common, unit-pulse-cross 1,512, selftest (24 cases), formal-compositor, xcheck, unit-out 47, unit-ctrl 391, unit-rx 367, codec benches 12,545, 8,795 and 4,723, unit-size, limp-bench, ooc-codec (every slice above 140 MHz; least dec_slice.480 seed 2 at 147.82) | pass |
| CI scenarios (tb) | 14 of 14 pass, live_short_line among them; faults-ci 3 of 3 caught |
| whole scenario list (tb-full) | 76 passed, 0 failed |
| pack (make test) | the release place and route of seed 1, every clock and hold pass, pack 1,642,301 bytes; plain, golden and previous-release packs fail the check as they must |
| pnr-seeds | seeds 1, 3 and 4 pass every clock, hold, crossing (1,386 cells), edge clock and pack check with the figures of runs/pnr-b9eb2bf.md (nextpnr 4,729, 4,283 and 4,068 s); seed 2 stopped at the 7,200 s limit, not converged (not met) |
| netlist-ctrl, netlist-sim (live_pass on the synthesized netlist) | pass |
| mem-bt-full | 32 passed |
| full_raster | pass |
| unit-mem | 1,028 passed, 1 failed: the board test bench's faults group of bank 0 had no result line at its 900 s limit while the CI run held the cores. Run again beside the release with a core of its own it passed 852 checks in 266 s |
| out-full | 9 passed, 1 failed: the HUD's phases run with 16 returns passed its 1,500 s limit. Run again with a core of its own it passed 656,822 checks in 696 s |
| tb-wide | telltale_row reached 20.6 of 22.0 ms at its 3,600 s limit. Run again with a core of its own it passed in 2,060 s. 3cffb4a raises both limits |
| train-rx | 71 of 73 seeds pass; seeds 131 and 141 were killed at the 600 s limit with no line written (load); their reruns with a core of their own had not ended when this was written |
| full-rates | **fail on its 18,000 s limit**: the model reached 173.16 of 186.69 ms. The rates measured until then are on target (cluster 46.6837 MHz, 44.888 kHz, 59.98 Hz live, live latency at the pins 2.82 lines; HUD 41.8367 MHz, 29.883 kHz, 60.01 Hz, 2.37 lines), but the hold frames after the last live frames were not reached |
| make faults | baseline make pack (the release place and route since 7ebeec0) and make tb timed out at the runner's 3,600 s limit on the unchanged tree, so the run fails; of the rows, 11 caught, and rows 12 and 13 missed as before (known issue 39) |
| ooc-mem | **fail**, as before: clk_sram 169.03, 168.66 and 159.87 MHz against 175; only seed 3 meets every clock (known issue 35) |

## Not ended when recorded

full_raster_crc, full_raster_clock and full_raster_limp (running since 05:20),
and the coverage benches.
