Codec
=====

The codec stores every incoming frame at exactly 8 bits per pixel, line by
line, so that a stored slice line has a fixed length and a fixed SRAM address.
Each panel is cut into vertical slices (4 x 480 pixels on the cluster,
2 x 640 on the HUD), and each slice line is coded on its own into 8W bits. The
bitstream is fixed in the Cluster display bridge specification (Codec
bitstream), and the bit-exact C++ model in model/ is the reference for the
RTL, the testbenches and the quality run.

Design
------

A pixel is converted to reversible YCoCg-R and each component is predicted
from the reconstructed neighbours with the MED predictor of JPEG-LS. The
prediction restarts every 16 lines, so a line that cannot be read back
damages at most the rest of its 16-line band in its own slice. Residuals are
quantized in groups of four pixels with a step qp chosen per group by rate
control. The sizes of the three components are sent with a short code against
the previous group's size, then the four quantized residuals of each
component in two's complement.

Rate control is backward-adaptive. The step of group g depends only on the
bits of groups 0 to g-2, so the decoder derives every step from the bits it
has already parsed and no step is sent. The one-group lag lets the encoder
choose qp(g) while group g-1 is still being sized, and lets the decoder's
unpacking and reconstruction loops each span two codec clocks.

Budget and reserve
------------------

The budget is 8 bits per pixel, so a group has a nominal 32 bits and a line of
N = W/4 groups has 32N bits. A reserve group sends one quantized residual per
component (5 + 6 + 6 = 17 bits), which is the cheapest group that still tracks
the picture. The reserve rule of the specification keeps, before every group
g, the invariant

   8W - U(g) - worst(m(g-1)) >= 17 (N - g)

where U(g) is the bits of groups 0 to g-2. It holds at g = 0 because
32N >= 17N. If group g is normal, the rule guarantees
8W - U(g) - worst(m(g-1)) - worst(qp(g)) >= 17 (N - g - 1), and since group
g-1 cost at most worst(m(g-1)), the invariant holds at g + 1. If group g is a
reserve group, worst(m(g)) = 17 and the invariant carries over unchanged. At
g = N the invariant says that the last group still fits, so a line never
exceeds 8W bits and never needs a second pass.

The worst cost of a normal group is three escape codes of 7 bits plus four
residuals of the largest size for each component:

   worst(q) = 21 + 4 (nY(q) + 2 nC(q))

The largest sizes come from the residual ranges. Y and its prediction both lie
in 0 to 255, so e lies in -255 to 255. Co and Cg and their predictions lie in
-255 to 255, so e lies in -510 to 510. After rounding, the largest magnitude
can reach a power of two (for example (255 + 1) >> 1 = 128), which needs one
bit more than the unrounded range suggests.

.. list-table:: Shifts, largest sizes and worst group cost
   :header-rows: 1

   * - qp
     - sY
     - sC
     - nY
     - nC
     - worst(q), bits
   * - 0
     - 0
     - 0
     - 9
     - 10
     - 137
   * - 1
     - 0
     - 1
     - 9
     - 9
     - 129
   * - 2
     - 1
     - 1
     - 9
     - 9
     - 129
   * - 3
     - 1
     - 2
     - 9
     - 9
     - 129
   * - 4
     - 2
     - 2
     - 8
     - 9
     - 125
   * - 5
     - 2
     - 3
     - 8
     - 8
     - 117
   * - 6
     - 3
     - 3
     - 7
     - 8
     - 113
   * - 7
     - 3
     - 4
     - 7
     - 7
     - 105
   * - 8
     - 4
     - 4
     - 6
     - 7
     - 101
   * - 9
     - 4
     - 5
     - 6
     - 6
     - 93
   * - 10
     - 5
     - 5
     - 5
     - 6
     - 89
   * - 11
     - 5
     - 6
     - 5
     - 5
     - 81
   * - 12
     - 6
     - 6
     - 4
     - 5
     - 77
   * - 13
     - 6
     - 7
     - 4
     - 4
     - 69
   * - 14 (reserve)
     - 4
     - 4
     - 5
     - 6
     - 17

Because the rule must keep room for two worst groups, a line that spends
exactly 32 bits per group reaches the reserve condition in roughly its last
ten groups. The tuned rate control therefore aims about 240 bits below the
nominal rate. At the CI slice width of 32 pixels (8 groups, 256 bits) two worst
groups already exceed the headroom at group 1, so most CI groups are reserve
groups. The CI rasters exercise the reserve path and the first groups of the
normal path, and the normal path at full width is exercised by full-width
lines.

Constants
---------

The constants are written once in model/gen_params.py, which generates
model/codec_params.h (C++ constexpr values) and rtl/codec/codec_params.vh
(localparam lines and the functions codec_shift_y, codec_shift_c,
codec_nmax_y, codec_nmax_c and codec_worst, to be included inside a module
body). The Verilog header has no include guard, so every module that includes
it gets its own copy. Both headers are checked against the script in
``make unit-model``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Use
   * - QINIT
     - 3
     - qp(-1), the step before group 0
   * - D_HI
     - -220
     - step +1 when d > D_HI and c > 32
   * - D_HI2
     - -120
     - step +2 when d > D_HI2 and c > 32
   * - D_LO
     - -260
     - step -1 when d < D_LO and c < 32

