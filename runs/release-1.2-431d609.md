# Release run of 431d609 (release 1.2)

`make -k -j14 release` ran on a clean clone of 431d609 (env -i, empty home
folder) from 22:06. The full-size simulations (full_raster*, full_rates) ran
at nice -10, set on these processes only. Beside it ran, in the working
checkout: out-full, unit-mem and unit-out until 22:30, a first copy of
mem-bt-full that was stopped at 22:29, and from 23:58 mem-bt-full with the
bench fix of 27d2d94 (Board test at full size below). The RTL, constraints
and flow of 431d609 are those of 893bafc (`git diff 893bafc 431d609 -- rtl
constraints flow` is empty), and the three routed seeds reproduced the
figures of runs/pnr-bringup.md to the last digit; their placement pictures
are byte-identical to runs/pnr-893bafc-seed1.png, -seed3.png and
-seed4.png.

This record was written at 02:30, when make had not ended:
full_raster_crc, seed 2 of pnr-seeds (3 h 50 min in nextpnr) and the
receiver coverage bench were still running. Their results are not known
here, and the make run has no exit status recorded.

## Results

| Check | Result |
|---|---|
| lint, pincheck, unit-common, unit-codec, unit-limp, unit-flow, unit-bringup, synthesis, pack | pass; pincheck 132 ports on 162 package pins |
| unit-ctrl | pass, 391 passed |
| unit-mem | pass, 1,880 passed (board test groups 852, 782, 14 and 18; codec core 35, 45 and 60; frame store 53; SRAM model 16; SRAM pins in I/O logic 51, 0 errors) |
| unit-out | pass, 47 passed (28 scenario runs, the pattern and signature benches at CI and full widths, 14 planted wrong expectations that fail as they must, the four-state run) |
| unit-rx | pass, 127 passed |
| update pack | pass: USERCODE 0x43440102, 1,645,475 bytes (78.5% of the slot); the same configuration packed without the update settings fails on usercode, SPI mode and configuration clock, with the golden settings on usercode 0x43440100 and its boot address, with release 1.1's settings on usercode 0x43440101 |
| CI scenarios (tb) | pass, 13 of 13 |
| whole scenario list (tb-full) | pass, 75 of 75 in 49 files, every release 1.2 pattern, signature, board test, entry, reset and sweep scenario included |
| telltale_row on the full-width raster (tb-wide) | pass |
| per-unit growth (unit-size against 6a62f66) | pass: pattern generators 356 of 400 LUT4, signature engines 721 of 1,000, board test engines 905 of 1,300, supervisor test registers 238 of 300, no block RAM added; design 66,255 LUT4 (+2,732, +4.3%) |
| load path at full size (limp-bench) | pass: HUD 616,320 bytes in 1,232.964 ms and cluster 1,388,160 bytes in 2,776.971 ms of SPI at 4 MHz, 0 mismatches, 0 writes outside the region, 0 CRC retries; the changed-byte run fails as it must |
| out-of-context memory (ooc-mem) | **fail**, 1 of 4 seeds: clk_sram 169.03, 168.66, 182.05 and 159.87 MHz against 175 (known issue 35) |
| out-of-context codec (ooc-codec) | pass: enc_slice 640 152.09 to 155.86 MHz, dec_slice 640 159.16 to 163.99, enc_slice 480 150.67 to 153.99, dec_slice 480 147.82 to 159.97, against 140 |
| full-bank board test (mem-bt-full) | **fail** in this run: each of the four cases hit its 3,600 s limit without a result, through a fault of the bench, not of the RTL (Board test at full size below) |
| four seeds of place and route (pnr-seeds) | seeds 1, 3 and 4 pass every clock and hold (table below), edge clock check and update pack check pass on each; seed 2 had not ended after 3 h 50 min (at 89.1% fill it did not converge in the router in the run of runs/pnr-bringup.md either) |
| compositor equivalence proof (formal-compositor) | pass: k-induction for PPC 2 and PPC 1, the copy without the merge fails at step 19 |
| four-state start-up (xcheck) | pass, 26 outputs known from 64 cycles after reset release to 200 us |
| receiver budget benches (unit-rx-budget) | pass; budget took 3,065 s of its 3,600 |
| receiver training seeds (train-rx) | pass, 73 seeds, 0 failed |
| receiver primitive and pin checks (pins-rx) | pass, all pin cases as expected |
| output unit on full rasters (out-full) | pass, 10 of 10, pattern_live on both panels included; 5 to 18 live frames a run signed with their input frame's CRC |
| telltale netlist bench (netlist-ctrl) | pass: 189,687 samples compared, 0 mismatches, NETLIST PASS |
| netlist simulation (netlist-sim) | pass: live_pass on the synthesized netlist |
| planted faults (faults) | **fail**: the unchanged tree passes every check; rows 3 to 11 caught (9), rows 12 and 13, drawn from the release 1.2 logic, not caught (Planted faults below) |
| full-rates | **fail** through the testbench's buffer map (Full raster below): 186.7 ms simulated in 10,578 s; every rate, latency and SRAM figure as required (cluster 46.6837 MHz, 59.98 Hz live, latency at the pins 2.82 lines; HUD 41.8367 MHz, 2.37 lines; 0 SRAM timing or control violations) |
| full-raster scenarios (tb-full-raster) | full_raster (150 ms in 8,135 s), full_raster_clock (200 ms in 10,941 s) and full_raster_limp (220 ms in 11,374 s) ended inside this run, each **failed** on the testbench's buffer map alone (Full raster below); full_raster_crc had not ended |
| coverage | not ended when this record was written |

