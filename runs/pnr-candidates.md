# Both candidate changes together, four seeds

Both candidate patches (runs/candidate-mem-timing.patch and
runs/candidate-codec-timing.patch) were applied with `git apply` to a clone
of 210e93f, whose RTL is that of the release tree a3e137d. Neither patch was
then applied to the repository. Their RTL and bench changes were committed
unchanged at bcc8a1c, which removed the two patch files; git show bcc8a1c
gives their text. In that clone `make -j2 unit-codec unit-mem tb` passed (unit-codec 12,545, 8,795 and 4,723 checks at widths 32, 480 and 640,
latency 54, no pixel late; unit-mem with codec core 35 and 40, frame store
24, SRAM model 16 and FIFO 4 passed and 51 SRAM pins in I/O logic; CI
scenarios 7 of 7), and `make synth` followed by `make pnr-seeds` placed and
routed four seeds side by side, 1,530 to 1,640 s each.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|---|---|
| clk_codec | 93.61 | 109.05 | 90.24 (fail) | 104.10 | 108.70 | 114.60 / 111.14 / 90.56 / 104.58 |
| clk_sram | 131.01 | 149.52 | 156.30 | 137.89 | 147.25 | 146.16 / 137.06 / 147.58 / 143.16 |
| clk_out_cl | 46.80 | 64.61 | 66.14 | 61.48 | 64.19 | 64.17 / 62.09 / 64.80 / 63.57 |
| clk_out_hud | 42.00 | 63.58 | 62.70 | 63.41 | 64.93 | 66.18 / 63.03 / 61.47 / 65.86 |
| clk_rx_cl | 46.80 | 61.25 | 65.46 | 60.64 | 59.74 | 66.56 / 60.33 / 61.29 / 59.72 |
| clk_rx_hud | 42.00 | 63.67 | 64.35 | 64.62 | 62.06 | 63.89 / 73.34 / 61.83 / 60.40 |
| osc_25m | 25.00 | 51.98 | 48.27 | 52.91 | 55.37 | 55.14 / 47.26 / 45.62 / 50.29 |

No seed reports a hold violation, the crossing check passes on all four, and
every bitstream passes the multi-boot pack check. pnr-seeds passes with
seeds 1, 3 and 4. Seed 1 uses 71,243 TRELLIS_COMB (85%) and 32,011
TRELLIS_FF.

Seed 3, which missed clk_codec in the release, now meets it. Seed 2, which
met it in the release, now misses it by 3.6% on a path from the local reset
copy of the HUD slice 0 encoder, routed across the die into the idle logic of
the slice 1 encoder and the feeder's line decision, with 9.97 ns of routing
on an 11.08 ns path:

```
Info:   clk-to-q  0.40  0.40 Source u_codec.u_hud_codec.g_slice[0].u_enc_rst.g_stage[0].u_ff.Q
Info:    routing  6.22  6.62 Net u_ls_hud.rx_reset_codec_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q[3] (85,45) -> (52,38)
Info:      logic  0.18  6.80 Source u_codec.u_hud_codec.g_slice[1].u_enc.active_LUT4_A_D_LUT4_Z.F
Info:      logic  0.18  7.83 Source u_codec.u_hud_codec.g_slice[1].u_enc.active_LUT4_A.F
Info:      logic  0.18  9.35 Source u_codec.u_hud_codec.feed_line_TRELLIS_FF_Q_DI_LUT4_D.F
Info:      setup  0.00 11.08 Source u_codec.u_hud_codec.g_slice[0].u_enc.out_full_LUT4_B_D_TRELLIS_FF_Q_DI_LUT4_Z_1_D_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.CE
Info: 1.12 ns logic, 9.97 ns routing
```

The feeder starts a line only when every encoder is idle (`&enc_idle` in
mem_panel_codec), and an encoder's idle output is `!active && !rst`, so each
slice's reset copy reached the feeder in one clock. Placement picture of seed
2, drawn by scripts/placement_png.py: pnr-candidates-seed2.png.

## Registered idle flags

The feeder now takes the encoders' idle outputs through a register of its
own (`slices_idle`), so a line starts one codec clock after the last encoder
has become idle. The change is part of runs/candidate-mem-timing.patch,
whose Memory chapter text gives the rule. With both patches applied as
before, `make -j2 unit-mem tb` passed (120 passed, CI scenarios 7 of 7), and
a new synthesis and `make pnr-seeds` met every clock and hold on all four
seeds, 1,445 to 1,648 s each, with the crossing and pack checks passing:

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_codec | 93.61 | 103.24 | 102.75 | 108.05 | 104.64 |
| clk_sram | 131.01 | 139.02 | 139.14 | 146.71 | 149.34 |
| clk_out_cl | 46.80 | 66.42 | 68.70 | 63.02 | 62.52 |
| clk_out_hud | 42.00 | 61.04 | 60.10 | 59.98 | 62.66 |
| clk_rx_cl | 46.80 | 63.98 | 53.82 | 61.17 | 62.81 |
| clk_rx_hud | 42.00 | 67.77 | 61.90 | 71.04 | 66.56 |
| osc_25m | 25.00 | 51.04 | 51.75 | 52.70 | 49.64 |

The clk_codec limit of every seed is now inside a decoder, from its bit-sum
or pointer register to the registered `waiting` flag of the ring load, 9.26
to 9.73 ns with 6.6 to 7.3 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_codec.u_cl_codec.g_decode[0].u_dec.n_sum_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.73 Source u_codec.u_cl_codec.g_decode[0].u_dec.waiting_TRELLIS_FF_Q.DI
Info: 2.45 ns logic, 7.28 ns routing
```

Seed 1 uses 71,245 TRELLIS_COMB (85%). clk_codec keeps 9.8 to 15.4% margin
and clk_sram 6.1 to 14.0%, less than the release's seed 1 (22.4% and 11.6%).
Placement picture of seed 2: pnr-candidates-idle-seed2.png.

Not run on the combined candidates: the scenario list beyond CI, the
full-raster and full-rate runs, the netlist runs, coverage and the
four-state run.
