Receiver
========

Each panel has one receiver (rx_panel). It recovers the link clock with its own
PLL, deserializes every lane with IDDR71B cells, trains the sampling point and
the word boundary, and passes the picture lines to the line store together with
one verdict per frame. The cluster receiver takes links A and B and delivers two
pixels per clock (pixel 0 of the beat from link A, even column). The HUD receiver
takes one link and delivers one pixel per clock. Each output link is driven by
one transmitter (lvds_tx).

The formats on the link, the frame record and the verdict are fixed in the
Cluster display bridge specification (Video formats, Frame record line and
Verdict). This chapter describes how the receiver meets them.

Clocking
--------

The link clock pin drives the PLL, which multiplies by 3.5 to the edge clock.
CLKOP runs at the edge clock rate and is the feedback, and CLKOS is the edge
clock, stepped in phase during training. CLKOS passes through ECLKSYNCB to the
IDDR71B cells of every lane and through CLKDIVF (DIV "3.5") to clk_rx.

.. list-table::
   :header-rows: 1

   * - Panel
     - Link clock
     - PLL
     - VCO
     - Edge clock
     - Phase step
   * - Cluster
     - 46.8 MHz, pin A4 (ULC_GPLL0T_IN)
     - upper left, EHXPLL_UL
     - 655.2 MHz
     - 163.8 MHz
     - 190.8 ps
   * - HUD
     - 42.0 MHz, pin G3 (PCLKT7_1)
     - lower left, EHXPLL_LL
     - 588.0 MHz
     - 147.0 MHz
     - 212.6 ps

Both PLLs use CLKI_DIV 2, CLKFB_DIV 7 and CLKOP_DIV = CLKOS_DIV = 4. A phase step
is one eighth of the VCO period. The HUD PLL is placed by a BEL attribute in
rx_panel, because the PCLK pin reaches the PLL through the clock network and
the placer would otherwise choose the upper-left PLL. The cluster PLL has the
same attribute for its own corner.

After the PLL locks, a small sequencer on CLKOP holds CLKDIVF in reset, stops
the edge clock with ECLKSYNCB, releases the divider and restarts the edge clock,
so the divider and every IDDR71B of the bank start on the same edge. rst_rx is
released by reset_sync on clk_rx once the divider runs.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Crossing
   * - ref_time_gray
     - clk_ctrl
     - clk_rx
     - sync_bit on every bit of the Gray count, then conversion to binary
   * - rst_async, PLL LOCK
     - none
     - CLKOP, clk_rx
     - reset_sync
   * - rst_async alone (rst_hold)
     - none
     - clk_rx
     - reset_sync, clears the picked offsets of lanes 0 and 1
   * - divider reset
     - CLKOP
     - clk_rx
     - reset_sync, as a reset input
   * - edge clock stop
     - CLKOP
     - ECLKSYNCB STOP
     - the cell's own synchronizer
   * - PHASESTEP, PHASEDIR
     - clk_rx
     - EHXPLLL
     - held for four clk_rx cycles, with 32 cycles between steps

Ports and parameters
--------------------

.. list-table:: rx_panel parameters
   :header-rows: 1

   * - Parameter
     - Cluster
     - HUD
     - Use
   * - DUAL
     - 1
     - 0
     - link B and two pixels per clock
   * - H_ACTIVE, H_TOTAL
     - 1920, 2080 (CI 128, 192)
     - 1280, 1400 (CI 64, 128)
     - horizontal raster in pixels
   * - V_ACTIVE, V_TOTAL
     - 720, 750 (CI 32, 60)
     - 480, 500 (CI 32, 56)
     - picture lines and vertical total
   * - FRAME_REF_CYCLES
     - 416,667 (CI 3,077)
     - 416,667 (CI 4,267)
     - nominal frame period in clk_ctrl cycles

FRAME_REF_CYCLES is the frame period at the nominal pixel rate (H_TOTAL x
V_TOTAL / pixel rate) in 25 MHz cycles, rounded. The CI figures follow from the
CI rasters at the real link clock rates.

.. list-table:: rx_panel ports
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - rst_async
     - 1
     - none
     - reset of the receiver domain, active high
   * - lvds_a_clk, lvds_a_data
     - 1, 4
     - pins
     - link A (cluster) or the HUD link, true pin of each pair
   * - lvds_b_clk, lvds_b_data
     - 1, 4
     - pins
     - link B, unused when DUAL is 0
   * - ref_time_gray
     - 24
     - clk_ctrl
     - Gray-coded count of clk_ctrl, synchronized bit by bit in clk_rx
   * - clk_rx
     - 1
     - none
     - recovered pixel clock, CLKDIVF output
   * - rst_rx
     - 1
     - clk_rx
     - domain reset, asserted while rst_async is high or the PLL is unlocked
   * - pll_lock
     - 1
     - none
     - PLL LOCK output
   * - pix_*, frame_start, verdict_*, aligned
     - as specified
     - clk_rx
     - the specification's receiver signals
   * - pattern_error, lanes_centred, pattern_fault
     - 1, 1, 3
     - clk_rx
     - training status (see Record-line sweep)

Training
--------

Training starts whenever rst_rx is released and whenever alignment is lost. It
needs ordinary video with the specification's sync timing and does not use the
training pattern, which only the record-line sweep reads. Four checks are used.

- The line check follows lane 2 (DE and HSYNC) and bit 6 of lane 3, which is
  always zero. A line passes when the HSYNC period is H_TOTAL/PPC beats, the
  HSYNC pulse is 32/PPC beats, DE forms at most one run of H_ACTIVE/PPC beats
  that never overlaps HSYNC, and lane 3 bit 6 stays low. A search step passes
  on one good line with picture. The final check of a link needs two good
  lines with picture in a row. A failing line ends a check at once, and a
  passing blanking line is not counted (see below).
- The clock check (link B only) passes when 16 words of the link B clock lane
  are all the same rotation of 1100011 (eye search), or when 32 words are all
  exactly 1100011 (word boundary).
- The data check (link B only) watches lanes 2 and 3 at once until link A has
  shown DE high for H_ACTIVE/(2 PPC) beats. Every lane 2 word must be a legal
  word (DE high with VSYNC and HSYNC low, or DE low with B5 to B2 zero), and
  lane 3 bit 6 must stay low. DE of link A marks the picture because lane 2 of
  link B is itself being moved. The check fails after 65,536 cycles without
  that much picture.

The link clock pins of link A and of the HUD feed their PLLs and cannot also
feed an IDDR71B (see Pin tests), so those links find their word boundary from
the control bits. Link B captures its clock lane as data.

.. list-table:: Training steps
   :header-rows: 1

   * - Step
     - Link A and HUD
     - Link B
   * - 1
     - Reload every DELAYF to 64 taps.
     - Reload every DELAYF to 64 taps, then move all five to 0 taps while link
       A trains. Wait until link A is aligned, so the edge clock phase no
       longer moves.
   * - 2
     - Word boundary: slip all four lanes together until the line check passes.
       After seven failed slips, move the PLL phase to the next of the 16
       phases of a bit (see below) and try again.
     - Clock lane eye: sweep the clock lane delay from 0 to 120 taps in steps of
       8 taps (200 ps) with the clock check (rotation), and pick a tap as
       described below. Lanes 0 and 1 move with the clock lane.
   * - 3
     - Upper eye edge: halve the interval between the starting phase, which
       passes, and the phase 16 steps above it, which fails, until a passing
       and a failing step are adjacent.
     - Word boundary: slip all five lanes together until the clock lane reads
       1100011.
   * - 4
     - Lower eye edge: the same between the starting phase and the last
       passing step less 16 steps. Then move to the middle of the two outer
       passing steps.
     - Lanes 2 and 3 together: sweep both delays from 0 to 120 taps in steps of
       8 taps with the data check, pick a tap for each lane, and move both
       down from the top of the sweep, each stopping at its own tap.
   * - 5
     - Line check on two lines.
     - Line check on lanes 2 and 3, two lines.

A PLL phase step is one eighth of the VCO period, which is one sixteenth of a
bit. Step 2 visits the 16 phases in bit-reversed order, 0, 8, 4, 12, 2, 10, 6,
14, 1, 9, 5, 13, 3, 11, 7 and 15 steps from the starting phase, and then starts
over. Each phase is reached from the one before by 8 steps up, 4 down, 6 up, 3
up or 1 up, which is the move between neighbours of that order taken modulo one
bit. A move that ends one bit away from the listed phase shifts the word
boundary by one bit, which the seven slips cover. The first two phases are
those of the previous revision, so lanes 2 and 3 whose common eye is wider than
half a bit train as before. Lanes 2 and 3 at opposite ends of their budget
(Skew budget) leave a common eye of about one phase step, which only a search of
every phase is sure to meet.