## Place and route

| Clock | Constraint (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_codec | 93.61 | 101.40 | 110.11 | 108.42 |
| clk_sram | 131.01 | 144.76 | 134.63 | 141.04 |
| clk_rx_cl | 46.80 | 62.03 | 63.04 | 59.85 |
| clk_rx_hud | 42.00 | 61.08 | 68.25 | 63.77 |
| clk_out_cl | 46.80 | 64.99 | 64.04 | 64.72 |
| clk_out_hud | 42.00 | 63.44 | 64.37 | 59.62 |

Hold: no violations on seeds 1, 3 and 4. nextpnr took 2,962, 2,775 and 2,777
s. Update images 1,639,754, 1,637,911 and 1,641,063 bytes (78.1 to 78.3% of
the slot), USERCODE 0x43440102.

## Board test at full size

The four mem-bt-full cases of this run hit their limit because the bench's
reference march looped: its address variable had 21 bits, so the last
element's loop `a < 2^21` never ended, in zero simulated time. Icarus
hung the same way, which is why the earlier Icarus runs never finished.
27d2d94 gives the variable a 22nd bit. On that tree (2b2061a^ adds only
the +verbose print), make mem-bt-full in the working checkout, beside this
run, passed 32 checks, 0 failed, and a second copy of the two fault cases
with +verbose printed the first failures:

| Case | SRAM clocks | Derived | Wall | Result |
|---|---|---|---|---|
| bank A good | 17,105,074 (130.563 ms) | 17,105,074 | 1,037 s | pass, 0 errors |
| bank B good | 17,105,040 (130.563 ms) | 17,105,040 | 948 s | pass, 0 errors |
| bank A, A20 stuck at 1 | 17,105,074 | | 1,047 s | pass: 65,535 errors (the counter's limit), first E1 at 0x100000, read 0x3ffff, expected 0x00000, as the reference predicts |
| bank A, DQ7 shorted to DQ8 | 17,105,074 | | 1,030 s | pass: 65,535 errors, first E1 at 0x000080, read 0x00000, expected 0x00080, as the reference predicts |

This build is Verilator and two-state: the SRAM model's bus contention
checks and the cases that need an unknown word (CE1# stuck off, the hold
failure) are in unit-mem's Icarus groups only.

## Full raster

full_raster_crc ended after the record was first written: 300 ms simulated
in 16,473 s, failed the same way as the other three (6 errors, first at word
616,320 of SRAM B).

Every full-size top-level run failed on one check, the latched-write check
added for release 1.2 (design review BT-01), and on no other: each log has
six errors, the first five writes from word 616,320 on SRAM B "inside hud
buffer 0 that the decoders have latched" and the total. The check placed the
HUD's buffers after two buffers of the HUD's size; in the bank controller
(mem_bank: CL_BUF = 2 x 720 x 241 = 347,040, HUD_BASE = 694,080) they come
after the cluster's. The CI rasters give both panels the same record size, so
the error does not show there. The check's HUD buffer 0 thus covered words
616,320 to 770,399, of which 616,320 to 694,079 (77,760 words) are the end of
cluster buffer 1. The totals are 622,080 (full_raster), 777,600
(full_raster_clock), 1,088,640 (full_raster_limp) and 933,120 (full_rates):
8, 10, 14 and 12 times 77,760, as the cluster's writes to the end of its
buffer 1 give; a write to the real HUD buffer 0 would not be a whole
multiple. 0346d0a places the HUD's buffers at the cluster's geometry, and a
selftest case checks the map at both raster sizes against the bank
controller (it fails with the old map). The full-size scenarios have not run
again with the fix.

Apart from that check, the runs report: full_raster on each panel 9 input
frames, output modes BBHHHL (HUD), commits as predicted, live from 116.3 ms
(HUD), latency at most 2.37 lines (HUD), both SRAMs 3,006,720 writes and
2,507,206 reads with 0 timing or control violations, as in release 1.1.

## Planted faults

| Row | Fault | Result |
|---|---|---|
| 3 to 11 | the rows of releases 1.0 and 1.1 | caught, each by a failing check (row 8 by unit-mem only, as known) |
| 12 | mem_sram.v:497, the status word's previous value reset to 1 instead of 0 | not caught by unit-mem or make tb. The register only decides whether a status word differs from the last one sent; after a reset the first word is sent either way, so no check can see it (an equivalent change, by this reasoning) |
| 13 | bringup_regs.v:203, a bank's failing element reset to 1 instead of 0 | not caught by unit-ctrl or make tb. The result registers read zero until a bank's first report after a start (bringup_regs' shown flag), and that report loads the element, so the reset value is never read (an equivalent change, by this reading; unit-ctrl does read the registers as zero after a control reset) |

## Constraints, clocks, resets and PLL settings against bcc8a1c

`git diff bcc8a1c 431d609 -- constraints rtl/top/clock_reset.v
rtl/rx/rx_panel.v` is empty: the pin constraints (constraints/bridge.lpf),
the clock and reset module and the PLL settings (EHXPLLL in clock_reset.v
and rx_panel.v) are those of bcc8a1c. The nextpnr command line is unchanged;
flow/pnr.sh only adds the edge clock report. Behind the already wired bank A
pins, rtl/mem/mem_phy.v changed against 6a62f66: BWa# and BWb# come from
the controller through their output registers (reset by the upper I/O
bank's reset) instead of constant 0, and each DQPa and DQPb pin gains an
input register (IFS1P3DX) and an output register fed by the write parity
instead of 0, with the output enable as before.
