Output chapter
==============

Each panel has a line store (``line_store``) and an output timing unit
(``out_panel``). The line store is written at the receiver clock and holds the
four most recent picture lines in two copies, one read at the output clock for
the live path and one read at the codec clock by the encoders. The output
timing unit generates the panel raster from the local oscillator, locks it to
the input by trimming or stretching vertical blanking in whole lines, and
chooses for every line the live line, the decoded line or black. Its stream
goes to the telltale compositor.

Both modules take the raster parameters of the receiver (``DUAL``,
``H_ACTIVE``, ``H_TOTAL``, ``V_ACTIVE``, ``V_TOTAL``). The receiver's
``FRAME_REF_CYCLES`` is not a parameter of either module. PPC is 2 for the
cluster and 1 for the HUD, and a beat is PPC pixels.

Line store
----------

Memories
~~~~~~~~

A slot holds one picture line. Line l goes to slot l mod 4, at word
{slot, beat} of each copy, so a copy has 4 x 2^XB words of 24 x PPC bits, where
2^XB is the beat count rounded up to a power of two.

.. list-table:: Line store memories, per panel
   :header-rows: 1

   * - Panel
     - Beats per line
     - Copy
     - DP16KD per copy
     - DP16KD per panel
   * - cluster
     - 960 of 1024
     - 4096 x 48
     - 12 (4096 x 4 mode)
     - 24
   * - HUD
     - 1280 of 2048
     - 8192 x 24
     - 12 (2048 x 9 mode)
     - 24

Both copies are written at the same address from the pix_* stream, and Yosys
infers them as DP16KD with the write port on the receiver clock and the read
port on the reader's clock.

Slot tags
~~~~~~~~~

The write side keeps a tag for every slot: the picture line number, the input
frame parity (which toggles at each frame start), a started flag and the
slot's beat count at the line's first beat. Each slot counts the beats written
into it, so a line that ends early keeps its count while the following lines
are written to other slots. A line is complete when its last
beat arrives with every beat of the line written in order since its first beat.
Completion is not kept in the tag, because the codec learns of it from the
announcement and the output from the beat count.

After every first beat the tags and the current parity are sent to the output
clock as one snapshot over a request and acknowledge handshake (sync_word). The
four beat counts cross in Gray code with one sync_bit per bit. Each count is
XB + 2 bits wide (12 on the cluster, 13 on the HUD), which holds a whole line
and the few beats by which the count can lag the snapshot. The output
side therefore knows, for the slot that it reads, which line of which frame the
slot holds and how many of its beats have been written.

Live read
~~~~~~~~~

``ls_rd_data`` and ``ls_line_ok`` follow ``ls_rd_line`` and ``ls_rd_x`` by one
output clock. ``ls_line_ok`` qualifies each beat. It is asserted when all of
the following hold:

- the snapshot is valid and no receiver reset has been seen since it arrived,
- the slot of ``ls_rd_line`` holds line ``ls_rd_line`` with the current input
  frame parity, and the line is below ``V_ACTIVE``,
- the beat ``ls_rd_x`` has been written (the slot's synchronized beat count,
  less its base, exceeds ``ls_rd_x``),
- fewer than ``ls_rd_line`` + 4 output line times have passed since the last
  input frame start.

The last condition rejects a slot from an earlier frame whose number and
parity still match, as after the input stops late in a frame. Because the check
is made for every beat, a line is scanned while its later beats are still being
written, and a line whose input stops part-way falls back from the first beat
that was not written.

Reader and writer
~~~~~~~~~~~~~~~~~

The reader follows the writer within the same line. Let the writer write beat
x of line k at t_in(k) + x p_in + d, where p_in is the input beat period and d
the receiver's fixed pipeline delay, and let the reader read it at
t_out(k) + x p_out. With the lag L(k) = t_out(k) - t_in(k), the reader trails
the writer at beat x by L(k) - d + x (p_out - p_in). The output beat period
p_out is longer than p_in at every tolerance (see Lag budget), so the distance
only grows along the line and from line to line, and its least value is
L(0) - d at beat 0 of line 0.

