#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

# LFE5U-85F
DEVICE_ID = 0x41113043

# configuration clock codes of control register 0, as ecppack writes them
FREQ_CODES = {"2.4": 0x00, "4.8": 0x01, "9.7": 0x20, "19.4": 0x30, "38.8": 0x38, "62.0": 0x3B}
FREQ_MASK = 0x3F
MULTIBOOT_FLAG = 1 << 20
CONTROL_BASE = 0x40000000

# BOOTADDR holds address bits 23 to 16, printed most significant bit first
BOOTADDR_TILE = "MIB_R95C5:EFB1_PICB1"

LOG_PATTERNS = [
    ("size", r"bitstream size: (\d+) bits"),
    ("spimode", r"bitstream: SPI Mode (\S+)"),
    ("reset_crc", r"bitstream: reset crc"),
    ("idcode", r"bitstream: device ID: (0x[0-9a-fA-F]+)"),
    ("control", r"bitstream: set control reg 0 to (0x[0-9a-fA-F]+)"),
    ("init", r"bitstream: init address"),
    ("dictionary", r"bitstream: write compression dictionary:( 0x[0-9a-fA-F]{2})+"),
    ("compressed", r"bitstream: Compressed bitstream found"),
    ("settings", r"bitstream: settings:( [0-9a-fA-F]{2})+"),
    ("frames", r"bitstream: reading (\d+) config frames \(with \d+ dummy bytes\)"),
    ("usercode", r"bitstream: set USERCODE to (0x[0-9a-fA-F]+)"),
    ("done", r"bitstream: program DONE"),
]


