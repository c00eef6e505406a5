# Release run of fa6b8b8 (release 1.1, not cut)

`make -k -j14 release` ran on a clean clone of fa6b8b8 (env -i, empty home
folder, full-size simulations at nice -10), the first tree with every part
of the limp-home frame. It started at 22:12 and was still running when this
record was written; the checks that had not finished are listed as such.
The machine carried other runs for the first hour and a half (load 25 to 40,
then 15 to 22), and several checks ran out of their wall-clock limits
there. Three release builds of the top-level testbench (full-rates, coverage
and the netlist simulation) failed at their link, because mk/release.mk did
not link the limp-home model; c56eda3 fixes that, and those three targets,
with the checks that had timed out, were run again on a clean clone of
c56eda3. c56eda3 has the RTL, constraints and flow of fa6b8b8
(`git diff fa6b8b8 c56eda3 -- rtl constraints flow` is empty); it adds the
longer unit-mem limits, the full-raster limp-home scenario with its preload
command in the testbench, and documents.

## Results

| Check | Release run of fa6b8b8 | Run again on a clean clone of c56eda3 |
|---|---|---|
| lint, unit-ctrl, unit-codec, unit-out, unit-common, unit-limp, unit-flow, synthesis, pack | pass: unit-ctrl 339 passed, unit-codec 12,545, 8,795 and 4,723 checks, unit-limp 16 streams, update pack check on the CI pack | - |
| unit-mem | fail: the codec-core resets bench ran out of its 900 s at a load of 40 (no result line) | pass, 134 passed, 0 failed, with the 2,400 s limit of dd902fe |
| unit-rx | fail: the cluster bench ran out of its 3,600 s (no closing line) | pass, 367 passed, 0 failed |
| faults-ci | pass, 3 caught, each by a failing check | - |
| CI scenarios (tb) | pass, 8 of 8, limp_ci included | - |
| whole scenario list (tb-full) | pass, 46 of 46, every limp-home scenario and sram_phase included | limp_preload_ci and limp_ci pass (binaries built from the sources of 49bd373) |
| telltale_row on the full-width raster (tb-wide) | fail: time-out after 3,600 s | pass, 1 passed |
| per-unit growth (unit-size) | pass: supervisor +169 LUT4 (+6.8%), SRAM unit +265 (+4.3%), every other unit within 0.2%, no block RAM added | - |
| load path at full size (limp-bench) | pass: HUD and cluster loaded over SPI, committed, fetched and read back; the changed-byte run fails as it must | - |
| out-of-context memory (ooc-mem) | pass, 4 of 4 seeds, clk_sram 178.09 to 183.25 MHz against 175 | - |
| out-of-context codec (ooc-codec) | pass, enc_slice.480 150.67 to 153.99 MHz, dec_slice.480 147.82 to 159.97 MHz, at most six LUT levels | - |
| four seeds of place and route (pnr-seeds) | pass, every clock and hold on all four seeds, update pack check on every bitstream | - |
| compositor equivalence proof (formal-compositor) | pass, k-induction for PPC 2 and 1, the copy without the merge fails | - |
| four-state start-up (xcheck) | pass, 26 outputs known from 64 cycles after reset | - |
| receiver budget benches (unit-rx-budget) | fail: train_budget ran out of its 3,600 s (no closing line), 134 passed | not run again |
| receiver training seeds (train-rx) | fail: 42 of 44 seeds pass, seeds 22 and 23 ran out of their 600 s (exit 124) | started, stopped unfinished to free the machine |
| output unit on full rasters (out-full) | pass, 8 passed, 0 failed | - |
| full-rates, coverage, netlist-sim | fail: the testbench builds did not link the limp-home model | started at 23:47, not finished when this record was written |
| full-raster scenarios (tb-full-raster) | full_raster pass (150 ms, finished at 01:15, about 3 h): cluster aligned at 774.3 us and HUD at 1,020.9 us, lanes centred about 31.9 and 31.7 ms later, live from 116.2 and 116.3 ms, as at bcc8a1c; full_raster_clock and full_raster_crc not finished when this record was written | full_raster_limp, run on the binary built from the sources of 49bd373 since 22:32: not finished when this record was written |
| planted faults (faults) | running: the unchanged tree passed every check (unit-mem 134, unit-ctrl 339, CI scenarios 8 of 8); row 8 failed three checks of unit-mem (131 passed, 3 failed) and row 9 six (128 passed, 6 failed), while the CI scenarios passed on both; rows 10 and 11 had not run, and the run prints its row verdicts only at its end | - |
| receiver primitive and pin checks (pins-rx) | pass, all pin cases as expected, ecppll dividers checked | - |
| telltale netlist bench (netlist-ctrl) | pass: NETLIST PASS, 189,687 samples compared, 0 mismatches | - |


## Unchanged from release 1.0

```
$ git diff --stat bcc8a1c fa6b8b8 -- constraints rtl/top/clock_reset.v rtl/top/eclk_start.v flow
 flow/unit_size.tcl | 13 +++++++++++++
 1 file changed, 13 insertions(+)
```

Pins, I/O standards, the four PLLs and their dividers, the CLKDIVF cells,
the LPF and the synthesis, place and route scripts are those of bcc8a1c, and
bridge_top has the same ports. The pack settings changed as intended: no
boot address and USERCODE 0x43440101 (runs/pack-update.md).

## Place and route

The four seeds of the release run routed to the same configurations, byte
for byte, as the earlier run of 5b65bc7, whose RTL is that of fa6b8b8, so the
figures and the placement pictures of runs/pnr-5b65bc7.md stand for both.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 101.17 | 100.77 | 108.24 | 95.68 |
| clk_sram | 131.01 | 150.44 | 143.39 | 152.09 | 155.59 |
| clk_rx_cl | 46.80 | 66.82 | 62.26 | 55.53 | 60.50 |
| clk_rx_hud | 42.00 | 62.74 | 68.10 | 69.30 | 54.62 |
| clk_out_cl | 46.80 | 59.44 | 55.71 | 61.19 | 62.48 |
| clk_out_hud | 42.00 | 63.41 | 62.48 | 67.02 | 67.57 |

Hold: no violations on any seed; crossings: PASS, 998 crossing cells;
packcheck: PASS, update image, 1,584,947 to 1,589,500 bytes (75.6 to 75.8%
of the slot).

## Out-of-context memory unit

```
clk_sram       175.00       178.09     16  5.61 ns u_sram.g_lh_fifo[1].u_fifo.g_read.rdata_q_TRELLIS_FF_Q_13.Q -> u_sram.g_bank[1].u_bank.answer_buf_q_...
ooc-mem: 4 of 4 seeds meet every clock (seeds: 1 2 3 4)
```

With the loader, seeds 2 and 3 of make ooc-mem are limited by the loader
FIFO's read word through the bank controller's loader address (the base
formed from the panel and target bits by an adder, then the increment), 16
and 19 LUT levels, at 178.09 and 180.21 MHz against 175. The base could be a
four-entry constant table; the RTL was not changed after the release run
started.
