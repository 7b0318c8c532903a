# Partition views for the top

source flow/common.tcl
source flow/mbt_part/setup.tcl

# Read the placement at one corner
# The ports' driving cell stays out, because the timing model would count it into every arc. The test pins stay free,
# so that the model keeps the scan arcs.
set corner $::env(CORNER)
read_timing $corner
read_db $build/2_place.odb
set ::env(FLOW_NO_PORT_DRIVERS) 1
set ::env(FLOW_TEST_PINS_FREE) 1
read_constraints $sdc
set_wire_model
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -library_name mbt_part_$corner $build/mbt_part_$corner.lib
puts "flow: wrote $build/mbt_part_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef $build/mbt_part.lef
    puts "flow: wrote $build/mbt_part.lef"
}
