# Smoke scenario on the synthesized netlist

`make netlist-sim` with Yosys 0.69 and Verilator 5.046. The netlist was made,
but the Verilator build of the testbench around it did not finish in the
time given to the run, so the smoke scenario was not run on the netlist. The check counts as
failed.

## Synthesis

The first synthesis with `synth_ecp5 -nowidelut -nobram -nodsp` still placed
18 DP16KD, for which the Yosys installation has only a blackbox. They are the
codec line memories marked `(* ram_style = "block" *)` (rtl/codec/dec_slice.v,
`line_words` and `above_ram`, and rtl/codec/enc_slice.v, `above_ram`).
tb/release/netlist.tcl now clears that attribute before synthesis, and the
second run left no DP16KD. The first run also stopped at the rename of the top
module, because the Tcl interpreter took `rename` as its own command, which
`yosys rename` fixed.

| Run | DP16KD | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 | CCU2C | Time |
|---|---|---|---|---|---|---|
| -nobram -nodsp | 18 | 112,105 | 24,367 | 23,450 | 6,377 | 9.6 min, stopped at rename |
| ram_style cleared | 0 | 111,998 | 24,174 | 23,642 | 6,395 | 12.5 min |

These are the cells of a netlist made for simulation, with every memory in LUT
RAM and at the CI rasters, and not resource figures of the design. Synthesis
warns about drivers that conflict with constant drivers on a register made
for the variable `s` of rtl/mem/mem_frame_store.v, which was not looked into
further.

## Verilator build

| Attempt | Error | Fix |
|---|---|---|
| 1 | `Can't find definition of 'cl_dl_valid' in dotted variable/method: 'dut.cl_dl_valid'` | the testbench had gained a dl_valid probe, which the netlist does not keep, so the wrapper ties cl_dl_valid and hud_dl_valid low |
| 2 | `Unsupported: tristate in top-level IO: 'T'`, 32 times, one per SRAM data pin | the TRELLIS_IO model of the Yosys library compares T with Z, so tb/release/netlist_io.v, a pad model without that comparison, is read ahead of the library |
| 3 | none, but elaboration of the 167,000-cell netlist had not ended after 5 minutes | stopped to free the core for the coverage run |

The third attempt was stopped, not failed. Its C++ compile, which is expected
to take longer than the elaboration, was never reached. A fourth attempt began
by synthesizing again, because other units' RTL had changed in the meantime,
and it was stopped after 6 minutes for the same reason. Whether Verilator keeps
the pad model of tb/release/netlist_io.v rather than the library one is
therefore not yet known.

## Run on the tree of 61b5b15

The whole target was run once more on the tree of 61b5b15 without stopping.
Synthesis took 12 minutes, the Verilator elaboration 19 minutes and the C++
compile of the testbench about 100 minutes (130 minutes for the build). The
smoke scenario live_pass then ran in 19 minutes of one core (2,481.5 us
simulated) and failed with 18 errors:

```
cl output frame 9 at 1253.3 us matches no expected picture (live 10, candidates
  decoded frame 9 decoded frame 8); closest decoded frame 8: 22 lines differ,
  first line 10 ( x 20: output 702e0a, expected 003911, x 21: output 107a00,
  expected 008000, ...)
cl: live seen 0 times, at least 4 needed
hud: live seen 0 times, at least 4 needed
```

Both receivers aligned (cluster at 635.7 us, HUD at 214.2 us), both output
rasters locked, 12 cluster and 10 HUD frames were committed, the supervisor
went live (1,454.9 and 1,338.2 us), and the SRAM models saw 20,502 writes and
17,340 reads per bank with no setup, hold or contention error. Every picture
error lies inside the telltale slot that the scenario enables on that panel
(cluster x 20, y 2 and HUD x 10, y 20), so the frames around the slot match
but the blended pixels do not, and no frame is recognized as live.

The errors lie on the rows of the slots below the eight rows of icon 0 that
the scenario wrote (cluster lines 10 to 31, HUD lines 28 to 31), and the
coverage values that the failing pixels imply (7, 1, 4, 10, 6, 13) were never
written. The icon store has no initial contents. Yosys maps it, in this flow,
to TRELLIS_DPR16X4 cells whose initial value is undefined, and the Verilator
build (`--x-assign unique`) turns those bits into arbitrary constants, while
the RTL run and the configured device start at zero. tb/release/netlist.tcl
now runs `setundef -zero -params` after synthesis (3dcd90f), and the
specification states that the icon store is zero after configuration
(Telltales). The netlist was not built and run again after that change, so
the check still fails. The Verilator build keeps the pad model of
tb/release/netlist_io.v (the SRAM models saw driven data on every write).

## Run on the tree of 6e5ea67

`make netlist-sim` ran on the tree of 6e5ea67, with the zeroed undefined
values of 3dcd90f, on a machine shared with other long runs. Synthesis took
13 minutes, the Verilator build 174 minutes and the smoke scenario 17
minutes, and live_pass passed:

```
simulated 2481.5 us in 1046.6 s, 14193103 evaluations
cl modes BBBHHHLLLLLLLLLLL, 0 lines fell back to decoded mid-line, 0 black lines at a store reset
hud modes BBHHHLLLLLLL, 0 lines fell back to decoded mid-line, 0 black lines at a store reset
SRAM A: 25398 writes, 22236 reads, 0 setup or hold violations, 0 contentions
PASS live_pass
```

11 cluster and 7 HUD frames were live, with the telltale slots blended as
the RTL run blends them, 16 and 11 frames were committed, and the supervisor
went live at 963.4 and 1,169.9 us. The verdict and dl_valid probes are tied
low in the netlist wrapper, so those harness logs are empty.

## Not checked

The netlists of 4d52480 and later (the SPI slave's arming synchronizer, the
SRAM pin reset copies and the decoder's 64-sample FIFO) were not simulated
here, because a build takes about three hours. The netlist of the release
tree a3e137d passed live_pass in its release run (runs/release-1.0.md). The netlist's SRAM pads have no delays, so the SRAM model did not
see the pin timing of the I/O budget there.