Lane 3 bit 6 can only fail on a line whose neighbouring colour bits change, so
a blanking line checks lane 2 alone. A check that passed in vertical blanking
(28 of 60 lines on the CI cluster raster) would pass over the eye of lane 2
only, and with lanes 2 and 3 far apart an edge search partly made in blanking
ended away from their common eye. Link A then failed four picture lines in a
row, dropped aligned with no fault on the link and trained again (the HUD in
clock_loss_blanking, the cluster in clock_loss_end). A line check therefore
counts a passing line only when DE was high on it. A check that starts in
vertical blanking waits for the first picture line, so a training can take up
to one vertical blanking longer per link, and a link never aligns on video
without picture.

Because 16 steps make one bit, the phase 16 steps away from a passing one samples the
neighbouring bit with the same word boundary and always fails, so each edge
search starts with a passing and a failing end and needs at most four checks.
The passing phases form one run, because every phase beyond an eye edge up to
one bit away either falls in the transition or samples the wrong bit.

A link B sweep gives one pass or fail per step. An eye edge is a failing step
next to a passing one. On the clock lane, a step that passes with another
rotation than the passing step before it is also an edge, placed at that step.
This happens when the transition is sharper than one delay step, because no
sample then lands in it. A data lane one whole bit off fails its check, so
only these edges mark the eye. Edges repeat every bit, so each one is also
counted 122 taps (one bit of 3.053 ns at the model's 25 ps a tap) earlier and
later. The lane takes the swept tap farthest from every edge, among the taps
within half a bit of a reference, and the tap nearest the reference on a tie.
The reference is 64 taps for the clock lane and the clock lane's tap for lanes
2 and 3, so a data lane is never placed a whole bit away from its clock lane.
A sweep that finds no edge leaves the lane at the reference.

The pick is built into link B only. It first shifts the edge mask out one unit
a clock into a list and marks the candidates that were swept and lie within
half a bit of the reference. It then feeds every pair of a marked candidate and
a listed edge into a five-stage pipeline, one pair a clock, which folds the
distance by one bit, keeps the nearest edge of each candidate and compares the
candidate with the best so far. A pick with E edges and N marked candidates
takes 76 + N(E-1) clk_rx cycles (76 with no edge), against 32 + 16E in the
previous revision. That is at most 28 cycles more, reached when all 16 swept
candidates are marked. A sweep step is recorded one cycle after its check ends.

Lanes 0 and 1 carry only picture bits and cannot be observed by this training,
so they leave it with the clock lane's tap on link B and the PLL phase on link A
and the HUD (64 taps). The record-line sweep below then centres them. Lane 3 is
observed only through bit 6, whose neighbours are picture bits (R6 of the
previous beat and B7). A picture in which those bits never change shows no lane
3 edge, and lane 3 then keeps the clock lane's tap. The link A clock lane feeds
the PLL and is not observed at all. Link A and HUD lanes 2 and 3 are observed
but share the PLL phase, and their own DELAYF cells stay at 64 taps.

A check starts 8 clk_rx cycles after a delay move or slip. A PLL phase step is
followed by 32 cycles before the next step or check. Moves without a check do
not wait, and a delay tap takes four cycles.

Once trained, the link keeps running the line check on every line. Four failed
lines in a row, or eight link B clock words other than 1100011 in a row, drop
aligned for that link and restart training.

Record-line sweep
-----------------

After a link is aligned, lanes 0 and 1 of that link are centred on their own
eyes with the training pattern of the record line (Cluster display bridge
specification, Frame record line). Each of them has its own DELAYF tap, moved by
rx_sweep in rx_link, and each link runs its sweep on its own record line, found
from its own DE and VSYNC (the DE run numbered VA after a VSYNC). The sweep is
not part of aligned, the framing or the verdict, so live video never waits for
it.

Lanes 2 and 3 are not swept. Lane 2 carries DE, VSYNC and HSYNC, which the
framer and rx_skew read on every beat, so a tap step on lane 2 inside the record
line would cut its DE run and fault the frame. Lane 3 carries the reserved bit,
which the line check watches on every line, on the same pin as its six colour
bits, so its tap cannot move without moving the reserved bit. Both keep the
taps of the fast training, and
their colour bits (B5 to B2 and B7, B6, G7, G6, R7, R6) are compared with the
pattern at those taps on every pattern beat.

The record line is used as follows. Moves start only after the working check,
so the record fields and pixels 5 to 7 are always sampled at the working taps.

.. list-table:: One record line of a swept link
   :header-rows: 1

   * - Beats
     - Lanes 0 and 1
   * - 0 to K0-1
     - at the working tap, record fields and zero pixels
   * - K0 to K0+3
     - working check, every lane at its working tap
   * - K0+5 to HA/PPC-1
     - first sweep: a ramp of one tap every two cycles with every beat compared.
       Centred: the guard probes
   * - horizontal blanking and the following blanking lines
     - return to the working tap, at most 127 taps (254 cycles)

The return takes at most 2.6 CI line times, against at least 18 blanking lines
before the next picture line. K0 is 4 on the cluster links and 8 on the HUD.
A record line whose lane 2 or lane 3 colour bits miss the pattern in the working
check carries no pattern (or is not the record line), and no lane moves on it.

A tap moves on one rising edge of MOVE, with MOVE high for one clk_rx cycle and
low for the next, so a tap takes two cycles. DIRECTION is set at least one cycle
before MOVE rises. Lanes 0 and 1 take MOVE and DIRECTION from registers that
follow the training until the link is aligned and the sweep after it, so the
hand-over makes no edge on MOVE. A tap change reaches the lane word in rx_link
three cycles later, and the sweep tags every compared beat with the tap of three
cycles before.

.. list-table:: Cycles of the record line for moves and probes
   :header-rows: 1

   * - Raster
     - Pattern beats
     - Ramp per record line
     - Guard probes per record line
   * - cluster, CI (HA 128)
     - 60 (beats 4 to 63)
     - about 26 taps
     - one side, alternating
   * - cluster, full (HA 1920)
     - 956
     - the whole range
     - both sides
   * - HUD, CI (HA 64)
     - 56 (beats 8 to 63)
     - about 25 taps
     - one side, alternating
   * - HUD, full (HA 1280)
     - 1,272
     - the whole range
     - both sides

First sweep
~~~~~~~~~~~

A beat passes for a lane when its seven bits equal the pattern. A run of
failures ends only with four passing beats in a row, because a lane sampled in
the wrong bit matches one beat in 128 by chance. Along a ramp, a change from
passing to failing or back marks an eye edge: moving down, a failure after
passes gives the lower edge and a pass after failures the upper one, and moving
up the other way round. The sampling window at an eye edge returns random bits
over about 12 taps, so lucky runs of passes occur there. An edge, once found, is
kept, a pass after failures marks an edge only on the first entry into the eye
in a sweep, and a failure marks an edge only more than one guard away from the
other edge. A pass at tap 0 moving down or at tap 127 moving up
takes the end of the range as the edge, because the eye extends beyond the
range there.

Each record line ramps down from the working tap until the lower edge or tap 0
is found, and then up until the upper edge or tap 127 is found. An end of the
range counts as reached only once a beat sampled there has been compared,
because a ramp can arrive at tap 0 or 127 in the last cycles of a record line,
before the three-cycle lag brings a beat of that tap. At full size the whole
sweep fits in the first record line. On the CI rasters a record line covers
about 26 taps, and the working tap then walks with the ramp. A lane that passed
is moved to the end of its ramp less the guard (10 taps), kept a guard inside
the taps that passed or inside an edge already found, so a clean lane stays
clean. When the downward ramp has ended, the lane is moved instead to a guard
below the highest tap that passed, so the upward ramp resumes there and does
not cross the passing taps again. Where the taps that passed span less than
two guards, the lane goes to their middle. A lane that has not passed anywhere
yet is failing already, and it moves to the end of its ramp. When both edges
are known the lane goes to their middle, which is its picked tap. A sweep whose
upward ramp fails at tap 127 without both edges starts again, so a lane with no
eye in range never reports centred.

lanes_centred rises once every swept lane of the panel sits on its picked tap.
Measured first-sweep times are under Training time.

Guard probes
~~~~~~~~~~~~

Once centred, each swept lane is probed at the working tap plus and minus the
guard of 10 taps (250 ps), holding eight beats at each. A failing probe moves
the working tap one tap away from it at the end of the line, while the working
tap itself is still clean by the guard. Both probes failing leave it in place.
The two probes, their moves and the three-cycle lag take about 80 cycles. At
full size they fit, so every record line probes both sides and the lane can
follow a drift of one tap a frame (25 ps at 60 Hz, 1.5 ns/s). The CI rasters
leave only 51 to 55 cycles after the working check, so there a record line
probes one side only, alternating, and each side is probed every second
frame. The drift followed on the CI rasters is then at most one tap in two
frames on either side (12.5 ps a frame).

A lane whose working check fails on two record lines in a row has lost its eye,
and it starts a new first sweep from its working tap. lanes_centred is low
until that sweep ends.

Pattern check and status
~~~~~~~~~~~~~~~~~~~~~~~~

The working check of lanes 0 and 1 and the comparison of the lane 2 and 3
colour bits over the whole pattern give the mismatch report of a record line.
Two wiring errors that the fast training cannot see are also looked for on
every pattern beat. The clock pattern 1100011 reads the same in both bit
orders, so a reversed bit order on lane 0 or 1 is seen when the lane word
equals the reversed pattern word. A swap of lanes 0 and 1 is seen when lane 0
carries the lane 1 word of the pattern and lane 1 the lane 0 word. A beat whose
expected word reads the same reversed (or equal on both lanes) says nothing,
and four telling beats in a row are needed to report either error.

.. list-table:: Pattern status of rx_panel (clk_rx)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - pattern_error
     - 1
     - pulse about 23 clk_rx cycles after the link A record line ends when, on
       that record line, a lane at its working tap missed the pattern on either
       link, or a reversed bit order or a lane swap was seen
   * - lanes_centred
     - 1
     - level, lanes 0 and 1 of every link on their picked taps. Low during
       training and during a new first sweep
   * - pattern_fault
     - 3
     - sticky until rst_rx. Bit 0 a mismatch at a working tap (also set during a
       first sweep of a lane that starts off its eye), bit 1 a reversed bit
       order, bit 2 a lane 0 and 1 swap. Read in CL_STATUS and HUD_STATUS
       bits 16 to 18 (Interface chapter)

Link B is at most seven words from link A, so its report is always in by the
time the panel reports. A record line that one link does not recognize (a
missing DE line, a VSYNC inside the picture) is skipped by that link.

Training time
-------------

The times below run from the release of rst_rx to aligned. On the CI cluster
raster a line time is 96 clk_rx cycles (2.051 us) and on the full raster 1,040
cycles (22.22 us). The per-step figures are from the unit bench with the seed 11
skews (tb/rx) and a state monitor added in a scratch copy, the per-seed figures
from the top-level testbench. Both were measured before the pick was pipelined
and before the aperture model of IDDR71B was active. The pipelined pick adds
at most 84 cycles (0.9 line time) over the three picks of a link B training. With
both changes the seed 11 bench trained in 84.5 and 77.4 line times instead of
83.5 and 76.4, and the make train-rx figures are given under Verification.
Those figures were all taken with lanes 2 and 3 close enough to train at one of
the first two phases of the phase search, and they are unchanged by its later
phases.

The worst case of link A and the HUD is a common eye found only at the last of
the 16 phases. A line check ends at the second HSYNC rise after it starts or
after two line times without a rise, so it takes at most four line times. The
search then costs 16 x 7 = 112 failing checks, at most 448 line times, 96
phase steps of 42 cycles (4,032 cycles) and 112 slips of 12 cycles. The edge
search adds eight checks (at most 32 line times) and 32 phase steps, and the
final check up to four line times. A passing check can also wait for one
vertical blanking (28 CI cluster, 24 CI HUD, 30 full cluster and 20 full HUD
lines). Link B is taken at about 80 CI line times,
its measured 50 with up to 28 spent waiting for the next picture line after
vertical blanking, and at 45 line times at full size in the same way.

.. list-table:: Worst case from the release of rst_rx to aligned, derived
   :header-rows: 1

   * - Raster
     - Link A or HUD, line times
     - Link B, line times
     - Total
   * - cluster, CI (96 cycles a line)
     - 582
     - 80
     - 662 line times, 1.36 ms
   * - HUD, CI (128 cycles a line)
     - 561
     - none
     - 561 line times, 1.71 ms
   * - cluster, full (1,040 cycles a line)
     - 521
     - 45
     - 566 line times, 12.6 ms
   * - HUD, full (1,400 cycles a line)
     - 509
     - none
     - 509 line times, 17.0 ms

At full size every link therefore reaches aligned within one frame of the
release of rst_rx wherever lanes 2 and 3 lie inside their budget. The bounds
take every check at its longest. A failing check usually ends within one line,
because a wrong word boundary or phase makes the line check see an HSYNC pulse
of the wrong width or period. The worst case was not measured. With lanes 2
and 3 at the exact ends of their budget the unit benches train_budget and
train_hud aligned 301.5 and 183.7 CI line times after the release of rst_rx
and kept the alignment (Skew budget, runs/rx-training-closure.md).

.. list-table:: Training time by step, seed 11 skews, unit bench, us (line times)
   :header-rows: 1

   * - Step
     - Before, CI raster
     - After, CI raster
     - After, full raster
   * - link A word boundary
     - 10.9 (5.3)
     - 6.8 (3.3)
     - 40.1 (1.8)
   * - link A eye edges
     - 104.7 (51.0)
     - 49.1 (23.9)
     - 199.9 (9.0)
   * - link A centre and two-line check
     - 14.2 (6.9)
     - 12.3 (6.0)
     - 66.6 (3.0)
   * - link B delays to 0 taps
     - 41.2 (20.1)
     - 0, while link A trains
     - 0, while link A trains
   * - link B clock lane sweep, pick and move
     - 130.9 (63.8)
     - 31.2 (15.2)
     - 31.2 (1.4)
   * - link B word boundary
     - 11.0 (5.4)
     - 5.1 (2.5)
     - 3.0 (0.1)
   * - link B lanes 2 and 3 sweeps, picks and moves
     - 265.5 (129.4)
     - 59.1 (28.8)
     - 206.2 (9.3)
   * - link B two-line check
     - 6.9 (3.3)
     - 5.0 (2.4)
     - 48.4 (2.2)
   * - rx_skew lock
     - 27.3 (13.3)
     - 2.2 (1.1)
     - 22.4 (1.0)
   * - total
     - 612.8 (298.7)
     - 171.2 (83.5)
     - 618.1 (27.8)

The before column is the receiver of the previous revision, which stepped the
PLL phase one step at a time with two-line checks, swept the link B lanes one
after the other in 100 ps (clock) and 200 ps (data) steps with 64-word and
whole-line checks, waited 32 cycles after every move, scanned every
failing step for every candidate tap, and measured the link skew on DE rises.
In the CI run after the change the lanes 2 and 3 sweep met vertical blanking
and waited about 18 us for the next picture line. The full-raster run is the
full_size instance of the bench (+full_size). The previous revision was not
simulated at full size. Its earlier estimate from the line times was about
4 ms.

On the CI raster link A spends most of its time in phase steps (37 steps of
42 cycles in the run above) and in one-line checks. At full size the one-line
checks dominate link A, and the data check dominates link B, since it waits
for H_ACTIVE/(2 PPC) beats of picture on link A at each of its 16 steps. When
the lane 2 and 3 sweep meets vertical blanking it waits for the next picture
line, which is up to 28 line times on the CI raster and 30 at full size. The
HUD trained in 26.4 to 27.7 of its CI line times (80.4 to 84.4 us) in the HUD
bench, against 68 line times (208 us) before.

The per-seed figures come from the top-level testbench built from this tree
(make tb-build with its own TB_DIR) and run on a scenario of 8 frames (after)
or 12 frames (before, the previous revision of rtl/rx) that holds only the seed
line, so each seed draws the lane skews of its scenarios. rst_rx of the
cluster is released 23.0 us into the run, and the times count from there to
the first rise of aligned probed by the testbench. Seeds 121 and 131 belong to
the full-raster scenarios and were run on the CI raster. The first verdict
after alignment always carries the timing cause, so 5 of 6 is the best
possible.

.. list-table:: Cluster training time per seed, top-level testbench, CI raster, line times (us)
   :header-rows: 1

   * - Seed
     - Scenarios
     - Before
     - Good verdicts before
     - After
     - Good verdicts after
   * - 11
     - live_pass
     - 299 (612.7)
     - 5 of 6
     - 83 (171.1)
     - 5 of 6
   * - 12
     - crc_hold_return, crc_hold_return_late
     - 299 (612.7)
     - 5 of 6
     - 89 (183.5)
     - 5 of 6
   * - 13
     - clock_loss_mid, clock_loss_mid_late
     - not aligned in 1454 us
     - none
     - 86 (177.3)
     - 5 of 6
   * - 21
     - clock_loss_start
     - 299 (612.7)
     - 5 of 6
     - 88 (181.4)
     - 5 of 6
   * - 22
     - clock_loss_end
     - 299 (612.7)
     - 5 of 6
     - 87 (179.4)
     - 5 of 6
   * - 23
     - clock_loss_blanking
     - 299 (612.7)
     - 5 of 6
     - 84 (173.2)
     - 5 of 6
   * - 31
     - counters_repeat
     - 239 (489.6)
     - 6 of 7
     - 84 (173.2)
     - 5 of 6
   * - 41
     - record_bad
     - 299 (612.7)
     - 5 of 6
     - 83 (171.2)
     - 5 of 6
   * - 42
     - counter_stuck
     - 299 (612.7)
     - 5 of 6
     - 83 (171.1)
     - 5 of 6
   * - 43
     - short_line
     - 299 (612.7)
     - 5 of 6
     - 94 (193.7)
     - 5 of 6
   * - 44
     - dropped_lines
     - 299 (612.7)
     - 5 of 6
     - 86 (177.3)
     - 5 of 6
   * - 51
     - video_stop
     - 299 (612.7)
     - 5 of 6
     - 84 (173.2)
     - 5 of 6
   * - 61
     - sram_corrupt
     - 299 (612.7)
     - 5 of 6
     - 89 (183.5)
     - 5 of 6
   * - 71
     - codec_reset_mid_frame
     - 239 (489.6)
     - 6 of 7
     - 84 (173.2)
     - 5 of 6
   * - 72
     - sram_reset_mid_frame
     - 299 (612.7)
     - 5 of 6
     - 82 (169.1)
     - 5 of 6
   * - 81
     - telltale_random
     - 299 (612.7)
     - 0 of 6
     - 84 (173.2)
     - 5 of 6
   * - 91
     - tolerance_fast_source
     - 299 (612.7)
     - 5 of 6
     - 84 (173.2)
     - 5 of 6
   * - 92
     - tolerance_slow_source
     - 299 (612.7)
     - 5 of 6
     - 84 (173.2)
     - 5 of 6
   * - 101
     - steady_commit
     - 299 (612.7)
     - 5 of 6
     - 84 (173.2)
     - 5 of 6
   * - 111
     - reset_ctrl
     - 299 (612.7)
     - 5 of 6
     - 84 (173.2)
     - 5 of 6
   * - 112
     - reset_out_cl
     - 299 (612.7)
     - 0 of 6
     - 83 (171.2)
     - 5 of 6
   * - 113
     - reset_out_hud
     - 299 (612.7)
     - 5 of 6
     - 90 (185.5)
     - 5 of 6
   * - 114
     - reset_rx_cl
     - 299 (612.7)
     - 5 of 6
     - 84 (173.2)
     - 5 of 6
   * - 115
     - reset_rx_hud
     - 299 (612.7)
     - 0 of 6
     - 84 (173.2)
     - 5 of 6
   * - 121
     - full_raster
     - 479 (981.9)
     - 2 of 3
     - 89 (183.5)
     - 5 of 6
   * - 131
     - full_raster_clock, full_raster_crc
     - not aligned in 1454 us
     - none
     - 84 (173.2)
     - 5 of 6

Before, seeds 13 and 131 never aligned in the run, and every verdict of seeds
81, 112 and 115 had the record and crc causes (see Skew budget). After, every
seed aligned within 82 to 94 line times and gave good verdicts from the second
frame on.

First sweep time
~~~~~~~~~~~~~~~~

Lanes 0 and 1 are centred by the first sweep after the link-up, and frames
before that are sampled at the fast-training taps. A lane within 1,055 ps
(cluster link A), 1,046 ps (link B) or 1,208 ps (HUD) of its fast-training
point is clean there and its frames are good. These offsets allow for the
aperture, the jitter of both edges and the placement error of the fast
training, and they are derived in the Verification chapter (Judged frames). A lane further out
fails the CRC until it is centred, so at such skews the first good frame, and
with it the return to live, comes after the first sweep. The sweep needs the
record line of a frame whose VSYNC the link saw after alignment, so it starts
at the record line of the first or second frame after the link-up.

.. list-table:: Time from aligned to lanes_centred
   :header-rows: 1

   * - Bench, raster
     - Line times (frames)
     - Run
   * - cluster, CI
     - 482.1 (8.0), against 662.1 (11.0) before the resumed upward ramp
     - cluster bench, after link-up
   * - hud_budget +half_budget, HUD CI, lanes 0 and 1 1.23 ns either way
     - 442.5 (7.9)
     - hud_budget bench with +half_budget
   * - skew_budget, CI, lanes 0 and 1 at the budget
     - 672.2 (11.2), before the resumed upward ramp
     - skew_budget bench
   * - full_width (full cluster line, CI frame), seed 11 skews
     - 90.1 (1.5)
     - full_width bench, after the release (runs/release-1.0.md)
   * - full_size (full cluster raster), seed 11 skews
     - 1,435.1 (1.9)
     - full_size bench, after the release (runs/release-1.0.md)
   * - after a loss of lock, picked offsets kept
     - centred before aligned, 0.4 line times before it in skew_budget
     - skew_budget bench

The rate of the first sweep on the CI rasters is set by the tap move of one tap
every two clk_rx cycles, an assumed figure (see Simulation models), by the 51
to 55 cycles of a record line after the working check, by the three-cycle lag
and by the guard that the working tap keeps behind the end of each ramp. A
record line then ramps about 26 taps (cluster) or 24 taps (HUD), and the
working tap advances about 14 or 12 taps a record line. A sweep of an eye that
covers the whole range ramps 64 taps down and then from a guard below tap 64 up
to tap 127, which takes at most 12 record lines on the HUD CI raster and fewer
on the cluster. With up to two frames before the first usable record line, the
HUD case with lanes 0 and 1 at half their budget must be centred within 14
frames of aligned. Neither a faster ramp nor a working tap left at the end of
the ramp is used. The first needs a shorter move period than the assumed one,
and the second would sample the picture lines at a tap that passed on two
beats only, which can lie inside the sampling window of an eye edge.

A full cluster line covers the whole range in one record line (about 380
cycles for a ramp from 64 taps down to 0 and up to 127, of the 956 pattern
beats), so the resumed upward ramp does not act there, and the full_width
bench centred its lanes 90.1 line times after aligned, in the first usable
record line. At full size the fast training takes
35.8 line times (full_size bench, seed 11 skews, up to aligned), and the first
usable record line is the one of the frame after the next VSYNC, 748 to 1,494
line times (16.6 to 33.2 ms) after alignment, depending on where in the frame
the link aligns. Training to centred therefore takes one to two frames at full
size, against about eight on the CI rasters. The full_size bench, run to
lanes_centred on the release RTL after the release, aligned 35.8 line times
(795.9 us) after rst_rx and centred its lanes 1,435.1 line times (1.9 frames)
later, 32.7 ms after rst_rx, in 9,574 s of simulation (runs/release-1.0.md). The cluster and hud_budget figures above are
from runs/rx-sweep-restart.md, the skew_budget figures from runs/rx-sweep.md.

Link B alignment
----------------

Links A and B are both deserialized on the link A edge clock, so link B needs
no clock crossing. Its sampling points come from its own delays, trained after
link A has settled the edge clock phase, and the whole words of skew between
the links are taken up by a delay line of eight words per link (rx_skew).
After both links are trained, rx_skew measures the distance between the HSYNC
rises of the two links and delays the earlier link by that many words. HSYNC
comes on every line, blanking lines too, so the measurement never waits for
vertical blanking. It then checks that the delayed HSYNC rises coincide, and
four mismatched rises drop the lock and measure again. aligned is high when
link A, link B and the skew lock are all up.

Skew budget
-----------

The budget follows from the delay range, the tap size, the IDDR71B aperture, the
jitter and the centring error. The figures marked assumed come from the
simulation models and are to be confirmed against the device data.

.. list-table:: Inputs of the budget
   :header-rows: 1

   * - Figure
     - Cluster
     - HUD
   * - bit period UI
     - 3.053 ns
     - 3.401 ns
   * - DELAYF tap and range (assumed)
     - 25 ps, taps 0 to 127, -1,600 to +1,575 ps from the 64-tap reference
     - as cluster
   * - IDDR71B aperture A (assumed)
     - 200 ps (100 ps setup, 100 ps hold)
     - as cluster
   * - jitter J on every edge, peak (assumed)
     - 45 ps
     - 45 ps
   * - usable half eye h = UI/2 - A/2 - J
     - 1,381 ps
     - 1,555 ps
   * - guard G
     - 10 taps, 250 ps
     - as cluster
   * - centring error E of a sweep pick (one tap)
     - 25 ps
     - 25 ps
   * - PLL phase error Ep of the lanes 2 and 3 centre (half a phase step)
     - 95 ps
     - 106 ps

A swept lane is within budget when its pick keeps at least G + E to each edge
of its eye, so that both guard probes pass and the working tap is clean by the
guard. Let c be the offset of the lane's eye centre from the reference tap. When
c is larger than 1,575 ps - h, the top of the range cuts the eye, the sweep sees
the eye from c - h up to +1,575 ps, and the pick lies in the middle of that
part. Its margin to the lower edge is then (1,575 ps + h - c) / 2, and the
condition becomes::

   c <= 1,575 ps + h - 2 (G + E)

and in the same way c >= -(1,600 ps + h - 2 (G + E)) at the bottom of the range.
A lane whose eye lies inside the range by more than h is simply centred. A
lane that is further out than the budget keeps failing its guard probe, and one
with no eye in range never reports centred and fails every CRC.

On link A and the HUD the reference is the PLL phase, centred on lanes 2 and 3
to within Ep, so the skew d of lane 0 or 1 against the middle of lanes 2 and 3
may be Ep less than c. On link B the reference is the clock lane's tap, which is
picked within half a bit of 64 taps (taps 3 to 125) and lies up to 4 taps (half
its 8-tap sweep step) from the clock lane's eye centre. The room from the clock
lane's eye centre to the nearer end of the range can then fall to -50 ps, which
takes the place of the 1,575 ps above.

.. list-table:: Skew budget
   :header-rows: 1

   * - Skew
     - Cluster link A
     - Cluster link B
     - HUD
   * - lane 0 or 1 against the middle of lanes 2 and 3
     - 2.3 ns either way (1,575 + 1,381 - 550 - 95 = 2,311 ps)
     - set against the clock lane
     - 2.45 ns either way (1,575 + 1,555 - 550 - 106 = 2,474 ps)
   * - lane 0 or 1 against the link's own clock lane
     - no limit (the clock lane only drives the PLL)
     - 0.78 ns either way (-50 + 1,381 - 550 = 781 ps), up to 2.3 ns toward
       the farther end of the range
     - no limit
   * - lane 2 or 3 against the middle of lanes 2 and 3 (not swept)
     - 1.29 ns either way (UI/2 - A/2 - J - Ep)
     - own taps, within the delay range
     - 1.45 ns either way
   * - link B clock lane against link A
     - less than 7 words (149 ns) either way
     -
     -
   * - link clock frequency
     - 100 ppm either way, drifting
     - as link A
     - 100 ppm either way, drifting

The lower side of the range is one tap longer, so the figures below the
reference are 25 ps larger and the table gives the smaller one. The 0.8 ns
that the previous revision stated for lanes 0 and 1 was the skew that one
simulation had met, with the aperture model of IDDR71B inactive, because
Verilator never ran its always @(D). Lanes 0 and 1 of link A and the HUD were
not trained at all then.

Lanes 2 and 3 of link A and the HUD share the PLL phase. With each of them d
from their middle, their common eye is 2 (h - d) wide, and at d = h - Ep
(1,286 ps on the cluster, 1,449 ps on the HUD) it shrinks to one phase step,
and only the phase step nearest its middle still samples both lanes. The phase
search of the training visits every step of a bit and therefore meets it. A
search of two phases half a bit apart was sure to meet the common eye only while
it was wider than half a bit, for d up to 0.62 ns on the cluster and 0.71 ns on
the HUD.

The unit benches meet the table at its corners for lanes 0 and 1. skew_budget
puts link A lane 0 2.3 ns late and lane 1 2.3 ns early against the middle of
lanes 2 and 3 and link B lanes 0 and 1 0.83 ns either way from their clock
lane (clock tap 88, where the link B figure is larger than its worst case),
hud_budget puts the HUD lanes 0 and 1 2.45 ns either way, and skew_early keeps
link B lanes 0.8 ns either way from a clock lane on tap 8, where the figure
toward the bottom of the range is 0.93 ns (see Verification). The worst case
of link B, a clock tap at the very end of its window, was not simulated.

train_budget and train_hud put lanes 2 and 3 1.29 ns (cluster link A) and
1.45 ns (HUD) either way from their middle, where the common eye is about one
PLL phase step wide. The fast training aligns there, 301.5 and 183.7 CI line
times after the release of rst_rx, and in the 14 frames that follow it gives
at least 12 good verdicts and never loses its alignment
(runs/rx-training-closure.md). Each
bench places the phase grid of the PLL in one position against the common
eye, so the other positions within half a phase step were not simulated. The
scenario rx_skew_budget puts lanes 2 and 3 of link A and the HUD at half
their budget only.

The seeded draw of the top-level testbench keeps the middle of lanes 2 and 3
of link A and the HUD within a quarter bit of the clock lane, and lanes 0 to 3
within 0.8 ns (cluster) and 1.25 ns (HUD) of that middle, the reach that the
fast training alone meets. Link B lanes are drawn within their budgets of their
own clock lane, which is a further 0.3 bit late. The budget corners are set
only by the receiver scenarios.

Framing
-------

The framer runs on the aligned link A words, with DE, HSYNC and VSYNC from
link A. A horizontal count restarts on every DE rise and otherwise wraps at
H_TOTAL/PPC beats, so blanking lines are counted as well. A frame starts at the
first DE rise after VSYNC has been seen, and the line count starts from 0 there.
Every beat from the frame start to the end of the following vertical blanking is
checked against the nominal raster:

- DE is high exactly for beats 0 to H_ACTIVE/PPC-1 of lines 0 to V_ACTIVE,
- HSYNC is high exactly for the specification's sync columns of every line,
- VSYNC is high exactly on lines V_ACTIVE+3 to V_ACTIVE+5,
- a DE rise falls on beat 0 of a line.

A failure on lines 0 to V_ACTIVE up to the verdict beat sets the timing cause
of the current frame. A failure later in line V_ACTIVE or after it, a vertical
total other than V_TOTAL, and a frame start outside the period window are
charged to the frame that starts next. The period window is 0.996 to 1.004
times FRAME_REF_CYCLES (integer division) on the synchronized reference count.
The first frame after alignment always carries the timing cause.

Beats 0 to H_ACTIVE/PPC-1 of lines 0 to V_ACTIVE-1 with DE high are forwarded
on pix_* with pix_line, pix_x and pix_last. frame_start marks the first beat of
line 0. The record line is never forwarded. On a picture line with DE high for
more than H_ACTIVE pixels, the beats after beat H_ACTIVE/PPC-1 are dropped and
set the timing cause, and they are not part of the picture or its CRC-32. Such
a line also fails the line check, so four of them in a row drop alignment
(Training).

Frame check and verdict
-----------------------

The CRC-32 is updated on every forwarded beat, 3 x PPC bytes per clock, by the
crc32_byte function of rtl/common/crc.vh applied in a chain. On the record line
the first 14 bytes are stored and the CRC-16 runs over bytes 0 to 11 as they
arrive. The verdict is issued on the beat after the last active beat of the
record line, and verdict_valid is high one clk_rx cycle later, two cycles after
the last active beat.

.. list-table::
   :header-rows: 1

   * - Cause bit
     - Set when
   * - timing
     - any framing failure charged to the frame
   * - record
     - the sync word or the CRC-16 does not match
   * - crc
     - the record's CRC-32 differs from the received picture, compared also
       when the record is not valid
   * - stuck
     - the record is valid, two counters are in the history, and the counter
       equals both
   * - incomplete
     - alignment was lost while the frame was in progress

The history holds the counters of the two most recent valid records and is
updated at every verdict with a valid record, good or not. verdict_counter is
zero when the record is not valid.

Two cases end a frame before its record line, and each still gets one verdict,
issued at once:

- When alignment is lost between a frame start and its verdict, the verdict
  carries the incomplete, record and crc causes, and the timing cause if a
  failure was already seen. The framer then waits for the next VSYNC.
- When a new frame starts before the verdict (a VSYNC inside the picture lines
  followed by a DE rise), the cut frame's verdict carries the timing, record
  and crc causes and comes in the same cycle as the new frame_start. The new
  frame is charged with a timing cause for the wrong vertical total.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - rst_async high
     - rst_rx asserts at once and stays asserted until rst_async is low and the
       gearbox start-up has run again. Training, alignment, framing and the
       counter history are cleared, and the frame in progress gets no verdict.
       The PLL keeps its lock and its phase offset, and training starts from
       that phase. rst_hold clears the picked offsets of lanes 0 and 1, so a
       new first sweep follows the training.
   * - PLL unlocked (link clock lost or out of range)
     - pll_lock falls and the receiver behaves as for rst_async until the PLL
       locks again, except that the picked offsets are kept.
   * - alignment lost without a reset
     - the incomplete verdict above, then training restarts. The picked offsets
       are kept.

rst_rx resets the sweep, the pattern status and the working taps of lanes 0
and 1. Every training reloads every DELAYF to 64 taps, and the working taps are
set again when the link is aligned. The sweep keeps, for each swept lane, the
offset of its picked tap from its reference (64 taps on link A and the HUD,
the clock lane's tap on link B) in registers on rst_hold, which only rst_async
asserts. The offsets follow every guard move. When a link aligns and holds
offsets, its lanes 0 and 1 go straight to reference plus offset and report
centred, with no sweep. The move takes at most 254 cycles, and the framer
starts only at the first frame start after a VSYNC that follows alignment, at
least 18 line times later, so the first framed frame after a loss of lock is
sampled at the picked taps and the return to live after a clock loss needs the
same five good frames as without the sweep. The offsets stay valid because they
are measured from lane 2's eye (the PLL phase on link A and the HUD) or from
the clock lane's eye (link B), and the fast training finds those again. A lane
whose restored tap fails its working check on two record lines sweeps again.

A reset of the receiver domain touches no other domain. The receiver has no
input port in clk_rx apart from the pins, and pix_valid, frame_start,
verdict_valid and aligned are low throughout rst_rx and in the first cycle
after it.

Transmitter
-----------

lvds_tx registers DE, HSYNC, VSYNC and the pixel on clk, maps them with the VESA
24-bit table, and drives one ODDR71B per lane with bit 6 on D0, the bit sent
first. The clock lane sends 1100011. rst resets the registers and the ODDR71B
cells, so the pins are low and the inputs are ignored during reset. The first
pixel after reset is the one presented in the first clk cycle with rst low. A
receiver behind a transmitter in reset loses its PLL lock, because the clock
lane stops.

The order in which the device's ODDR71B sends D0 to D6 is not stated by any
available source. A device with the other order would reverse every output
data lane while the clock lane, 1100011 either way, stays correct. Nothing in
the design can detect this, so it must be checked at bring-up with an output
link looped into an input link (Primitive models chapter, What training
finds).

.. list-table:: lvds_tx ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - clk, eclk
     - 1, 1
     - pixel clock (CLKDIVF output) and the edge clock it is divided from
   * - rst
     - 1
     - reset in clk
   * - de, hs, vs, rgb
     - 1, 1, 1, 24
     - one pixel in clk
   * - tx_clk, tx_data
     - 1, 4
     - pins

Simulation models
-----------------

The receiver and the transmitter are simulated with the models of IDDR71B,
ODDR71B, DELAYF, EHXPLLL, CLKDIVF and ECLKSYNCB in sim/ecp5, which carry the
port and parameter names of the Yosys ECP5 cell library. The 7:1 gearing cells
are named IDDR71B and ODDR71B there, and the design uses those names. What
each model does, what the vendor's documents and the toolchain's files say of
it, and which training step finds what they leave open are given in the
Primitive models chapter. The simulated training depends on the bit order of
IDDR71B (Q0 earliest) and ODDR71B (D0 first), one bit per ALIGNWD slip, the
IDDR71B aperture of 100 ps setup and 100 ps hold, a PLL phase step of one
eighth of the VCO period, and DELAYF taps of 25 ps. None of them was checked
on hardware. The receiver takes one bit as 122 taps and does not measure the
tap size at training. With a device tap other than 25 ps the copies of each
eye edge that the pick places one bit away are misplaced, and the guard of 10
taps is no longer 250 ps.
The record-line sweep moves a lane's DELAYF by one tap every second clk_rx
cycle (MOVE high for one cycle, DIRECTION set a cycle before), and the fast
training by one tap every four cycles. The vendor's limits on MOVE width and
spacing were not found, so that rate is an assumed figure, and the vendor's
DELAYF model, which acts on the falling MOVE edge with the direction of the
previous move, would place a lane a tap or two away from the modelled tap
after each change of direction (Primitive models chapter).

Pin tests
---------

make pins-rx places and routes small designs with nextpnr-ecp5 on the
LFE5U-85F, speed grade 8, CABGA381. Each case must end as listed, or the target
fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A4 (ULC_GPLL0T_IN) feeds the PLL, two lanes through DELAYF and IDDR71B
     - routed, PLL in the upper-left corner
   * - A4 also feeds a DELAYF
     - refused: "DELAYF ... must be connected directly to top level input"
   * - A4 also feeds an IDDR71B directly
     - refused: "IDDR71B ... D input must be connected only to a top level input"
   * - G3 (PCLKT7_1) feeds the lower-left PLL, two lanes as above
     - routed, PLL in the lower-left corner
   * - G3 also feeds an IDDR71B directly
     - refused as for A4
   * - the A4 case with CLKDIVF DIV "4.0"
     - refused: "Unsupported divider ratio '4.0'"

The routed A4 case must also carry the DELAYF, IDDR71B, CLKDIVF and PLL
settings that the primitive models assume in its configuration, and ecppll
must choose the receiver's PLL dividers (Primitive models chapter, Checks
run).

A pin that feeds a PLL therefore cannot be captured as data, which is why link A
and the HUD find their word boundary from the control bits.

make pnr-rx places and routes both receivers at full size on bank 7 (pins in
tb/rx/pins/pin_panels.lpf, seed 1). The test wrapper folds every output of both
panels, the pattern status included, into one registered pin per panel, so no
part of the sweep is trimmed. The figures below are from make pnr-rx and make
synth-rx with the record-line sweep (runs/rx-sweep.md), with the revision before
it in brackets. Only the fabric clocks are timed, and the input capture of the
IOLOGIC cells is outside nextpnr's timing analysis. The targets are a third
above each constraint, 62.5 MHz for the cluster and 56 MHz for the HUD.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cluster clk_rx
     - 92.66 MHz (85.46), constraint 46.81 MHz
   * - HUD clk_rx
     - 101.67 MHz (106.44), constraint 42.00 MHz
   * - both receivers with the test wrapper
     - 9,007 TRELLIS_COMB (4,966), 3,634 TRELLIS_FF (2,536), 13 IOLOGIC, 2 EHXPLLL
   * - cluster receiver, Yosys synth_ecp5 (make synth-rx)
     - 4,441 LUT4 and 675 CCU2C (2,777 LUT4), 2,594 TRELLIS_FF (1,865)
   * - HUD receiver, Yosys synth_ecp5 (make synth-rx)
     - 1,683 LUT4 and 315 CCU2C (881 LUT4), 990 TRELLIS_FF (621)
   * - one rx_sweep at the full cluster raster, Yosys synth_ecp5
     - 885 LUT4, 199 CCU2C, 355 TRELLIS_FF, of which each rx_sweep_lane takes
       370 LUT4 and 89 CCU2C

The sweep adds about 1,660 LUT4 to the cluster receiver and 800 to the HUD
receiver, most of it in the tap arithmetic of each swept lane (edges, walk,
middle, guard taps, offsets). The worst paths of both clocks stay in rx_framer:
on the cluster from the DE register through the horizontal count and the
raster compares (10.79 ns, 2.44 ns logic and 8.35 ns routing), on the HUD from
the horizontal count through its carry chains (9.83 ns, 3.12 ns logic). nextpnr
reports one worst path per clock, so the sweep's own paths were not listed.
Both receivers with the sweep are part of every complete-design place and
route. In the release's four seeds clk_rx_cl reaches 59.72 to 66.56 MHz and
clk_rx_hud 60.40 to 73.34 MHz (runs/pnr-release-a3e137d.md).

Verification
------------

make unit-rx builds tb/rx with Verilator (--binary --timing) and runs the
four benches side by side: the cluster bench, the HUD and loopback benches,
the seed 11 and wiring-fault benches, and the two corner benches. make
unit-rx-budget, a release target, runs the budget bench with the HUD budget
bench, because both wait for the first sweep over many frames, then the
train_budget bench with the train_hud bench, and last the HUD bench at half
the budget. The source sends the
training pattern on every record line from its own bit-serial PRBS-15, whose
first six words on each link are checked against the specification's test
vectors. The serializer
model drives the pins at the real bit rates on the CI rasters with a fixed skew
per lane and a link clock that drifts in a triangle between -100 and +100 ppm.
The cluster and HUD benches add up to 40 ps of jitter either way, common to all
lanes. The skew benches add 15 ps rms jitter to each lane on its own, clipped at
45 ps, as the top-level testbench does. Every pin delay of the serializer model
stays below one bit, since Verilator loses edges of a longer intra-assignment
delay, and no pin delay is below the 45 ps of jitter. A larger skew is made of
whole bits of delay in the serializer and a pin delay below one bit.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
   * - cluster
     - link-up with link A lanes spread over 550 ps and link B a further two
       words and 850 ps late; good frames; counters 1, 1, 2, 2 and 7, 7, 7;
       a CRC error; a bad record; a short line; a missing line; a late frame
       start; a VSYNC pulse on picture line 10 (cut frame); lane 2 held low for
       12 lines (alignment lost, incomplete verdict);
       the link clock stopped for 30 us in mid-frame; rst_async alone in
       mid-frame; link A made three words late instead of link B, trained
       again after a reset
   * - hud
     - link-up with the lanes spread over 1.3 ns and lane 0 1.25 ns from the
       middle of lanes 2 and 3; good frames; 7, 7, 7; a CRC error; the clock
       stopped in mid-frame; rst_async alone in mid-frame
   * - loopback
     - two lvds_tx instances on a PLL from an ideal oscillator, looped into a
       cluster receiver; link-up and good frames; the transmitters' rst alone
       for 2 us in mid-frame, with the pins low during it and good frames after
       the receiver has locked and trained again
   * - skew_seed11
     - the top-level testbench's lane skews for seed 11 (link A +0.12, +0.25,
       -0.11, -0.07 bit, link B +0.10, +0.42, +0.27, +0.08 bit and its clock
       lane +0.30 bit, all against the link A clock lane), link B two words
       late; link-up; good frames; rst_async alone in mid-frame, trained again
       and good frames
   * - skew_early
     - link B data lanes 0.8 ns either way from its clock lane (lanes 0 and 2
       late, 1 and 3 early), link B 6 words and 0.45 bit late, so its clock
       tap lands near the bottom of the delay range and lane 2 at its end;
       link-up and good frames
   * - skew_late
     - link A lanes 0 and 1 0.8 ns either way from the middle of lanes 2 and
       3, link A 6 words late, the link B clock tap near the top of the delay
       range; link-up and good frames
   * - skew_budget
     - link A lane 0 2.3 ns late and lane 1 2.3 ns early against the middle of
       lanes 2 and 3 (the budget, opposite ends), link B lanes 0 and 1 0.83 ns
       either way from their clock lane; link-up; lanes centred; good frames;
       lane 0 drifting 8 ps later every frame for 40 frames (320 ps) toward its
       eye edge with every verdict good and its working tap moved away; the
       link clock stopped for 30 us, lanes on their picked taps before the
       first frame after the return, and good frames
   * - pattern_faults
     - link A lane 0 sent in reversed bit order: link-up, pattern_fault bit 1,
       lanes never centred, pattern_error on the record lines; then rst_async
       and lanes 0 and 1 of link A swapped: pattern_fault bit 2 and not bit 1
   * - hud_budget
     - HUD lanes 0 and 1 2.45 ns either way from the middle of lanes 2 and 3;
       link-up, lanes centred, good frames
   * - train_budget
     - cluster link A lanes 2 and 3 1.29 ns either way from their middle, lanes
       0 and 1 at the middle; link-up within 662 line times of rst_rx (the
       derived worst case under Training time); at least 12 good verdicts and
       no loss of alignment in the 14 frames after link-up
   * - train_hud
     - HUD lanes 2 and 3 1.45 ns either way from their middle, lanes 0 and 1 at
       the middle; link-up within 561 HUD line times; at least 12 good
       verdicts and no loss of alignment in the 14 frames after link-up
   * - full_size (only with +full_size)
     - the seed 11 bench on the full cluster raster, up to lanes centred
   * - full_width (only with +full_width)
     - the seed 11 bench on full cluster lines (1920 of 2080 pixels) in the CI
       frame of 32 of 60 lines, up to lanes centred

