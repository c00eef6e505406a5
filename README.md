# Cluster display bridge

FPGA image of a display bridge on an LFE5U-85F, speed grade 8, CABGA381. It
passes the SoC's 7:1 LVDS video to a 1920 x 720 cluster panel and a 1280 x 480
head-up display with at most four lines of latency, draws up to 32 safety
telltales per panel over both, compresses every frame to 8 bits per pixel into
two external SRAMs, and shows each panel's decoded last good frame when the
video fails. Release 1.1 adds a limp-home frame per panel, loaded over SPI by
the safety controller into spare SRAM and shown in hold while no good frame
has arrived since power-up. Release 1.2, which this tree builds and which is
not yet released, adds a test pattern and a signature of every output frame
per panel and an at-speed test of each SRAM bank, for board bring-up and
production test. Release 1.0 (bcc8a1c) stays the golden image in the
configuration flash, and this tree builds the field update image. All RTL is
Verilog.

The design is described as a reference manual in doc/:

| Chapter | Contents |
|---|---|
| specification.rst | formats, verdict, modes, raster lock, codec bitstream, SRAM map, unit boundaries |
| codec.rst, codec_rtl.rst | codec and its quality figures; encoder and decoder micro-architecture |
| memory.rst | SRAM controllers, frame store, commit rules, Murphi results, SRAM I/O timing budget |
| receiver.rst | LVDS receivers and transmitters, training, framing, skew budget |
| output.rst | line stores, raster lock and its lag derivation, mode application |
| control.rst, interface.rst | supervisor, telltales; SPI protocol, register map, configuration and field update, concurrent requests, pins |
| toplevel.rst, pins.rst | pin and bank plan, clock and reset plan, crossings, floorplan, flash map |
| primitives.rst | the ECP5 primitive models against the vendor's documents and the toolchain |
| verification.rst, release_checks.rst | testbench, scenarios, planted faults, release checks |
| design_review.rst | review findings and the tests that cover them |

## Building and testing

The tools are the machine's Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046 and Icarus Verilog 13. CI runs `.ci/run`, which installs the
build packages and runs the test command:

    make test

`make test` lints the RTL, runs every unit test, the planted-fault check and
the short top-level testbench, synthesizes the full-size design, places and
routes it on the committed seed with the release settings, checks its clocks,
crossings and edge clocks, and packs it for the device. A clean run of
7ebeec0 from an empty home folder passed in 56 minutes (3,347 s) beside a
release run at a load of 20 to 24, of which nextpnr took 2,218 s
(runs/ci-7ebeec0.md). That is above the aim of twenty minutes (known issue
16).

Runs outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi models of the frame store protocol, of the limp-home buffer ownership and of the board test's ownership of a bank, and their broken-rule mutants (needs the Debian package rumur) |
| `make unit-size` | per-unit synthesis of the tree and of a reference release from the history (`UNITS_REF`, 6a62f66 by default), failing when a test function exceeds its allowance, a block RAM is added or the design exceeds 90% of the LUT4s; `UNITS_REF=bcc8a1c UNITS_LIMIT=0.10` repeats the release 1.1 check that no unit grows by more than a tenth |
| `make mem-bt-full` | the board test of a whole bank (2M words, full address width) in the memory-unit bench, built by Verilator: each bank on a good SRAM model, bank A with A20 stuck at 1 and with the DQ7-DQ8 short, each case about 1,000 s (known issue 36) |
| `make schedule`, `make bringup-signatures` | the decode schedule model with the limp-home loader and the board test; the expected signature of each test pattern per panel and raster |
| `make limp-bench` | the load path of the control and memory units at full size: both panels' limp-home frames loaded over SPI at 4 MHz, committed, fetched and read back (about 10 minutes alone, 17 in a release) |
| `make faults` | the whole planted-fault table, each row against every check of its row (about two hours alone, three and a half in a release) |
| `make golden` | rebuilds the golden image of release 1.0 from bcc8a1c with that tree's own flow and settings and compares its digest with the release image (about 30 minutes, needs the history) |
| `make quality` | codec quality, line budgets and decode deadlines on the rendered frames |
| `make pnr`, `make pnr-seeds` | full place and route on the committed seed, and on four seeds |
| `make tb-full-raster` | the top-level testbench on full-size rasters: start-up, a CRC fault with return, a clock loss and the preloaded limp-home frame, four at a time (four to six hours) |
| `make tb-wide` | the telltale_row scenario on full-width lines (about 20 minutes) |
| `make formal-compositor` | equivalence proof of the compositor's early line-buffer read against the compositor before it (SymbiYosys, about 140 s, needs the history of the repository) |
| `make -k -j14 release` | `make test` and every release target: pnr-seeds, tb-full-raster, tb-wide, formal-compositor, unit-size, limp-bench, mem-bt-full and faults from above, the full scenario list, out-of-context timing of the codec and memory units, the receiver's budget benches, training seeds and pin tests, the telltale netlist bench, the output unit on full rasters, the four-state start-up check, netlist simulation, coverage and full-rate measurements. make model and make quality are not on the list |

## Status

Figures below name their run record in runs/ and the tree that made them. The
README was last brought up to date at the commit that changes it.

### Mends after the release 1.2 build (this tree)

Two defects found after 893bafc are mended in this tree, and the layout was
placed and routed again on the mended RTL (b9eb2bf):

- A picture line that arrived short was shown live with the old content of
  its line store slot (line y-4) in the beats it never sent. Each slot now
  counts its own beats (Output chapter, Slot tags), so those beats come from
  the decoded line, or black, as the Control interface chapter's Concurrent
  requests require (runs/ls-slot-counts.md).
- pulse_cross counted one phantom event after a source reset shorter than
  about three destination clocks (rst_sram or an output reset from a short
  PLL lock drop). Its receiving side is now reset with the source reset
  (Control chapter, Crossings).

The new layout is placed and routed whole from the synthesized netlist by
make pnr-seeds; no earlier layout was patched, and the tree holds no ECO or
routing patch scripts.

