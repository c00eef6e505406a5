# Place and route of the release tree a3e137d

make pnr-seeds in the release run of a3e137d (four seeds side by side, one
nextpnr thread each, static placer, router2, one synthesis for all four).
The RTL, constraints and flow settings are those of aa0f275, and every seed
gave the same timing report and the same placement picture as in
runs/pnr-release-aa0f275.md, so the pictures of that record
(pnr-release-aa0f275-seed1.png to seed4.png, drawn by
scripts/placement_png.py from each seed's routed netlist) stand for this run
as well. The committed seed 1 and seeds 2 and 4 meet every clock, hold and
the crossing check, and each of their bitstreams passes the multi-boot pack
check. Seed 3 misses clk_codec, so the target passes with three of four
seeds.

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
| nextpnr run time (s) | | 2,789 | 2,667 | 2,641 | 2,988 |

Hold: no violations on any seed. Every seed uses 70,903 TRELLIS_COMB (84%),
32,021 TRELLIS_FF, 744 TRELLIS_RAMW, 135 DP16KD, 10 MULT18X18D, 4 EHXPLLL,
4 CLKDIVF and 132 TRELLIS_IO. The edge clocks of the output links are
constrained but have no Fmax in the report, so they are not in the table.

Worst paths of the four clocks with the least margin, from the final critical
path reports of each seed (total, logic and routing in ns):

| Seed | Clock | Total | Logic | Routing | From | To |
|---|---|---|---|---|---|---|
| 1 | clk_codec | 8.73 | 2.21 | 6.51 | HUD decoder 0 ptr | its load_index enable |
| 1 | clk_sram | 6.84 | 1.48 | 5.37 | bank 0 read_word | bank 0 burst_slot |
| 1 | clk_out_cl | 15.58 | 5.41 | 10.18 | cluster line-store count synchronizer | output hold chain |
| 1 | clk_rx_cl | 15.02 | 3.28 | 11.75 | cluster framer hs | framer h counter enable |
| 2 | clk_codec | 9.00 | 1.84 | 7.16 | HUD encoder 0 count | its flush |
| 2 | clk_sram | 7.30 | 1.48 | 5.82 | bank 0 read_word | bank 0 burst_slot |
| 2 | clk_out_cl | 16.10 | 5.43 | 10.68 | cluster line-store count synchronizer | output hold chain |
| 2 | clk_rx_cl | 16.58 | 3.45 | 13.12 | cluster framer de | framer h counter |
| 3 | clk_codec | 11.04 | 1.97 | 9.08 | cluster write FIFO 1 wptr | encoder 1 word register |
| 3 | clk_sram | 6.78 | 1.48 | 5.30 | bank 0 read_word | bank 0 burst_slot |
| 3 | clk_out_cl | 15.43 | 5.41 | 10.03 | cluster line-store count synchronizer | output hold chain |
| 3 | clk_rx_cl | 16.32 | 3.63 | 12.68 | cluster aligned | framer h counter |
| 4 | clk_codec | 9.56 | 2.26 | 7.30 | cluster decoder 0 wr_data | its pred_cg |
| 4 | clk_sram | 6.99 | 2.19 | 4.79 | cluster read FIFO 3 pointer synchronizer | its rlevel |
| 4 | clk_out_cl | 15.73 | 4.97 | 10.76 | cl_dl_local | line RAM 3 read address |
| 4 | clk_rx_cl | 16.75 | 3.82 | 12.93 | cluster framer de | framer h counter |

On seed 3 the clk_codec path leaves the write pointer of the cluster slice 1
write FIFO at (16,24), runs its level compare in a carry chain at (18,23) to
(19,23), then crosses to two LUTs at (28,62) beside the slice 3 encoder and
returns to (25,24), where it ends on a register of the slice 1 encoder's
word port. The two long nets take 2.99 and 2.98 ns of the 9.08 ns of routing
and the return 2.22 ns. The logic that the two far LUTs carry was traced
back to the RTL after the release (runs/pnr-fifo-empty.md). The other three seeds keep the slices' logic together and
meet the clock by 11.7 to 22.4%.

The four runs shared the machine with the rest of the release, so their run
times are not those of a quiet machine.
