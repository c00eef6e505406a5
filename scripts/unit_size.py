#!/usr/bin/env python3
"""Per-unit resource figures from a hierarchical synthesis (stat -json)."""
import argparse
import json
import re
import sys

# units of the slicing table and the modules that form them; a unit's figure is
# the whole subtree of each root instance, less the subtrees it excludes
UNITS = [
    ("LVDS receiver, framing, frame check", ["rx_panel"], []),
    ("Line store and raster lock", ["line_store"], []),
    ("Slice encoder with line rate control", ["enc_slice"], []),
    ("Slice decoder", ["dec_slice"], []),
    ("SRAM bank controller, arbiter, line CRC", ["codec_core"], ["enc_slice", "dec_slice"]),
    ("Telltale compositor, shared icon store", ["telltale_unit"], []),
    ("Output timing, mode switch, LVDS transmitter", ["out_panel", "lvds_tx"], []),
    ("Fault supervisor, SPI registers, clock monitors", ["supervisor"], []),
]
OUTSIDE = "Clocks, resets and top level"

# functions of the bring-up and production test revision, each against its
# allowance in LUT4s (Top level chapter, Device budget)
FUNCTIONS = [
    ("Test pattern generators", ["out_pattern"], 400),
    ("Output frame signature engines", ["out_signature"], 1000),
    ("SRAM board test engines", ["mem_board_test"], 1300),
    ("Supervisor test registers", ["bringup_regs"], 300),
]

# device ceiling of the revision, 90% of the LFE5U-85F's 83,640 LUT4s
DEVICE_CEILING = 75276

COLUMNS = ["LUT4", "CCU2C", "LUT4 total", "FF", "LUT RAM", "DP16KD", "MULT18X18D"]


def base_name(module):
    name = module.lstrip("\\")
    match = re.match(r"\$paramod(?:\$[0-9a-f]+)?\\([A-Za-z_0-9]+)", name)
    if match:
        return match.group(1)
    return name


def own_counts(cells):
    counts = dict.fromkeys(COLUMNS, 0)
    for cell, number in cells.items():
        if cell == "LUT4":
            counts["LUT4"] += number
        elif cell == "CCU2C":
            counts["CCU2C"] += number
        elif cell == "TRELLIS_FF":
            counts["FF"] += number
        elif cell == "TRELLIS_DPR16X4":
            counts["LUT RAM"] += number
        elif cell == "DP16KD":
            counts["DP16KD"] += number
        elif cell == "MULT18X18D":
            counts["MULT18X18D"] += number
    counts["LUT4 total"] = counts["LUT4"] + 2 * counts["CCU2C"]
    return counts


