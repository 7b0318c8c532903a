# Top placement

source flow/common.tcl
source flow/mbt_top/setup.tcl

# Read the global placement
read_timing slow
read_db $build/2_1_global.odb
read_constraints $sdc
set_wire_model

# Buffer high fan-out nets and legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Check and save
estimate_parasitics -placement
check_constrained
check_macros $macro_orientations
check_supplies
report_stage 2_place
save_stage 2_place
