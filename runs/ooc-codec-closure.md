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
