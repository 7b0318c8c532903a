# Partition floorplan targets

# Pin sides
set pin_sides {
    smp_* west
    * east
}

# Check utilization, and the SRAMs against the north and south edges, flush west
# The outline is sized for 52% once routed, so a placed layout, still short of the tree, spares and port buffers,
# is not held to it. The routed layout is held to it by the utilization check of the final stage.
proc check_level_targets {} {
    global core table_macro history_macro
    set utilization [expr {[standard_cell_area] / [row_area]}]
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        judge [expr {abs($utilization - 0.52) <= 0.02}] "utilization [format %.3f $utilization] within 0.02 of 0.52"
    } else {
        puts "check: note  utilization [format %.3f $utilization] of a placed layout is not judged; make check-utilization CHECK_STAGE=final holds the routed one"
    }
    set table [[macro $table_macro] getBBox]
    set history [[macro $history_macro] getBBox]
    judge [expr {[$table yMax] == [$core yMax] && [$table xMin] == [$core xMin]}] "phase table against the north edge, flush west"
    judge [expr {[$history yMin] == [$core yMin] && [$history xMin] == [$core xMin]}] "history against the south edge, flush west"
}