The lock starts line 0 at least 0.1 line after the frame start pulse, which is
104 output clocks on the cluster and 140 on the HUD (10 and 13 in the CI
rasters). The beat count reaches the output clock about three output clocks
after the write, so in lock the beat check never fails on a healthy input. The
frame start pulse itself comes at most six output clocks after the first beat
(measured by the testbench), which adds to the lag and not to the risk.

At the other end, beat x of line k is overwritten by line k+4 at
t_in(k) + 4 T_in + x p_in + d. The margin is 4 T_in - L(k) - x (p_out - p_in).
With the lag bound of 3.25 lines below, and at most 1920 x 0.27% = 5.1 pixels
from the rate difference, the margin is at least 0.7 line. Outside lock a slot can be reused while it
is scanned. The tag is checked at every beat, so such a line falls back once
the new tag arrives, and at most the few beats written before that (the
snapshot takes about seven output clocks) can show the new line.

Codec side
~~~~~~~~~~

A complete line is announced with a pulse on ``cs_line_ready``, with its number
on ``cs_line`` and the frame parity on ``cs_frame_tag``, both held until the
next announcement. The crossing is a request and acknowledge handshake
(sync_word) plus a three-clock delay, and the testbench measures the pulse at
most 9.2 codec clocks after the last beat. The codec reads the line through
``cs_rd_slot`` and ``cs_rd_x``, with ``cs_rd_data`` one codec clock after the
address.

Line l becomes complete (H_ACTIVE / H_TOTAL) of a line time after it starts,
and line l+4 starts overwriting its slot four line times after that start. A
line therefore stays readable for 4 - 1920 / 2080 = 3.08 line times after it is
complete on the cluster and 3.09 on the HUD (3.33 and 3.5 in the CI rasters),
less the announcement delay, which meets the specification's two line times.

Raster generation
-----------------

The output runs at one beat per output clock with the input's horizontal
timing. Every line is exactly H_TOTAL pixels long.

.. list-table:: Output raster
   :header-rows: 1

   * - Item
     - Cluster
     - HUD
   * - Output clock
     - 46.68 MHz, 2 pixels a clock
     - 41.84 MHz, 1 pixel a clock
   * - Line, output clocks
     - 1040
     - 1400
   * - DE, pixels of the line
     - 0 to 1919
     - 0 to 1279
   * - HSYNC, active high, pixels
     - 1936 to 1967
     - 1304 to 1335
   * - Picture lines
     - 0 to 719
     - 0 to 479
   * - VSYNC, active high, lines
     - 723 to 725
     - 483 to 485
   * - Vertical total, lines
     - 730 to 900, nominal 750
     - 490 to 600, nominal 500

The output has no record line, so its picture lines are 0 to VA-1 and its
blanking starts at line VA. VSYNC is on lines VA+3 to VA+5, which every frame
contains because blanking is never shorter than 10 lines. ``ot_line_start``
pulses in the first clock of each line with the line's number on ``ot_line``,
and ``ot_boundary`` pulses at the start of line VA+7.

The read addresses (``ls_rd_*``, ``dl_rd_*``) are driven from the raster
counters. The vid_* stream follows them by two clocks, the first for the memory
read and the second for the line choice. ``vid_x`` is the column of the beat's
first pixel and ``vid_y`` the output line. On the cluster ``vid_x`` wraps in
the horizontal blanking (11 bits against 2080 columns), and it is meaningful
only while ``vid_de`` is high.

Raster lock
-----------

Decision rule
~~~~~~~~~~~~~

The output counts, in output clocks, the age of the last input frame start
(``in_frame_start_out``) and keeps a pending flag from each frame start until
its output line 0 begins. The input is present when the synchronized
``in_aligned`` is high and the age is at most 17/16 of a nominal frame. It also
measures the input frame period between two present frame starts, with the
nominal output frame as the value before the first measurement.

At the end of each blanking line, with b blanking lines completed, the next
line is line 0 when the first row of the table below that applies says so.

.. list-table:: Line 0 decision at the end of blanking line b
   :header-rows: 1

   * - Condition
     - Next line
   * - b < 10
     - blanking
   * - input not present
     - line 0 when b >= VT - VA (free run at the nominal total)
   * - pending, age from 0.1 line to 1.3 lines less 16 clocks
     - line 0, locked
   * - b = VT - VA + VT / 5 (150 cluster, 100 HUD extra lines)
     - line 0
   * - pending, age below 0.1 line
     - blanking
   * - trim chosen for this frame
     - line 0
   * - otherwise
     - blanking

