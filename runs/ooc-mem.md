# Out-of-context timing of the SRAM side

`make ooc-mem` synthesizes `mem_sram` at full size (`CI_RASTER` 0) in the
wrapper `tests/cases/mem/mem_ooc_top.v`, which registers every port in its
own clock, with Yosys 0.69 (`synth_ecp5`), and places and routes it with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8 --out-of-context
--threads 1 --seed 1 --placer static --router router2`). The wrapper holds
both bank controllers, both frame stores, the six write FIFOs, the fetch
crossings and the six staging memories. The constraints are 175 MHz on
clk_sram (131 MHz plus a third) and 125 MHz on clk_codec (93.6 MHz plus a
third). The first run, on the RTL as it was before this work with only the
SRAM side moved into `mem_sram`, is the baseline.

## Causes and fixes

The baseline's worst path started at the block RAM output of a cluster write
FIFO (4.26 ns clock to output), ran through the record fields into the
cluster frame store's classification and the store's answer, and ended at a
store register, 8 logic cells and 13.94 ns:

    Info:   clk-to-q  4.26  4.26 Source u_sram.g_cl_fifo[0].u_fifo.mem.0.0.DOB4
    Info:    routing  1.21  5.48 Net u_sram.cl_wf_rdata[4] (64,46) -> (70,45)
    Info:      setup  0.00  13.94 Source u_sram.u_cl_store.lgf_buf_TRELLIS_FF_Q.CE
    Info: 5.72 ns logic, 8.23 ns routing

The take became a request and answer handshake with registers at both ends.
The bank registers the head, empty flag and level of each FIFO, registers the
record fields in its own state before it sends a one-clock request, and holds
them until the answer. The frame store registers the request, picks one,
compares the line with every slice's next line, selects the slice's flags,
decides and registers the answer, and applies the decision to its state one
clock later. A retirement carries the sequence number of its take, which
replaces the frame-open signal that every bank used to read from both stores
in the same clock. The FIFO pops come from registers. Each later run removed
the limiting path of the one before:

| Run | Change | clk_sram (MHz) | Limiting path afterwards |
|---|---|---|---|
| 0 | baseline | 71.73 | FIFO block RAM output through the take to the store |
| 1 | handshake, registered FIFO view and pops, store in stages, tagged retirements | 99.03 | round robin: `(pointer + k) % 5` built as 32-bit adds and a modulo |
| 2 | one priority encoder per pointer value | 121.05 | line offset in a MULT18X18D (3.07 ns through the block) |
| 3 | constant factors as three shifted terms and two registered adds (`mem_scale`) | 135.63 | FIFO empty flag through the lost test to the write data enables |
| 4 | lost flag registered, a burst stops one clock after it | 148.54 | inside `async_fifo`: write pointer compare, empty, read address |
| 5 | `REGISTERED_EMPTY` in `async_fifo`, so the read address is two LUTs from `ren` | 151.22 | read CRC: index compare and seeds in one mux |
| 6 | separate write and read CRC, last-word flag carried with the read tag | 149.08 | retirement count of the HUD store |
| 7 | registered per-slice count strobes, answers and levels registered at the bank | 147.45 | store decision, a 3.29 ns fanout net to the state enables |
| 8 | decision applied one clock after its answer | 150.31 | fanout of the bank's `job` register |
| 9 | decoded job registers (`job_fifo`, `job_hud`, `job_hud_write`, `job_cluster_read`) | 157.08 | read index compare into the index enable |
| 10 | index-at-last flag | 164.18 | read CRC seed multiplexer |
| 11 | read CRC seed loaded one clock after it is chosen | 180.90 | latch buffer through the fetch base adder |
| 12 | both fetch bases formed ahead, reset delay line fed from a flag instead of the reset net | 174.98 | a state bit through the read index enable, 4.60 ns of routing |
| 13 | index, last index and its flag set in `S_ASK`, `S_TAKEN` and `S_FETCH` instead of at the pick | 176.77 | round-robin pick into `job` |
| 14 | pick registered in the first idle cycle and taken in the next | 179.02 | FIFO block RAM output into the bank's head register, no logic |

## Result

| | Baseline (run 0) | Final (run 14) |
|---|---|---|
| clk_sram, target 175 MHz | 71.73 MHz (fail) | 179.02 MHz |
| clk_codec, target 125 MHz | 143.41 MHz | 186.36 MHz |
| logic cells on the clk_sram critical path | 8, after a 4.26 ns block RAM output | 0, a block RAM output into a register |
| TRELLIS_COMB | 3,465 | 3,074 |
| TRELLIS_FF | 2,305 | 3,222 |
| DP16KD | 12 | 12 |
| MULT18X18D | 8 | 0 |

The final limiting clk_sram path is the write FIFO's block RAM output, which
has no output register, straight into the bank's registered head:

    Info:   clk-to-q  4.26  4.26 Source u_sram.g_cl_fifo[0].u_fifo.mem.0.0.DOB16
    Info:    routing  1.32  5.59 Net u_sram.cl_wf_rdata[16] (64,46) -> (64,52)
    Info:      setup  0.00  5.59 Source u_sram.g_bank[0].u_bank.head[0]_TRELLIS_FF_Q_15.M

Seeds 2 and 3 were run once as side runs on the netlist of run 14 (nextpnr
alone, same options): clk_sram 180.96 and 181.62 MHz, clk_codec 187.97 and
180.86 MHz, and on both the limiting clk_sram path is again a FIFO block RAM
output into a bank head register. `make ooc-mem` runs seed 1 only.

The clk_codec critical path is the same kind of path, a staging memory read
into the wrapper's output register (4.26 ns and 1.10 ns of routing). A faster
clk_sram needs the DP16KD output register, which Yosys does not infer; it
was not tried. Runs 11 to 14 differ by a few percent with small changes of
the netlist, so the margin of run 14 over 175 MHz (2.3 %) is of the size of
that spread.

## Complete design, one side run

The complete design was synthesized (`make synth` into a side folder, the
crossing check passed with 920 crossing cells) and placed and routed once with
`flow/pnr.sh` on seed 1, two threads, on a tree that also held uncommitted
changes of the codec and receiver units. nextpnr took 1,088 s:

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| clk_sram | 131.01 | 97.26 (fail) |
| clk_codec | 93.61 | 85.81 (fail) |

Every other clock passed and no hold violation was reported. The limiting
clk_sram path is no longer in the memory logic. It is the route of `rst_sram`
from its synchronizer to the asynchronous reset of a bank B address pin
register at the bottom left of the die:

    Info:   clk-to-q  0.40  0.40 Source rst_sram_TRELLIS_FF_Q.Q
    Info:    routing  9.79 10.18 Net rst_sram (81,21) -> (0,83)
    Info:      setup  0.10 10.28 Source srb_addr[1]$tr_io$IOL.LSR

The report names only the worst path of each clock, so the memory paths
behind this one were not seen in context.

## Not done or not checked

Only seed 1 was run for each step, and run 12 missed the target by
0.02 MHz before runs 13 and 14 removed logic from its path. Seed 4 was not
run. The PHYs are not in the wrapper. The complete design was placed and
routed once, on seed 1 only, and misses clk_sram on the reset route above.
The clk_codec paths of `mem_panel_codec` (slice feeder, writers, decode
scheduler) are not in the wrapper and were not timed out of context. The
wrapper's port registers are placed freely, so the paths into and out of
`mem_sram` are shorter than they will be in the complete design.

The report step failed as it should on two bad inputs: the first attempt,
which gave the clocks in an LPF file, stopped in nextpnr with "IO 'status[9]'
is unconstrained in LPF" and failed on the exit code and the missing
frequency and path lines, and a scratch copy of the clock script with
clk_sram at 400 MHz failed with "clk_sram: 179.02 MHz misses 400.00 MHz".

## CRC event merge, release tree a3e137d

The fix below was a candidate change, not part of release 1.0. It was in
runs/candidate-mem-timing.patch (with the registered FIFO empty flags of
runs/pnr-fifo-empty.md), made with git diff against the release RTL, and the
repository's RTL was then still that of the release. Its RTL and bench changes were
committed unchanged at bcc8a1c, which removed the patch file; git show
bcc8a1c gives its text.

On the release tree `make ooc-mem` failed with clk_sram at 169.26 MHz
against 175 MHz. The worst path, 5.91 ns and nine logic levels, lay inside
`mem_pulse_merge` of the HUD fail events (`u_sram.u_hud_fail`). There `send`
was formed from the compares `gap == 0` and `owed != 0`, and it fed the
adder of `owed_next` and its saturation back into `owed` in the same clock:

    Info:   clk-to-q  0.40  0.40 Source u_sram.u_hud_fail.send_LUT4_D_Z_CCU2C_B1_CIN_TRELLIS_FF_Q.Q
    Info:      logic  0.18  3.04 Source u_sram.u_hud_fail.send_LUT4_Z.F
    Info:      logic  0.35  4.54 Source u_sram.u_hud_fail.send_LUT4_D_Z_CCU2C_B1$CCU2_COMB1.FCO
    Info:      setup  0.00  5.91 Source u_sram.u_hud_fail.send_LUT4_D_Z_CCU2C_B1_A1_LUT4_Z_D_TRELLIS_FF_Q.DI
    Info: 2.03 ns logic, 3.87 ns routing

Seeds 2 and 3 of the same netlist, run as side runs, missed on the same
logic (the HUD retry and the cluster retry merges, nine levels each).

The merge now keeps every path inside one wide LUT. The send is the AND of
two registers, `owed_any` (count nonzero) and `gap_done` (spacing over). The
inputs and the send are registered together as a two-bit step of the count
(+2, +1, 0 or -1), and the count and `owed_any` are formed from the count
and that step only. The count therefore takes a send one clock after it is
made, which the 16-clock spacing covers. An event that finds the merge idle
leaves three SRAM clocks later, two more than before. The behaviour is
otherwise unchanged: every event counted once, pulses at least 16 SRAM clocks
apart, saturation at 15 and owed events lost at `rst_sram`. The merge holds 13
register bits instead of 9. In the synthesized wrapper its longest path between
flip-flops is a LUT4, a PFUMX and an L6MUX21, against eight cells with a
carry chain before.

The same netlist was placed and routed by `make ooc-mem` (seed 1) and, as
side runs, by nextpnr with the same options and `--seed 2` and `--seed 3`.
The side runs of the release netlist used the same commands on a netlist
synthesized from the release RTL.

| Seed | clk_sram before (MHz) | clk_sram after (MHz) | clk_codec before (MHz) | clk_codec after (MHz) |
|---|---|---|---|---|
| 1 (`make ooc-mem`) | 169.26 (fail) | 176.12 | 180.86 | 175.93 |
| 2 (side run) | 168.04 (fail) | 170.62 (fail) | 180.34 | 186.43 |
| 3 (side run) | 167.06 (fail) | 182.65 | 186.22 | 188.54 |

| | Before | After |
|---|---|---|
| TRELLIS_FF | 3,706 | 3,730 |
| LUT4, PFUMX, L6MUX21 | 2,088, 165, 0 | 2,153, 192, 9 |
| CCU2C | 476 | 464 |
| DP16KD | 12 | 12 |

No merge path is the limiting path on any of the three seeds. On seeds 1 and
2 the limit is now the output stage of a write FIFO (`async_fifo`,
`OUTPUT_STAGE`), where `fetch` (`held < AHEAD` and `fptr != wptr_r`) feeds the
11-bit increment of `fptr` in one clock, 14 cells with the carry chain:

    Info:   clk-to-q  0.40  0.40 Source u_sram.g_hud_fifo[0].u_fifo.g_stage.fptr_TRELLIS_FF_Q_5.Q
    Info:      logic  0.18  3.95 Source u_sram.g_hud_fifo[0].u_fifo.g_stage.fetch_LUT4_Z.F
    Info:      logic  0.33  5.74 Source u_sram.g_hud_fifo[0].u_fifo.g_stage.fetch_CCU2C_A0_S1_CCU2C_S0$CCU2_COMB0.F
    Info:      setup  0.00  5.86 Source u_sram.g_hud_fifo[0].u_fifo.g_sync[10].u_w2r.q_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    Info: 1.84 ns logic, 4.02 ns routing

On seed 3 it is a write FIFO's block RAM output into the output stage
register, no logic (5.47 ns). Seed 2 therefore still misses 175 MHz by 2.5%,
on that FIFO path, which was not changed here. Seed 1 passes with 0.6%
margin, within the spread between seeds.

Commands:

    make BUILD=build ooc-mem
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 1 --seed 2 \
        --placer static --router router2 --pre-pack tests/cases/mem/mem_ooc_clocks.py \
        --json build/mem/ooc/mem.json --report <folder>/report.json -l <folder>/pnr.log -q
    python3 tb/mem/ooc_report.py <folder>/pnr.log <folder>/rc tests/cases/mem/mem_ooc_clocks.py

The unit bench checks the merge (Memory chapter, Verification). Not done:
seed 4 of the wrapper, and a fix of the FIFO output stage path of seed 2.
