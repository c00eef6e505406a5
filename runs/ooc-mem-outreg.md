# Block RAM output register of the SRAM write FIFOs

`make ooc-mem` now synthesizes the SRAM side wrapper once and places and
routes it on seeds 1 to 4 side by side, one nextpnr thread each, with the
options of the earlier runs (Out-of-context timing of the SRAM side). Every seed is reported. The
target passes when seed 1, the committed seed, and at least one other seed
meet both clocks (clk_sram 175 MHz, clk_codec 125 MHz).

## Cause

On the tree of bcc8a1c the four seeds gave clk_sram 176.12, 170.62, 182.65
and 175.99 MHz. Every limiting clk_sram path lies in the output stage of a
write FIFO (`async_fifo` with `OUTPUT_STAGE`). Seeds 1 and 2 end on the fetch
pointer, where the fetch decision (`held < AHEAD` and `fptr != wptr_r`) feeds
the 11-bit increment of `fptr` in the same clock, 15 and 14 cells with the
carry chain (seed 2):

    Info:   clk-to-q  0.40  0.40 Source u_sram.g_hud_fifo[0].u_fifo.g_stage.fptr_TRELLIS_FF_Q_5.Q
    Info:      setup  0.00  5.86 Source u_sram.g_hud_fifo[0].u_fifo.g_sync[10].u_w2r.q_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    Info: 1.84 ns logic, 4.02 ns routing

Seeds 3 and 4 end at the fabric register behind the RAM. Yosys maps the
array to a DP16KD without its output register, so the path is the RAM's
4.26 ns clock to output and one route:

    Info:   clk-to-q  4.26  4.26 Source u_sram.g_cl_fifo[2].u_fifo.mem.0.0.DOB13
    Info:    routing  1.42  5.68 Net u_sram.g_cl_fifo[2].u_fifo.g_stage.ram_word[13] (73,46) -> (69,47)
    Info:      setup  0.00  5.68 Source u_sram.g_cl_fifo[2].u_fifo.g_stage.ram_q_TRELLIS_FF_Q_9.M

The second kind of path leaves at most 1.45 ns for the route at 175 MHz, so
no placement gives it a useful margin.

## Fix

The memory rules of Yosys for the DP16KD (`brams_16kd.txt`) offer no output
register, and no later pass moves a fabric register into the block, so no
coding of the array gets `REGMODE OUTREG`. In synthesis (`SYNTHESIS`
defined) the output stage of a FIFO of 512 or 1024 words now instantiates the
DP16KD itself, in its 1024 x 18 mode with `REGMODE_B` set to `OUTREG`.
Port A writes at the write pointer in the write clock and port B reads at the
fetch pointer in the read clock. Both clock enables and the output enable are
tied high, and the output register has no reset, as the fabric register had.
The output register takes the place of the fabric register `ram_q`, so the
word reaches the skid buffer and the head register in the same clock as
before. In simulation, and for other depths, the array and its two read
registers are kept, because the Yosys library has only a blackbox for the
DP16KD. The six write FIFOs of `mem_sram` use the new branch. The telltale
icon FIFO and every FIFO without the stage elaborate as before.

The fetch pointer is now loaded from a second register `fptr_plus`, which
holds the next value, and both are enabled by the fetch. The increment is
formed from `fptr_plus` alone, so the fetch reaches only clock enables.

The FIFO is cycle-exact at its ports. The fetch pointer takes the same values
in the same clocks, and the output register holds the word one clock after
the RAM read, as the fabric register did. `rdata`, `rempty`, `rlevel` and the
write side are unchanged, so no user of the FIFO sees a change.

| Item | bcc8a1c | Now |
|---|---|---|
| register behind the RAM | fabric (`ram_q`, 17 flip-flops) | DP16KD output register |
| fetch pointer update | `fptr + fetch` (carry chain after the fetch) | `fptr_plus` enabled by the fetch |
| words from a fetch to the head register | 3 clocks | 3 clocks |
| wrapper TRELLIS_FF | 3,730 | 3,694 |
| wrapper LUT4, PFUMX, L6MUX21 | 2,153, 192, 9 | 2,227, 234, 27 |
| wrapper CCU2C, DP16KD, TRELLIS_DPR16X4 | 464, 12, 30 | 464, 12, 30 |

One write FIFO synthesized alone has 159 flip-flops and 105 LUT4 against 165
and 113 before. The larger LUT count of the wrapper comes from the mapping
of the flattened netlist around it, not from the FIFO.

## Out-of-context timing

