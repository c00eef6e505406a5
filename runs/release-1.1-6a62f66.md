# Release run of 6a62f66 (release 1.1)

`make -k -j14 release` ran on a clean clone of 6a62f66 (env -i, empty home
folder) from 02:01. The machine carried nothing else for the first three
hours; the release's own load was 20 to 26 for the first two hours and 6 to
10 after. The full-size simulations (full_raster*, full_rates) ran at nice
-10 and the receiver unit benches, the receiver coverage bench and telltale_row
at nice -5, all processes of this run. Beside it ran a clean CI run of the
same commit from 04:57 to 05:37 (see CI below), and, from 04:46 to 05:26, a
second copy of full_raster_limp on the run's own binary and a build of the
same testbench with Verilator --threads 4, both stopped (Full raster below). 6a62f66 has the RTL,
constraints and flow of fa6b8b8 (`git diff fa6b8b8 6a62f66 -- rtl constraints
flow` is empty), so the routed configurations are those of the earlier runs.
This record was first written at 07:35, when full_raster_limp was still
running and make had not ended, so the make run has no exit status recorded.
full_raster_limp then ran alone on a fresh clean clone of 6a62f66 (Full
raster below) and passed.

## Results

| Check | Result |
|---|---|
| lint, pincheck, unit-common, unit-ctrl, unit-codec, unit-out, unit-limp, unit-flow, synthesis, pack | pass: unit-ctrl 339 passed, unit-codec 12,545, 8,795 and 4,723 checks, unit-limp 16 streams and the flipped stream fails as it must, update pack check on the CI pack, the golden and plain packs fail it |
| unit-mem | pass: 134 passed, codec core 35 and 45, async FIFO 4, frame store 33, SRAM model 16 |
| unit-rx | pass: 367 passed, 0 failed (02:35) |
| faults-ci | pass, 3 caught, each by a failing check |
| CI scenarios (tb) | pass, 8 of 8, limp_ci included |
| whole scenario list (tb-full) | pass, 47 of 47 at 04:00, every limp-home scenario, sram_phase and limp_preload_ci included |
| telltale_row on the full-width raster (tb-wide) | pass, 1 passed (02:38) |
| per-unit growth (unit-size) | pass: supervisor +169 LUT4 (+6.8%), SRAM unit +265 (+4.3%), receivers +17 (+0.2%), every other unit +0, no block RAM added (table below) |
| load path at full size (limp-bench) | pass: HUD 616,320 bytes in 1,232.964 ms and cluster 1,388,160 bytes in 2,776.971 ms of SPI at 4 MHz, 0 mismatches, 0 writes outside the region, every line fetched with 0 CRC retries; the changed-byte run fails as it must |
| out-of-context memory (ooc-mem) | pass, 4 of 4 seeds, clk_sram 178.44, 178.09, 180.21 and 183.25 MHz against 175 |
| out-of-context codec (ooc-codec) | pass: enc_slice 640 152.09 to 155.86 MHz, dec_slice 640 159.16 to 163.99, enc_slice 480 150.67 to 153.99, dec_slice 480 147.82 to 159.97, against 140 |
| four seeds of place and route (pnr-seeds) | pass, every clock and hold on all four seeds (table below), crossings PASS with 998 crossing cells, update pack check on every bitstream |
| compositor equivalence proof (formal-compositor) | pass: k-induction for PPC 2 and PPC 1, the copy without the merge fails at step 19 |
| four-state start-up (xcheck) | pass, 26 outputs known from 64 cycles after reset release to 200 us |
| receiver budget benches (unit-rx-budget) | pass: budget 121, hud_budget 19, train_budget 49, train_hud 47, hud_half_budget 19, 0 failed; budget took 1,948 s of its 3,600 |
| receiver training seeds (train-rx) | pass, 46 seeds, 0 failed, 80.5 to 144.5 line times against 176 |
| receiver primitive and pin checks (pins-rx) | pass, all pin cases as expected, ecppll dividers checked |
| output unit on full rasters (out-full) | pass, 8 passed, 0 failed |
| telltale netlist bench (netlist-ctrl) | pass at 04:32: NETLIST PASS |
| netlist simulation (netlist-sim) | pass: the netlist's C++ built in 5,193 s, live_pass passed on it at 04:11 |
| full-rates | pass at 05:37: 186.7 ms simulated in 12,738 s, 0 problems (below) |
| planted faults (faults) | pass at 05:33: the unchanged tree passes every check, 9 caught, 0 not caught (below) |
| coverage | pass at 05:41: 97.4% of 4,271 RTL lines against 90%, a count file for every one of the 47 scenarios; limp_loader.v 94 of 94 lines, mem_frame_store.v 148 of 148, mem_sram.v 78 of 78, async_fifo.v 73 of 73, mem_bank.v 401 of 403, supervisor.v 198 of 200. The cluster receiver's coverage bench took 2,108 s of its 2,400 |
| full-raster scenarios (tb-full-raster) | full_raster pass at 04:49 (150 ms in 9,444 s); full_raster_clock pass at 05:48 (200 ms in 12,986 s); full_raster_crc pass (300 ms in 19,098 s, hold after the CRC fault and live again after five good frames); full_raster_limp did not end inside this run (started at 04:49, when full_raster freed one of the three jobs); run alone on a fresh clean clone of 6a62f66 it passed at 12:31, 220 ms in 15,026 s (Full raster below) |

