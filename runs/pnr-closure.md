# Timing closure of the complete design

Place and route of the complete design at full size (`CI_RASTER=0`) after
the first complete run, with nextpnr-ecp5 0.11.1, the static placer and
router2, seed 1 unless noted. Runs A and B are side runs on scratch copies of
the RTL under `build/flow-rtl*/`. The final runs use the recipe of `make
pnr-seeds` on the tree. The baseline is run 3 of the first complete place and route (`make
pack`), whose netlist already had the registered pointer conversion of
`async_fifo`.

## Causes and fixes

clk_codec. The baseline's worst path ran through the packer control of a
slice encoder. The flush test compared `pk_groups` with `GROUPS`, the emit
test compared `words_out` with `WORDS`, and the append test subtracted from
the count before comparing, so the stall chain from `emit` through `append`,
the three free flags and `launch` to `packer_release` was 16 LUT levels:

    Info:    routing  1.03  1.43 Net u_codec.u_cl_codec.g_slice[1].u_enc.pk_groups[4] (6,43) -> (6,42)
    Info:    routing  3.42  7.76 Net u_codec.u_cl_codec.g_slice[1].u_enc.emit (7,39) -> (6,36)
    Info:      setup  0.00 16.44 Source u_codec.u_cl_codec.g_slice[1].u_enc.grp_ready_TRELLIS_FF_Q_2.DI

`enc_slice` now keeps both limits as flags (`pk_done`, `words_done`) that are
set with the counter that reaches the limit, and the append test reads the
count register (`count <= 48` when a word leaves in the same clock, else
`count <= 32`). After that change the worst codec path is loop clock 1 of the
encoder, the left pixel through the three compares, the selection and the
rounded magnitude, which the out-of-context runs close at about 8.5 ns. In
the complete design it is 12.8 to 12.9 ns, of which 9.3 ns is routing, and
the first net alone (the left pixel to ten carry chains) is 2.6 to 3.1 ns:

    Info:   clk-to-q  0.40  0.40 Source u_codec.u_cl_codec.g_slice[2].u_enc.left[1]_TRELLIS_FF_Q_2.Q
    Info:    routing  3.05  3.45 Net u_codec.u_cl_codec.g_slice[2].u_enc.left[1][2] (26,63) -> (25,67)
    Info:      setup  0.00 12.90 Source u_codec.u_cl_codec.g_slice[2].u_enc.round[1]_TRELLIS_FF_Q_5.DI
    Info: 3.57 ns logic, 9.33 ns routing

The encoder now keeps a second copy of the left pixel (`left_key`, with a
keep attribute) that feeds only the three compares. That copy is in the final
runs and was not in runs A and B.

clk_sram. After the `async_fifo` fix the baseline's worst path ran from a
FIFO pointer through the FIFO's level and empty flag, the bank controller's
ready test and round-robin pick, both frame stores' take logic and the
buffer selection into a MULT18X18D of the line base address (27.6 ns, 37
levels). In `mem_bank` the ready flags are now registered (a FIFO popped in
one clock is not ready in the next, so a picked head has been still for a
clock), the line offset of every FIFO head is registered, a fetch's line
offset is registered with the request, and a write record is taken in its own
state (`S_TAKE`) one clock after the pick. Run A still combined the frame
store's answer with the offset in an adder, and the take still waited for the
FIFO's empty flag. In run B the take no longer reads the empty flag (a FIFO
is only emptied by a codec reset, which the frame store sees for three more
clocks and which ends every frame the take could open or extend), the frame
store's answer is registered at the take, and the base address is a choice
between two registered sums in the next clock (`S_TAKEN`). The FIFO pops in
`S_TAKEN`. A write burst now costs two more clocks (241 + 3 for a cluster
line), which adds about 5 cycles per cluster line time to the 1,414 of 2,911
of the bank budget.

The worst SRAM path of run B is inside the frame store of the cluster: the
take from the bank's state registers, the port selection, the
classification of the record (`joins`, `opens`, `in_order`) and the update of
the store's own registers, 14 LUT levels and 16.1 ns, 13.2 ns of it routing.
The first hop goes from the bank A controller at x = 55 to the frame store at
x = 18:

    Info:   clk-to-q  0.40  0.40 Source u_codec.g_bank[0].u_bank.job_TRELLIS_FF_Q_1.Q
    Info:    routing  3.56  4.75 Net u_codec.g_bank[0].u_bank.taking_LUT4_C_D[1] (55,11) -> (18,8)
    Info:    routing  1.25 14.35 Net u_codec.cl_frame_open (15,6) -> (17,8)
    Info:      setup  0.00 16.11 Source u_codec.u_cl_store.open_stored_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D_Z_LUT4_Z_A_TRELLIS_FF_Q_1.DI
    Info: 2.91 ns logic, 13.19 ns routing

No change to `mem_frame_store` was made.

## Floorplan

Region constraints were tried with a `--pre-place` script that put the
logic cells (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW) of each unit in the
regions of the floorplan of the top-level document, with block RAM,
multipliers and I/O left free:

| Cells | Region (x, y in tiles) |
|---|---|
| `u_rx_cl` | 1 to 16, 1 to 46 |
| `u_rx_hud` | 1 to 16, 47 to 93 |
| cluster slices 0 and 1, HUD slice 0 (encoder and decoder each) | 17 to 45, 46 to 74 and 75 to 104, rows 1 to 46 |
| cluster slices 2 and 3, HUD slice 1 | the same columns, rows 47 to 93 |
| `u_out_cl`, `u_out_hud` | 105 to 124, rows 1 to 46 and 47 to 93 |
| `u_telltale` | 105 to 124, 1 to 93 |

