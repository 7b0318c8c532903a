# Finish the ECO layout

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the spliced layout with its timing
read_corners
read_layouts
read_def $build/eco_spliced.def
set_wire_model
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
check_antennas

# Fill the metal layers again and save under the release's stage name, so that its view and check scripts read it
set release $::env(RELEASE_DIR)
density_fill -rules $release/fill.json
check_supplies
save_stage 6_eco
write_verilog $build/6_eco.v

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef $build/6_eco.spef
report_hold
check_clocked_constraints
report_stage eco
