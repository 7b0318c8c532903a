# Clock trees

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the placement with spares
read_corners
read_db $build/2_2_spares.odb
read_constraints $sdc
set_wire_model
estimate_parasitics -placement

# Take the SRAM clock pins off the tree
# The tree builder ignores latency on pins, so the SRAMs join an early node of the tree once it stands.
set detached [detach_sram_clocks]

# Build the trees
# The fanout limit of 8 binds the clock nets too, so no cluster holds more. A skew limit stops the builder from
# spending skew on timing, which would pull port registers away from the mean arrival.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_skew -apply_ndr none
set_propagated_clock [all_clocks]
foreach clock $bare_clocks {
    buffer_bare_clock $clock
}
estimate_parasitics -placement

# Balance the clocks that meet across the AXI boundary
foreach {early late} $balanced_clocks {
    balance_clocks $early $late $balance_tolerance
}

# Clock the SRAMs ahead of their registers
attach_sram_clocks $detached clk [expr {$sram_offset + $sram_wire_allowance}] $sram_reach
report_sram_offsets

# Legalize the new cells
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew

# Check and save
check_macros $macro_orientations
check_supplies
report_stage 3_1_cts
save_stage 3_1_cts
