#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

SCALE = 4
UNITS = [
    ("u_rx_cl", (230, 60, 60)),
    ("u_rx_hud", (250, 150, 150)),
    ("u_ls_cl", (240, 160, 30)),
    ("u_ls_hud", (250, 210, 120)),
    ("u_codec", (60, 110, 230)),
    ("u_out_cl", (40, 170, 70)),
    ("u_out_hud", (140, 220, 140)),
    ("u_telltale", (170, 80, 200)),
    ("u_tx", (0, 190, 190)),
    ("u_supervisor", (150, 150, 40)),
    ("u_clock_reset", (255, 255, 255)),
]
OTHER = (120, 120, 120)
BACKGROUND = (24, 24, 24)
IO_COLOUR = (200, 200, 200)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py <routed.json> <out.png>")
    design = json.load(open(sys.argv[1]))
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("placement_png: FAIL, expected one module in the routed netlist")
    cells = next(iter(modules.values()))["cells"]

    tiles = defaultdict(Counter)
    special = {}
    placed = 0
    width = height = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        placed += 1
        kind = cell["type"]
        if kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
            special[(x, y)] = IO_COLOUR
        elif kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_RAMW"):
            tiles[(x, y)][colour_of(name)] += 3 if kind == "DP16KD" else 1
    if placed == 0:
        sys.exit("placement_png: FAIL, no placed cells in the netlist")

    pixels = [[BACKGROUND] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = counts.most_common(1)[0][0]
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    for (x, y), colour in special.items():
        for dy in range(1, SCALE - 1):
            for dx in range(1, SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(sys.argv[2], width * SCALE, height * SCALE, pixels)
    print(f"placement_png: {placed} placed cells on a {width} x {height} grid")


if __name__ == "__main__":
    main()
