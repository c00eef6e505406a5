#!/usr/bin/env python3
"""Loads of the output edge clocks in a routed design."""
import argparse
import json
import sys

EDGE_CLOCKS = {"eclk_out_cl": "clk_out_cl", "eclk_out_hud": "clk_out_hud"}

# the only pins an edge clock may reach: the serializers' edge clock, the
# divider that makes the pixel clock and nextpnr's edge clock buffers
ALLOWED = {("IOLOGIC", "ECLK"), ("CLKDIVF", "CLKI"), ("TRELLIS_ECLKBUF", "ECLKI")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed json of nextpnr-ecp5")
    parser.add_argument("--markdown", help="write the load table here")
    args = parser.parse_args()

    try:
        design = json.load(open(args.routed))
        module = next(iter(design["modules"].values()))
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"edgeclocks: FAIL cannot read {args.routed}: {error}")

    net_of_bit = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_of_bit.setdefault(bit, name)

    loads = {}
    drivers = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (cell_name, cell["type"], port)
                else:
                    loads.setdefault(bit, []).append((cell_name, cell["type"], port))

    failures = []
    rows = []
    for clock, pixel_clock in EDGE_CLOCKS.items():
        roots = [bit for name, net in netnames.items() if name == clock for bit in net["bits"] if isinstance(bit, int)]
        if not roots:
            failures.append(f"no net {clock} in the routed design")
            continue

        # follow the edge clock through nextpnr's buffers
        pending = list(roots)
        seen = set()
        serializers = []
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell_name, kind, port in loads.get(bit, []):
                rows.append((clock, kind, port, cell_name))
                if (kind, port) not in ALLOWED:
                    failures.append(f"{clock} reaches {kind} pin {port} of {cell_name}")
                if kind == "TRELLIS_ECLKBUF":
                    pending += [b for b in cells[cell_name]["connections"].get("ECLKO", []) if isinstance(b, int)]
                if kind == "IOLOGIC":
                    serializers.append(cell_name)
        if not serializers:
            failures.append(f"{clock} reaches no serializer")

        # each serializer's register clock must be the pixel clock of the same output
        for cell_name in serializers:
            bits = [b for b in cells[cell_name]["connections"].get("CLK", []) if isinstance(b, int)]
            names = {name for name, net in netnames.items() if bits and bits[0] in net["bits"]}
            if not any(pixel_clock in name for name in names):
                failures.append(f"serializer {cell_name} on {clock} has its CLK on {sorted(names) or 'nothing'}")

    table = ["| Edge clock | Cell type | Pin | Cell |", "|---|---|---|---|"]
    table += [f"| {clock} | {kind} | {port} | {name} |" for clock, kind, port, name in sorted(rows)]
    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write("\n".join(table) + "\n")
    counts = {}
    for clock, kind, port, _ in rows:
        counts[(clock, kind, port)] = counts.get((clock, kind, port), 0) + 1
    for (clock, kind, port), number in sorted(counts.items()):
        print(f"edgeclocks: {clock} {kind}.{port} x{number}")
    for failure in failures:
        print(f"edgeclocks: FAIL {failure}")
    if failures:
        return 1
    print("edgeclocks: PASS, the output edge clocks reach only serializer, divider and buffer clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