``ot_locked`` is set when line 0 starts by the locked row and cleared when it
starts by any other row or when the input is not present. In steady lock the
input frame start falls about 28 lines (cluster) or 18 lines (HUD) into the
output's blanking, and line 0 starts at the first blanking line end at which
the start is at least 0.1 line old. Line 0 therefore starts between 0.1 and 1.1
lines after the frame start pulse, and the output trims about two lines a
frame.

Slew after a loss
~~~~~~~~~~~~~~~~~

When the input returns at an arbitrary phase, the output either trims every
blanking to 10 lines, which advances it by the trim gain G_t = P - (VA + 10)
lines a frame, or stretches every blanking up to the limit, which delays it by
the stretch gain G_s = VT + VT/5 - P lines a frame. P is the input frame period
in output lines (748.1 cluster, 498.1 HUD). During blanking line VA+9 the unit
counts how many frames each direction needs, by repeated subtraction of the
gain from the error (at most seven steps), and trims only when trimming needs
fewer frames. Until a period has been measured after a reset of the output
domain, it only stretches, because the stretching bound below does not depend
on the period. A stretching frame that meets a fresh frame start still locks by
the third row.

With a the age of the last start at the first decision point, in lines, the
frames needed are 1 + ceil((a - 1.3) / G_t) for trimming and
1 + ceil((P - a + 0.1 - (B_max - 10)) / G_s) for stretching, where B_max is 180
(cluster) or 120 (HUD) blanking lines and the first frame can wait B_max - 10
lines.

.. list-table:: Slew, full rasters
   :header-rows: 1

   * - Panel
     - P, lines
     - G_t, lines a frame
     - G_s, lines a frame
     - Worst case, frames
   * - cluster
     - 748.02 to 748.25
     - 18.0 to 18.3
     - 151.8 to 152.0
     - 5
   * - HUD
     - 497.98 to 498.13
     - 7.98 to 8.13
     - 101.9 to 102.0
     - 5

Stretching alone bounds the worst case at 1 + ceil((748.25 - 170) / 151.75)
= 5 frames on the cluster and 1 + ceil((498.13 - 110) / 101.87) = 5 on the
HUD. Trimming only shortens the cases where the output is a few tens of lines
late. Each
output frame stays between VA + 10 and VT + VT/5 lines, which is inside the
panel vertical-total ranges assumed above (730 to 900 and 490 to 600, assumed
figures to be confirmed against the panel data sheets), so no frame is short
or missing.

Lag budget
~~~~~~~~~~

The figures below take the SoC link clock within 100 ppm of nominal and the
local oscillator within 50 ppm. Both tolerances are assumed figures.

.. list-table:: Output rate against the input
   :header-rows: 1

   * - Panel
     - Input beat rate
     - Output beat rate
     - Nominal shortfall
     - Worst shortfall
   * - cluster
     - 46.8 MHz
     - 46.6837 MHz (25 x 183 / 7 / 4 / 3.5)
     - 0.249%
     - 0.249% + 150 ppm = 0.264%
   * - HUD
     - 42.0 MHz
     - 41.8367 MHz (25 x 41 / 7 / 3.5)
     - 0.389%
     - 0.389% + 150 ppm = 0.404%

Over the picture the output falls further behind by at most
(0.249% + 150 ppm) x 720 = 1.90 lines on the cluster and
(0.389% + 150 ppm) x 480 = 1.95 lines on the HUD. Line 0 starts at most 1.3
lines behind the input (1.1 lines in steady lock), so the lag stays below
1.3 + 1.95 = 3.25 lines, which is inside the four-line latency cap and the
four-line store. The rate shortfall is also why the output must trim about two
lines a frame (750 - 748.0 and 500 - 498.0 lines at the worst tolerance).

Delays to the pins
~~~~~~~~~~~~~~~~~~

