#!/bin/sh
# usage: run.sh BUILD_DIR [full]
dir=$1
passed=0
failed=0

if [ "$2" = full ]; then
    set -- "steady +fast" "steady +slow" "phases +fast +returns=16" "phases +slow +returns=16" "pattern_live +fast"
    prefix=full_
else
    set -- "steady +fast" "steady +slow" "hold" "loss_start +fast" "loss_middle +slow" \
           "loss_end +fast" "loss_blank +slow" "stop +fast" "phases +fast" "phases +slow" \
           "reset_rx" "reset_codec" "reset_out" "pattern_live +fast"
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
        timeout 3000 "$bin" "+scenario=$scenario" $options > "$log" 2>&1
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

# test pattern and signature benches, CI and full widths
if [ "$prefix" = "" ]; then
    for config in cl hud full_cl full_hud; do
        bin="$dir/tb_pattern_$config"
        log="$dir/pattern-$config.log"
        if [ ! -x "$bin" ]; then
            echo "FAIL pattern $config: no testbench binary $bin"
            failed=$((failed + 1))
            continue
        fi
        timeout 300 "$bin" > "$log" 2>&1
        status=$?
        result=$(grep '^RESULT' "$log")
        if [ $status -eq 0 ] && echo "$result" | grep -q ' 0 failed$'; then
            echo "PASS pattern $config: ${result#RESULT pattern }"
            grep '^panel' "$log"
            passed=$((passed + 1))
        else
            echo "FAIL pattern $config: exit $status, ${result:-no result line}, see $log"
            grep '^FAIL' "$log" | head -5
            failed=$((failed + 1))
        fi
    done

    # each check must fail on a wrong expectation planted in the bench
    while IFS='|' read -r bin args text; do
        log="$dir/fault-$bin-$(echo $args | tr ' +=' '__-').log"
        if [ ! -x "$dir/$bin" ]; then
            echo "FAIL fault $bin $args: no testbench binary"
            failed=$((failed + 1))
            continue
        fi
        timeout 600 "$dir/$bin" $args > "$log" 2>&1
        if grep -q '^RESULT .* [1-9][0-9]* failed$' "$log" && grep -q "^FAIL .*$text" "$log"; then
            echo "PASS fault $bin $args: caught by \"$text\""
            passed=$((passed + 1))
        else
            echo "FAIL fault $bin $args: not caught by \"$text\", see $log"
            failed=$((failed + 1))
        fi
    done <<EOF
tb_pattern_cl|+fault=pixel|pixels, selection 3
tb_pattern_hud|+fault=pixel|pixels, selection 3
tb_pattern_cl|+fault=boundary|pixels, selection
tb_pattern_cl|+fault=reset_out|selection shown in the first frame after an output reset
tb_pattern_cl|+fault=reset_ctrl|selection off in the frame after a control reset
tb_pattern_cl|+fault=crc|signature crc
tb_pattern_hud|+fault=crc|signature crc
tb_pattern_cl|+fault=drawn|signature drawn
tb_pattern_cl|+fault=frame|signature frame
tb_pattern_cl|+fault=source|signature source
tb_cl|+scenario=loss_middle +slow +fault=complete|signature complete
tb_hud|+scenario=steady +fast +fault=source|signature source
tb_cl|+scenario=steady +fast +fault=identity|live signature identity
tb_hud|+scenario=pattern_live +fast +fault=identity|live signature identity
EOF
fi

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
