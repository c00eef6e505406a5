#!/bin/sh
# flow/seeds.sh <netlist> <build folder> <committed seed> <other seeds...>
set -u
netlist=$1
build=$2
shift 2
committed=$1
summary="$build/seeds.md"

# at most four runs side by side, one thread each
export FLOW_THREADS=1
batch=""
count=0
for seed in "$@"; do
    sh flow/pnr.sh "$netlist" "$seed" "$build/seed-$seed" > "$build/seed-$seed.out" 2>&1 &
    batch="$batch $!"
    count=$((count + 1))
    if [ $count -eq 4 ]; then
        wait $batch
        batch=""
        count=0
    fi
done
wait $batch

echo "| Seed | Result | Run time (s) |" > "$summary"
echo "|---|---|---|" >> "$summary"
committed_ok=0
others_ok=0
for seed in "$@"; do
    cat "$build/seed-$seed.out"
    if grep -q "^seed $seed: PASS" "$build/seed-$seed.out"; then
        result=pass
        if [ "$seed" = "$committed" ]; then committed_ok=1; else others_ok=$((others_ok + 1)); fi
    else
        result=FAIL
    fi
    echo "| $seed | $result | $(cat "$build/seed-$seed/seconds" 2>/dev/null || echo -) |" >> "$summary"
done

# achieved clock rates side by side
python3 - "$build" "$@" >> "$summary" <<'TABLE'
import json, sys
build, seeds = sys.argv[1], sys.argv[2:]
rows = {}
for seed in seeds:
    try:
        fmax = json.load(open(f"{build}/seed-{seed}/report.json"))["fmax"]
    except (OSError, ValueError, KeyError):
        fmax = {}
    for net, figures in fmax.items():
        name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        rows.setdefault(name, {"constraint": figures["constraint"]})[seed] = figures["achieved"]
print()
print("| Clock | Constraint (MHz) | " + " | ".join(f"Seed {s} (MHz)" for s in seeds) + " |")
print("|---|---|" + "---|" * len(seeds))
for name, row in sorted(rows.items()):
    cells = [f"{row[s]:.2f}" if s in row else "-" for s in seeds]
    print(f"| {name} | {row['constraint']:.2f} | " + " | ".join(cells) + " |")
TABLE
cat "$summary"

if [ $committed_ok -eq 1 ] && [ $others_ok -ge 1 ]; then
    echo "pnr-seeds: PASS"
    exit 0
fi
echo "pnr-seeds: FAIL, the committed seed and at least one other must meet every clock and hold"
exit 1
