#!/bin/sh
# usage: train_seeds.sh <testbench binary> <skew program> <build folder> <scenario folder> [jobs]
binary=$1
skews=$2
build=$3
scenarios=$4
jobs=${5:-2}
# 120 line times plus one vertical blanking (28 lines) of each cluster link
limit=176

# the ci seeds and every seed line of the scenarios
seed_lines=$(grep -h '^seed ' "$scenarios"/*.txt) || { echo "FAIL no seed lines in $scenarios"; exit 1; }
seeds=$(printf '11\n12\n13\n%s\n' "$(echo "$seed_lines" | cut -d' ' -f2)" | grep -v '^$' | sort -n -u)

# one seed: link-up and four good frames at the top-level testbench's cluster skews
run_seed() {
    args=$("$skews" "$1" 2> "$build/seed_$1.log") || { echo "FAIL seed $1: no skews" >> "$build/seed_$1.log"; return; }
    timeout 600 "$binary" +skew_seed11 +link_up_only $args > "$build/seed_$1.log" 2>&1
    echo "exit $?" >> "$build/seed_$1.log"
}

running=0
for seed in $seeds; do
    run_seed "$seed" &
    running=$((running + 1))
    if [ $running -eq "$jobs" ]; then
        wait
        running=0
    fi
done
wait

failed=0
echo "seed  line times  result"
for seed in $seeds; do
    log="$build/seed_$seed.log"
    lines=$(grep -m1 'skew_seed11 trained in' "$log" | sed 's/.* in \([0-9.]*\) line times.*/\1/')
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log")
    result=pass
    if [ -z "$lines" ] || [ -z "$closing" ] || ! grep -q '^exit 0$' "$log" || grep -q '^FAIL' "$log"; then
        result=fail
    elif ! awk -v n="$lines" -v m="$limit" 'BEGIN { exit !(n <= m) }'; then
        result="fail, above $limit"
    fi
    [ "$result" = pass ] || failed=$((failed + 1))
    printf '%4s  %10s  %s\n' "$seed" "${lines:-none}" "$result"
done

echo "$(echo "$seeds" | wc -l) seeds, $failed failed"
[ $failed -eq 0 ]
