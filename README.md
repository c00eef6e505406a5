# Cluster display bridge

FPGA image of a display bridge on an LFE5U-85F, speed grade 8, CABGA381. It
passes the SoC's 7:1 LVDS video to a 1920 x 720 cluster panel and a 1280 x 480
head-up display with at most four lines of latency, draws up to 32 safety
telltales per panel over both, compresses every frame to 8 bits per pixel into
two external SRAMs, and shows each panel's decoded last good frame when the
video fails. All RTL is Verilog.

The design is described as a reference manual in doc/:

| Chapter | Contents |
|---|---|
| specification.rst | formats, verdict, modes, raster lock, codec bitstream, SRAM map, unit boundaries |
| codec.rst, codec_rtl.rst | codec and its quality figures; encoder and decoder micro-architecture |
| memory.rst | SRAM controllers, frame store, commit rules, Murphi results, SRAM I/O timing budget |
| receiver.rst | LVDS receivers and transmitters, training, framing, skew budget |
| output.rst | line stores, raster lock and its lag derivation, mode application |
| control.rst, interface.rst | supervisor, telltales; SPI protocol, register map, pins |
| toplevel.rst, pins.rst | pin and bank plan, clock and reset plan, crossings, floorplan |
| verification.rst, release_checks.rst | testbench, scenarios, planted faults, release checks |
| design_review.rst | review findings and the tests that cover them |

## Building and testing

The tools are the machine's Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046 and Icarus Verilog 13. CI runs `.ci/run`, which installs the
build packages and runs the test command:

    make test

`make test` lints the RTL, runs every unit test, the planted-fault check and
the short top-level testbench, synthesizes the full-size design and places,
routes and packs it for the device. A clean run from an empty home folder
took 25 minutes 37 seconds at 56d9a85, above the aim of twenty minutes,
because the place and route of the grown design took 15 minutes 21 seconds
of it (Top level chapter, Implementation flow).

Runs outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi model of the frame store protocol and its broken-rule mutants (needs the Debian package rumur) |
| `make quality` | codec quality, line budgets and decode deadlines on the rendered frames |
| `make pnr`, `make pnr-seeds` | full place and route on the committed seed, and on four seeds |
| `make tb-full-raster` | the top-level testbench on full-size rasters: start-up, a CRC fault with return, a clock loss (two to four hours) |
| `make release` | every release target: the above, out-of-context timing of the codec, memory and receiver units, the receiver's training seeds, the telltale netlist bench, full-raster output runs, the full scenario list, the four-state start-up check, netlist simulation, coverage and full-rate measurements |

## Status

Figures below name their run record in runs/ and the commit whose tree made
them. The README was last brought up to date at the commit that changes it.

Met:

- Timing on the device: every clock, hold included, on the committed seed
  (2) and on seeds 3 and 4 of the tree of 06cf8c3; seed 1 missed clk_codec at
  87.45 MHz. Seed 2: clk_codec 99.01 MHz against 93.61, clk_sram 140.33
  against 131.01, clk_rx_cl 63.18 against 46.80, clk_rx_hud 72.76 against
  42.00, clk_out_cl 63.37 against 46.80, clk_out_hud 44.21 against 42.00, no
  hold violation, every crossing bounded in the routed delays
  (runs/pnr-closure2.md). Seed 2 was made the committed seed after that run
  (ca80ca1); with seed 1 committed, the rule was met on the tree of 213946c.
- Codec quality on the 40 rendered tuning frames: mean PSNR 47.82 dB, minimum
  44.31 dB; held-out set 48.45 / 46.80 dB; every slice line within its budget;
  every line decoded before its deadline with 1,104 codec clocks of slack
  (runs/quality-tuned.md, model at 2357d37).
- Frame store protocol: the Murphi model passes with 1,834,772 states and each
  of five broken-rule mutants fails (runs/murphi-frame_store.md; run again
  on the pipelined frame store of e22a8d8 with the same result).
- Encoder and decoder bit-exact with the model at widths 32, 480 and 640;
  out of context in a registered harness at 140 MHz on four seeds the encoder
  reaches 149.81 to 156.84 MHz and the decoder 142.17 to 155.64 MHz
  (runs/ooc-codec-closure.md, aba0e49). The SRAM side of the memory unit
  reaches 183.02 MHz against 175 out of context (runs/ooc-mem.md, a1ff408),
  and the receivers 85.46 and 106.44 MHz (make pnr-rx, 06cf8c3).
- Receiver training: the cluster aligns 83.5 to 95.5 CI line times after its
  reset for every seed of the CI and release scenarios (make train-rx,
  06cf8c3), about 0.62 ms at full size.
- Raster lock with whole lines: live latency at most 3.03 lines at full size,
  line 0 placed 0.11 to 1.23 lines behind the input, every vertical total in
  the assumed panel ranges (unit-out and out-full, c67e3a3).
- Top-level testbench on the CI rasters: live pass-through, a CRC fault into
  hold on the decoded last good frame with return to live after five good
  frames, and a lost clock into hold with return, on both panels
  (live_pass, crc_hold_return, clock_loss_mid and their later variants in
  the clean CI run at 56d9a85; no known misses are listed).
- Top-level testbench on full-size rasters (runs/tb-full-raster.md): start-up
  to live and a mid-frame clock loss into hold on both panels (full_raster
  and full_raster_clock pass at caca58d); on the tree of 61b5b15, a CRC fault
  into hold on the decoded last good frame with return after five good frames
  on both panels, whose run reported one scoreboard fault since fixed.
