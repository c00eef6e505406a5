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
took 26 minutes 30 seconds at d8e313c, above the aim of twenty minutes,
because the place and route and pack of the grown design took about 16
minutes of it (Top level chapter, Implementation flow).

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

- Timing on the device: every clock, hold included, and every crossing
  bound on the committed seed (1) and on seed 3 of the tree of c5ee626; seed
  2 missed clk_sram at 121.04 MHz and seed 4 clk_codec at 91.81 MHz. Seed 1:
  clk_codec 110.04 MHz against 93.61, clk_sram 148.99 against 131.01,
  clk_rx_cl 61.98 against 46.80, clk_rx_hud 64.08 against 42.00, clk_out_cl
  61.86 against 46.80, clk_out_hud 50.31 against 42.00 (runs/pnr-closure3.md).
  Seed 1 was made the committed seed after that run (03bb59b).
- Codec quality on the 40 rendered tuning frames: mean PSNR 47.82 dB, minimum
  44.31 dB; held-out set 48.45 / 46.80 dB; every slice line within its budget;
  every line decoded before its deadline, with 1,067 codec clocks of slack in
  the steady state and 902 for lines 0 and 1 in the worst case, using the
  decoder's real 2 x WIDTH + 53 clocks a line (runs/quality-tuned.md,
  regenerated at c6f1f9b).
- Frame store protocol: the Murphi model passes with 1,834,772 states and each
  of five broken-rule mutants fails (runs/murphi-frame_store.md; run again
  on the pipelined frame store of e22a8d8 with the same result).
- Encoder and decoder bit-exact with the model at widths 32, 480 and 640,
  and no decoder pixel late on the directed worst-case lines, with a smallest
  margin of 35 clocks (runs/codec-decoder-latency.md, c5ee626). Out of
  context in a registered harness at 140 MHz on four seeds the encoder reaches
  149.81 to 156.84 MHz (runs/ooc-codec-closure.md, aba0e49) and the decoder
  with its 64-sample FIFO 139.16 to 154.63 MHz (c5ee626), at least 48% above
  the codec clock, though two of its eight runs are below the 140 MHz of
  make ooc-codec (known issue 7). The SRAM side of
  the memory unit reaches 183.02 MHz against 175 out of context
  (runs/ooc-mem.md, a1ff408), and the receivers 85.46 and 106.44 MHz
  (make pnr-rx, 06cf8c3).
- Receiver training: the cluster aligns 83.5 to 95.5 CI line times after its
  reset for every seed of the CI and release scenarios (make train-rx,
  06cf8c3), about 0.62 ms at full size.
- Raster lock with whole lines: live latency at most 3.03 lines at full size,
  line 0 placed 0.11 to 1.23 lines behind the input, every vertical total in
  the assumed panel ranges (unit-out and out-full, c67e3a3).
- Top-level testbench on the CI rasters: live pass-through, a CRC fault into
  hold on the decoded last good frame with return to live after five good
  frames, and a lost clock into hold with return, on both panels
  (live_pass, crc_hold_return, clock_loss_mid and their later variants; no
  known misses are listed).
- Top-level testbench on full-size rasters (runs/tb-full-raster.md): start-up
  to live and a mid-frame clock loss into hold on both panels (full_raster
  and full_raster_clock), and a CRC fault into hold on the decoded last good
  frame, matched pixel for pixel, with return to live after five good frames
  on both panels (full_raster_crc), all three passing on the tree of 6e5ea67
  with the final receiver.
- Full-length rates (make full-rates, 6e5ea67): output pixel clocks 46.6837
  and 41.8367 MHz, 44.888 and 29.883 kHz lines with no short line, live
  latency at the pins at most 2.82 (cluster) and 2.37 (HUD) lines, and the hold
  frame after a CRC fault matched pixel for pixel
  (runs/release-full-rates.md).
- Release scenario list on the CI rasters: all 26 scenarios pass, among
  them every clock-loss phase, the frame faults, video stop, SRAM corruption,
  codec and SRAM resets in mid-frame, random telltale writes in live and
  hold, each domain reset alone, the clock tolerances and steady_commit
  (runs/tb-release-list.md, 03bb59b).
- Netlist smoke test: live_pass passes on the synthesized netlist of the tree
  of 6e5ea67 (runs/release-netlist-sim.md), and the telltale_unit netlist
  matches its RTL on 189,687 compared samples in Icarus
  (runs/release-netlist-ctrl.md).
- Line coverage: 97.5% of 3,614 RTL lines against the 90% target, from all
  26 release scenarios and the unit benches, every run passing
  (runs/release-coverage.md, 03bb59b).
- Planted faults: a pin-constraint, a codec and an overlay fault are each
  caught in CI.
- Pins: every port has a pin and I/O standard, one VCCIO per bank, true LVDS
  outputs only on A/B sites, no configuration pin used (pin check).
- Four-state start-up: 14 control outputs known from 64 cycles after reset
  (make xcheck at d8e313c, runs/release-xcheck.md).
