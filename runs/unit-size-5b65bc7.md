# Per-unit growth of the limp-home RTL (RTL of 5b65bc7)

`make unit-size` ran on the working tree whose RTL is that of 5b65bc7 (the
RTL has not changed since), against the reference synthesis of bcc8a1c
(runs/unit-size-bcc8a1c.md). Every unit stays within a tenth of its release
1.0 figure in LUT4s (LUT4 cells plus two per CCU2C) and in block RAMs.

```
unit_size: PASS
```

| Unit | LUT4 total | DP16KD | LUT4 growth | DP16KD growth |
|---|---|---|---|---|
| LVDS receiver, framing, frame check | 8,214 | 0 | +17 (+0.2%) | +0 |
| Line store and raster lock | 726 | 48 | +0 | +0 |
| Slice encoder with line rate control | 25,632 | 8 | +0 | +0 |
| Slice decoder | 15,794 | 14 | +0 | +0 |
| SRAM bank controller, arbiter, line CRC | 6,416 | 26 | +265 (+4.3%) | +0 |
| Telltale compositor, shared icon store | 2,673 | 38 | +0 | +0 |
| Output timing, mode switch, LVDS transmitter | 1,382 | 0 | +0 | +0 |
| Fault supervisor, SPI registers, clock monitors | 2,646 | 1 | +169 (+6.8%) | +0 |
| Design | 63,523 | 135 | +451 (+0.7%) | +0 |

The supervisor takes 169 of its 247 LUT4s of room, 125 LUT4s and 22 CCU2C of
them in the loader itself (limp_loader synthesized alone). The SRAM unit adds
the two loader FIFOs (ten LUT RAM blocks), the loader job and address counter
of each bank controller, the latch reports, the committed bits and the level
synchronizers. The write FIFOs' block RAMs are placed by hand at release 1.1
and replace the inferred ones one for one, so the DP16KD count is unchanged.
The receiver's RTL did not change, and its 17 LUT4s come from the synthesis
of a different design around it.

An earlier run on the RTL before the committed bit moved beside the latch
gave the supervisor +163 and the SRAM unit +265.
