#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: ooc_report.py <nextpnr log> <nextpnr exit code file> <clock script>")
log_path, rc_path, clocks_path = sys.argv[1:]
errors = []


def read(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return ""


clocks = read(clocks_path)
wanted = {name: float(mhz) for name, mhz in re.findall(r'ctx\.addClock\("(\w+)", ([0-9.]+)\)', clocks)}
if clocks and not wanted:
    errors.append(f"{clocks_path}: no addClock line")

log = read(log_path)
rc = read(rc_path).strip()
if rc != "0":
    errors.append(f"nextpnr exit code {rc or 'missing'}")

# the last report of each clock is the routed one
achieved = {}
for line in log.splitlines():
    found = re.search(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
    if found:
        achieved[found.group(1).replace("$glbnet$", "")] = (float(found.group(2)), found.group(3), float(found.group(4)))

# logic levels of each clock's routed critical path
levels = {}
for name in wanted:
    reports = [m.start() for m in re.finditer(rf"Critical path report for clock '(\$glbnet\$)?{name}' \(posedge -> posedge\)", log)]
    if not reports:
        errors.append(f"{name}: no critical path report")
        continue
    block = re.split(r"^Info: [0-9.]+ ns logic, [0-9.]+ ns routing$", log[reports[-1]:], maxsplit=1, flags=re.M)[0]
    path_lines = re.findall(r"^Info:\s+(clk-to-q|logic|routing|setup)\s+([0-9.]+)\s+([0-9.]+) (Source|Net) (\S+)", block, re.M)
    if not path_lines:
        errors.append(f"{name}: critical path report without path lines")
        continue
    sources = [p[4] for p in path_lines if p[3] == "Source"]
    levels[name] = (sum(1 for p in path_lines if p[0] == "logic"), sources[0], sources[-1], float(path_lines[-1][2]))

print(f"{'clock':10} {'target MHz':>10} {'achieved MHz':>12} {'levels':>6}  critical path")
for name, target in wanted.items():
    if name not in achieved:
        errors.append(f"{name}: no Max frequency line")
        continue
    fmax, verdict, constraint = achieved[name]
    depth = levels.get(name, (0, "?", "?", 0.0))
    print(f"{name:10} {target:10.2f} {fmax:12.2f} {depth[0]:6d}  {depth[3]:.2f} ns {depth[1]} -> {depth[2]}")
    if abs(constraint - target) > 0.01:
        errors.append(f"{name}: constrained at {constraint} MHz, expected {target}")
    if verdict != "PASS" or fmax < target:
        errors.append(f"{name}: {fmax:.2f} MHz misses {target:.2f} MHz")

for line in re.findall(r"^ERROR: .*$", log, re.M):
    if "Max frequency" not in line:
        errors.append(line)

for error in errors:
    print(f"FAIL {error}")
if errors:
    sys.exit(1)
print("ooc-mem: PASS")
