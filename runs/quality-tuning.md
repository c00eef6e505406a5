# Rate-control tuning run

The constants QINIT, D_HI, D_HI2 and D_LO were chosen on the 40 tuning frames
only, with `model/tune.py`, which regenerates the parameter header into
build/model/tune/ and runs the model on the tuning set alone (the held-out and
HUD frames are not read). The qp shift table was not changed. The frame
generator and the seeds in tests/cases/frames.txt were frozen before the
baseline (runs/quality-baseline.md), and the frames were not changed
afterwards.

## Operating point

The baseline showed reserve groups at the ends of busy lines, because the
reserve rule needs about 274 bits of headroom beyond 17 bits per remaining
group while the rate control aimed at zero overspend. D_HI, D_HI2 and D_LO were
moved down together. The minimum PSNR rose from 36.9 dB to 44.7 dB by
D_HI = -96, and the mean peaked there. Further down, the reserve groups kept
falling but every line gave away bits, and the mean fell.

| QINIT | D_HI | D_HI2 | D_LO | Mean (dB) | Min (dB) | Reserve groups |
|---|---|---|---|---|---|---|
| 4 | 16 | 64 | -16 | 46.79 | 36.93 | 15,515 |
| 4 | -32 | 16 | -64 | 47.66 | 40.57 | 11,249 |
| 4 | -64 | -16 | -96 | 48.08 | 42.55 | 8,802 |
| 4 | -96 | -32 | -128 | 48.23 | 44.76 | 6,894 |
| 4 | -128 | -64 | -160 | 47.86 | 44.69 | 4,829 |
| 4 | -160 | -96 | -192 | 47.52 | 44.74 | 2,888 |
| 4 | -200 | -120 | -240 | 46.95 | 44.36 | 790 |

## Band, fast step and first step

Around D_HI = -96 the dead band (D_HI - D_LO) and the fast-step threshold D_HI2
changed the figures by a few tenths of a dB only. The first step QINIT
mattered more. QINIT = 3 gave a higher mean and minimum than QINIT = 4 with
each band that was tried with both, and QINIT = 6 and 8 were worse. The
neighbours of the chosen point are within 1 dB of it on both figures, so the
choice is not a narrow optimum.

| QINIT | D_HI | D_HI2 | D_LO | Mean (dB) | Min (dB) | Reserve groups |
|---|---|---|---|---|---|---|
| 4 | -96 | -32 | -112 | 48.45 | 44.49 | 7,124 |
| 4 | -96 | -32 | -160 | 48.01 | 44.34 | 6,206 |
| 4 | -96 | -64 | -128 | 48.02 | 44.70 | 6,499 |
| 4 | -96 | 0 | -128 | 48.43 | 44.74 | 7,196 |
| 2 | -96 | -32 | -128 | 48.46 | 44.62 | 7,483 |
| 6 | -96 | -32 | -128 | 47.45 | 44.60 | 5,436 |
| 8 | -96 | -32 | -128 | 44.62 | 42.86 | 5,367 |
| 3 | -96 | -32 | -128 | 49.04 | 44.88 | 6,720 |
| 3 | -96 | 0 | -128 | 49.21 | 45.27 | 7,061 |
| 3 | -96 | 16 | -128 | 49.37 | 44.71 | 7,217 |
| 3 | -112 | 0 | -144 | 49.27 | 45.00 | 6,189 |
| 3 | -80 | 0 | -112 | 49.10 | 44.31 | 7,965 |
| 3 | -128 | -32 | -160 | 48.98 | 44.98 | 5,075 |

The point with the best minimum, QINIT = 3, D_HI = -96, D_HI2 = 0,
D_LO = -128, was taken first, and `make quality` was run with it (46.65 dB
held-out minimum, 49.40 dB held-out mean).

## Slice-edge streaks