| Check | Result |
|---|---|
| short line in live video (CI scenario live_short_line) | fails on the RTL before the mend (each of the six short frames matches no expected picture) and passes after it, with the missing beats from the decoded last good frame under the telltales |
| pulse_cross alone (make unit-pulse-cross, in CI) | 1,512 passed: six clock pairs, three phases, source resets of one to four destination clocks and of 30 to 200 ns, an event in the first cycle after a source reset, destination and joint resets; the cell before the mend fails 252 source reset cases with one added event each |
| unit tests on the mended RTL | unit-out 47 passed, unit-ctrl 391 passed, unit-common 8 passed (working checkout, before b9eb2bf was committed, same RTL) |
| four seeds of place and route on b9eb2bf (runs/pnr-b9eb2bf.md) | seeds 1, 3 and 4 meet every clock and hold: clk_sram 150.29, 141.92 and 133.53 MHz against 131.01 (least margin 1.9%, seed 4, the Gray-to-binary chain behind a HUD write FIFO's pointer synchronizer), clk_codec 102.51, 102.52 and 99.95 against 93.61; every crossing bound (1,386 crossing cells), edge clock and update pack checks pass; seed 2 see the record |
| device fill (b9eb2bf) | 74,596 TRELLIS_COMB of 83,640 (89.2%) against the ceiling of 75,276 (90%) |
| line store size and out-of-context timing | 355 and 384 LUT4 (cluster, HUD) in make synth-out; clk_out 96.77 and 111.84 MHz against 46.8 in make pnr-out |
| release run of b9eb2bf | not ended, and overloaded by side runs: the checks that ended without a time-out passed, ooc-mem failed as before (known issue 35), and the checks with time limits that failed did so on the load alone (runs/release-b9eb2bf.md) |
| CI pack step | the place and route without timing-driven placement did not converge on this netlist and had no time limit, so the CI run of 0cf9427 ran out of the CI limit. Since 7ebeec0 make pack runs seed 1 with the release settings and a 7,200 s limit; its clean CI run passed, with the layout, clock figures and pack of seed 1 of the release run (runs/ci-7ebeec0.md) |
| release run of 7ebeec0 (not ended when recorded, runs/release-7ebeec0.md) | pass: lint, every unit test, the CI scenarios (14), the whole scenario list (76), full_raster, netlist-sim, netlist-ctrl, xcheck, formal-compositor, mem-bt-full, limp-bench, ooc-codec, unit-size, the pack and pnr-seeds (seeds 1, 3 and 4; seed 2 not converged). Failed on time limits at the run's load: one unit-mem bench, one out-full run and telltale_row, each passing when run again with a core of its own, two train-rx seeds, full-rates (173 of 187 ms reached, rates on target) and the baseline of make faults (known issue 42). ooc-mem fails as before (known issue 35). full_raster_crc, full_raster_clock, full_raster_limp and coverage had not ended |

### Release 1.2 (built, not yet released)

Release 1.2 adds the bring-up and production test functions (Specification
chapter, Bring-up and production test; Control interface chapter,
Bring-up and production test registers): per panel a test pattern (solid
colour, eight colour bars, a grey ramp and a bit-identification pattern with
link B's complement on the cluster) and a CRC-32 signature of every output
frame with its source, read coherently over SPI; per SRAM bank an at-speed
march test at 131 MHz through the bank controller, started with a key, which
takes the bank only after both panels' boundaries and every burst have
retired. It ships as an update image with USERCODE 0x43440102. Release 1.2
is not released: `make -k -j14 release` ran on a clean clone of 431d609
(runs/release-1.2-431d609.md) and found two faults of the testbenches at
full size, fixed in 27d2d94 and 0346d0a after that tree; ooc-mem, two
planted-fault rows and the full-size runs that the bench fault stopped
remain open (known issues 34 to 36, 38 and 39). The table gives the release
run's figures unless it names another run.

| Check | Result |
|---|---|
| test functions against their allowances (make unit-size against 6a62f66) | pass on the RTL of 893bafc: pattern generators 356 of 400 LUT4, signature engines 721 of 1,000, board test engines 905 of 1,300, supervisor test registers 238 of 300, no block RAM added; synthesized design 66,255 LUT4 (runs/unit-size-6a62f66.md) |
| device fill | 74,546 TRELLIS_COMB of 83,640 (89.1%) against the ceiling of 75,276 (90%), routed at 893bafc (runs/pnr-bringup.md) |
| codec reset per slice, placed alone (0de901b) | every clock and hold on four seeds; seed 4 clk_codec 95.68 to 104.03 MHz, least clk_codec margin 2.2% to 6.1% (runs/pnr-0de901b.md) |
| four seeds of place and route | in the release run of 431d609 (RTL of 893bafc) the committed seed 1 and seeds 3 and 4 meet every clock and hold: clk_sram 144.76, 134.63 and 141.04 MHz against 131.01 (least margin 2.8%), clk_codec 101.40, 110.11 and 108.42 against 93.61; seed 2 did not route (its overused wires grew from about 250 to 5,365 between router iterations 390 and 439, an hour into the run) and counts as not met (runs/pnr-bringup.md) |
| out-of-context timing (ooc-mem, ooc-codec) | ooc-mem not met: clk_sram 169.03, 168.66, 182.05 and 159.87 MHz against 175 in the release run (known issue 35); ooc-codec pass, 147.82 to 163.99 MHz against 140 |
| edge clocks (finding of the release 1.1 reading) | the output edge clocks reach only the serializers' ECLK pins, their CLKDIVF and edge clock buffers, on every routed seed; the paths into the serializers are timed in the pixel clocks (Top level chapter, Clock plan) |
| Murphi model of the board test ownership (make model) | pass, 2,728,018 states; all 11 mutants fail, among them the hand-over before the boundaries and the open frame kept at entry (runs/murphi-board-test.md) |
| decode schedule with the loader (make schedule) | no record late; least margin from a record's arrival to its decode start with every record read twice 11.7 codec clocks with the fetch-first loader (10.3 with the release 1.1 loader, 12.4 without a loader) in the Codec chapter's first-come model, 277 in a model of the controller's round robin |
| board test time | 17,105,074 SRAM clocks on bank A, 130.56 ms at 131.01 MHz, derived (Specification chapter, Board test), and measured to the clock in the full-bank bench (17,105,074 on bank A, 17,105,040 on bank B); make mem-bt-full on 27d2d94 passed 32 checks, A20 stuck at 1 found first at 0x100000 and the DQ7-DQ8 short at 0x000080 as predicted (runs/release-1.2-431d609.md, Board test at full size); in the release run itself the bench hung on its own loop fault (known issue 36) |
| fault classes | every address line and wired data line stuck at 0, at 1 and shorted to its neighbour, CE1# and WE# stuck, the byte write enables stuck (bank A) and a write-data hold failure: 234 cases in unit-mem and 236 in the top-level sweeps, each with the predicted first failing address, expected and read word and element |
| model tests (make unit-bringup) | 47 pattern pixels, the signature against a bitwise CRC-32, and all 25 lane, lane-pair and link faults change the bit-identification picture (5 of them do not without the complement) |
| unit tests | unit-out 47 passed, unit-ctrl 391 passed, unit-mem 1,880 passed (its board test groups: 852 and 782 fault checks, 14 good, 18 with traffic; the codec-core board group 60), unit-bringup |
| CI scenarios (make tb) | 13 of 13 pass in the release run; 23 self-test cases from 0346d0a (the buffer map case added) |
| release scenarios on the CI rasters (tb-full) | pass, 75 of 75 in the release run, every pattern, signature, board test, entry, reset and sweep scenario included |
| pattern and signature at full size (out-full) | pass, 10 of 10 in the release run: the patterns over live video on both full rasters, and 5 to 18 live frames a run signed with their input frame's CRC (the live-signature identity), which a planted wrong CRC fails |
| full-size top-level runs (full-rates, tb-full-raster) | failed on the testbench's buffer map alone (known issue 38); every other check of full_raster, full_raster_clock, full_raster_limp and full-rates passed; full_raster_crc had not ended when the record was written |
| planted faults (make faults) | rows 3 to 11 caught, rows 12 and 13 (the new logic) not caught (known issue 39) |
| update pack | USERCODE 0x43440102, 1,645,475 bytes (78.5% of the slot) in the clean CI run of 893bafc; the pack check fails the same configuration packed with the golden settings, without the update settings and with release 1.1's update settings, the last on the usercode alone (make pack) |
| clean CI run | febe6d3 (the tree with both bench fixes) passed in 1,196 s from an empty home folder, beside the end of the release run (full_raster_crc, a place and route seed and a coverage bench); later commits change documents and records only (known issue 16) |

### Release 1.1

Release 1.1 adds the limp-home frame (Specification chapter, Hold picture;
Control interface chapter, Limp-home frame) and ships as the field update
image, USERCODE 0x43440101, beside the golden image of release 1.0. Its
release tree is 6a62f66: `make -k -j14 release` ran on a clean clone of
6a62f66 from 02:01, on a machine that carried nothing else for its first
three hours, and passed every release target whose runs ended;
full_raster_limp, which had not finished in that run, then ran alone on a
fresh clean clone of 6a62f66 and passed (runs/release-1.1-6a62f66.md).
6a62f66 has the RTL, constraints and flow of fa6b8b8, whose earlier release
run is in runs/release-1.1-fa6b8b8.md. Later commits change records,
documents and the job count of make tb-full-raster only.

| Check | Result |
|---|---|
| per-unit growth against bcc8a1c (make unit-size) | pass: every unit within a tenth; supervisor +169 LUT4 (+6.8%) of its 2,477, SRAM unit +265 (+4.3%) of 6,151, receivers +17 (+0.2%), no block RAM added; the growth table is in runs/release-1.1-6a62f66.md |
| whole scenario list with the limp-home scenarios (tb-full) | 47 of 47 pass; limp_ci is in CI (runs/tb-limp-home.md) |
| load path at full size (make limp-bench) | pass: HUD 616,320 bytes in 1,232.96 ms and cluster 1,388,160 bytes in 2,776.97 ms of SPI at 4 MHz, committed, every line fetched with no CRC retry, both regions read back word for word (runs/limp-bench.md) |
| load time, both panels | 4.013 s at the 4 MHz SCK limit with 4,096-byte transactions, 2.779 s cluster and 1.234 s HUD (Control interface chapter, Load time) |
| full-raster scenarios (tb-full-raster) | full_raster pass (150 ms in 9,444 s, live from 116.2 and 116.3 ms, as at bcc8a1c); full_raster_clock pass (200 ms in 12,986 s, hold after the clock stop, receivers aligned again); full_raster_crc pass (300 ms in 19,098 s, hold after the CRC fault and live again after five good frames); full_raster_limp pass on a clean clone of 6a62f66 run alone (220 ms in 15,026 s): on each panel 11 output frames checked, 3 limp-home (bit-exact with telltales), 3 live and 5 hold on the last good frame, 0 black, 7 commits as predicted, 0 SRAM timing or control violations (runs/release-1.1-6a62f66.md) |
| Murphi models (make model) | frame store 1,834,772 states, limp-home ownership 186,670 states, both pass, every one of 5 and 12 mutants fails (runs/murphi-limp-home.md); not on the release list |
| out-of-context timing (ooc-mem, ooc-codec) | pass: ooc-mem 4 of 4 seeds, clk_sram 178.09 to 183.25 MHz against 175; ooc-codec every seed at both widths, 147.82 to 163.99 MHz against 140 |
| four seeds of place and route | all four meet every clock and hold: clk_sram 143.39 to 155.59 MHz against 131.01, clk_codec 95.68 to 108.24 MHz against 93.61; the routed configurations are byte for byte those of the run of 5b65bc7, whose placement pictures stand (runs/pnr-5b65bc7.md) |
| update pack | every seed's bitstream passes the update check; the golden pack fails it on USERCODE and boot address, the plain pack on USERCODE, SPI mode and clock (runs/pack-update.md) |
| pins, clocks, PLLs, constraints | unchanged from bcc8a1c: `git diff bcc8a1c 6a62f66 -- constraints rtl/top/clock_reset.v rtl/top/eclk_start.v flow` shows only the new flow/unit_size.tcl, and bridge_top has the same ports |
| line coverage | 97.4% of 4,271 RTL lines against 90%; limp_loader.v, mem_frame_store.v and mem_sram.v every line |
| netlist smoke and four-state run | netlist-sim live_pass passes on the synthesized netlist; xcheck: 26 outputs known from 64 cycles after reset |
| planted faults (make faults) | the unchanged tree passes every check; all 9 active rows caught, rows 8, 9 and 11 by unit-mem only, row 10 by unit-ctrl and the CI scenarios |
| full-rates | 186.7 ms simulated, 0 problems; live latency at the pins 2.82 lines (cluster) and 2.37 (HUD) against 4 |
| unit tests, CI scenarios, faults-ci, unit-rx-budget, train-rx, pins-rx, out-full, tb-wide, formal-compositor, netlist-ctrl, synthesis, pack | pass; unit-ctrl 339, unit-mem 134, unit-rx 367, train-rx 46 seeds, netlist-ctrl NETLIST PASS |
| clean CI run | 2,409 s beside the release run at a load of 10 to 22; 1,582 s when 6a62f66 landed (known issue 16) |

Rebuilding the golden image: the golden image at flash address 0 is the
release 1.0 image of bcc8a1c and is never built from this tree, which packs
the update image. `make golden` extracts bcc8a1c with git archive into
`$(BUILD)/golden/tree`, runs that tree's own `make pnr` with its own flow,
seed 1 and pack settings (boot address 0x200000, dual SPI, 38.8 MHz, USERCODE
0x43440100, compression), checks the result with the golden pack check and
compares its SHA-256 with the release image's
(69931b58ec9d7e32bb384066847b39aad92c658dd514cbd16d8ae89cfba4a596). It took
31 minutes on two cores and matched byte for byte (runs/pack-update.md). The
digest matches only with the release run's tools (Yosys 0.69, nextpnr-ecp5
0.11.1, ecppack 1.4-12-ge821bcb), and the target needs the history of
bcc8a1c, so a shallow clone cannot run it.

### Release 1.0

The release tree is bcc8a1c. `make -k -j14 release` ran on a clean clone of
it and every check passed (runs/release-1.0-bcc8a1c.md). bcc8a1c is the first
tree with the two timing changes of the memory and codec units (registered
FIFO, idle and CRC-event flags in the memory unit; the decoder's pixel step,
ring load and header parse split to at most six LUT levels); every other
RTL, constraint and flow file is that of the earlier release tree a3e137d,
and the release checks are those of c9c7f2a, with the stricter scenario,
planted-fault and coverage rules in the scripts, and the flag checks that
bcc8a1c adds to the memory unit bench. Later commits change
documents and run records only. Every scenario report of the run is the same
as in the release run of a3e137d (runs/release-1.0.md), apart from the
status reads added to rx_bit_order and rx_lane_swap after it.

| Check | Result on bcc8a1c |
|---|---|
| lint, unit tests, CI scenarios, synthesis, pack (`make test`) | pass: unit-ctrl 316 passed, unit-rx 367, unit-mem 120, unit-codec 12,545, 8,795 and 4,723 checks at widths 32, 480 and 640, CI scenarios 7 of 7 |
| planted faults (faults-ci) | pass: 3 caught, each by a failing check, none by a time-out |
| whole scenario list on the CI rasters (tb-full) | 34 of 34 passed, no known misses |
| telltale_row on the full-width raster (tb-wide) | pass: 32 slots of each panel on one line in live and in hold, no overrun, every touched row shown within 986.8 us (cluster) and 1,475.2 us (HUD) of its write, against a limit of one output frame and two lines (1,002.5 and 1,505.9 us on this raster) |
| full-raster scenarios (tb-full-raster) | full_raster passed: 150 ms in 7,885 s, the cluster aligned at 774.3 us and the HUD at 1,020.9 us, lanes centred 31.9 and 31.7 ms after alignment, live from 116.2 and 116.3 ms. full_raster_clock passed: 200 ms in 10,184 s, the link clocks stopped at 156.69 ms, hold from 166.23 and 166.33 ms with two lines fallen back to decoded lines. full_raster_crc passed: 300 ms in 15,126 s, hold from 166.23 and 166.33 ms after the faulty record of input frame 9 (counted from 0), live again from 249.57 and 249.69 ms after five good frames, every hold frame matched |
| full-rate run (full-rates) | pass: 186.7 ms in 9,910 s. Output pixel clocks 46.6837 and 41.8367 MHz, line rates 44.888 and 29.883 kHz, live frame rates 59.9842 and 60.0068 Hz, live latency at the pins 2.82 and 2.37 lines against 4.0, hold frames after the CRC fault |
| four-state start-up (xcheck) | pass, 26 outputs known from 64 cycles after reset |
| netlist smoke test (netlist-sim) | pass: live_pass on the synthesized netlist, 2,481.5 us simulated in 841 s, 10 live cluster and 6 live HUD frames, live from 1,086.8 and 1,338.2 us, no SRAM timing or control violation. The netlist build took 2 h 16 min |
| telltale netlist bench (netlist-ctrl) | pass: NETLIST PASS, 189,687 samples compared, 0 mismatches, in 1 h 18 min |
| line coverage (coverage) | pass, 97.3% of 4,121 RTL lines against 90% |
| four seeds of place and route (pnr-seeds) | pass: all four seeds meet every clock and hold, clk_codec 102.75 to 108.05 MHz against 93.61, clk_sram 139.02 to 149.34 against 131.01 (runs/pnr-release-bcc8a1c.md) |
| multi-boot pack | the CI pack's bitstream and those of all four seeds pass the pack check, the plain repack fails it on each of the four settings |
| output unit on full rasters (out-full) | 8 passed, 0 failed |
| receiver budget benches (unit-rx-budget) | pass: 255 passed, 0 failed; train_budget and train_hud with no loss of alignment in the 14 frames after training |
| receiver training seeds (train-rx) | pass, 33 of 33 seeds in 80.5 to 144.5 line times against 176 |
| receiver primitive and pin checks (pins-rx) | pass |
| compositor equivalence proof (formal-compositor) | pass: k-induction for PPC 2 and 1, and the copy without the merge fails at step 19 |
| out-of-context codec (ooc-codec) | pass: dec_slice 147.82 to 163.99 MHz and enc_slice 150.67 to 155.86 MHz against 140 on four seeds at both widths, at most six LUT levels |
| out-of-context memory (ooc-mem) | pass: clk_sram 176.12 MHz against 175 on seed 1, the target's only seed (known issue 11) |

A clean CI run of 0124626 (RTL of bcc8a1c) from an empty home folder passed
in 24 minutes (1,413 s) beside the release run at a load of 5 to 7, and one
of 2a0b60e, after the release run, in 22 minutes (1,341 s) on an otherwise
idle machine. Earlier
clean CI runs passed at c9c7f2a in 29 minutes (1,768 s) with a planted-fault
run beside it, and at 94eeef6, d9b5452 and f956888 in 36, 42 and 51 minutes
under heavier load (runs/release-1.0.md, After the release).

The earlier release run of a3e137d (runs/release-1.0.md) missed ooc-codec,
ooc-mem and seed 3 of pnr-seeds, and four of its checks failed through
time-outs under load or a bench fault and passed when run again. The changes
of bcc8a1c were made for those misses.

### Met

- Timing on the device, release tree bcc8a1c (runs/pnr-release-bcc8a1c.md):
  seed 1 reaches clk_codec 103.24 MHz against 93.61, clk_sram 139.02 against
  131.01, clk_rx_cl 63.98 and clk_rx_hud 67.77 against 46.80 and 42.00,
  clk_out_cl 66.42 and clk_out_hud 61.04 against 46.80 and 42.00, with no
  hold violation and every crossing bound. Seeds 2, 3 and 4 meet every clock
  and hold as well; the least margins over the four seeds are 9.8% on
  clk_codec, 6.1% on clk_sram and 15.0% on clk_rx_cl (known issue 12). The
  output edge clocks are not timed (known issue 26).
- Resources (seed 1 of bcc8a1c): 71,245 LUT4 (85%), 32,017 flip-flops, 744
  LUT RAM blocks, 135 DP16KD, 10 MULT18X18D, 4 PLLs, 4 CLKDIVF, 132 ports.
  The requirements estimate 50,900 LUTs and 146 block RAMs.
- Pins: every port has a pin and I/O standard, 132 ports on 162 package pins.
  Bank A of the SRAM is wired on all 51 pins left in banks 0 and 1, bank B on
  all 42 usable pins of banks 6 and 8 with OE# held low on T3, the only
  unregistered SRAM pin. The plan accounts for 166 of the 205 pins against
  the customer's approximate 168 (Top level chapter, Pin and bank plan). The
  pin check counts the plan's signals and fails on a missing or extra port, a
  register on T3 or a free pin left in banks 0, 1, 6 and 8.
- SRAM controls: both SRAM models check every control at every clock edge
  after the SRAM reset and fail on a disabling level (unit-mem, tb-selftest,
  every scenario); lint and the four-state run catch an undriven control
  (runs/pins-revision.md).
- Golden image: packed with boot address 0x200000, dual SPI, a 38.8 MHz
  configuration clock, USERCODE 0x43440100 from rtl/top/release.vh and
  compression, about 1.58 MB in a 2 MiB slot. The pack check confirms each
  setting in the bitstream and fails on the same configuration packed
  without them (runs/pack-multiboot.md, every CI pack, and seeds 1, 2 and 4
  of the release run of a3e137d and all four seeds of that of bcc8a1c). The guarded reboot request on cfg_program_n and the USERCODE
  read pass unit-ctrl (316 passed) and the scenario golden_reboot.
- Receiver training: lanes 0 and 1 of every link are centred on their own
  eyes by the record-line pattern, with guard probes on both sides on every
  record line at full size and on alternate sides on the CI rasters;
  the fast training searches all 16 PLL phases and counts only picture lines,
  so links with lanes 2 and 3 spread across most of their budget align
  promptly and stay aligned (runs/rx-training-closure.md). Reversed bit order
  and a swap of lanes 0 and 1 are caught and readable in CL_STATUS and
  HUD_STATUS bits 16 to 18. unit-rx 367 passed and train-rx 33 of 33 seeds
  in both release runs. The scenarios rx_skew_budget, rx_skew_beyond,
  rx_lane_drift, rx_clock_loss_sweep and judge_edge (file rx_judge_edge.txt)
  pass in the release list. train_budget and train_hud put lanes 2 and 3 at
  the exact ends of their budget, 1.29 ns (cluster) and 1.45 ns (HUD) either
  way, align after 301.5 and 183.7 line times and keep the alignment
  (runs/rx-training-closure.md). On the CI rasters the first sweep takes about eight
  frames (runs/rx-sweep-restart.md).
- Judged frames: the testbench judges a panel's frames from alignment when
  its lanes 0 and 1 lie within the derived clean offset of their
  fast-training point, and from lanes_centred otherwise (Verification
  chapter, Judged frames; runs/tb-judged-frames.md). A lane 0 fault before
  centring, which the earlier rule let pass, now fails.
- Commit prediction: the scoreboard predicts every commit and the last good
  frame from the input frames and the commit rule, and planted faults that
  stop committing or commit the wrong buffer fail live_pass
  (runs/tb-commit-prediction.md).
- Telltales at full width: telltale_row puts all 32 slots of each panel on
  one line of a full-width raster in live and in hold with no overrun, and
  every touched row is shown within one output frame and two lines of its
  write (runs/release-1.0-bcc8a1c.md).
- Codec quality on the 40 rendered tuning frames: mean PSNR 47.82 dB, minimum
  44.31 dB; held-out set 48.45 / 46.80 dB; every slice line within its budget;
  every line decoded before its deadline, with 1,067 codec clocks of slack
  (runs/quality-tuned.md, c6f1f9b). The figures are the model's; the codec
  RTL changed at bcc8a1c in its timing only and stays bit-exact with the model
  in unit-codec.
- Compositor early read: k-induction with smtbmc z3 proves the early
  line-buffer read equivalent to the previous compositor at every output for
  PPC 2 and 1 at small size, and a copy without the merge fails at step 19
  (make formal-compositor, runs/formal-compositor.md, and the release run of
  bcc8a1c).
- Frame store protocol: the Murphi model passes with 1,834,772 states and each
  of five broken-rule mutants fails (runs/murphi-frame_store.md).
- Encoder and decoder bit-exact with the model at widths 32, 480 and 640, no
  decoder pixel late on the directed worst-case lines (unit-codec, in every
  CI run).
- Four-state start-up: 26 control outputs known from 64 cycles after reset
  (xcheck in both release runs).
- Planted faults: a pin-constraint, a codec and an overlay fault (faults-ci)
  are each caught in CI and in the release run of bcc8a1c. The whole table
  (make faults) ran on the RTL of a3e137d at c9c7f2a: every check passed on
  the unchanged tree, and rows 3 to 7 were caught, each by every check of
  its row, in 5,118 s (runs/release-1.0.md, After the release). None of its
  rows lies in a file that bcc8a1c changed, and it was not run again on
  bcc8a1c.
- Concurrent requests: the Interface chapter states the outcome, or that the
  order is free, for every meeting of requests found in the RTL (Concurrent
  requests).
- Primitive models: the choices of the sim/ecp5 models are compared with the
  vendor's documents that could be read and with the toolchain's files, and
  the points they leave open are listed (Primitive models chapter; known
  issues 4 and 27).
- Design review: every finding of the plan, the landed design and the
  closure has a row with its covering test in the Design review chapter.
  Every covering run of the release list passes in the release run of
  bcc8a1c, the covers of DR-10 (ooc-codec), R-06 (ooc-mem) and C-01
  (train_budget, train_hud) included, which had failed in that of a3e137d.

Open (the known issues below give the reasons).

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Lanes 2 and 3 of link A and the HUD were simulated at the exact ends of
   their derived budget only in the unit benches train_budget and train_hud,
   each with one position of the PLL's phase grid against their common eye,
   which is then about one phase step wide. Both failed in the release runs
   of aa0f275 and a3e137d through a fault in their alignment check (design
   review C-07), not a loss of alignment, and pass with the check mended
   (22711dd, runs/rx-training-closure.md) and in the release run of
   bcc8a1c. The seeded draws of the scenarios keep
   lanes 2 and 3 within 0.8 ns (cluster) and 1.25 ns (HUD), and
   rx_skew_budget puts them at half their budget only. In full_raster of both
   release runs the HUD's lanes 2 and 3 were drawn 1.24 ns either way and stayed
   aligned for the whole run.
2. The release run of bcc8a1c passed every check, but each check ran once
   on one machine. In the earlier release run of a3e137d
   (runs/release-1.0.md) ooc-codec and ooc-mem missed their limits, which
   the timing changes of bcc8a1c close (known issue 11); train_budget and
   train_hud failed through the bench fault of known issue 1; and
   netlist-ctrl, unit-ctrl and, through its baseline, faults-ci timed out
   under that run's heavier load (known issue 25).
3. The receiver with the sweep was simulated at full size in the
   full-raster scenarios and one unit bench. In full_raster of both release runs the cluster aligned
   774.3 us and the HUD 1,020.9 us after the start, and their lanes were
   centred 31.9 and 31.7 ms after alignment, about two frames, as the Receiver
   chapter derives. The worst-case training times of the Receiver chapter
   (Training time: 662 and 561 CI line times, 12.6 and 17.0 ms at full size)
   are derived, not measured. After the release run of a3e137d the full_width bench (full
   cluster lines in the CI frame) aligned after 62.8 line times and centred
   its lanes 90.1 line times later, 6 passed (runs/release-1.0.md, After the
   release), and the full_size bench (the full cluster raster) aligned after
   35.8 line times and centred its lanes 1,435.1 line times (1.9 frames)
   later, 32.7 ms after rst_rx, 6 passed. Not run (Receiver chapter,
   Verification): a lane drifting on
   the full raster, a drift faster than the guard can follow, a lane beyond
   the budget in the unit bench, link B lanes 0 and 1 at 0.78 ns with the
   clock tap at the very end of its window, a proof that the pipelined pick
   chooses the same tap as the previous pick, the sweep in Icarus, a picture
   without lane 3 edges, a training that starts just as vertical blanking
   begins, the HUD at the top-level testbench's seeds in the unit bench, and
   hardware.
4. The sweep moves a DELAYF tap every second clk_rx cycle, an assumed rate,
   since the vendor's limits on MOVE were not found. The vendor's DELAYF model
   acts on the falling MOVE edge with the direction of the previous move,
   unlike the project's model, so on a device a lane can sit one or two taps
   from the modelled tap after each change of direction. The vendor note gives
   two bits a slip for ALIGNWD where the model slips one (harmless, since both
   are prime to 7), the CLKDIVF model accepts a divider the device lacks, and
   the receivers' PLL feedback has no ECLKSYNCB in its path as the vendor's
   tool requires (Primitive models chapter). None was checked on hardware.
5. A link swap, or a lane swap that involves lanes 2 and 3, is reported only
   as a pattern mismatch. rx_bit_order and rx_lane_swap read the sticky
   pattern_fault bits in CL_STATUS and HUD_STATUS over SPI (bit 17 or 18 set
   at the end, clear at 100 us), on the CI raster only; the release run of
   bcc8a1c ran them in tb and tb-full.
6. On the CI rasters a record line probes one side of each swept lane only,
   alternating, because the two probes do not fit in the cycles left after
   the working check, so the CI rasters follow at most 12.5 ps of drift a
   frame against 25 ps at full size (Receiver chapter, Guard probes).
   rx_lane_drift drifts 12 ps a frame.
7. The judged-frames rule of the testbench takes a 45 ps jitter peak for the
   PLL model's output from its loop, not from a measurement. It is decided
   once per panel for the whole run, so a drifting panel loses early judging
   for every frame. A HUD drawn beyond the clean offset that never centres has
   no judged frame, and the netlist build judges from alignment.
8. On the CI rasters the scoreboard still accepts a render cut short next to a
   compositor overrun pulse. On the full-width raster any overrun fails, but
   telltale_row places its row at y = 0 only and is not combined with icon
   writes, resets or a clock loss. It takes about 20 minutes and is on the
   release list, not in CI.
9. The commit prediction's windows were measured only on the CI rasters, the
   reset edges come from the domain reset probes, the netlist build does not
   probe the committed buffer and the latch, commits in the last output frame
   period of a run are not compared, and the corrupt command still picks its
   frame by the earlier rule.
10. Coverage is line coverage only (97.3% of 4,121 lines in the release run
    of bcc8a1c). The codec unit bench and the memory unit tests (Icarus) add
    no counts, and rtl/codec/codec_params.vh is at 44.0% there, tables of
    which the scenarios use few entries (runs/release-coverage.md gives the
    exclusions).
11. make ooc-codec and make ooc-mem pass in the release run of bcc8a1c, and
    both failed in that of a3e137d (seven decoder LUT levels against six and
    dec_slice.640 at 139.16 MHz against 140; clk_sram at 169.26 MHz against
    175 on the CRC event merge). The decoder's pixel step now forms both
    outcomes ahead, the ring-load tests are registered and the header parse
    is flat (runs/ooc-codec-closure.md); the memory unit registers the
    merge's send, the writers' FIFO flags and the encoders' idle flags
    (runs/ooc-mem.md, runs/pnr-fifo-empty.md). The least margin in make
    ooc-codec is dec_slice.480 seed 2 at 147.82 MHz, 5.6% above its 140 MHz,
    at bcc8a1c. make ooc-mem ran seed 1 only at bcc8a1c (176.12 MHz, 0.6% to
    spare) and missed seed 2 at 170.62 MHz in a side run. Release 1.1 puts
    the write FIFO's output stage on the DP16KD output register, and make
    ooc-mem now runs four seeds and passes on all four at 186.92 to 202.96
    MHz, the least margin 6.8% on bank logic (runs/ooc-mem-outreg.md); that
    run was on the RTL of bcc8a1c with the FIFO change and without the
    loader, and ooc-mem has not run on the release 1.1 RTL. The wrapper
    leaves out the PHYs and the codec-clock logic of mem_panel_codec, and
    its port registers are placed freely.
12. On the device all four seeds of 5b65bc7, the first tree with the loader,
    meet every clock and hold: clk_codec 95.68 to 108.24 MHz (2.2 to 15.6%)
    and clk_sram 143.39 to 155.59 MHz (9.4 to 18.8%) (runs/pnr-5b65bc7.md),
    against clk_codec 9.8 to 15.4% and clk_sram 6.1 to 14.0% at bcc8a1c
    (runs/pnr-release-bcc8a1c.md). The clk_codec limit of seed 4 is the
    rst_codec register driving an encoder's take logic across the die (9.70
    ns of routing), a path release 1.1 does not change, and seeds 1 to 3 are
    limited by a decoder's held_words carry chain. At bcc8a1c the clk_codec
    limit of every seed was a decoder's ring-load `waiting` flag and the
    clk_sram limit the Gray-to-binary conversion behind a write FIFO's
    pointer synchronizer.