The thresholds are negative, so the comparisons of d in the RTL must be
signed. d lies between -32(N - 1) and 32N, so a 14-bit signed value holds it
for N = 160.

The first constants (QINIT = 4, D_HI = 16, D_HI2 = 64, D_LO = -16) already
met the targets. They were tuned on the 40 tuning frames only, with the frame
generator and frame list frozen beforehand, as recorded in
runs/quality-baseline.md and runs/quality-tuning.md. Moving the three
thresholds about 100 bits below zero raised the worst tuning frame from
36.9 dB to 45.3 dB. Reserve groups gather at the right end of busy slice lines
and line up into a vertical streak at the slice boundary, which the frame PSNR
hardly shows, so the quality run also reports the PSNR of the last 16 columns
of every slice. The thresholds were then moved a further 120 bits down, until
that slice-edge minimum was no longer below the frame minimum, at a cost of
1.4 dB of mean and 1.0 dB of minimum. The qp shift table of the specification
was not changed.

Quality
-------

The figures below are from the bit-exact model (``make quality``, recorded in
runs/quality-tuned.md), measured as PSNR over R, G and B at peak 255 against
the rendered source frames. A set's mean is the mean of its frames' PSNR
figures. The held-out frames were never used for tuning.

.. list-table::
   :header-rows: 1

   * - Set
     - Frames
     - Mean PSNR, dB
     - Minimum PSNR, dB
     - Minimum slice-edge PSNR, dB
     - Largest line, bits
     - Budget, bits
     - Reserve groups
   * - Cluster, tuning
     - 40
     - 47.82
     - 44.31
     - 48.38
     - 3,730
     - 3,840
     - 222
   * - Cluster, held-out
     - 12
     - 48.45
     - 46.80
     - 44.09
     - 3,773
     - 3,840
     - 77
   * - HUD
     - 12
     - 53.07
     - 48.44
     - 60.11
     - 4,819
     - 5,120
     - 0

On the held-out frames the slice-edge minimum (44.09 dB, held10) stays below
that set's frame minimum, which the tuning set did not show.

The quality targets are a mean of at least 40 dB and no frame below 34 dB on
at least 40 rendered cluster frames, every line within its budget, and every
line decoded before its deadline. All four are met in the model. The frames are the project's own renderings (tests/cases/framegen),
and no photograph or SoC capture has been run through the codec.

Test frames
-----------

The frame generator draws cluster frames at 1920 x 720 and HUD frames at
1280 x 480 with anti-aliased gauges, needles and arcs, a stroke font at
several sizes, gradients and glows, telltale-style icons, a navigation map
(land, parks, water, buildings, streets with casings, 1-pixel rail and border
lines, small labels) and a rear camera view (fractal value noise on a ground
plane in perspective, sensor noise, vignetting and guide lines). A frame
depends only on its seed. The generator uses its own PRNG, its own sine and
arctangent and only basic IEEE operations, so the C library version does not
change a frame, and it must be built without fused multiply-add or fast-math
options. The CI rasters (128 x 32 cluster, 64 x 32 HUD) are crops of the full
frame at seed-chosen places with detail.

.. list-table::
   :header-rows: 1

   * - Set
     - Names
     - Seeds
   * - Cluster, tuning
     - tune00 to tune39
     - 1001 to 1040
   * - Cluster, held-out
     - held00 to held11
     - 2001 to 2012
   * - HUD
     - hud00 to hud11
     - 3001 to 3012

The list is tests/cases/frames.txt, which also holds the CRC-32 of every
rendered frame. ``make quality`` stops when a frame does not match its CRC,
and ``make unit-model`` checks the CRCs of the frames that it renders, so a
change to the generator cannot pass unnoticed. ``framegen --list
tests/cases/frames.txt DIR`` writes the full frames as binary PPM, and
``--ci`` adds the CI crops. A build of the generator at -O0 gave the same
bytes as the -O2 build for seed 1007.

Decode schedule
---------------

The schedule model (model/schedule.cpp) follows one SRAM bank, which carries
cluster slices 0 and 1 and HUD slice 0 (bank B is the same). It assumes the
rules below for the decode scheduler and the bank arbiter. A scheduler or
arbiter in the Memory chapter that serves a record later than these rules
needs its own rules in the model before these figures apply to it.

- The record of line j (241 or 321 words) is requested at the start of output
  line j-2. The records of lines 0 and 1 are requested at the output frame
  boundary (start of output line VA+7), when the last good buffer is latched.
- The decode of line j starts at the start of output line j-1, or when its
  record has arrived if later. Lines 0 and 1 may start from the boundary.
  Each slice has its own decoder, which takes 2 codec clocks a pixel plus 53
  clocks, as dec_slice does (Codec RTL chapter).
- The deadline of line j is the start of output line j.
- The bank serves whole records first come, first served, with one deselect
  cycle at every change of direction. Each encoder writes its record when the
  input line has been encoded (2 codec clocks a pixel after the line
  completes). The input is taken as never blanking, which bounds the write
  load from above.

