# Flow and sign-off extraction side by side

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
set stage $::env(CORRELATION_STAGE)
set signoff_parasitics $::env(CORRELATION_PARASITICS)
set signoff_spefs [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]

# Report the worst setup and hold slack of each corner under one extraction
proc report_corners {source} {
    foreach corner {slow fast} {
        set setup [format %.3f [sta::worst_slack -max -corner $corner]]
        set hold [format %.3f [sta::worst_slack -min -corner $corner]]
        puts "flow: correlation $source $corner setup_ns $setup hold_ns $hold"
    }
}

# Time the layout with the flow's own extraction
read_corners
read_db $build/$stage.odb
set_wire_model
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.correlation.spef
read_spef $build/$stage.correlation.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
report_corners flow

# Time it again with the sign-off command's extraction of the same layout
dict for {corner file} $signoff_spefs {
    if {![file exists $signoff_parasitics/$file]} {
        error "no sign-off extraction $signoff_parasitics/$file"
    }
    read_spef -corner $corner $signoff_parasitics/$file
}
report_corners signoff
