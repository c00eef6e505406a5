# Per-unit resources of release 1.1 (6a62f66), the reference of release 1.2

`make unit-size-ref` synthesized the RTL of 6a62f66, taken from the history
with git archive, with `synth_ecp5 -nowidelut -noflatten` at full size
(flow/unit_size.tcl), and scripts/unit_size.py summed each unit of the
slicing table over the hierarchy. The reference is now an argument of the
target (`UNITS_REF`, 6a62f66 by default), and each reference gets its own
folder, so `make unit-size UNITS_REF=bcc8a1c UNITS_LIMIT=0.10` still repeats
the growth check of release 1.1 against the golden release. The run of
bcc8a1c beside it gave the table of runs/unit-size-bcc8a1c.md again, cell for
cell.

| Unit | Modules | Instances | LUT4 | CCU2C | LUT4 total | FF | LUT RAM | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| LVDS receiver, framing, frame check | rx_panel | 2 | 5,988 | 1,113 | 8,214 | 3,650 | 0 | 0 | 0 |
| Line store and raster lock | line_store | 2 | 524 | 101 | 726 | 1,176 | 0 | 48 | 0 |
| Slice encoder with line rate control | enc_slice | 6 | 17,376 | 4,128 | 25,632 | 11,188 | 294 | 8 | 0 |
| Slice decoder | dec_slice | 6 | 11,438 | 2,178 | 15,794 | 6,496 | 216 | 14 | 0 |
| SRAM bank controller, arbiter, line CRC | codec_core - enc_slice - dec_slice | 1 | 4,758 | 829 | 6,416 | 6,339 | 40 | 26 | 1 |
| Telltale compositor, shared icon store | telltale_unit | 1 | 2,227 | 223 | 2,673 | 2,068 | 204 | 38 | 9 |
| Output timing, mode switch, LVDS transmitter | out_panel + lvds_tx | 5 | 622 | 380 | 1,382 | 634 | 0 | 0 | 0 |
| Fault supervisor, SPI registers, clock monitors | supervisor | 1 | 2,122 | 262 | 2,646 | 1,754 | 0 | 1 | 0 |
| Clocks, resets and top level | bridge_top, clock_reset | 1 | 28 | 6 | 40 | 43 | 0 | 0 | 0 |
| Design |  | 1 | 45,083 | 9,220 | 63,523 | 33,348 | 754 | 135 | 10 |

| Function | Modules | Instances | LUT4 total | FF | LUT RAM | DP16KD | Allowance (LUT4) | Result |
|---|---|---|---|---|---|---|---|---|
| Test pattern generators | out_pattern | 0 | 0 | 0 | 0 | 0 | 400 | absent |
| Output frame signature engines | out_signature | 0 | 0 | 0 | 0 | 0 | 1,000 | absent |
| SRAM board test engines | mem_board_test | 0 | 0 | 0 | 0 | 0 | 1,300 | absent |
| Supervisor test registers | bringup_regs | 0 | 0 | 0 | 0 | 0 | 300 | absent |

Against bcc8a1c the SRAM unit is 265 LUT4s larger (loader FIFOs, latch codes
2 and 3, the committed bit) and the supervisor 169 (limp_loader), as the
release 1.1 record states; every other unit is unchanged but for 17 LUT4s of
receiver carry packing.

The second table counts the three functions of the bring-up and production
test revision, each against its allowance of the Top level chapter (Device
budget), by the subtree of its own module: out_pattern, out_signature,
mem_board_test and bringup_regs. `make unit-size` fails while a function is
absent or over its allowance, when any block RAM is added, and when the
synthesized design exceeds 75,276 LUT4s (90% of the device). The synthesized
total is below the routed figure (71,245 LUT4s at release 1.0), so the device
fill is judged from place and route.

## The release 1.2 tree against 6a62f66

`make unit-size` on the working tree with the RTL of 893bafc (unchanged since in ff1d2e9) passed:

| Unit | Modules | Instances | LUT4 | CCU2C | LUT4 total | FF | LUT RAM | DP16KD | MULT18X18D | LUT4 growth | DP16KD growth |
|---|---|---|---|---|---|---|---|---|---|---|---|
| LVDS receiver, framing, frame check | rx_panel | 2 | 5,992 | 1,118 | 8,228 | 3,650 | 0 | 0 | 0 | +14 (+0.2%) | +0 (+0.0%) |
| Line store and raster lock | line_store | 2 | 524 | 101 | 726 | 1,176 | 0 | 48 | 0 | +0 (+0.0%) | +0 (+0.0%) |
| Slice encoder with line rate control | enc_slice | 6 | 17,376 | 4,128 | 25,632 | 11,188 | 294 | 8 | 0 | +0 (+0.0%) | +0 (+0.0%) |
| Slice decoder | dec_slice | 6 | 11,438 | 2,178 | 15,794 | 6,496 | 216 | 14 | 0 | +0 (+0.0%) | +0 (+0.0%) |
| SRAM bank controller, arbiter, line CRC | codec_core - enc_slice - dec_slice | 1 | 5,943 | 907 | 7,757 | 8,197 | 40 | 26 | 1 | +1,341 (+20.9%) | +0 (+0.0%) |
| Telltale compositor, shared icon store | telltale_unit | 1 | 2,234 | 223 | 2,680 | 2,070 | 204 | 38 | 9 | +7 (+0.3%) | +0 (+0.0%) |
| Output timing, mode switch, LVDS transmitter | out_panel + lvds_tx | 5 | 930 | 407 | 1,744 | 929 | 0 | 0 | 0 | +362 (+26.2%) | +0 (+0.0%) |
| Fault supervisor, SPI registers, clock monitors | supervisor | 1 | 2,409 | 262 | 2,933 | 2,371 | 0 | 1 | 0 | +287 (+10.8%) | +0 (+0.0%) |
| Clocks, resets and top level | bridge_top, clock_reset | 1 | 717 | 22 | 761 | 437 | 0 | 0 | 0 | +721 (+1802.5%) | +0 (+0.0%) |
| Design |  | 1 | 47,563 | 9,346 | 66,255 | 36,514 | 754 | 135 | 10 | +2,732 (+4.3%) | +0 (+0.0%) |

| Function | Modules | Instances | LUT4 total | FF | LUT RAM | DP16KD | Allowance (LUT4) | Result |
|---|---|---|---|---|---|---|---|---|
| Test pattern generators | out_pattern | 2 | 356 | 285 | 0 | 0 | 400 | within |
| Output frame signature engines | out_signature | 2 | 721 | 394 | 0 | 0 | 1,000 | within |
| SRAM board test engines | mem_board_test | 2 | 905 | 1,071 | 0 | 0 | 1,300 | within |
| Supervisor test registers | bringup_regs | 1 | 238 | 615 | 0 | 0 | 300 | within |

The SRAM unit grew by 1,341 LUT4s, of which 905 are the board test engines; the output unit by 362 with the pattern generators (the signature engines sit in bridge_top and count to the top level row); the supervisor by 287 with bringup_regs. No block RAM was added. The tenth of release 1.1 is not a rule of release 1.2, so the growth is reported and not judged.
