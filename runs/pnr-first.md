# First place and route

The first runs of the full flow on the LFE5U-85F, speed grade 8, CABGA381, with
nextpnr-ecp5 0.11.1 (static placer, seed 1, router1) and Yosys 0.69. The
receiver, output, control and codec slice RTL were in the tree. The memory unit
(`codec_core`) was not, so every run used the stand-in from `build/flow/stubs`
(`make pnr FLOW_STUBS=1`). The stand-in has the real SRAM pin structure (I/O
registers, ODDRX1F clock, tristate data), two `async_fifo` instances from the
codec to the SRAM clock, and small dual-clock decoded line buffers. It holds
none of the encoders, decoders or frame stores, so the design is 11,004 of the
planned 50,900 LUTs, and the timing of the codec and SRAM clocks below says
nothing yet about the real memory unit.

## Runs

| Run | Design | Result | Run time |
|---|---|---|---|
| A | every unit a stand-in | clk_sram 113.5 MHz, receiver PLLs swapped | about 30 s |
| B | real units but `codec_core` | clk_sram 94.3 MHz, `clk_out_cl` not routed (not seen then) | 182 s |
| C | B, HUD link clock through a DCCA | clk_sram 93.7 MHz, `clk_out_cl` and the HUD link clock not routed | 259 s |
| D | C, receiver start-up clocks kept local | clk_sram 78.6 MHz, every net routed | 144 s |
| trial | B with a changed `async_fifo` in a scratch copy | clk_sram 136.4 MHz, `clk_out_cl` not routed | 223 s |

Run A settled the risky routes. The cluster link A clock on A4 reached the
upper-left PLL by its dedicated input. nextpnr placed the two receiver PLLs by
distance in cell order and put the cluster receiver on the lower-left PLL, so
every PLL is now bound to its site by a BEL attribute. The oscillator on B12
(PCLKT1_0) drove the primary clock network and both right-hand PLLs, which take
it from the primary network. `eclk_out_cl` was promoted to an edge clock of
bank 2 and of bank 3 (`Promoted 'eclk_out_cl' to bank 2 ECLK0`, `... to bank 3
ECLK0`) and drove the ODDR71B cells of both banks. The SRAM bank B pins on bank
8 took their I/O registers, with T3 unused. The bitstream of run D carries
`PIOC.DIFFRESISTOR 100` on the seven LVDS inputs on C/D sites and
`PIOA.DIFFRESISTOR 100` on the eight on A/B sites, so the C/D sites accept the
input termination.

In run B the HUD link clock went from G3 to the lower-left PLL through about 50
rows of general routing (`X1/Y47/V06S0303` down to `X2/Y94/CLKI_PLL`), because
nextpnr promotes only nets that clock flip-flops. Run C added a DCCA in
`bridge_top`, and in run D the clock takes the PCLK path to the primary
network and then the PLL (`G_JPCLKT71`, `G_CLKO_LDCC3`, `X2/Y94/JCLK0`,
`CLKI_PLL`).

Run C showed that nextpnr left two nets without any routing and still
reported `Routing complete` and packed a bitstream. Its global router gives
only primary clocks 0 to 7 to nets that reach pins other than flip-flop, LUT
RAM or I/O logic clocks (block RAM clocks and PLL inputs among them), hands
them out in cell order, and skips such a net when none is left:

    Info:     routing clock net $glbnet$u_rx_hud.clk_feedback using global 0
    ...
    Info:     routing clock net $glbnet$clk_rx_cl using global 7

with `$glbnet$clk_out_cl` and `hud_rx_clk_global` missing from the list. The
two receiver start-up clocks (`u_rx_cl.clk_feedback`, `u_rx_hud.clk_feedback`)
had made the count 10. The synthesis script now marks them `noglobal`, which
leaves exactly 8 primary clocks, and the timing check fails on any net that has
loads and no routing. Runs B and the trial had 9 primary clocks and the same
global list, so `clk_out_cl` was unrouted there too. Their routed netlists
were not kept, and that was found only afterwards.

## Utilization, run D

