# Place and route of b9eb2bf (per-slot line store counts, pulse_cross reset)

`make pnr-seeds` ran on a copy of the working checkout whose rtl/,
constraints/ and flow/ are byte for byte those of b9eb2bf, from 19:41, four
seeds side by side, one thread each, beside unit and testbench runs.
Synthesis gave 44,721 LUT4, 9,209 CCU2C, 35,848 TRELLIS_FF and 135 DP16KD;
the packer's fill is 74,596 TRELLIS_COMB of 83,640 (89.2%), 50 more than at
893bafc (74,546).

| Clock | Constraint (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_codec | 93.61 | 102.51 | 102.52 | 99.95 |
| clk_sram | 131.01 | 150.29 | 141.92 | 133.53 |
| clk_rx_cl | 46.80 | 58.37 | 59.58 | 62.04 |
| clk_rx_hud | 42.00 | 62.48 | 65.09 | 69.29 |
| clk_out_cl | 46.80 | 57.66 | 61.56 | 59.77 |
| clk_out_hud | 42.00 | 58.13 | 53.86 | 58.82 |
| osc_25m | 25.00 | 50.90 | 53.79 | 49.19 |

Seeds 1, 3 and 4 pass: no hold violation, every crossing bound (1,386
crossing cells against 1,332 at 893bafc, the new ones being the per-slot
count synchronizers and the reset catches of the line stores), the output
edge clocks reach only serializer, divider and buffer clock pins, and each
update image passes the pack check (1,642,301, 1,638,217 and 1,641,048
bytes, 78.1 to 78.3% of the slot). nextpnr took 1,906, 1,733 and 1,710 s.

Against 893bafc (clk_sram 144.76, 134.63, 141.04; clk_codec 101.40, 110.11,
108.42) the least clk_sram margin falls from 2.8% to 1.9% (seed 4). Its
path is the Gray-to-binary chain behind a HUD write FIFO's pointer
synchronizer (g_hud_fifo[1].u_fifo.g_sync[9..0].u_w2r), logic that the
change does not touch, so the move is placement spread. Seed 4's clk_codec
limit is a decoder's n_sum carry into its avail flag (2.74 ns of routing).

Pictures: runs/pnr-b9eb2bf-seed1.png, -seed3.png and -seed4.png.

Seed 2 did not end: nextpnr stopped at the 7,200 s limit of flow/pnr.sh in
router iteration 99 with 10,495 overused wires, still growing (as at
893bafc), and counts as not met. The release run of b9eb2bf
(runs/release-b9eb2bf.md) gave the same for this seed (iteration 92 and
6,227 overused wires at its limit, under more load) and the same figures
for seeds 1, 3 and 4, whose pictures there are byte-identical to these. The
placement picture of seed 2, from that run's placement-only run of the same
seed, is runs/pnr-b9eb2bf-seed2-placed.png.
