# First place and route of the complete design

The first runs with every unit's own RTL, `codec_core` included, at full size
(`CI_RASTER=0`), on the committed seed 1 with the static placer. nextpnr-ecp5
0.11.1 and Yosys 0.69, two threads. The RTL was the tree as it stood at the
time of each run, while the other units were still changing.

## Runs

| Run | Router | Result | nextpnr run time |
|---|---|---|---|
| 1 | router1 | stopped after 23 minutes, routing not finished | over 1,380 s |
| 2 | router2 | routed, clk_codec and clk_sram miss | 669 s |
| 3 (`make pack`) | router2 | routed and packed, clk_codec 60.81 MHz, clk_sram 36.27 MHz | about 14 minutes |

Run 1 placed the design in about 10 minutes and then routed 204,953 arcs.
router1 came down to 50,298 arcs left after 187 s of routing and then slowed
to minutes per thousand arcs:

    Info:     200000 |    31478     164521 |   75   870 |     50298|       0.88     187.25|
    Info:     216000 |    33832     177346 |  561   439 |     38147|     236.70     457.28|

It was stopped by hand. Run 2 used router2, which routed the same kind of
netlist in 64 iterations and 136 s (`iter=64 wires=842451 overused=0`), so the
flow now uses router2 for `pnr`, `pnr-seeds` and the CI `pack` step. In run 2
all eight primary clocks were routed, and the routing check found no net
without routing. Run 3 was the first run of `make pack`, on a netlist
synthesized a few minutes after that of run 2 while other jobs shared the
machine (router2 216 s). It passed the routing check, and ecppack packed its
bitstream.

## Utilization, run 2

| Resource | Used | Device |
|---|---|---|
| LUT4 | 48,756 (32,844 logic, 12,780 carry, 3,132 RAM) | 83,640 |
| flip-flops | 24,061 | 83,640 |
| DP16KD | 135 | 208 |
| MULT18X18D | 12 | 156 |
| EHXPLLL | 4 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 4 | 10 |
| edge clock buffers | 5 | 8 |
| DCCA (primary clocks) | 8 | 56 |
| I/O ports | 118 (148 package pins) | 365 |

The plan is about 50,900 LUTs and 146 block RAMs.

## Clocks, run 2

| Clock | Target (MHz) | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|---|
| clk_codec | 93.6 | 93.61 | 64.93 | FAIL |
| clk_out_cl | 46.8 | 46.80 | 60.80 | pass |
| clk_out_hud | 42.0 | 42.00 | 67.02 | pass |
| clk_rx_cl | 46.8 | 46.80 | 53.84 | pass |
| clk_rx_hud | 42.0 | 42.00 | 62.10 | pass |
| clk_sram | 131.0 | 131.01 | 38.62 | FAIL |
| osc_25m (clk_ctrl) | 25.0 | 25.00 | 49.64 | pass |
| u_rx_cl.clk_feedback | 163.8 | 163.83 | 488.04 | pass |
| u_rx_hud.clk_feedback | 147.0 | 147.02 | 651.47 | pass |

No hold violation was reported. The crossing check passed with routed delays
(920 crossing cells, every `sync_bit` input net at most 4.05 ns against a
bound of at least 7.63 ns).

## Worst paths and their causes

clk_sram, 25.9 ns (8.69 ns logic, 17.20 ns routing, 37 logic stages). The path
starts at a write pointer synchronizer of an `async_fifo` of the HUD codec
path, runs through the FIFO's Gray-to-binary chain and empty flag, and ends in
the bank A controller's buffer selection, which passes through a MULT18X18D:

    Source u_codec.g_hud_fifo[1].u_fifo.g_sync[9].u_w2r.chain_TRELLIS_FF_DI.Q
    logic  3.07  20.02 Source u_codec.g_bank[0].u_bank.cl_take_buf_..._MULT18X18D_P10.P12

Both halves belong to other owners. The FIFO half is the serial conversion in
`rtl/common/async_fifo.v`, which the first place and route with a stand-in
codec already showed (clk_sram from 94.3 to 136.4 MHz with a parallel
conversion, in a scratch copy). The other half is combinational arithmetic in
`rtl/mem/mem_bank.v` in the same cycle as the FIFO's empty flag.

clk_codec, 15.4 ns (2.73 ns logic, 12.67 ns routing, 13 logic stages), in the
control of the second HUD encoder slice:

    Source u_codec.u_hud_codec.g_slice[1].u_enc.pk_groups_TRELLIS_FF_Q_2.Q
    routing  2.28  13.39 Net u_codec.u_hud_codec.g_slice[1].u_enc.issue (36,80) -> (40,78)

Four fifths of the path is routing between tiles up to 11 rows apart, so the
encoder's control was spread out by the placer. No region constraint was
used.

## Placement picture

`runs/pnr-full.png` uses the colours of the first place and route record
(codec blue, receivers red and pink, line stores orange, outputs green,
telltale unit purple, transmitters cyan, supervisor olive). The codec fills
most of the die. The telltale unit and the outputs sit on the right, the
receivers on the upper left, and the supervisor and HUD receiver logic in the
centre rather than at the edges.

## Not checked

Only seed 1 was run, so the four-seed release target has not been run on the
complete design. The `async_fifo` with the registered pointer conversion, and
the 11-bit beat indices of `codec_core`, landed after run 2 and have not been
placed and routed. The timing figures of a tree that was still changing were
not repeated on a settled tree. The bitstream was not loaded into a device.
