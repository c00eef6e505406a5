Release checks
==============

Six checks are run for a release in addition to CI: four simulations of the
whole design (mk/release.mk), the full-size load path bench of the limp-home
frame (mk/limp_bench.mk) and the per-unit growth check of release 1.1
(mk/units.mk). Each is a member of RELEASE_TARGETS, so ``make release`` runs
them with the place and route and the other full-size runs. Build products go
to build/release, build/limp_bench and build/units. None of them is part of
``make test``.

``make release`` runs ``make test`` and every member of RELEASE_TARGETS from
one tree: the whole scenario list (tb-full), telltale_row on the full-width
raster (tb-wide), the full-raster scenarios (tb-full-raster), the checks of
this chapter, out-full, netlist-ctrl, the receiver's budget benches,
training seeds and pin tests (pins-rx, on the list since after the release
run of a3e137d), the compositor equivalence proof (formal-compositor, also
added after it), the out-of-context runs of the codec and memory units
(ooc-mem on four seeds side by side), the planted-fault run (faults, added
for release 1.1, Verification chapter, Planted faults) and pnr-seeds. make
golden, make model and make quality are not on the list. The targets share no output folder, so a release is run as
``make -k -j14 release`` from a clean checkout, with the full-raster and
full-rate simulations at a raised priority (nice -10) so that each keeps one
core. The longest runs (tb-full-raster, netlist-sim, full-rates) are listed
first, but make starts a target only when a job slot is free, and at
``-j10`` it left tb-full-raster waiting behind shorter targets. With ``-k`` a
failing target does not stop the others, and make still ends with an error.

