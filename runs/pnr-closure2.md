# Timing closure of the complete design, second round

Place and route of the complete design at full size with nextpnr-ecp5
0.11.1, the static placer and router2, one thread per seed, by
`flow/pnr.sh` (the recipe of `make pnr` and `make pnr-seeds`). Each tree was
synthesized with `make synth` in a snapshot of its own under
`build/flow-snap*/`. The starting point is the four-seed run of
runs/pnr-closure.md (tree of b93d950): clk_codec 72.76 to 78.93 MHz against
93.61 and clk_sram 61.26 to 67.15 MHz against 131.01.

## Placer and router settings

Two settings were tried first on the netlist of b93d950, seed 2, because 75
to 80% of every worst path was routing:

| Run | clk_codec (MHz) | clk_sram (MHz) | Note |
|---|---|---|---|
| static placer, router2 (runs/pnr-closure.md) | 78.93 | 61.32 | |
| HeAP placer, router2 | 81.35 | 56.55 | worst codec path the encoder loop, 12.29 ns, 8.72 ns of it routing |
| static placer, router2, `--tmg-ripup` | 74.77 (placement estimate) | 65.14 (placement estimate) | router stopped after 335 iterations with about 4,300 failing arcs left, about 35 minutes |

Neither helped, so the flow keeps its settings and the work went into the
RTL.

## Causes and fixes

The memory unit was rebuilt around register-to-register crossings
(runs/ooc-mem.md): the take between a bank and a frame store became a request
and answer with registers at both ends, the bank works from registered FIFO
heads, and the frame store classifies over several clocks. The slice encoder
and decoder had every port registered and their non-loop paths pipelined
(runs/ooc-codec-closure.md). With those two changes and an intermediate
receiver (snapshot 1) the codec met on one seed, and the SRAM clock was
limited by reset nets:

    Info:   clk-to-q  0.40  0.40 Source rst_sram_a_TRELLIS_FF_Q.Q
    Info:    routing  7.93  8.32 Net rst_sram_a (77,8) -> (0,89)
    Info:      setup  0.10  8.42 Source srb_addr[11]$tr_io$IOL.LSR

Yosys had merged the two per-bank pin synchronizers, which had the same
input, into one register, so bank B's pins were reset from the top of the
die. `reset_copy` builds a synchronizer from FD1S3BX primitives, which
`opt_merge` does not merge, and each bank's pins and each encoder and decoder
now take their own copy. On seed 2 the worst codec path had been the same
kind of net, `rst_codec` routed 5.62 ns across the die into a slice's reset
logic. The read data from the SRAM pins got a fabric register before the
read CRC (the route from the die edge had limited seed 2 to 128.85 MHz).

Snapshot 2 then met every clock on seeds 3 and 4. Seed 1 missed clk_sram on
the route of bank A's staging address to a HUD staging memory at the other
side of the die (7.31 ns), and seed 2 missed clk_rx_cl on the distance
compare of the receiver's link B pick, which the training change had added.
The staging write now passes one register (snapshot 3). On the seeds that
met, the worst codec path was the line store's block RAM output straight
into a slice's pixel FIFO:

    Info:   clk-to-q  4.26  4.26 Source u_ls_cl.codec_mem.0.8.DOB3
    Info:    routing  5.81 10.07 Net cl_cs_rd_data[35] (42,22) -> (77,35)
    Info:      setup  0.00 10.37 Source u_codec.u_cl_codec.g_slice[2].pixels[5]_TRELLIS_FF_Q_10.DI

so the feeder now registers the beat once before the FIFOs (38efd87).

## Runs

