# Quality and schedule run

Figures from the bit-exact model (`make quality`), codec constants QINIT = 3, D_HI = -220, D_HI2 = -120, D_LO = -260. The tuning set is the only set the constants were chosen on.

| Set | Frames | Mean PSNR (dB) | Min PSNR (dB) | Worst frame | Min slice-edge PSNR (dB) | Max line bits | Budget | Lines over | Reserve groups |
|---|---|---|---|---|---|---|---|---|---|
| tune | 40 | 47.82 | 44.31 | tune16 | 48.38 | 3730 | 3840 | 0 | 222 |
| heldout | 12 | 48.45 | 46.80 | held10 | 44.09 | 3773 | 3840 | 0 | 77 |
| hud | 12 | 53.07 | 48.44 | hud08 | 60.11 | 4819 | 5120 | 0 | 0 |

| Schedule case | Cluster slack (codec clocks) | HUD slack (codec clocks) | Lines 0 and 1 ready before line 0, cluster / HUD | Record before decode start, cluster / HUD | Bank load |
|---|---|---|---|---|---|
| specification, 93.6 MHz codec, 131 MHz SRAM, 10 blanking lines | 1067 (line 706) | 1787 (line 470) | 3009 / 5488 | 940 / 1799 | 44.9% |
| specification, 93.6 MHz codec, 131 MHz SRAM, last blanking line cut to 0.05 | 1067 (line 687) | 1787 (line 471) | 1117 / 2539 | 962 / 2003 | 44.9% |
| specification, 93.6 MHz codec, 131 MHz SRAM, every record read twice | 1067 (line 706) | 1787 (line 470) | 1800 / 4510 | 70 / 880 | 65.9% |
| generated, 93.37 MHz codec, 130.71 MHz SRAM, 10 blanking lines | 1067 (line 673) | 1791 (line 140) | 3102 / 5469 | 904 / 1838 | 44.9% |
| generated, 93.37 MHz codec, 130.71 MHz SRAM, last blanking line cut to 0.05 | 1067 (line 675) | 1791 (line 140) | 902 / 2603 | 831 / 1964 | 44.9% |
| generated, 93.37 MHz codec, 130.71 MHz SRAM, every record read twice | 1067 (line 673) | 1791 (line 140) | 2030 / 4582 | 12 / 765 | 65.9% |

| Target | Figure | Result |
|---|---|---|
| Mean PSNR >= 40 dB, tuning set | 47.82 dB | met |
| No tuning frame below 34 dB | 44.31 dB | met |
| Every line within budget | 0 lines over | met |
| Every line decoded before its deadline | 902 clocks worst slack | met |

