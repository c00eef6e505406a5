#!/bin/sh
# usage: run_unit.sh <testbench binary> <build folder> [ci|budget]
binary=$1
build=$2
group=${3:-ci}

# two processes at a time
run_pair() {
    timeout 3600 "$binary" $1 > "$build/unit_$3.log" 2>&1 &
    first=$!
    timeout 3600 "$binary" $2 > "$build/unit_$4.log" 2>&1
    second_status=$?
    wait $first
    first_status=$?
    [ $first_status -eq 0 ] || status=1
    [ $second_status -eq 0 ] || status=1
}

run_one() {
    timeout 3600 "$binary" $1 > "$build/unit_$2.log" 2>&1 || status=1
}

# the ci benches all at once
run_four() {
    pids=""
    for pair in "$@"; do
        args=${pair%%:*}
        name=${pair##*:}
        timeout 3600 "$binary" $args > "$build/unit_$name.log" 2>&1 &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait $pid || status=1
    done
}

status=0
# the budget corners need the first sweep over many frames, so they run at a release
if [ "$group" = budget ]; then
    names="budget hud_budget train_budget train_hud hud_half_budget"
    run_pair "+skew_budget" "+budget_hud" budget hud_budget
    run_pair "+train_budget" "+train_hud" train_budget train_hud
    run_one "+budget_hud +half_budget" hud_half_budget
else
    names="cluster hud seed11 corners"
    run_four "+cluster:cluster" "+hud +loopback:hud" "+skew_seed11 +pattern_faults:seed11" \
        "+skew_early +skew_late:corners"
fi

passed=0
failed=0
for name in $names; do
    log="$build/unit_$name.log"
    grep -E '^FAIL' "$log"
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log")
    if [ -z "$line" ]; then
        echo "FAIL no closing line in $log"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done
[ $status -eq 0 ] || [ $failed -ne 0 ] || failed=$((failed + 1))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
