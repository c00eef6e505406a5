Slice codec RTL
===============

The slice encoder (enc_slice) and slice decoder (dec_slice) implement the
bitstream of the Cluster display bridge specification (Codec bitstream) in
Verilog-2005, bit for bit as the C++ model in model/codec.cpp. Both run in one
clock (clk, the codec clock) with an active-high reset (rst) that is released
synchronously to clk. The parameter WIDTH is the slice width in pixels (480 for
a cluster slice, 640 for a HUD slice, 32 in the CI rasters). Each unit handles
one pixel every two clocks and keeps the previous reconstructed line of its
slice in block RAM. The constants of rate control and the step tables come
from rtl/codec/codec_params.vh, which model/gen_params.py generates together
with the model's header.

Ports
-----

.. list-table:: enc_slice
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - line_start
     - in
     - 1
     - pulse, begins a line; taken only while line_idle is high
   * - line_num
     - in
     - 10
     - picture line number, sampled with line_start (line mod 16 = 0 is a
       restart line)
   * - line_idle
     - out
     - 1
     - no line in progress and not in reset
   * - pix_valid, pix_ready
     - in, out
     - 1, 1
     - pixel handshake; pixels 0 to WIDTH-1 in order, at most one transfer
       every two clocks
   * - pix_rgb
     - in
     - 24
     - {R, G, B}
   * - word_valid, word_ready
     - out, in
     - 1, 1
     - word handshake; exactly WIDTH/2 words a line, the zero padding
       included
   * - word_data
     - out
     - 16
     - the next 16 bits of the line, first bit in bit 15
   * - line_done
     - out
     - 1
     - pulse in the clock after the last word of the line is taken

.. list-table:: dec_slice
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - line_start
     - in
     - 1
     - pulse, begins a line; taken only while line_idle is high
   * - line_num
     - in
     - 10
     - picture line number, sampled with line_start
   * - line_bad
     - in
     - 1
     - sampled with line_start: the stored record failed its CRC twice; the
       line above is repeated and no word is taken for this line
   * - line_idle
     - out
     - 1
     - no line in progress and not in reset
   * - word_valid, word_ready
     - in, out
     - 1, 1
     - word handshake; exactly WIDTH/2 words for every line that is not bad
   * - word_data
     - in
     - 16
     - the stored words of the line in order
   * - pix_valid
     - out
     - 1
     - a decoded pixel; there is no backpressure
   * - pix_x, pix_rgb
     - out
     - 10, 24
     - column within the slice and {R, G, B}
   * - line_done
     - out
     - 1
     - pulse in the clock after the last pixel, once every word of the line
       has been taken

A line_start in the clock in which line_done is high is taken, so lines can
follow each other without a gap. Handshake outputs and line_idle are forced
low while rst is high. Every handshake output other than that gate comes from
a register (pix_ready, word_valid and word_data of the encoder, word_ready,
pix_valid, pix_x and pix_rgb of the decoder), and every data input goes into a
register before any logic of the slice uses it, so the logic of codec_core
never shares a path with the logic of a slice.

Encoder
-------

The encoder is a chain of short pipelines joined by small buffers, so a stall
at the word port reaches the pixel port only when the buffers are full.

.. list-table:: Encoder stages
   :header-rows: 1

   * - Stage
     - Clocks
     - Function
   * - input
     - 1
     - takes a pixel when none was taken in the clock before and fewer than
       four pixels are in flight, into an input register
   * - colour transform
     - 2
     - RGB to YCoCg-R (Co and t, then Cg and Y)
   * - pixel queue
     - any
     - four converted pixels
   * - operand preparation
     - 2
     - latches the pixel, the pixels above and above-left from the line RAM,
       the fixed prediction and the group's step, then computes every term
       of the prediction that does not depend on the left neighbour
   * - prediction loop
     - 2
     - selection and rounded amount, then reconstruction and the compares for
       the next pixel (see Two-clock loops)
   * - quantized values
     - 1
     - signed values into one of four group banks, running size of each
       component
   * - size codes
     - 1
     - size codes and the cost of each component
   * - group close
     - 1
     - group cost for rate control, header into the bank's tables
   * - packer
     - 4
     - field read, field assembly (three components of a pixel in one field
       of up to 29 bits), left alignment, alignment to the bit offset within
       the word
   * - field queue
     - any
     - eight aligned fields
   * - accumulator
     - 1
     - 64-bit bit accumulator; a word leaves when 16 bits are ready and the
       output stage has room
   * - output
     - 1
     - output register and one skid register

