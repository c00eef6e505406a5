# Release run of 0464cae (release 1.2, not ended)

`make -k -j14 release` ran on a clean clone of 0464cae (env -i, empty home
folder) from 04:35. The full-size simulations ran at nice -10, set on those
processes only. 0464cae carries both bench fixes found by the run of 431d609
(27d2d94, the full-bank march loop; 0346d0a, the HUD buffer map of the
latched-write check), fault rows 14 and 15, and the place and route time
limit. Its RTL is that of 893bafc.

The machine was stopped about 3 h 35 min into the run, with the make still
running, so the run has no exit status and its logs are gone. The results
below are those read from the logs while it ran, up to about 08:00.

## Ended

| Check | Result |
|---|---|
| pincheck, selftest (23 cases), unit-common 8, unit-rx 127, unit-out 47, unit-ctrl 391, unit-mem 1,880 | pass |
| CI scenarios (tb) | pass, 13 of 13 |
| whole scenario list (tb-full) | pass, 75 passed |
| limp-bench, unit-size, train-rx and the receiver budget benches | pass |
| full-bank board test (mem-bt-full, Verilator) | pass, 32 checks: bank A good in 17,105,074 SRAM clocks and bank B good in 17,105,040, both equal to the derived figure; A20 stuck high and the DQ7 short found; 1,304 to 1,444 s a case beside the release run |
| update pack | USERCODE 0x43440102, 1,645,475 bytes (78.5% of the slot); the plain, golden and release 1.1 packs fail the check as they must |
| netlist-ctrl, netlist-sim, out-full (10 passed) | pass |
| formal-compositor | pass; the copy without the merge fails as it must |
| full_raster | pass: the latched-write check holds at full size with the buffer map of 0346d0a |
| place and route (pnr-seeds) | seeds 1, 3 and 4 meet every clock and hold, with the figures of the run of 431d609 (clk_sram 144.76, 134.63 and 141.04 MHz against 131.01; clk_codec 101.40, 110.11 and 108.42 against 93.61; nextpnr 2,973, 2,716 and 2,719 s); every crossing and the edge clock check pass. Seed 2 stopped at the new 7,200 s limit in router iteration 445 with 6,851 overused wires, still growing, and counts as not met; its placement picture, from the placement-only run of the same seed, is runs/pnr-893bafc-seed2-placed.png. The pictures of seeds 1, 3 and 4 are byte-identical to runs/pnr-893bafc-seed1.png, -seed3.png and -seed4.png |
| out-of-context memory (ooc-mem) | **fail**, as in the run of 431d609: clk_sram 169.03, 168.66, 182.05 and 159.87 MHz against 175 |

## Not ended

full_rates (started 04:41, about 2.9 h expected), full_raster_clock,
full_raster_limp and full_raster_crc (started 04:59), the coverage benches,
and make faults, which had passed its baseline (04:41 to 06:26) and rows 3 to
8 and was at row 9 at 07:47. Rows 14 and 15 were caught by their first
checks (unit-mem and unit-out) in a side run of `plant_faults.py
--first-check` before the release run; rows 9 to 15 did not run inside it.

tb-full-raster waits for tb-selftest in the Makefile, which delayed the
full-raster scenarios by 24 minutes.
