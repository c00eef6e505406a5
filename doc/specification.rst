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
that the safety controller has loaded over SPI. The device is an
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
line. A frame during which alignment is lost gets the incomplete, record and crc
causes when alignment drops. A frame cut short by a new frame start before its
record line gets the timing, record and crc causes in the cycle of the new
frame_start. A reset of the receiver domain alone restarts training and clears
the counter history, and the frame in progress gets no verdict.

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
input. With the assumed tolerances the lag then stays below 3.25 lines over the
picture, inside the four-line cap and the four-line store. Without input the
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
Bits 15 to 0 carry data and the parity bits are unused. A stored slice line is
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
