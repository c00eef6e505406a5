# Release 1.0 run, tree of bcc8a1c

`make -k -j14 release` on a clean clone of bcc8a1c (git clone of the
repository, empty build folder, `env -i` with an empty home folder), Yosys
0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13, on one 15-core
machine, started at 14:14:27. The release target runs `make test` and every
member of RELEASE_TARGETS. bcc8a1c is the first tree with the two timing
changes of the memory and codec units; every other RTL, constraint and flow
file is that of the earlier release tree a3e137d (runs/release-1.0.md), and
the release checks are those of c9c7f2a, which include the stricter rules
added after that run (the scenario runner's result-line rule, the planted
faults' time-out rule and the coverage count), with the flag checks that
bcc8a1c adds to the memory unit bench (tb/mem/tb_codec_core.v).

The full-raster and full-rate simulations were given a raised priority (nice
-10) from their start, so that they kept one core each. The machine's load
was about 18 to 24 in the first 75 minutes and 5 to 7 after. A
clean CI run of 0124626 (RTL of bcc8a1c) ran beside it from 15:57.

## Results

| Target | Result | Figures |
|---|---|---|
| lint | pass | every lint target of the units and the top level |
| unit-codec, unit-common, unit-out, unit-flow, model-params-check, tb-selftest | pass | unit-codec 12,545, 8,795 and 4,723 checks at widths 32, 480 and 640; tb-selftest 17 passed; the flow self-test and pin check pass (132 ports on 162 package pins) |
| unit-ctrl | pass | 316 passed, 0 failed |
| unit-rx | pass | 367 passed, 0 failed |
| unit-mem | pass | 120 passed, 0 failed (codec core 35 and 40 with the flag checks of the timing change) |
| faults-ci | pass | baseline passes; 3 caught, 0 not caught, each by a failing check (pin check exit 2; unit-codec exit 2 after 214 s; unit-ctrl exit 2 after 272 s), none by a time-out |
| tb (CI scenarios) | pass | 7 passed, 0 failed |
| synth, pack | pass | pack check PASS (USERCODE 0x43440100, boot address 0x200000, dual SPI, 38.8 MHz, compressed, 1,576,352 bytes in a 2 MiB slot, 75.2%); the plain repack fails on each of the four settings |
| formal-compositor | pass | k-induction passes for PPC 2 (197 s) and PPC 1 (178 s); the copy without the merge fails at step 19 |
| xcheck | pass | 26 outputs known from 64 cycles after reset release to 200 us |
| pins-rx | pass | the primitive settings in the routed configuration and the ecppll dividers as expected; the refused connections refused |
| ooc-mem | pass | clk_sram 176.12 MHz against 175.00 (worst path 5.68 ns, cluster write FIFO 2 level to its pointer synchronizer), clk_codec 175.93 against 125 |
| ooc-codec | pass | enc_slice.640 152.09 to 155.86, dec_slice.640 159.16 to 163.99, enc_slice.480 150.67 to 153.99, dec_slice.480 147.82 to 159.97 MHz against 140; at most 6 LUT levels in every unit at both widths, inside and outside the prediction loops |
| tb-wide | pass | telltale_row passed at 14:58 (see below) |
| pnr-seeds | pass | all four seeds meet every clock and hold, clk_codec 102.75 to 108.05 MHz, clk_sram 139.02 to 149.34 MHz; each seed's bitstream passes the pack check (runs/pnr-release-bcc8a1c.md) |
| tb-full | pass | 34 of 34 scenarios passed with no known misses, at 15:20 |
| unit-rx-budget | pass | 255 passed, 0 failed at 15:19: skew_budget 121 passed, hud_budget 19, hud_half_budget 19, train_budget 49 and train_hud 47 passed, each with 0 losses of alignment in the 14 frames after training |
| train-rx | pass | 33 seeds, 0 failed, trained in 80.5 to 144.5 line times against 176 |
| out-full | pass | 8 passed, 0 failed |
| coverage | pass | 97.3% of 4,121 RTL lines against 90%, at 16:25; one count file for each of the 34 scenarios |
| netlist-ctrl | pass | NETLIST PASS at 16:10, 189,687 samples compared, 0 mismatches, 0 unknown, 16,277 overlay pixels drawn, in 1 h 18 min of its 4 h limit |
| netlist-sim | pass | live_pass passed on the synthesized netlist at 17:10, 2,481.5 us simulated in 841.1 s (see below). The netlist's C++ was built from 14:39 to 16:56 |
| full-rates | pass | 186.7 ms simulated in 9,910 s, PASS with 0 problems at 17:03 (see below) |
| tb-full-raster | pass | the three scenarios started at 14:21:43. full_raster passed: 150.0 ms in 7,885 s. full_raster_clock passed: 200.0 ms in 10,184 s. full_raster_crc passed at 18:33: 300.0 ms in 15,126 s, within its limit of 25,200 s (see below) |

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

The figures are those of the release run of a3e137d: the hold frames are
decoded by the changed decoder, and its pixels are bit-exact with the model
in both trees.

## Against the release run of a3e137d

The scenario reports of this run were compared with those of the release run
of a3e137d, whose build folder was still on the machine, with diff after
leaving out the progress, run-time and rate-trace lines. The reports of all
34 scenarios of tb-full, of telltale_row, of the netlist run's live_pass and
of full_raster, full_raster_clock and full_raster_crc are identical, except for the status
reads that rx_bit_order and rx_lane_swap gained after that run (9638129).
The timing changes of bcc8a1c therefore change no pixel, commit, mode or
frame time that the scoreboard reports, hold frames included, which the
changed decoder produces.

## Full-size training

full_raster takes both receivers through the fast training and the
record-line sweep at full size. Every figure below is the same as in the
release run of a3e137d, whose receiver RTL is the same:

```
cl aligned, ot_locked and dl_valid, probed 774.3:aligned 56983.3:aligned+dl_valid 100023.5:aligned+locked+dl_valid
hud aligned, ot_locked and dl_valid, probed 1020.9:aligned 57141.5:aligned+dl_valid 100041.5:aligned+locked+dl_valid
cl 0 pattern_error pulses, lanes_centred rose at (us) 32709.7 (31935.3 after aligned)
hud 0 pattern_error pulses, lanes_centred rose at (us) 32723.6 (31702.7 after aligned)
cl modes BBHHHL, hud modes BBHHHL
cl random bits of the IDDR71B aperture model 55858 in 9 instances (g_link_b 43309 in 5, u_link_a 12549 in 4)
hud random bits of the IDDR71B aperture model 23657 in 4 instances (u_link_a 23657 in 4)
hud lane offsets from their reference and budgets in ns: link A -1.23/2.45 +0.11/2.45 -1.24/1.45 +1.24/1.45
SRAM A: 3006720 writes, 2507206 reads, 0 timing or control violations, 0 contentions
```

The HUD's frames were judged from lanes_centred, because its lane 0 was
drawn 1.23 ns from the fast-training point, beyond its clean offset of 1.21
ns, and its lanes 2 and 3 lay 1.24 ns either way from their middle, against
their budget of 1.45 ns.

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

full_raster_crc (300 ms: a CRC fault into hold on the decoded last good frame
and the return after five good frames, with drifting clocks) passed at
18:33:51. The faulty record of input frame 9 (counted from 0) put both
panels in hold from the next boundary, and both returned to live after five
good frames:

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

With it the release's make ended at 18:33:51 with exit code 0, 4 h 19 min
after its start at 14:14:27. Every target of the release passed in this one
run, and no check was run again.

## Clean CI beside the release

`.ci/run` on a clean clone of 0124626 with an empty home folder, from 15:57
while the release ran (load 5 to 7): exit 0 in 1,413 s (23.6 minutes). The
same on 2a0b60e (documents changed only) after the release run had ended,
with nothing else running: exit 0 in 1,341 s (22.4 minutes).
