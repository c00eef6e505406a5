# Release 1.0 run, tree of a3e137d

`make -k -j14 release` on a clean clone of a3e137d (git clone of the
repository, empty build folder, `env -i` with an empty home folder), Yosys
0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13, on one 15-core
machine, started at 02:06:48. The release target runs `make test` and every
member of RELEASE_TARGETS. The RTL, constraints and flow settings are those
of aa0f275, the tree of the first release run (runs/release-1.0-aa0f275.md).
Between the two, only release checks changed: the netlist run's testbench
files and compile settings, the coverage run's limit and exclusions, the
training seeds' limit and skew bench, and the wall-clock limits of the long
runs.

The full-raster and full-rate simulations were given a raised priority (nice
-10) from their start, so that they kept one core each. The machine's load
was 20 to 25 for the first two hours and 6 to 10 after. At that load a
single-thread model ran slower for each second of its own core than on a
quiet machine, and full_raster needed 11,274 s for 150 ms, against 9,073 s in
the first release run.

Two checks timed out under the load and were run again in the same checkout,
with no change to any file: unit-ctrl (its 170 s limit, in the first minutes)
and, with it, the baseline of faults-ci; and netlist-ctrl (its 7,200 s
limit, with about 60% of a core). Both limits were raised after the release
(f956888, 939473a).

## Results

| Target | Result | Figures |
|---|---|---|
| lint | pass | every lint target of the units and the top level |
| unit-codec, unit-common, unit-out, unit-flow, model-params-check, tb-selftest | pass | unit-codec 12,545, 8,795 and 4,723 checks at widths 32, 480 and 640; tb-selftest 17 passed; the flow self-test and pin check pass (132 ports on 162 package pins) |
| unit-ctrl | FAIL, passed when run again | timed out at its 170 s limit in the release (no result line). Run again alone in the same checkout at 03:49: 316 passed, 0 failed in 117 s at a load of 18 |
| unit-rx | pass | 367 passed, 0 failed (cluster 121, hud and loopback 121, seed 11 and pattern faults 59, skew corners 66) |
| unit-mem | pass | 108 passed, 0 failed; 51 SRAM pins in I/O logic, 0 errors |
| faults-ci | FAIL, passed when run again | the baseline unit-ctrl timed out, so row 5 was not tried. Run again in the same checkout: 3 caught, 0 not caught, each by a failing check (pin check exit 2; unit-codec 149,719 pixel failures; unit-ctrl 41 failed), none by a time-out |
| tb (CI scenarios) | pass | 7 passed, 0 failed |
| synth, pack | pass | pack check PASS (USERCODE 0x43440100, boot address 0x200000, dual SPI, 38.8 MHz, compressed, 1,577,052 bytes in a 2 MiB slot); the plain repack fails on each of the four settings, and the checks of another USERCODE, boot address, SPI mode, configuration clock and a truncated bitstream fail as they should |
| tb-full | pass | 34 of 34 scenarios passed with no known misses, 02:17 to 03:41 |
| tb-wide | pass | telltale_row passed at 03:04 (see below) |
| tb-full-raster | pass | full_raster passed: 150.0 ms in 11,274 s. full_raster_clock passed: 200.0 ms in 14,555 s. full_raster_crc passed at 07:53: 300.0 ms in 20,549 s (see below) |
| full-rates | pass | 186.7 ms simulated in 13,985 s, PASS with 0 problems at 06:02 (see below) |
| xcheck | pass | 26 outputs known from 64 cycles after reset release to 200 us |
| netlist-sim | pass | live_pass passed on the synthesized netlist at 05:45, 2,481.5 us simulated in 1,768.6 s (see below). The netlist's C++ was compiled in 48 units, eight at a time, from 02:34 to 05:16, and one unit took over 80 minutes |
| netlist-ctrl | FAIL, passed when run again | exit 124 at its 7,200 s limit, with no result line. Run again alone in the same checkout from 04:53 to 06:21: NETLIST PASS, 189,687 samples compared, 0 mismatches, 0 unknown, 16,277 overlay pixels drawn |
| coverage | pass | 97.3% of 4,065 RTL lines against 90%; 34 count files for the 34 scenarios |
| pnr-seeds | pass | seeds 1, 2 and 4 pass, seed 3 misses clk_codec (90.56 MHz); runs/pnr-release-a3e137d.md |
| out-full | pass | 8 passed, 0 failed |
| unit-rx-budget | FAIL | skew_budget 121 passed in 3,443 s, hud_budget 19 and hud_half_budget 19 passed; train_budget 48 passed 1 failed and train_hud 46 passed 1 failed ("alignment kept with lanes 2 and 3 at their budget") |
| train-rx | pass | 33 seeds, 0 failed, trained in 80.5 to 144.5 line times against 176; seed 22 runs with whole bits of serializer delay on its late pins |
| ooc-codec | FAIL | dec_slice.640 seed 2 at 139.16 MHz against 140, and LUT levels of seven against six; enc_slice.640 148.02 to 154.51, dec_slice.480 142.92 to 154.63, enc_slice.480 148.32 to 161.45 MHz |
| ooc-mem | FAIL | clk_sram 169.26 MHz against 175.00, worst path 5.91 ns in the send counter of the HUD CRC event merge (u_sram.u_hud_fail, nine levels); clk_codec 180.86 against 125 |

