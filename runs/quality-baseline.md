# Quality baseline run

This is the first `make quality` run, made with the first codec constants
(QINIT = 4, D_HI = 16, D_HI2 = 64, D_LO = -16) after the frame generator and
the frame list (tests/cases/frames.txt: 40 tuning, 12 held-out and 12 HUD
frames) were frozen. No constant had been tuned when it was made. The figures
come from the bit-exact model.

Every target was met at the first attempt. The tuning frames averaged
46.79 dB, and the worst (tune07, a split map and rear camera frame) reached
36.93 dB. No line exceeded its budget, and the largest cluster line used 3,827
of 3,840 bits.

The weak point was the reserve mode. 15,515 groups of the tuning set (3,136 of
its 115,200 slice lines) were coded as reserve groups, almost all of them at
the ends of lines with camera texture. With D_HI and D_LO around zero the rate
control aims at exactly 32 bits a group, while the reserve rule needs about
two worst-case groups (up to 274 bits) of headroom beyond 17 bits per
remaining group. A line that runs on target therefore reaches the reserve
condition in its last ten or so groups. Moving the operating point below the
target was the first tuning step (runs/quality-tuning.md).

The schedule figures do not depend on the constants, because every record has
a fixed length and the decoder takes two codec clocks a pixel. The fetch margin
printed in build/model/quality.txt for this run included lines 0 and 1, whose
fetch starts at the boundary, and was negative for that reason only. The model
now reports the margin for lines 2 on, and lines 0 and 1 are judged by their
decode slack.

```
set       frames  mean dB  min dB  worst     max bits  budget  lines over  reserve groups
tune          40    46.79   36.93  tune07        3827    3840           0           15515
heldout       12    45.56   39.69  held02        3828    3840           0            4449
hud           12    55.47   44.27  hud08         5074    5120           0             390
```

| Set | Frames | Mean PSNR (dB) | Min PSNR (dB) | Worst frame | Max line bits | Budget | Lines over | Reserve groups |
|---|---|---|---|---|---|---|---|---|
| tune | 40 | 46.79 | 36.93 | tune07 | 3827 | 3840 | 0 | 15515 |
| heldout | 12 | 45.56 | 39.69 | held02 | 3828 | 3840 | 0 | 4449 |
| hud | 12 | 55.47 | 44.27 | hud08 | 5074 | 5120 | 0 | 390 |

| Schedule case | Cluster slack (codec clocks) | HUD slack (codec clocks) | Bank load |
|---|---|---|---|
| specification, 93.6 MHz codec, 131 MHz SRAM, 10 blanking lines | 1104 (line 706) | 1824 (line 470) | 44.9% |
| specification, 93.6 MHz codec, 131 MHz SRAM, last blanking line cut to 0.05 | 1104 (line 687) | 1824 (line 471) | 44.9% |
| specification, 93.6 MHz codec, 131 MHz SRAM, every record read twice | 1104 (line 706) | 1824 (line 470) | 65.9% |
| generated, 93.37 MHz codec, 130.71 MHz SRAM, 10 blanking lines | 1104 (line 673) | 1828 (line 466) | 44.9% |
| generated, 93.37 MHz codec, 130.71 MHz SRAM, last blanking line cut to 0.05 | 1104 (line 675) | 1828 (line 466) | 44.9% |
| generated, 93.37 MHz codec, 130.71 MHz SRAM, every record read twice | 1104 (line 673) | 1828 (line 466) | 65.9% |

| Target | Figure | Result |
|---|---|---|
| Mean PSNR >= 40 dB, tuning set | 46.79 dB | met |
| No tuning frame below 34 dB | 36.93 dB | met |
| Every line within budget | 0 lines over | met |
| Every line decoded before its deadline | 1104 clocks worst slack | met |

