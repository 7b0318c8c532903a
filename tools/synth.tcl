# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synthesis: $top into $out"

# Pin the thread count
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Keep scan flops, tie-offs and the platform's excluded cells out
# Scan flops come in after the floorplan, where the layout swaps every plain flop for its scan twin.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text
# Constant and equal registers stay, so that the sign-off register match and the scan chains see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, hardened blocks as boxes
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$::env(SYNTH_SOURCES)
link_design $top

# Read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build
file mkdir $out.stages
synthesize -stages $out.stages

# Report and write
report_results
report_cell_usage
report_checks -path_count 5 -format end
report_wns
report_tns
write_verilog -noattr $out
puts "synthesis: done"