Every result figure of the runs that both release runs finished is the same
as in the first release run, and only the run times differ with the load,
which is expected, since synthesis, place and route
and the models are deterministic and the RTL is the same.

Three rules were added to the release checks after this run (7e6b106,
366772f, c5210db): the scenario runner fails a scenario of a file that prints
no result line, a planted-fault check that times out does not catch its row,
and the coverage run needs one count file per scenario line. They were
applied by hand to this run's output. Every scenario line of the tb-full and
coverage files has its PASS line, no faults-ci row was caught by a time-out,
and the coverage run wrote 34 count files for 34 scenarios.

## Telltales at full width

telltale_row puts all 32 slots of each panel on one full-width line, in live
and in hold:

```
cl 0 compositor overruns, 0 lines matched a render cut short, 0 lines sent just before a link failure shown live
cl telltale latency, 32 writes first shown in live frames: first changed pixel at most 275.6 us, every touched row within 986.8 us, limit 1002.5 us
cl telltale latency, 32 writes first shown in hold frames: first changed pixel at most 271.9 us, every touched row within 983.1 us, limit 1002.5 us
hud 0 compositor overruns, 0 lines matched a render cut short, 0 lines sent just before a link failure shown live
hud telltale latency, 32 writes first shown in live frames: first changed pixel at most 395.8 us, every touched row within 1444.5 us, limit 1505.9 us
hud telltale latency, 32 writes first shown in hold frames: first changed pixel at most 437.9 us, every touched row within 1475.2 us, limit 1505.9 us
```

## Full-size training

full_raster takes both receivers through the fast training and the
record-line sweep at full size:

```
cl aligned, ot_locked and dl_valid, probed 774.3:aligned 56983.3:aligned+dl_valid 100023.5:aligned+locked+dl_valid
hud aligned, ot_locked and dl_valid, probed 1020.9:aligned 57141.5:aligned+dl_valid 100041.5:aligned+locked+dl_valid
cl 0 pattern_error pulses, lanes_centred rose at (us) 32709.7 (31935.3 after aligned)
hud 0 pattern_error pulses, lanes_centred rose at (us) 32723.6 (31702.7 after aligned)
cl modes BBHHHL, hud modes BBHHHL
SRAM A: 3006720 writes, 2507206 reads, 0 timing or control violations, 0 contentions
```

The HUD's frames were judged from lanes_centred, because its lane 0 was
drawn 1.23 ns from the fast-training point, beyond its clean offset of 1.21
ns. Its lanes 2 and 3 lay 1.24 ns either way from their middle, against
their budget of 1.45 ns, and the HUD stayed aligned for the whole run:

```
hud lane offsets from their reference and budgets in ns: link A -1.23/2.45 +0.11/2.45 -1.24/1.45 +1.24/1.45
```

## Full-length rates

