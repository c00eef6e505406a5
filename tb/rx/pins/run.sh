#!/bin/sh
# usage: run.sh <build folder>
# Each case names its defines, its pin file and the outcome it must give:
# "pass", or a fragment of the nextpnr error that must stop it.
out=$1
here=$(dirname "$0")
mkdir -p "$out"
failed=0

run_case() {
    name=$1
    defines=$2
    lpf=$3
    expect=$4
    tile=$5
    yosys -q -l "$out/$name.yosys.log" -p "read_verilog $defines $here/pin_link.v; synth_ecp5 -top pin_link -json $out/$name.json" \
        > /dev/null 2>&1 || { echo "FAIL $name: synthesis"; failed=$((failed + 1)); return; }
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --json "$out/$name.json" \
        --lpf "$here/$lpf" --textcfg "$out/$name.config" > "$out/$name.nextpnr.log" 2>&1
    status=$?
    if [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q "Max frequency for clock" "$out/$name.nextpnr.log" &&
           grep -q "^.tile $tile\$" "$out/$name.config"; then
            echo "pass $name: placed and routed, PLL in $tile"
        else
            echo "FAIL $name: nextpnr status $status"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] && grep -q "$expect" "$out/$name.nextpnr.log"; then
        echo "pass $name: refused with \"$expect\""
    else
        echo "FAIL $name: expected the error \"$expect\", nextpnr status $status"
        failed=$((failed + 1))
    fi
}

# settings that the primitive models assume, as the toolchain writes them
config_has() {
    name=$1
    setting=$2
    if grep -q "$setting" "$out/$name.config"; then
        echo "pass $name: configuration has \"$setting\""
    else
        echo "FAIL $name: no \"$setting\" in the configuration"
        failed=$((failed + 1))
    fi
}

command -v yosys > /dev/null && command -v nextpnr-ecp5 > /dev/null && command -v ecppll > /dev/null ||
    { echo "FAIL missing yosys, nextpnr-ecp5 or ecppll"; exit 1; }

run_case cluster_plain        ""                               pin_cluster.lpf pass MIB_R4C0:PLL0_UL
config_has cluster_plain "IOLOGICA.DELAY.DEL_VALUE 1000000"
config_has cluster_plain "IOLOGICA.IDDRXN.MODE IDDR71"
config_has cluster_plain "CLKDIV_L0.DIV 3.5"
config_has cluster_plain "DPHASE_SOURCE ENABLED"
run_case cluster_divide_four  "-DDIVIDE_FOUR"                  pin_cluster.lpf "Unsupported divider ratio '4.0'"
run_case cluster_clock_delay  "-DCLOCK_AS_DATA"                pin_cluster.lpf "DELAYF 'g_lane\[0\].u_delay' must be connected directly to top level input"
run_case cluster_clock_iddr   "-DCLOCK_AS_DATA -DNO_DELAY"     pin_cluster.lpf "IDDR71B 'g_lane\[0\].u_iddr' D input must be connected only to a top level input"
run_case hud_plain            "-DLOWER_LEFT"                   pin_hud.lpf     pass MIB_R95C2:PLL0_LL
run_case hud_clock_iddr       "-DLOWER_LEFT -DCLOCK_AS_DATA -DNO_DELAY" pin_hud.lpf "IDDR71B 'g_lane\[0\].u_iddr' D input must be connected only to a top level input"

# the receiver's PLL dividers, as the vendor's calculation of the toolchain picks them
ecppll -i 46.8 -o 163.8 --clkout1 163.8 --dynamic -f "$out/ecppll.v" > "$out/ecppll.log" 2>&1
for setting in ".CLKI_DIV(2)" ".CLKFB_DIV(7)" ".CLKOP_DIV(4)" ".CLKOS_DIV(4)"; do
    if grep -qF "$setting" "$out/ecppll.v"; then
        echo "pass ecppll: $setting"
    else
        echo "FAIL ecppll: no $setting"
        failed=$((failed + 1))
    fi
done

[ $failed -eq 0 ] || { echo "$failed pin cases failed"; exit 1; }
echo "all pin cases as expected"