def add(total, part, sign=1):
    for key in COLUMNS:
        total[key] += sign * part[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="stat -json output of flow/unit_size.tcl")
    parser.add_argument("--json", help="write the unit table here")
    parser.add_argument("--markdown", help="write the unit table as markdown here")
    parser.add_argument("--baseline", help="unit table of the reference tree to compare against")
    parser.add_argument("--limit", type=float, help="growth limit per unit, not judged when left out")
    parser.add_argument("--functions", action="store_true",
                        help="judge the test functions against their allowances and the design against the ceiling")
    args = parser.parse_args()

    with open(args.stat) as handle:
        text = handle.read()
    design = json.loads(text[text.index("{"):])
    modules = design.get("modules")
    if not modules:
        sys.exit("unit_size: no modules in %s" % args.stat)

    # plain module names carry a leading backslash, cell types do not
    modules = {(name[1:] if name.startswith("\\") else name): data for name, data in modules.items()}
    names = set(modules)
    own = {}
    children = {}
    for name, data in modules.items():
        cells = data.get("num_cells_by_type")
        if cells is None:
            sys.exit("unit_size: module %s has no cell counts" % name)
        own[name] = own_counts(cells)
        children[name] = {cell: number for cell, number in cells.items() if cell in names}
        unknown = [cell for cell in cells if not cell.startswith("$") and cell not in names
                   and cell not in ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD",
                                    "MULT18X18D", "EHXPLLL", "CLKDIVF", "DCCA", "ECLKSYNCB",
                                    "IDDRX71B", "ODDRX71B", "ODDRX1F", "DELAYF", "TRELLIS_IO",
                                    "IFS1P3DX", "OFS1P3DX", "OFS1P3BX", "FD1S3BX", "BB", "IB",
                                    "OB", "OBZ", "TRELLIS_COMB", "PFUMX", "L6MUX21", "VHI", "VLO",
                                    "USRMCLK", "ALU54B", "IDDR71B", "ODDR71B")]
        if unknown:
            sys.exit("unit_size: module %s has cells of unknown type %s" % (name, ", ".join(sorted(unknown))))

    totals = {}

    def subtree(name):
        if name not in totals:
            total = dict(own[name])
            for child, number in children[name].items():
                for _ in range(number):
                    add(total, subtree(child))
            totals[name] = total
        return totals[name]

    tops = [name for name in names if base_name(name) == "bridge_top"]
    if len(tops) != 1:
        sys.exit("unit_size: expected one bridge_top, found %d" % len(tops))
    top = tops[0]
    design_total = subtree(top)

    # count instances of each module below the top
    instances = {}

    def walk(name, factor):
        for child, number in children[name].items():
            instances[child] = instances.get(child, 0) + factor * number
            walk(child, factor * number)

    walk(top, 1)

    def sum_roots(roots):
        figure = dict.fromkeys(COLUMNS, 0)
        count = 0
        for name, number in instances.items():
            if base_name(name) in roots:
                for _ in range(number):
                    add(figure, subtree(name))
                count += number
        return figure, count

    rows = []
    accounted = dict.fromkeys(COLUMNS, 0)
    for unit, roots, excluded in UNITS:
        figure, count = sum_roots(roots)
        if count == 0:
            sys.exit("unit_size: no instance of %s" % ", ".join(roots))
        for name, number in instances.items():
            if base_name(name) in excluded:
                for _ in range(number):
                    add(figure, subtree(name), -1)
        add(accounted, figure)
        rows.append({"unit": unit, "modules": " + ".join(roots) + "".join(" - " + x for x in excluded),
                     "instances": count, **figure})
    rest = dict(design_total)
    add(rest, accounted, -1)
    rows.append({"unit": OUTSIDE, "modules": "bridge_top, clock_reset", "instances": 1, **rest})
    rows.append({"unit": "Design", "modules": "", "instances": 1, **design_total})

    baseline = None
    if args.baseline:
        with open(args.baseline) as handle:
            baseline = {row["unit"]: row for row in json.load(handle)}

    failures = []
    lines = ["| Unit | Modules | Instances | " + " | ".join(COLUMNS) + (" | LUT4 growth | DP16KD growth |" if baseline else " |"),
             "|---" * (3 + len(COLUMNS) + (2 if baseline else 0)) + "|"]
    for row in rows:
        cells = [row["unit"], row["modules"], str(row["instances"])] + ["{:,}".format(row[key]) for key in COLUMNS]
        if baseline:
            if row["unit"] not in baseline:
                sys.exit("unit_size: baseline has no row %s" % row["unit"])
            before = baseline[row["unit"]]
            for key in ("LUT4 total", "DP16KD"):
                grown = row[key] - before[key]
                share = grown / before[key] if before[key] else (0.0 if grown <= 0 else float("inf"))
                cells.append("{:+,} ({:+.1%})".format(grown, share))
                judged = row["unit"] not in (OUTSIDE, "Design")
                if key == "DP16KD" and grown > 0:
                    failures.append("%s: %d block RAMs added" % (row["unit"], grown))
                elif judged and args.limit is not None and grown > args.limit * before[key]:
                    failures.append("%s: %s grew by %d against %d at the reference (limit %.0f%%)"
                                    % (row["unit"], key, grown, before[key], 100 * args.limit))
        lines.append("| " + " | ".join(cells) + " |")
    function_rows = []
    for function, roots, allowance in FUNCTIONS:
        figure, count = sum_roots(roots)
        function_rows.append({"function": function, "modules": " + ".join(roots), "instances": count,
                              "allowance": allowance, **figure})
    lines += ["", "| Function | Modules | Instances | LUT4 total | FF | LUT RAM | DP16KD | Allowance (LUT4) | Result |",
              "|---|---|---|---|---|---|---|---|---|"]
    for row in function_rows:
        if row["instances"] == 0:
            result = "absent"
        elif row["LUT4 total"] > row["allowance"] or row["DP16KD"] > 0:
            result = "over"
        else:
            result = "within"
        if args.functions and result != "within":
            failures.append("%s: %s (%d LUT4 against %d)" % (row["function"], result, row["LUT4 total"],
                                                              row["allowance"]))
        lines.append("| %s | %s | %d | %s | %s | %s | %d | %s | %s |" % (
            row["function"], row["modules"], row["instances"], "{:,}".format(row["LUT4 total"]),
            "{:,}".format(row["FF"]), "{:,}".format(row["LUT RAM"]), row["DP16KD"],
            "{:,}".format(row["allowance"]), result))
    if args.functions and design_total["LUT4 total"] > DEVICE_CEILING:
        failures.append("design: %d LUT4 in synthesis against the ceiling of %d"
                        % (design_total["LUT4 total"], DEVICE_CEILING))
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(rows + [dict(row, unit="function: " + row["function"]) for row in function_rows],
                      handle, indent=1)
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write(table)
    for failure in failures:
        print("unit_size: FAIL " + failure)
    if baseline:
        print("unit_size: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
