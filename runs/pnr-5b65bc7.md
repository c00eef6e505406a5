# Place and route of the limp-home RTL (5b65bc7)

`make pnr-seeds` ran on a clean clone of 5b65bc7, the first tree with the
limp-home loader, the SRAM-side committed bit and the write FIFO output stage
on the DP16KD output register, beside other runs (load 6 to 8). It is a run
of the RTL ahead of the release run, not the release run itself. All four
seeds meet every clock and hold, the crossing check passes with 998 crossing
cells and the update pack check passes on every bitstream (1,589,500 bytes,
75.8% of the slot). Placement pictures: runs/pnr-5b65bc7-seed1.png to
seed4.png.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 101.17 | 100.77 | 108.24 | 95.68 |
| clk_sram | 131.01 | 150.44 | 143.39 | 152.09 | 155.59 |
| clk_rx_cl | 46.80 | 66.82 | 62.26 | 55.53 | 60.50 |
| clk_rx_hud | 42.00 | 62.74 | 68.10 | 69.30 | 54.62 |
| clk_out_cl | 46.80 | 59.44 | 55.71 | 61.19 | 62.48 |
| clk_out_hud | 42.00 | 63.41 | 62.48 | 67.02 | 67.57 |
| osc_25m | 25.00 | 50.06 | 50.71 | 49.87 | 46.63 |

Against the release run of bcc8a1c (runs/pnr-release-bcc8a1c.md) the least
clk_sram margin rose from 6.1% to 9.4% (seed 2), and the least clk_codec
margin fell from 9.8% to 2.2% (seed 4). The clk_codec path of seed 4 runs
from the rst_codec register to the take logic of the encoder of cluster slice
2, 0.75 ns of logic and 9.70 ns of routing, a reset fan-out across the die in
logic that release 1.1 does not change. Seeds 1 to 3 are limited by a
decoder's held_words carry chain, as at bcc8a1c.

```
seed 4: Info: Max frequency for clock             '$glbnet$clk_codec': 95.68 MHz (PASS at 93.61 MHz)
seed 2: Info: Max frequency for clock              '$glbnet$clk_sram': 143.39 MHz (PASS at 131.01 MHz)
seed 1: Hold: no violations reported.
```

Run times were 1,231 to 1,381 s per seed, the four side by side.
