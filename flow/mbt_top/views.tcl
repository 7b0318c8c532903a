# Top views for the chip

source flow/common.tcl
source flow/closing.tcl
source flow/mbt_top/setup.tcl

# Read the filled layout and its extracted wires at one corner
set corner $::env(CORNER)
read_timing $corner
read_db $build/final.odb
set_wire_model
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name mbt_top_$corner $build/mbt_top_$corner.lib
puts "flow: wrote $build/mbt_top_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef $build/mbt_top.lef
    puts "flow: wrote $build/mbt_top.lef"
}