At the load of a whole release (20 to 25 on 15 cores for two hours) a
full-size model runs at about 13 to 15 us of simulated time a second
(runs/release-1.0.md, runs/release-1.0-aa0f275.md), and the wall-clock limits
of the long runs are set for that speed: 18,000 s for full-rates (186.7 ms),
25,200 s for each tb-full-raster scenario (full_raster_crc simulates 300 ms),
7,200 s for telltale_row in tb-wide (at the load of a release it reached
20.6 of its 22.0 ms in 3,600 s, and it took 2,060 s with a core of its own), 3,000 s for each run of out-full
(the HUD's phases run with 16 returns took 696 s with a core of its own and
over 1,500 s at the load of a release), 3,600 s for each receiver unit bench
and for each run of limp-bench, 3,600 s
for each check of a planted-fault row, 900 s for each Icarus bench of unit-mem
and 600 s for unit-ctrl, which took 117 s at a load of 18 and timed out at
its earlier 170 s in the first minutes of a release. netlist-ctrl has 14,400
s, because the Icarus run timed out at 7,200 s in a release with about 60% of
a core. The netlist build splits its C++ into 48 compile units and compiles
eight at a time (NETLIST_GROUPS, NETLIST_JOBS), because the flattened netlist
makes a few hundred megabytes of C++. One unit of it still takes more than an
hour at -O2, so the build takes close to three hours. limp-bench runs its
three simulations side by side and ooc-mem its four seeds, so each holds three
or four cores while it runs.
Each target fails when its pass rule is missed and also when it cannot run: a
missing tool, model or input file, a build error, a crash, a time-out and a
missing result line all fail. A failing test is never turned into a pass.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Target
     - Run
     - Pass rule
   * - xcheck
     - Icarus, four-state, bridge_top with CI_RASTER = 1, 200 us
     - every watched output is 0 or 1 from 64 oscillator cycles after
       reset_n rises to the end of the run
   * - netlist-sim
     - Yosys synth_ecp5 netlist of bridge_top with CI_RASTER = 1 in the
       top-level testbench, Verilator
     - the live pass-through scenario passes
   * - coverage
     - Verilator line coverage of the top-level scenarios and of the
       Verilator unit tests, merged
     - at least 90% of the coverable lines under rtl/ are hit, and every file
       under rtl/ has counts or is excluded with a reason
   * - full-rates
     - top-level testbench with CI_RASTER = 0 and a pin monitor, about 11
       frames
     - output clocks, line and frame timing, live latency and the testbench's
       own checks, as listed below
   * - limp-bench
     - Verilator, supervisor and mem_sram at full size, the HUD and cluster
       limp-home streams loaded over SPI at 4 MHz, and a HUD stream with one
       changed byte
     - both good runs print their PASS line and exit 0, and the bad run
       prints FAIL, exits 1 and reports the one changed word and the
       decoders' CRC error on its line
   * - unit-size
     - Yosys ``synth_ecp5 -nowidelut -noflatten`` at full size, of the tree
       and of the reference release (6a62f66 by default), summed per unit of
       the slicing table and per test function
     - every test function within its allowance, no block RAM added and the
       synthesized design within 75,276 LUT4s; with UNITS_LIMIT = 0.10 also no
       unit grown by more than a tenth of its reference figure
   * - mem-bt-full
     - Verilator, the bank controller, PHY, board test engine and SRAM model
       at full size (2M words), each bank good, bank A with A20 stuck at 1 and
       with a data short, each case on its own core. The build is two-state:
       the SRAM model's bus contention checks and the cases that need an
       unknown word (CE1# stuck off, the hold failure) run in the Icarus
       groups of unit-mem only, and this build refuses them
     - each good run passes in the derived number of SRAM clocks, and each
       fault run reports the predicted first failure

Four-state run
--------------

The testbench tb/release/xcheck_tb.v instantiates bridge_top #(.CI_RASTER(1))
with the ECP5 models of sim/ecp5, which include the memory unit's SRAM I/O cells
(BB, IFS1P3DX, OFS1P3BX, OFS1P3DX, ODDRX1F). Icarus compiles the RTL with
``-g2005``. The board is modelled as follows.

- The 25 MHz oscillator runs from time zero, and reset_n is held low for 2 us.
- The three link clock lanes carry the 1100011 pattern at 46.8 MHz (both
  cluster links) and 42.0 MHz (HUD), and every data lane is held low.
- Every SRAM data pin has a pull-up. No SRAM device is connected, so reads
  return all ones.
- At 150 us the SPI master reads four bytes from address 0 at 4 MHz.

The 26 watched outputs are every SRAM output of both banks (address, clock,
the chip enables, WE#, OE#, CEN#, ADV/LD#, BWa#, BWb#, ZZ, MODE and the parity
bits of bank A), the clock and data pins of the three LVDS output links,
fault_n, irq_n, cfg_program_n (with the board's pull-up) and spi_miso while
spi_cs_n is low. Checking starts 64 cycles of osc_25m
(2.56 us) after reset_n rises. From then on, every change of a watched output
and a sample at the start and at the end are checked for X and Z. The log lists
for each output the number of events, the number of unknown values and the last
time it was unknown, and it traces the first unknown value of an LVDS link back
to the overlay and video streams (the vid_* and ovl_* signals of the
specification's overlay stream). The domain resets are deliberately not waited
for, because an output must also be known while its domain is held in reset.

The run is short because the receivers never align on idle data lanes. It
therefore checks reset, PLL start-up, the output rasters in hold with black
video, the SRAM controllers at rest and one SPI read. It does not check the
outputs with video or SRAM traffic.

Netlist simulation
------------------

tb/release/netlist.tcl reads the RTL in the order of the flow (Top level
chapter), sets CI_RASTER to 1 and runs ``synth_ecp5 -nowidelut`` as the flow
does, with two additions: ``-nobram`` and ``-nodsp``. The Yosys installation
has only blackboxes for DP16KD and MULT18X18D, so inferred block RAMs and
multipliers are kept as LUT RAM, flip-flops and LUT logic to be simulated. The
placement attributes of the flow script are left out because they do not change
the logic. The top module is renamed bridge_top_netlist and written with
``write_verilog -noattr``.

The netlist is simulated in the top-level testbench (tb/top) unchanged. The
wrapper tb/release/netlist_top.v takes the place of bridge_top. It carries the
CI_RASTER parameter, refuses any value other than 1, and forwards the nets that
the harness reads for its report by their names in the netlist. The domain
reset forcing of the testbench is not compiled in, because the smoke scenario
uses no single domain reset. The verdict strobes and the dl_valid levels
(cl_verdict_valid, hud_verdict_valid, cl_dl_valid, hud_dl_valid) were merged
into other nets by synthesis, so the wrapper ties them low and the verdict and
state logs of the report stay empty. No check of the smoke scenario reads
them. The netlist keeps no receiver hierarchy either, so the testbench is built
with TB_NO_RX_STATUS, judges frames from alignment and reads no training
status. Synthesis leaves the open-drain cfg_program_n as a tristate cell
($_TBUF_), which netlist_io.v also models.

The fabric cells (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4) are simulated with
cells_sim.v of the Yosys installation, used where it lies, with NO_INCLUDES
defined so that its own I/O cell models are left out. Its TRELLIS_IO model
compares T with Z, which Verilator rejects as a tristate that reaches the
top-level ports. tb/release/netlist_io.v is therefore read ahead of the
library, with the duplicate-module warning turned off, to take its place. It
drives B from I when T is low and returns B on O. The netlist build of the
release run of a3e137d finished in 2 h 42 min and live_pass passed on it
(runs/release-1.0.md), and that of bcc8a1c in 2 h 16 min
(runs/release-1.0-bcc8a1c.md), which shows that the testbench elaborates
with one of the two definitions. Which of them Verilator keeps was not looked up.
synth_ecp5
maps the SRAM pad cells of the memory unit (BB, IFS1P3DX, OFS1P3BX, OFS1P3DX)
to TRELLIS_IO and TRELLIS_FF, so the netlist drives the SRAM address, control
and data pins without the pad delays of the sim/ecp5 models. The remaining
primitives (ODDRX1F, IDDR71B, ODDR71B, DELAYF, EHXPLLL, ECLKSYNCB, CLKDIVF,
DCCA) are the project's models from sim/ecp5, as in the RTL simulation.

Since 5b65bc7 the write FIFOs of the SRAM side instantiate DP16KD with
``REGMODE_B`` set to ``OUTREG`` in synthesis, and ``-nobram`` leaves an
instance in place, so the netlist holds those block RAMs. The cells_sim.v
DP16KD is a black box, and the netlist build reads the project's model
sim/ecp5/DP16KD.v ahead of it (Primitive models chapter). In a test of one
FIFO netlist the model read ahead of the library was the one used
(runs/ooc-mem-outreg.md). netlist-sim has not run on a tree with the
instance.

The smoke scenario is the testbench's live pass-through run
(tests/cases/scenarios/live_pass.txt), judged by the testbench's own result
line.

Coverage
--------

The top-level testbench is built with ``--coverage-line`` at the CI rasters.
Its C++ harness never writes coverage counts, so tb/release/coverage_hook.sv is
bound into tb_top and calls a DPI function every 50 us of simulated time that
writes the counts of the running model to its own file. Counts gathered in the
last 50 us of a run are lost. The harness creates a new model for each
scenario, so each scenario gets its own file. The scenarios are those of the
testbench's release list (TB_FULL_SCENARIOS in mk/tb.mk), and COVERAGE_SCENARIOS
can name fewer. For release 1.1 that list holds the limp-home
scenarios, and the control unit bench holds its loader tests, so the loader
(rtl/ctrl/limp_loader.v) is counted from both.

The unit tests that are built with Verilator are rebuilt with
``--coverage-line`` and run again: the control unit bench (tb_ctrl), both
receiver benches (tb_rx with +cluster and with +hud +loopback), and the output
unit bench for both panels with the runs in COVERAGE_OUT_RUNS. The codec unit
bench has its own C++ main without a coverage write, and the memory unit tests
run in Icarus, so neither adds counts. Their RTL is counted from the top-level
runs only.

The target fails unless the top-level runs leave at least as many counts files
as there are scenario lines in the listed files, one for each scenario, and
every unit run leaves its own file. A unit
bench that stops on a failed assertion writes no counts, so it fails the
target. ``make coverage-report`` merges and judges the counts already in place
without running anything.

verilator_coverage merges all files, and scripts/coverage_report.py reads the
merged counts as an lcov file. It lists every file under rtl/ with its
coverable lines, the lines hit and the percentage, and it fails when a file
has no counts without an exclusion, or when the total is below 90%. A test that
fails still adds its counts, because the rule is about the lines that the
testbench reaches. Five files are excluded: rtl/mem/mem_phy.v,
rtl/top/clock_reset.v, rtl/codec/codec_med.v and rtl/common/reset_copy.v
have no always block, only instances and continuous assignments, which
Verilator line coverage does not count, and rtl/top/release.vh holds one
define and no statement, so none has a coverable line. An excluded file that gains
counts fails the check, so an exclusion cannot outlive its reason. Lines in
included headers (crc.vh, vesa_map.vh, codec_params.vh) are counted under the
header. The ECP5 models of sim/ecp5 and the testbench files are not RTL of the
design and are not counted.

Full-length rates
-----------------

The top-level testbench is built with CI_RASTER = 0, the same flags as its own
full-size build (tb-full in mk/tb.mk) and the monitor tb/release/rate_monitor.sv
bound into tb_top. The monitor decodes DE, HSYNC and VSYNC at the pins of the
cluster link A and HUD outputs, and of the same two input links, with the word
boundary taken from the clock lane as in the panel receivers. It prints one
record per line, per VSYNC and per DE start. The scenario
tests/cases/release/full_rates.txt runs 11.2 cluster frame periods at nominal
clocks (0 ppm on every link and on the oscillator), with a CRC fault on input
frame 9 of both panels so that the live frames are followed by hold. The model
runs at about 25 to 35 us of simulated time per second of one core on a quiet
machine, so the run takes close to two hours, and at about 15 us under the
load of a whole release. tb/release/rates_check.py compares the records with
the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Cluster
     - HUD
   * - output pixel clock, within 100 ppm
     - 46.6837 MHz
     - 41.8367 MHz
   * - clocks per line, every line but the trimmed one
     - 1040
     - 1400
   * - DE lines per frame and DE clocks per line
     - 720, 960
     - 480, 1280
   * - lines per frame
     - 730 to 900
     - 490 to 600
   * - live frame period against its input frame
     - within one output line
     - within one output line
   * - live latency at the pins
     - at most 4.0 lines
     - at most 4.0 lines
   * - live frames, then hold
     - at least 2, then 1
     - at least 2, then 1

The output clocks are the generated frequencies of the clock plan (Top level
chapter), which lie 0.25% (cluster) and 0.39% (HUD) below the link clocks of
the specification's video formats. The raster lock makes up the difference by
trimming vertical blanking, so a live frame must last as long as its input
frame. The live latency is the time from the start of DE of input picture line
n to the start of DE of output picture line n, in input line periods, taken
over every picture line of a live frame. The mode of an output frame is the
sv_hold level at the VSYNC that follows its picture lines. The run also fails
unless the testbench's own result line for the scenario is a pass, which adds
its pixel checks and its own latency limit of 4.0 lines.

Load path at full size
----------------------

tb/limp holds the supervisor and mem_sram at full size (CI_RASTER = 0), wired
to each other as bridge_top and codec_core wire them, with the receiver,
output and codec-side ports idle. The control clock runs at 25 MHz, the SRAM
clock at 130.72 MHz and the codec clock at 93.37 MHz. The C++ main drives SPI
in mode 0 at 4 MHz SCK and models both SRAM banks as arrays of 2M words at
the phy ports of mem_sram. The arrays start with pseudo-random contents, so
every word of the target region must come over SPI. The stream, its CRC-32
and the word addresses come from the model library (limp_stream,
limp_word_address) for a generated test picture and limp index 0. Each run
makes these steps:

1. a start, then LH_STATUS polled until free, with loading, panel and target
   checked
2. the stream in 65,536-byte writes to the LH_DATA window, each followed by
   an LH_STATUS read that must show loading and no cause
3. LH_CRC and the commit, then LH_STATUS polled until loading is low, which
   must show the panel valid with index 0 and no cause
4. a fetch of every line of the panel through the bank controllers, the first
   one with the latch bit, with no bad line, no CRC retry and no CRC failure,
   and the latched bit set in LH_STATUS
5. the whole target region of both arrays compared with the stream, every word
   written exactly once, none outside the region, and the data driven
   exactly in the write data cycles

A changed byte gives a stream with a matching CRC-32, so its commit succeeds
and the fault must be found in the array and by the decoders' line CRC.

.. list-table:: make limp-bench on the working tree on top of 530ba32 (runs/limp-bench.md)
   :header-rows: 1

   * - Run
     - Stream bytes
     - SPI load
     - Simulated
     - Wall time
     - Result
   * - HUD
     - 616,320
     - 1,232.96 ms
     - 1,234.31 ms
     - 198 s
     - pass
   * - cluster
     - 1,388,160
     - 2,776.97 ms
     - 2,779.88 ms
     - 527 s
     - pass
   * - HUD, byte 308,261 changed
     - 616,320
     - 1,232.96 ms
     - 1,234.32 ms
     - 206 s
     - fails, as it must: one word wrong and one CRC failure at line 240
   * - HUD, index 1 stream to index 0 (by hand)
     - 616,320
     - 1,232.96 ms
     - 1,235.52 ms
     - 214 s
     - fails, as it must: all 480 lines

The whole target took 8 min 58 s with its build, on a machine shared with
other jobs. That run was made before the limp-home RTL was committed
(2394f10), while the committed-since-power-up bit was still kept in the
supervisor, and limp-bench has not run on a later tree. The SRAM pins,
mem_phy and the pin timing of the SRAM model are not in the bench. No slice
write or fetch competes with the loader, so the loader's lowest priority and
the overflow cause are not exercised, and the target is never latched, so
free comes at once. The bad inputs were run on the HUD only.

Unit growth
-----------

make unit-size synthesizes the RTL of the tree and that of bcc8a1c, taken from
the history with git archive, with ``synth_ecp5 -nowidelut -noflatten`` at full
size (flow/unit_size.tcl). scripts/unit_size.py sums each unit of the slicing
table over the hierarchy and fails when a unit grows by more than a tenth of
its release 1.0 figure in LUT4s (LUT4 cells plus two per CCU2C) or in DP16KD.
The SRAM unit is codec_core without its encoders and decoders. The synthesis
keeps the hierarchy, so its design total (63,072 LUT4 at bcc8a1c) is not the
flattened figure of place and route.

.. list-table:: Release 1.0 figures of make unit-size-ref at bcc8a1c (runs/unit-size-bcc8a1c.md)
   :header-rows: 1

   * - Unit
     - LUT4 total
     - Tenth
     - DP16KD
   * - LVDS receiver, framing, frame check
     - 8,197
     - 819
     - 0
   * - Line store and raster lock
     - 726
     - 72
     - 48
   * - Slice encoder with line rate control
     - 25,632
     - 2,563
     - 8
   * - Slice decoder
     - 15,794
     - 1,579
     - 14
   * - SRAM bank controller, arbiter, line CRC
     - 6,151
     - 615
     - 26
   * - Telltale compositor, shared icon store
     - 2,673
     - 267
     - 38
   * - Output timing, mode switch, LVDS transmitter
     - 1,382
     - 138
     - 0
   * - Fault supervisor, SPI registers, clock monitors
     - 2,477
     - 247
     - 1

The supervisor has the least room of any unit. A baseline table with the
supervisor cut by a sixth makes the check fail on the supervisor row. No run
of make unit-size on a release 1.1 tree is recorded in runs/.

Update and golden images
------------------------

This tree packs the update image of its release (Top level chapter,
Configuration and field update). The pack step of ``make test`` and every seed
of pnr-seeds check it with scripts/pack_check.py in update mode: USERCODE
from rtl/top/release.vh (0x43440102 for release 1.2) and above the golden
0x43440100, no boot address and the multi-boot flag of control register 0
clear, dual-spi, 38.8 MHz, compressed, and within the 2 MiB slot. In ``make
test`` the same configuration is packed three more times and must fail that
check: pack-check-plain (no settings) on USERCODE, SPI mode and configuration
clock, pack-check-golden (the golden settings, which must pass the golden
check) on USERCODE and boot address, and pack-check-previous (the update
settings of release 1.1) on USERCODE alone.

make golden extracts bcc8a1c with git archive, runs that tree's own ``make
pnr`` with its own seed and pack settings, checks the result in golden mode
and compares its SHA-256 with the image of the release run of bcc8a1c. The
digest holds only with that run's tools (Yosys 0.69, nextpnr-ecp5 0.11.1,
ecppack 1.4-12-ge821bcb), and the target needs the history, so it is not on
the release list.

.. list-table:: Image checks
   :header-rows: 1

   * - Run
     - Result
   * - update pack of the routed configuration of bcc8a1c (runs/pack-update.md)
     - pass, 1,576,351 bytes (75.2% of the slot), control register 0
       0x40000038 against 0x40100038 in the golden image
   * - the same configuration, plain and golden packs
     - the update check fails on each as it must, and the golden pack passes
       the golden check
   * - make golden (runs/pack-update.md)
     - pass in 31 minutes on two cores, the release image byte for byte
   * - pnr-seeds on a clean clone of 5b65bc7 (runs/pnr-5b65bc7.md)
     - the update check passes on every seed's bitstream, 1,589,500 bytes
       (75.8% of the slot)

Release 1.2 status
------------------

``make -k -j14 release`` ran on a clean clone of 431d609
(runs/release-1.2-431d609.md). Every check that ended passed except four:
ooc-mem missed 175 MHz on clk_sram on three of four seeds; mem-bt-full hung
in its own reference march (a 21-bit loop variable that never reached 2M),
fixed after that tree, and then passed its four full-bank cases in a side
run; every full-size top-level run failed on the latched-write check alone,
whose HUD buffer map was wrong at full size, fixed after that tree and not
run again at full size; and planted-fault rows 12 and 13 were not caught.
full_raster_crc, seed 2 of the place and route and coverage had not ended
when the record was written. Release 1.2 is therefore not released; the
README (Status, Release 1.2, and its known issues) gives the figures.

Release 1.1 status
------------------

The release tree of release 1.1 is 6a62f66. ``make -k -j14 release`` ran on
a clean clone of it (runs/release-1.1-6a62f66.md); an earlier release run of
fa6b8b8, with the same RTL, constraints and flow, is in
runs/release-1.1-fa6b8b8.md. The table gives each target's result in the
release run of 6a62f66.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Release run of 6a62f66
   * - test (lint, unit tests, faults-ci, CI scenarios, synthesis, pack)
     - pass; unit-ctrl 339, unit-mem 134, unit-rx 367 passed, CI scenarios
       8 of 8
   * - tb-full, tb-wide
     - pass, 47 of 47 scenarios, telltale_row
   * - tb-full-raster
     - full_raster pass. full_raster_clock pass. full_raster_crc pass (300 ms in 19,098 s, hold after the CRC fault and live again after five good frames). full_raster_limp did not
       end inside the run; alone on a fresh clean clone of 6a62f66 it
       passed, 220 ms in 15,026 s
   * - xcheck, netlist-sim, netlist-ctrl
     - pass: 26 outputs known 64 cycles after reset release, live_pass on
       the synthesized netlist with the DP16KD model, NETLIST PASS
   * - coverage
     - pass, 97.4% of 4,271 RTL lines against 90%
   * - full-rates
     - pass, 0 problems, live latency at the pins 2.82 and 2.37 lines
   * - limp-bench
     - pass, both panels loaded over SPI at 4 MHz and read back
   * - unit-size
     - pass, supervisor +6.8% and SRAM unit +4.3% in LUT4, no block RAM added
   * - ooc-mem, ooc-codec
     - pass, four of four seeds each, clk_sram 178.09 to 183.25 MHz against
       175
   * - pnr-seeds
     - pass, every clock and hold on all four seeds, 998 crossing cells,
       the update check on every bitstream
   * - faults
     - pass, the unchanged tree passes every check and all nine active rows
       are caught
   * - formal-compositor, out-full, train-rx, unit-rx-budget, pins-rx
     - pass
