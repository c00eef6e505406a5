Release checks
==============

Four simulation checks are run for a release in addition to CI. They are make
targets in mk/release.mk, each one a member of RELEASE_TARGETS, so ``make
release`` runs them with the place and route and the other full-size runs.
Build products go to build/release. None of them is part of ``make test``.

``make release`` runs ``make test`` and every member of RELEASE_TARGETS from
one tree: the whole scenario list (tb-full), telltale_row on the full-width
raster (tb-wide), the full-raster scenarios (tb-full-raster), the checks of
this chapter, out-full, netlist-ctrl, the receiver's budget benches,
training seeds and pin tests (pins-rx, on the list since after the release
run of a3e137d), the compositor equivalence proof (formal-compositor, also
added after it), the out-of-context runs of the codec and memory units and
pnr-seeds. The targets share no output folder, so a release is run as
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
3,600 s for each receiver unit bench, 900 s for each Icarus bench of unit-mem
and 600 s for unit-ctrl, which took 117 s at a load of 18 and timed out at
its earlier 170 s in the first minutes of a release. netlist-ctrl has 14,400
s, because the Icarus run timed out at 7,200 s in a release with about 60% of
a core. The netlist build splits its C++ into 48 compile units and compiles
eight at a time (NETLIST_GROUPS, NETLIST_JOBS), because the flattened netlist
makes a few hundred megabytes of C++. One unit of it still takes more than an
hour at -O2, so the build takes close to three hours.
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
can name fewer.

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