A line_start is taken in its own clock, and the line state is cleared and
set from a register one clock later, because that clear reaches most of the
slice. The pixel input counts from the start itself, so the first pixel can
be taken in the clock after line_start as before.

The packer stages run without stalls. A field is launched only when the field
queue has a free place for it counting every field in the four stages, so no
stall signal runs back from the accumulator to the group banks. Fields leave
the queue already shifted to the bit offset that the accumulator will have,
because words leave the accumulator whole and the offset within a word is the
running sum of the field lengths. The accumulator then moves a field by whole
words only. The skid register lets the accumulator emit a word while the
output register waits, so word_ready drives only the two registers.

Rate control (codec_rate, shared with the decoder) decides the step and mode
of group g from the cost of group g-2. A decision takes three clocks from the
arrival of that cost: the bits used and the cost tests, the threshold tests
together with the candidate steps and their worst-case costs, and the step
with its reserve test. The reserve test is made for each of the four steps
that the thresholds can choose, so the last clock only selects. The
thresholds of the step tests and the reserve limit are kept as registers that
move with the group index, so each test is a single compare. The encoder
makes the size codes and the cost of each component in one clock and adds
them in the next, which the shorter decision makes up. By the count of these
stages, at one pixel every two clocks a decision arrives in the clock in
which the operand stage latches the first pixel of its group. The operand
stage waits if it is late, so the result never depends on this margin.

Four group banks let the packer fall up to three groups behind the loop. The
loop starts a group only when its bank has been released by the packer. The
release reaches the loop one clock after the packer launches the group's last
field.

After the last group the accumulator is flushed and zero words are sent until
the line holds WIDTH/2 words. Padding words leave at one a clock after the
last coded bit, so a line that needs few bits takes longer than 2 x WIDTH
clocks. At the full word rate a line takes 980 to 1,197 clocks at WIDTH 480
and 1,299 to 1,591 clocks at WIDTH 640 in the unit test, against the line
times of 2,080 (cluster) and 3,124 (HUD) codec clocks.

Decoder
-------

.. list-table:: Decoder stages
   :header-rows: 1

   * - Stage
     - Clocks
     - Function
   * - port register
     - 1
     - the taken word and its index
   * - line buffer
     - any
     - the WIDTH/2 words of the line; the port takes a word in every clock in
       which one is offered
   * - word ring
     - 1
     - four 16-bit words loaded from the line buffer one clock after each
       read, and a 6-bit bit pointer
   * - unpacker
     - 3 per header, 1 per pixel
     - header: window capture, code lengths and code fields, sizes and
       pointer update; pixel: window capture and pointer step by the group's
       bits per pixel
   * - extraction
     - 2
     - the Y sample, then the Co and Cg samples, sign-extended
   * - sample FIFO
     - any
     - 64 entries of three samples and the two shifts
   * - prediction loop
     - 2
     - MED prediction, then reconstruction (see Two-clock loops)
   * - colour transform
     - 3
     - YCoCg-R to RGB with the clamp to 0 to 255
   * - output register
     - 1
     - pix_valid, pix_x, pix_rgb