The decision rule works between two internal events, the frame start pulse
(``in_frame_start_out``) and the start of output line 0 (``ot_line_start``).
The age is cleared in the clock after the pulse and compared in the last clock
of a blanking line, so line 0 starts T_LO + 2 to T_HI + 2 output clocks after
the pulse, with T_LO = 0.1 line and T_HI = 1.3 lines less 16 clocks (104 and
1,336 clocks on the cluster, 140 and 1,804 on the HUD). The stages between
these events and the pins are counted below from the registers of the RTL.
The IDDR71B and ODDR71B figures are those of their simulation models, because
no available source states the cells' latency (Primitive models).

.. list-table:: Fixed delays, clocks
   :header-rows: 1

   * - Stage
     - Cluster
     - HUD
   * - IDDR71B, from the DE beat at the pins to the word at its outputs
     - 1 to 2
     - 1 to 2
   * - rx_link lane register
     - 1
     - 1
   * - rx_skew, two registers and the lag of link B behind link A (0 to 7
       words)
     - 2 to 9
     -
   * - rx_framer, frame_start register
     - 1
     - 1
   * - line store, start toggle
     - 1
     - 1
   * - crossing to the output clock, first edge after the toggle, two
       sync_bit stages, two delay stages and the pulse register
     - 4 to 6
     - 4 to 6
   * - receiver, pins to ``in_frame_start_out``
     - 10 to 20
     - 8 to 11
   * - out_panel, data stage and vid_* register
     - 2
     - 2
   * - compositor (OV_LATENCY)
     - 4
     - 4
   * - lvds_tx lane register
     - 1
     - 1
   * - ODDR71B input register, after which the first bit leaves
     - 1
     - 1
   * - transmitter, ``ot_line_start`` to the pins
     - 8
     - 8

The receiver rows down to the start toggle count link clocks, and the others
output clocks. The two differ by less than 0.4%, so they are added as output
clocks. The crossing takes a sixth clock only when its first stage resolves
late. From the first DE beat of input line 0 at the receiver pins to the first
DE beat of output line 0 at the transmitter pins, line 0 therefore lags by
106 + 10 + 8 = 124 to 1,338 + 20 + 8 = 1,366 clocks on the cluster (0.119 to
1.314 lines) and by 142 + 8 + 8 = 158 to 1,806 + 11 + 8 = 1,825 clocks on the
HUD (0.113 to 1.304 lines).

Mode application
----------------

``sv_hold`` and ``in_aligned`` are synchronized with sync_bit. The mode is
sampled when line 0 starts and holds for the frame. The supervisor changes
``sv_hold`` after the boundary at line VA+7, at least three lines earlier.

.. list-table:: Line source
   :header-rows: 1

   * - Frame
     - Beat
   * - live (``sv_hold`` low and line 0 started locked)
     - line store while ``ls_line_ok``, from the first beat that fails the rest
       of the line from the decoded line, or black when ``dl_valid`` is low
   * - hold
     - decoded line when ``dl_valid``, else black

A frame whose line 0 did not start by the locked row is shown as in hold even
when ``sv_hold`` is low, because only a locked start bounds the live latency.
``dl_valid`` is sampled at the first beat of each line. The decoded line m is
read from slot m mod 2.

Test pattern and signature
--------------------------

The test pattern generator (``out_pattern``) sits inside ``out_panel`` and
replaces ``vid_data`` after the line choice, so the compositor draws the
telltales over it and the raster, the line choice and the mode run on
unchanged underneath. It takes ``pattern_select`` and ``pattern_colour`` from
the control clock through one ``sync_word``, which the control side loads
whenever the pair differs from the last one sent, and keeps the newest pair
that has arrived. At ``ot_boundary`` that pair becomes the pattern of the
next frame. The pixel values of the specification (Cluster display bridge
specification, Test pattern) come from counters that start with each line
and step with the beat, and on the cluster each beat holds an even and an
odd column, so the complement of link B is formed within the beat.

The signature engine (``out_signature``, one per panel in ``bridge_top``)
takes the compositor's output stream, the telltale coverage flag and the
frame information of ``out_panel``, and computes the CRC-32 of the active
pixels, six bytes a clock on the cluster and three on the HUD. At the rising
edge of the overlay's VSYNC it forms the signature set and offers it to the
control clock through a ``sync_word``. ``out_panel`` decides the frame source
as line 0 starts, from the pattern and the mode of the frame and from the
synchronized ``dl_valid`` and ``dl_limp``, and clears the live-complete flag
at the first beat of a live frame that is not taken from the line store.
Both hold until the VSYNC of that frame, which the engine sees OV_LATENCY
clocks later.