13. The overlay's early line-buffer read, which merges a same-clock render
    write into the registered word, is proven equivalent to the previous
    compositor at every output in every clock only at small size: PPC 2 and
    1, a 32 x 4 raster, line buffers cut to eight words, and equal memory
    content at power-up, so the proof does not show that never-written
    palette entries or buffer words stay unseen (make formal-compositor,
    runs/formal-compositor.md). The icon store is a free input there, the
    target needs the repository's history, and it passed in the release run
    of bcc8a1c.
    unit-ctrl never reaches the merge case. The decoder staging address check
    prints its error only in the memory unit bench.
14. The CRC event merge spaces its pulses by 16 SRAM clocks, derived for 130.7
    MHz against 25 MHz. Its owed-count bound (at most 8, saturating at 15) is
    argued in the Memory chapter, not proven, owed events are lost at an SRAM
    reset, and the copy restart of a SLOT_CFG read cannot occur and is
    untested. The slot-copy monitor of unit-ctrl reads supervisor internals.
15. The decoder lateness search is not exhaustive; the proven bound of WIDTH +
    8 clocks of lateness keeps every deadline (runs/codec-decoder-latency.md).
    At the CI slice width most groups are reserve groups; telltale_row ran the
    codec at full slice width at the top level, with 8 hold frames per panel
    matched.
