# Registered FIFO empty flags, full place and route on seeds 1 and 3

This record is of a candidate change that was not part of release 1.0. Its
RTL, bench and Memory chapter changes were in runs/candidate-mem-timing.patch,
made with git diff against the RTL of the release tree a3e137d, and are
applied with `git apply runs/candidate-mem-timing.patch`. The RTL of the
repository was then still that of the release. Its RTL and bench changes, with the
registered encoder idle flags of runs/pnr-candidates.md, were committed
unchanged at bcc8a1c, which removed the patch file; git show bcc8a1c gives
its text.

Seed 3 of the release tree a3e137d missed clk_codec at 90.56 MHz against
93.61 (runs/pnr-release-a3e137d.md). The path left the write pointer of the
cluster slice 1 write FIFO, ran through the level subtractor
(`wlevel = wptr - rptr_w`, a carry chain), crossed the die to two LUTs beside
the slice 3 encoder and came back to a register that the report names after
the slice 1 encoder's `out_full`, with 9.08 ns of routing on 11.04 ns.

A trace of the synthesized `codec_core` of the release RTL (Yosys 0.69,
`synth_ecp5 -nowidelut`, every LUT, carry and mux cell followed from the ten
`wptr` flip-flops of that FIFO to the next flip-flops) found two kinds of
end point outside the FIFO. One is the feeder's `frame_skip`, five cells
away, through `fifos_empty`, which was a combinational OR of `wlevel != 0`
over every slice. The others are registers of the slice 1 writer
(`mem_slice_writer.v`, its main block): the enables of `fifo_wdata` and two
state registers, four and five cells away, through `room_for_line`
(`wlevel <= DEPTH - WORDS - 1`) and the marker's `wlevel < DEPTH`. The
register that the timing report names after `out_full` is one of these
writer registers, because Yosys names a flip-flop's output after a nearby
net. Both kinds of compare were therefore on one-clock paths from the FIFO
pointer, and the OR gathered them from every slice.

## Fix

Each writer now forms `fifo_idle`, `room_for_line` and `room_for_marker` as
registers next to its FIFO's write side, and the panel's `fifos_empty` is a
register of the AND of the writers' `fifo_idle` flags. The Memory chapter
text (Buffer ownership and commit) gives the argument that the skip decision at
line 0 still sees every word of the frame before and that the room checks
count the same writes as before. The memory unit bench asserts that no
`fifo_idle` and no `fifos_empty` is set while a FIFO of it holds a word that
its bank has not popped.

The same trace on the synthesized full design of the candidate
(`build/flow/bridge.json`) finds, from the `wptr` of each of the six write
FIFOs, only three end points outside the FIFO, all in that slice's writer:
`room_for_line` and `room_for_marker` three cells away and `fifo_idle` four
to six cells away. No path runs from a FIFO pointer to the feeder, an
encoder or another slice in one clock. The trace was a one-off script in the
build folder and is not a make target.

## Run

`make BUILD=build synth` (crossing check passed with 930 crossing cells),
then `make BUILD=build pnr-seeds FLOW_SEEDS="1 3"`. `flow/seeds.sh` ran the
two seeds side by side, one nextpnr thread each, and each took 1,478 and
1,476 s. Both meet every clock and hold, the crossing check passes on both,
and both bitstreams pass the multi-boot pack check. The tree also holds the
new CRC event merge (runs/ooc-mem.md).

| Clock | Constraint (MHz) | Seed 1 before | Seed 1 after | Seed 3 before | Seed 3 after |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 114.60 | 108.01 | 90.56 (fail) | 104.52 |
| clk_sram | 131.01 | 146.16 | 152.53 | 147.58 | 135.74 |
| clk_out_cl | 46.80 | 64.17 | 68.67 | 64.80 | 68.39 |
| clk_out_hud | 42.00 | 66.18 | 61.52 | 61.47 | 62.51 |
| clk_rx_cl | 46.80 | 66.56 | 62.96 | 61.29 | 60.02 |
| clk_rx_hud | 42.00 | 63.89 | 62.37 | 61.83 | 68.93 |
| osc_25m | 25.00 | 55.14 | 51.99 | 45.62 | 52.29 |

The before columns are those of the release run. Seed 1 now uses 71,103
TRELLIS_COMB (85%), 32,066 TRELLIS_FF, 744 TRELLIS_RAMW, 135 DP16KD and 10
MULT18X18D, against 70,903 and 32,021 in the release.

Worst paths (total, logic and routing in ns):

| Seed | Clock | Total | Logic | Routing | From | To |
|---|---|---|---|---|---|---|
| 1 | clk_codec | 9.26 | 0.75 | 8.50 | `rst_codec` synchronizer | enable of a slice 3 pixel FIFO register |
| 1 | clk_sram | 6.56 | 2.19 | 4.36 | cluster write FIFO 3 `wptr_gray_r[10]` | its `wptr_r` (Gray to binary, ten LUTs) |
| 3 | clk_codec | 9.57 | 1.48 | 8.09 | slice 3 encoder `active` | its `flush` |
| 3 | clk_sram | 7.37 | 2.19 | 5.17 | cluster write FIFO 2 `wptr_gray_r[10]` | its `wptr_r` (Gray to binary, ten LUTs) |

    Info:   clk-to-q  0.40  0.40 Source u_codec.u_cl_codec.g_slice[3].u_enc.active_TRELLIS_FF_Q.Q
    Info:    routing  1.82  2.21 Net u_ls_cl.rx_reset_codec_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q[0] (27,52) -> (7,45)
    Info:    routing  2.82  5.21 Net u_codec.u_cl_codec.g_slice[3].u_enc.emit (7,45) -> (7,41)
    Info:      setup  0.00  9.57 Source u_codec.u_cl_codec.g_slice[3].u_enc.flush_TRELLIS_FF_Q.DI
    Info: 1.48 ns logic, 8.09 ns routing

No worst path starts at a write FIFO pointer in the codec clock. The seed 3
clk_codec path lies inside one encoder, whose cells were spread from (27,52)
to (5,41). Placement picture of seed 3, drawn by scripts/placement_png.py:
pnr-fifo-empty-seed3.png.

## Not done or not checked

Seeds 2 and 4 were not run, so the candidate has no four-seed result. clk_sram
on seed 3 keeps 3.6% margin, on the Gray to binary chain of a write FIFO's
read side in `async_fifo`, which this work does not change. The seed 1
clk_codec path is the codec reset reaching the enable of the pixel FIFO
registers, which sit in a block with an asynchronous reset although they
have no reset value. The registered flags were simulated on the CI rasters
only.