| Frame | Set | PSNR (dB) | Slice-edge PSNR (dB) | Max line bits | Reserve groups | qp range |
|---|---|---|---|---|---|---|
| tune00 | tune | 47.41 | 64.95 | 3665 | 1 | 0 to 13 |
| tune01 | tune | 47.33 | 85.07 | 3666 | 0 | 0 to 13 |
| tune02 | tune | 48.03 | 51.00 | 3722 | 6 | 0 to 13 |
| tune03 | tune | 49.23 | 53.50 | 3672 | 6 | 0 to 13 |
| tune04 | tune | 48.11 | 48.98 | 3729 | 10 | 0 to 13 |
| tune05 | tune | 45.65 | 54.82 | 3704 | 8 | 0 to 13 |
| tune06 | tune | 47.64 | 49.47 | 3725 | 11 | 0 to 13 |
| tune07 | tune | 47.05 | 52.79 | 3708 | 25 | 0 to 13 |
| tune08 | tune | 47.91 | 55.26 | 3698 | 17 | 0 to 13 |
| tune09 | tune | 46.12 | 99.00 | 3368 | 0 | 0 to 13 |
| tune10 | tune | 47.31 | 81.21 | 3491 | 0 | 0 to 13 |
| tune11 | tune | 46.03 | 55.28 | 3730 | 8 | 0 to 13 |
| tune12 | tune | 49.47 | 52.66 | 3701 | 7 | 0 to 13 |
| tune13 | tune | 48.86 | 66.76 | 3576 | 0 | 0 to 13 |
| tune14 | tune | 47.59 | 88.75 | 3616 | 0 | 0 to 13 |
| tune15 | tune | 47.81 | 55.35 | 3662 | 5 | 0 to 13 |
| tune16 | tune | 44.31 | 56.52 | 3714 | 7 | 0 to 13 |
| tune17 | tune | 48.79 | 99.00 | 3404 | 0 | 0 to 13 |
| tune18 | tune | 46.50 | 54.14 | 3709 | 5 | 0 to 13 |
| tune19 | tune | 46.82 | 99.00 | 3526 | 0 | 0 to 13 |
| tune20 | tune | 48.15 | 53.71 | 3728 | 10 | 0 to 13 |
| tune21 | tune | 48.45 | 50.75 | 3698 | 15 | 0 to 13 |
| tune22 | tune | 48.32 | 90.51 | 3576 | 0 | 0 to 13 |
| tune23 | tune | 48.18 | 53.15 | 3698 | 4 | 0 to 13 |
| tune24 | tune | 48.64 | 50.41 | 3702 | 14 | 0 to 13 |
| tune25 | tune | 48.35 | 60.41 | 3662 | 2 | 0 to 13 |
| tune26 | tune | 49.63 | 99.00 | 3566 | 0 | 0 to 13 |
| tune27 | tune | 47.21 | 51.30 | 3696 | 5 | 0 to 13 |
| tune28 | tune | 49.12 | 64.11 | 3669 | 0 | 0 to 13 |
| tune29 | tune | 47.75 | 48.38 | 3677 | 21 | 0 to 13 |
| tune30 | tune | 47.55 | 55.56 | 3678 | 3 | 0 to 13 |
| tune31 | tune | 47.80 | 51.32 | 3723 | 13 | 0 to 13 |
| tune32 | tune | 49.11 | 76.03 | 3514 | 0 | 0 to 13 |
| tune33 | tune | 48.05 | 63.23 | 3687 | 1 | 0 to 13 |
| tune34 | tune | 47.07 | 99.00 | 3520 | 0 | 0 to 13 |
| tune35 | tune | 48.67 | 99.00 | 3345 | 0 | 0 to 13 |
| tune36 | tune | 48.10 | 49.13 | 3709 | 17 | 0 to 13 |
| tune37 | tune | 49.21 | 81.54 | 3530 | 0 | 0 to 13 |
| tune38 | tune | 48.18 | 99.00 | 3381 | 0 | 0 to 13 |
| tune39 | tune | 47.28 | 61.66 | 3687 | 1 | 0 to 13 |
| held00 | heldout | 48.53 | 65.74 | 3697 | 3 | 0 to 13 |
| held01 | heldout | 47.60 | 99.00 | 3467 | 0 | 0 to 13 |
| held02 | heldout | 48.71 | 49.18 | 3710 | 22 | 0 to 13 |
| held03 | heldout | 48.07 | 60.79 | 3664 | 1 | 0 to 13 |
| held04 | heldout | 50.47 | 99.00 | 3416 | 0 | 0 to 12 |
| held05 | heldout | 47.88 | 55.30 | 3690 | 5 | 0 to 13 |
| held06 | heldout | 49.01 | 54.77 | 3664 | 5 | 0 to 13 |
| held07 | heldout | 47.93 | 61.19 | 3668 | 2 | 0 to 13 |
| held08 | heldout | 47.01 | 49.39 | 3729 | 14 | 0 to 13 |
| held09 | heldout | 50.02 | 57.03 | 3648 | 4 | 0 to 13 |
| held10 | heldout | 46.80 | 44.09 | 3773 | 18 | 0 to 13 |
| held11 | heldout | 49.35 | 52.83 | 3656 | 3 | 0 to 13 |
| hud00 | hud | 53.18 | 99.00 | 2916 | 0 | 0 to 13 |
| hud01 | hud | 56.83 | 99.00 | 3028 | 0 | 0 to 12 |
| hud02 | hud | 49.61 | 60.11 | 4788 | 0 | 0 to 13 |
| hud03 | hud | 53.77 | 99.00 | 4498 | 0 | 0 to 13 |
| hud04 | hud | 51.73 | 79.71 | 4744 | 0 | 0 to 13 |
| hud05 | hud | 53.70 | 85.74 | 4737 | 0 | 0 to 13 |
| hud06 | hud | 48.76 | 66.58 | 4807 | 0 | 0 to 13 |
| hud07 | hud | 51.91 | 72.12 | 4775 | 0 | 0 to 13 |
| hud08 | hud | 48.44 | 66.90 | 4819 | 0 | 0 to 13 |
| hud09 | hud | 56.40 | 99.00 | 3206 | 0 | 0 to 11 |
| hud10 | hud | 56.39 | 99.00 | 2867 | 0 | 0 to 13 |
| hud11 | hud | 56.09 | 99.00 | 2777 | 0 | 0 to 13 |

Every slice line's bits are in build/model/line_bits.csv and every line's worst slack in build/model/quality_slack.csv. The frames are the project's own renderings, and no photograph or SoC capture was run. The schedule comes from the model's bank arbiter and decode rules (Codec chapter, Decode schedule), not from the RTL.