Every pixel on pix_* is compared with the source, and every verdict is compared
with the cause, counter and good bit expected for its frame. In the benches
whose lanes start off their eyes (skew_budget, pattern_faults, hud_budget) a
frame that starts before lanes_centred is high is counted but not checked, and
every later frame is. Every other bench checks every frame, so a sweep step or
guard probe that faulted a frame would fail it. Each bench also requires
lanes_centred to have risen (waiting up to 20 more frames for it), no
pattern_error reported more than two line times after lanes_centred rose, and,
in the benches without deliberate damage, pattern_fault clear at the end. The
samples that the IDDR71B model answers with a random bit are counted by the
bench, with the model's 100 ps either side of every edge-clock edge on every
delayed lane, and printed at the end of every bench. A verdict for a
frame that never started is an error, and so is any pix_valid, verdict_valid or
aligned during rst_rx or in the first cycle after it. In reset the outputs are
read at each clk_rx edge and 1 ps after it. A loss of PLL lock can raise rst_rx
at a clk_rx edge, and the outputs that it clears at that instant then race the
sample at the edge, so that one edge is judged only 1 ps after it. The loopback
bench met this race once the aperture model was active. Every cluster link-up
after rst_rx in the cluster and skew benches must come within 120 line times
plus one vertical blanking per link (176 CI line times) of its release, except in train_budget and train_hud, which are held to the derived
worst case. The training time after a loss of alignment is printed but not
held to a limit, because the lane fault keeps training from passing for as
long as it lasts. The run ends with the line "N passed, M
failed" and a non-zero exit on any failure, a missing closing line or a
time-out. The benches take plusargs beyond their names: +sweep_trace prints the
link A sweep state after every record line, +align_trace prints the link
state and counters behind every loss of alignment, +no_pattern sends zeros instead of
the pattern, +seed_a=<hex> replaces the link A seed, and +swap_first starts the
wiring-fault bench with the lane swap.

