# Both candidate changes together, four seeds

Both candidate patches (runs/candidate-mem-timing.patch and
runs/candidate-codec-timing.patch) were applied with `git apply` to a clone
of 210e93f, whose RTL is that of the release tree a3e137d. Neither patch is
applied to the repository. In that clone `make -j2 unit-codec unit-mem tb`
passed (unit-codec 12,545, 8,795 and 4,723 checks at widths 32, 480 and 640,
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
mem_panel_codec), and an encoder's idle output depends on its reset, so each
slice's reset copy reaches the feeder in one clock. A registered idle flag
was not tried. Placement picture of seed 2, drawn by
scripts/placement_png.py: pnr-candidates-seed2.png.

Not run on the combined candidate: the scenario list beyond CI, the
full-raster and full-rate runs, the netlist runs, coverage and the
four-state run.
