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
the short top-level testbench, synthesizes the full-size design and places,
routes and packs it for the device. A clean run from an empty home folder
took 37 minutes 29 seconds at 763c97c, with other runs on the machine, above
the aim of twenty minutes (known issue 16).

Runs outside CI:

| Command | What it runs |
|---|---|
| `make model` | Murphi model of the frame store protocol and its broken-rule mutants (needs the Debian package rumur) |
| `make quality` | codec quality, line budgets and decode deadlines on the rendered frames |
| `make pnr`, `make pnr-seeds` | full place and route on the committed seed, and on four seeds |
| `make tb-full-raster` | the top-level testbench on full-size rasters: start-up, a CRC fault with return, a clock loss (three to six hours) |
| `make tb-wide` | the telltale_row scenario on full-width lines (about 20 minutes) |
| `make -k -j16 release` | `make test` and every release target: the above, out-of-context timing of the codec, memory and receiver units, the receiver's training seeds, the telltale netlist bench, full-raster output runs, the full scenario list, the four-state start-up check, netlist simulation, coverage and full-rate measurements |

## Status

Figures below name their run record in runs/ and the tree that made them. The
README was last brought up to date at the commit that changes it.

### Release 1.0

The release tree is aa0f275. `make -k release` ran on a clean clone of it
(runs/release-1.0.md). Its RTL, constraints and flow scripts are those of
this commit. Later commits changed documents, run records and three release
checks whose own files failed in the release: the netlist run's testbench
files, the limit and exclusions of the coverage run, and the limit of make
train-rx. Release 1.0 is not met in full. The checks marked fail below stand
in the known issues with their causes.

| Check | Result on aa0f275 |
|---|---|
| lint, unit tests, planted faults, CI scenarios, synthesis, pack (`make test`) | pass except unit-mem, whose two codec-core benches hit their 300 s limit under the release's load. Run again alone in the same checkout: 108 passed, 0 failed |
| whole scenario list on the CI rasters (tb-full) | 34 of 34 passed, no known misses |
| telltale_row on the full-width raster (tb-wide) | pass |
| full-raster scenarios (tb-full-raster) | full_raster passed: 150 ms simulated in 9,073 s, the cluster aligned at 774.3 us and the HUD at 1,020.9 us, lanes centred 31.9 and 31.7 ms after alignment, live from 116.2 and 116.3 ms. full_raster_clock passed: 200 ms in 12,304 s, the link clocks stopped at 156.69 ms, hold from 166.23 and 166.33 ms with two lines fallen back to decoded lines. full_raster_crc was still running when this was written (known issue 2) |
| full-rate run (full-rates) | fail, stopped by its 10,800 s limit at 168.8 of 186.7 ms simulated, about 15 us a second under the release's load, before the hold frames after the CRC fault. The output pixel clocks (46.6837 and 41.8367 MHz), line rates, live frame rates (59.9842 and 60.0068 Hz) and live latency at the pins (2.82 and 2.37 lines against 4.0) were in. It needs close to two hours on a quiet machine and passed on 6e5ea67 (runs/release-full-rates.md) |
| four-state start-up (xcheck) | pass, 26 outputs known from 64 cycles after reset |
| netlist smoke test (netlist-sim) | fail, the build stopped on the tristate cell that synthesis leaves on cfg_program_n and then on the receiver probes of the testbench. Both fixed in the run's own files (ce3d20b, c726aa1) and built again from the release RTL. Its C++ compile had not ended after 3 hours, at 01:10, when this was written |
| telltale netlist bench (netlist-ctrl) | pass, NETLIST PASS |
| line coverage (coverage) | 97.3% of 4,065 RTL lines against 90%, after the cluster receiver bench, which hit its 600 s limit, was run again with 2,400 s and two stale exclusions were corrected (763c97c, 41351d2). The release run itself failed on the missing counts |
| four seeds of place and route (pnr-seeds) | pass: seeds 1, 2 and 4 meet every clock and hold, seed 3 misses clk_codec at 90.56 MHz (runs/pnr-release-aa0f275.md) |
| multi-boot pack | every bitstream passes the pack check, the plain repack fails it |
| output unit on full rasters (out-full) | 8 passed, 0 failed |
| receiver budget benches (unit-rx-budget) | fail: train_budget and train_hud lose alignment with lanes 2 and 3 at the exact ends of their derived budget; skew_budget hit its 1,800 s limit under the load, and run again alone passed, 121 passed, 0 failed in 1,390 s |
| receiver training seeds (train-rx) | fail on a limit of 120 line times that the script had kept. With the benches' limit of 176 (78466af): 32 of 33 seeds pass in 80.5 to 144.5 line times, and seed 22 does not fit the skew bench |
| out-of-context codec (ooc-codec) | fail, dec_slice.640 seed 2 at 139.16 MHz against 140, seven LUT levels against six |
| out-of-context memory (ooc-mem) | fail, clk_sram 169.26 MHz against 175 on the CRC event merge |