The last run of all these benches together gave 501 passed, 0 failed in 33 min 38 s including the build,
with the aperture model active (runs/rx-sweep.md). It ran before the last
change to the edge rules of the first sweep (see make train-rx below) and was
not repeated after it. In the release run of a3e137d make unit-rx passed 367
checks (cluster 121, HUD and loopback 121, seed 11 and wiring faults 59,
corners 66), and after the release make unit-rx-budget passed 255 checks with
the alignment check of train_budget and train_hud mended (runs/release-1.0.md).
In the release run of bcc8a1c make unit-rx passed 367 checks and make
unit-rx-budget 255, and make train-rx passed 33 of 33 seeds
(runs/release-1.0-bcc8a1c.md).

.. list-table:: make unit-rx with the record-line sweep
   :header-rows: 1

   * - Bench
     - Checks
     - From aligned to lanes_centred, line times
     - Random bits
   * - cluster
     - 121 passed
     - 542.0, and 72.9 after rst_rx when a clock loss kept the offsets
     - 15,242
   * - hud, loopback
     - 115 passed together
     - 566.7 (HUD, its own line times), 610.2 (loopback)
     - 1,419 and 4,147
   * - skew_seed11
     - 48 passed
     - 428.0
     - 4,441
   * - skew_early, skew_late
     - 66 passed together
     - 607.1 and 492.9
     - 2,581 and 2,831
   * - skew_budget
     - 121 passed
     - 672.2, and after the clock loss 68.1 after rst_rx, 0.4 before aligned
     - 4,899
   * - pattern_faults, hud_budget
     - 30 passed together
     - never (pattern_faults), 509.1 (hud_budget)
     - 14,643 and 923