.. list-table:: Ports added at release 1.2
   :header-rows: 1

   * - Module, port
     - Width
     - Clock
     - Meaning
   * - out_panel clk_ctrl, rst_ctrl
     - 1
     - ctrl
     - control clock and reset of the pattern crossing
   * - out_panel pattern_select, pattern_colour
     - 3, 24
     - ctrl
     - levels from the supervisor
   * - out_panel dl_limp
     - 1
     - unsynchronized
     - the frame store has a limp-home buffer latched, valid with
       ``dl_valid`` and synchronized like it
   * - out_panel frame_source, frame_live_complete
     - 3, 1
     - out
     - the frame source code and the live-complete flag, stable from the
       first active pixel of a frame until its VSYNC
   * - out_signature de, vs, data, drawn
     - 1, 1, 24 x PPC, 1
     - out
     - overlay output (``cl_ovl_*``, ``hud_ovl_*``) and its coverage flag
   * - out_signature sig_valid, sig_data
     - 1, 53
     - ctrl
     - pulse per new set, and the set held until the next one

A control reset clears the pair on the control side, and the output takes
the cleared pair at its next boundary. An output reset clears the engine and
the pattern register, and the pair is taken again at the first boundary,
which comes before the first picture line after the reset. Every crossing
uses the cells of rtl/common.

Resets
------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_rx``
     - Writes are ignored while it is asserted and the tags are cleared. The
       output side sees the reset within three output clocks and fails every
       beat until a snapshot taken after the reset arrives. No frame start
       pulse is produced by the reset. Announcements stop, and one in flight is
       dropped. A beat in the first clock after the reset is written, so a line
       that starts there is valid.
   * - ``rst_codec``
     - ``cs_line_ready`` stays low. The announcement source is held in reset
       while the codec reset is seen at the receiver clock, so a line completed
       before or during the reset is not announced afterwards. A reset shorter
       than that synchronizer (about three receiver clocks) can repeat the
       announcement that was in flight, whose line is then still readable. The
       read port has no state and returns stored data in the first clock after
       the reset.
   * - ``rst_out``
     - The raster restarts at the end of the last picture line, so the first
       line is blanking line VA. The input counts as lost until the next frame
       start, so the raster runs at the nominal total until it locks again.
       The mode is hold until a locked line 0 with ``sv_hold`` low. The line
       store's output side is cleared and fails every beat until the next
       snapshot (within one input line). The line in progress when the reset
       asserts is cut.

While a reset is asserted, no pulse, valid, ok or lock output of that domain is
asserted.

Ports
-----

.. list-table:: line_store ports
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - clk_rx, rst_rx
     - 1
     - rx
     - receiver clock and reset
   * - pix_valid, pix_line, pix_x, pix_data, pix_last, frame_start
     - 1, 10, 11, 24 x PPC, 1, 1
     - rx
     - receiver stream of the specification
   * - clk_codec, rst_codec
     - 1
     - codec
     - codec clock and reset
   * - cs_line_ready, cs_line, cs_frame_tag
     - 1, 10, 1
     - codec
     - announcement of a complete line
   * - cs_rd_slot, cs_rd_x
     - 2, 11
     - codec
     - read address (slot, beat)
   * - cs_rd_data
     - 24 x PPC
     - codec
     - beat, one clock after the address
   * - clk_out, rst_out
     - 1
     - out
     - output clock and reset
   * - ls_rd_line, ls_rd_x
     - 10, 11
     - out
     - read address (picture line, beat)
   * - ls_rd_data, ls_line_ok
     - 24 x PPC, 1
     - out
     - beat and its check, one clock after the address
   * - in_frame_start_out
     - 1
     - out
     - pulse, an input frame start

