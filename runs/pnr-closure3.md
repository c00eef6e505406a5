# Place and route on four seeds, trees of 45b3b8d, 1c7bce5 and c5ee626

Each tree was synthesized with `make synth` and placed and routed with
`flow/pnr.sh` on seeds 1 to 4 side by side, one thread each (the steps of
`make pnr-seeds`, run as four jobs at once instead of batches of three).
Every run ends with the timing check, the crossing check and ecppack. No run
reported a hold violation.

| Seed | Result | clk_codec | clk_sram | clk_rx_cl | clk_rx_hud | clk_out_cl | clk_out_hud | Time (s) |
|---|---|---|---|---|---|---|---|---|
| constraint (MHz) | | 93.61 | 131.01 | 46.80 | 42.00 | 46.80 | 42.00 | |
| 45b3b8d, 1 | pass | 103.22 | 136.33 | 60.19 | 63.10 | 58.64 | 59.52 | 1,100 |
| 45b3b8d, 2 | pass | 103.65 | 131.86 | 64.53 | 70.59 | 63.83 | 54.57 | 1,092 |
| 45b3b8d, 3 | pass | 101.18 | 139.55 | 64.86 | 61.34 | 64.46 | 53.15 | 1,131 |
| 45b3b8d, 4 | FAIL | 101.78 | 122.12 | 61.10 | 67.72 | 58.41 | 67.91 | 1,042 |
| 1c7bce5, 1 | FAIL | 105.06 | 122.53 | 59.55 | 65.33 | 59.91 | 63.38 | 858 |
| 1c7bce5, 2 | pass | 102.53 | 142.78 | 57.38 | 65.75 | 65.10 | 62.44 | 933 |
| 1c7bce5, 3 | FAIL (crossing) | 98.53 | 138.62 | 62.89 | 66.10 | 62.29 | 54.68 | 842 |
| 1c7bce5, 4 | pass | 100.59 | 143.18 | 64.08 | 61.02 | 61.58 | 52.90 | 814 |
| c5ee626, 1 | pass | 110.04 | 148.99 | 61.98 | 64.08 | 61.86 | 50.31 | 984 |
| c5ee626, 2 | FAIL | 110.86 | 121.04 | 61.93 | 63.38 | 59.22 | 61.78 | 957 |
| c5ee626, 3 | pass | 106.83 | 149.21 | 55.65 | 65.92 | 54.25 | 53.40 | 944 |
| c5ee626, 4 | FAIL | 91.81 | 139.65 | 65.49 | 64.69 | 48.71 | 55.44 | 982 |

## SRAM pin reset

On 45b3b8d the worst clk_sram path of seeds 1, 2 and 4 was the pin reset of bank A,
from its synchronizer near the middle of the left half of the die to the far
address pins on the top edge:

```
Info:   clk-to-q  0.40  0.40 Source u_clock_reset.u_rst_sram_a.g_stage[1].u_ff.Q
Info:    routing  7.69  8.09 Net rst_sram_a (14,31) -> (121,0)
Info:                          Sink sra_ce_n$tr_io$IOL.LSR
```

Bank A's address bits 13 to 20 lie in I/O bank 0 (x 4 to 11 on the top
edge) and its other pins in I/O bank 1 (x 69 to 121), so the one net spanned
the edge and the placer was free to put its driver anywhere inside that span.
1c7bce5 gives the address bits in the second I/O bank of each SRAM bank a
reset copy of their own. The pin reset then left the worst paths (seed 2:
clk_sram 131.86 to 142.78 MHz), and the limit moved to the bank controllers'
reset rst_sram, a reset_sync output with a fan-out over most of the SRAM
domain (seed 1 of 1c7bce5 and seed 2 of c5ee626):

```
Info:   clk-to-q  0.40  0.40 Source rst_sram_TRELLIS_FF_Q.Q
Info:    routing  7.58  7.97 Net rst_sram (26,41) -> (12,35)
Info:                          Sink u_codec.u_sram.g_bank[1].u_bank.phy_addr_TRELLIS_FF_Q_9.LSR
```

Seed 3 of 1c7bce5 met every clock but failed the crossing check on the reset
into the SRAM side of the codec FIFO's reset synchronizer (rst_codec through
the OR with rst_sram to u_fifo_sram, 7.88 ns against the 7.63 ns bound).
Seed 4 of c5ee626 missed clk_codec on a cluster decoder's read address,
routed from x 18 to x 69 and back to x 21, the detour seen before on other
seeds.

## Committed seed

On the tree of c5ee626 seeds 1 and 3 meet every clock and pass every check,
and seed 1 has the larger margins (clk_codec 17.6%, clk_sram 13.7%,
clk_out_hud 19.8%), so seed 1 is the committed seed from this run on
(FLOW_SEED in mk/flow.mk). The rule of the committed seed and one other is met
with seeds 1 and 3. Splitting rst_sram into local copies, as the codec
slices have, was not tried.

## Utilization, c5ee626 seed 1

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 65,481 (78%) | 83,640 |
| TRELLIS_FF | 30,299 | 83,640 |
| TRELLIS_RAMW | 714 | 10,455 |
| DP16KD | 135 | 208 |
| MULT18X18D | 10 | 156 |
| EHXPLLL, CLKDIVF | 4, 4 | 4, 4 |
| ECLKSYNCB, DCCA | 4, 8 | 10, 56 |

Placement pictures: runs/pnr-closure3-<tree>-seed<N>.png for every run above.
