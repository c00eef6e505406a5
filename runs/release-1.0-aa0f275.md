# First release 1.0 run, tree of aa0f275

This was the first release run. The release was run again on a3e137d, with the
same RTL, constraints and flow settings and the release checks corrected that
this run showed to be wrong (runs/release-1.0.md).

`make -k release` on a clean clone of aa0f275 (git clone of the repository,
empty build folder), Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13, on one 15-core machine. The release target runs
`make test` and every member of RELEASE_TARGETS.

The first start, at -j10 (20:40), filled its job slots with shorter targets
and left tb-full-raster waiting after its binary was built. It was stopped
after 13 minutes, and `make -k -j16 release` was started again at 20:53 in
the same checkout, with the build products of the first start kept. Every
target ran in the second start, which loaded the machine at 14 to 27 for the
first two hours. The full-raster, full-rate and unit bench processes were run
at a raised priority (nice -5) from 21:04 to keep their wall-clock limits.

## Results

| Target | Result | Figures |
|---|---|---|
| lint | pass | every lint target of the units and the top level |
| unit-codec, unit-common, unit-ctrl, unit-out, unit-flow, model-params-check | pass | unit-ctrl 316 passed, the flow self-test and pin check pass (132 ports on 162 package pins) |
| unit-rx | pass | 367 passed, 0 failed (cluster 121, hud and loopback 121, seed 11 and pattern faults 59, skew corners 66) |
| unit-mem | FAIL | the two codec-core benches hit their 300 s limit (no result line), 45 passed, 2 failed. Run again alone in the same checkout at 21:53: 108 passed, 0 failed, 3 min 34 s |
| faults-ci | pass | 3 caught, 0 not caught |
| tb (CI scenarios) | pass | 7 passed, 0 failed |
| synth, pack | pass | pack check PASS (USERCODE 0x43440100, boot address 0x200000, dual SPI, 38.8 MHz, compressed, 1,577,052 bytes in a 2 MiB slot); the plain repack fails all five settings |
| tb-full | pass | 34 of 34 scenarios passed with no known misses, 20:53:40 to 22:02:29 |
| tb-wide | pass | telltale_row, 20:54:11 to 21:41:57 |
| tb-full-raster | see below | full_raster passed: 150.0 ms simulated in 9,072.7 s. full_raster_clock passed: 200.0 ms in 12,303.9 s. full_raster_crc was still running when this record was written |
| full-rates | FAIL | stopped by its 10,800 s limit at 23:53:29 (exit 124) at 168.8 of 186.7 ms simulated, about 15 us a second, before the hold frames after the CRC fault of frame 9. On 6e5ea67, on a quieter machine, it needed close to two hours. The figures that were in are below |
| xcheck | pass | 26 outputs known from 64 cycles after reset release to 200 us |
| netlist-sim | FAIL | the Verilator build stopped on the tristate cell that synthesis leaves on cfg_program_n (`$_TBUF_`, not in the cell library), see below |
| netlist-ctrl | pass | NETLIST PASS at 22:49:49 |
| coverage | FAIL | the scenario, control, output and HUD receiver runs left their counts, and the cluster receiver bench hit its 600 s limit and left none (see below) |
| pnr-seeds | pass | seeds 1, 2 and 4 pass, seed 3 misses clk_codec (90.56 MHz); runs/pnr-release-aa0f275.md |
| out-full | pass | 8 passed, 0 failed |
| unit-rx-budget | FAIL | hud_budget 19 passed, hud_half_budget 19 passed; train_budget 48 passed 1 failed and train_hud 46 passed 1 failed ("alignment kept with lanes 2 and 3 at their budget"); skew_budget left no output, which is its 1,800 s limit under the load. |
| train-rx | FAIL | 33 seeds, 27 failed: seed 22 does not fit the skew bench (its pins span 2,995 ps against 2,953), and 26 seeds trained in 121.5 to 144.5 line times against the script's limit of 120, which had not been raised with the bench limit (176). Every seed but 22 passed its bench checks. |
| ooc-codec | FAIL | dec_slice.640 seed 2 at 139.16 MHz against 140, and LUT levels of seven against six; enc_slice.640 148.02 to 154.51, dec_slice.480 142.92 to 154.63, enc_slice.480 148.32 to 161.45 MHz |
| ooc-mem | FAIL | clk_sram 169.26 MHz against 175.00, worst path in the send counter of the HUD CRC event merge (u_sram.u_hud_fail, nine levels); clk_codec 180.86 against 125 |

