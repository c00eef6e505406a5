Cluster display bridge specification
====================================

The bridge receives two 7:1 LVDS video streams from the SoC and passes them to a
1920 x 720 cluster panel and a 1280 x 480 head-up display (HUD) with at most four
lines of latency. It draws up to 32 telltale icons per panel over both outputs.
Every incoming frame is compressed to 8 bits per pixel and written to two external
SRAM banks. A frame that arrives whole, on time, with a matching CRC and a valid
counter becomes the last good frame once all of it is stored. When the input
fails, each output switches at its next frame boundary to its decoded last good
frame, and it returns to live video after five good frames. Until the first
good frame of a panel has been stored, its hold picture is a limp-home frame
that the safety controller has loaded over SPI. For bring-up and production
test, each output can show a test pattern and reports a signature of every
frame, and each SRAM bank can be tested at speed. The device is an
LFE5U-85F, speed grade 8, in the CABGA381 package.

The units are described in their own chapters: the codec (Codec chapter), SRAM
and frame store (Memory chapter), receivers (Receiver chapter), line store,
raster lock and outputs (Output chapter), telltales, SPI and supervisor (Control
chapter), and pins, clocks and resets (Top level chapter). This chapter fixes
the formats and the unit boundaries that all of them share.

Video formats
-------------

.. list-table::
   :header-rows: 1

   * - Stream
     - Active
     - Raster
     - Pixel rate
     - Link
   * - Cluster
     - 1920 x 720
     - 2080 x 750
     - 93.6 Mpixel/s
     - dual, even pixels on link A, odd on link B, 46.8 MHz
   * - HUD
     - 1280 x 480
     - 1400 x 500
     - 42.0 Mpixel/s
     - single, 42.0 MHz

Each link has four data lanes and a clock lane. A link clock carries 28 bits in
the VESA 24-bit mapping (lane 0 to 3, bit 6 first, clock pattern 1100011).

.. list-table:: VESA 24-bit mapping, bit 6 sent first
   :header-rows: 1

   * - Lane
     - Bit 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - 0
     - G0
     - R5
     - R4
     - R3
     - R2
     - R1
     - R0
   * - 1
     - B1
     - B0
     - G5
     - G4
     - G3
     - G2
     - G1
   * - 2
     - DE
     - VS
     - HS
     - B5
     - B4
     - B3
     - B2
   * - 3
     - 0
     - B7
     - B6
     - G7
     - G6
     - R7
     - R6

HSYNC and VSYNC are active high on the link. Horizontal timing is the same on
every line: DE is high for the active width starting at pixel 0 of the line,
HSYNC is high for pixels HA+16 to HA+47 (cluster) or HA+24 to HA+55 (HUD).
VSYNC is high during blanking lines VA+3 to VA+5 of the input (counting the
record line as line VA). A pixel is written {R, G, B} with R in bits 23 to 16.

The reduced rasters used in CI keep every rule and scale only the sizes.

.. list-table:: Raster parameters
   :header-rows: 1

   * - Parameter
     - Cluster
     - HUD
     - Cluster, CI
     - HUD, CI
   * - Active width HA
     - 1920
     - 1280
     - 128
     - 64
   * - Horizontal total HT
     - 2080
     - 1400
     - 192
     - 128
   * - Picture lines VA
     - 720
     - 480
     - 32
     - 32
   * - Vertical total VT
     - 750
     - 500
     - 60
     - 56
   * - Slices
     - 4 x 480
     - 2 x 640
     - 4 x 32
     - 2 x 32
   * - Pixels per link clock
     - 2
     - 1
     - 2
     - 1

Frame record line
-----------------

The SoC sends one extra DE line after the last picture line (input line VA), so
the vertical total is unchanged. The record is carried in the first five pixels
of that line, as the bytes R, G, B of pixel 0, then pixel 1, and so on. Pixels 5
to 7 are zero, and pixels 8 to HA-1 carry the training pattern described below.
DE stays high over the whole record line, HSYNC and VSYNC keep their normal
levels, and the reserved bit of lane 3 stays 0.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - sync word 0x5A3C_C3A5, most significant byte first
   * - 4 to 7
     - frame counter, most significant byte first
   * - 8 to 11
     - CRC-32 of the picture lines
   * - 12 to 13
     - CRC-16 of bytes 0 to 11
   * - 14
     - zero

The CRC-32 uses the polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and a final XOR with 0xFFFFFFFF. It runs over the bytes R, G, B of
every picture pixel in raster order (lines 0 to VA-1, pixel 0 to HA-1). On the
cluster the raster order interleaves links A and B. The CRC-16 is CRC-16/CCITT
(polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR), most
significant bit first.

A record is valid when its sync word and CRC-16 match. The frame counter is free
to take any value. The counter history is the counters of the two most recent
frames with a valid record, in order of arrival.

Training pattern
~~~~~~~~~~~~~~~~

The pattern is defined per link. Beat k of a link is the k-th beat with DE high
in the record line on that link, counting from 0. The pattern starts at beat
K0 = 8 / PPC, which is beat 4 on each cluster link (pixel 8 on link A, pixel 9 on
link B) and beat 8 on the HUD. Beat K0 + n carries the 24-bit colour word W(n)
for n = 0, 1, 2 and so on up to the end of the line.

W(n) is made of bits s[24n] to s[24n+23] of a PRBS-15 sequence, with s[24n] on
R7, then R6 to R0, G7 to G0 and B7 to B0. Read as a 24-bit number {R, G, B},
W(n) therefore has s[24n] as its most significant bit. Bits s[0] to s[14] are
the 15 seed bits, the most significant seed bit first (s[0] is seed bit 14), and
s[i] = s[i-15] XOR s[i-14] for i of 15 and more (x^15 + x^14 + 1). The seed is
0x7FFF on cluster link A and on the HUD link, and 0x2B5D on cluster link B. The
lanes carry the pattern in the VESA 24-bit mapping of the Video formats section.

.. list-table:: Test vectors, W(0) to W(5) as 24-bit {R, G, B}
   :header-rows: 1

   * - Seed
     - W(0)
     - W(1)
     - W(2)
     - W(3)
     - W(4)
     - W(5)
   * - 0x7FFF
     - FFFE00
     - 040018
     - 005001
     - E00440
     - 198055
     - 01FE04
   * - 0x2B5D
     - 56BBF7
     - 983150
     - A7E3D0
     - 48E1B2
     - 45AD9D
     - ED4C6F

The frame CRC-32 covers the picture lines only, so it does not cover the
pattern, and the record fields (bytes 0 to 14) and their CRC-16 are unchanged.
The receiver reports pattern errors in its status (pattern_error,
pattern_fault). They are never part of the verdict.

Verdict
-------

