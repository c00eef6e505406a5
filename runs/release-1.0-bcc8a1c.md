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
faults' time-out rule and the coverage count).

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
| netlist-ctrl | running | |
| netlist-sim | running | |
| full-rates | running | |
| tb-full-raster | running | full_raster, full_raster_clock and full_raster_crc started at 14:21:43 |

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

## Clean CI beside the release

`.ci/run` on a clean clone of 0124626 with an empty home folder, from 15:57
while the release ran (load 5 to 7): exit 0 in 1,413 s (23.6 minutes).