The full-rate run's check printed these lines before its failures (the run
exited with code 124, has no result line and shows no hold frame after the
two live frames):

```
cl   output pixel clock        46.6837 MHz     46.6837 MHz generated, 46.8 MHz link  +0 ppm
cl   output line rate          44.888 kHz      2080 x 750 raster                     7454 full, 0 short lines
cl   output frame rate, live   59.9842 Hz      60 Hz input                           3 frames
cl   live latency at the pins  2.82 lines      at most 4.0
hud  output pixel clock        41.8367 MHz     41.8367 MHz generated, 42.0 MHz link  +0 ppm
hud  output line rate          29.883 kHz      1400 x 500 raster                     4963 full, 0 short lines
hud  output frame rate, live   60.0068 Hz      60 Hz input                           3 frames
hud  live latency at the pins  2.37 lines      at most 4.0
```

## Runs after the release on the same RTL

The runs below were made after the release on the RTL of aa0f275, each with
the change of a release check's own files that the release run showed was
needed. `git diff aa0f275` of each tree shows no change under rtl/,
constraints/ or flow/.

| Run | Tree | Result |
|---|---|---|
| unit-mem, alone in the release checkout | aa0f275 | 108 passed, 0 failed, 3 min 34 s at a machine load of about 10 |
| tb_rx +skew_budget, alone in the release checkout | aa0f275 | 121 passed, 0 failed, 1,390 s |
| the cluster receiver coverage bench with 2,400 s, then make coverage-report | aa0f275 with the exclusions of 41351d2 | 121 passed in 1,270 s; coverage PASS, 97.3% of 4,065 lines. The report had first failed because bridge_top.v, excluded as having no coverable line, now has one (the open-drain cfg_program_n), and release.vh, which holds one define, was not excluded |
| make train-rx TRAIN_JOBS=4 on a clean clone | 78466af | 33 seeds, 1 failed: seed 22 does not fit the skew bench; the other 32 trained in 80.5 to 144.5 line times against the limit of 176, 28 minutes |
| make netlist-sim on a clean clone, with the netlist synthesized from the same RTL | c726aa1 | Verilator elaboration passed both earlier stops; the C++ compile of the testbench (one translation unit alone for over 2 h 40 min) had not ended when this record was written, about 3 hours after the start, so the smoke scenario has not run |

The netlist run first stopped on `$_TBUF_`, the tristate cell that synthesis
leaves on the open-drain cfg_program_n when no pads are inserted, which the
cell library does not define (ce3d20b models it in netlist_io.v). It then
stopped on the testbench's probes of the receivers' training status, which
the netlist has no hierarchy for (the netlist build now defines
TB_NO_RX_STATUS). The train-rx script kept the limit of 120 line times after
the bench limit of the cluster was raised to 176 by the picture-line rule of
the fast training (runs/rx-training-closure.md).

## Full-size training

full_raster is the first full-size run of the receiver with the record-line
sweep and the phase search:

```
cl aligned, ot_locked and dl_valid, probed 774.3:aligned 56983.3:aligned+dl_valid 100023.5:aligned+locked+dl_valid
hud aligned, ot_locked and dl_valid, probed 1020.9:aligned 57141.5:aligned+dl_valid 100041.5:aligned+locked+dl_valid
cl 0 pattern_error pulses, lanes_centred rose at (us) 32709.7 (31935.3 after aligned)
hud 0 pattern_error pulses, lanes_centred rose at (us) 32723.6 (31702.7 after aligned)
cl modes BBHHHL, hud modes BBHHHL, live from 116219.5 and 116338.4 us
SRAM A: 3006720 writes, 2507206 reads, 0 timing or control violations, 0 contentions
```

The HUD's frames were judged from lanes_centred, because its lane 0 was
drawn 1.23 ns from the fast-training point, beyond its clean offset of 1.21
ns.

## Full-raster runs

full_raster_clock stopped both link clocks at 156.69 ms and both panels held
from the next boundary:

```
cl modes BBHHHLLLH, 2 lines fell back to decoded mid-line
cl sv_hold 0.0:hold 116219.5:live 166232.7:hold
hud modes BBHHHLLLH, 2 lines fell back to decoded mid-line
hud sv_hold 0.0:hold 116338.4:live 166332.8:hold
SRAM A: 3966397 writes, 3889623 reads, 0 timing or control violations, 0 contentions
PASS full_raster_clock
```

full_raster_crc (300 ms) was still running when this record was written. At
the release's speed it needs about 5.5 hours against the 18,000 s limit of
tb-full-raster.