No bench reported a pattern error after centring, and every verdict of a
centred frame matched, so no sweep step or guard probe faulted a frame. The
cluster trained in 73.5 to 90.5 line times after rst_rx, unchanged by the
sweep, which starts only once a link is aligned.
The seed 11 bench centred link B lanes 0 and 1 on taps 45 and 26, away from
the clock lane's tap 8 that they had kept before.

make train-rx runs the seed bench once for every seed of the CI and release
scenarios (11, 12, 13 and the seed lines of tests/cases/scenarios), with the
cluster skews that the top-level testbench draws for that seed, up to link-up
and four good frames. tb/rx/seed_skews.cpp repeats the testbench's draw and
stops if it differs from the testbench's own printout of the skews. The target
fails when a seed does not train, gives a wrong verdict or pixel, or takes more
than 176 line times, the limit of the cluster benches (120 line times and one
vertical blanking per link). It is part of the release targets, not of CI. The bench
also has a full-size instance (+full_size, seed 11 skews), which ends at
link-up and is not part of either target.

The first run of make train-rx with the record-line sweep failed seeds 13 and
31 (24 of 26 passed, 24 min 37 s). Both lost frames to CRC errors during the
first sweep of link A: when a ramp down had found the lower edge and turned, a
lucky run of passes in the sampling window of that edge marked the upper edge
there as well (lower and upper edge 8 and 7 on lane 1 of seed 13, 0 and 0 on
lane 0 of seed 31), and the lane was moved to that edge. This is the case the
edge rules under First sweep now exclude. After it, make train-rx passed 26 of 26 seeds in 29 min 1 s. The cluster trained in 83.5 to 94.5 line times after rst_rx, as before the sweep, because the sweep starts only after alignment. In the release run of a3e137d, with the seeds of the release scenarios and the phase search of all 16 phases, make train-rx passed 33 of 33 seeds in 80.5 to 144.5 line times against 176 (runs/release-1.0.md).