16. A clean CI run from an empty home folder took 22 minutes (1,341 s) at
    2a0b60e on an otherwise idle machine, 24 minutes (1,413 s) at 0124626
    beside the release run at a load of 5 to 7, 29 minutes (1,768 s)
    at c9c7f2a with a planted-fault run beside it, 36 minutes at 94eeef6 at a
    load of 12 to 16, 42 minutes at d9b5452 and 51 minutes at f956888 with a
    release running, above the aim of twenty. Synthesis (9 to 11 min) and
    the pack's place and route (20 to 24 min) run one after the other and
    set the time (runs/release-1.0.md, After the release). Since 94eeef6
    they start first and the four CI receiver benches run side by side.
    Release 1.1 adds unit-limp, the limp-home loader and latch unit tests,
    the longer unit-mem resets bench and limp_ci (about 165 s on one of the
    three scenario jobs) to CI. The CI run of the release 1.1 tree 6a62f66
    when it landed passed in 26 minutes (1,582 s), with the load beside it
    not recorded, and a clean CI run of the same commit beside its release
    run (load 10 to 22) in 40 minutes (2,409 s) (runs/release-1.1-6a62f66.md).
    The CI run of f272cde, which changes only records and the job count of
    the full-raster target, passed in 34 minutes (2,062 s) when it landed.
    c9333bd landed in 28 minutes (1,664 s). From b4fb2e9 the CI pack placed
    and routed without timing-driven placement and routing (548 s against
    1,038 s then), until that router stopped converging at b9eb2bf. Since
    7ebeec0 it runs the release place and route of seed 1 (2,218 s in the
    clean CI run of 7ebeec0, 56 minutes in all beside a release run). Release 1.2 adds unit-bringup, four board
    test groups and a third tb_codec_core group to unit-mem (side by side
    with the others), and five CI scenarios (three of the new functions,
    two that catch planted faults). A clean CI run of 893bafc from an empty
    home folder passed in 23 minutes (1,361 s) beside a place and route
    seed, a per-unit synthesis and faults-ci; synthesis and the pack's place
    and route still set its length.