.. list-table:: out_panel ports, all in the output clock
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - clk_out, rst_out
     - 1
     - output clock and reset
   * - ls_rd_line, ls_rd_x, ls_rd_data, ls_line_ok, in_frame_start_out
     - 10, 11, 24 x PPC, 1, 1
     - line store read side
   * - dl_rd_slot, dl_rd_x, dl_rd_data, dl_valid
     - 1, 11, 24 x PPC, 1
     - decoded line read port of the specification
   * - ot_line_start, ot_line, ot_boundary
     - 1, 10, 1
     - output timing of the specification
   * - ot_locked
     - 1
     - level, the current frame started in the lock window
   * - sv_hold, in_aligned
     - 1, 1
     - unsynchronized levels from the supervisor and the receiver
   * - vid_de, vid_hs, vid_vs, vid_x, vid_y, vid_data
     - 1, 1, 1, 11, 10, 24 x PPC
     - stream to the telltale compositor

The beat addresses ``ls_rd_x``, ``cs_rd_x`` and ``dl_rd_x`` are 11 bits,
against 10 in the specification's tables, because a HUD line has 1280 beats.

Clock crossings
---------------

.. list-table:: Crossings of the line store and output timing
   :header-rows: 1

   * - Signal
     - From, to
     - Method
   * - slot tags and parity
     - rx, out
     - sync_word, applied three clocks after delivery
   * - beat count of each slot
     - rx, out
     - Gray code, sync_bit per bit
   * - frame start
     - rx, out
     - toggle through sync_bit, delayed two clocks
   * - rst_rx level
     - rx, out and codec
     - reset_sync, then sync_bit with reset value 1
   * - line announcement
     - rx, codec
     - sync_word, pulse delayed three clocks
   * - rst_codec level
     - codec, rx
     - reset_sync, then sync_bit with reset value 1
   * - sv_hold, in_aligned
     - ctrl and rx, out
     - sync_bit

A reset level is caught by a reset_sync before its sync_bit, because a
receiver or codec reset shorter than a reading clock period would otherwise pass
unseen while it clears the frame start toggle, the beat counts and the
handshakes.

The Gray-coded beat counts need the skew between their bits, from the source
register to the first synchronizer flop, below one receiver clock period
(21.4 ns on the cluster, 23.8 ns on the HUD). The held words of the two
handshakes need a path delay below two clocks of the destination. These bounds
belong in the top-level constraints, and this unit's runs do not check them.

The memories are written at the receiver clock and read at the other clocks.
A read is used only for a beat that the tags and the beat count show as written
and not yet reused, or, on the codec side, for an announced line within its
readable time.

Resources
---------

Out-of-context synthesis with Yosys (``make synth-out``, synth_ecp5 at the full
raster parameters) gives the cell counts below. ``make pnr-out`` places and
routes each module on its own with nextpnr-ecp5 (seed 1) against 46.8 MHz on
the receiver and output clocks and 93.6 MHz on the codec clock. The ports have
no pins in that run, so it needs --lpf-allow-unconstrained, and its maximum
frequencies are an estimate only. Timing sign-off belongs to the full design.
The figures are those of the tree with per-slot beat counts (runs/ls-slot-counts.md).

.. list-table:: Synthesis and out-of-context estimate, per instance
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
     - Maximum frequency, MHz
   * - line_store, cluster
     - 355
     - 48
     - 698
     - 24
     - rx 171, out 97, codec 600
   * - line_store, HUD
     - 384
     - 49
     - 730
     - 24
     - rx 181, out 112, codec 454
   * - out_panel, cluster
     - 564
     - 208
     - 440
     - 0
     - out 149, ctrl 482
   * - out_panel, HUD
     - 415
     - 196
     - 403
     - 0
     - out 155, ctrl 521

Verification
------------

The testbench (tb/out/tb_out.sv) runs both modules together in Verilator at
the real clock rates, with a source that writes the receiver stream, a
decoded line model, a codec reader and a small supervisor model. It checks
every beat of the vid_* stream and every codec read, and ``make unit-out`` runs
it on the CI rasters of the specification for both panels.

