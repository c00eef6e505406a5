# Limp-home frame on full rasters

full_raster_limp runs both panels at full size (cluster 1920 x 720 on the
2080 x 750 raster, HUD 1280 x 480 on 1400 x 500) with drifting link clocks.
Each panel has a valid limp-home frame from power-up and no input, so it must
show that frame bit-exact with two telltales drawn over it. The input of both
panels starts at 20 ms, which leaves the limp-home frame on the first two
output frames at least, and the panels go live after five good frames. The
link clocks then stop for 2 ms in input frame 9 (cluster at line 300, HUD at
line 200), and the output must hold the last good frame, never the limp-home
frame. The run ends at 13.2 cluster frame periods (220 ms), the end of
full_raster_clock moved by the 20 ms of limp-home display. It needs at least
two limp-home, two live and one hold frame on each panel.

## Preload in place of the load

A load over SPI at 4 MHz takes 2.78 s (cluster) and 1.23 s (HUD) of simulated
time at full size, which the full-raster testbench cannot afford. The scenario
command `limp_preload panel index [picture=n] [fault=index]` therefore stands
in for the load. Before the simulation starts it writes every word of the
stream of the limp-home test picture into the SRAM models at its address
(even words to bank A, odd words to bank B, from limp_word_address). When the
power-up control reset ends it sets the load's end state in the limp-home
loader, valid and index of the panel (cl_valid and cl_index or hud_valid and
hud_index in dut.u_supervisor.u_limp). The status record and the store
prediction take the same state at that instant, as a committed load gives
them. The RTL is unchanged. tb_top.sv writes the two registers with a
non-blocking assignment on the rising edge of a per-panel preset input and
probes the four registers back (limp_state), so the testbench checks 1 us
later that the loader holds the value written. A preload that is set after
the panel's first output boundary, or never, fails the run. Every log names
the preload:

```
  cl loader valid, index 0 at 3.1 us
  hud loader valid, index 1 at 3.1 us
  limp-home preload of line 7: cl index 0, picture 1648, 2176 words written into the SRAM models at time zero, loader valid and index 0 set at 2.1 us, not loaded over SPI
```

The SPI load path itself (LH_COMMAND, the stream, LH_CRC, the commit) is
covered by the limp-home scenarios on the CI raster only.

## Check on the CI raster

limp_preload_ci is the same sequence on the CI raster (release list
`tb-full`): cluster index 0 and HUD index 1 preloaded, input at 900 us and
1100 us, clock stops in input frames 14 and 10, 36 cluster periods.

| Scenario | Raster | Result |
|---|---|---|
| limp_preload_ci | CI | pass, 4.5 ms in 209 s |
| limp_preload_ci with `fault=index` on the HUD | CI | fail, as expected, 10 errors |
| preload only, no input, 6 periods | wide (full-width lines) | pass, 5.8 ms in 172 s, 4 cluster and 2 HUD limp-home frames |
| limp_ci (load over SPI, after the stream set-up was shared with the preload) | CI | pass |
| tb_selftest | | 19 passed |

```
limp_preload_ci  cl modes PPPPPPPPPPPHHHHLLLLLLHHHHHHHHHHHHH
limp_preload_ci  cl pictures by output frame: limp-home 0 from 0 (11) input from 11 (23)
limp_preload_ci  hud pictures by output frame: limp-home 0 from 0 (9) input from 9 (15)
limp_preload_ci  hud modes PPPPPPPPPHHHHLLLHHHHHHHH
```

The wide raster (CI_RASTER = 2) has the full-size line budget (241 words of
a cluster slice line, 321 of a HUD one) on 32-line buffers, so its run shows
full-width limp-home lines bit-exact in a few minutes. A first run of 4
periods failed on its own length, with one HUD frame where two were
required.

With `fault=index` the loader is given the other index than the one written,
so the HUD shows the other buffer, whose random SRAM contents fail every line
CRC:

```
error: hud output frame 1 at 264.3 us matches no expected picture (live -1, candidates limp-home picture 0); closest limp-home picture 0: 32 lines differ
error: hud: limp seen 0 times, at least 3 needed
FAIL limp_preload_ci_bad: 10 errors
```

## Full raster

The full-raster testbench (`build/.../tb/full/tb_bridge`) builds with the
preload, and full_raster_limp was started and stopped after a few minutes.
Both loader states were set and read back at 3.1 us, and the run reached
16.5 ms of 220 ms in 521 s with no error. The first output frame is checked at
about 33 ms, so no frame of the full-size limp-home picture was compared.
full_raster_clock (200 ms) took 2.8 hours, and the full run is left to the
release run (`tb-full-raster`). TB_FULL_RASTER now has four scenarios on three jobs, so
full_raster_limp starts when the first of the others ends and the target takes
about three hours longer.

## Result on the release tree

full_raster_limp passed on a clean clone of 6a62f66, run alone: 220 ms
simulated in 15,026 s, on each panel 3 limp-home, 3 live and 5 hold output
frames checked, 7 commits as predicted (runs/release-1.1-6a62f66.md, Full
raster).

## Not done

The SRAM models are preloaded and the loader's end state is set; the
full-size load over SPI is not simulated by any scenario (make limp-bench
covers it in the control and memory units).
