#!/bin/bash
# usage: run_model.sh MODEL.m OUTDIR [expect-fail]
set -u
model=$1
out=$2
expect=${3:-pass}
name=$(basename "$model" .m)

for tool in rumur gcc; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL $name: $tool not found (apt-get install rumur)" >&2
        exit 1
    fi
done

mkdir -p "$out"
rumur --threads 2 -o "$out/$name.c" "$model" || { echo "FAIL $name: rumur"; exit 1; }
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: gcc"; exit 1; }

start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

if [ $rc -eq 124 ]; then
    echo "FAIL $name: time-out after 300 s"
    exit 1
fi

if grep -q "No error found" "$out/$name.log" && [ $rc -eq 0 ]; then
    result=pass
elif grep -q "error(s) found" "$out/$name.log"; then
    result=fail
    why=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
else
    echo "FAIL $name: no result line in $out/$name.log (exit $rc)"
    exit 1
fi

echo "$name: $result, $states, ${seconds} s ${why:+($why)}"
[ "$result" = "$expect" ] || { echo "FAIL $name: expected $expect"; exit 1; }
exit 0
