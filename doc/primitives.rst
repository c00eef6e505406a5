Primitive models
================

The receivers, the transmitters and the SRAM interface instantiate ECP5 cells
whose behaviour the toolchain does not define. The Yosys ECP5 cell library
declares IDDR71B, ODDR71B, DELAYF, EHXPLLL, CLKDIVF, ECLKSYNCB, DCCA and
ODDRX1F as black boxes with ports and parameters only, so every simulation run
of the design depends on the behaviour that the models in sim/ecp5 give them.
Each model carries the port and parameter names of the cell library. This
chapter compares every behaviour that the design relies on with the vendor's
documents and with the toolchain's files, gives a verdict for each, and names
the training step that finds at run time what the documents leave open.

Sources
-------

Only the parts listed below were available for the comparison. The vendor's
PLL usage guide, the data sheet and the library reference guide could not be
consulted, so no figure in this chapter is taken from them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Source
     - Parts used
   * - ECP5 and ECP5-5G High-Speed I/O Interface (technical note)
     - BW_ALIGN, the bit and word alignment module of the 7:1 video receiver
   * - ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide
     - not available
   * - ECP5 and ECP5-5G Family Data Sheet
     - not available, so the DELAYF step, PLL phase step and IDDRX71B timing
       tables were not checked
   * - FPGA Libraries Reference Guide
     - not available
   * - the vendor's ECP5 simulation library, DELAYF model
     - step, count width, MOVE, DIRECTION, CFLAG and LOADN
   * - Yosys ECP5 cell library, /usr/local/share/yosys/ecp5/cells_bb.v
     - ports and parameters of the black boxes
   * - Yosys ECP5 cell library, /usr/local/share/yosys/ecp5/cells_ff.vh,
       cells_io.vh and common_sim.vh
     - behavioural models of the I/O registers and of BB
   * - Trellis database, /usr/local/share/trellis/database/ECP5/tiledata
     - IOLOGIC modes and DELAY.DEL_VALUE of the PIC tiles, CLKDIV_L0 and
       CLKDIV_L1 of ECLK_L, the phase fields of the PLL tiles
   * - Trellis ecppll 1.4 (--dynamic)
     - the port comments of the PLL wrapper that it writes
   * - nextpnr-ecp5 0.11.1
     - the packer's checks, seen in its messages and in the configuration it
       writes
   * - nextpnr bug report "nextpnr fails when a ECLKSYNC component is placed
       in a PLL feedback path"
     - the vendor tool's error message on the PLL feedback of an IDDR71
       receiver, as quoted there

Verdicts
--------

