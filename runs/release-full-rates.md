# Full-length rates

`make full-rates` with Verilator 5.046: bridge_top with CI_RASTER = 0 in the
top-level testbench, the pin monitor bound in, and the scenario
tests/cases/release/full_rates.txt (11.2 cluster frame periods, 186.7 ms, 0 ppm
everywhere, CRC fault on input frame 9 of both panels).

## Run on the tree of 6e5ea67

The whole run completed on the tree of 6e5ea67, in 10,017 s of one core on
a shared machine (about 19 us simulated a second), and the target passed:

```
simulated 186686.7 us in 10017 s
cl   output pixel clock        46.6837 MHz         46.6837 MHz generated, 46.8 MHz link  +0 ppm
cl   output line rate          44.888 kHz          2080 x 750 raster                     8202 full, 0 short lines
cl   live latency at the pins  2.82 lines          at most 4.0
hud  output pixel clock        41.8367 MHz         41.8367 MHz generated, 42.0 MHz link  +0 ppm
hud  output line rate          29.883 kHz          1400 x 500 raster                     5461 full, 0 short lines
hud  live latency at the pins  2.37 lines          at most 4.0
full-rates: PASS, 0 problems
PASS full_rates
```

Both panels showed BBHHHLLLH: the frame after the CRC fault's boundary is the
hold frame that the earlier run did not reach (cluster 748 lines, HUD 498
lines), the scoreboard matched every output pixel, 6 frames a panel were
committed, and the SRAM models saw no setup, hold or contention error. The
figures of the earlier run below are unchanged in this one, which adds 748
cluster and 498 HUD lines of hold. The trees of 4d52480 and later were not
run.

## Earlier run

The model simulated 25 to 37 us per second of one core, so the whole run
needs close to two hours.

The run was stopped at 170.6 ms of simulated time (exit code 143), after about
100 minutes, to stay within the time left for the run. The testbench therefore printed no
result line, and no output frame after the CRC fault had reached its VSYNC, so
the target fails on its own rule:

```
FAIL the run exited with code 143
FAIL the run has no result line, so it did not finish
FAIL cl: no hold frame after 2 live frames
FAIL hud: no hold frame after 2 live frames
full-rates: FAIL, 4 problems
```

Every figure that the complete frames give meets its limit. Three live frames
per panel were seen, with a live latency of at most 2.82 lines (cluster) and
2.37 lines (HUD) at the pins. The hold frame, the scoreboard's pixel checks and
its own latency figure are missing.

## Figures at the pins

| Figure | Cluster | HUD | Limit |
|---|---|---|---|
| output pixel clock | 46.6837 MHz (+0 ppm) | 41.8367 MHz (+0 ppm) | 46.6837 and 41.8367 MHz, 100 ppm |
| output pixel rate | 93.37 Mpixel/s | 41.84 Mpixel/s | 0.25% and 0.39% below 93.6 and 42.0 |
| output line rate | 44.888 kHz | 29.883 kHz | 1040 and 1400 clocks a line |
| lines not of full length | 0 of 7,454 | 0 of 4,963 | at most one a frame, shorter |
| live frames and their lengths | 749, 748, 748 lines | 498, 498, 498 lines | 730 to 900, 490 to 600 |
| live frame rate, mean | 59.9842 Hz | 60.0068 Hz | input 60 Hz, one line per frame |
| live latency at the pins | 0.76 to 2.82 lines | 0.39 to 2.37 lines | at most 4.0 |

The pixel clocks are measured over all complete frames (7,454 cluster and
4,963 HUD lines) from the word count and the time. Each live cluster frame is
within 0.14 lines of its 16.6667 ms input frame, and each HUD frame within
0.03 lines. The line 0 lag falls by about 0.13 lines a frame in the cluster
(1.03, 0.89, 0.76) and 0.06 in the HUD, as expected from an output that is
trimmed by whole lines.

## Start-up and raster lock

The outputs start in hold at their nominal totals (750 and 500 lines). Both
input links are aligned within the first input frame. The raster lock then
stretches four output frames in a row to the slew limit, 900 lines (cluster)
and 600 lines (HUD), and a fifth by less (859 and 569 lines), until line 0
comes just after an input line 0. The sixth output frame (859 or 569 lines) is the
first whose line 0 lags its input by less than a line (0.16 lines cluster, 0.56 lines
HUD).

```
cl frames: hold 750 lines 16.7082 ms
    hold 900 lines 20.0498 ms lag 182.29..184.09
    hold 900 lines 20.0498 ms lag 334.54..336.33
    hold 900 lines 20.0498 ms lag 486.78..488.57
    hold 900 lines 20.0498 ms lag 639.02..640.81
    hold 859 lines 19.1365 ms lag 0.16..1.95
    live 749 lines 16.6859 ms lag 1.03..2.82
    live 748 lines 16.6636 ms lag 0.89..2.69
    live 748 lines 16.6636 ms lag 0.76..2.55
hud frames: hold 500 lines 16.7317 ms
    hold 600 lines 20.0780 ms lag 122.32..124.19
    hold 600 lines 20.0780 ms lag 224.66..226.53
    hold 600 lines 20.0780 ms lag 327.00..328.87
    hold 600 lines 20.0780 ms lag 429.34..431.21
    hold 569 lines 19.0407 ms lag 0.56..2.43
    live 498 lines 16.6648 ms lag 0.50..2.37
    live 498 lines 16.6648 ms lag 0.45..2.32
    live 498 lines 16.6648 ms lag 0.39..2.26
```

The four stretched frames take 20.05 ms (cluster) and 20.08 ms (HUD), within
the assumed panel ranges of 730 to 900 and 490 to 600 lines.
Stretching is the quicker way here, because the first cluster line 0 came
182 lines after its input line 0, and trimming to the 730-line minimum closes
only 20 lines a frame.

## Checks of the check

A scratch copy of rates_check.py with the cluster clock expected at 46.8 MHz
fails (`output pixel clock 46.6837 MHz is -2486 ppm from 46.8000 MHz`), and a
scratch copy of the log with one cluster line lengthened to 1041 clocks fails
(`frame ending at 16794.530 us has 1 lines that are not 1040 clocks (1041)`).

## Not checked

- The hold frame after the live frames, the testbench's pixel checks and its
  result line. The run needs close to two hours of one core and must be
  started well before the end of the time set aside for the release run.
- The pixel-granular trim of the last blanking line planned for the raster
  lock. Every locked frame
  seen here was trimmed by whole lines (748 or 749 cluster lines, 498 HUD
  lines, every line 1040 or 1400 clocks), and the checker accepts that. The
  lag stayed within the four-line limit, but the line 0 lag window of 0.1 to
  1.1 lines is not checked by this target.
- Tolerance extremes. Every clock ran at 0 ppm, so the 3.05-line worst case of
  the architecture was not approached.