17. Unit LUT counts exceed the estimates: each encoder 4,912 (WIDTH 640) and
    4,908 (WIDTH 480) TRELLIS_COMB against 3,500 and each decoder 3,064 and
    3,073 against 2,500 in make ooc-codec of the release run of bcc8a1c
    (runs/release-1.0-bcc8a1c.md), the receivers about 2,400 more with the
    sweep, and the design 71,245 against 50,900
    (runs/pnr-release-bcc8a1c.md). Nothing was padded or cut.
18. The top-level lint leaves width and unused-signal warnings to the units'
    own lint targets.
19. Assumed figures to confirm with the customer: the SoC link-clock tolerance
    (100 ppm), the oscillator tolerance (50 ppm), the panels' vertical-total
    ranges, the SRAM part (pinout of the CY7C1462 family) and its data-sheet
    figures, the bank B straps and pull-downs on its parity pins, the board
    connection from E10 to PROGRAMN with its pull-up, the flash part (64 Mbit,
    dual output read at 38.8 MHz), the configuration clock tolerance, the
    self-timed PROGRAMN pulse, the IDDR71B aperture and the DELAYF tap and
    move rate. The state of the unused pins was read from the Trellis
    database, not measured.
20. The device's behaviour when the update image fails to load is not settled
    by the vendor documents that could be read; the update procedure of the
    Interface chapter covers both outcomes and never retries. The simulation
    does not model the reconfiguration after a reboot request.