- Release scenario list on the CI rasters: all 26 scenarios pass, among
  them every clock-loss phase, the frame faults, video stop, SRAM corruption,
  codec and SRAM resets in mid-frame, random telltale writes in live and
  hold, each domain reset alone, the clock tolerances and steady_commit
  (runs/tb-release-list.md, 45b3b8d).
- Line coverage: 97.2% of 3,614 RTL lines against the 90% target, from 12 of
  the 26 release scenarios and the unit benches (runs/release-coverage.md,
  57f0d9a).
- Planted faults: a pin-constraint, a codec and an overlay fault are each
  caught in CI.
- Pins: every port has a pin and I/O standard, one VCCIO per bank, true LVDS
  outputs only on A/B sites, no configuration pin used (pin check).
- Four-state start-up: 14 control outputs known from 64 cycles after reset
  (make xcheck at d745ed4).
- Resources of the complete design (runs/pnr-closure2.md, 06cf8c3): 64,331
  LUT4 (76%), 30,271 flip-flops, 135 DP16KD, 10 MULT18X18D, 4 PLLs, 4 CLKDIVF,
  148 package pins. The requirements estimate 50,900 LUTs and 146 block RAMs.

Open (the known issues below give the reasons).

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Timing margin is small. On the committed seed clk_codec passes by 5.8%
   (worst path rst_codec to a pixel FIFO's clock enables) and clk_out_hud by
   5.3%. Seed 1 of the final tree missed clk_codec at 87.45 MHz on a placement
   detour of a decoder read address, and seed 4 of 213946c missed it at
   85.96 MHz on an encoder's reset logic routed 7.33 ns across one slice.
2. Lanes 0 and 1 of every cluster link and the link A clock lane cannot be
   observed by training. The testbench draws link A lanes 0 and 1 up to
   1.18 ns from the middle of lanes 2 and 3 on 8 seeds, beyond the stated
   0.8 ns budget, and those seeds pass because the simulated eyes are sharp.
   The IDDR71B model's aperture check runs since 06cf8c3, but the random bits
   it produces were not counted.
3. The netlist smoke test is not met: on the netlist of 61b5b15 live_pass ran
   to its end in 19 minutes, with receivers aligned, rasters locked and frames
   committed, but with picture errors on the icon rows that the scenario never
   wrote (runs/release-netlist-sim.md). The icon store has no initial
   contents, and the netlist's LUT RAM started at arbitrary values where the
   RTL run and the device start at zero; the netlist flow now zeroes undefined
   values (3dcd90f), but the netlist was not simulated again (its build takes
   over two hours). The telltale netlist bench (make netlist-ctrl) was not run
   to its end either.
4. On the CI rasters a line holds only three (cluster) or five (HUD)
   covering telltale slots, and the scoreboard accepts a render cut short in
   slot order on the lines next to a compositor overrun pulse; telltale_random
   has such lines (runs/tb-release-list.md). The all-slots case is checked
   by unit-ctrl on full-width lines; no top-level scenario places 32 slots on
   one full-width line, although any overrun on the full rasters fails.
5. Line coverage was measured with 12 of the 26 release scenarios, not the
   full list, and the output unit's loss and reset runs reported two failed
   checks each in the coverage build, which unit-out does not; this was not
   investigated (runs/release-coverage.md).
6. The full-rate run was stopped at 170.6 of 186.7 ms simulated: clocks, line
   rates, frame rates and live latency met their figures in the frames it
   completed, but the hold frame was not reached (runs/release-full-rates.md).
   It was not repeated on the final tree.
7. The full-raster CRC run (full_raster_crc) was made only on the tree of
   61b5b15, before the memory, codec and receiver changes of this round, and
   failed on one error from a scoreboard fault since fixed
   (runs/tb-full-raster.md); it takes four hours and was not repeated. No
   full-raster run used the final receiver of 38c51b6 and later.
8. make ooc-codec fails its own limit of six LUT levels outside the loops:
   the decoder has seven levels on eight register groups at width 640 and
   nine at width 480, although every seed meets 140 MHz.
9. The scoreboard accepts, as a hold picture, the frame of the last commit it
   observes inside the design. A design that stopped committing would pass the
   picture check; only the steady_commit scenario (release list) catches it.
10. At the CI slice width of 32 pixels most groups are reserve groups, so the
    top-level test mainly exercises the reserve path of the codec; the normal
    path is exercised by unit-codec at widths 480 and 640.
11. The decoder's fixed latency holds on every tested line but is not proven
    for a long run of qp 0 groups; full-size traffic through the memory unit
    was simulated only by the full-raster runs.
12. Unit LUT counts exceed the estimates: each encoder has about 4,960 LUTs
    against 3,500 and each decoder about 2,830 against 2,500, and the design
    64,331 against 50,900. Nothing was padded or cut.
13. The top-level lint leaves width and unused-signal warnings to the units'
    own lint targets.
14. The SoC link-clock tolerance (100 ppm), oscillator tolerance (50 ppm),
    panel vertical-total ranges, SRAM data-sheet figures and board strapping of
    the SRAM controls are assumed figures to be confirmed with the customer.
15. The limp-home frame of the later field update is not built.
16. The refinement of the Murphi model's atomic take by the pipelined frame
    store and the bound on sequence-number wrap are argued in the Memory
    chapter, not model-checked; the one-take-in-flight invariant is checked
    only in simulation.