def read_usercode(path):
    text = open(path).read()
    match = re.search(r"^`define\s+BRIDGE_USERCODE\s+32'h([0-9A-Fa-f_]+)\s*$", text, re.M)
    if not match:
        return None
    return int(match.group(1).replace("_", ""), 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bitstream")
    parser.add_argument("--mode", choices=("golden", "update"), default="golden")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--usercode-file")
    source.add_argument("--usercode")
    parser.add_argument("--golden-usercode")
    parser.add_argument("--bootaddr")
    parser.add_argument("--freq", required=True, choices=sorted(FREQ_CODES))
    parser.add_argument("--spimode", required=True)
    parser.add_argument("--compress", action="store_true")
    parser.add_argument("--slot", required=True)
    parser.add_argument("--ecpunpack", default=os.environ.get("ECPUNPACK", "ecpunpack"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # the golden image boots onwards to the update slot, an update image never does
    if args.mode == "golden" and args.bootaddr is None:
        parser.error("golden mode needs --bootaddr")
    if args.mode == "update" and args.bootaddr is not None:
        parser.error("update mode takes no --bootaddr")
    if args.mode == "golden" and args.golden_usercode is not None:
        parser.error("--golden-usercode is for update mode")

    failures = []
    bootaddr = int(args.bootaddr, 0) if args.bootaddr else 0
    slot = int(args.slot, 0)

    if args.usercode_file:
        usercode = read_usercode(args.usercode_file)
        if usercode is None:
            print(f"packcheck: FAIL no BRIDGE_USERCODE define in {args.usercode_file}")
            return 1
    else:
        usercode = int(args.usercode, 0)
    golden_usercode = int(args.golden_usercode, 0) if args.golden_usercode else None
    if not os.path.isfile(args.bitstream):
        print(f"packcheck: FAIL no bitstream {args.bitstream}")
        return 1
    size = os.path.getsize(args.bitstream)

    with tempfile.TemporaryDirectory() as scratch:
        config = os.path.join(scratch, "unpacked.config")
        try:
            proc = subprocess.run([args.ecpunpack, "-v", args.bitstream, config], stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        except FileNotFoundError:
            print(f"packcheck: FAIL {args.ecpunpack} not found")
            return 1
        except subprocess.TimeoutExpired:
            print(f"packcheck: FAIL {args.ecpunpack} timed out after {args.timeout} s")
            return 1
        if proc.returncode != 0:
            print(f"packcheck: FAIL {args.ecpunpack} exit {proc.returncode}")
            print(proc.stdout[-2000:])
            return 1
        config_text = open(config).read() if os.path.isfile(config) else ""

    # every line of the unpacker's log must be known
    found = {}
    for line in proc.stdout.splitlines():
        line = line.strip()
        if not line:
            continue
        for key, pattern in LOG_PATTERNS:
            match = re.fullmatch(pattern, line)
            if match:
                if key in found and key not in ("reset_crc", "init"):
                    failures.append(f"unpacker log: second '{key}' line")
                found[key] = match.group(1) if match.groups() else True
                break
        else:
            failures.append(f"unpacker log: unparsed line '{line}'")

    for key in ("idcode", "control", "frames", "usercode", "done"):
        if key not in found:
            failures.append(f"unpacker log: no '{key}' line")

    if "idcode" in found and int(found["idcode"], 16) != DEVICE_ID:
        failures.append(f"device id {found['idcode']}, expected 0x{DEVICE_ID:08x}")

    if "usercode" in found and int(found["usercode"], 16) != usercode:
        failures.append(f"usercode {found['usercode']}, expected 0x{usercode:08x}")
    if golden_usercode is not None and usercode <= golden_usercode:
        failures.append(f"usercode 0x{usercode:08x} expected, not above the golden image's 0x{golden_usercode:08x}")

    if found.get("spimode") != args.spimode:
        failures.append(f"spi mode {found.get('spimode', 'not set')}, expected {args.spimode}")

    if "control" in found:
        control = int(found["control"], 16)
        code = control & FREQ_MASK
        names = [name for name, value in FREQ_CODES.items() if value == code]
        if code != FREQ_CODES[args.freq]:
            failures.append(f"configuration clock {names[0] if names else hex(code)} MHz, expected {args.freq} MHz")
        if args.mode == "golden" and not control & MULTIBOOT_FLAG:
            failures.append("boot address: multi-boot flag of control register 0 is clear")
        if args.mode == "update" and control & MULTIBOOT_FLAG:
            failures.append("boot address: multi-boot flag of control register 0 is set")
        rest = control & ~(FREQ_MASK | MULTIBOOT_FLAG)
        if rest != CONTROL_BASE:
            failures.append(f"control register 0 is 0x{control:08x}, unexpected bits 0x{rest ^ CONTROL_BASE:08x}")

    # a zero word is left out of the textual configuration, and an image packed
    # without --bootaddr has none
    tile = re.search(r"^\.tile " + re.escape(BOOTADDR_TILE) + r"\n(.*?)(?:\n\n|\Z)", config_text, re.M | re.S)
    word = re.search(r"^word: BOOTADDR ([01]{8})$", tile.group(1), re.M) if tile else None
    unpacked_bootaddr = int(word.group(1), 2) << 16 if word else 0
    if not config_text:
        failures.append("unpacker wrote no configuration")
    elif args.mode == "golden" and unpacked_bootaddr != bootaddr:
        failures.append(f"boot address 0x{unpacked_bootaddr:06x}, expected 0x{bootaddr:06x}")
    elif args.mode == "update" and word:
        failures.append(f"boot address 0x{unpacked_bootaddr:06x}, expected none")

    if args.compress and "compressed" not in found:
        failures.append("compression: bitstream is not compressed")
    if not args.compress and "compressed" in found:
        failures.append("compression: bitstream is compressed")

    if size > slot:
        failures.append(f"size {size} bytes, over the flash slot of {slot} bytes")

    if failures:
        for failure in failures:
            print(f"packcheck: FAIL {failure}")
        return 1
    boot = f"boot address 0x{bootaddr:06x}" if args.mode == "golden" else "no boot address"
    print(f"packcheck: PASS, {args.mode} image, usercode 0x{usercode:08x}, {boot}, {args.spimode}, "
          f"{args.freq} MHz, {'compressed' if args.compress else 'uncompressed'}, "
          f"{size} bytes in a slot of {slot} ({100.0 * size / slot:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