A look at the decoded tune16 (rear camera texture) at that point showed a
vertical streak at the right edge of slice 1. Reserve groups gather at the
end of busy lines, so they line up at the slice boundaries, and the frame PSNR
hardly shows them because they cover a few columns only. The quality run and
`model/tune.py` now also report the PSNR of the last 16 columns of every
slice (slice-edge PSNR). Its minimum over the tuning set was 33.8 dB at the
first tuned point and 23.4 dB at the baseline, below the 34 dB floor that
applies to whole frames.

The thresholds were moved further down until the slice-edge minimum was no
longer below the frame minimum. This gives up 1.4 dB of mean and 1.0 dB of
minimum against the first tuned point.

| QINIT | D_HI | D_HI2 | D_LO | Mean (dB) | Min (dB) | Slice-edge min (dB) | Reserve groups |
|---|---|---|---|---|---|---|---|
| 4 | 16 | 64 | -16 | 46.79 | 36.93 | 23.36 | 15,515 |
| 3 | -96 | 0 | -128 | 49.21 | 45.27 | 33.76 | 7,061 |
| 3 | -160 | -64 | -192 | 48.61 | 44.78 | 38.54 | 3,058 |
| 3 | -180 | -80 | -220 | 48.33 | 44.70 | 40.22 | 1,758 |
| 3 | -200 | -100 | -240 | 48.10 | 44.55 | 43.94 | 894 |
| 3 | -220 | -120 | -260 | 47.82 | 44.31 | 48.38 | 222 |
| 3 | -220 | -160 | -260 | 47.61 | 44.23 | 48.80 | 158 |
| 2 | -220 | -120 | -260 | 46.98 | 43.53 | 47.10 | 229 |
| 4 | -220 | -120 | -260 | 46.76 | 44.42 | 46.67 | 215 |
| 3 | -240 | -140 | -280 | 47.50 | 44.25 | 49.95 | 65 |
| 3 | -280 | -180 | -320 | 46.80 | 43.70 | 46.08 | 16 |

QINIT = 3, D_HI = -220, D_HI2 = -120, D_LO = -260 was written into
model/gen_params.py, and both parameter headers were regenerated. It is the
point with the highest mean among those whose slice-edge minimum is
not below their frame minimum.

## Result

`make quality QUALITY_RUN=tuned` with the chosen constants
(runs/quality-tuned.md) gives the figures below. The held-out frames are
reported by every full quality run, the baseline included, but no tuning
decision used them.

| Set | Frames | Baseline mean / min (dB) | Tuned mean / min (dB) | Tuned slice-edge min (dB) | Baseline reserve | Tuned reserve |
|---|---|---|---|---|---|---|
| tune | 40 | 46.79 / 36.93 | 47.82 / 44.31 | 48.38 | 15,515 | 222 |
| heldout | 12 | 45.56 / 39.69 | 48.45 / 46.80 | 44.09 | 4,449 | 77 |
| hud | 12 | 55.47 / 44.27 | 53.07 / 48.44 | 60.11 | 390 | 0 |

```
set       frames  mean dB  min dB  worst     edge min dB  max bits  budget  lines over  reserve groups
tune          40    47.82   44.31  tune16          48.38      3730    3840           0             222
heldout       12    48.45   46.80  held10          44.09      3773    3840           0              77
hud           12    53.07   48.44  hud08           60.11      4819    5120           0               0
```

The HUD mean fell by 2.4 dB while its minimum rose by 4.2 dB. The HUD frames
are not part of the tuning objective. The held-out
slice-edge minimum (44.09 dB, held10) is below that set's frame minimum,
which the tuning set did not show.

The schedule figures are unchanged by tuning. The worst decode slack is 1,104
codec clocks for the cluster and 1,824 for the HUD at the specification's
clocks (1,828 at the generated clocks), with every record read twice as well.

After tuning, the CRC-32 of every rendered frame was added to
tests/cases/frames.txt as a fifth column, so that the quality run refuses a
changed frame. The frames were not changed, and the quality report before and
after the column was added is identical.

Not checked here: the frames are the project's own renderings, and no
photograph or SoC capture was run. The schedule comes from the model of the
bank arbiter described in the Codec chapter, not from the RTL.
