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
density_fill -rules $build/fill.json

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
