yosys -import

set build $::env(UNIT_BUILD)

foreach file $::env(UNIT_RTL) {
    read_verilog {*}[lmap dir $::env(UNIT_INCDIRS) {string cat -I $dir}] $file
}
chparam -set CI_RASTER 0 bridge_top

# hierarchy kept, so each module's cells can be summed per unit
synth_ecp5 -top bridge_top -nowidelut -noflatten

tee -q -o $build/stat.json stat -json
