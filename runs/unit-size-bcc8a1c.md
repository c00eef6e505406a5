# Per-unit resources of release 1.0 (bcc8a1c)

`make unit-size-ref` synthesizes the RTL of bcc8a1c, taken from the history
with git archive, with `synth_ecp5 -nowidelut -noflatten` at full size
(flow/unit_size.tcl), and scripts/unit_size.py sums each unit of the
requirements' slicing table over the hierarchy. `make unit-size` runs the same
synthesis on the working tree and fails when a unit grows by more than a tenth
of its release 1.0 figure in LUT4s (LUT4 cells plus two per CCU2C carry cell)
or in DP16KD block RAMs. The synthesis keeps the hierarchy, so its design total
is not the flattened figure of place and route (71,245 LUT4 there, counting
LUT RAM and carry as nextpnr does).

| Unit | Modules | Instances | LUT4 | CCU2C | LUT4 total | FF | LUT RAM | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| LVDS receiver, framing, frame check | rx_panel | 2 | 5,991 | 1,103 | 8,197 | 3,650 | 0 | 0 | 0 |
| Line store and raster lock | line_store | 2 | 524 | 101 | 726 | 1,176 | 0 | 48 | 0 |
| Slice encoder with line rate control | enc_slice | 6 | 17,376 | 4,128 | 25,632 | 11,188 | 294 | 8 | 0 |
| Slice decoder | dec_slice | 6 | 11,438 | 2,178 | 15,794 | 6,496 | 216 | 14 | 0 |
| SRAM bank controller, arbiter, line CRC | codec_core - enc_slice - dec_slice | 1 | 4,565 | 793 | 6,151 | 6,216 | 30 | 26 | 1 |
| Telltale compositor, shared icon store | telltale_unit | 1 | 2,227 | 223 | 2,673 | 2,068 | 204 | 38 | 9 |
| Output timing, mode switch, LVDS transmitter | out_panel + lvds_tx | 5 | 622 | 380 | 1,382 | 634 | 0 | 0 | 0 |
| Fault supervisor, SPI registers, clock monitors | supervisor | 1 | 1,997 | 240 | 2,477 | 1,612 | 0 | 1 | 0 |
| Clocks, resets and top level | bridge_top, clock_reset | 1 | 28 | 6 | 40 | 43 | 0 | 0 | 0 |
| Design |  | 1 | 44,768 | 9,152 | 63,072 | 33,083 | 744 | 135 | 10 |

The SRAM unit is codec_core without its encoders and decoders: the frame
stores, bank controllers, write and fetch crossings, staging memories, PHYs
and the slice writers of mem_panel_codec. The supervisor's tenth is therefore
247 LUT4s and no block RAM, the least room of any unit. The run took about ten
minutes on one core. A baseline table with the supervisor cut by a sixth makes
the check fail on the supervisor row.
