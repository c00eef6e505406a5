#!/bin/sh
# usage: run.sh BUILD_DIR [full]
dir=$1
passed=0
failed=0

if [ "$2" = full ]; then
    set -- "steady +fast" "steady +slow" "phases +fast +returns=16" "phases +slow +returns=16"
    prefix=full_
else
    set -- "steady +fast" "steady +slow" "hold" "loss_start +fast" "loss_middle +slow" \
           "loss_end +fast" "loss_blank +slow" "stop +fast" "phases +fast" "phases +slow" \
           "reset_rx" "reset_codec" "reset_out"
    prefix=
fi

for panel in cl hud; do
    for args in "$@"; do
        bin="$dir/tb_$prefix$panel"
        log="$dir/$prefix$panel-$(echo $args | tr ' +=' '__-').log"
        if [ ! -x "$bin" ]; then
            echo "FAIL $panel $args: no testbench binary $bin"
            failed=$((failed + 1))
            continue
        fi
        scenario=${args%% *}
        options=${args#$scenario}
        timeout 1500 "$bin" "+scenario=$scenario" $options > "$log" 2>&1
        status=$?
        result=$(grep '^RESULT' "$log")
        if [ $status -eq 0 ] && echo "$result" | grep -q ' 0 failed$'; then
            echo "PASS $panel $args: ${result#RESULT $scenario }"
            grep '^  vertical' "$log"
            passed=$((passed + 1))
        else
            echo "FAIL $panel $args: exit $status, ${result:-no result line}, see $log"
            grep '^FAIL' "$log" | head -5
            failed=$((failed + 1))
        fi
    done
done

# four-state run in Icarus, cluster CI raster
if [ "$prefix" = "" ]; then
    log="$dir/x.log"
    if [ ! -f "$dir/tb_x.vvp" ]; then
        echo "FAIL four-state run: no $dir/tb_x.vvp"
        failed=$((failed + 1))
    else
        timeout 300 ${VVP:-vvp} -n "$dir/tb_x.vvp" > "$log" 2>&1
        status=$?
        result=$(grep '^RESULT' "$log")
        if [ $status -eq 0 ] && echo "$result" | grep -q ' 0 failed$'; then
            echo "PASS four-state run: ${result#RESULT x }"
            passed=$((passed + 1))
        else
            echo "FAIL four-state run: exit $status, ${result:-no result line}, see $log"
            grep '^FAIL' "$log" | head -5
            failed=$((failed + 1))
        fi
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