- Resources of the complete design (runs/pnr-closure3.md, c5ee626 seed 1):
  65,481 LUT4 (78%), 30,299 flip-flops, 714 LUT RAM blocks, 135 DP16KD, 10
  MULT18X18D, 4 PLLs, 4 CLKDIVF, 148 package pins. The requirements estimate
  50,900 LUTs and 146 block RAMs.

Open (the known issues below give the reasons).

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Two of four seeds miss timing on the tree of c5ee626 (runs/pnr-closure3.md).
   Seed 2 misses clk_sram at 121.04 MHz on the fan-out of the SRAM domain
   reset rst_sram (7.58 ns of routing to a bank register's reset), which was
   not split into local copies as the codec slices' and the SRAM pins' resets
   are, and seed 4 misses clk_codec at 91.81 MHz on a cluster decoder's read
   address routed across the die and back. On the tree of 1c7bce5 seed 3 met
   every clock but failed the crossing check by 0.25 ns on the reset path into
   the codec FIFO's SRAM-side reset synchronizer.
2. Lanes 0 and 1 of every cluster link and the link A clock lane cannot be
   observed by training. The testbench draws link A lanes 0 and 1 up to
   1.18 ns from the middle of lanes 2 and 3 on 8 seeds, beyond the stated
   0.8 ns budget, and those seeds pass because the simulated eyes are sharp.
   The IDDR71B model's aperture check runs since 06cf8c3, but the random bits
   it produces were not counted.
3. The full-raster runs, the full-rate run and the netlist smoke test ran on
   the tree of 6e5ea67. The RTL changes after it, the SPI slave's CS# arming
   synchronizer (4d52480), the SRAM pin reset copies (1c7bce5) and the
   decoder's 64-sample FIFO (c5ee626), were run only in the unit tests, the
   CI-raster release list and the place and route. The testbench of those
   runs also predates the compositor overrun probe and the scoreboard rules
   of 45b3b8d, so the rule that any overrun fails a full-raster run has not
   yet been applied in one.
4. The telltale netlist bench timed out in make netlist-ctrl after 3,600 s
   on the tree of 6e5ea67; the same bench then passed in a separate run of
   about 64 minutes, and the target's limit is now 7,200 s, but the target
   itself was not run again (runs/release-netlist-ctrl.md).
5. On the CI rasters a line holds only three (cluster) or five (HUD)
   covering telltale slots, and the scoreboard accepts a render cut short in
   slot order on the lines next to a compositor overrun pulse; telltale_random
   has such lines (runs/tb-release-list.md). The all-slots case is checked
   by unit-ctrl on full-width lines; no top-level scenario places 32 slots on
   one full-width line, although any overrun on the full rasters fails.
6. Coverage is line coverage only. The codec unit bench and the memory unit
   tests (Icarus) add no counts, and rtl/codec/codec_params.vh is at 44.0%
   because the CI rasters use few entries of its tables
   (runs/release-coverage.md).
7. make ooc-codec fails its own limits: the decoder has seven LUT levels
   outside the loops on eight register groups at width 640 and nine at width
   480 against the limit of six (measured at aba0e49, not again since), and
   with the 64-sample FIFO two of four decoder seeds at width 640 reach 139.16
   and 139.24 MHz against its 140 MHz, on the unpacker's ring pointer path.
8. The scoreboard accepts, as a hold picture, the frame of the last commit it
   observes inside the design. A design that stopped committing would pass the
   picture check; only the steady_commit scenario (release list) catches it.
9. At the CI slice width of 32 pixels most groups are reserve groups, so the
   top-level test mainly exercises the reserve path of the codec; the normal
   path is exercised by unit-codec at widths 480 and 640.
10. No directed worst-case line makes a decoder pixel late with the 64-sample
    FIFO, but the search is not exhaustive and the loss of about 57 clocks on
    the worst run of qp 0 groups at width 640 is an estimate from rate
    control, not a bound; the proven bound of WIDTH + 8 clocks of lateness
    still keeps every decode deadline (runs/codec-decoder-latency.md).
11. Unit LUT counts exceed the estimates: each encoder has about 4,960 LUTs
    against 3,500, each decoder about 2,830 against 2,500 (aba0e49) and 72
    LUT4 and 18 LUT RAM cells more with the 64-sample FIFO, and the design
    65,481 against 50,900. Nothing was padded or cut.
12. The top-level lint leaves width and unused-signal warnings to the units'
    own lint targets.
13. The SoC link-clock tolerance (100 ppm), oscillator tolerance (50 ppm),
    panel vertical-total ranges, SRAM data-sheet figures and board strapping of
    the SRAM controls are assumed figures to be confirmed with the customer.
14. The limp-home frame of the later field update is not built.
15. The refinement of the Murphi model's atomic take by the pipelined frame
    store and the bound on sequence-number wrap are argued in the Memory
    chapter, not model-checked; the one-take-in-flight invariant is checked
    only in simulation.
16. A clean CI run takes about 26 minutes, above the aim of twenty, because
    its place and route of the whole design takes about 16 of them.
