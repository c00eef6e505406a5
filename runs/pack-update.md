# Update image packed with the update settings

Release 1.1 ships as the field update at flash address 0x200000, while the
golden image of release 1.0 (bcc8a1c) stays at address 0. The pack step of
release 1.0 wrote the golden settings, so a release 1.1 image packed that way
would carry the boot address and the multi-boot flag, and a PROGRAMN pulse
while it runs would load the update slot again instead of the golden image.

## Fix

`rtl/top/release.vh` now defines USERCODE 0x43440101. The pack step packs the
update image with `--compress --freq 38.8 --spimode dual-spi` and that
USERCODE, without `--bootaddr`. `scripts/pack_check.py` gained an update mode,
which requires the multi-boot flag of control register 0 to be clear and no
BOOTADDR word in the unpacked configuration, and a USERCODE above the golden
image's 0x43440100. The golden mode is unchanged and stays the default.

Packing the same routed configuration both ways shows what the bitstream
holds for no boot address. The unpacker's log differs in three lines, and the
unpacked configuration of the update image has no `word: BOOTADDR` line in
tile MIB_R95C5:EFB1_PICB1.

```
golden: bitstream: set control reg 0 to 0x40100038
update: bitstream: set control reg 0 to 0x40000038
golden: bitstream: set USERCODE to 0x43440100
update: bitstream: set USERCODE to 0x43440101
golden: bitstream size: 12610816 bits
update: bitstream size: 12610808 bits
```

## Checks on the release configuration

No place and route was run. The routed configuration of the release run of
bcc8a1c (seed 1, the pack step's own routing) was copied into the build
folder. Packed with the golden settings it gives the release image exactly
(MD5 916db18f2d638b70060590bd07f851a2, 1,576,352 bytes).

```
ecppack --compress --freq 38.8 --spimode dual-spi --usercode $((0x43440101)) bridge.config --bit bridge.bit
packcheck: PASS, update image, usercode 0x43440101, no boot address, dual-spi, 38.8 MHz, compressed, 1576351 bytes in a slot of 2097152 (75.2%)
```

`make pack-check-plain pack-check-golden` on the same configuration:

```
packcheck: FAIL usercode 0x00000000, expected 0x43440101
packcheck: FAIL spi mode not set, expected dual-spi
packcheck: FAIL configuration clock 2.4 MHz, expected 38.8 MHz
packcheck: PASS, golden image, usercode 0x43440100, boot address 0x200000, dual-spi, 38.8 MHz, compressed, 1576352 bytes in a slot of 2097152 (75.2%)
packcheck: FAIL usercode 0x43440100, expected 0x43440101
packcheck: FAIL boot address: multi-boot flag of control register 0 is set
packcheck: FAIL boot address 0x200000, expected none
```

The update check also failed, as it should, on `--bootaddr 0` (the flag is
set), on qspi, on 62.0 MHz, on an uncompressed image, on a USERCODE file that
still holds 0x43440100, on a 1 MiB slot and on a truncated bitstream. Both
make steps failed when their check was replaced by one that passes the bad
image or misses a setting ("pack check passed a bitstream with the golden
settings", "no failure on boot address", "no failure on usercode").
`make unit-flow` still passes, and its pack cases run the golden mode.

| Setting | Golden image (release 1.0) | Update image (release 1.1) |
|---|---|---|
| USERCODE | 0x43440100 | 0x43440101 |
| Control register 0 | 0x40100038 | 0x40000038 |
| Boot address, multi-boot flag | 0x200000, set | none, clear |
| SPI read mode | dual-spi | dual-spi |
| Configuration clock | 38.8 MHz | 38.8 MHz |
| Size of the bcc8a1c configuration | 1,576,352 bytes | 1,576,351 bytes (75.2% of 2 MiB) |

The same configuration packed uncompressed is 2,240,659 bytes, over the
2 MiB slot, because the 135 initialized block RAMs add their frames. The
slot holds this design only when compressed.

## Golden image rebuild

`make golden` extracts bcc8a1c with `git archive` into `$(BUILD)/golden/tree`,
runs that tree's own `make pnr` (seed 1, its own pack settings and check),
checks the result in golden mode and compares its SHA-256 with the release
run's image. `make BUILD=build/pack-update golden` took 31 minutes on two
cores, 1,406 s of them in nextpnr. The netlist matched the release run's
byte for byte, seed 1 met every clock and hold again (clk_sram 139.02 MHz
against 131.01 MHz), and the image is the release image.

```
packcheck: PASS, golden image, usercode 0x43440100, boot address 0x200000, dual-spi, 38.8 MHz, compressed, 1576352 bytes in a slot of 2097152 (75.2%)
build/pack-update/golden/bridge.bit: OK
```

The digest holds only with the tools of the release run (Yosys 0.69,
nextpnr-ecp5 0.11.1, ecppack 1.4-12-ge821bcb). The digest comparison fails,
as it should, on the update image.

## Not checked

The release 1.1 design was neither synthesized nor placed and routed here, so
its update image was not packed, and the sizes above are those of release 1.0.
No image was loaded into a device.