The receiver issues one verdict per input frame at the end of its record line.
The frame is good when every condition below holds, and each failed condition
sets its cause bit.

.. list-table::
   :header-rows: 1

   * - Cause bit
     - Name
     - Condition for a good frame
   * - 0
     - timing
     - every line of the frame matched the raster (DE width HA, HT between line
       starts, VA+1 DE lines, sync polarity), and the frame started within the
       period window after the previous frame start
   * - 1
     - record
     - the record is valid
   * - 2
     - crc
     - the CRC-32 in the record equals the CRC-32 of the received picture
   * - 3
     - stuck
     - the counter is not equal to both counters of the history (a counter seen
       on three consecutive frames is stuck from the third frame on)
   * - 4
     - incomplete
     - the receiver stayed aligned from the start of line 0 to the end of the
       record line

A source that sends every frame twice (counters 1, 1, 2, 2, ...) therefore gives
only good verdicts. The period window is 0.996 to 1.004 nominal frame periods,
measured on the 25 MHz control clock, and covers the assumed tolerances of
100 ppm on the link clocks and 50 ppm on the oscillator. A frame whose start
falls outside it is charged with a timing cause. The first frame after the
receiver aligns has no previous frame start and is charged with a timing cause.

Two kinds of frame get their verdict early rather than at the end of a record
line. A frame during which alignment is lost gets the incomplete, record and
crc causes when alignment drops, and the timing cause as well if a timing
failure was already seen. A frame cut short by a new frame start before its
record line gets the timing, record and crc causes in the cycle of the new
frame_start. A reset of the receiver domain alone restarts training and clears
the counter history, and the frame in progress gets no verdict. A link clock
that stops during a frame therefore gives the frame the incomplete verdict if
alignment drops before the PLL unlocks, and no verdict otherwise. A verdict
whose crossing is still in flight at the unlock is lost as well (Control
chapter, Resets).

A frame whose line VA has DE low has no record line. It gets its verdict at
the usual point, HA pixels into line VA, with the timing and record causes,
and with the crc cause unless the picture's CRC-32 is zero, because the
missing record reads as zero. The counter history is not changed, and the
next frame is judged on its own.

Faults and modes
----------------

A fault on a panel is any of these events:

- a verdict that is not good (timing, record, crc, stuck or incomplete),
- the loss of its input link clock, seen by the clock monitor,
- a frame timeout: no frame start for 1.25 nominal frame periods while the
  clock is present, measured on the 25 MHz control clock,
- the loss of receiver alignment.

Each panel has its own mode, and the panels never force each other's mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Output picture
     - Entered at a frame boundary when
   * - hold
     - the hold picture (see below)
     - power-up, or a fault since the previous boundary
   * - live
     - line store, with undelivered lines replaced by decoded ones
     - five consecutive good verdicts have arrived since the last fault and the
       raster is locked

The output frame boundary is the start of output line VA+7 (the eighth vertical
blanking line). There the mode is decided and the frame store latches the
buffer of the hold picture for the decoders. The new mode applies from output
line 0 of the next frame. The telltale overlay is blended after the mode
selection, so it is drawn in both modes.

Hold picture
~~~~~~~~~~~~

The frame store's latch at each output frame boundary chooses the picture
that the decoders read until the next boundary:

1. the last good frame, if one exists;
2. otherwise the valid limp-home frame of the panel, if no frame of that panel
   has been committed since power-up (the last control reset);
3. otherwise nothing, and the panel shows black.

Decoded lines of this picture replace undelivered lines in live mode as well,
and telltales are drawn over it in every mode. A limp-home frame is valid once
a load of it has been committed (Control interface chapter, Limp-home frame).
The first commit of a good frame of a panel hides its limp-home frame until
the next control reset, so once a good frame has been stored the panel does
not return to the limp-home picture. After an SRAM reset discards the last
good frame it shows black, as in release 1.0. The rules for entering and leaving
live mode are not changed by the limp-home frame.

Raster lock
-----------

The output rasters run from the local 25 MHz oscillator, 0.25% (cluster) and
0.39% (HUD) slower than nominal input, and lock to their inputs by choosing the
length of each vertical blanking in whole lines, so no line is ever shorter
than HT. Output line 0 starts at the first blanking-line end that falls at least
0.1 line after input line 0 started, which places it 0.1 to 1.3 lines behind the
input. This window is taken between the internal frame starts. At the pins,
from the first DE beat of input line 0 at the receiver to the first DE beat of
output line 0 at the transmitter, it is 0.119 to 1.314 lines on the cluster
and 0.113 to 1.304 lines on the HUD, the fixed receiver and transmitter delays
included (Output chapter, Delays to the pins). With the assumed tolerances the
lag then stays below 3.25 lines over the picture, inside the four-line cap and
the four-line store. Without input the
output runs at its nominal vertical total. When the input returns, each
blanking is stretched by at most 150 lines (cluster) or 100 lines (HUD), or
trimmed to a minimum of 10 lines, whichever closes the phase error sooner. The
raster is locked when line 0 started inside the 0.1 to 1.3 line window. A frame
whose line 0 started outside it is shown as in hold, because only a locked
start bounds the live latency. The derivation and the assumed panel ranges are
in the Output chapter.

Codec bitstream
---------------

Each slice line of width W pixels (480 cluster, 640 HUD) is coded into exactly
8W bits (3,840 or 5,120 bits, 240 or 320 words of 16 bits). Bits are packed most
significant bit first: the first bit of the line is bit 15 of word 0. A line
that ends short is padded with zeros to the budget. Slices are coded
independently, and each slice has its own previous-line state.

Colour transform. The coder works in reversible YCoCg-R. Shifts are arithmetic.

::

   Co = R - B          t = B + (Co >> 1)     Cg = G - t       Y = t + (Cg >> 1)
   t  = Y - (Cg >> 1)  G = Cg + t            B  = t - (Co >> 1) R = B + Co

Y has the range 0 to 255, and Co and Cg -255 to 255. After decoding, each of R,
G and B is clamped to 0 to 255.

Prediction. Pixel i of a slice line uses its left neighbour a (reconstructed
pixel i-1), the pixel above b and the pixel above-left c (previous reconstructed
line of the slice). Each component is predicted on its own.

.. list-table::
   :header-rows: 1

   * - Case
     - Prediction P
   * - restart line (line mod 16 = 0), i = 0
     - 128 for Y, 0 for Co and Cg
   * - restart line, i > 0
     - a
   * - other line, i = 0
     - b
   * - other line, i > 0
     - MED: min(a, b) if c >= max(a, b), max(a, b) if c <= min(a, b), else
       a + b - c