A behaviour agrees when a source states it as the model has it, disagrees when
a source states something else, and is left open when no available source
states it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 36 24

   * - Cell, behaviour
     - Model
     - Vendor and toolchain
     - Verdict
   * - IDDR71B, bit order
     - Q0 is the earliest bit of the word. rx_link takes Q0 as lane bit 6,
       the bit sent first in the project's mapping.
     - BW_ALIGN aims the clock lane at the word 1100011, which reads the same
       in either order, and states no order. The black box and nextpnr map
       Q0 to Q6 to the IOLOGIC outputs by name only.
     - left open
   * - ODDR71B, bit order
     - D0 leaves first, and lvds_tx drives lane bit 6 on D0.
     - no available source states it
     - left open
   * - IDDR71B, ALIGNWD step
     - one bit per rising ALIGNWD
     - BW_ALIGN: each ALIGNWD pulse rotates the word by two bits, and seven
       pulses pass through all seven words
     - disagrees
   * - IDDR71B, ALIGNWD direction and delay
     - the boundary moves one bit earlier at the SCLK edge that sees the rise,
       and the word taken at that edge already uses it
     - no available source states it
     - left open
   * - IDDR71B, sampling aperture
     - 100 ps setup and 100 ps hold, a random bit for an input change inside
       them
     - data sheet not available
     - left open (assumed figure)
   * - EHXPLLL, phase step
     - one eighth of the VCO period per PHASESTEP, later for PHASEDIR 0 and
       earlier for PHASEDIR 1, on the output that PHASESEL selects (0 CLKOS,
       1 CLKOS2, 2 CLKOS3, 3 CLKOP)
     - ecppll: 45 degrees per step, PHASEDIR 0 lags and 1 leads, PHASESEL is
       the output index less one, with CLKOP as index 0, and the feedback
       output is not to be stepped. BW_ALIGN searches 16 phases with eight
       sample points a bit, which is one eighth of the VCO when the VCO runs
       at twice the edge clock.
     - agrees
   * - EHXPLLL, step timing
     - the step acts at the rising edge of PHASESTEP
     - ecppll: PHASESTEP high for at least 5 ns, PHASESEL and PHASEDIR set
       5 ns before, the step acts at the falling edge
     - disagrees
   * - EHXPLLL, spacing of steps
     - none
     - no available source states it
     - left open
   * - EHXPLLL, PHASELOADREG
     - clears the selected output's offset at the rising edge
     - ecppll: high for at least 10 ns, acts at the falling edge
     - disagrees (tied low in the design)
   * - EHXPLLL, lock
     - LOCK after 64 steady reference periods, LOCK falls after three missing
       periods or a period change of more than 8%, ideal feedback
     - data sheet not available
     - left open
   * - EHXPLLL, feedback of an IDDR71 receiver
     - CLKFB is not used
     - The vendor tool requires the edge clock from CLKOS through ECLKSYNCB
       and the feedback from CLKOP through an ECLKSYNCB as well. nextpnr
       accepts CLKOP fed straight back, as rx_panel does.
     - disagrees
   * - DELAYF, step and range
     - 128 taps of 25 ps, 0 to 3.175 ns
     - vendor model: a 7-bit count of 25 ps steps, with no spread. Trellis:
       DEL_VALUE is 7 bits.
     - agrees on the count and the nominal step, the spread is left open
   * - DELAYF, MOVE
     - a rising MOVE moves one tap in the direction that DIRECTION has at
       that instant
     - vendor model: the tap changes at the falling edge of MOVE, in the
       direction latched at the previous falling edge, so the first move
       after a change of DIRECTION still goes the old way
     - disagrees
   * - DELAYF, spacing of moves
     - none
     - vendor model: none. No other available source states one.
     - left open
   * - DELAYF, CFLAG
     - the next move in the present DIRECTION would pass the end of the range,
       and a move in the other direction is always taken
     - vendor model: CFLAG is set when the count reaches an end in the latched
       direction, and it then blocks every move, in either direction, until
       LOADN
     - disagrees (CFLAG unconnected in the design)
   * - DELAYF, LOADN
     - low reloads DEL_VALUE and ignores MOVE
     - vendor model: the same, and the latched direction returns to increase
     - agrees
   * - CLKDIVF, ratio
     - DIV "3.5" and "2.0", also "4.0", and any other value is taken as "2.0"
     - Trellis: only 2.0 and 3.5. nextpnr stops with "Unsupported divider
       ratio '4.0'".
     - agrees for 3.5, the model accepts values the device has not
   * - CLKDIVF, 3.5 waveform and RST
     - counts both CLKI edges, CDIVX high for four half periods and low for
       three. RST holds CDIVX low, and the first CLKI edge after it sets
       CDIVX.
     - no available source states it
     - left open
   * - CLKDIVF, ALIGNWD
     - a rising ALIGNWD holds the count for one CLKI period
     - no available source states it
     - left open (tied low in the design)
   * - ECLKSYNCB, STOP
     - STOP is taken only while ECLKI is low, so no pulse is cut short
     - no available source states it
     - left open
   * - DCCA, CE
     - CE is taken while CLKI is low
     - no available source states it
     - left open (CE tied high in the design)
   * - ODDRX1F, order
     - D0 while SCLK is high, D1 while it is low, 2.94 ns from SCLK to the pad
     - no available source states the order. The delay is the SRAM budget's
       figure.
     - left open
   * - IFS1P3DX, OFS1P3BX, OFS1P3DX, FD1S3BX, BB
     - registers with asynchronous set or reset over the enable, pad delays of
       the SRAM budget, and FD1S3BX without an initial value
     - the Yosys models (TRELLIS_FF and TRELLIS_IO) have the same function and
       start every register at its set or reset value
     - agrees, with FD1S3BX unknown until its first PD or clock
   * - DP16KD, output register of port B
     - models only the write FIFOs' use: 1024 x 18, port A writes, port B
       reads with REGMODE_B OUTREG, the read word one clock in the latch and
       one in the output register; only the netlist simulation uses it,
       because the RTL keeps its array outside synthesis
     - the Yosys cell library has a black box only, and its block RAM rules
       infer no output register; ecppack accepts OUTREG in the routed
       configuration (runs/ooc-mem-outreg.md)
     - left open: no vendor model or data sheet timing was read

Some details of the models are there for the simulators rather than the
device. IDDR71B records the time of each input change on either edge of D
(``always @(posedge D or negedge D)``), because Verilator never ran the
earlier ``always @(D)``, and with that form the aperture model was inactive in
every Verilator build. make xcheck compiles every model of sim/ecp5 with
Icarus and runs the design for 200 us (passed in the release of aa0f275), but
its data lanes are idle, so there only the link B clock lane exercises the
IDDR71B model, and no receiver aligns.
DELAYF delays its input through a queue of 16 edges, because near the top of
the range the delay is longer than one bit and an intra-assignment delay then
loses edges in Verilator. EHXPLLL steps its outputs only when DPHASE_SOURCE is
"ENABLED", ignores the ENCLK inputs, which read low when left unconnected in
Verilator, and keeps its outputs running at the last frequency when LOCK
falls.

Effect on the design
--------------------

The disagreements, and the open points that the design meets, act on it as
follows.

- ALIGNWD. One and two bits are both prime to seven, so seven slips pass
  through all seven word boundaries in either step and either direction. Link
  A slips at most seven times before it steps the PLL phase, and link B slips
  until its clock lane reads 1100011, so only the number of slips before the
  pass can differ.
