#!/usr/bin/env python3
import argparse
import json
import re
import sys

# nextpnr prints its hold section only when it finds a violation, so a run
# without that section passes hold; the slack histogram shows that the
# timing analysis itself ran
REQUIRED_LOG = [
    ("placement", r"Info: Running (Static|HeAP|simulated annealing) placer"),
    ("routing", r"Info: Routing complete|Router1 time|Router2 time"),
    ("fmax", r"Max frequency for clock"),
    ("slack histogram", r"Info: Slack histogram:"),
]
CLOCK_TARGETS = {
    "osc_25m": 25.0,
    "clk_rx_cl": 46.8,
    "clk_rx_hud": 42.0,
    "u_rx_cl.clk_feedback": 163.8,
    "u_rx_hud.clk_feedback": 147.0,
    "clk_codec": 93.6,
    "clk_sram": 131.0,
    "clk_out_cl": 46.8,
    "clk_out_hud": 42.0,
}


def clock_name(net):
    name = net.replace("$glbnet$", "")
    return name.replace("$TRELLIS_IO_IN", "")


def unrouted_nets(path, errors):
    # nextpnr skips a promoted clock for which no global is left and still
    # reports success, so every driven net with a sink must carry routing
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        errors.append(f"routed netlist: {error}")
        return []
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        errors.append("routed netlist: expected one module")
        return []
    module = modules[0]
    driven, used = set(), set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if isinstance(bit, int):
                    (driven if direction == "output" else used).add(bit)
    names = []
    routed = 0
    for name, net in module["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING")
        if routing is None:
            continue
        routed += 1
        bit = net["bits"][0]
        if bit in driven and bit in used and not routing.strip():
            names.append(name)
    if routed == 0:
        errors.append("routed netlist: no net carries routing")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--routing-only", action="store_true",
                        help="check only that routing finished and every net is routed")
    parser.add_argument("--routed", help="routed netlist from nextpnr --write, checked for unrouted nets")
    parser.add_argument("--markdown", help="write the clock table to this file")
    args = parser.parse_args()

    errors = []
    try:
        log = open(args.log).read()
    except OSError as error:
        sys.exit(f"timing_check: FAIL, {error}")
    if args.routing_only:
        if not re.search(REQUIRED_LOG[1][1], log):
            errors.append("log has no routing section")
        for line in re.findall(r"^ERROR: (?!Max frequency).*$", log, re.M):
            errors.append(line)
        if not args.routed:
            errors.append("no routed netlist given")
        else:
            for name in unrouted_nets(args.routed, errors):
                errors.append(f"net {name} has sinks but no routing")
        for message in errors:
            print(f"timing_check: {message}")
        print(f"timing_check: {'FAIL' if errors else 'PASS'}, routing only")
        return 1 if errors else 0

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError, TypeError) as error:
        sys.exit(f"timing_check: FAIL, {error}")

    for section, pattern in REQUIRED_LOG:
        if not re.search(pattern, log):
            errors.append(f"log has no {section} section")
    for key in ("fmax", "critical_paths", "utilization"):
        if key not in report:
            errors.append(f"report has no {key} section")

    holds = re.findall(r"(\d+) Hold/min time violations", log)
    if holds:
        errors.append(f"{holds[-1]} hold violations")
    for line in re.findall(r"^ERROR: .*$", log, re.M):
        errors.append(line)

    if args.routed:
        for name in unrouted_nets(args.routed, errors):
            errors.append(f"net {name} has sinks but no routing")

    rows = []
    seen = set()
    for net, figures in sorted(report.get("fmax", {}).items()):
        clock = clock_name(net)
        seen.add(clock)
        achieved = figures.get("achieved")
        constraint = figures.get("constraint")
        if achieved is None or constraint is None:
            errors.append(f"{clock}: fmax entry without figures")
            continue
        target = CLOCK_TARGETS.get(clock)
        if target is None:
            errors.append(f"{clock}: clock with no target in the clock plan")
            target = constraint
        if constraint + 0.05 < target:
            errors.append(f"{clock}: constrained at {constraint:.2f} MHz, below the target {target} MHz")
        verdict = "pass" if achieved >= constraint else "FAIL"
        if verdict != "pass":
            errors.append(f"{clock}: {achieved:.2f} MHz against {constraint:.2f} MHz")
        rows.append((clock, target, constraint, achieved, verdict))
    for clock in CLOCK_TARGETS:
        if clock not in seen:
            errors.append(f"{clock}: not in the timing report")

    table = ["| Clock | Target (MHz) | Constraint (MHz) | Achieved (MHz) | Result |",
             "|---|---|---|---|---|"]
    for clock, target, constraint, achieved, verdict in rows:
        table.append(f"| {clock} | {target:.1f} | {constraint:.2f} | {achieved:.2f} | {verdict} |")
    table.append("")
    table.append(f"Hold: {'no violations reported' if not holds else holds[-1] + ' violations'}.")
    print("\n".join(table))
    if args.markdown:
        with open(args.markdown, "w") as out:
            out.write("\n".join(table) + "\n")

    if errors:
        for message in errors:
            print(f"timing_check: {message}")
        print(f"timing_check: FAIL, {len(errors)} errors")
        return 1
    print("timing_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
