# Place and route of the release tree bcc8a1c

make pnr-seeds in the release run of bcc8a1c on a clean clone (four seeds
side by side, one nextpnr thread each, static placer, router2, one synthesis
for all four), started at 14:14:27 and finished at 15:08:15. Every seed
meets every clock and hold, the crossing check passes (930 crossing cells)
and each seed's bitstream passes the multi-boot pack check, so the target
passes with four of four seeds. The figures are the same as those of the
combined changes before the commit (runs/pnr-candidates.md, Registered idle
flags), as expected from the same RTL and a deterministic flow.

| Clock | Constraint (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 103.24 | 102.75 | 108.05 | 104.64 |
| clk_out_cl | 46.80 | 66.42 | 68.70 | 63.02 | 62.52 |
| clk_out_hud | 42.00 | 61.04 | 60.10 | 59.98 | 62.66 |
| clk_rx_cl | 46.80 | 63.98 | 53.82 | 61.17 | 62.81 |
| clk_rx_hud | 42.00 | 67.77 | 61.90 | 71.04 | 66.56 |
| clk_sram | 131.01 | 139.02 | 139.14 | 146.71 | 149.34 |
| osc_25m | 25.00 | 51.04 | 51.75 | 52.70 | 49.64 |
| u_rx_cl.clk_feedback | 163.83 | 445.24 | 499.50 | 515.73 | 453.31 |
| u_rx_hud.clk_feedback | 147.02 | 407.66 | 522.74 | 496.52 | 481.46 |
| result | | pass | pass | pass | pass |
| nextpnr run time (s) | | 1,925 | 1,822 | 1,879 | 1,925 |

Hold: no violations on any seed. Seed 1 uses 71,245 TRELLIS_COMB (85%),
32,017 TRELLIS_FF, 744 TRELLIS_RAMW, 135 DP16KD, 10 MULT18X18D, 4 EHXPLLL
and 132 TRELLIS_IO. The edge clocks of the output links are constrained but
have no Fmax in the report, so they are not in the table.

Worst paths of four clocks, from the final critical path report of each seed
(total, logic and routing in ns):

| Seed | Clock | Total | Logic | Routing | From | To |
|---|---|---|---|---|---|---|
| 1 | clk_codec | 9.69 | 2.45 | 7.24 | cluster decoder 1 n_sum | its ring-load waiting flag |
| 1 | clk_sram | 7.19 | 2.19 | 5.00 | cluster write FIFO 2 pointer synchronizer | its registered Gray-to-binary pointer |
| 1 | clk_out_cl | 15.06 | 5.03 | 10.03 | cl_dl_local | decoded-line RAM 2 read address |
| 1 | clk_rx_cl | 15.63 | 3.63 | 11.99 | cluster framer h counter | framer verdict_good |
| 2 | clk_codec | 9.73 | 2.45 | 7.28 | cluster decoder 0 n_sum | its ring-load waiting flag |
| 2 | clk_sram | 7.19 | 2.19 | 4.99 | cluster write FIFO 0 pointer synchronizer | its registered Gray-to-binary pointer |
| 2 | clk_out_cl | 14.56 | 4.24 | 10.31 | cluster output h counter | decoded-line RAM 3 read address |
| 2 | clk_rx_cl | 18.58 | 3.63 | 14.94 | cluster framer de | framer verdict_good |
| 3 | clk_codec | 9.26 | 2.63 | 6.62 | cluster decoder 3 n_sum | its ring-load waiting flag |
| 3 | clk_sram | 6.82 | 2.19 | 4.62 | cluster write FIFO 0 pointer synchronizer | its registered Gray-to-binary pointer |
| 3 | clk_out_cl | 15.87 | 4.71 | 11.16 | cluster output h counter | decoded-line RAM 1 read address |
| 3 | clk_rx_cl | 16.35 | 3.99 | 12.35 | cluster framer de | framer verdict_good |
| 4 | clk_codec | 9.56 | 2.36 | 7.20 | HUD decoder 1 ptr | its ring-load waiting flag |
| 4 | clk_sram | 6.70 | 2.19 | 4.50 | HUD write FIFO 0 pointer synchronizer | its registered Gray-to-binary pointer |
| 4 | clk_out_cl | 16.00 | 5.08 | 10.91 | cl_dl_local | decoded-line RAM 1 read address |
| 4 | clk_rx_cl | 15.92 | 3.45 | 12.47 | cluster framer de | framer verdict_good |

The clk_codec limit of every seed is inside one decoder, as in the run before
the commit, and keeps 9.8 to 15.4% margin. clk_sram keeps 6.1 to 14.0%, its
worst path on every seed being the Gray-to-binary conversion behind a write
FIFO's pointer synchronizer, one clock from the synchronizer's last stage.
clk_rx_cl has its least margin on seed 2 (15.0%).

Placement pictures, drawn by scripts/placement_png.py from each seed's routed
netlist in the run: pnr-release-bcc8a1c-seed1.png to seed4.png.

The four runs shared the machine with the rest of the release (load 20 to
24), so their run times are not those of a quiet machine.
