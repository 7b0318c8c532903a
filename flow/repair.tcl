# Timing repair behind the tree

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the trees at both corners
read_clocked_stage 3_1_cts

# Buffer every port
buffer_ports
buffer_bare_ports

# Repair slew, load and fanout
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
detailed_placement

# Repair setup, then hold
# The hold margin covers the gap between estimated and extracted wires at the SRAM inputs, which need the most.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Check and save
estimate_parasitics -placement
report_sram_offsets
report_hold
check_clocked_constraints
check_supplies
report_stage 3_2_repair
save_stage 3_2_repair
