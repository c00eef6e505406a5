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
low while rst is high.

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
       four pixels are in flight
   * - colour transform
     - 2
     - RGB to YCoCg-R (Co and t, then Cg and Y)
   * - pixel queue
     - any
     - four converted pixels
   * - operand preparation
     - 2
     - latches the pixel, the pixels above and above-left from the line RAM
       and the group's step, then computes every term of the prediction that
       does not depend on the left neighbour
   * - prediction loop
     - 2
     - MED selection, rounded residual, reconstruction (see Two-clock loops)
   * - quantized values
     - 1
     - signed values into one of four group banks, running size of each
       component
   * - group close
     - 1
     - size codes, the group header and the group cost for rate control
   * - packer
     - 3
     - field read, field assembly (three components of a pixel in one field
       of up to 29 bits), left alignment
   * - accumulator
     - 1
     - 64-bit bit accumulator; a word leaves when 16 bits are ready and the
       output register is free

Rate control (codec_rate, shared with the decoder) decides the step and mode
of group g from the cost of group g-2. A decision takes four clocks from the
arrival of that cost: the bits used and the cost tests, the threshold tests,
the step, and the reserve test. The thresholds of the step tests and the reserve limit are kept as
registers that move with the group index, so each test is a single compare.
A decision is normally ready before the loop reaches the first pixel of its
group. The operand stage waits if it is late, so the result never depends on
this margin.

Four group banks let the packer fall up to three groups behind the loop. The
loop starts a group only when its bank has been released by the packer.

After the last group the accumulator is flushed and zero words are sent until
the line holds WIDTH/2 words. Padding words leave at one a clock after the
last coded bit, so a line that needs few bits takes longer than 2 x WIDTH
clocks. At the full word rate a line takes 977 to 1,194 clocks at WIDTH 480
and 1,296 to 1,588 clocks at WIDTH 640 in the unit test, against the line
times of 2,080 (cluster) and 3,124 (HUD) codec clocks.

Decoder
-------

.. list-table:: Decoder stages
   :header-rows: 1

   * - Stage
     - Clocks
     - Function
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
     - header: window capture, size codes, pointer update and group cost;
       pixel: window capture and pointer step by the group's bits per pixel
   * - extraction
     - 2
     - the Y sample, then the Co and Cg samples, sign-extended
   * - sample FIFO
     - any
     - 32 entries of three samples and the two shifts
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
the unpacker gains on the loop up to the depth of the sample FIFO. The loop
waits a fixed lead of 48 clocks after line_start is taken before it starts
pixel 0, and then takes one sample every two clocks. Pixel k therefore
appears 54 + 2k clocks after line_start is taken, and line_done follows the
last pixel by one clock, which gives 2 x WIDTH + 53 clocks a line (117, 1,013
and 1,333 clocks at WIDTH 32, 480 and 640 in the unit test, on every line at
the full word rate). The ring loads at most one word a clock, so a long run
of groups above 128 bits can use up the lead. The loop then waits, and later
pixels come late but never out of order. No such stall was seen in the unit
test at the full word rate (see Verification). The port itself takes a word
in every clock in which one is offered, so a slower word source delays only
the pixels whose bits have not yet arrived.

Because the port fills the line buffer at its own rate, the padding has
arrived by the time the last pixel leaves, and words after the last coded
bit are never read. A pointer that runs past the end of the line reads
zeros, as in the model, so a line whose words are not legal still takes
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

The loop-carried value of the prediction loop is the reconstructed left
neighbour. The loop has a register in its middle and a new pixel enters every
second clock, so each half of it is an ordinary single-clock path. No
multicycle or false path is used anywhere in the codec, and the timing runs
constrain every path to one clock.

