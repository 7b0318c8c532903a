# Global route

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the repaired trees
read_clocked_stage 3_2_repair

# Protect the pins of hardened blocks
foreach master $protected_blocks {
    protect_block_pins $master
    global_connect
    detailed_placement
}

# Route globally
# Metal2 and Metal3 keep room for the cells' pin access; the router fails on any overflow.
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/4_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 4_1_grt_routed

# Repair what the routes cost
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Repair antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas
check_placement

# Fill the rows with decap
fill_rows
global_connect
check_placement

# Check and save
estimate_parasitics -global_routing
report_sram_offsets
report_hold
check_clocked_constraints
check_supplies
report_stage 4_1_grt
save_stage 4_1_grt
