# Place and route of the release tree aa0f275

make pnr-seeds in the release run of aa0f275 (four seeds side by side, one
nextpnr thread each, static placer, router2, the same synthesis for all
four). The committed seed 1 and seeds 2 and 4 meet every clock, hold and the
crossing check, and each of their bitstreams passes the multi-boot pack check.
Seed 3 misses clk_codec, so the target passes with three of four seeds.

| Clock | Constraint (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 114.60 | 111.14 | 90.56 | 104.58 |
| clk_out_cl | 46.80 | 64.17 | 62.09 | 64.80 | 63.57 |
| clk_out_hud | 42.00 | 66.18 | 63.03 | 61.47 | 65.86 |
| clk_rx_cl | 46.80 | 66.56 | 60.33 | 61.29 | 59.72 |
| clk_rx_hud | 42.00 | 63.89 | 73.34 | 61.83 | 60.40 |
| clk_sram | 131.01 | 146.16 | 137.06 | 147.58 | 143.16 |
| osc_25m | 25.00 | 55.14 | 47.26 | 45.62 | 50.29 |
| u_rx_cl.clk_feedback | 163.83 | 498.75 | 502.01 | 375.09 | 486.85 |
| u_rx_hud.clk_feedback | 147.02 | 576.04 | 562.11 | 531.91 | 514.67 |
| result | | pass | pass | FAIL | pass |
| nextpnr run time (s) | | 2,835 | 2,735 | 2,746 | 2,945 |

Hold: no violations on any seed. Seed 1 uses 70,903 TRELLIS_COMB (84%),
32,021 TRELLIS_FF, 744 TRELLIS_RAMW, 135 DP16KD, 10 MULT18X18D, 4 EHXPLLL,
4 CLKDIVF and 132 TRELLIS_IO. The four runs shared the machine with the rest
of the release, so their run times are not those of a quiet machine.

The worst clk_codec path of seed 3 is 11.04 ns, 1.97 ns of logic and 9.08 ns
of routing, from the write pointer of the cluster slice 1 write FIFO in the
memory unit (u_codec.u_sram.g_cl_fifo[1].u_fifo.wptr) into the full flag of
the slice 1 encoder (u_codec.u_cl_codec.g_slice[1].u_enc.out_full). The first
net alone takes 2.99 ns. The FIFO pointer and the encoder were placed apart on
this seed, and nothing in the RTL keeps them together. The earlier tree of
2548974 met this clock on all four seeds with 105.55 MHz on seed 1
(runs/pnr-release1.md).

Placement pictures: pnr-release-aa0f275-seed1.png to seed4.png.