A normal group takes seven clocks in the unpacker and eight in the loop, so
the unpacker gains on the loop up to the depth of the sample FIFO. The group
cost reaches rate control two clocks after the sizes, which the decoder's
margin of several groups absorbs. The three sizes that a size code can give
relative to the previous size are limited to the step's range while the
header waits for its window. The parse finds the second code from the first
prefix and the third code from one of 16 pair selects, one for each pair of
first and second prefixes, and forms the third prefix, the third escape and
the header length as an and-or over the pairs. The escape sizes of the first
two codes are limited in the parse at every place the code can start. The
third is limited in the size clock from a flag that the parse makes, so the
sizes only select.

The pointer, the bit count and the held-word count are formed for both
outcomes of the pixel step from registers, and pixel_go only selects among
them. The ring load looks up the room left after the words that the same
clock frees in a table of the held count and the word in flight. Whether a
stored word is waiting and whether the whole line has been loaded are
registers, made one clock ahead for both outcomes of the load, so the load
enable has no counter compare.

The line state is set one clock after line_start is taken, as in the
encoder, and the loop waits a fixed lead of 47 clocks from there before it
starts pixel 0. It then takes one sample every two clocks. Pixel k therefore
appears 54 + 2k clocks after line_start is taken, and line_done follows the
last pixel by one clock, which gives 2 x WIDTH + 53 clocks a line (117, 1,013
and 1,333 clocks at WIDTH 32, 480 and 640 in the unit test, on every line at
the full word rate on which no pixel is late). These figures are the same as
before the pipeline changes. The ring holds four words and a pixel step waits
for its whole field, so a run of qp 0 groups with large fields takes more
than eight clocks a group and drains the sample FIFO that the unpacker has
filled ahead of the loop. The FIFO holds 64 samples, because with 32 a legal
HUD-width line drained it and made its last pixels 3 clocks late (see
Verification, Decoder latency). If the FIFO ever runs dry the loop waits,
and later pixels come late but never out of order. The port itself takes a
word in every clock in which one is offered, so a slower word source delays
only the pixels whose bits have not yet arrived.

