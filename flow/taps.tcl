# Supply taps

# Place each rail's taps on its outermost straps of the tap layer
# The taps stand on the northernmost and southernmost straps of each net, at the given shares of the core's width.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [open $build/taps.txt w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $tap_layer} continue
            lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    if {![llength $straps]} {
        error "no $tap_layer strap on $net_name"
    }
    set straps [lsort -integer -index 0 $straps]
    foreach {edge strap shares} [list north [lindex $straps end] $tap_north_shares south [lindex $straps 0] $tap_south_shares] {
        lassign $strap bottom top left right
        foreach share $shares {
            set x [expr {[$core xMin] + $share * [$core dx]}]
            if {$x < $left || $x > $right} {
                error "the $edge $net_name strap does not reach x = [expr {$x / $units}] um"
            }
            set line [format "%s %s %s %.2f %.2f" $net_name $edge $tap_layer [expr {double($x) / $units}] [expr {($bottom + $top) / 2.0 / $units}]]
            puts $channel $line
            puts "flow: tap $line"
        }
    }
}
close $channel
