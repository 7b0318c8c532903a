# Metal fill and final files

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the routed layout
read_corners
read_db $build/5_2_eco.odb
set_wire_model

# Fill the metal layers to their density rules
# A level with a fill keep-out fills only inside its die shrunk by that margin. The top routes to a partition's
# pins in a band along its outline, and the partition's fill there stood 0.21 to 0.34 um from the top's wires,
# against the kit's 0.42 um between fill and metal (top-signoff-2: M2Fil.c to M5Fil.c and M5.e).
if {[info exists fill_keepout]} {
    set die [[ord::get_db_block] getDieArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set fill_area [list [expr {[$die xMin] / double($unit) + $fill_keepout}] [expr {[$die yMin] / double($unit) + $fill_keepout}] \
        [expr {[$die xMax] / double($unit) - $fill_keepout}] [expr {[$die yMax] / double($unit) - $fill_keepout}]]
    puts "flow: fill inside $fill_area, $fill_keepout um from the die's edges"
    density_fill -rules $build/fill.json -area $fill_area
} else {
    density_fill -rules $build/fill.json
}

# Save the layout and its netlist before extraction
save_stage final
write_verilog $build/final.v

# Report the supply taps of a level that has them
if {[info exists tap_layer]} {
    source flow/taps.tcl
}

# Extract the wires with fill and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
report_sram_offsets
report_hold
report_clock_skew
check_clocked_constraints
report_stage final
write_sdc $build/final.sdc