21. The C++ SRAM model of the top-level testbench is two-state, so an undriven
    control is caught by lint and the four-state run, not by the scenarios.
22. The plan accounts for 166 pins against the customer's approximate 168;
    banks 0, 1, 6 and 8 have no usable pin left, so a further control that the
    board routes to the FPGA cannot be wired.
23. The limp-home frame of release 1.1 is built and tested on the CI rasters
    and in the full-size load bench, with these limits. Its full-raster
    scenario (full_raster_limp) preloads the SRAM models and sets the
    loader's end state instead of sending the 2 MB over SPI, because a load
    takes 4.0 s of simulated time. The loader FIFO overflow cause was not
    provoked at the top level, since no pin can hold the bank off the loader
    for the 64 us it needs; it fails a load only in the control unit test,
    with a forced full flag. make limp-bench loads with no slice traffic, so
    the loader's lowest priority is not exercised there (runs/limp-bench.md).
    With the loader, the least out-of-context clk_sram margin is 1.8% (seed
    2, 178.09 MHz against 175), on the loader's address path from its FIFO
    word through two carry chains (runs/release-1.1-fa6b8b8.md).
    A good frame committed in the few SRAM clocks in which the synchronized
    control reset is still asserted does not set the committed-since-power-up
    bit, so an SRAM reset before the next commit could then show a limp-home
    frame loaded after that control reset (Memory chapter, Limp-home buffer
    ownership). Release 1.2 serves a fetch before a loader burst that is
    ready in the same clock and ends a loader burst in the first clock a
    fetch waits, so a fetch waits at most one SRAM clock for the loader
    (measured in the memory-unit bench, against 19 clocks with the release
    1.1 controller), and the loader's address now comes from a table of four
    bases instead of an adder. The schedule model (make schedule) now
    contains the loader and the board test: with every record read twice the
    least margin is 11.7 codec clocks in the Codec chapter's first-come
    model and 277 in a model of the controller's round robin, which has not
    been compared with a simulation of the bank controller.
