yosys -import

set build $::env(NETLIST_BUILD)

foreach file $::env(NETLIST_RTL) {
    read_verilog {*}[lmap dir $::env(NETLIST_INCDIRS) {string cat -I $dir}] $file
}
chparam -set CI_RASTER 1 bridge_top

# block rams and multipliers stay in fabric cells, because the yosys install
# has only blackboxes for DP16KD and MULT18X18D, and ram_style is dropped
# because it would still force the codec line memories into DP16KD
hierarchy -top bridge_top
setattr -unset ram_style m:*
synth_ecp5 -top bridge_top -nowidelut -nobram -nodsp

yosys rename bridge_top bridge_top_netlist
tee -q -o $build/utilization.txt stat -width
write_verilog -noattr $build/bridge_netlist.v