## Per-unit growth against release 1.0

make unit-size of this run, reference bcc8a1c by git archive:

| Unit | LUT4 total | FF | LUT RAM | DP16KD | LUT4 growth | DP16KD growth |
|---|---|---|---|---|---|---|
| LVDS receiver, framing, frame check | 8,214 | 3,650 | 0 | 0 | +17 (+0.2%) | +0 |
| Line store and raster lock | 726 | 1,176 | 0 | 48 | +0 | +0 |
| Slice encoder with line rate control | 25,632 | 11,188 | 294 | 8 | +0 | +0 |
| Slice decoder | 15,794 | 6,496 | 216 | 14 | +0 | +0 |
| SRAM bank controller, arbiter, line CRC | 6,416 | 6,339 | 40 | 26 | +265 (+4.3%) | +0 |
| Telltale compositor, shared icon store | 2,673 | 2,068 | 204 | 38 | +0 | +0 |
| Output timing, mode switch, LVDS transmitter | 1,382 | 634 | 0 | 0 | +0 | +0 |
| Fault supervisor, SPI registers, clock monitors | 2,646 | 1,754 | 0 | 1 | +169 (+6.8%) | +0 |
| Clocks, resets and top level | 40 | 43 | 0 | 0 | +0 | +0 |
| Design | 63,523 | 33,348 | 754 | 135 | +451 (+0.7%) | +0 |

LUT4 total counts each CCU2C as two LUT4s, as in runs/unit-size-bcc8a1c.md.

## Place and route

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 101.17 | 100.77 | 108.24 | 95.68 |
| clk_sram | 131.01 | 150.44 | 143.39 | 152.09 | 155.59 |
| clk_rx_cl | 46.80 | 66.82 | 62.26 | 55.53 | 60.50 |
| clk_rx_hud | 42.00 | 62.74 | 68.10 | 69.30 | 54.62 |
| clk_out_cl | 46.80 | 59.44 | 55.71 | 61.19 | 62.48 |
| clk_out_hud | 42.00 | 63.41 | 62.48 | 67.02 | 67.57 |