Clean CI runs from an empty home folder passed at aaa7006 (39 minutes 36 seconds) and at 763c97c (37 minutes 29 seconds), both while the release ran on the same machine.

### Met

- Timing on the device, release tree aa0f275 (runs/pnr-release-aa0f275.md):
  seed 1 reaches clk_codec 114.60 MHz against 93.61, clk_sram 146.16 against
  131.01, clk_rx_cl 66.56 and clk_rx_hud 63.89 against 46.80 and 42.00,
  clk_out_cl 64.17 and clk_out_hud 66.18 against 46.80 and 42.00, with no
  hold violation and every crossing bound. Seeds 2 and 4 meet every clock as
  well, and seed 3 misses clk_codec (known issue 12).
- Resources (seed 1): 70,903 LUT4 (84%), 32,021 flip-flops, 744 LUT RAM
  blocks, 135 DP16KD, 10 MULT18X18D, 4 PLLs, 4 CLKDIVF, 132 ports. The
  requirements estimate 50,900 LUTs and 146 block RAMs.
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
  without them (runs/pack-multiboot.md, every CI pack and every seed of the
  release). The guarded reboot request on cfg_program_n and the USERCODE
  read pass unit-ctrl (316 passed) and the scenario golden_reboot.
- Receiver training: lanes 0 and 1 of every link are centred on their own
  eyes by the record-line pattern, with guard probes on every record line;
  the fast training searches all 16 PLL phases and counts only picture lines,
  so links with lanes 2 and 3 spread across most of their budget align
  promptly and stay aligned (runs/rx-training-closure.md). Reversed bit order
  and a swap of lanes 0 and 1 are caught and readable in CL_STATUS and
  HUD_STATUS bits 16 to 18. unit-rx 367 passed in the release. rx_skew_budget,
  rx_skew_beyond, rx_lane_drift, rx_clock_loss_sweep and rx_judge_edge pass
  in the release list. On the CI rasters the first sweep takes about eight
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
  one line of a full-width raster in live and in hold with no overrun (release
  run; figures of its first run in runs/tb-telltale-row.md).
- Codec quality on the 40 rendered tuning frames: mean PSNR 47.82 dB, minimum
  44.31 dB; held-out set 48.45 / 46.80 dB; every slice line within its budget;
  every line decoded before its deadline, with 1,067 codec clocks of slack
  (runs/quality-tuned.md, c6f1f9b). The codec RTL is unchanged since.
- Frame store protocol: the Murphi model passes with 1,834,772 states and each
  of five broken-rule mutants fails (runs/murphi-frame_store.md).
- Encoder and decoder bit-exact with the model at widths 32, 480 and 640, no
  decoder pixel late on the directed worst-case lines (unit-codec, in every
  CI run).
- Four-state start-up: 26 control outputs known from 64 cycles after reset
  (xcheck in the release).
- Planted faults: a pin-constraint, a codec and an overlay fault are each
  caught in CI and in the release.
- Concurrent requests: the Interface chapter states the outcome, or that the
  order is free, for every meeting of requests found in the RTL (Concurrent
  requests).
- Primitive models: every choice of the sim/ecp5 models is compared with the
  vendor's documents and the toolchain's files (Primitive models chapter).
- Design review: every finding of the plan, the landed design and the
  closure has a row with its covering test in the Design review chapter.

Open (the known issues below give the reasons).

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. At the exact ends of the derived budget of lanes 2 and 3 (1.29 ns on
   cluster link A and 1.45 ns on the HUD, either way from their middle,
   Receiver chapter, Skew budget) the common eye is about one PLL phase step
   wide. The fast training then aligns (301.5 and 183.7 line times after
   rst_rx) but loses alignment again within 12 frames, and train_budget and
   train_hud fail in make unit-rx-budget (runs/rx-training-closure.md, and the
   release). The seeded draws of the scenarios keep lanes 2 and 3 within 0.8
   ns (cluster) and 1.25 ns (HUD), where clock_loss_blanking (1.11 ns) and
   record_bad (1.15 ns) pass.