.. list-table:: make train-rx, line times from the release of rst_rx, the revision before in brackets
   :header-rows: 1

   * - Seed
     - Line times
     - Seed
     - Line times
   * - 11
     - 84.5 (84.5)
     - 71
     - 85.5 (85.5)
   * - 12
     - 85.5 (85.5)
     - 72
     - 84.5 (84.5)
   * - 13
     - 89.5 (89.5)
     - 81
     - 86.5 (86.5)
   * - 21
     - 87.5 (87.5)
     - 91
     - 85.5 (85.5)
   * - 22
     - 92.5 (92.5)
     - 92
     - 85.5 (85.5)
   * - 23
     - 83.5 (84.5)
     - 101
     - 85.5 (85.5)
   * - 31
     - 85.5 (85.5)
     - 111
     - 88.5 (89.5)
   * - 41
     - 84.5 (84.5)
     - 112
     - 84.5 (84.5)
   * - 42
     - 83.5 (83.5)
     - 113
     - 94.5 (94.5)
   * - 43
     - 93.5 (93.5)
     - 114
     - 90.5 (90.5)
   * - 44
     - 90.5 (90.5)
     - 115
     - 88.5 (88.5)
   * - 51
     - 85.5 (85.5)
     - 121
     - 94.5 (95.5)
   * - 61
     - 86.5 (86.5)
     - 131
     - 89.5 (88.5)