The right columns are `make ooc-mem` on bcc8a1c with the final FIFO and
target. The left columns were made on bcc8a1c with the same synthesis and
nextpnr commands, run by hand.

| Seed | clk_sram before (MHz) | clk_sram after (MHz) | clk_codec before (MHz) | clk_codec after (MHz) | clk_sram path after |
|---|---|---|---|---|---|
| 1 | 176.12 | 189.11 | 175.93 | 183.52 | bank 0 logic into its `cl_fetch_bad` enables, 5 cells |
| 2 | 170.62 (fail) | 202.96 | 186.43 | 188.82 | bank 1 logic into its `pick` register, 5 cells |
| 3 | 182.65 | 186.92 | 188.54 | 174.83 | bank 1 logic into its `cl_fetch_bad` enables, 5 cells |
| 4 | 175.99 | 187.90 | 153.61 | 186.71 | bank 1 logic into its `cl_fetch_bad` enables, 5 cells |
| seeds that meet both clocks | 3 of 4 | 4 of 4 | | | |

    seed 3
    clock      target MHz achieved MHz levels  critical path
    clk_sram       175.00       186.92      5  5.35 ns u_sram.g_bank[1].u_bank.cl_fetch_bad_..._TRELLIS_FF_Q_1.Q -> u_sram.g_bank[1].u_bank.cl_fetch_bad_..._TRELLIS_FF_Q.CE
    clk_codec      125.00       174.83      0  5.72 ns u_sram.g_cl_stage[1].u_ram.mem.0.0.DOB4 -> cl_stage_rdata_TRELLIS_FF_Q_20.M
    ooc-mem: 4 of 4 seeds meet every clock (seeds: 1 2 3 4)
    ooc-mem: PASS

No clk_sram path starts at a write FIFO RAM on any seed, and none lies in the
output stage. The least margin is seed 3 at 6.8% (186.92 MHz), on bank logic
that this change does not touch. The clk_codec limit is a staging memory read
into the wrapper's output register (4.26 ns clock to output), as in the
earlier runs. Nextpnr took 47 to 56 s per seed, and the whole target 72 to
99 s.

An earlier version of the change, which differed only in two comments and in
leaving the unused port A outputs of the DP16KD open, gave clk_sram 193.27,
190.15, 190.91 and 183.89 MHz (clk_codec 183.55, 188.22, 179.44 and 183.89
MHz). The logic is the same, but the mapping differed with the source lines
(2,244 LUT4, 243 PFUMX and 38 L6MUX21), so the difference of up to 6.6% on
one seed is the spread of synthesis and placement, not a change of logic. Its worst clk_sram path was seed 4, from the
cluster store's `latch_valid` into a bank's `cl_fetch_bad` enable, and seed 2
ended on the new fetch enable (synchronized write pointer to `fptr_plus`, 5
cells, 5.26 ns).

The target failed as it should with a tightened limit, a scratch clock script
with clk_sram at 192 MHz, on the earlier version. Only seed 1 met it:

    ooc-mem: 1 of 4 seeds meet every clock (seeds: 1)
    ooc-mem: FAIL, seed 1 and at least one other seed must meet every clock

At 190.5 MHz with seed 4 named as the committed seed, seeds 1 and 3 met it
and the target failed because seed 4 did not:

    ooc-mem: 2 of 4 seeds meet every clock (seeds: 1 3)
    ooc-mem: FAIL, seed 4 and at least one other seed must meet every clock

## Complete design

The complete design was synthesized once from bcc8a1c with the earlier
version of the change (`make synth`) and placed and routed with
`flow/pnr.sh` on seeds 1 and 2, once with two nextpnr threads and once with
one thread as in `make pnr-seeds`. The one-thread and two-thread runs gave
the same figures. Both seeds meet every clock and hold, the crossing check
of the routed design passes and ecppack writes the bitstream, so the
`OUTREG` setting is accepted by the whole flow. Nextpnr took 1,517 and
1,764 s with one thread.

| Clock | Constraint (MHz) | bcc8a1c seed 1 | Seed 1 | bcc8a1c seed 2 | Seed 2 |
|---|---|---|---|---|---|
| clk_sram | 131.01 | 139.02 | 155.52 | 139.14 | 132.15 |
| clk_codec | 93.61 | 103.24 | 108.48 | 102.75 | 102.27 |