| Frame | Set | PSNR (dB) | Max line bits | Reserve groups | qp range |
|---|---|---|---|---|---|
| tune00 | tune | 46.09 | 3785 | 134 | 0 to 13 |
| tune01 | tune | 53.75 | 3704 | 3 | 0 to 13 |
| tune02 | tune | 44.02 | 3801 | 447 | 0 to 13 |
| tune03 | tune | 42.80 | 3776 | 536 | 0 to 13 |
| tune04 | tune | 48.18 | 3767 | 53 | 0 to 13 |
| tune05 | tune | 39.94 | 3777 | 849 | 0 to 13 |
| tune06 | tune | 48.67 | 3773 | 51 | 0 to 13 |
| tune07 | tune | 36.93 | 3823 | 1559 | 0 to 13 |
| tune08 | tune | 40.61 | 3790 | 625 | 0 to 13 |
| tune09 | tune | 52.27 | 3409 | 0 | 0 to 13 |
| tune10 | tune | 53.63 | 3552 | 0 | 0 to 13 |
| tune11 | tune | 38.86 | 3784 | 774 | 0 to 13 |
| tune12 | tune | 45.06 | 3782 | 370 | 0 to 12 |
| tune13 | tune | 49.11 | 3732 | 57 | 0 to 13 |
| tune14 | tune | 53.47 | 3706 | 17 | 0 to 13 |
| tune15 | tune | 43.28 | 3771 | 633 | 0 to 13 |
| tune16 | tune | 38.63 | 3783 | 895 | 0 to 13 |
| tune17 | tune | 55.45 | 3439 | 0 | 0 to 13 |
| tune18 | tune | 42.94 | 3772 | 534 | 0 to 13 |
| tune19 | tune | 53.54 | 3572 | 0 | 0 to 13 |
| tune20 | tune | 44.20 | 3766 | 481 | 0 to 12 |
| tune21 | tune | 40.86 | 3827 | 733 | 0 to 13 |
| tune22 | tune | 54.79 | 3560 | 2 | 0 to 13 |
| tune23 | tune | 47.45 | 3825 | 67 | 0 to 13 |
| tune24 | tune | 40.95 | 3789 | 794 | 0 to 13 |
| tune25 | tune | 42.47 | 3800 | 790 | 0 to 13 |
| tune26 | tune | 56.52 | 3589 | 0 | 0 to 13 |
| tune27 | tune | 41.31 | 3796 | 655 | 0 to 13 |
| tune28 | tune | 46.10 | 3769 | 140 | 0 to 13 |
| tune29 | tune | 37.15 | 3810 | 1664 | 0 to 13 |
| tune30 | tune | 40.54 | 3781 | 641 | 0 to 13 |
| tune31 | tune | 38.59 | 3789 | 910 | 0 to 13 |
| tune32 | tune | 53.80 | 3627 | 7 | 0 to 13 |
| tune33 | tune | 51.18 | 3734 | 20 | 0 to 13 |
| tune34 | tune | 52.95 | 3418 | 0 | 0 to 13 |
| tune35 | tune | 55.57 | 3284 | 0 | 0 to 12 |
| tune36 | tune | 38.63 | 3805 | 1053 | 0 to 13 |
| tune37 | tune | 56.29 | 3683 | 2 | 0 to 13 |
| tune38 | tune | 55.54 | 3447 | 0 | 0 to 13 |
| tune39 | tune | 49.37 | 3760 | 19 | 0 to 13 |
| held00 | heldout | 45.56 | 3813 | 156 | 0 to 13 |
| held01 | heldout | 53.37 | 3734 | 4 | 0 to 13 |
| held02 | heldout | 39.69 | 3795 | 818 | 0 to 13 |
| held03 | heldout | 46.89 | 3773 | 118 | 0 to 13 |
| held04 | heldout | 56.10 | 3597 | 7 | 0 to 13 |
| held05 | heldout | 44.18 | 3785 | 466 | 0 to 13 |
| held06 | heldout | 47.31 | 3756 | 302 | 0 to 13 |
| held07 | heldout | 42.36 | 3785 | 672 | 0 to 13 |
| held08 | heldout | 40.76 | 3806 | 616 | 0 to 13 |
| held09 | heldout | 45.97 | 3757 | 322 | 0 to 12 |
| held10 | heldout | 41.64 | 3828 | 528 | 0 to 13 |
| held11 | heldout | 42.94 | 3774 | 440 | 0 to 13 |
| hud00 | hud | 59.89 | 2681 | 0 | 0 to 11 |
| hud01 | hud | 60.52 | 2875 | 0 | 0 to 10 |
| hud02 | hud | 47.11 | 5058 | 74 | 0 to 13 |
| hud03 | hud | 56.15 | 4639 | 0 | 0 to 13 |
| hud04 | hud | 56.06 | 5017 | 37 | 0 to 11 |
| hud05 | hud | 54.63 | 4948 | 26 | 0 to 13 |
| hud06 | hud | 50.48 | 5040 | 59 | 0 to 13 |
| hud07 | hud | 55.58 | 5012 | 86 | 0 to 13 |
| hud08 | hud | 44.27 | 5074 | 108 | 0 to 13 |
| hud09 | hud | 60.16 | 3114 | 0 | 0 to 11 |
| hud10 | hud | 60.35 | 2855 | 0 | 0 to 10 |
| hud11 | hud | 60.44 | 2773 | 0 | 0 to 11 |