| Resource | Used | Device |
|---|---|---|
| LUT4 | 11,004 | 83,640 |
| flip-flops | 7,308 | 83,640 |
| DP16KD | 98 | 208 |
| MULT18X18D | 9 | 156 |
| EHXPLLL | 4 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 4 | 10 |
| edge clock buffers | 5 | 8 |
| DCCA (primary clocks) | 8 | 56 |
| I/O ports | 118 (148 package pins) | 365 |

## Clocks, run D

| Clock | Target (MHz) | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|---|
| clk_codec | 93.6 | 93.61 | 119.13 | pass |
| clk_out_cl | 46.8 | 46.80 | 71.14 | pass |
| clk_out_hud | 42.0 | 42.00 | 69.09 | pass |
| clk_rx_cl | 46.8 | 46.80 | 68.39 | pass |
| clk_rx_hud | 42.0 | 42.00 | 74.73 | pass |
| clk_sram | 131.0 | 131.01 | 78.62 | FAIL |
| osc_25m (clk_ctrl) | 25.0 | 25.00 | 57.22 | pass |
| u_rx_cl.clk_feedback | 163.8 | 163.83 | 535.33 | pass |
| u_rx_hud.clk_feedback | 147.0 | 147.02 | 506.07 | pass |

No hold violation was reported. The edge clocks carry only gearing cells and
have no Fmax entry. The crossing check passed with routed delays: 715 crossing
cells, every `sync_bit` input net between 0.77 and 3.59 ns against bounds of
7.63 to 23.81 ns, and every worst cross-domain path below the shorter period of
its two clocks.

## Worst path and its cause

Every clk_sram miss is the read side of `rtl/common/async_fifo.v`. In run D:

    Source u_codec.u_fb.g_sync[9].u_w2r.chain_TRELLIS_FF_DI.Q
    routing  1.84  11.38 Net u_codec.fifo_b_empty (45,47) -> (76,48)
    routing  0.99  12.55 Net u_codec.u_fb.rptr_next[5] (76,48) -> (71,46)
    3.49 ns logic, 9.23 ns routing

The synchronized write pointer is converted from Gray code by a serial chain of
XOR gates (one LUT level per pointer bit), subtracted from the read pointer,
compared with zero for `rempty`, and `rempty` then selects the next read
address of the block RAM. With 10-bit pointers that is about 14 levels at
131 MHz. The trial replaced the serial conversion by a parallel XOR reduction
per bit (`gray2bin[i] = ^(g >> i)`) and derived `rempty` from a comparison of
the Gray pointers (`rptr_gray == wptr_gray_r`):

| Clock | Run B (MHz) | Trial (MHz) |
|---|---|---|
| clk_sram | 94.34 | 136.44 |
| clk_codec | 118.62 | 130.67 |

The trial had the FIFO in a scratch path, so its crossing check rightly
refused the FIFO as not being from `rtl/common`, and its `clk_out_cl` was not
routed. After these runs the owner of `rtl/common/async_fifo.v` registered the
converted pointer instead (one cycle more latency). That version has not been
placed and routed in any run recorded here.

## Placement picture

`runs/pnr-first.png` shows run D on the 127 x 96 tile grid, four pixels a
tile, coloured by the unit holding most cells of the tile: receivers red
(cluster) and pink (HUD), line stores orange and light orange, codec blue,
outputs green and light green, telltale unit purple, transmitters cyan,
supervisor olive, clock and reset white, other grey, I/O cells light grey
dots. The placer spread the units around the centre. The receivers are on the
left and the telltale unit reaches the right edge, but no region constraint
holds the floorplan yet.

## Not checked

The real `codec_core` was not there, so neither the codec and SRAM timing nor
the run time of the complete design was measured here (see the run record of
the complete design). `pnr-seeds` ran once on the netlist of run D, with
router1, and every seed missed clk_sram for the same cause:

| Seed | clk_sram (MHz) | clk_codec (MHz) | Run time (s) |
|---|---|---|---|
| 1 | 78.62 | 119.13 | 182 |
| 2 | 88.31 | 105.88 | 181 |
| 3 | 91.35 | 122.77 | 188 |
| 4 | 84.35 | 123.41 | 444 | The bitstream of run D was
packed but not loaded into a device. No I/O timing was analysed, since nextpnr
does not time the gearing cells or the SRAM pins against the board.