| Tree | Seed | clk_codec | clk_sram | clk_rx_cl | clk_rx_hud | Result | nextpnr (s) |
|---|---|---|---|---|---|---|---|
| snapshot 1 (memory and codec pipelines, first pin resets) | 1 | 95.27 | 118.71 | 46.40 | 49.00 | fail | 1,095 |
| snapshot 1 | 2 | 92.43 | 128.85 | 46.01 | 52.58 | fail | 1,103 |
| snapshot 2 (1e8c6c9) | 1 | 99.33 | 126.52 | 50.35 | 48.70 | fail | 1,071 |
| snapshot 2 (1e8c6c9) | 2 | 109.52 | 146.03 | 45.31 | 50.60 | fail | 1,148 |
| snapshot 2 (1e8c6c9) | 3 | 96.43 | 151.24 | 49.77 | 50.61 | pass | 1,090 |
| snapshot 2 (1e8c6c9) | 4 | 101.12 | 144.45 | 49.05 | 49.46 | pass | 1,257 |
| snapshot 3 (213946c) | 1 | 104.07 | 146.65 | 49.48 | 47.84 | pass | 951 |
| snapshot 3 (213946c) | 2 | 105.85 | 139.49 | 50.20 | 49.88 | pass | 1,022 |
| snapshot 3 (213946c) | 3 | 95.78 | 151.95 | 46.92 | 46.86 | pass | 978 |
| snapshot 3 (213946c) | 4 | 85.96 | 134.05 | 48.98 | 51.26 | fail | 940 |
| final (06cf8c3) | 1 | 87.45 | 146.05 | 60.47 | 66.37 | fail | 998 |
| final (06cf8c3) | 2 | 99.01 | 140.33 | 63.18 | 72.76 | pass | 863 |
| final (06cf8c3) | 3 | 115.25 | 142.41 | 67.73 | 62.08 | pass | 966 |
| final (06cf8c3) | 4 | 106.02 | 143.06 | 66.57 | 66.67 | pass | 989 |

Figures in MHz against 93.61 (codec), 131.01 (SRAM), 46.80 (cluster
receiver) and 42.00 (HUD receiver). The output clocks, the control clock and
the receivers' feedback clocks passed in every run, no hold violation was
reported, and the crossing check passed with routed delays (920 crossing
cells). Snapshot 1 was a copy of the working tree with the receiver's
training change in progress, so it is not reproducible from a commit.

The final tree adds the feeder register and the receiver's pipelined pick
(06cf8c3). Three of its four seeds meet every clock. Seed 1 missed clk_codec
on a placement detour of one decoder read address, which ran to the other
side of the die and back:

    Info:    routing  3.54  6.18 Net u_codec.u_cl_codec.g_decode[0].read_addr_CCU2C_S1_A0_LUT4_Z_D[1] (23,45) -> (89,45)
    Info:    routing  3.26  9.62 Net u_codec.u_cl_codec.g_decode[0].read_addr_CCU2C_S1_A0[3] (89,45) -> (26,45)

Seed 2 became the committed seed after this run (ca80ca1), so the release
rule, the committed seed and at least one of the other three, is met on the
tree of 06cf8c3 with seeds 2, 3 and 4. With seed 1 committed the rule was met
on the tree of 213946c (seeds 1, 2 and 3). The least margin on seed 2 is on
clk_out_hud (44.21 MHz against 42.00) and clk_codec, where the worst path is
`rst_codec` to the clock enables of a slice's pixel FIFO (10.10 ns of
10.68). On seed 4 the worst clk_sram path is the bank A pin reset copy to
an address pin (6.99 ns of 7.63). The other clocks of the final runs:
clk_out_cl 58.79 to 63.87 MHz, clk_out_hud 44.21 to 68.33 MHz, osc_25m 47.67
to 52.81 MHz.

Utilization of the final tree (seed 2): 64,331 TRELLIS_COMB (76%), 30,271
TRELLIS_FF, 135 DP16KD, 10 MULT18X18D.

Utilization of snapshot 2 (seed 3): 65,358 TRELLIS_COMB (78%), 30,211
TRELLIS_FF, 135 DP16KD, 10 MULT18X18D, 4 EHXPLLL, 4 CLKDIVF, 4 ECLKSYNCB, 8
DCCA, 118 TRELLIS_IO. The codec change added about 10,000 LUTs against the
tree of b93d950 (54,884). The run time of one seed grew from 10 to 12 minutes
to 16 to 21 minutes.

Pictures: `pnr-closure2-snap2-seed3.png`, `pnr-closure2-snap3-seed1.png`,
`pnr-closure2-final-seed1.png` to `pnr-closure2-final-seed4.png`.

## Not done or not checked

The four-seed run was made by `flow/pnr.sh` on each seed by hand, four at a
time, not by `make pnr-seeds`, which runs three at a time; the recipe is the
same. nextpnr reports only the worst path of each clock, so the margins of
the other paths are not known. On the committed seed the margin is 5.8% on
clk_codec and 5.3% on clk_out_hud. No floorplan was used.
