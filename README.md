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
routes and packs it for the device. A clean run took 17 minutes 56 seconds
at 3a8459e.

Runs outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi model of the frame store protocol and its broken-rule mutants (needs the Debian package rumur) |
| `make quality` | codec quality, line budgets and decode deadlines on the rendered frames |
| `make pnr`, `make pnr-seeds` | full place and route on the committed seed, and on four seeds |
| `make release` | every release target: the above, out-of-context codec timing, full-raster output runs, the full scenario list, the four-state start-up check, netlist simulation, coverage and full-rate measurements |

## Status

Figures below name their run record in runs/ and the commit whose tree made
them. The README was last brought up to date at the commit that changes it.

Met:

- Codec quality on the 40 rendered tuning frames: mean PSNR 47.82 dB, minimum
  44.31 dB; held-out set 48.45 / 46.80 dB; every slice line within its budget;
  every line decoded before its deadline with 1,104 codec clocks of slack
  (runs/quality-tuned.md, model at 2357d37).
- Frame store protocol: the Murphi model passes with 1,834,772 states and each
  of five broken-rule mutants fails (runs/murphi-frame_store.md, 243b645).
- Encoder and decoder bit-exact with the model at widths 32, 480 and 640, and
  out of context above 125 MHz on their best seeds (129.75 and 137.80 MHz at
  width 640, runs/ooc-codec-closure.md, 0c94d89).
- Raster lock with whole lines: live latency at most 3.03 lines at full size,
  line 0 placed 0.11 to 1.23 lines behind the input, every vertical total in
  the assumed panel ranges (unit-out and out-full, c67e3a3).
- Top-level testbench on the CI rasters: live pass-through, a CRC fault into
  hold on the decoded last good frame with return to live after five good
  frames, and a lost clock into hold with return, on both panels
  (live_pass, crc_hold_return_late, clock_loss_mid_late at 6cb0909).
- Planted faults: a pin-constraint, a codec and an overlay fault are each
  caught in CI.
- Pins: every port has a pin and I/O standard, one VCCIO per bank, true LVDS
  outputs only on A/B sites, no configuration pin used (pin check).
- Four-state start-up: 14 control outputs known from 64 cycles after reset
  (make xcheck at 52c1968).
- Resources of the complete design (runs/pnr-closure.md, b93d950): 54,884
  LUT4 (66%), 24,822 flip-flops, 135 DP16KD, 18 MULT18X18D, 4 PLLs, 4 CLKDIVF,
  148 package pins. The requirements estimate 50,900 LUTs and 146 block RAMs.

Open (the known issues below give the reasons).

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Timing is not met on the device. Three attempts, each on the cause read
   from the reports, have missed clk_codec (93.6 MHz) and clk_sram (131 MHz):
   the first complete run (runs/pnr-full.md: 64.93 and 38.62 MHz), the
   registered FIFO pointer conversion and the registered encoder packer and
   SRAM take (runs/pnr-closure.md, runs A and B), and floorplan regions, which
   this nextpnr did not legalise. The best figures, from the four-seed run on
   the tree of b93d950, are clk_codec 78.93 MHz (seed 2) and clk_sram
   67.15 MHz (seed 4); every other clock passes on all four seeds and no hold
   violation was reported. What limits them: 75 to 80% of the worst codec
   paths is routing across the die (the encoder's prediction compares, header
   cost and packer, and the decoder's ring load, which close at about 8.5 ns
   out of context); on clk_sram the frame store's record classification
   (14 LUT levels), the FIFO block RAM read without an output register
   (4.26 ns of the 7.63 ns cycle) and bank-to-FIFO paths that cross the die.
2. Top-level scenarios crc_hold_return and clock_loss_mid fail for the cluster
   and are listed in tests/known_misses.txt: the cluster receiver trains for
   about 0.64 ms, and with seed 13 aligns only after 2.15 ms, so the cluster is
   not live when their faults come. The same faults placed later pass.
3. The cluster receiver's stated skew budget is 0.8 ns lane to lane. Lanes 0
   and 1 of every link and the link A clock lane cannot be observed by
   training, so a lane outside the budget shows only as CRC failures. Training
   at full size is estimated at about 4 ms and was not simulated.
4. The release list of top-level scenarios passes 7 of 21 on the CI rasters
   (runs/tb-release-list.md, b93d950). Most cluster failures come from the
   receiver's training time (item 2); three seeds put the cluster lanes
   outside what training can centre (item 3); steady_commit finds a frame
   skipped while the raster slews; an SRAM domain reset cuts the write data of
   two commands already issued. full_raster was not run.
5. The netlist smoke test did not complete (the Verilator build of the
   synthesized netlist was stopped after 5 minutes), and line coverage was
   measured only on an earlier tree and without the receiver benches
   (92.6% of 2,961 lines, runs/release-coverage.md), so neither release check
   is met.
6. The full-rate run was stopped at 170.6 of 186.7 ms simulated: clocks, line
   rates, frame rates and live latency met their figures in the frames it
   completed, but the hold frame was not reached (runs/release-full-rates.md).
7. The scoreboard accepts, as a hold picture, the frame of the last commit it
   observes inside the design. A design that stopped committing would pass the
   picture check; only the steady_commit scenario (release list) catches it.
8. At the CI slice width of 32 pixels most groups are reserve groups, so the
   top-level test mainly exercises the reserve path of the codec; the normal
   path is covered by unit-codec at widths 480 and 640.
9. The decoder's fixed latency holds on every tested line but is not proven for
   a long run of qp 0 groups; full-size traffic through the memory unit was
   not simulated.
10. Unit LUT counts exceed some estimates: six encoders about 23,900 LUTs
    against 21,000, the two receivers 3,515 against 2,400. Nothing was padded
    or cut.
11. The top-level lint leaves width and unused-signal warnings to the units'
    own lint targets.
12. The SoC link-clock tolerance (100 ppm), oscillator tolerance (50 ppm),
    panel vertical-total ranges, SRAM data-sheet figures and board strapping of
    the SRAM controls are assumed figures to be confirmed with the customer.
13. The limp-home frame of the later field update is not built.
14. The SRAM controller takes a write record without reading the FIFO's empty
    flag, on the reasoning that a FIFO is emptied only by a codec reset, which
    the frame store sees for three more clocks. No assertion checks it.
15. The top-level testbench has not been run on full-size rasters.