2. Release runs that did not pass on aa0f275 (runs/release-1.0.md): the
   full-rate run (stopped by its three-hour limit under the load at 168.8 of
   186.7 ms); the netlist smoke test (its build failed on aa0f275 and was
   started again after fixes of its own files); full_raster_crc, still
   running at the time of writing and needing about 5.5 hours at the
   release's speed against its limit of five; ooc-codec and ooc-mem (issue 11); train_budget and
   train_hud (issue 1); and, passing only when run again alone or with a
   corrected limit, unit-mem, skew_budget, train-rx (seed 22 still fails,
   issue 6) and coverage (issue 25).
3. The receiver with the sweep was simulated at full size only in the
   full-raster scenarios. In full_raster of the release the cluster aligned 774.3
   us and the HUD 1,020.9 us after the start, and their lanes were centred
   31.9 and 31.7 ms after alignment, about two frames, as the Receiver chapter
   derives. The full_width bench was not run, and the worst-case training
   times of the Receiver chapter (Training time: 662 and 561 CI line times,
   12.6 and 17.0 ms at full size) are derived, not measured.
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
   as a pattern mismatch. The sticky pattern_fault bits are read in CL_STATUS
   and HUD_STATUS bits 16 to 18, but only the control unit test drives them;
   no top-level scenario reads them, so the bridge_top connections are not
   tested.
6. make train-rx fails seed 22 of its 33 seeds: the pins of its drawn skews
   span 2,995 ps, more than the skew bench can delay (one bit less the jitter,
   2,953 ps), so the bench cannot run it. The other 32 seeds pass (78466af).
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
10. Coverage is line coverage only. The codec unit bench and the memory unit
    tests (Icarus) add no counts, and rtl/codec/codec_params.vh is at 44.0%
    (runs/release-coverage.md).
11. make ooc-codec fails its own limits: seven and nine LUT levels outside the
    decoder's loops against six (aba0e49), and two of four decoder seeds at
    width 640 at 139.16 and 139.24 MHz against its 140 MHz. make ooc-mem fails
    on seed 1 with clk_sram at 169.26 MHz against 175 (a third above 131.01),
    on the send counter of the CRC event merge (u_sram.u_hud_fail, nine
    levels), and the DP16KD output register, which would take the RAM's 4.26
    ns clock-to-output off the write FIFO's internal path, is not used. On the
    device clk_sram meets 131.01 MHz on every seed of the release.
12. Seed 3 of the release place and route misses clk_codec at 90.56 MHz
    against 93.61: the write pointer of the cluster slice 1 write FIFO and the
    full flag of its encoder were placed apart, with 9.08 ns of routing on an
    11.04 ns path (runs/pnr-release-aa0f275.md). The committed seed and seeds
    2 and 4 meet it, so pnr-seeds passes, but nothing in the RTL keeps the two
    together.
13. The overlay's early line-buffer read merges a same-clock render write into
    the registered word. Its equivalence with the previous compositor was
    shown on three solver traces and the benches; the bounded proof was
    stopped at depth 14, and unit-ctrl never reaches the merge case. The
    decoder staging address check prints its error only in the memory unit
    bench.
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
16. A clean CI run from an empty home folder took 37 minutes 29 seconds at
    763c97c, with the release running on the same machine, above the aim of
    twenty, because the place and route and pack of the full design take about
    20 minutes of it and the receiver's unit benches grew with the sweep.
17. Unit LUT counts exceed the estimates: each encoder about 4,960 LUTs
    against 3,500 and each decoder about 2,830 against 2,500 (aba0e49), the
    receivers about 2,400 more with the sweep, and the design 70,903 against
    50,900 (runs/pnr-release-aa0f275.md). Nothing was padded or cut.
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
23. The limp-home frame of the later field update is not built.
24. The refinement of the Murphi model's atomic take by the pipelined frame
    store and the bound on sequence-number wrap are argued in the Memory
    chapter, not model-checked; the one-take-in-flight invariant is checked
    only in simulation.
25. The release checks have wall-clock limits set on a quiet machine. Run at
    make -j16 on 15 cores, unit-mem's codec-core benches (300 s) and the
    skew_budget bench (1,800 s) timed out, and make started the longest runs
    only once slots were free, so the release was stopped after 13 minutes and
    started again at -j16 in the same checkout to get the full-raster runs
    going. Some full-size runs then needed more than their limits (see issue
    2).