Groups and quantization. The line is coded in groups of four pixels, N = W/4
groups. Each group g has a quantization parameter qp(g) from rate control. qp
0 to 13 selects the shifts of the table below, and qp 14 is the reserve mode.

.. list-table::
   :header-rows: 1

   * - qp
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - shift sY
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
   * - shift sC
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
     - 7

For a residual e = x - P and shift s, the quantized value is q = e when s = 0,
and otherwise q = sign(e) x ((abs(e) + 2^(s-1)) >> s). The reconstruction is
x' = clamp(P + q x 2^s) to the component's range. The next pixel predicts from
x', never from the source.

Normal group (qp 0 to 13). For each component, n is the smallest number of bits
that holds all four values q in two's complement (n = 0 when all four are zero,
so the values are not sent). n is coded against the previous group's n of the
same component in the same line (0 before group 0):

.. list-table::
   :header-rows: 1

   * - n minus previous n
     - Code
   * - 0
     - 0
   * - +1
     - 10
   * - -1
     - 110
   * - other
     - 111 followed by n in 4 bits

The group is sent as the size codes of Y, Co and Cg, then pixels 0 to 3, each
as qY, qCo and qCg in nY, nCo and nCg bits.

Reserve group (qp 14). Only pixel 0 is measured: for each component q =
clamp(quantized e of pixel 0 with shift 4) to 5 bits (Y, -16 to 15) or 6 bits
(Co and Cg, -32 to 31). All four pixels then reconstruct as x' = clamp(P + q x
16), each with its own prediction. The group is sent as qY, qCo, qCg, 17 bits.
The previous n of every component is set to 0 after a reserve group.

Rate control. Each group has a step qp(g), 0 to 13, and a mode m(g), which is
qp(g) for a normal group and 14 for a reserve group. Let U be the bits used by
groups 0 to g-2 (zero for g < 2), c the bits of group g-2 (32 for g < 2), and
d = U - 32 x (g-1) for g >= 2 (zero otherwise). qp(g) steps from qp(g-1) (QINIT
for g = 0) and is clamped to 0 to 13:

- +2 when d > D_HI2 and c > 32,
- +1 when d > D_HI and c > 32,
- -1 when d < D_LO and c < 32,
- 0 otherwise.

Group g is a reserve group when

  8W - U - worst(m(g-1)) - worst(qp(g)) < 17 x (N - g - 1)

and a normal group at qp(g) otherwise, where worst(q) is the largest cost of a
group at q, worst(14) = 17 and worst(m(-1)) = 0. Because every group costs at
most worst of its mode, this keeps 8W - U - worst(m(g-1)) >= 17 x (N - g) at
every group, so the line never exceeds its budget. The constants QINIT, D_HI,
D_HI2 and D_LO, and the table worst(q), are given once, in the codec parameter
header (rtl/codec/codec_params.vh and model/codec_params.h, which the bit-exact
test keeps identical).

Stored frames
-------------

Each bank is a 2M x 18 pipelined synchronous SRAM with no bus-turnaround cycles.
Bits 15 to 0 carry data. The stored frames do not use the parity bits, which
only the board test of bank A writes and reads (Board test). A stored slice line is
its budget in words followed by one CRC word: 241 words for a cluster slice and
321 for a HUD slice (17 and 17 in the CI rasters).

.. list-table:: Bank assignment
   :header-rows: 1

   * - Bank
     - Pins
     - Slices
   * - A
     - top, banks 0 and 1
     - cluster 0 and 1, HUD 0
   * - B
     - lower left and bottom, banks 6 and 8
     - cluster 2 and 3, HUD 1

