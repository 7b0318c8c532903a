# Partition floorplan targets

# Pin sides
set pin_sides {
    smp_* west
    * east
}

# Check utilization, and the SRAMs against the north and south edges, flush west
proc check_level_targets {} {
    global core table_macro history_macro
    set utilization [expr {[standard_cell_area] / [row_area]}]
    judge [expr {abs($utilization - 0.52) <= 0.02}] "utilization [format %.3f $utilization] within 0.02 of 0.52"
    set table [[macro $table_macro] getBBox]
    set history [[macro $history_macro] getBBox]
    judge [expr {[$table yMax] == [$core yMax] && [$table xMin] == [$core xMin]}] "phase table against the north edge, flush west"
    judge [expr {[$history yMin] == [$core yMin] && [$history xMin] == [$core xMin]}] "history against the south edge, flush west"
}