The top-level testbench was built from this tree in its own build folder
(make tb-selftest tb-build TB_DIR=build/rx2/tb) and run on the CI scenario list
(live_pass, crc_hold_return, clock_loss_mid, crc_hold_return_late and
clock_loss_mid_late) with tb/top/run_scenarios.py, two jobs and a 900 s
time-out, without the known-miss list. All five passed. The cluster aligned at
196.2 to 200.3 us, was live from 963.5 us and entered and left hold as each
scenario requires. In clock_loss_mid and clock_loss_mid_late it aligned again
428 us after alignment was lost at the clock stop.

With the previous revision of rtl/rx, the release scenario files that had
failed for the training time (clock_loss_phases, frame_faults, video_stop,
telltale_random and domain_resets) were run with tb/top/run_scenarios.py, two
jobs and a 3,600 s time-out, and 11 of 14 scenarios passed. With the present
revision they are part of the whole scenario list, which passed 34 of 34 in
the release runs of a3e137d and bcc8a1c (runs/release-1.0.md,
runs/release-1.0-bcc8a1c.md).

.. list-table::
   :header-rows: 1

   * - Scenario
     - Result
     - First error
   * - clock_loss_start, clock_loss_end, clock_loss_blanking
     - pass
     -
   * - record_bad, counter_stuck, short_line, dropped_lines
     - pass
     -
   * - video_stop
     - pass
     -
   * - reset_out_cl, reset_rx_cl, reset_rx_hud
     - pass
     -
   * - telltale_random
     - fail
     - cl output frame 22 (the frame in which the clock stops) matches no
       expected picture, 13 lines differ from line 19 near x 37 to 42
   * - reset_ctrl
     - fail
     - cl output frames 16 on match no expected picture, 10 lines differ from
       line 0 near x 18 to 23
   * - reset_out_hud
     - fail
     - hud: return seen 0 times

