# Top views for the chip

source flow/common.tcl
source flow/closing.tcl
source flow/mbt_top/setup.tcl

# Read the sign-off ECO layout and its sign-off extraction of one corner
# Each session writes one mode at one corner, because a model holds the arcs of a single set of case analysis and
# a session with several corners loaded gives the fast model slow delays.
set corner $::env(CORNER)
set mode $::env(MODE)
read_timing $corner
read_db $build/6_eco.odb
set_wire_model
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# Read the constraints without the ports' driving cell
# The timing model would count the driving cell into every arc, the clock port's included, so it is skipped while
# the constraints are read, as the partition's views do through FLOW_NO_PORT_DRIVERS.
rename ::set_driving_cell ::port_set_driving_cell
proc ::set_driving_cell {args} {
    puts "flow: driving cell left out of the timing model"
}
read_constraints constraints/${design}_$mode.sdc
rename ::set_driving_cell {}
rename ::port_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing model of this mode and corner
# The functional models keep their names, and the shift models carry the mode in file and library name.
set model [expr {$mode eq "func" ? "mbt_top_$corner" : "mbt_top_${mode}_$corner"}]
write_timing_model -library_name $model $build/$model.lib
puts "flow: wrote $build/$model.lib for mode $mode"

# Write the abstract once, from the functional slow session
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $build/mbt_top.lef
    puts "flow: wrote $build/mbt_top.lef"
}
