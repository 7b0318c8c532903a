# Spare cells

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the placement
read_timing slow
read_db $build/2_place.odb
read_constraints $sdc
set_wire_model

# Add the spare clusters and legalize
insert_spares $spare_kinds $spare_clock $spare_pitch
global_connect
detailed_placement
check_placement
check_spare_reach $spare_kinds $spare_reach

# Check and save
estimate_parasitics -placement
check_constrained
check_macros $macro_orientations
check_supplies
report_stage 2_2_spares
save_stage 2_2_spares