24. The refinement of the Murphi model's atomic take by the pipelined frame
    store and the bound on sequence-number wrap are argued in the Memory
    chapter, not model-checked; the one-take-in-flight invariant is checked
    only in simulation.
25. The wall-clock limits of the release checks were first set on a quiet
    machine. In the first release run (-j16) unit-mem's codec-core benches,
    skew_budget, the coverage bench of the cluster receiver and full-rates
    timed out, and full_raster_crc needed more than its limit. The limits were
    raised for the loaded speed before the release run of a3e137d (-j14, with
    the full-size simulations at nice -10), where unit-ctrl (170 s) and
    netlist-ctrl (7,200 s) still timed out and skew_budget took 3,443 s of its
    3,600. The two limits were raised after that run. At that load a
    full-size model ran at about 13 us of simulated time a second against
    about 20 on a quieter machine. In the release run of bcc8a1c (load 18 to
    24 for the first 75 minutes, 5 to 7 after) no check timed out; the
    limits were not tried at the heavier load again. In the release run of
    fa6b8b8, beside other runs at a load of 25 to 40, unit-mem, unit-rx,
    tb-wide, unit-rx-budget and two train-rx seeds timed out; in that of
    6a62f66 (load 20 to 26, then 4 to 10, receiver benches at nice -5) none
    did, but the cluster receiver's coverage bench took 2,108 s of its 2,400
    (runs/release-1.1-6a62f66.md).
26. The output edge clocks (eclk_out_cl, eclk_out_hud) have no Fmax in the
    nextpnr log because no register is clocked by them. scripts/edge_clocks.py
    checks every routed design: the edge clocks reach only the ODDR71B
    serializers' ECLK pins, their CLKDIVF and nextpnr's edge clock buffers,
    and each serializer's register clock is its output's pixel clock, so the
    fabric paths into the serializers are timed in clk_out_cl and
    clk_out_hud (Top level chapter, Clock plan). The gearing between an edge
    clock and its CLKDIVF output inside the I/O logic is the vendor's and is
    not timed by the toolchain.
27. The order in which the device's ODDR71B sends its bits and the phase of
    the forwarded SRAM clock from ODDRX1F were taken from the toolchain's
    models. Nothing in the design can detect a reversed output bit order, so
    it needs a check at bring-up. An in-phase SRAM clock, which would fail
    address hold by 0.60 ns, corrupts stored lines, and the scenario
    sram_phase shows the readback line CRCs counting it over SPI: with the
    SRAM model's clock in phase CL_RETRY and CL_FAIL read 1,672 and the HUD's
    580, and 0 with the inverted clock of the design (runs/tb-limp-home.md).
    That SRAM model corrupts only the address; write data and CE# hold
    failures are reported but not modelled, except the write-data hold
    failure that the board test plants. At bring-up the bit-identification
    pattern (selection 4 of CL_PATTERN and HUD_PATTERN) is the check of the
    output bit order: each colour bit is set alone in its own band and
    cleared alone in a second one, so a reversed bit order in a lane, a
    swapped lane, a swapped lane pair or swapped links shows on the panel or
    a frame grabber as a permuted or inverted band order, whose appearance
    the Specification chapter tabulates (Bit identification). The model test
    (make unit-bringup) shows that each of the 25 such faults changes the
    picture; nothing in the design measures it on the board. The receiver takes one bit as 122
    DELAYF taps and does not measure the tap size at training (Receiver
    chapter, Memory chapter, Primitive models chapter). The toolchain checks
    of the Primitive models chapter (Checks run) are in make pins-rx, which
    passed in the release run of bcc8a1c.
28. The four-state run covers reset, PLL start-up, the output rasters in hold
    with black video, idle SRAM controllers and one SPI read, because the
    receivers never align on its idle data lanes; live video, SRAM traffic and
    telltales were not run in four-state simulation. Its testbench pulls the
    SRAM parity pins up, so an undriven parity output would not show as
    unknown there (runs/release-xcheck.md).
29. The netlist simulation gives the SRAM pads no delays, so the SRAM model
    does not see the pin timing of the I/O budget there, and the netlist
    build does not probe the receivers' training status, the committed buffer
    or the latch. Its C++ takes more than two hours to compile.
30. The planted-fault table ran whole in the release run of 6a62f66 and
    caught all nine active rows (runs/release-1.1-6a62f66.md), rows 8, 9
    and 11 by unit-mem alone. Two scenarios now catch rows 9 and 11 at the
    top level and run in CI: fault_catch_crc_counters reads the four CRC
    counters over SPI before and after an SRAM reset (row 9 counts one
    phantom event per merge after every SRAM reset release), and
    fault_catch_latch_code puts a codec reset right after a commit, where the
    stale latch code of row 11 keeps the next frame from being stored, so the
    commit prediction misses a commit. Each passed on the unchanged tree and
    failed with its row planted, by hand in its own clone. Row 8 cannot be
    seen at the top level: the verdict it holds across a codec reset reaches
    the codec clock at the fourth edge after the release, while the slice
    writers are still in their FIFO reset, and the one trace it leaves
    (fifos_empty low from the fourth to the fifth edge) meets no line 0,
    which the line store announces from the seventh edge at the earliest; a
    sweep of the release over 20 codec clocks gave the same commits with and
    without the fault (runs/faults-draw.md, Release 1.2). Rows 12 and 13
    were drawn from the lines that release 1.2 adds (the board test status
    word's reset and the reset of the first failure's element) and have not
    run, and the table has not run whole on the release 1.2 RTL. Rows 1 and
    2 stay marked equivalent and are not run.