Because the port fills the line buffer at its own rate, the padding has
arrived by the time the last pixel leaves, and words after the last coded
bit are never read. A pointer that runs past the end of the line reads
zeros, as in the model (the line buffer's read port is held in reset there),
so a line whose words are not legal still takes
exactly WIDTH/2 words and gives WIDTH pixels. Those pixels equal the model's
output, because sizes above the range of the step are limited in the same
way. The RTL has no output that flags an illegal line.

A line taken with line_bad high, and every later line until the next restart
line, is a copied line: each pixel is the pixel above, read from the line RAM,
and the line RAM is left unchanged. A copied line that is not bad takes its
WIDTH/2 words into the line buffer and never reads them. A restart line that
is not bad ends the concealment.

Two-clock loops
---------------

The loop-carried value of each prediction loop is the reconstructed left
neighbour. The loop has a register in its middle and a new pixel enters every
second clock, so each half of it is an ordinary single-clock path. No
multicycle or false path is used anywhere in the codec, and the timing runs
constrain every path to one clock.

In the encoder the operand stage computes x + h, x - h, b - c, x - (b - c)
with and without h (each a single carry chain from carry-save terms), the
full residual for the pixel above or the restart value, and the mask of the
step, where x is the source sample and h half the step. It also reduces every
static choice (first pixel, restart line, reuse of the reserve step, and the
order of the pixels above and above-left) to six flags per component.

The first clock of the loop decodes the flags with three order bits into
one-hot selects. The order bits are the compares of the left neighbour with
the pixels above and above-left, and the second clock of the previous pixel
made them. The first clock therefore has only the subtractions of the left
neighbour, whose signs leave the carry chains directly, and an and-or of the
candidates, each already masked to the step and inverted by its own sign. It
registers the prediction, the flipped amount, the sign and the reserve limit
flag. Pixel 0 of a reserve group is limited to 15 (Y) or 31 (Co, Cg), and
with residuals of at most 255 and 510 only the positive side can reach the
limit. Pixels 1 to 3 of a reserve group take the stored step of pixel 0.

The second clock adds the flipped amount to the prediction in one carry
chain and clamps the result. The clamp tests are the signs of the same sum
plus 255 (Co, Cg) and minus 256, two more carry chains beside it, so one LUT
follows the chains. Beside them, the second clock also forms the
differences of the next pixel's above and above-left values with the same sum
in carry-save form, so those three chains run in parallel with the sum, and
combines their signs with the clamp into the next order bits. The next
pixel's values above come from the operand stage's latch registers, which
hold them from the latch of that pixel until the latch of the one after it.
When the operand stage has not latched the next pixel by the second clock,
the loop spends one extra clock making the order bits from a copy of the left
neighbour. That happens only when the operand stage is late, which the
pixel input or a late rate decision can cause, and the encoder line times
above include it wherever it occurred.

The left neighbour, the prediction, the flipped amount, the sign and the
limit flag feed many carry chains, so each group of chains has its own copy
of the register. Synthesis merges identical registers even when they carry a
keep attribute, so the copies differ in their reset value or their reset
signal (rst or the line start). An inverted copy was not used, because it
needs a LUT in front of every carry chain that it feeds. Keep attributes on
a few intermediate nets fix the structure of the and-or of the first clock,
so a signal from a carry chain passes at most three LUTs before its register.

In the decoder the line RAM is read two pixels ahead in the second clock, so
the next pixel above is in a register and the slope and the compare of the
pixels above and above-left are made one pixel early. The first clock of the
loop compares the left neighbour with the pixels above and above-left (signs
of wider differences), decodes one-hot selects and forms the MED prediction
and the shifted sample. The second clock adds them and clamps. The unpacking
loop is the bit pointer: a header needs a window capture, a parse and a
pointer update (three clocks), and a pixel moves the pointer by a constant of
the group in one clock while its window is captured. The pixel above goes
from the line RAM into the register of the next pixel and from there into
the register above, so the block RAM output drives registers with no logic
between. Pixel 0 takes one more priming clock for this, which the lead hides.

Storage
-------

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Mapping
   * - previous line (each unit)
     - WIDTH x 26 bits (Y 8, Co 9, Cg 9)
     - DP16KD by inference, one block at WIDTH 480 (512 x 36), two at 640
   * - encoder group banks
     - 16 x 32 bits and 4-entry header tables
     - LUT RAM
   * - encoder field queue
     - 8 x 53 bits
     - LUT RAM
   * - decoder line buffer
     - WIDTH/2 x 16 bits
     - DP16KD by inference, one block
   * - decoder sample FIFO
     - 64 x 35 bits
     - LUT RAM

The line RAM has one write port and one read port. The read runs one pixel
(encoder) or two pixels (decoder) ahead of the write, so a pixel above is
always read before it is overwritten.

Reset
-----

A reset of clk (rst high for at least one clock) abandons any line in
progress and leaves the unit idle. It clears the line state, the rate control,
the buffers and, in the decoder, the concealment state. The line RAM content
is not cleared. Instead a flag marks it as zero, matching the model's
SliceState::reset, until a line has been reconstructed in full. In the
decoder the flag holds the read port of the line RAM in reset. The encoder
also clears the order bits and the copies of the left neighbour that feed
them with rst. Pixel 0 indexes its selects with the order bits, and although
every value gives the same select there, an unknown value before the first
line would make a four-state simulation compute an unknown group size. While
rst is high no pixel or word is taken or offered and line_idle is low. The
registers take rst on the clock edge, while the handshake outputs and
line_idle are gated by rst directly, so they fall as soon as rst rises even
in the clock before the first edge. The line state that is set one clock
after line_start is overridden by rst in that clock. A line_start in the
first clock after rst falls is taken. The encoder and the decoder have no
other clock, so a reset of clk is the only reset they see.

Measured figures
----------------

Out-of-context place and route on the LFE5U-85F-8 at a 140 MHz constraint,
the specification's 93.6 MHz codec clock with half again as margin, because
the complete design takes back a third or more (make ooc-codec, seeds 1 to
4). Each slice sits in a harness (tb/codec/ooc_boundary.v) that registers
every port, as codec_core does, and is synthesized with synth_ecp5
-nowidelut, as in the complete design. LUT4 is nextpnr's TRELLIS_COMB count,
which includes the carry cells and the LUT RAM logic, and FF includes the
harness registers (about 60 for each unit). The run record
runs/ooc-codec-closure.md gives every seed and the history of the critical
paths.

.. list-table::
   :header-rows: 1

   * - Unit
     - WIDTH
     - LUT4
     - FF
     - DP16KD
     - Fmax, worst to best seed
   * - enc_slice
     - 640
     - 4,912
     - 1,912
     - 2
     - 152.09 to 155.86 MHz
   * - dec_slice
     - 640
     - 3,064
     - 1,154
     - 3
     - 159.16 to 163.99 MHz
   * - enc_slice
     - 480
     - 4,908
     - 1,910
     - 1
     - 150.67 to 153.99 MHz
   * - dec_slice
     - 480
     - 3,073
     - 1,152
     - 2
     - 147.82 to 159.97 MHz

Every run meets 140 MHz. The encoder's worst path is the read of the line
RAM into the operand latch on five of its eight runs (4.26 ns clock to output
of the block RAM, which has no output register), and on the other three the
first loop clock, the size codes of the group close and the pixel input's
ready register. The decoder's worst paths are the reconstruction sum and
clamp of the second loop clock (all four runs at WIDTH 480), and at WIDTH
640 the line buffer read into the ring, the ring into the window, the FIFO
read into the shifted sample and the pixel step into the waiting flag.
Routing makes 62 to 77 % of each decoder path but the block RAM read. The
encoder is
40 % and the decoder 23 % above the requirements' estimates of 3,500 and
2,500 LUTs.

The LUT level count of tb/codec/ooc_levels.py (see Verification) gives at
most 6 levels outside the prediction loops in both units at both widths.
Synthesis maps some balanced muxes as chains where the loops leave slack, so
several register groups sit at exactly 6 (14 and 12 in the decoder at WIDTH
640 and 480).

All figures come from one run of make ooc-codec on this revision, made before it
was committed (runs/ooc-codec-closure.md, section Candidate change after the
release). The complete design was placed and routed with these units on four
seeds before the commit (runs/pnr-candidates.md).

Verification
------------

make unit-codec runs the Verilator testbench of tb/codec at WIDTH 32, 480 and
640. It drives both units in one simulation with random stalls on every
handshake and compares every encoder word with model encode_line and every
decoder pixel with model decode_line or conceal_line. The lines come from
frames rendered by tests/cases/framegen (CI crops at WIDTH 32, a cluster frame
at 480, a HUD frame at 640) and from synthetic lines: flat, ramps, noise,
saturated colours, checkers, soft noise, noise bursts and black and white
edges that force reserve groups. About 4 % of the synthetic decoder lines
are bad and 3 % carry random words (illegal lines), and 1 % of the frame
lines are bad. Each unit is reset on its own at random
points in mid-line, and the next line is started in the first clock after the
reset. The test also checks that no transfer happens during reset, that
pixels are taken at most every second clock, that at the full word rate
every decoder pixel meets the fixed latency and every decoder line ends
2 x WIDTH - 1 clocks after its first pixel, and that at least one reserve
group was coded.
It prints "N passed, M failed" and fails on any mismatch, a time-out or a
crash.

The fixed-latency check caught a ring load that ignored the words freed in
the same clock: at WIDTH 480 pixels of dense lines came late, and the unit
test failed until the load test was made exact again.

Decoder latency
~~~~~~~~~~~~~~~

At the full word rate the port takes word j in clock 1 + j after line_start,
and the ring can use it from clock 5 + j. The loop takes pixel k in clock
49 + 2k, so the unpacker must release the sample by clock 45 + 2k (three
clocks of extraction and one for the FIFO flag). The first header waits for
21 bits, which are in the ring at clock 6, and pixel 0 is released at clock 9,
so a line starts with a margin of 36 clocks. When the FIFO is full the
unpacker stops, and from then on the margin is 57 clocks with 32 samples and
121 clocks with the 64 of dec_slice, two clocks a sample. The margin that
matters in the middle of a line is therefore set by the FIFO depth, not by the
lead.

A group is four pixels, eight clocks of the loop and at most eight ring loads
(128 bits). Only qp 0 to 3 can exceed that.

.. list-table:: Largest group against eight words
   :header-rows: 1

   * - qp
     - worst(q), bits
     - Above 128 bits, one group
     - Above 128 bits, any run of groups
   * - 0
     - 137
     - 9
     - 9
   * - 1 to 3
     - 129
     - 1
     - 1
   * - 4 to 13
     - 125 to 69
     - none
     - none
   * - 14 (reserve)
     - 17
     - none
     - none

A group reaches worst(q) only with three escape codes, and an escape needs the
size to move by at least 2, so the next group cannot also be at the largest
sizes. The last column is the result of a search over every sequence of sizes
up to nY and nC of the step, so any run of groups at qp 0 costs at most 128
bits a group plus 9. make unit-codec repeats that search for the sizes of qp 0,
which cover every step (size_bound in tb_codec.cpp), and the row for qp 1 to 3
was computed once in the same way. A ring that loaded a word in every clock
would therefore never lose more than one word of the margin, and the
testbench's model of such a ring gives at least 36 clocks on every directed
line.

The ring of dec_slice does not load in every clock. It holds four words, a
load waits for a free place, and a pixel step waits until its whole field is
in the ring. In the header clocks the ring fills and stops, and the pixel steps
then wait for words. The time of a group follows from its field size p
(nY + nCo + nCg), here for a long run of equal groups with 3-bit headers.

.. list-table:: Clocks a group in a long run
   :header-rows: 1

   * - Field, bits
     - Group, bits
     - Clocks a group
   * - 23 or less
     - 95 or less
     - 8.0 or less
   * - 24
     - 99
     - 8.26
   * - 26
     - 107
     - 8.75
   * - 27
     - 111
     - 9.0
   * - 29
     - 119
     - 9.49

The fields reach 29 bits only at qp 0 (sizes 9, 10 and 10), and rate control
keeps qp at 0 under groups above 32 bits only while d is at most D_HI (-220).
A flat group costs 3 bits and moves d by -29, and a 119-bit group moves it by
+87. A flat prefix of F groups thus buys about (29F - 220) / 87 such groups,
each losing about 1.5 clocks. At WIDTH 640 the prefix and the run share 160
groups, which allows about 38 such groups and a loss of about 57 clocks,
more than the 57-clock margin of a 32-sample FIFO and about half the 121
clocks of a 64-sample one. At WIDTH 480 they share 120 groups.

With 32 samples the worst line found at WIDTH 640 was a restart line that is
black for 119 groups (476 pixels) and then repeats cyan, green, magenta and
red ((0,255,255), (0,255,0), (255,0,255), (255,0,0)) to the end, with four
groups changed by the search. Groups 119 to 156 are at qp 0, group 157 at
qp 1, and the last two are reserve groups. Pixels 628 to 639 came up to 3
clocks late, and line_done came at 1,336 clocks instead of 1,333. The worst
line at WIDTH 480 kept 13 clocks. With 64 samples no directed line is late,
and the smallest margin at every width is that of the line start.

Lateness has a loose bound. A clock in which the unpacker waits for bits holds
fewer than 29 bits, so the ring either has room or is writing a word, and at
the full word rate the line buffer is always ahead of the ring. Each of the at
most WIDTH/2 + 4 words is loaded once and written once, so waiting adds at
most WIDTH + 8 clocks, and no pixel can be later than that (488 clocks at
WIDTH 480, 648 at 640). The decode schedule of the Codec chapter (Decode
schedule), with the decode time of 2 x WIDTH + 53 clocks of dec_slice, leaves
1,067 (cluster) and 1,787 (HUD) codec clocks of slack. The loose bound keeps
579 and 1,139 of that, so late pixels could not miss the decode deadline even
if the FIFO ran dry.

make unit-codec adds directed lines at every width, decoded at the full word
rate with no reset. They are restart lines with a flat or soft-noise prefix
of 0 to N - 2 groups to set qp, then noise, cube corners, checkers, soft noise
or stripes for 32 groups or to the end, and flat pixels after them. The lines
with a flat prefix are also decoded below their own inverse, so that MED
prediction is used. Every length of flat prefix and of stripes is scanned as
well, keeping the 24 lines of smallest margin. Three hill-climbing searches of
20,000 trials then keep 16 lines each: the most bits before a group, the
smallest margin and the largest excess over a run of groups. The searches
score lines with a clock-by-clock model of the port, ring, unpacker and FIFO
credit of dec_slice (front_end in tb_codec.cpp), and the test fails when the
RTL puts any sample into the FIFO in another clock than the model. It also
fails on a late pixel, a group cost that differs from the parse of the line, a
run of groups more than 9 bits above 128 bits a group, a size search that does
not give 9, or a set of directed lines with no group above 128 bits.

.. list-table:: Directed latency lines, make unit-codec
   :header-rows: 1

   * - WIDTH
     - Lines
     - Largest group, bits
     - Largest excess over a run, bits
     - Smallest margin, clocks
     - Worst lateness, clocks
     - Result
   * - 32
     - 320
     - 129
     - 1
     - 35
     - 0
     - pass
   * - 480
     - 864
     - 137
     - 9
     - 35
     - 0
     - pass
   * - 640
     - 880
     - 137
     - 9
     - 35
     - 0
     - pass

With the 32-sample FIFO the test failed at WIDTH 640 (864 lines, smallest
margin -3 clocks, 26 lines late by up to 3 clocks, 4,693 checks passed and 306
failed) and kept 13 clocks at WIDTH 480. With the FIFO credit of a scratch
copy of that dec_slice cut from 32 to 24 samples, the latency check failed
at WIDTH 480 with pixels 3 clocks late. The model compare,
the cost compare, the excess bound, the size search and the group check each
failed on a scratch testbench with one planted error. The search is not
exhaustive, and the loss of about 57 clocks at WIDTH 640 is an estimate from
rate control, not a bound, so a late line is not ruled out; only the loose
bound limits it. The table of clocks
a group was computed once with a copy of the timing model.

make ooc-codec places and routes every unit on the four seeds, then judges
the logs with tb/codec/ooc_report.py, which fails when any seed of a unit
misses the constraint or when a log, its Fmax line, a utilisation line or a
synthesis report is missing. tb/codec/ooc_levels.py then counts LUT levels
in each synthesized netlist (a LUT4 or a carry chain counts one level, the
wide-function muxes none, and a LUT RAM read one) from every register,
block RAM and port to every register and RAM input, and fails when a path
that does not end in a register of the two prediction loops has more than
6 levels. It also fails on a missing netlist or module and on a cell type it
does not know.

The codec cells are also simulated inside the memory unit's codec_core
testbench (four-state, Icarus, WIDTH 32), which compares decoded pixels with
the model, and inside the top-level testbench. On this revision make
lint-codec, make unit-codec and make unit-mem pass, the last with both case
groups of the codec_core testbench. The CI scenarios of the top-level
testbench and the netlist simulation were not run after this change
of the decoder. Not run for the codec: formal proofs and a four-state
simulation at WIDTH 480 or 640.
