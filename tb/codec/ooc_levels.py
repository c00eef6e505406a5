#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("--loops", default="", help="regex of register names inside the two-clock loops")
parser.add_argument("--show", type=int, default=12)
args = parser.parse_args()

try:
    with open(args.netlist) as f:
        design = json.load(f)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL {args.netlist}: {error}")
if args.top not in design.get("modules", {}):
    sys.exit(f"FAIL {args.netlist}: no module {args.top}")
module = design["modules"][args.top]

# lut4 and a carry chain count one level each, the wide-function muxes none
LEVEL = {"LUT4": 1, "PFUMX": 0, "L6MUX21": 0, "CCU2C": 1}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"}

net_names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in net_names or net.get("hide_name", 0) == 0):
            net_names[bit] = name

drivers = {}
for cell_name, cell in list(module["cells"].items()):
    kind = cell["type"]
    if kind == "$scopeinfo":
        continue
    if kind not in LEVEL and kind not in SEQUENTIAL:
        sys.exit(f"FAIL {args.netlist}: unexpected cell type {kind} ({cell_name})")
    for port, bits in cell["connections"].items():
        direction = cell["port_directions"][port]
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers[bit] = (cell_name, port)

cells = {k: v for k, v in module["cells"].items() if v["type"] != "$scopeinfo"}
memo = {}


def arrival(bit, depth=0):
    if not isinstance(bit, int) or bit not in drivers:
        return 0
    if bit in memo:
        return memo[bit]
    if depth > 5000:
        sys.exit("FAIL combinational loop or path too deep")
    cell_name, port = drivers[bit]
    cell = cells[cell_name]
    kind = cell["type"]
    if kind in ("TRELLIS_FF", "DP16KD"):
        level = 0
    elif kind == "TRELLIS_DPR16X4":
        # asynchronous read: one level behind the read address
        level = 1 + max(arrival(b, depth + 1) for b in cell["connections"]["RAD"])
    elif kind == "CCU2C" and port in ("COUT", "S0", "S1"):
        inputs = [b for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1") for b in cell["connections"][p]]
        level = max([arrival(b, depth + 1) + 1 for b in inputs] +
                    [arrival(b, depth + 1) for b in cell["connections"]["CIN"]])
    else:
        inputs = [b for p, bits in cell["connections"].items()
                  if cell["port_directions"][p] == "input" for b in bits]
        level = LEVEL[kind] + max([arrival(b, depth + 1) for b in inputs] or [0])
    memo[bit] = level
    return level


sys.setrecursionlimit(20000)
ENDPOINTS = {"TRELLIS_FF": ("DI", "CE", "LSR"), "TRELLIS_DPR16X4": ("DI", "WAD", "WRE"),
             "DP16KD": None}
worst = {}
for cell_name, cell in cells.items():
    kind = cell["type"]
    if kind not in ENDPOINTS:
        continue
    ports = ENDPOINTS[kind] or [p for p, d in cell["port_directions"].items() if d == "input"]
    for port in ports:
        for bit in cell["connections"].get(port, []):
            level = arrival(bit)
            if kind == "TRELLIS_FF":
                q = cell["connections"]["Q"][0]
                name = net_names.get(q, cell_name)
            else:
                name = cell_name
            name = re.sub(r"\[\d+\]$", "", name)
            key = (name, port)
            if key not in worst or level > worst[key]:
                worst[key] = level

loop = re.compile(args.loops) if args.loops else None
rows = sorted(worst.items(), key=lambda item: -item[1])
over = [(k, v) for k, v in rows if v > args.limit and not (loop and loop.search(k[0]))]
inside = [(k, v) for k, v in rows if loop and loop.search(k[0])]

print(f"{args.top}: {len(worst)} endpoint groups, deepest {rows[0][1] if rows else 0} levels")
if inside:
    print(f"inside the loops, deepest {inside[0][1]} levels:")
    for (name, port), level in inside[:args.show]:
        print(f"  {level:3d}  {name}.{port}")
print(f"outside the loops, deepest {max([v for k, v in rows if not (loop and loop.search(k[0]))] or [0])} levels:")
for (name, port), level in [r for r in rows if not (loop and loop.search(r[0][0]))][:args.show]:
    print(f"  {level:3d}  {name}.{port}")
for (name, port), level in over:
    print(f"FAIL {name}.{port}: {level} levels, limit {args.limit}")
sys.exit(1 if over else 0)