In the three failing scenarios every cluster verdict was good apart from the
first after each alignment and the frame that reset_ctrl charges with the
timing cause when the reference count restarts, all with the timing cause
alone. The differing pixels lie where the scenarios place their telltales, and
reset_out_hud concerns the HUD output. They were later traced to the SPI
slave's handling of a transaction in the first cycle after a control reset and
to three scoreboard rules, none in the receiver, and all three pass on the tree
of 45b3b8d (runs/tb-release-list.md).

The reset check in its present form failed with "no output during or right
after reset" on the HUD bench (36 passed, 5 failed) with a scratch copy of
rx_panel whose aligned register has no reset, under build/rx2-work.

The checks of the previous revision were each shown once to fail on a bad
input, in scratch copies under build/rx. train_seeds.sh failed with a stand-in
bench binary that reported 130 line times ("fail, above 120"), with one that printed no closing
line, with a skew program that exited with an error, and with a scenario folder
without seed lines. seed_skews.cpp with link B drawn 0.31 bit late instead of
0.3 stopped with "skew draw differs from the testbench". The seed bench with
its limit lowered to 60 line times failed its training check at 83.5 line
times. A copy of rx_link without the clock lane's rotation edge gave the record
and crc causes on every cluster verdict of seed 81 in the top-level testbench
again.

The older checks were shown to fail in the same way with the previous
training, and those runs were not repeated. They were a wrong expected pixel
(20 failures on the HUD bench), a stuck rule weakened to one history entry in
the RTL (three verdict failures on the cluster bench), a crashing testbench
binary (no closing line), an unused register (lint) and a wrong expected PLL
corner (pin test).

The HUD bench was also run once in Icarus (iverilog -g2012, +hud) with the
previous training, with 49 passed, 0 failed in about four minutes. That run is
not part of unit-rx and was not repeated.

The checks of the sweep were each shown once to fail on a bad input
(runs/rx-sweep.md). The test vector check failed with +seed_a=1234. The
reversal check failed when the wiring-fault bench sent a lane swap instead of
the reversal. The centring and pattern-fault checks failed with +no_pattern on
skew_late, whose verdicts all stayed good with 31 pattern_error pulses, one a
record line. The checks of centred frames failed in skew_budget when a link B
pin delay above one bit made the simulator lose edges, and the lane swap check
failed while a pin delay of 0 ps with per-lane jitter scrambled lane 1. An
earlier sweep that let a lucky run of passes at the upper eye edge replace the
lower edge picked tap 120 for skew_early link A lane 1, and the frame after
centring failed its verdict and pixel checks, with a pattern error after
centring. An edge, once found, is now kept.

The top-level testbench sends the training pattern on every record line, and
the full-raster scenarios take both receivers through the sweep to
lanes_centred at full size (runs/release-1.0.md, Full-size training). The
following were not run: a lane drifting on the full raster, a drift faster than
the guard can follow, a lane beyond the budget in the unit bench, link B lanes
0 and 1 at 0.78 ns with the clock tap at the very end of its window, a proof
that the pipelined pick chooses the same tap as the previous pick, the sweep
in Icarus (make xcheck runs the IDDR71B model there with idle data lanes), the
receivers' training status in the netlist simulation (which judges from
alignment), a picture without lane 3 edges, a training
that starts just as vertical blanking begins, the HUD at the
top-level testbench's seeds in the unit bench, and hardware. The lane fault is
the only case that reaches the incomplete cause. The 32-cycle spacing of PLL
phase steps, the four cycles of a training tap move and the two cycles of a
sweep tap move are the design's own choices and were not checked against the
device.
