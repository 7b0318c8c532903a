# Top global placement

source flow/common.tcl
source flow/mbt_top/setup.tcl

# Read the floorplan
read_timing slow
read_db $build/1_floorplan.odb
read_constraints $sdc
set_wire_model

# Place globally
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# Drop the placement regions, which guide global placement only
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Stitch the scan chains
stitch_scan_chains $scan_plan
global_connect

# Check and save
check_constrained
check_macros $macro_orientations
check_supplies 0
estimate_parasitics -placement
report_stage 2_1_global
save_stage 2_1_global
write_verilog $build/2_1_global.v