The output runs with the minimum of 10 blanking lines, so the boundary leaves
three lines before line 0. The model sweeps 8 phases of each input against its
output and 24 offsets of the HUD frame against the cluster frame (1,536
cases), and reports the worst slack over every line of both panels.

.. list-table:: Worst schedule margins, codec clocks
   :header-rows: 1

   * - Case
     - Decode slack, cluster
     - Decode slack, HUD
     - Lines 0 and 1 decoded before line 0 starts, cluster / HUD
     - Record in before decode start (lines 2 on), cluster / HUD
     - Bank load
   * - 93.6 MHz codec, 131 MHz SRAM
     - 1,067
     - 1,787
     - 3,009 / 5,488
     - 940 / 1,799
     - 44.9%
   * - same, last blanking line cut to 0.05 line
     - 1,067
     - 1,787
     - 1,117 / 2,539
     - 962 / 2,003
     - 44.9%
   * - same, every record read twice
     - 1,067
     - 1,787
     - 1,800 / 4,510
     - 70 / 880
     - 65.9%
   * - 93.37 MHz codec, 130.71 MHz SRAM
     - 1,067
     - 1,791
     - 3,102 / 5,469
     - 904 / 1,838
     - 44.9%
   * - same, last blanking line cut to 0.05 line
     - 1,067
     - 1,791
     - 902 / 2,603
     - 831 / 1,964
     - 44.9%
   * - same, every record read twice
     - 1,067
     - 1,791
     - 2,030 / 4,582
     - 12 / 765
     - 65.9%

The steady-state slack is the line time less the decode time (2,080 - 1,013
clocks on the cluster). Lines 0 and 1 are decoded from the boundary on, and
both are ready before output line 0 even when the raster lock cuts the last
blanking line to a twentieth of a line. With a CRC re-read of every record,
which bounds the case of one re-read, the record still arrives 12 codec clocks
before its decode starts at the generated clocks. Every line's worst slack is
written to build/model/quality_slack.csv, and every slice line's bits to
build/model/line_bits.csv. A decoder that takes D codec clocks for a cluster
line keeps a steady-state slack of 2,080 - D, and the margin of lines 0 and 1
shrinks by twice the excess of D over 1,013. The schedule model has not been
compared with the RTL scheduler.

Bit-exact model
---------------

The codec model is model/codec.h and model/codec.cpp, with no dependency
beyond the C++17 standard library. The encoder and decoder share one
reconstruction routine and one rate-control routine, so the encoder's
reconstruction equals the decoder's output by construction, and
``make unit-model`` checks it on every line of its test frames.

.. list-table::
   :header-rows: 1

   * - Function
     - Behaviour
   * - encode_line
     - codes one slice line into exactly W/2 words and updates the slice state
       with the reconstruction
   * - decode_line
     - decodes one slice line, and returns false when the line is not legal
   * - conceal_line
     - outputs the line above from the slice state and sets the concealment
       flag
   * - reconstructed_line
     - the slice state's line in RGB

A line is not legal when parsing runs past 8W bits, when a size exceeds nY or
nC of its step, or when the padding after the last group is not zero. An
escape code whose size differs from the previous one by -1, 0 or +1 is
accepted, although the encoder never sends one. The decoder still writes its
best reconstruction for an illegal line.

While the concealment flag is set, decode_line repeats the line above on
every line that is not a restart line and ignores the words. The flag clears
at the next restart line, which decodes normally. A line 0 whose record fails
repeats the reset state of the slice, which is black, until line 16.

Frame-level model
-----------------

model/bridge.h gives the frame-level behaviour of one panel for the top-level
testbench: the CRCs and the frame record, whole-frame encode and decode slice
by slice, the verdict, the mode machine, the telltale blend, and a
BridgeModel that turns a sequence of input frames into the expected output
frames, before the overlay and, when given the slots and icons, after it. Input frame n and output frame n overlap in time.
The verdict and commit of input frame n come before boundary n, which decides
the mode of output frame n + 1 and latches the buffer that it decodes. A
frame becomes the last good frame when its verdict is good and every slice
line was stored with no codec or SRAM reset.

The specification leaves the points below open, and the model settles them.

- The crc cause compares the CRC-32 field with the picture CRC even when the
  record is not valid. The stuck cause needs a valid record and two counters
  in the history. A frame with an invalid record does not enter the history.
- Live mode lasts until a fault. The raster lock is needed only to enter
  live. A fault clears the count of good verdicts.
- In live mode a picture line that the receiver never delivered shows the
  decoded line of the last good frame, or black when there is none.
- A readback CRC failure applies to one decode of the held frame. The model
  takes the failing lines per output frame.

Open points
-----------

The decoded line interface in the specification (Unit boundaries, decoded
lines to the output) says that line m stays readable until output line m+1
ends. Line m+2 is decoded into the same slot during output line m+1, so the
slot can only stay readable until output line m+1 starts. The schedule model
uses the slot from the start of output line m+1, and the interface statement
needs that correction.