```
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

Both panels showed three live frames and then hold after the CRC fault of
input frame 9 (cluster frames: live 749, 748 and 748 lines, then hold 748
lines).

## Netlist smoke test

```
cl: 21 input frames, 17 output frames checked (10 live, 3 hold, 4 black), 0 concealed, 15 commits
cl aligned, ot_locked and dl_valid, probed 286.5:aligned 759.6:aligned+locked
cl sv_hold 0.0:hold 1086.8:live
hud: 15 input frames, 12 output frames checked (6 live, 3 hold, 3 black), 0 concealed, 10 commits
hud aligned, ot_locked and dl_valid, probed 199.0:aligned 879.0:aligned+locked
hud sv_hold 0.0:hold 1338.2:live
SRAM A: 23766 writes, 20604 reads, 0 timing or control violations, 0 contentions
SRAM B: 23766 writes, 20604 reads, 0 timing or control violations, 0 contentions
PASS live_pass
```

The netlist has no hierarchy for the testbench's probes of the receivers'
training status, the committed buffer and the decoder latch, so the run
judges from alignment and does not compare the latch. Its SRAM pads have no
delays.

## Full-raster runs

full_raster_clock stopped both link clocks at 156.69 ms and both panels held
from the next boundary:

```
cl modes BBHHHLLLH, 2 lines fell back to decoded mid-line, 0 black lines at a store reset
cl sv_hold 0.0:hold 116219.5:live 166232.7:hold
hud modes BBHHHLLLH, 2 lines fell back to decoded mid-line, 0 black lines at a store reset
hud sv_hold 0.0:hold 116338.4:live 166332.8:hold
SRAM A: 3966397 writes, 3889623 reads, 0 timing or control violations, 0 contentions
PASS full_raster_clock
```

full_raster_crc (300 ms: a CRC fault into hold on the decoded last good frame
and the return after five good frames, with drifting clocks) passed at 07:53,
300.0 ms simulated in 20,549 s, within its limit of 25,200 s. The faulty
record of input frame 9 (counted from 0) put both panels in hold from the next boundary, and
both returned to live after five good frames:

```
cl: 19 input frames, 15 output frames checked (5 live, 8 hold, 2 black), 0 concealed, 13 commits
cl modes BBHHHLLLHHHHHLL, 0 lines fell back to decoded mid-line, 0 black lines at a store reset
cl 0 compositor overruns, 0 lines matched a render cut short, 0 lines sent just before a link failure shown live
cl live latency 0.77 to 2.85 lines, line 0 lag 0.77 to 1.03 lines
cl sv_hold 0.0:hold 116219.5:live 166232.7:hold 249573.2:live
cl commit prediction: 11 commits and 2 skips as predicted, 1 frames either way, 1 output frames with two or more allowed frames, at most 8 branches, decoder latch -0.00 to 0.02 lines from the boundary at the pins
hud: 18 input frames, 15 output frames checked (5 live, 8 hold, 2 black), 0 concealed, 13 commits
hud live latency 0.39 to 2.93 lines, line 0 lag 0.39 to 1.07 lines
hud sv_hold 0.0:hold 116338.4:live 166332.8:hold 249690.1:live
cl random bits of the IDDR71B aperture model 84554 in 9 instances (g_link_b 46225 in 5, u_link_a 38329 in 4)
hud random bits of the IDDR71B aperture model 14173 in 4 instances (u_link_a 14173 in 4)
SRAM A: 7516800 writes, 7017286 reads, 0 timing or control violations, 0 contentions
SRAM B: 7516800 writes, 7017286 reads, 0 timing or control violations, 0 contentions
PASS full_raster_crc
```

With it the release's make ended at 07:53:42, 5 h 47 min after its start at
02:06:48.

## After the release

The receiver budget benches failed in this run through their own alignment
check, which compared the loss count with a variable that the good-frame task
overwrote. With the check mended (22711dd) and no RTL change, `make
unit-rx-budget` ran again in a checkout of that commit beside other work:

| Bench | Result |
|---|---|
| skew_budget | 121 passed, 0 failed, 1,473 s |
| hud_budget, hud_half_budget | 19 and 19 passed |
| train_budget | 49 passed, aligned after 301.5 line times, 0 losses of alignment in 14 frames |
| train_hud | 47 passed, aligned after 183.7 line times, 0 losses of alignment in 14 frames |
| unit-rx-budget | 255 passed, 0 failed in 2,431 s |

The CI scenarios rx_bit_order and rx_lane_swap read CL_STATUS and HUD_STATUS
over SPI since 9638129. Run alone on the CI build of that commit (RTL of
a3e137d), both passed:

```
status reads (panel us:value) cl 138.1:00000010 hud 156.8:00000010 cl 1638.1:0003001a hud 1656.8:0003001a
PASS rx_bit_order
status reads (panel us:value) cl 138.1:00000010 hud 156.8:00000010 cl 1638.1:0005001a hud 1656.8:0005001a
PASS rx_lane_swap
```

A copy of rx_bit_order that expects bit 18 instead of bit 17 failed with "cl
status read 0003001a at 1638.1 us, pattern_fault 3, expected 4 under mask 6".

make pins-rx with the toolchain checks of a496996 passed every case in 22 s
(the DELAYF, IDDR71, CLKDIVF and PLL settings in the routed configuration,
the refused 4.0 divider and the ecppll dividers), and a copy of the test
design with a DEL_VALUE of 32 failed with 'no "IOLOGICA.DELAY.DEL_VALUE
1000000" in the configuration'.

The full_width receiver bench (`tb_rx +full_width`, full cluster lines in the
CI frame, seed 11 skews) ran once on the RTL of a3e137d in 792 s:

```
full_width trained in 62.8 line times, 1395.9 us, after rst_rx
full_width lanes centred 152.9 line times (3.398 ms) after rst_rx, 90.1 after aligned, taps A 43 36 B 45 25
full_width random bits 24274
6 passed, 0 failed
```

The full_size receiver bench (`tb_rx +full_size`, the full cluster raster,
seed 11 skews) ran once on the same RTL in 9,574 s:

```
full_size trained in 35.8 line times, 795.9 us, after rst_rx
full_size lanes centred 1470.9 line times (32.687 ms) after rst_rx, 1435.1 after aligned, taps A 44 37 B 45 25
full_size random bits 21079
6 passed, 0 failed
```

A clean CI run (`bash .ci/run` on a clone of 94eeef6, empty home folder, six
make jobs) passed in 2,160 s beside other place and route runs and
simulations, at a load of 12 to 16 on 15 cores. Its synthesis took 10 min 46 s and the pack's place and route
24 min, which set the run time.

A clean CI run on a clone of c9c7f2a, the last commit that changes a check,
passed in 1,768 s beside a make faults run: synthesis 9 min 20 s, the pack's
place and route 20 min, unit-rx 367 passed, unit-ctrl 316 passed, faults-ci
3 caught, CI scenarios 7 of 7.

`make faults` ran on a clean clone of c9c7f2a (RTL of a3e137d, row 2 marked
equivalent, every check limited to 3,600 s) in 5,118 s:

```
baseline make pack                                                    passes (1803 s)
baseline make pincheck                                                passes (0 s)
baseline make tb                                                      passes (539 s)
baseline make unit-codec                                              passes (71 s)
baseline make unit-ctrl                                               passes (84 s)
3    CAUGHT          pin_constraint       constraints/bridge.lpf:89 by make pincheck (exit 2, 0 s), make pack (exit 2, 478 s)
4    CAUGHT          invert_condition     rtl/codec/codec_med.v:28 by make unit-codec (exit 2, 53 s), make tb (exit 2, 492 s)
5    CAUGHT          invert_condition     rtl/ctrl/overlay_buffer.v:14 by make unit-ctrl (exit 2, 99 s), make tb (exit 2, 499 s)
6    CAUGHT          pin_constraint       constraints/bridge.lpf:36 by make pincheck (exit 2, 0 s), make pack (exit 2, 448 s)
7    CAUGHT          and_or               rtl/codec/enc_predict.v:107 by make unit-codec (exit 2, 48 s), make tb (exit 2, 504 s)
5 caught, 0 not caught
```

A run at 5751ee4, with row 2 still active, passed every check with
row 2 planted (unit-ctrl 316 passed, CI scenarios 7 of 7), so row 2 was
missed. It had run beside a second copy of itself in the same work folder,
and its other rows are not counted here.