On a small test design both placers kept every cell in its region. On the
complete design the static placer stayed in strict legalisation for more than
8 minutes with all regions and for 10 minutes with the codec regions alone
(its penalty rising from 20 to 591), and HeAP did not finish its first
iteration in 6 minutes. All three runs were stopped, so the flow uses no
region constraints. A placement region that holds a constrained cell's whole
cluster (a carry chain or a LUT and its flip-flop packed together) was not
tried.

## Runs

| Run | Change | clk_codec (MHz) | clk_sram (MHz) | nextpnr (s) |
|---|---|---|---|---|
| baseline | committed tree (`make pack`, run 3 of the first complete run) | 60.81 | 36.27 | not recorded |
| A | encoder flags, registered ready and offsets, take one clock after the pick | 77.95 | 53.78 | 632 |
| B | as A, take without the empty flag, registered answer and bases | 77.52 | 62.08 | 722 |

The baseline figures are from its routed log (`ERROR: Max frequency for
clock '$glbnet$clk_codec': 60.81 MHz (FAIL at 93.61 MHz)`). Every other
clock passed in every run, no hold violation was reported, and the crossing
check passed with routed delays (920 crossing cells). Run B used 53,601
TRELLIS_COMB cells, 24,509 flip-flops, 135 DP16KD and 18 MULT18X18D (the
baseline 53,581, 24,068, 135 and 12). The six added multipliers hold the
registered line offsets.

Pictures: `pnr-closure-a.png` and `pnr-closure-b.png` (colours as in the
first complete run).

## Final runs

`sh flow/seeds.sh` (the recipe of `make pnr-seeds`) on the netlist of
`make synth` with the changes above, seeds 1 to 3 side by side and then seed
4, one nextpnr thread each. The netlist has 54,884 TRELLIS_COMB cells, 24,822
flip-flops, 135 DP16KD and 18 MULT18X18D (seed 1).

| Seed | clk_codec (MHz) | clk_sram (MHz) | Other clock with the least margin (MHz) | nextpnr (s) |
|---|---|---|---|---|
| 1 | 72.76 | 61.26 | clk_out_cl 57.72 of 46.80 | 580 |
| 2 | 78.93 | 61.32 | clk_rx_cl 62.49 of 46.80 | 677 |
| 3 | 73.38 | 67.02 | clk_rx_cl 61.27 of 46.80 | 665 |
| 4 | 73.90 | 67.15 | clk_rx_cl 66.62 of 46.80 | 754 |

Before and after on seed 1:

| Clock | Constraint (MHz) | Baseline (MHz) | Final (MHz) |
|---|---|---|---|
| clk_codec | 93.61 | 60.81 | 72.76 |
| clk_sram | 131.01 | 36.27 | 61.26 |

`make pack` on the same netlist took 10 min 1 s (nextpnr with two threads,
the routing check and ecppack, no synthesis needed) and passed.

Every other clock passed on every seed, no hold violation was reported, and
the crossing check passed with routed delays (920 crossing cells). The
release target fails: clk_codec and clk_sram miss on every seed.

The limiting paths moved and now differ by seed, and in all of them routing
is 75 to 80 % of the delay:

| Seed | Clock | Path | Delay (ns) |
|---|---|---|---|
| 1 | clk_sram | block RAM output of a bank A write FIFO (4.26 ns clock to output, no output register) through the record fields and the cluster frame store's classification to `taken_write` of bank B, which shares the store's answer | 16.32 |
| 2 | clk_sram | the same from a bank B FIFO to bank A | 16.31 |
| 3 | clk_sram | a register at row 25 to the bank B controller at row 64, its pop, and the read address of one of its own FIFOs, placed at row 19 | 14.92 |
| 1 | clk_codec | encoder group cost (`n_y` to `header_len`) into the header LUT RAM | 13.74 |
| 2 | clk_codec | encoder packer, `fr_valid` through `emit` and the free flags to `group_busy` | 12.67 |
| 3 | clk_codec | decoder ring load, available count to `load_index`, spread over 23 columns | 13.63 |

    Info:   clk-to-q  4.26  4.26 Source u_codec.g_cl_fifo[1].u_fifo.mem.0.0.DOB3
    Info:    routing  1.22  5.48 Net u_codec.cl_wf_rdata[20] (22,22) -> (24,19)
    Info:      setup  0.00 16.32 Source u_codec.g_bank[1].u_bank.take_write_TRELLIS_FF_DI.DI
    Info: 6.42 ns logic, 9.90 ns routing

Pictures: `pnr-closure-seed1.png` to `pnr-closure-seed4.png`.

## Not done or not checked

Both clocks still miss, by 16 to 22 % (codec) and by about half (SRAM). The
next steps follow from the paths above: capture the record fields of a take
in the bank controller at the pick, so the frame store does not start from
the FIFO block RAM's output; split the frame store's classification over two
clocks with per-slice compare flags held in registers; register the FIFO
read enable or enable the block RAM output register in `async_fifo`; and a
floorplan that nextpnr can legalise, which the encoder and decoder paths
need because their logic closes out of context. None of these was run. The
bank budget of the memory document still states 241 plus 1 cycles for a
write burst and is now 241 plus 3. `left_key` was checked to reach the
netlist as its own flip-flops (72 netlist names) but its effect was not
measured separately. Runs A and B and the floorplan trials were side runs on
scratch copies and are not reproducible from the tree.