.. list-table:: unit-out scenarios, each on the cluster and the HUD
   :header-rows: 1

   * - Scenario
     - What is checked beyond the checks below
   * - steady, at input +100 ppm with oscillator -50 ppm and the reverse
     - every line of a steady live frame is live, every frame locked
   * - hold
     - hold mode shows decoded lines, or black when ``dl_valid`` is low
   * - loss_start, loss_middle, loss_end, loss_blank
     - input clock lost at output line 1, VA/2, VA-3 and VA+8, four returns
       each at different source phases, with ``in_aligned`` both dropped and
       stuck high; undelivered lines of the live frame are decoded lines
   * - stop
     - the video stops with the receiver clock running, four times, with
       ``in_aligned`` dropped and stuck high
   * - phases, at both tolerance extremes
     - twelve losses and returns spread over the frame
   * - reset_rx, reset_codec, reset_out
     - each domain reset alone in mid-traffic, with the access in the first
       clock after the reset (a line's first beat, a codec read, the raster
       restart)
   * - pattern_live
     - the colour bars and then the bit-identification pattern over live
       video, each entered and left at a frame boundary, with the lock and the
       mode running on underneath; every pattern pixel against the pattern
       model and the pattern frames signed with source 4

In every scenario the testbench checks that each line is exactly H_TOTAL
pixels long with DE, HSYNC and VSYNC in place, that every output vertical total
is inside VA + 10 to VT + VT/5, that each locked line 0 starts 0.1 to 1.3 input
lines after the input line 0, that every live line matches one input line and
is at most four input lines old at its first beat, that the output locks within
five frames after an input return, that every announced line is complete and
reads back correctly two line times after its announcement, and that no port
is active in reset. A scenario fails on any failed check, a missing result line,
a crash or a time-out. ``make unit-out`` also runs a four-state Icarus
testbench (tb/out/tb_out_x.v) on the cluster CI raster, which fails on any
unknown control output or pixel after the resets. ``tb/out/run.sh`` ends with
the count of passed and failed runs, and ``make unit-out`` takes under a
minute.

Every signature set that reaches the control clock is checked against a set
that the testbench forms from the output stream it sees: the CRC-32 of the
frame's pixels, the frame count, the source, the telltale flag and the
live-complete flag. The testbench also keeps the CRC of every whole input
frame, over the same pixels in the same order, and checks the identity of
the specification (Cluster display bridge specification, Output frame signature):
every live frame that carries no telltale, is complete and shows one input
frame must sign that input frame's CRC; steady and pattern_live need at
least three such frames. A wrong input CRC planted in the testbench
(``+fault=identity``) fails the identity check on the cluster (steady) and
the HUD (pattern_live).

``make out-full`` runs the steady scenario at both tolerance extremes, the
phases scenario with sixteen returns and pattern_live on the full rasters,
outside CI. It takes about 35 minutes on one core.

.. list-table:: Results of unit-out and out-full
   :header-rows: 1

   * - Run
     - Vertical totals, lines
     - Line 0 lag, input lines
     - Live latency, input lines, worst
     - Lock after return, frames, worst
   * - unit-out, cluster CI raster, 13 scenarios
     - 42 to 72
     - 0.20 to 1.20
     - 1.28
     - 3
   * - unit-out, HUD CI raster, 13 scenarios
     - 42 to 67
     - 0.17 to 1.23
     - 1.28
     - 3
   * - out-full, cluster, 4 runs
     - 730 to 900
     - 0.11 to 1.10
     - 2.88
     - 5
   * - out-full, HUD, 4 runs
     - 497 to 600
     - 0.11 to 1.11
     - 3.03
     - 5

All 27 unit-out runs and all 8 out-full runs passed when the table was made. At 431d609 (release 1.2), unit-out passed 47 runs (28 scenario runs, 4 pattern and signature benches, 14 planted wrong expectations that fail as they must, and the four-state run) and out-full 10 of 10, pattern_live included, with 5 to 18 live frames a run signed with their input frame's CRC. The checks were also run on
scratch copies with a planted fault, and each copy failed: a minimum blanking
of 8 lines (vertical totals of 40 lines, 26 of 27 runs failed), the beat check
removed from ``ls_line_ok`` (stale pixels after an input loss in the middle of
a line, 9 failed), a latency limit of one line in the testbench (24 failed),
and the raster line counter left without reset (the four-state run failed). A
missing testbench binary also fails every run.

Not run for these modules: gate-level simulation of the synthesized netlist, a
four-state run of the whole design, line coverage, and place and route inside
the full design. In the HUD out-full runs the shortest frame was 497 lines, not the
490-line floor, because the phases chosen never made trimming the shorter way
(the CI rasters do reach their floor of VA + 10 lines on both panels).
