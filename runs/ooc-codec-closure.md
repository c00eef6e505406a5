# Out-of-context timing of the slice encoder and decoder

`make ooc-codec` synthesizes `enc_slice` and `dec_slice` at WIDTH 640 and 480
with Yosys 0.69 (`synth_ecp5 -top`, `-json`) and places and routes each netlist
with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8
--out-of-context --threads 1 --freq 125`, default placer and router) on seeds
1 to 4, one run at a time. The constraint is 125 MHz, the specification's
93.6 MHz codec clock plus a third. `tb/codec/ooc_report.py` reads every log and
fails when a unit has no seed at 125 MHz, when a log lacks its Fmax or
utilisation lines, or when a synthesis report is missing. The same step was
shown to fail on scratch copies under `build/codec/bad/`: a log with its Fmax
lines removed, a missing synthesis report, and a 130 MHz target.

## Result

| Unit | WIDTH | LUT4 | FF | RAMW | DP16KD | Fmax by seed 1 / 2 / 3 / 4 (MHz) | Best |
|---|---|---|---|---|---|---|---|
| enc_slice | 640 | 4,046 | 1,342 | 35 | 2 | 129.75 / 127.31 / 118.05 / 122.76 | 129.75 |
| dec_slice | 640 | 2,647 | 894 | 18 | 3 | 137.80 / 135.39 / 135.59 / 125.38 | 137.80 |
| enc_slice | 480 | 3,952 | 1,340 | 35 | 1 | 125.02 / 122.62 / 124.55 / 127.47 | 127.47 |
| dec_slice | 480 | 2,593 | 893 | 18 | 2 | 133.23 / 123.90 / 123.84 / 125.49 | 133.23 |

LUT4 is nextpnr's TRELLIS_COMB count, which includes both halves of every
carry cell and the logic of the LUT RAM. RAMW counts the LUT RAM write cells.
Yosys reports 2,474 LUT4 and 493 CCU2C cells for the encoder at 640 (2,378
and 493 at 480), and 1,733 LUT4 and 279 CCU2C cells for the decoder at 640
(1,667 and 282 at 480).

The unit estimates of the customer requirements are 3,500 LUTs per encoder
(21,000 for six) and 2,500 per decoder (15,000 for six). The measured encoder
is 16 % above its estimate at 640 (4,046) and 13 % at 480 (3,952), and the
decoder 6 % and 4 % above (2,647 and 2,593). Neither was padded or cut to
meet them.

## How the critical paths were closed

Every step below was one edit of the RTL followed by seed 1 at WIDTH 640 of
the unit it touched (a blank cell was not rerun), and the limiting path of
the log decided the next step. The
prediction loops span two clocks with a register in the middle, so the paths
are ordinary single-clock paths, and no multicycle or false path was used.

| Step | Change | enc_slice 640 | dec_slice 640 | Limiting path afterwards |
|---|---|---|---|---|
| 0 | first RTL | 64.45 | not run | encoder loop clock 2: rounding, reserve limit compare, sum, clamp (15.5 ns) |
| 1 | step, half and mask per group in registers, clamp and reserve limit by bit tests, plane residual as two parallel differences | 103.22 | 93.96 | encoder rounding to clamp (9.7 ns); decoder size codes to group cost (10.6 ns) |
| 2 | encoder operand stage (all terms that do not need the left pixel precomputed); decoder header in three clocks | 94.51 | 118.27 | encoder group close, running size to cost (10.6 ns); decoder shift and add in loop clock 2 |
| 3 | component sizes in the quantized-value stage, rate-control bypass; decoder sample shifted in loop clock 1, clamp by bit tests | 112.32 | 112.31 | encoder packer, bank read to field assembly (8.9 ns); decoder rate control, excess to step (8.9 ns) |
| 4 | packer field-read stage; rate-control thresholds kept as registers, reserve test as one compare | 123.85 | 126.71 | encoder enable fan-out of the operand latch (8.1 ns) |
| 5 | operand latch loads in every clock of its state | 119.40 | | encoder reserve amount mux, sum, clamp in loop clock 2 |
| 6 | reserve step and limit moved to loop clock 1 | 110.44 | | encoder limit test behind the selection in loop clock 1 |
| 7 | limit back in loop clock 2 as a mux on the amount; reused step stays in clock 1 | 127.02 | 126.71 | encoder loop clock 2 |
| 8 | mask and limit flag as registers (first full run, below) | 121.71 | 122.10 | decoder size-code parse (window to size, 8.2 ns) and ring fill (pointer to free slot to bit count) |
| 9 | add or subtract in one carry chain; decoder ring fill from a held-word count; size codes limited before the code is selected | 127.18 | 131.91 | encoder loop clock 1, left pixel to compares to selection |
| 10 | MED compares on inverted keys (reverted) | 120.35 | | the key inversion stayed a LUT in front of each compare chain |
| 11 | lint clean-up of widths and line RAM address | 122.31 | | encoder loop clock 1 (seeds 2 to 4: 119.19, 121.27, 124.60) |
| 12 | selection tables per pixel in the operand stage, indexed by the three compares | 129.75 | 145.62 | encoder loop clock 1, compare chain to rounded magnitude |
| 13 | keep attributes on the selection and candidate nets (scratch copy, not adopted) | 122.53 | | seeds 2 to 4: 120.25, 123.64, 124.12 |
| 14 | decoder line buffer in block RAM, so a line ends 2 x WIDTH + 53 clocks after its start (final run) | 129.75 | 137.80 | decoder ring load, available count to pixel step to buffer read enable (8.0 ns at 480, seed 3) |

The first full run (step 8) met 125 MHz for the encoder at both widths and
for the decoder at 480, and missed it for the decoder at 640 with a best of
122.10 MHz:

| Unit | Fmax by seed 1 / 2 / 3 / 4 (MHz) |
|---|---|
| enc_slice 640 | 121.71 / 126.23 / 121.77 / 126.57 |
| dec_slice 640 | 122.10 / 115.81 / 121.91 / 119.45 |
| enc_slice 480 | 122.19 / 128.25 / 118.46 / 121.26 |
| dec_slice 480 | 124.73 / 122.43 / 125.79 / 123.09 |

The decoder's limit in the final run is the load of its word ring. Since
step 14 the ring is filled from the line buffer one clock after each read,
and to keep four words in flight the load tests the held-word count less the
words that the pointer step of the same clock frees.

In the decoder of step 8 the third size code was decoded, adjusted by one and
limited to the step's range only after the window had been shifted twice,
and the ring's free-slot test added the bit pointer to the available count in
the same clock as the count was updated. The sizes a code can give are now
limited before the code is known, and a held-word count replaces the adder.

In the encoder the last limit is loop clock 1. Its path in the final run
(seed 3):

```
Info:   clk-to-q  0.40  0.40 Source left[2]_TRELLIS_FF_Q_8.Q
Info:    routing  1.16  1.55 Net left[2][0] (33,14) -> ...
Info:      logic  0.29  3.78 Source ..._CCU2C_S1$CCU2_COMB1.F
Info:      logic  0.19  5.37 Source ..._L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:    routing  0.90  6.27 Net pp_fixed_neg[2]_LUT4_A_Z[3] (31,21) -> ...
Info:      logic  0.18  8.35 Source loop[2].p_round_LUT4_Z.F
Info:      setup  0.00  8.47 Source round[2]_TRELLIS_FF_Q.DI
Info: 3.22 ns logic, 5.25 ns routing
ERROR: Max frequency for clock 'clk': 118.05 MHz (FAIL at 125.00 MHz)
```

The left pixel fans out to ten carry chains per component (three compares,
two sign tests, four rounded magnitudes and the plane prediction), and the
selection follows the compares. Step 12 moved every static choice (first
pixel, restart line, reserve reuse and the order of the pixels above) into a
table made one clock earlier, so only the three compares index it. The
compare chain still ends at 3.78 ns, and ABC merges the table lookup, the
sign muxes and the selection into five LUT levels with 0.4 to 0.9 ns of
routing between them. Step 13 kept those nets apart, which narrowed the
spread but lowered the best seed, so it was not adopted.

## Not done or not met

The encoder's Fmax spreads widely over seeds (118.05 to 129.75 MHz at WIDTH
640), and 125 MHz is met on two of four seeds at each width. The decoder at
480 meets it on two of four seeds (123.84 to 133.23 MHz) since the line
buffer of step 14 was added. A placement inside the full design can land
anywhere in these ranges. The codec clock itself is 93.6 MHz, which every run
meets with margin. Register duplication of the left pixel, a manual carry
structure for the compares and a registered ring-load condition in the
decoder were not tried.

nextpnr with `--threads 1` still used about two cores, so the runs are
sequential.

## Registered boundary at 140 MHz

The runs above left no margin for the complete design, where the best
clk_codec was 78.93 MHz and routing made 75 to 80 % of each worst path. The
out-of-context target was therefore raised to 140 MHz on every seed, and the
flow was changed to see what the complete design sees. `make ooc-codec` now
synthesizes each slice inside `tb/codec/ooc_boundary.v`, which registers
every port as codec_core does, with `synth_ecp5 -nowidelut` as in the
complete design, and places it at `--freq 140`. Before, the ports were left
open and their paths were not timed. `tb/codec/ooc_report.py` now fails when
any seed misses the constraint, and `tb/codec/ooc_levels.py` counts the LUT
levels of every path outside the two prediction loops against a limit of 6.

The starting tree (rtl/codec of a776ddd) was run through the new flow as a
side run (`make ooc-codec CODEC_SRC=build/codec-base/rtl
CODEC_BUILD=build/codec-base`) to give the before figures.

### Causes and fixes

Boundary. The combinational pix_ready and word_ready, the colour transform
fed straight from pix_rgb and the line start that cleared most of the slice
in the clock of line_start all put codec_core's logic on slice paths. Once
the harness registered the ports, the start was the first limit:

    clk-to-q 0.40 0.40 slice.active_TRELLIS_FF_Q.Q
    logic 0.18 2.68 slice.rate.start_LUT4_Z.F
    setup 0.00 8.46 slice.rate.dec_reserve_TRELLIS_FF_Q_DI_LUT4_D_C_TRELLIS_FF_Q_4.DI
    1.48 ns logic, 6.99 ns routing

pix_ready and word_ready are now registers, the pixel and the taken word go
into input registers, the encoder's word port has a skid register, and the
line state is set one clock after line_start from a register. The port
behaviour and the decoder's latency (pixel k at 54 + 2k clocks) did not
change, and the decoder's lead was shortened from 48 to 47 clocks to keep it.

Register copies. The earlier `left_key` copy never existed in the netlist:
Yosys merged it, and every other keep copy, back into `left`, as the bit
numbers of the netlist showed (`left`, `left_key`, `left_sign` and
`left_chain` all on bits 1990, 1992, 1996, ...). The copies now differ in
their reset value or reset signal, which keeps them apart.

Encoder loop. The compares of the left neighbour moved into the second clock
of the previous pixel, where they are formed in carry-save form beside the
reconstruction sum, so the first clock starts from registered order bits.
Static choices became six flags decoded into one-hot selects, every candidate
is masked and sign-flipped before an and-or, signs come from the top bit of
a wider difference, and the clamp tests are two more carry chains beside the
sum. The operand stage's three- and four-term sums became single chains.

Encoder packer and group close. The stall chain from the accumulator back to
the banks was replaced by a launch against free places in an eight-field
queue, the fields are aligned to the word offset before the queue, and the
accumulator moves them by whole words. The size codes and component costs
are made one clock before the group cost, which rate control makes up by
deciding in three clocks instead of four, with the reserve test made for each
candidate step. The running size takes the magnitude less one from a
register. The encoder's line time at the full rate is unchanged (980 to 1,197
clocks at WIDTH 480, 977 to 1,194 before).

Decoder. The ring load's room test is computed from values known before the
pixel step is decided. The header parse decodes the start of the third size
code one-hot from the window and selects the header length among the nine
offsets, which removed the chain of shifts and the adder:

    clk-to-q 0.40 0.40 slice.window_TRELLIS_FF_Q_30.Q
    logic 0.18 6.30 slice.parse_len_CCU2C_S1_A0_LUT4_Z.F
    logic 0.33 7.83 slice.parse_len_CCU2C_S0$CCU2_COMB0.F
    ERROR: Max frequency for clock 'clk': 125.82 MHz (FAIL at 140.00 MHz)

The sizes are limited while the header waits and made in the clock after
the parse, the line RAM is read two pixels ahead so the slope and the compare
of the pixels above are ready one pixel early, and the MED selection is
one-hot.

### Before and after

Every figure is Fmax in MHz from `make ooc-codec` at 140 MHz, seeds 1 / 2 /
3 / 4, with the harness and the flow above.

| Unit | WIDTH | Before | After | LUT4 before / after | FF before / after |
|---|---|---|---|---|---|
| enc_slice | 640 | 121.82 / 123.73 / 115.87 / 120.60 | 152.18 / 156.84 / 151.08 / 149.81 | 3,650 / 4,959 | 1,422 / 1,912 |
| dec_slice | 640 | 107.90 / 111.47 / 120.61 / 114.26 | 147.56 / 147.60 / 149.08 / 149.86 | 2,537 / 2,829 | 956 / 1,159 |
| enc_slice | 480 | 122.38 / 126.29 / 117.25 / 122.74 | 154.08 / 148.50 / 156.81 / 151.61 | 3,654 / 4,961 | 1,420 / 1,910 |
| dec_slice | 480 | 119.66 / 111.98 / 120.88 / 116.16 | 155.64 / 150.72 / 142.73 / 142.17 | 2,561 / 2,826 | 955 / 1,157 |

LUT4 is nextpnr's TRELLIS_COMB count and FF includes about 60 harness
registers. An intermediate sweep of the whole tree, after the packer, loop
and rate-control changes but before the parse, clamp and running-size
changes, gave 138.97 to 141.46 (encoder, 640), 135.72 to 148.48 (encoder,
480), 135.98 to 142.01 (decoder, 640) and 125.82 to 140.47 MHz (decoder,
480). Its worst paths (the loop's second clock and the running size in the
encoder, the header parse in the decoder) set the last three changes.

The deepest paths outside the prediction loops, counted by
`tb/codec/ooc_levels.py` on the synthesized netlists, went from 10 (encoder)
and 11 levels (decoder) in the before tree to 6 and 7. Every encoder path
outside the loops is within 6 levels. The decoder has 7 levels on 8 (640)
and 9 (480) register groups: the header length and third size code, the
ring load and line-buffer store enables (behind the unpacking loop's pixel
step), the reserve test and step choice of rate control, and a precomputed
size candidate.

### Not met or not checked

The level limit of 6 is missed by the decoder, so `make ooc-codec` fails on
its level step. The LUT count grew by 1,300 per encoder and 290 per decoder
(about 9,600 LUT4 for the six of each), which moves the complete design from
54,884 to roughly 64,500 TRELLIS_COMB cells (77 % of the device). That was
estimated from the out-of-context counts and not synthesized. The encoder is
now 42 % above the requirements' estimate of 3,500 LUTs and the decoder 13 %
above 2,500.

The level count is this script's model (a LUT4 or carry chain one level, a
LUT RAM read one, the wide muxes none) on the pre-placement netlist, not a
timing figure. The names of registers that it prints come from their output
nets and are sometimes generated ones.

The complete design was not placed and routed with these units, so the
out-of-context margin is not yet shown to carry over. The decoder rows come
from a sweep of the decoder alone after its last change, and the encoder
rows from a sweep of the encoder alone after its last change. The two units
share only codec_rate.v, which did not change between the two sweeps. nextpnr with
`--threads 1` used up to two cores, so the runs were sequential.

## Candidate change after the release

The changes of this section were a candidate change, not part of release 1.0.
They are in runs/candidate-codec-timing.patch, made with git diff against the
release RTL and applied with `git apply`. The repository's RTL was then still
that of the release. Its RTL and bench changes were committed unchanged at bcc8a1c, which
removed the patch file; git show bcc8a1c gives its text.

On the release tree (rtl/codec of a3e137d) `make ooc-codec` failed for two
reasons. dec_slice at WIDTH 640 reached 139.16 MHz on seed 2 and 139.24 MHz
on seed 4 against 140 MHz, and `tb/codec/ooc_levels.py` counted 7 LUT levels
on 13 register groups of the decoder outside the prediction loops at each
width, against its limit of 6. The encoder met both. With the candidate
applied, the level-count miss of the section above is gone. The changes are in
rtl/codec/dec_slice.v and in the compares of rtl/codec/codec_rate.v, which
the encoder shares. The decoder's latency did not change (pixel k at 54 + 2k
clocks after line_start, 1,013 and 1,333 clocks a line at WIDTH 480 and 640).

### Causes

Seeds 2 and 4 at WIDTH 640 failed on the pixel step of the unpacking loop.
The compare of the bit count with the group's bits per pixel decided
pixel_go, pixel_go chose the amount consumed, and that amount went through
the adders of the pointer and the bit count:

    clk-to-q  0.40  0.40 Source slice.n_sum_TRELLIS_FF_Q_3.Q
    logic     0.33  2.19 Source $nextpnr_CCU2C_71$CCU2_COMB0.F
    logic     0.18  3.48 Source slice.slot_LUT4_C_D_LUT4_Z.F
    logic     0.18  4.93 Source slice.ptr_TRELLIS_FF_Q_DI_CCU2C_S1_2_A0_LUT4_Z.F
    logic     0.33  7.07 Source slice.ptr_..._CCU2C_B0_S1_CCU2C_S0$CCU2_COMB0.F
    setup     0.00  7.19 Source slice.avail_TRELLIS_FF_Q_6.DI
    2.77 ns logic, 4.41 ns routing

The ring load hung on the same decision. Its room test subtracted the freed
words from the held count in carry chains behind pixel_go, and the load
enable also compared the 9-bit load index with the stored-word count. The
level count named three more causes. The header parse selected the third
size code and the header length through a one-hot decode of the third
code's place, which synthesis maps as chains of muxes (7 levels from the
window). In codec_rate.v each greater-than became a carry chain and an
equality tree of the same operands, and the step choice and the reserve test
sat behind both (7 levels from the bits used and from the room). The escape
size of each code was limited to the step's range in the size clock, in
front of the size sum.

### Fixes

1. Unpacker and rate control. The pointer, the bit count and the held-word
   count are formed for both outcomes of the pixel step, and pixel_go only
   selects among them. pixel_go lost its reserve term, because a reserve
   group has no bits per pixel. The room for a load after 0, 1 or 2 freed
   words is a 16-entry table of the held count and the word in flight. The
   load index compare became two registers (a stored word waiting, the line
   fully loaded) made one clock ahead for both outcomes of the load. Every
   compare of rate control is written as a less-than. The escape sizes are
   limited in the parse at each place a code can start, and the sizes are
   selected by a balanced mux on the prefix bits.
2. Line RAM reads. After step 1 every worst path was a block RAM read
   (4.26 ns clock to output) through two LUTs, the zero of the first line and
   the load select, into the registers above (WIDTH 480, seed 1, 7.05 ns,
   2.42 ns of it routing). The first line's zero now comes from the read
   port's synchronous reset, and the registers above load only from the
   registers of the next pixel, which one more priming clock fills before
   pixel 0. The lead of 47 clocks hides that clock. The line buffer reads its
   zero words past the end of the line through the same kind of reset.
3. Header parse. The third code's prefix, its escape and the header length
   are an and-or over 16 pair selects, one for each pair of first and second
   prefixes, each decoded from at most six window bits. The third escape is
   limited in the size clock from a flag that the parse makes.

Step 1 was made as six edits checked by synthesis and the level count only
(on the way, a priority mux for the parse gave 8 levels and the balanced mux
7), then placed on all eight decoder runs. Steps 2 and 3 were each placed on
all eight. `make unit-codec` passed after every step, bit-exact at WIDTH 32,
480 and 640 with no decoder pixel late and every FIFO entry on the timing
model's clock.

Three faults planted in scratch copies of the candidate dec_slice.v each failed
the WIDTH 480 run of `make unit-codec` (built with `CODEC_SRC` and
`CODEC_BUILD` pointing at the copy):

| Planted fault | What failed |
|---|---|
| waiting flag ignores the load of its own clock | every pixel from line 0 (got 0x808080), 1,210,313 checks |
| registers above loaded from the RAM output, not from the next-pixel registers | pixel 0 of every line after the first, 66,169 checks |
| room table keeps at most three words in the ring | FIFO entry off the timing model on directed lines, 900 checks |

### Before and after

Fmax in MHz at 140 MHz, seeds 1 / 2 / 3 / 4. The before figures of the
encoder come from a side run of the release tree's rtl/codec, and the after
figures from one `make ooc-codec` on the final tree. The encoder was not
placed after steps 1 and 2 (blank cells).

| Unit | WIDTH | Release tree | Step 1 | Step 2 | Final (step 3) |
|---|---|---|---|---|---|
| enc_slice | 640 | 154.51 / 154.25 / 148.02 / 148.48 | | | 152.09 / 155.67 / 154.20 / 155.86 |
| dec_slice | 640 | 153.33 / 139.16 / 142.23 / 139.24 | 158.50 / 152.67 / 157.60 / 150.83 | 158.93 / 160.69 / 158.60 / 156.94 | 160.88 / 163.99 / 159.67 / 159.16 |
| enc_slice | 480 | 149.57 / 148.32 / 161.45 / 152.46 | | | 150.67 / 153.94 / 152.84 / 153.99 |
| dec_slice | 480 | 142.92 / 154.63 / 151.58 / 149.14 | 141.90 / 148.02 / 154.75 / 154.63 | 162.42 / 155.33 / 156.84 / 151.26 | 153.21 / 147.82 / 155.98 / 159.97 |

| Unit | WIDTH | Deepest level outside the loops, before / after | Groups at 7, before / after | TRELLIS_COMB before / after | FF before / after |
|---|---|---|---|---|---|
| enc_slice | 640 | 6 / 6 | 0 / 0 | 4,964 / 4,912 | 1,912 / 1,912 |
| dec_slice | 640 | 7 / 6 | 13 / 0 | 3,013 / 3,064 | 1,163 / 1,154 |
| enc_slice | 480 | 6 / 6 | 0 / 0 | 4,964 / 4,908 | 1,910 / 1,910 |
| dec_slice | 480 | 7 / 6 | 13 / 0 | 3,008 / 3,073 | 1,161 / 1,152 |

After step 1 the level count found 7 levels on the header length (WIDTH
640) and the third escape (WIDTH 480), and after step 2 on both at WIDTH 480.
Step 3 removed them. `make ooc-codec` on the final tree passes:

    dec_slice.640    worst seed 4 159.16 MHz, best seed 2 163.99 MHz
    dec_slice.480    worst seed 2 147.82 MHz, best seed 4 159.97 MHz
    dec_ooc: 1107 endpoint groups, deepest 6 levels
    dec_ooc: 1042 endpoint groups, deepest 6 levels

The decoder's worst paths are now the reconstruction sum and clamp of the
second loop clock, which synthesis puts on the synchronous reset of wr_data
(all four seeds at WIDTH 480, 6.76 ns on seed 2 with 4.42 ns of routing),
and at WIDTH 640 the line buffer read into the ring, the ring into the
window, the FIFO read into the shifted sample and the pixel step into the
waiting flag, one seed each. Routing is 62 to 77 % of each of them, except
the block RAM read (28 %).

The decoder grew by 51 (WIDTH 640) and 65 (WIDTH 480) TRELLIS_COMB cells,
about 2 %. Yosys counts 1,826 and 1,837 LUT4 against 1,833 and 1,820, and
361 and 360 CCU2C against 343 and 345. The encoder shrank by 52 and 56
cells (2,740 and 2,734 LUT4 against 2,792 and 2,794), because its rate
control lost the equality trees. Its Fmax range moved from 148.02 to 161.45
MHz to 150.67 to 155.86 MHz.

Commands, from the worktree:

    make unit-codec
    make lint-codec
    make -j1 build/codec/ooc/<unit>.s<seed>.log    # the 16 logs, one at a time
    make ooc-codec
    make unit-mem

The release tree's encoder was run with `CODEC_SRC=build/codec-base/rtl
CODEC_BUILD=build/codec-base` on its eight logs, and its decoder logs are
those of the first run of this closure on the release tree.

### Not met or not checked

The level count follows the area recovery of ABC9, which turns balanced
muxes into chains wherever the prediction loops leave it slack. In the final
netlists 14 (WIDTH 640) and 12 (WIDTH 480) register groups of the decoder
outside the loops sit at exactly 6 levels, among them the third escape and
prefix, the header length, the waiting flag and the line RAM's read-write
collision register, and the encoder has 48 and 52. An unrelated change can push one of
them to 7, as edits of step 1 did twice.

nextpnr with `--threads 1` used about 2.2 cores a run, so the logs were
made one at a time (`make -j1`) before `make ooc-codec`, which then only
judged them, to stay within three cores.

The complete design was not placed and routed with these units. Formal
checks, a four-state simulation of the decoder at WIDTH 480 or 640, the
top-level testbench and the netlist simulation were not run for this change,
so the zero words of the two read-port resets were simulated on the RTL
only. `make unit-mem`, which
runs the real slices inside codec_core, passed with 108 checks.
