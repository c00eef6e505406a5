yosys -import

set build $::env(NETLIST_BUILD)

# bridge_top by default, or one unit on its own for the unit netlist benches
set top bridge_top
if {[info exists ::env(NETLIST_TOP)]} {
    set top $::env(NETLIST_TOP)
}
set netlist $build/bridge_netlist.v
if {[info exists ::env(NETLIST_OUT)]} {
    set netlist $::env(NETLIST_OUT)
}

foreach file $::env(NETLIST_RTL) {
    read_verilog {*}[lmap dir $::env(NETLIST_INCDIRS) {string cat -I $dir}] $file
}
chparam -set CI_RASTER 1 $top

# block rams and multipliers stay in fabric cells, because the yosys install
# has only blackboxes for DP16KD and MULT18X18D, and ram_style is dropped
# because it would still force the codec line memories into DP16KD
hierarchy -top $top
setattr -unset ram_style m:*
synth_ecp5 -top $top -nowidelut -nobram -nodsp

# the device starts every memory at zero after configuration, but the lut ram
# of uninitialized memories carries INITVAL x, which the netlist simulation
# would turn into arbitrary contents
setundef -zero -params

yosys rename $top ${top}_netlist
tee -q -o $build/utilization.txt stat -width
write_verilog -noattr $netlist
