# Place and route of the per-slice codec reset (0de901b)

At release 1.1 the clk_codec limit of seed 4 (95.68 MHz, 2.2% above 93.61)
was the shared rst_codec register driving the pixel FIFO of an encoder slice
across the die (runs/pnr-5b65bc7.md). 0de901b gives each slice's pixel FIFO
and each decoder's request, read and beat logic the slice's own reset copy,
which the encoder and decoder cores already had. The change was placed and
routed alone, on the RTL of release 1.1 with nothing else changed, so its
gain is measured before the test functions are placed.

`make pnr-seeds` ran on a clean clone of 0de901b beside other work (load 5
to 9). All four seeds meet every clock and hold, and each routed design
passed the edge clock check. Placement pictures: runs/pnr-0de901b-seed1.png
to seed4.png.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 101.96 | 99.28 | 106.25 | 104.03 |
| clk_sram | 131.01 | 149.66 | 147.36 | 138.97 | 149.19 |
| clk_rx_cl | 46.80 | 60.43 | 56.04 | 59.81 | 62.51 |
| clk_rx_hud | 42.00 | 64.33 | 62.72 | 57.33 | 61.40 |
| clk_out_cl | 46.80 | 61.88 | 60.53 | 62.62 | 58.76 |
| clk_out_hud | 42.00 | 64.70 | 60.95 | 59.89 | 64.88 |
| osc_25m | 25.00 | 55.03 | 53.02 | 47.79 | 48.57 |

| Least margin | 5b65bc7 (release 1.1 RTL) | 0de901b |
|---|---|---|
| clk_codec | 2.2% (seed 4, reset fan-out) | 6.1% (seed 2, decoder held_words carry chain) |
| clk_sram | 9.4% (seed 2) | 6.1% (seed 3, write FIFO pointer Gray-to-binary) |

Seed 4 rose from 95.68 to 104.03 MHz, and no seed is now limited by a reset
path. The clk_codec limit of every seed is a decoder's held_words carry chain
from head_len, as on seeds 1 to 3 of release 1.1. The clk_sram spread moved
with the new placement; its least figure, on seed 3, is the Gray-to-binary
chain behind a cluster write FIFO's pointer synchronizer, the path that
limited clk_sram at bcc8a1c.

```
seed 4: Info: Max frequency for clock             '$glbnet$clk_codec': 104.03 MHz (PASS at 93.61 MHz)
seed 2: Info: Max frequency for clock             '$glbnet$clk_codec': 99.28 MHz (PASS at 93.61 MHz)
seed 3: Info: Max frequency for clock              '$glbnet$clk_sram': 138.97 MHz (PASS at 131.01 MHz)
edgeclocks: PASS, the output edge clocks reach only serializer, divider and buffer clock pins
```

Run times were 1,023 to 1,128 s per seed, the four side by side. The clone
still packed USERCODE 0x43440101, because the release 1.2 value came in a
later commit. No simulation ran on 0de901b; the reset change is covered by
the CI scenarios and unit-mem of the later trees.
