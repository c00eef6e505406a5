#!/bin/sh
# flow/pnr.sh <netlist> <seed> <output folder>
set -u
netlist=$1
seed=$2
out=$3
mkdir -p "$out"
rm -f "$out/report.json" "$out/routed.json" "$out/bridge.config" "$out/bridge.bit" "$out/pnr.log" \
    "$out/timing.md" "$out/crossings.md" "$out/edge_clocks.md" "$out/placement.png" "$out/seconds" \
    "$out/placed.json" "$out/place.log"

# a seed whose router does not converge ends as a failure after this many
# seconds (a converging seed takes about 2,800 s beside the release run's
# other jobs); its picture then comes from a placement-only run of the seed
limit=${PNR_TIMEOUT:-7200}

start=$(date +%s)
timeout "$limit" ${NEXTPNR:-nextpnr-ecp5} --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf constraints/bridge.lpf \
    --placer static --router router2 --seed "$seed" --threads "${FLOW_THREADS:-2}" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/bridge.config" \
    --log "$out/pnr.log" > /dev/null 2>&1
pnr_status=$?
echo $(( $(date +%s) - start )) > "$out/seconds"
echo "nextpnr seed $seed exit $pnr_status after $(cat "$out/seconds") s"
if [ $pnr_status -eq 124 ]; then
    echo "nextpnr seed $seed: time-out after $limit s, routing did not end"
    grep "iter=.*overuse" "$out/pnr.log" | tail -n 1
fi

status=0
[ $pnr_status -eq 0 ] || status=1

python3 scripts/timing_check.py "$out/pnr.log" "$out/report.json" --routed "$out/routed.json" \
    --markdown "$out/timing.md" || status=1
python3 scripts/crossings.py "$netlist" --report "$out/report.json" \
    --ram-allow flow/ram_crossings.txt --markdown "$out/crossings.md" || status=1
python3 scripts/edge_clocks.py "$out/routed.json" --markdown "$out/edge_clocks.md" || status=1
if [ -s "$out/routed.json" ]; then
    python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
else
    # the same seed, threads and inputs give the same placement
    timeout 3600 ${NEXTPNR:-nextpnr-ecp5} --85k --package CABGA381 --speed 8 \
        --json "$netlist" --lpf constraints/bridge.lpf \
        --placer static --seed "$seed" --threads "${FLOW_THREADS:-2}" --no-route \
        --write "$out/placed.json" --log "$out/place.log" > /dev/null 2>&1
    if [ -s "$out/placed.json" ]; then
        echo "placement picture from the placement-only run (routing did not end)"
        python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png" || status=1
    else
        echo "no placement written, no picture"
    fi
    status=1
fi

if [ -s "$out/bridge.config" ]; then
    ${ECPPACK:-ecppack} ${PACK_FLAGS:---compress} "$out/bridge.config" --bit "$out/bridge.bit" || status=1
    if [ -n "${PACK_CHECK:-}" ]; then
        $PACK_CHECK "$out/bridge.bit" || status=1
    fi
else
    echo "no configuration written, nothing to pack"
    status=1
fi

echo "seed $seed: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
