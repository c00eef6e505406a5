yosys -import

set build $::env(FLOW_BUILD)

foreach file $::env(FLOW_RTL) {
    read_verilog {*}[lmap dir $::env(FLOW_INCDIRS) {string cat -I $dir}] $file
}
chparam -set CI_RASTER $::env(CI_RASTER) bridge_top

synth_ecp5 -top bridge_top -nowidelut

# receiver plls by their link clock pins
# nextpnr otherwise takes the nearest free pll in cell order, which put the
# cluster receiver on the lower-left pll in the first run
select -assert-count 1 w:cl_a_rx_clk %co:+\[CLKI\] t:EHXPLLL %i
setattr -set BEL {"X1/Y4/EHXPLL_UL"} w:cl_a_rx_clk %co:+\[CLKI\] t:EHXPLLL %i
select -assert-count 1 w:hud_rx_clk_global %co:+\[CLKI\] t:EHXPLLL %i
setattr -set BEL {"X2/Y94/EHXPLL_LL"} w:hud_rx_clk_global %co:+\[CLKI\] t:EHXPLLL %i

# keep the receivers' start-up clocks off the primary network
# nextpnr routes at most eight primary clocks that reach fabric pins and, when
# more are promoted, leaves the rest unrouted without an error; these two nets
# clock only the start-up counters next to each receiver pll
foreach net {u_rx_cl.clk_feedback u_rx_hud.clk_feedback} {
    select -assert-count 1 w:$net
    setattr -set noglobal 1 w:$net
}

write_json $build/bridge.json
tee -q -o $build/utilization.txt stat -width
