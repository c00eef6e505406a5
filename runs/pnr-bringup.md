# Place and route of the release 1.2 functions

Three runs of `make pnr-seeds` placed the bring-up and production test
functions on the device, each on a copy of the working tree taken at the
time, beside other work (load 6 to 14). The last one has exactly the RTL,
constraints and flow of 893bafc.

| Run | Tree | Seeds | clk_sram (MHz, against 131.01) | clk_codec (MHz, against 93.61) | Result |
|---|---|---|---|---|---|
| draft | working tree of 18:41 | 1, 2 | 108.54, 117.77 | 106.89, 109.55 | both fail on clk_sram |
| first | working tree of 19:31 | 1 to 4 | 135.96, 138.66, 137.01, 123.20 | 99.69, 103.46, 102.59, 100.50 | seeds 1 to 3 pass, seed 4 fails on clk_sram |
| final | RTL of 893bafc | 1, 3, 4 | 144.76, 134.63, 141.04 | 101.40, 110.11, 108.42 | all three pass every clock and hold |

In the draft the board test status word was compared over all 80 bits
against the last word sent, and the compare drove the enable of the status
crossing's hold register: 9.21 ns on seed 1, 7.38 ns of it routing. The
first run registered the compare, and seed 4 still missed on the same word,
five LUT levels from status_q to the registered flag (8.12 ns, 7.00 of
routing). The final tree compares in two registered stages, ten bits a part
and then the parts. Its least clk_sram margin is 2.8% (seed 3, the bank B
reset copy's fan-out), against 6.1% for the codec reset change alone
(runs/pnr-0de901b.md); its least clk_codec margin is 8.3% (seed 1).

```
seed 1: Info: Max frequency for clock              '$glbnet$clk_sram': 144.76 MHz (PASS at 131.01 MHz)
seed 3: Info: Max frequency for clock              '$glbnet$clk_sram': 134.63 MHz (PASS at 131.01 MHz)
seed 4: Info: Max frequency for clock              '$glbnet$clk_sram': 141.04 MHz (PASS at 131.01 MHz)
seed 1: Info:         TRELLIS_COMB:   74546/  83640    89%
```

| Clock (final run) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| clk_codec | 101.40 | 110.11 | 108.42 |
| clk_sram | 144.76 | 134.63 | 141.04 |
| clk_rx_cl | 62.03 | 63.04 | 59.85 |
| clk_rx_hud | 61.08 | 68.25 | 63.77 |
| clk_out_cl | 64.99 | 64.04 | 64.72 |
| clk_out_hud | 63.44 | 64.37 | 59.62 |
| osc_25m | 46.88 | 51.39 | 46.21 |

The device holds 74,546 TRELLIS_COMB of 83,640 (89.1%), under the ceiling of
75,276, and 35,422 flip-flops; the first run had 74,517. Every routed seed
passed the edge clock check and had no hold violation. Seed 2 of the final
run had not finished routing: its router held about 250 overused wires
after 390 iterations and 5,365 after 439, an hour into the run, so the
final run reports three of its four seeds and seed 2 counts as not met. Run times were 1,404 to 1,594 s per seed.
Placement pictures: runs/pnr-bringup-draft-seed1.png, runs/pnr-bringup-first-seed4.png
and runs/pnr-893bafc-seed1.png, seed3.png and seed4.png.