In the encoder the operand stage computes x + h, x - h, b - c, x - (b - c)
with and without h, and the full residual for the pixel above or the restart
value, where x is the source sample and h half the step. It also folds every
static choice (first pixel, restart line, reuse of the reserve step, and the
order of the pixels above and above-left) into two selection tables of eight
entries per component. The first clock of the loop then needs only the three
compares of the left neighbour with the pixels above and above-left, which
index the tables, one subtraction per candidate and the selection. It
registers the prediction, the rounded magnitude (abs(e) + h) and the sign.
The second clock masks the magnitude to the step, adds or subtracts it in one
carry chain and clamps the result with bit tests. Pixel 0 of a reserve group
is limited to 15 (Y) or 31 (Co, Cg) in the second clock. With residuals of at
most 255 and 510 only the positive side can reach the limit. Pixels 1 to 3 of a reserve group take the stored
step of pixel 0 in the first clock.

In the decoder the first clock of the loop forms the MED prediction and the
shifted sample, and the second clock adds them and clamps. The unpacking loop
is the bit pointer: a header needs a window capture, a parse and a pointer
update (three clocks), and a pixel moves the pointer by a constant of the
group in one clock while its window is captured.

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
   * - decoder line buffer
     - WIDTH/2 x 16 bits
     - DP16KD by inference, one block
   * - decoder sample FIFO
     - 32 x 35 bits
     - LUT RAM

The line RAM has one write port and one read port. The read runs one pixel
ahead of the write, so a pixel above is always read before it is overwritten.

Reset
-----

A reset of clk (rst high for at least one clock) abandons any line in
progress and leaves the unit idle. It clears the line state, the rate control,
the buffers and, in the decoder, the concealment state. The line RAM content
is not cleared. Instead a flag marks it as zero, matching the model's
SliceState::reset, until a line has been reconstructed in full. The encoder
also clears its left-neighbour registers and its above-left register with rst.
Pixel 0 indexes its selection tables with the compares of these registers,
and although every index gives the same entry there, an unknown value before
the first line made a four-state simulation compute an unknown group size,
which stopped the packer and the pixel input after the first groups. While rst is
high no pixel or word is taken or offered and line_idle is low. The registers
take rst on the clock edge, while the handshake outputs and line_idle are
gated by rst directly, so they fall as soon as rst rises even in the clock
before the first edge. A line_start in the first clock after rst falls is
taken. The encoder and the decoder have
no other clock, so a reset of clk is the only reset they see.

Measured figures
----------------

Out-of-context place and route on the LFE5U-85F-8 at a 125 MHz constraint
(make ooc-codec, seeds 1 to 4). LUT4 is nextpnr's TRELLIS_COMB count, which
includes the carry cells and the LUT RAM logic. The run record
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
     - 4,046
     - 1,342
     - 2
     - 118.05 to 129.75 MHz
   * - dec_slice
     - 640
     - 2,647
     - 894
     - 3
     - 125.38 to 137.80 MHz
   * - enc_slice
     - 480
     - 3,952
     - 1,340
     - 1
     - 122.62 to 127.47 MHz
   * - dec_slice
     - 480
     - 2,593
     - 893
     - 2
     - 123.84 to 133.23 MHz

The table predates the reset of the encoder's left-neighbour and above-left
registers. After that change only enc_slice at WIDTH 640, seed 1, was run
again: 127.13 MHz (129.75 before), 4,008 LUT4 and 1,368 FF. The other seeds
and units were not run again.

Every run meets the 93.6 MHz codec clock. The encoder meets 125 MHz on two of
four seeds at each width, and its limit is the first clock of the prediction
loop, from the left pixel through the compares to the rounded magnitude. The
decoder meets 125 MHz on four seeds at 640 and two at 480, and its limit is
the load of the word ring, from the available bit count through the pixel
step to the buffer read enable.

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

The codec cells are also simulated inside the memory unit's testbench
(four-state, Icarus, WIDTH 32), which compares decoded pixels with the model.
Not run for the codec: formal proofs, netlist simulation, a four-state
simulation at WIDTH 480 or 640 and coverage measurement.