Hold: no violations on any seed. nextpnr took 2,288 to 2,538 s a seed, the
four side by side. The update pack check passed on every bitstream (seed 2:
1,587,409 bytes, 75.7% of the 2,097,152-byte slot); device use 135 of 208
DP16KD, 10 MULT18X18D, 132 I/O, all four PLLs. The four routed
configurations are byte for byte those of the run of 5b65bc7 (MD5 of
bridge.config compared), and so are the placement pictures, which stay in
runs/pnr-5b65bc7-seed1.png to seed4.png with the critical paths described in
runs/pnr-5b65bc7.md: seed 4 keeps 2.2% on clk_codec (rst_codec to an
encoder's take logic), seed 2 9.4% on clk_sram.

## Planted faults

```
baseline make pack                                                    passes (3552 s)
baseline make tb                                                      passes (1139 s)
baseline make unit-mem                                                passes (796 s)
3    CAUGHT          pin_constraint       constraints/bridge.lpf:89 by make pincheck (exit 2, 0 s), make pack (exit 2, 639 s)
4    CAUGHT          invert_condition     rtl/codec/codec_med.v:28 by make unit-codec (exit 2, 20 s), make tb (exit 2, 527 s)
5    CAUGHT          invert_condition     rtl/ctrl/overlay_buffer.v:14 by make unit-ctrl (exit 2, 92 s), make tb (exit 2, 567 s)
6    CAUGHT          pin_constraint       constraints/bridge.lpf:36 by make pincheck (exit 2, 0 s), make pack (exit 2, 440 s)
7    CAUGHT          and_or               rtl/codec/enc_predict.v:107 by make unit-codec (exit 2, 15 s), make tb (exit 2, 540 s)
8    CAUGHT          drop_reset_term      rtl/mem/codec_core.v:129 by make unit-mem (exit 2, 255 s)
9    CAUGHT          constant_plus_one    rtl/mem/mem_pulse_merge.v:54 by make unit-mem (exit 2, 338 s)
10   CAUGHT          constant_plus_one    rtl/ctrl/limp_loader.v:208 by make unit-ctrl (exit 2, 142 s), make tb (exit 2, 995 s)
11   CAUGHT          and_or               rtl/mem/mem_frame_store.v:115 by make unit-mem (exit 2, 399 s)
9 caught, 0 not caught
```

Rows 1 and 2 are the equivalent rows of release 1.0 and are not run. Rows 8,
9 and 11 are caught by unit-mem only; the CI scenarios pass with each of
them, as in runs/faults-draw.md.

## Full rates

```
simulated 186686.7 us in 12738 s
cl   output pixel clock        46.6837 MHz         46.6837 MHz generated, 46.8 MHz link  +0 ppm
cl   output line rate          44.888 kHz          2080 x 750 raster                     8202 full, 0 short lines
cl   output frame rate, live   59.9842 Hz          60 Hz input                           3 frames
cl   live latency at the pins  2.82 lines          at most 4.0
hud  output pixel clock        41.8367 MHz         41.8367 MHz generated, 42.0 MHz link  +0 ppm
hud  output line rate          29.883 kHz          1400 x 500 raster                     5461 full, 0 short lines
hud  output frame rate, live   60.0068 Hz          60 Hz input                           3 frames
hud  live latency at the pins  2.37 lines          at most 4.0
full-rates: PASS, 0 problems
```

## Full raster

full_raster: the cluster aligned at 774.3 us and the HUD at 1,020.9 us, the
lanes centred 31.9 and 31.7 ms after alignment, live from 116.2 and 116.3
ms, both SRAMs 3,006,720 writes and 2,507,206 reads with 0 timing or control
violations, as at bcc8a1c.

full_raster_limp waited for a job until full_raster ended at 04:49. A second
copy started on the same binary at 04:46 simulated the first 19.5 ms, before
the input starts, in 626 s (31 us a second) and the next 19 ms in about 1,530 s
(12.4 us a second, with the CI run beside it); it was stopped at 38.5 ms with
no error printed, and its output frames had not been judged. A build with
Verilator --threads 4 reached 1.76 ms in 88 s (20 us a second at 3.9 cores)
and was stopped. The release's own copy had not finished when this record
was first written.

full_raster_limp alone: a fresh clone of 6a62f66 (env -i, empty home
folder) built build/tb/full/tb_bridge and ran `tb/top/run_scenarios.py
build/tb/full/tb_bridge tests/cases/scenarios/full_raster_limp.txt --jobs 1
--timeout 25200` at nice -10 from 08:20 to 12:31: PASS, 220 ms simulated in
15,026 s. A second copy of the same binary run directly beside it, to print
its progress, passed with the same figures in 14,964 s. The machine carried
nothing else. The SRAM models were preloaded with both limp-home frames
(cluster picture 1725, 694,080 words; HUD picture 9, 308,160 words) and the
loader's valid state and index were set at 2.1 us; nothing was loaded over
SPI. On each panel 13 input frames and 11 output frames were checked: 3
limp-home frames before the input, bit-exact with the telltales, 3 live and
5 hold, 0 black; output modes PPPHHHHLLLH (P limp-home, H hold, L live);
7 commits as predicted; live from 136.2 ms (cluster) and 136.3 ms (HUD)
after five good frames, hold from 186.2 and 186.3 ms after the clock stop of
input frame 9, on the last good frame and never the limp-home frame; live
latency at most 2.90 lines (cluster) and 2.78 (HUD); both SRAMs 4,968,637
writes and 6,395,705 reads with 0 timing or control violations.

full_raster_crc passed at 07:30, 300 ms simulated in 19,098 s of its 25,200:
on each panel 15 output frames checked (5 live, 8 hold, 2 black, 0
limp-home), 13 commits, live from 116.2 ms (cluster) and 116.3 ms (HUD), hold
from 166.2 and 166.3 ms after the CRC fault, live again from 249.6 and 249.7
ms; SRAM A 7,516,800 writes and 7,017,286 reads, 0 timing or control
violations.

full_raster_clock passed at 05:48, 200 ms simulated in 12,986 s: on each
panel 13 input frames and 9 output frames checked (3 live, 4 hold, 2 black,
0 limp-home), 5 commits as predicted, live from 116.2 ms (cluster) and
116.3 ms (HUD) and hold from 166.2 and 166.3 ms after the 2 ms clock stop of
input frame 9; both receivers lost and regained alignment and centred their
lanes again (cl at 159,420.1 us, HUD at 159,222.5 us); SRAM A and B 3,966,397
writes and 3,889,623 reads each, 0 timing or control violations.

## Unchanged from release 1.0

```
$ git diff --stat bcc8a1c 6a62f66 -- constraints rtl/top/clock_reset.v rtl/top/eclk_start.v flow
 flow/unit_size.tcl | 13 +++++++++++++
 1 file changed, 13 insertions(+)
```

Pins, I/O standards, the four PLLs and their dividers, the CLKDIVF cells,
the LPF and the synthesis, place and route scripts are those of bcc8a1c, and
bridge_top has the same ports (no port line of rtl/top/bridge_top.v differs).
The pack settings changed as intended: no boot address and USERCODE
0x43440101 (runs/pack-update.md).

## CI

A clean CI run of 6a62f66 (`bash .ci/run` with an empty home folder) passed
in 2,409 s beside this release run (load 10 to 22). The CI run of the same
commit when it landed passed in 1,582 s; the load beside that run was not
recorded.
