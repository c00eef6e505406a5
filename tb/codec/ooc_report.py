#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--freq", type=float, required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--seeds", type=int, required=True)
parser.add_argument("units", nargs="+")
args = parser.parse_args()

errors = []


def read(path):
    if not os.path.exists(path):
        errors.append(f"{path}: missing")
        return ""
    with open(path) as f:
        return f.read()


def count(text, cell, path):
    found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
    if not found:
        errors.append(f"{path}: no {cell} count")
        return 0
    return int(found.group(1))


def used(text, cell, path):
    found = re.search(rf"^Info:\s+{cell}:\s+(\d+)/", text, re.M)
    if not found:
        errors.append(f"{path}: no utilisation line for {cell}")
        return 0
    return int(found.group(1))


print(f"{'unit':16} {'seed':>4} {'Fmax MHz':>9} {'LUT4':>6} {'FF':>6} {'RAMW':>5} {'DP16KD':>6}")
for unit in args.units:
    stat_path = os.path.join(args.dir, f"{unit}.stat")
    stat = read(stat_path)
    synth = {c: count(stat, c, stat_path) for c in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD")} if stat else {}
    logs = sorted(glob.glob(os.path.join(args.dir, f"{unit}.s*.log")))
    if len(logs) != args.seeds:
        errors.append(f"{unit}: {len(logs)} place and route logs, expected {args.seeds}")
    best = None
    worst = None
    for path in logs:
        text = read(path)
        seed = re.search(r"\.s(\d+)\.log$", path).group(1)
        freqs = re.findall(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz", text)
        if not freqs:
            errors.append(f"{path}: no Max frequency line")
            continue
        if any(name != "clk" for name, _ in freqs):
            errors.append(f"{path}: unexpected clock {freqs}")
        fmax = float(freqs[-1][1])
        comb = used(text, "TRELLIS_COMB", path)
        ff = used(text, "TRELLIS_FF", path)
        ramw = used(text, "TRELLIS_RAMW", path)
        bram = used(text, "DP16KD", path)
        print(f"{unit:16} {seed:>4} {fmax:9.2f} {comb:6d} {ff:6d} {ramw:5d} {bram:6d}")
        if best is None or fmax > best[1]:
            best = (seed, fmax)
        if worst is None or fmax < worst[1]:
            worst = (seed, fmax)
    if synth:
        print(f"{unit:16} synth LUT4 {synth['LUT4']} CCU2C {synth['CCU2C']} FF {synth['TRELLIS_FF']} "
              f"DP16KD {synth['DP16KD']}")
        if unit.endswith(".640") or unit.endswith(".480"):
            if synth["DP16KD"] < 1:
                errors.append(f"{unit}: previous line not in DP16KD")
    if best:
        print(f"{unit:16} worst seed {worst[0]} {worst[1]:.2f} MHz, best seed {best[0]} {best[1]:.2f} MHz")
        if worst[1] < args.freq:
            errors.append(f"{unit}: seed {worst[0]} at {worst[1]:.2f} MHz, below {args.freq:.0f} MHz")

for e in errors:
    print("FAIL", e)
sys.exit(1 if errors else 0)
