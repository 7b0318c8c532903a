# Timing ECO on the routed layout

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the routes with extracted wires
read_corners
read_db $build/5_1_route.odb
set_wire_model

# Time the extracted wires
# Extraction alone leaves the timer without wires until the file is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef $build/5_2_eco.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
report_stage 5_2_eco_routed
report_hold

# Repair the misses on the routed layout, then route the touched nets again
# Hold short of the margin counts as a miss, because metal fill comes later and slows the SRAM inputs' hold. The
# fill cells come out first to give repair room, and go back once the cells are legal. Setup is repaired to the
# level's margin, at least 50 ps beyond zero, because the hold buffers that follow and the fill both take some of
# it back, and a pass that still misses half the margin on the new routes is followed by a second one. A level
# whose flow reads routed setup better than sign-off gives a routed margin of its own.
if {[info exists routed_setup_margin]} {
    set setup_margin $routed_setup_margin
}
set setup_margin [expr {max($setup_margin, 0.05)}]
set passes 0
while {$passes < 2 && ([sta::worst_slack -max] < $setup_margin / 2 || [sta::worst_slack -min] < $eco_hold_margin)} {
    incr passes
    remove_row_fill
    global_route -start_incremental
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    fill_rows
    global_connect
    check_placement
    detailed_route -output_drc $build/5_2_eco_drc.rpt -verbose 1
    puts "flow: 5_2_eco pass $passes router_violations [count_route_violations $build/5_2_eco_drc.rpt]"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_2_eco.spef
    read_spef $build/5_2_eco.spef
    report_hold
    puts "flow: 5_2_eco pass $passes wns_ns [format %.3f [sta::worst_slack -max]]"
}
if {!$passes} {
    puts "flow: 5_2_eco has nothing to repair"
}

# Check and save
check_supplies
report_stage 5_2_eco
save_stage 5_2_eco