On seed 1 clk_sram now keeps 18.7%, and its worst path is bank logic into a
`cl_fetch_bad` enable (1.29 ns logic, 5.14 ns routing). On seed 2 it keeps
only 0.9%. That path is not in the output stage but in the conversion of a
write FIFO's synchronized Gray pointer to binary (`wptr_r`), the path that
limited seed 1 of bcc8a1c, with 5.37 ns of routing:

    Info:   clk-to-q  0.40  0.40 Source u_codec.u_sram.g_cl_fifo[0].u_fifo.g_sync[9].u_w2r.chain_TRELLIS_FF_DI.Q
    Info:      setup  0.00  7.57 Source u_codec.u_sram.g_cl_fifo[0].u_fifo.g_sync[10].u_w2r.q_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    Info: 2.19 ns logic, 5.37 ns routing

The change therefore does not by itself widen the device margin of clk_sram
on every seed. The conversion could be moved one clock later, which would
delay the empty flag and level by one more clock and was not done here.

## Tests

| Check | Result |
|---|---|
| `tb/mem/tb_async_fifo.v` on the RTL (array branch) | 4 passed, 0 failed, 2,560,773 checks |
| the same bench with `SYNTHESIS` defined and a scratch DP16KD model, so the 1024-word FIFO runs the DP16KD instance | 4 passed, 0 failed, the same 2,560,773 checks and the same word, burst and reset counts |
| a copy of the bench with only the 1024-word FIFO, run in Verilator on a netlist of `async_fifo` synthesized as for the netlist simulation (`-nowidelut -nobram -nodsp`), with the scratch model and the Yosys cell library | 1 passed, 0 failed, 342,723 checks |
| `make unit-mem` | 120 passed, 0 failed |
| `make unit-common` (a FIFO without the stage) | 8 passed, 0 failed |
| `make lint` | pass |
| `make synth` and its crossing check, earlier version | pass, 930 crossing cells, the six write FIFO RAMs classed as `async_fifo memory` |

The netlist check failed as it should twice. With the Yosys cell library
alone, whose DP16KD is a blackbox, 65,741 of 65,751 words were wrong, and with
a copy of the scratch model that ignores `REGMODE_B`, so the word arrives one
clock early, every word was wrong.

The scratch model of the DP16KD covers only the 18-bit ports, a write-only
port A, a read-only port B and the `NOREG` and `OUTREG` modes of port B. Its
output register holds the word one clock after the RAM read. The model is not
part of the repository. `make lint` also passes with it placed in `sim/ecp5/`,
because the unused port A outputs of the instance are tied to a wire.

Commands:

    make BUILD=<folder> ooc-mem
    make BUILD=<folder> MEM_OOC_CLOCKS=<scratch clock script> ooc-mem
    make BUILD=<folder> MEM_OOC_SEED=4 MEM_OOC_CLOCKS=<scratch clock script> ooc-mem
    iverilog -g2012 -Wall -DSYNTHESIS -o <folder>/tb_fifo tb/mem/tb_async_fifo.v rtl/common/async_fifo.v \
        rtl/common/sync_bit.v <scratch DP16KD model>
    vvp -n <folder>/tb_fifo
    yosys -p "read_verilog rtl/common/async_fifo.v rtl/common/sync_bit.v; \
        chparam -set WIDTH 17 -set DEPTH_LOG2 10 -set OUTPUT_STAGE 1 async_fifo; hierarchy -top async_fifo; \
        synth_ecp5 -top async_fifo -nowidelut -nobram -nodsp; setundef -zero -params; \
        rename async_fifo async_fifo_netlist; write_verilog -noattr <folder>/fifo_netlist.v"
    verilator --binary --timing -Wno-fatal -Wno-MODDUP -Wno-lint -Wno-style +define+NO_INCLUDES \
        +incdir+$(yosys-config --datdir)/ecp5 --top-module tb_fifo_netlist <scratch bench> \
        <scratch DP16KD model> <folder>/fifo_netlist.v $(yosys-config --datdir)/ecp5/cells_sim.v

## Not done or not checked

The netlist simulation of the complete design (`make netlist-sim`) was not
run. Its synthesis keeps block RAMs in fabric with `-nobram`, but an
instantiated DP16KD stays, and the only DP16KD in the Yosys library is a
blackbox. A Verilator test with that library alone read zeros from a DP16KD.
The netlist simulation therefore needs a DP16KD model in `sim/ecp5/` (a
model listed before the Yosys library was the one used in the same test) or a
synthesis of the write FIFOs without the instance, and without either it is
expected to fail on the write FIFO data. The complete design was placed and
routed on seeds 1 and 2 only, from a synthesis of the earlier version, and
seeds 3 and 4 of `make pnr-seeds` were not run.
The DP16KD output register was checked only against the scratch model, not
on hardware or against a vendor simulation model. The paths into and out of
`mem_sram` remain shorter out of context than on the device.
