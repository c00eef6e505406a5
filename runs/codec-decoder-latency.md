# Decoder latency on worst-case legal lines

The decoder waits a lead of 47 clocks and then takes one sample every two
clocks, so pixel k should leave `dec_slice` 54 + 2k clocks after line_start. The
unit test had checked this at the full word rate on rendered frames and
synthetic lines, but no line had been built to empty the ring. This run
derived the worst case from the bitstream and the RTL, added directed lines to
`make unit-codec`, and found legal lines at WIDTH 640 on which the last pixels
came up to 3 clocks late with the 32-sample FIFO of the tree of 0be807b. The
FIFO was then deepened to 64 samples (c5ee626), and no directed line is late
at any width.

## What was derived

The bitstream alone does not threaten the lead. A group is four pixels, eight
loop clocks and at most eight ring loads (128 bits). Only qp 0 (137 bits) and
qp 1 to 3 (129 bits) have a worst group above that, and a group reaches its
worst cost only with three escape codes. A search over every sequence of
sizes gives at most 9 bits above 128 bits a group for any run of groups at
qp 0, and 1 bit at qp 1 to 3. The first header is in the ring at clock 6 and
pixel 0 leaves the unpacker at clock 9 against a deadline of 45, a margin of
36 clocks, and a full sample FIFO (32 samples) gives 57 clocks in the middle of
a line.

The cause of late pixels is the ring itself. It holds four words and fills
during the three header clocks, and a pixel step waits for its whole field, so
a run of qp 0 groups with 29-bit fields (sizes 9, 10 and 10, 119 bits a group)
takes 9.49 clocks a group against the loop's 8. Rate control allows such a run
only after a flat stretch has put the line far below its budget (qp stays at 0
while d is at most -220). At WIDTH 640 a flat stretch of about 119 groups buys
about 38 groups of this kind, whose loss of about 57 clocks uses up the FIFO
margin. At WIDTH 480 the 120 groups of a line leave 13 clocks.

A loose bound was derived as well. A waiting unpacker holds fewer than 29 bits,
so every waiting clock loads or writes a ring word, and a line loads at most
WIDTH/2 + 4 words. No pixel can then be more than WIDTH + 8 clocks late (488
cluster, 648 HUD). The decode schedule of the Codec chapter leaves 1,104 and
1,824 codec clocks of slack for a decoder of 2 x WIDTH + 16 clocks a line. The
RTL takes 2 x WIDTH + 53, which leaves 1,067 and 1,787, and the loose bound
579 and 1,139. The decode deadline is therefore not at risk, but the fixed
latency of 54 + 2k does not hold at WIDTH 640.

## What was run

`make unit-codec BUILD=build/declat` on the 32-sample FIFO with the directed lines added to
`tb/codec/tb_codec.cpp` (families, a scan of every flat prefix and length of
stripes, and three hill-climbing searches of 20,000 trials). A clock-by-clock
model of the port, ring, unpacker and FIFO credit scores the search, and the
RTL matched it on every sample of every directed line. The three simulations
took 1.6, 10.0 and 14.0 s on a busy machine against 0.75, 5.1 and 4.3 s
before, about 16 s more in all.

```
width 480: 864 directed lines, worst lateness 0 clocks, smallest margin 13 clocks (search, margin), 13 in the timing model, 36 with an ideal ring
width 640: 864 directed lines, worst lateness 3 clocks, smallest margin -3 clocks (search, margin), -3 in the timing model, 36 with an ideal ring
width 640: at full rate an encoder line takes 1299 to 1591 clocks, a decoder line 1333 to 1336
4693 passed, 306 failed
```

| WIDTH | Directed lines | Largest group, bits | Largest excess over a run, bits | Smallest margin, clocks | Worst lateness, clocks | Result |
|---|---|---|---|---|---|---|
| 32 | 320 | 129 | 1 | 35 | 0 | pass |
| 480 | 864 | 137 | 9 | 13 | 0 | pass |
| 640 | 864 | 137 | 9 | -3 | 3 | fails, 26 lines |

The worst line at WIDTH 640 is a restart line, black for 119 groups (476
pixels), then cyan, green, magenta and red repeated to the end with four groups
changed by the search. Pixels 628 to 639 are up to 3 clocks late and
line_done comes at 1,336 clocks. The plain line, black for 118 groups and
stripes to the end, is 1 clock late. A search of 200,000 trials on an earlier
version of the testbench, without the scan of flat colours, reached 2 clocks.

Each check was shown to fail once on a scratch copy under
`build/declat/demo/` at WIDTH 480. The fixed-latency failure was then named
"pixel late", and is now "pixel off the fixed latency".

| Planted fault | What failed |
|---|---|
| decoder lead 47 cut to 33 clocks | every pixel of every full-rate line, latency 40 against 54 |
| decoder FIFO credit cut from 32 to 24 samples, model compare off | late pixels on directed lines, worst 3 clocks |
| timing model header wait 21 bits raised to 22 | FIFO entry off the timing model |
| parse reads 18 bits for a reserve group | group cost against the RTL |
| excess bound 9 lowered to 8 | size search, and bit excess above the bound |
| escape code of 6 bits in the size search | size search gives 6, not 9 |
| groups above 137 bits counted instead of 128 | no directed group above 128 bits |

## Deeper FIFO

With the FIFO at 64 samples (`DEPTH` of dec_slice, LUT RAM forced by
`ram_style = "distributed"` because Yosys otherwise chose a DP16KD with
4.26 ns clock-to-output), the mid-line margin grows by two clocks a sample to
121 clocks, against a loss of about 57 clocks on the worst run that rate
control allows at WIDTH 640. `make unit-codec` on c5ee626:

```
width 480: 864 directed lines, worst lateness 0 clocks, smallest margin 35 clocks (flat 0 groups, corners 120 below its inverse), 35 in the timing model, 36 with an ideal ring
width 640: 880 directed lines, worst lateness 0 clocks, smallest margin 35 clocks (flat 0 groups, corners 160 below its inverse, above), 35 in the timing model, 36 with an ideal ring
4723 passed, 0 failed
```

The smallest margin at every width is now the 35 clocks of the line start.
Out of context at 140 MHz (make ooc-codec's decoder runs, four seeds each):

| Decoder | DEPTH 32 (runs/ooc-codec-closure.md) | DEPTH 64 (c5ee626) |
|---|---|---|
| WIDTH 480 | 142.17 to 155.64 MHz | 142.92 to 154.63 MHz |
| WIDTH 640 | 147.56 to 149.86 MHz | 139.16 to 153.33 MHz, seeds 2 and 4 below 140 |
| LUT4, TRELLIS_DPR16X4 at WIDTH 640 | 1,761, 18 | 1,833, 36 |

The two seeds below 140 MHz miss on the unpacker's ring pointer path, not on
the FIFO, and stay 48% above the 93.6 MHz codec clock. A first version that
compared the credit with 64 on all seven bits instead of testing its top bit
reached 128.45 MHz at WIDTH 480 on two seeds.

## What was not checked

The searches are not exhaustive, and the loss of about 57 clocks is an
estimate from rate control, not a bound, so a late line is not ruled out on
the 64-sample FIFO either. Only the loose bound limits such a line, to
WIDTH + 8 clocks. The timing
model assumes that rate control never holds a header, which the match with
the RTL supports only on the lines that were run. Lines at a word rate below
one word a clock, lines after a reset and concealed lines were not part of
the directed set. The size search at qp 1 to 3, and the clocks a group for
runs of equal groups, were computed once outside the testbench, the latter
with a copy of its timing model. The memory unit was not run with the
directed lines.
