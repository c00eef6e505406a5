# Four-state run after reset

`make xcheck` with Icarus Verilog 13.0 on the tree as it stood on the run date,
bridge_top #(.CI_RASTER(1)) with the ECP5 models of sim/ecp5. The RTL and the
models compile with `iverilog -g2005` without an error, so no construct had to
be reported. The compile prints only warnings that an `@*` block is sensitive to
a whole array (rtl/mem/mem_frame_store.v, lines 91 to 95). The run of 200 us
takes about 20 s.


## Run on the tree of d8e313c

`make xcheck` on the tree of d8e313c (the SPI arming synchronizer, the SRAM
pin reset copies and the decoder's 64-sample FIFO included) passed in 28 s:

```
checking from 4.540 us, 64 oscillator cycles after reset release
XCHECK PASS 14 outputs known from 64 cycles after reset release to 200 us
exit code 0
```

## Result

The check fails. The SRAM pins, fault_n, irq_n and spi_miso are known from
64 oscillator cycles after reset release to the end, but the three LVDS output
links carry unknown values from 19.394 us on, when the output PLLs have locked
and the output domains leave reset.

```
signal        events  unknown  last X/Z (us)
sra_addr           2        0  -1.000
sra_clk        51101        0  -1.000
cl_a_tx        43055    43049  200.000
cl_b_tx        43055    43049  200.000
hud_tx         38822    38816  200.000
spi_miso          16        0  -1.000
XCHECK FAIL 124914 unknown values
```

The trace of the first unknown value shows the cause.

```
cluster ovl de 0 hs 0 vs 0 data xxxxxxxxxxxx, vid de 0 hs 0 vs 0 data 000000000000
hud ovl de 0 hs 0 vs 0 data xxxxxx, vid de 0 hs 0 vs 0 data 000000
```

The output panels send black video with known timing into the telltale unit,
and its ovl_data comes back unknown while ovl_de, ovl_hs and ovl_vs are known.
In rtl/ctrl/telltale_compositor.v the blend forms (colour - video) x alpha for
every pixel, and the colour comes from the palette array, which has not been
written before the first slot write. In four-state arithmetic an unknown colour
times an alpha of zero is unknown, so the pixel is unknown although no icon
covers it. On the device the product is zero and the pixel is the video, so
this is a simulation finding, but the sign-off rule asks for known outputs.
Passing the video through when alpha is zero, or clearing the palette at reset,
would remove it. Both are changes to the control unit's RTL.

## Runs

| Run | Change | Unknown values | Result |
|---|---|---|---|
| make xcheck | none | 124,914, all on the three LVDS links | fail |
| scratch copy, build/release/scratch/xforce | cl_ovl_data and hud_ovl_data forced to zero | 0 | pass |
| scratch copy, build/release/scratch/xbad | sra_ce_n forced to X for 1 ns at 8 us, 40 us run | 1 on sra_ce_n, plus the LVDS values | fail |

The forced run shows that the overlay data is the only source of unknown values
on these pins in this run, and the planted X shows that the check catches a
single short unknown value on a pin that is otherwise clean.

## Not checked

The receivers never align on the idle data lanes, so the run covers reset, PLL
start-up, the output rasters in hold with black video, idle SRAM controllers
and one SPI read. Outputs with live video, SRAM traffic and telltales shown
were not checked in four-state simulation.
