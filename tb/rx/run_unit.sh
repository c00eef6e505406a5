#!/bin/sh
# usage: run_unit.sh <testbench binary> <build folder>
binary=$1
build=$2

timeout 170 "$binary" +cluster > "$build/unit_cluster.log" 2>&1 &
first=$!
timeout 170 "$binary" +hud +loopback > "$build/unit_hud.log" 2>&1
second_status=$?
wait $first
first_status=$?

passed=0
failed=0
for log in "$build/unit_cluster.log" "$build/unit_hud.log"; do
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
[ $first_status -eq 0 ] || [ $failed -ne 0 ] || failed=$((failed + 1))
[ $second_status -eq 0 ] || [ $failed -ne 0 ] || failed=$((failed + 1))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