31. full_raster_limp, the full-raster limp-home scenario, did not end inside
    the release run of 6a62f66: it could start only at 04:49, when
    full_raster freed one of the target's three jobs, and was still running
    when that run was recorded. It passed afterwards on its own clean clone
    of 6a62f66 (env -i, empty home folder, the testbench built there, the
    release target's command line), 220 ms simulated in 15,026 s, so the
    release's result for tb-full-raster comes from two runs, not one make
    release. Four-hour full-raster runs leave the release run little room
    (full_raster_crc: 300 ms in 19,098 s of its 25,200 s). A build with
    Verilator --threads 4 ran slower than the single-threaded one (20
    against 31 us a second over the first 1.8 ms). The job count is now
    four (8f10089), so the four scenarios start together in a later release
    run; that count has not been run in a release yet.
32. The Murphi model of the limp-home ownership was written at the same time
    as its RTL and committed after it, not before. Its first version found
    the lost commit report (design review LH-04), which moved the
    committed-since-power-up bit into the SRAM clock before any top-level
    scenario of the limp-home frame ran. The model covers one panel, one bank
    standing for both, two words per buffer and a FIFO of three words, and
    leaves out offset faults, the CRC-32 and the decoders' readback CRC
    (runs/murphi-limp-home.md).
33. The write FIFO's block RAM is placed by hand as a DP16KD with its output
    register only in synthesis; simulation of the RTL uses the array. The
    DP16KD model that the netlist simulation uses (sim/ecp5/DP16KD.v) models
    only that mode and was not checked against a vendor model (Primitive
    models chapter).
34. Release 1.2 is not released. The release run of 431d609
    (runs/release-1.2-431d609.md) passed every check but ooc-mem (known
    issue 35), mem-bt-full (known issue 36), faults (known issue 39) and the
    full-size top-level runs (known issue 38); when its record was written,
    full_raster_crc, seed 2 of the place and route and the receiver coverage
    bench had not ended, so coverage has no result on this tree. The two
    bench fixes that followed (27d2d94, 0346d0a) change testbenches only,
    but the release list has not run whole on one tree that holds them. At
    89.1% of the LUT4s the device routes harder: seed 2 did not converge in
    the run of runs/pnr-bringup.md and had not ended after 3 h 50 min in the
    release run, where every seed of release 1.1 routed. The next release
    run, of 0464cae, was ended by a machine stop about 3 h 35 min in
    (runs/release-1.2-0464cae.md): mem-bt-full and full_raster passed in it,
    seed 2 stopped at the router's new time limit, and full_rates, three
    full-raster scenarios, coverage and most of make faults had not ended.
    The tree has since changed its RTL (Mends after the release 1.2 build).
    The release run of that RTL at b9eb2bf was overloaded by side runs and
    stopped with the machine (runs/release-b9eb2bf.md), and the release run
    of 7ebeec0 is runs/release-7ebeec0.md.
35. make ooc-mem misses its 175 MHz on clk_sram with the board test engine:
    the last run reached 175.47, 167.81, 163.80 and 172.32 MHz on seeds 1 to
    4 (release 1.1: 178.09 to 183.25). Three changes were made against it
    (the board test status compare registered, the loader bases from a
    table instead of an adder, and the engine's command data and the fetch
    answers registered). The remaining paths are the bank controller's state
    decode into the CE of its address register, the engine's read compare
    and the capture of the fetch answers. A fourth change in a side copy
    (registered take flags and one-hot copies of the controller's command
    states, a further compare stage in the engine, the burst address loaded
    in every clock of a burst) passed unit-mem and moved the figures to
    166.83, 168.18, 153.14 and 184.40 MHz, limited then by the status
    word's hold enable, the engine's take fan-out and reset routing; it is
    not in the tree. The run-to-run spread of this wrapper is large (the
    unchanged tree gave 139.65 to 175.96 MHz in the same side run). On the
    device the committed seed and two others meet clk_sram (known issue 34
    and the Release 1.2 table).
36. make mem-bt-full passed inside the release run of 0464cae (32 checks,
    1,304 to 1,444 s a case). It failed in the release run of 431d609: its reference
    march looped on a 21-bit address variable (`a < 2^21`), which is also
    why the Icarus runs never ended. With the fix (27d2d94) and the bench
    built by Verilator, the four full-bank cases passed in a side run
    beside the release run, each in 948 to 1,047 s, in exactly the derived
    clocks; the release list has not run it. The Verilator build is
    two-state, so the bus contention checks and the cases that need an
    unknown word (CE1# stuck off, the hold failure) stay at 10 address bits
    in unit-mem's Icarus groups.
37. The Murphi model of the board test ownership (runs/murphi-board-test.md)
    was committed before the frame store RTL of release 1.2, but that RTL was
    written at the same time from the same entry rules and then compared
    with the model's rules. It covers bank A, a one-line cluster frame and
    one load, and leaves out bank B and a test of both banks, the HUD's
    writes, the refusal causes, the results and the status crossing back to
    the control clock. Where the model asks the supervisor to accept a new
    start only after the bank reports idle, bringup_regs accepts it after
    the done or stopped report; the SRAM side returns to idle within a few
    SRAM clocks of that report, against at least 10 us for the next SPI
    command.
38. Every full-size top-level run of the release run of 431d609
    (full_raster, full_raster_clock, full_raster_limp, full-rates) failed on
    the latched-write check alone: the testbench placed the HUD's buffers
    after two buffers of the HUD's own size, where the bank controller puts
    them after the cluster's, so at full size the check's HUD buffer 0
    covered the end of cluster buffer 1. Each run's count of flagged writes
    is a whole multiple of that 77,760-word overlap, and all their other
    checks passed. 0346d0a corrects the map and a selftest case checks it
    at both raster sizes. In the release run of 0464cae full_raster passed
    with it; full_raster_clock, full_raster_limp, full_raster_crc and
    full_rates had not ended when that run was stopped.
39. Planted-fault rows 12 and 13, drawn from the release 1.2 logic, are not
    caught. Row 12 (the SRAM unit's last-sent status word reset to 1) cannot
    be seen: after a reset the first status word is sent either way. Row 13
    (a bank's failing element in the supervisor's result registers reset to
    1) cannot be seen either: the result registers read zero until a bank's
    first report after a start (the shown flag of bringup_regs), and that
    report loads the element. Both are equivalent changes by this reading of
    the RTL, not by a proof; the draw took reset values that no read reaches.
    Rows 14 (board test engine) and 15 (pattern generator) were drawn again
    from lines outside reset branches and were caught by their first checks
    (unit-mem, unit-out) in a side run; the whole table has not ended in a
    release run since.
40. A weakness found by reading the framer, not by a test: if alignment
    drops inside line VA after the record bytes but before the verdict beat,
    the received record is not cleared, and a later frame whose line VA has
    DE low would be judged with that stale record. Its counter and CRC-32
    would then have to match the new frame for a wrong good verdict. Not
    mended or tested.
41. A destination reset alone of a sync_word handshake can deliver the word
    of a request still held by its source a second time (a line
    announcement after a short codec reset, a verdict after a control
    reset). Found by reading; its effect on the codec and the supervisor
    was not examined.
42. make faults checks the unchanged tree first, with the runner's 3,600 s
    limit for each check. Since 7ebeec0 make pack is the release place and
    route of seed 1 (2,218 s beside a release, 4,729 s inside one), so in the
    release run of 7ebeec0 the baseline pack, and make tb at that load, ran
    past the limit and the run failed before it could count its rows (11
    caught, rows 12 and 13 missed, runs/release-7ebeec0.md). full-rates also
    ran past its 18,000 s limit at 173 of 187 ms. Neither limit has been
    changed, and neither check has passed on this RTL.