Each panel has four buffers in each bank, identified by the buffer code k.
Codes 0 and 1 are the two buffers of stored input frames, and codes 2 and 3
are the two limp-home buffers (limp-home index 0 and 1, k = 2 + index). The
word address of line l of slice s of buffer k in a bank is
base(panel, k) + (l x S + s') x L, where S is the number of the panel's slices
in the bank (2 cluster, 1 HUD), s' the slice's index within the bank and L the
record length (241 or 321). The limp-home buffers have exactly the format of
stored frames.

.. list-table:: Buffer bases at full size, words, the same in both banks
   :header-rows: 1

   * - Buffer
     - Code k
     - Base
     - Length
   * - cluster 0
     - 0
     - 0
     - 347,040
   * - cluster 1
     - 1
     - 347,040
     - 347,040
   * - HUD 0
     - 0
     - 694,080
     - 154,080
   * - HUD 1
     - 1
     - 848,160
     - 154,080
   * - free
     -
     - 1,002,240
     - 46,336
   * - cluster limp-home 0
     - 2
     - 1,048,576
     - 347,040
   * - HUD limp-home 0
     - 2
     - 1,395,616
     - 154,080
   * - cluster limp-home 1
     - 3
     - 1,549,696
     - 347,040
   * - HUD limp-home 1
     - 3
     - 1,896,736
     - 154,080
   * - free
     -
     - 2,050,816
     - 46,336

The limp-home buffers of index 1 lie 501,120 words (one cluster and one HUD
buffer) above those of index 0. Their bases are the same on the CI rasters,
where only the record length (17 words) and the line count (32) shrink, so a
cluster limp-home buffer uses 1,088 words and a HUD one 544 words of each bank
there. The bases of the normal buffers on the CI rasters are in the Memory
chapter (Address map).

The line CRC is CRC-16/CCITT (polynomial 0x1021, no reflection, no final XOR)
over the data words of the record, most significant bit first, with the initial
value {seq[3:0], k[0], k[1], l[9:0]}. seq is the frame's store sequence number,
a 4-bit count per panel that the frame store advances each time it starts to
store a frame, and l the line. Limp-home records use seq = 0, so their seed
bits 11 and 10 are 0 and 1 (k = 2) or 1 and 1 (k = 3). Bit 11 carries k[0] and
bit 10 carries k[1] so that the records of buffers 0 and 1 are bit-identical
to release 1.0, whose seed had the buffer in bit 11 and a zero in bit 10. A
line left over from an older frame, or read from another buffer, fails its
check with high probability.

Limp-home load stream
~~~~~~~~~~~~~~~~~~~~~

A limp-home frame is produced offline from a picture by the project's host
command (``limp_stream``, on the codec model), which writes the load stream for
one panel and one target index and reports its CRC-32. The bridge stores the
words as they come, so the host command does all the coding.

The stream carries the words of the target buffer of both banks in turn:
stream word 2n is word n of the buffer in bank A and stream word 2n+1 is word n
of the buffer in bank B, each counted from the buffer's base in its bank. Each
word is sent as two bytes, the high byte first. Because the seeds depend on
the buffer code, a stream is valid only for the index it was made for, and the
controller reads the target index from LH_STATUS after the start (Control
interface chapter, Limp-home frame).

.. list-table:: Stream sizes
   :header-rows: 1

   * - Panel
     - Words per bank
     - Stream words
     - Stream bytes
     - Bytes, CI rasters
   * - cluster
     - 347,040
     - 694,080
     - 1,388,160
     - 4,352
   * - HUD
     - 154,080
     - 308,160
     - 616,320
     - 2,176
   * - both
     -
     - 1,002,240
     - 2,004,480
     - 6,528

The stream CRC-32 uses the polynomial 0x04C11DB7, most significant bit first,
no reflection, initial value 0xFFFFFFFF and no final XOR, over every byte of
the stream in order. This is the convention of ``crc32_byte`` in
``rtl/common/crc.vh``. Note that it differs from the frame record's CRC-32
(Frame record line), which has a final XOR.

Telltales
---------

The icon store holds 32 icons of 64 x 64 pixels at 4-bit coverage. Each panel has
32 slots with an enable, an icon number, a position (x, y of the icon's top-left
pixel) and an RGB colour. The icon covers columns x to x+63 and lines y to y+63
and is clipped at the edges of the active area. A higher slot is drawn over a
lower one: each pixel takes the highest enabled slot whose coverage there is not
zero. With coverage c (0 to 15) and alpha = c + (c >> 3) (0 to 16), each colour
channel becomes (colour x alpha + video x (16 - alpha) + 8) >> 4.
Every word of the icon store is zero (transparent) after configuration, and no
reset clears it, so an icon row that was never written draws nothing.

Bring-up and production test
----------------------------

Release 1.2 adds three functions for the bring-up of a board and for its
production test, which cannot be had from outside the FPGA. Each output can
show a test pattern, each output reports a signature of every frame that it
sends, and each SRAM bank can be tested at speed through its own pins. While
no pattern is selected and no board test runs, the rules of the sections
above hold unchanged. The registers are described in the Control interface
chapter (Bring-up and production test registers).

Test pattern
~~~~~~~~~~~~

Each panel has a pattern selection and a colour for the solid pattern, both
kept in the control domain. The output takes the newest selection and colour
at each output frame boundary and applies them from line 0 of the next frame,
so a frame never changes pattern part-way. The pattern replaces the picture at
the compositor's input in live and in hold, and the telltales are drawn over
it as in every mode. The mode state machine, verdict counting, commits,
fetches and the raster lock run on underneath, so clearing the selection
returns the panel at the next boundary to whatever mode it is in by then.

A pixel is {R, G, B} with R in bits 23 to 16, x is the active column from 0
to W - 1, and W is the active width HA (1920 cluster, 1280 HUD, 128 and 64 on
the CI rasters). Every line of a pattern is the same.

.. list-table:: Pattern selection
   :header-rows: 1
   :widths: 10 22 68

   * - Selection
     - Pattern
     - Pixel at column x
   * - 0, 5, 6, 7
     - off
     - the picture of the panel's mode
   * - 1
     - solid colour
     - the pattern colour
   * - 2
     - eight colour bars
     - bar b = x / (W / 8), in the order FFFFFF, FFFF00, 00FFFF, 00FF00,
       FF00FF, FF0000, 0000FF, 000000 for b = 0 to 7 (bars of 240 pixels on
       the cluster and 160 on the HUD)
   * - 3
     - horizontal grey ramp
     - {g, g, g} with g = floor(256 x / W)
   * - 4
     - bit identification
     - the bands of the table below

Bit identification
~~~~~~~~~~~~~~~~~~

In the bit-identification pattern each colour bit is set alone in one band of
columns and cleared alone in a second band. Band k covers the columns kB to
kB + B - 1 for k = 0 to 47. Band k below 24 carries only bit 23 - k, with the
value 1 << (23 - k), and band 24 + k carries every bit but bit 23 - k, with
the value FFFFFF ^ (1 << (23 - k)). Columns from 48B on are black.

On the cluster, every odd column x, which link B carries, holds the
complement of the even column x - 1 beside it (FFFFFF ^ its value), so the
black columns are white in their odd columns. Without the complement, bands
of even width hold equal even and odd pixels, and a swap of the links or of a
lane pair would leave the picture unchanged. The cluster band is made even
for the same reason, so that every band holds whole pixel pairs. The HUD has
a single link and no complement.

.. list-table:: Band width
   :header-rows: 1

   * - Raster
     - Band width B
     - Band columns
     - Black columns
   * - cluster, W = 1920
     - 2 x floor(1920 / 96) = 40
     - 0 to 1,919 (48 x 40 = 1,920)
     - none
   * - HUD, W = 1280
     - floor(1280 / 48) = 26
     - 0 to 1,247 (48 x 26 = 1,248)
     - 1,248 to 1,279
   * - cluster, CI, W = 128
     - 2 x floor(128 / 96) = 2
     - 0 to 95
     - 96 to 127
   * - HUD, CI, W = 64
     - floor(64 / 48) = 1
     - 0 to 47
     - 48 to 63

The table gives each band's value on link A and on the HUD, with the lane and
lane bit that carry the colour bit in the VESA 24-bit mapping (Video formats,
bit 6 sent first). On the cluster the odd columns of band k carry the value
of band 24 + k and those of band 24 + k the value of band k. Band k spans the
columns 40k to 40k + 39 on the cluster and 26k to 26k + 25 on the HUD.

.. list-table:: Bit-identification bands
   :header-rows: 1

   * - Band, bit set
     - Colour bit
     - Lane, lane bit
     - Value
     - Band, bit cleared
     - Value
   * - 0
     - R7 (bit 23)
     - 3, bit 1
     - 800000
     - 24
     - 7FFFFF
   * - 1
     - R6 (bit 22)
     - 3, bit 0
     - 400000
     - 25
     - BFFFFF
   * - 2
     - R5 (bit 21)
     - 0, bit 5
     - 200000
     - 26
     - DFFFFF
   * - 3
     - R4 (bit 20)
     - 0, bit 4
     - 100000
     - 27
     - EFFFFF
   * - 4
     - R3 (bit 19)
     - 0, bit 3
     - 080000
     - 28
     - F7FFFF
   * - 5
     - R2 (bit 18)
     - 0, bit 2
     - 040000
     - 29
     - FBFFFF
   * - 6
     - R1 (bit 17)
     - 0, bit 1
     - 020000
     - 30
     - FDFFFF
   * - 7
     - R0 (bit 16)
     - 0, bit 0
     - 010000
     - 31
     - FEFFFF
   * - 8
     - G7 (bit 15)
     - 3, bit 3
     - 008000
     - 32
     - FF7FFF
   * - 9
     - G6 (bit 14)
     - 3, bit 2
     - 004000
     - 33
     - FFBFFF
   * - 10
     - G5 (bit 13)
     - 1, bit 4
     - 002000
     - 34
     - FFDFFF
   * - 11
     - G4 (bit 12)
     - 1, bit 3
     - 001000
     - 35
     - FFEFFF
   * - 12
     - G3 (bit 11)
     - 1, bit 2
     - 000800
     - 36
     - FFF7FF
   * - 13
     - G2 (bit 10)
     - 1, bit 1
     - 000400
     - 37
     - FFFBFF
   * - 14
     - G1 (bit 9)
     - 1, bit 0
     - 000200
     - 38
     - FFFDFF
   * - 15
     - G0 (bit 8)
     - 0, bit 6
     - 000100
     - 39
     - FFFEFF
   * - 16
     - B7 (bit 7)
     - 3, bit 5
     - 000080
     - 40
     - FFFF7F
   * - 17
     - B6 (bit 6)
     - 3, bit 4
     - 000040
     - 41
     - FFFFBF
   * - 18
     - B5 (bit 5)
     - 2, bit 3
     - 000020
     - 42
     - FFFFDF
   * - 19
     - B4 (bit 4)
     - 2, bit 2
     - 000010
     - 43
     - FFFFEF
   * - 20
     - B3 (bit 3)
     - 2, bit 1
     - 000008
     - 44
     - FFFFF7
   * - 21
     - B2 (bit 2)
     - 2, bit 0
     - 000004
     - 45
     - FFFFFB
   * - 22
     - B1 (bit 1)
     - 1, bit 6
     - 000002
     - 46
     - FFFFFD
   * - 23
     - B0 (bit 0)
     - 1, bit 5
     - 000001
     - 47
     - FFFFFE

A fault between the transmitter's input and the panel moves colour bits to
other lane positions. The band of a colour bit then shows the bit that the
fault put in its position, so the bands of the bits involved appear
exchanged. A frame grabber that decodes the VESA 24-bit mapping reads every
value of the table exactly. On a panel the bands of the upper bits of each
colour are plainly coloured, while those of the lowest bits look black (bit
set alone) or white (bit cleared alone), so a panel shows the faults that
reach the upper bits and a frame grabber shows all of them. A fault on
link B alone shows only in the odd columns, on the complement values.

.. list-table:: Link faults in the bit-identification pattern
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Colour bits read in each other's band
     - Seen as
   * - lane 0 bit order reversed
     - R0 and G0, R1 and R5, R2 and R4
     - R3 in place
   * - lane 1 bit order reversed
     - G1 and B1, G2 and B0, G3 and G5
     - G4 in place
   * - lane 2 bit order reversed
     - B2, B3 and B4 with DE, VSYNC and HSYNC
     - no stable picture, because the timing is lost
   * - lane 3 bit order reversed
     - R7 and B7, G6 and B6, and R6 with the reserved bit
     - R6 reads 0, so band 1 is black. G7 in place
   * - lanes 0 and 1 of one link exchanged
     - R0 and G1, R1 and G2, R2 and G3, R3 and G4, R4 and G5, R5 and B0,
       G0 and B1
     - all 14 bands of the two lanes moved
   * - lanes 0 and 3 of one link exchanged
     - R0 and R6, R1 and R7, R2 and G6, R3 and G7, R4 and B6, R5 and B7, and
       G0 with the reserved bit
     - G0 reads 0, so band 15 is black
   * - lanes 1 and 3 of one link exchanged
     - G1 and R6, G2 and R7, G3 and G6, G4 and G7, G5 and B6, B0 and B7, and
       B1 with the reserved bit
     - B1 reads 0, so band 22 is black
   * - lane 2 exchanged with any other lane of its link
     - DE, HSYNC and VSYNC moved
     - no stable picture
   * - lane i of link A exchanged with lane i of link B (cluster)
     - every colour bit of lane i inverted in every column, that is every
       pixel XOR 3F0100 (lane 0), 003E03 (lane 1), 00003C (lane 2) or
       C0C0C0 (lane 3)
     - a tint over the whole pattern. The timing is kept, because DE, HSYNC
       and VSYNC are the same on both links
   * - links A and B exchanged (cluster)
     - every pixel inverted
     - the pattern in negative, band k looking like band 24 + k

A lane reversed alone points to the board or the panel. A transmitter whose
serializer sent its lane words in the other order (Receiver chapter,
Transmitter) would reverse every lane, lane 2 included, and would show as no
stable picture on every pattern.

Output frame signature
~~~~~~~~~~~~~~~~~~~~~~

Each panel computes a CRC-32 of every active pixel of each output frame at
the transmitter's input, after the telltales. It has exactly the definition
of the frame record's CRC-32 (Frame record line) and runs over the bytes R, G,
B of the pixels in raster order, the cluster's columns taken as x = 0, 1, 2
and so on, which interleaves links A and B as in the record.

A frame, for the signature, is the active pixels between two rising edges of
the output VSYNC. At each rising edge that follows at least one active pixel,
the panel forms the set of the table below for the frame that ends there and
sends it to the control domain as one word. A rising edge with no active
pixel since the previous one or since the output domain's reset gives no set.
The control side keeps the newest set. A set is dropped when the one before
it has not yet been taken into the control domain, so the control side always
holds one whole set, and a dropped set shows as a gap in the frame numbers.

.. list-table:: Signature set
   :header-rows: 1
   :widths: 14 8 78

   * - Field
     - Bits
     - Meaning
   * - crc
     - 32
     - CRC-32 of the frame's active pixels
   * - frame
     - 16
     - the number of the frame, counted from 0 at the first frame after the
       output domain's reset and wrapping at 65,536
   * - source
     - 3
     - the frame source of the table below
   * - drawn
     - 1
     - a telltale pixel with coverage above zero was drawn in the frame
   * - complete
     - 1
     - in a live frame, every line came from the line store. Set in every
       other source

.. list-table:: Frame source
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Source
     - The frame is
   * - 4
     - pattern
     - a frame for which a pattern was selected, in any mode
   * - 1
     - live
     - otherwise, a frame that the output shows live (sv_hold low and
       line 0 started locked)
   * - 3
     - limp-home
     - otherwise, a frame for which the latch took a limp-home buffer
   * - 2
     - hold
     - otherwise, a frame for which the latch took the last good frame
   * - 0
     - black
     - otherwise, a frame for which the latch took no buffer

The source is decided as line 0 of the frame starts, from the mode that the
output applies to the frame and the buffer latched at the boundary before
it. A frame whose line 0 does not start locked is therefore reported as
hold, limp-home or black, as it is shown (Raster lock). A hold frame whose
latch a codec reset clears during the frame keeps its source, and its CRC
covers the black lines that follow the reset.

The control side copies the newest set into a read shadow when a read takes
its snapshot of CL_SIGNATURE (HUD_SIGNATURE), that is at the fetch of the
register's first byte or of the first byte of a transaction that starts
inside it, and both CL_SIGNATURE and CL_SIGNATURE_CRC return the shadow. A
read of the eight bytes from CL_SIGNATURE on, in one transaction or in two
with CL_SIGNATURE first, therefore gives one set. A read that starts at
CL_SIGNATURE_CRC does not refill the shadow, so its CRC can belong to an
older set than a later read of CL_SIGNATURE shows.

In a live frame with complete set and drawn clear, the CRC equals the record
CRC-32 of the input frame shown, so a production test station can compare it
with the CRC that its own source put in the record, without a camera. For
hold, limp-home and pattern frames the bit-exact model predicts the CRC, and
its host command ``bringup_signatures`` prints each pattern's signature for a
raster and a colour. A telltale changes the CRC of every frame in which it is
drawn, and drawn says so.

The signature is taken before the serializer. It cannot see the bit order of
a lane, a lane, lane pair or link exchange, the LVDS pins, the board or the
panel, which the bit-identification pattern shows. It covers the active
pixels only, so blanking, sync timing and the vertical total are not in it.
A frame whose set is dropped or overwritten before it is read is not checked,
and the frame numbers show it. Two different frames give the same CRC with a
probability of 2^-32.

Board test
~~~~~~~~~~

Each SRAM bank has a test engine that is a client of its bank controller. It
uses the controller's burst jobs and turnaround, so the test runs at the SRAM
clock on the real pins and wiring. A test owns the whole bank while it runs,
and the frame store gives the bank up to it only after every buffer that a
decoder could read has been released (Entry and exit below).

Protocol
^^^^^^^^

Every command is a write of BT_COMMAND with the key 0x4254 in bits 31 to 16.

.. list-table:: BT_COMMAND words
   :header-rows: 1

   * - Word
     - Command
   * - 0x42540101
     - start a test of bank A
   * - 0x42540201
     - start a test of bank B
   * - 0x42540301
     - start a test of both banks
   * - 0x42540002
     - stop every test that is entering or running, whatever bits 9 and 8
       hold

A test of both banks must be started by one command, because a start is
refused while any test is entering or running. The controller proceeds as
follows.

1. Read USERCODE and go on only if it is 0x43440102 or a later release.
   Releases 1.0 and 1.1 ignore every access to the board test registers
   (Control interface chapter, Earlier images).
2. Write the start word. BT_STATUS shows entering for each started bank, or
   a refusal cause. The start clears the results of the started banks, ends
   a running limp-home load and makes both panels' limp-home frames invalid.
3. Poll BT_STATUS until each started bank shows done or aborted. Entry takes
   at most 20.12 ms and the march about 131 ms (Test time).
4. A bank passed when it shows pass. Otherwise BT_A_ERRORS (BT_B_ERRORS)
   holds the error count and the element of the first failure, and
   BT_A_ADDR, BT_A_EXPECT and BT_A_READ give its address and its expected
   and read words.
5. Load the limp-home frames again if they are needed.

The stop word ends every test that is entering or running, and each of them
shows aborted. The results of a bank stay readable until the next accepted
start of that bank or a control reset. State and results cross from the SRAM
clock as one word, so a read that shows done finds the final results in the
result registers. A stop shows aborted at once, and the results then take the
engine's last report a few control clocks later. During a test the results
are a copy at most a few control clocks old, and the registers of a bank can
come from different copies.

A command that is not accepted changes nothing but the cause bits of
BT_STATUS. A refused start or stop replaces them with every cause of the
table that holds for it. A command with 0 or 3 in bits 1 to 0 is ignored
whatever its key, and a stop with the right key while no test is entering or
running is ignored without a cause. The causes clear at the next accepted
start and at a control reset.

.. list-table:: Refused commands
   :header-rows: 1
   :widths: 14 56 30

   * - Cause bit
     - Refused when
     - Note
   * - 16, wrong key
     - a start or stop carries a key other than 0x4254
     -
   * - 17, a test runs
     - a start while a test of either bank is entering or running, or has
       been stopped and its end has not yet come back from the SRAM clock
     - decided on the state before the clock of the write
   * - 18, SRAM in reset
     - a start while the SRAM domain is in reset
     -
   * - 19, no bank
     - a start with bits 9 and 8 both clear
     -

Two limp-home requests meet a board test. A limp-home start while a test is
entering or running is refused with the LH_STATUS cause board test running.
A load that is running when a test is accepted fails with the LH_STATUS
cause board test started (Control interface chapter, Limp-home frame).

March
^^^^^

The engine tests a bank of N = 2^TEST_BITS words at word addresses a
(21 bits), with TEST_BITS = 21 at full size and 10 on the CI rasters. The
word width W is 18 on bank A (dq[15:0], with dqp[1:0] as bits 17 and 16) and
16 on bank B, whose parity pins are strapped. Two address-unique words are
used, because the data bus is narrower than the address.

- L(a) has bit i equal to a[i], so it carries the low W address bits.
- H(a) has bit i equal to a[16 + (i mod 5)], so it carries the high five
  address bits, repeated.
- ~ is the complement over W bits.

.. list-table:: March elements
   :header-rows: 1
   :widths: 8 16 52 12 12

   * - Element
     - Address order
     - Operations
     - Reads
     - Writes
   * - E0
     - ascending
     - write L(a)
     -
     - N
   * - E1
     - ascending
     - read, expect L(a), then write ~L(a)
     - N
     - N
   * - E2
     - descending
     - read, expect ~L(a), then write H(a)
     - N
     - N
   * - E3
     - descending
     - read, expect H(a), then write ~H(a)
     - N
     - N
   * - E4
     - ascending
     - read, expect ~H(a)
     - N
     -
   * - E5
     - i = 0 to W - 1
     - walking ones, write 1 << i at address i, then read the W words back
     - W
     - W
   * - E6
     - i = 0 to W - 1
     - walking zeros, write ~(1 << i) at address i, then read back
     - W
     - W
   * - E7
     - 0, then 1 << j for j = 0 to 20
     - write 0 at address 0 and j + 1 at address 1 << j, then read address 0
       and the 21 others back in the same order
     - 22
     - 22
   * - E8
     - address 0, bank A only
     - write 0 with both bytes, write 3FFFF with byte b only (BWb#, dq[15:8]
       and dqp[1]), read and expect 2FF00, write 0 with both bytes, write
       3FFFF with byte a only (BWa#, dq[7:0] and dqp[0]), read and expect
       100FF
     - 2
     - 4

E1 to E4 run in blocks of K = min(256, N) consecutive addresses. Each block
is read whole in the element's address order and then written in the same
order, so that every burst keeps one direction of the bus. A read compares
all W bits, and every word that differs counts one error, up to 65,535. The
first mismatch in time records its element, address, expected word and read
word. On bank B the expected and read words have bits 17 and 16 zero.

Fault classes
^^^^^^^^^^^^^

The fault list of each bank is set by what the FPGA can reach. Both banks
wire 21 address lines, their data lines, the clock, CE1# and WE#, and the
march covers them. Bank A also wires its parity pins, which have input
registers from release 1.2 on, and its byte write enables BWa# and BWb#,
which its controller drives (both low for normal writes). The other controls
of bank A (CEN#, OE#, ADV/LD#, CE2, CE3#, ZZ, MODE) and CEN# and OE# of bank
B are constant levels. Such a control stuck at its enabling level cannot be
seen and changes nothing, and one stuck at its disabling level stops the
reads or the part, which fails E1 or E2 in every bit.

Bank B's strapped pins are beyond the FPGA's reach: DQPa and DQPb (pull-down
resistors), CE2 (tied high), CE3#, ADV/LD#, BWa#, BWb#, ZZ and MODE (tied
low), as listed in the Top level chapter (SRAM pins). A strap at its
disabling level fails the whole bank without naming the pin, and no other
fault of these pins can be found.

Several arguments recur in the table. E1 and E2 expect complementary words
at every address, so a word that no write reaches fails in every bit in one
of them. L(a) takes both values on every bit and differs between any two
addresses in the low W bits. When a fault makes two addresses share one word,
the later write of E0 leaves the lower address a wrong word if they differ
below bit W, and otherwise the complement that E1 writes at the lower address
is read at the upper one. Only the first failure in time is recorded, so
for most faults it is in E1, and the table says how its address and words
point to the line. E5 to E8 find the faults that pass E0 to E4.

.. list-table:: Fault classes and the elements that find them
   :header-rows: 1
   :widths: 26 10 64

   * - Fault
     - Banks
     - Found by
   * - address line j stuck at 0 or 1
     - A, B
     - E1. The first failure is at address 0 with the read word 1 << j for
       j below W, or at address 1 << j above it. On the CI rasters, where
       E0 to E4 reach only lines 0 to 9, E7 finds the others, and its first
       failure reads j + 1 at address 0
   * - two address lines shorted
     - A, B
     - E1 and E7, by the same aliasing
   * - data line i stuck at 0 or 1 (parity lines of bank A included)
     - A, B
     - E1, with expected and read words differing in bit i (E2 for the
       parity lines on the CI rasters, where L has them 0)
   * - two data lines shorted
     - A, B
     - E1 at the first address whose L differs in the two bits, or E5 and
       E6 where L never differs in them (the parity pair on the CI
       rasters)
   * - write data that misses its hold time
     - A, B
     - E1. Each word of a burst is written with the next word's data, and
       L(a) differs from L(a + 1)
   * - CE1# stuck high
     - A, B
     - E1 or E2, because no write reaches the SRAM
   * - CE1# stuck low
     - A, B
     - not found. The idle and deselect cycles become reads (WE# is high
       in them), which change no word and whose data falls in clocks that
       the bank does not capture. The only sign is the 3.27 ns drive
       overlap after each write-to-read turn that the deselect cycle
       otherwise avoids (Memory chapter, SRAM I/O timing budget), which the
       SRAM model reports and the engine cannot see
   * - WE# stuck high
     - A, B
     - E1 or E2, because no write takes effect
   * - WE# stuck low
     - A, B
     - E1, because every read becomes a write and no read returns data
   * - BWa# or BWb# stuck high
     - A
     - E1 or E2, because that byte is never written
   * - BWa# or BWb# stuck low
     - A
     - E8 only, which reads 3FFFF in place of 2FF00 or 100FF. Every other
       write enables both bytes, so this fault is harmless in service
   * - BWa# and BWb# exchanged or shorted
     - A
     - E8
   * - byte write enables, parity and other straps
     - B
     - beyond reach, see above

Test time
^^^^^^^^^

The engine uses the bank controller's burst states (Memory chapter, Board
test). Every burst follows the two pick clocks of the controller, and a read
burst also waits six clocks for its last word before the next pick, so a
write burst of n words takes n + 2 clocks and a read burst n + 8. A block of
E1 to E3 is one read and one write burst of K words, and the block
turnaround is therefore 10 clocks. E0 writes and E4 reads in bursts of K, E5
to E7 make one burst each way, and each half of E8 is a write burst of two
words and a read burst of one. No other traffic uses the bank during a test.

.. list-table:: Clocks of a full-bank test, N = 2,097,152, K = 256, N / K = 8,192
   :header-rows: 1

   * - Element
     - Clocks
     - Full size
   * - E0
     - N + 2 N / K
     - 2,113,536
   * - E1, E2, E3, each
     - 2N + 10 N / K
     - 4,276,224
   * - E4
     - N + 8 N / K
     - 2,162,688
   * - E5 and E6, each
     - (W + 2) + (W + 8)
     - 46 (A), 42 (B)
   * - E7
     - (22 + 2) + (22 + 8)
     - 54
   * - E8
     - 2 x ((2 + 2) + (1 + 8))
     - 26 (A only)
   * - total
     - 8N + 40 N / K plus E5 to E8
     - 17,105,068 (A), 17,105,034 (B)

At the specification's 131.01 MHz the march takes 17,105,068 / 131.01 MHz
= 130.56 ms on bank A and the same within 1 us on bank B, and at the
generated 130.71 MHz it takes 130.86 ms. The banks have their own engines
and buses, so a test of both banks takes the same time. Entry waits at most
for the longest output frame of either panel, VT + VT/5 lines, which is
900 x 22.28 us = 20.05 ms on the cluster and 600 x 33.46 us = 20.08 ms on
the HUD, and then for the bank's queued work to retire. At most that is its
three write FIFOs full at 1,024 words (8 cluster records of 256 clocks and
3 HUD records of 336) and one fetch of each panel with a retry of every
slice (2 x 500 + 2 x 331 clocks), 4,718 clocks or 36 us at 131 MHz. Entry
thus takes at most 20.08 + 0.04 = 20.12 ms, and a test ends within about
151 ms of its start. On the CI rasters (N = 1,024, N / K = 4) the march takes
8,524 clocks on bank A and 8,490 on bank B, about 65 us.

Entry and exit
^^^^^^^^^^^^^^

An accepted start enters the test in three steps.

1. The frame store clears both panels' last good frames and closes the frame
   being written without a commit, as a codec reset does, so a verdict that
   arrives later commits nothing. The encoders drop lines until the first
   input line 0 after no test is entering or running, and a commit needs a
   frame that started after that. The limp-home show levels are ignored, and
   the supervisor clears both limp-home valid flags.
2. The frame store waits for the next output frame boundary of both panels,
   where the latch takes no buffer and the decoders stop fetching, and for
   every write and fetch of the bank to retire.
3. The engine then owns the bank and runs the march.

No buffer that a decoder has latched is therefore ever written by the test.
A fetch that still arrives while a test owns the bank is answered as a
failed line without using the bus. Both panels are affected by a test of
either bank, because every stored frame spans both banks, and a bank that
is not tested carries no traffic while the other is tested.

The test ends when the march is done, at a stop, or at an SRAM reset, and
the bank then returns to normal traffic. Live video, the telltales and the
mode state machine run on throughout. Hold shows black with the telltales
from the boundary of step 2 until a good frame that started after the test
has been committed. The limp-home frames stay invalid until they are loaded
again, and a reloaded one is shown only while no good frame has been
committed since power-up (Hold picture).

Resets and the bring-up functions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Reset alone
     - Pattern
     - Signature
     - Board test
   * - rst_ctrl
     - Selection and colour return to zero, and the output shows the mode's
       picture from its next boundary.
     - The newest set, the shadow and the valid bit clear, and the registers
       read zero. The next frame end after the release delivers a set.
     - Every bt_run falls and every test stops. BT_STATUS and the results
       read zero, and the stop is not reported. The bank returns to normal
       traffic once the engine sees bt_run fall. The limp-home frames are
       invalid, as after every control reset.
   * - rst_sram
     - No effect.
     - Later frames show the loss of the last good frame (black, or
       limp-home while no frame has been committed since power-up).
     - A running or entering test aborts and the engine restarts idle. The
       control side marks the bank aborted and drops bt_run, and the
       results that had arrived stay readable. A start during the reset is
       refused (cause 18).
   * - rst_codec
     - No effect.
     - A hold frame keeps its source and shows black from the reset to the
       next boundary, as its CRC does.
     - No effect. The test runs on, and no frame is stored until the first
       line 0 after the test.
   * - rst_rx_cl, rst_rx_hud
     - No effect.
     - The live frame in progress has complete clear, and the panel's later
       frames are hold until it returns to live.
     - No effect.
   * - rst_out_cl, rst_out_hud
     - The output takes the selection and colour again at its first
       boundary after the reset, seven lines after the release and before
       its first picture line, so every whole frame shows the pattern.
     - The frame cut by the reset gives no set, and the first set after the
       reset carries frame 0.
     - A test that runs goes on. A test in entry waits for that panel's
       boundary, which comes seven lines after the release. While an output
       clock is stopped, entry waits until a stop ends it.

Unit boundaries
---------------

Clock domains are named clk_rx_cl, clk_rx_hud, clk_out_cl, clk_out_hud,
clk_sram, clk_codec and clk_ctrl. Every domain has an active-high reset rst_<x>
that asserts asynchronously and releases on the domain's clock. A port that
carries a pulse is high for one cycle of its own clock. A signal that crosses
into a domain is synchronized by the unit that receives it, with the cells of
rtl/common, except where a table below names another owner.

Receiver to line store, supervisor and frame store (receiver clock).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - pix_valid
     - 1
     - a beat of picture pixels
   * - pix_line
     - 10
     - picture line, 0 to VA-1 (the record line is not forwarded)
   * - pix_x
     - 11
     - column of the beat's first pixel
   * - pix_data
     - 24 x PPC
     - pixel k of the beat in bits 24k+23 to 24k
   * - pix_last
     - 1
     - last beat of the line
   * - frame_start
     - 1
     - pulse at the first beat of line 0
   * - verdict_valid
     - 1
     - pulse at the end of the record line
   * - verdict_good
     - 1
     - the frame is good
   * - verdict_cause
     - 5
     - cause bits of the verdict table
   * - verdict_counter
     - 32
     - the record's frame counter (zero when the record is not valid)
   * - aligned
     - 1
     - level, every lane trained and word-aligned
   * - pattern_error
     - 1
     - pulse, once per record line in which a lane at its working tap missed the
       training pattern, or a reversed bit order or swapped lanes 0 and 1 were seen
   * - lanes_centred
     - 1
     - level, every swept lane has finished its first sweep and sits on its picked
       tap. Low while training restarts.
   * - pattern_fault
     - 3
     - sticky until rst_rx: bit 0 a pattern mismatch at a working tap, bit 1 a
       reversed bit order on lane 0 or 1, bit 2 lanes 0 and 1 swapped

Line store to the codec (codec clock, crossing owned by the line store). The
line store announces each picture line once it is complete, and keeps it
readable for at least two further line times.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - cs_line_ready
     - 1
     - pulse, picture line cs_line is complete
   * - cs_line
     - 10
     - line number
   * - cs_frame_tag
     - 1
     - toggles at each input frame start, held with cs_line
   * - cs_rd_slot
     - 2
     - line store slot, which is cs_line mod 4
   * - cs_rd_x
     - 11
     - beat index (column / PPC)
   * - cs_rd_data
     - 24 x PPC
     - the beat, one clock after the address

Output timing to the codec and frame store (output clock, crossing owned by the
receiving unit).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ot_line_start
     - 1
     - pulse at the start of every output line
   * - ot_line
     - 10
     - the line that starts (0 to VT-1 of the output raster)
   * - ot_boundary
     - 1
     - pulse at the start of output line VA+7

Decoded lines to the output (read in the output clock). The codec keeps two
decoded lines per panel. Line m is decoded into slot m mod 2 before output line m
starts, and stays readable until output line m+1 starts, when line m+2 begins to
be decoded into the same slot.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - dl_rd_slot
     - 1
     - m mod 2
   * - dl_rd_x
     - 11
     - beat index (column / PPC)
   * - dl_rd_data
     - 24 x PPC
     - the beat, one clock after the address
   * - dl_valid
     - 1
     - level, the frame store has a last good frame or a limp-home frame
       latched for this output frame (otherwise the output shows black in
       place of decoded lines)

Supervisor to the output (crossing owned by the output).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - sv_hold
     - 1
     - level, decided by the supervisor after each boundary, applied by the
       output from the next line 0
   * - ot_locked
     - 1
     - level from the output, the raster is locked

Overlay stream (output clock). The compositor takes the selected video and its
position and returns the blended stream after a fixed latency of OV_LATENCY
clocks, with the sync and position signals delayed to match.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - vid_de, vid_hs, vid_vs
     - 1 each
     - output timing
   * - vid_x
     - 11
     - column of the beat's first pixel
   * - vid_y
     - 10
     - output line
   * - vid_data
     - 24 x PPC
     - pixels