- PHASESTEP edge. rx_link holds PHASESTEP high for four clk_rx cycles (85 ns
  on the cluster, 95 ns on the HUD), so the step acts that much later than in
  the model, and the next check follows 32 cycles after the step. PHASEDIR is
  set before PHASESTEP rises and held, and only CLKOS is stepped, never the
  feedback output.
- PLL feedback. Without the edge clock buffer in the feedback path, the edge
  clock's insertion delay is not compensated. That is a fixed phase offset
  between the link clock pin and the sampling edge, which the phase search of
  link A and the HUD and the delay sweep of link B absorb like any board
  skew.
- MOVE edge. MOVE is high for two clk_rx cycles and low for two, so a tap
  moves at most two cycles later than in the model, and a check starts eight
  cycles after the last move.
- Direction latch. If the device latches DIRECTION as the vendor model does,
  the first move after a reload or a change of direction goes the other way.
  Followed through link B's moves (down from 64 to 0 taps after the reload,
  the sweep up, the move down to the pick), the errors of the first two moves
  cancel and every lane ends two taps (50 ps) above its pick, which the tap
  count in rx_link does not see.
- End of the range. Under the vendor model's rules link B's lanes come down to
  2 taps, not 0, and no lane reaches an end. Under the project model's rule
  they reach 0 taps, and a device that then blocked the move up, as the vendor
  model does at an end, would hold the lane at 0 through its sweep. The
  device's behaviour at the ends is left open.
- CLKDIVF ratio. The design uses only "3.5", which every source accepts.
  A model that stops on another value would match the toolchain.

The transmitter's ODDR71B cells and the SRAM clock's ODDRX1F need no such
argument for the design's own loopback, since the models of both ends agree,
but a device that orders the bits the other way would reverse every output
lane or give the SRAM a clock of the other polarity.

What training finds
-------------------

What the sources leave open is found at run time as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Open behaviour
     - How a wrong model shows on the device
     - Found by
   * - IDDR71B bit order
     - DE and HSYNC of lane 2 are bits 6 and 4 of the project's mapping. In
       the reversed order they arrive two bits apart the other way, so no slip
       puts both in place. The line check can then pass only on a picture
       that holds B4 high and G6 low over the whole active area and B4 low
       in blanking, as a flat colour can.
     - the word boundary search of link A and the HUD (Receiver chapter,
       Training, step 2). The link never aligns, STATUS bit 3 stays low and
       FAULT bit 7 stays set. On such a flat picture every verdict carries
       the record and crc causes instead.
   * - lane order on the board
     - lanes 2 and 3 out of place fail the line check. Lanes 0 and 1 carry
       only picture bits, so a swap of them passes it.
     - the line check for lanes 2 and 3. For lanes 0 and 1, the known
       pattern of the record line, checked on every lane (Receiver chapter),
       whose errors are reported in the status registers.
   * - ALIGNWD delay
     - a slip that acts later than the eight clk_rx cycles after which the
       check starts gives mixed words, which can fail the check at the right
       boundary
     - the word boundary search, after which the link does not align
   * - IDDR71B aperture, DELAYF step spread, PLL lock time
     - narrower eyes, or a longer wait for LOCK
     - the phase and delay searches, which centre each observed lane on the
       eye that the device shows, and the wait for LOCK. Only the skew budget
       and the training time depend on these figures.
   * - ODDR71B bit order
     - every output lane reversed, with a correct clock lane, because
       1100011 reads the same either way
     - nothing in the design. It must be checked at bring-up, with an
       output link looped into an input link, where the receiver's line
       check then fails to align.
   * - ODDRX1F order
     - the SRAM clock forwarded with the other polarity
     - nothing in the design. It must be checked at bring-up on the SRAM
       clock and address pins.

The DELAYF range covers one cluster bit (3.053 ns) only while a tap is at least
24.0 ps, and rx_link takes one bit as 122 taps, the nominal figure. The link B
clock lane sweep sees a rotation edge at every bit of delay, so two edges one
bit apart would measure the tap at training, but the receiver does not yet
measure it.

Checks run
----------

``make pins-rx`` places and routes the receiver pin test design (tb/rx/pins)
with a DELAYF DEL_VALUE of 64 and checks that its configuration holds
``IOLOGICA.DELAY.DEL_VALUE 1000000``, ``IOLOGICA.IDDRXN.MODE IDDR71``,
``CLKDIV_L0.DIV 3.5`` and ``DPHASE_SOURCE ENABLED``. The same design with
CLKDIVF DIV "4.0" must stop in packing with "Unsupported divider ratio
'4.0'", and ``ecppll -i 46.8 -o 163.8 --clkout1 163.8 --dynamic`` must choose
the receiver's own dividers (CLKI_DIV 2, CLKFB_DIV 7, CLKOP_DIV 4 and
CLKOS_DIV 4, VCO 655.2 MHz). With nextpnr-ecp5 0.11.1 for the LFE5U-85F,
CABGA381, speed grade 8, every case passes, and a copy with a DEL_VALUE of 32
fails on the first setting. The target is on the release list and ran after
the release run. Nothing in this chapter was checked on hardware.
