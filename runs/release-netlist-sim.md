# Smoke scenario on the synthesized netlist

`make netlist-sim` with Yosys 0.69 and Verilator 5.046. The netlist was made,
but the Verilator build of the testbench around it did not finish in the
session, so the smoke scenario was not run on the netlist. The check counts as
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

## Not checked

The live pass-through scenario was not run on the netlist. Nothing is known yet
about simulation and synthesis mismatches, and the SRAM pin timing of the
netlist (pads without the sim/ecp5 delays) was not seen by the SRAM model.
