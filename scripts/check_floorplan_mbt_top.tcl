# Top floorplan targets

# Pin sides
set pin_sides {
    smp* west
    beam_* east
    steer_* east
    clk east
    rst_n east
    nav_* north
    scan_* north
    test_mode north
    * south
}

# Check the partition column, the SRAMs at the east edge and the sample pins beside their partitions
proc check_level_targets {} {
    global core die block inertial_macro beam_state_macro
    set column {}
    dict for {name inst} $::macros {
        if {[[$inst getMaster] getName] eq "mbt_part"} {
            lappend column [list $name [$inst getBBox]]
        }
    }
    set column [lsort -dictionary -index 0 $column]
    set previous ""
    set index 0
    foreach item $column {
        lassign $item name box
        set offset [microns [expr {[$box xMin] - [$core xMin]}]]
        judge [expr {abs($offset - $::west_strip) < 0.48}] "$name [format %.2f $offset] um from the west edge, behind the port buffer rows of $::west_strip um"
        if {$previous ne ""} {
            set gap [microns [expr {[$previous yMin] - [$box yMax]}]]
            judge [expr {$gap > 0 && $gap <= 40.0}] "$name [format %.2f $gap] um below the one before, at most 40"
        }
        set low 0
        set high 0
        foreach bterm [$block getBTerms] {
            if {![string match smp${index}_* [$bterm getName]]} continue
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            if {[$pin yMin] >= [$box yMin] && [$pin yMax] <= [$box yMax]} {
                incr low
            } else {
                incr high
            }
        }
        judge [expr {$low > 0 && $high == 0}] "smp${index}_* pins beside $name ($high elsewhere)"
        set previous $box
        incr index
    }
    judge [expr {[llength $column] == 4 && [[lindex $column 0 1] yMax] == [$core yMax]}] "u_part0 at the north of a column of four"
    set inertial [[macro $inertial_macro] getBBox]
    set beam_state [[macro $beam_state_macro] getBBox]
    judge [expr {[$inertial xMax] == [$core xMax] && [$inertial yMax] == [$core yMax]}] "inertial SRAM in the north-east corner"
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    judge [expr {[$beam_state xMax] == [$core xMax] && [$beam_state yMax] < $middle}] "beam state SRAM against the east edge below the middle"

    # A derivative's plan: the strip's width, the SRAMs at its ends and the edge ports west of them
    if {[info exists ::strip_width]} {
        set column_east [[[macro u_part0] getBBox] xMax]
        set strip [expr {[microns [expr {[$core xMax] - $column_east}]] - $::channel}]
        judge [expr {$strip >= $::strip_width && $strip < $::strip_width + 7.5}] "strip [format %.2f $strip] um wide for a plan of $::strip_width um"
    }
    if {[info exists ::sram_plan] && $::sram_plan eq "ends"} {
        judge [expr {[$beam_state xMax] == [$core xMax] && [$beam_state yMin] == [$core yMin]}] "beam state SRAM in the south-east corner"
        set reach [expr {min([$inertial xMin], [$beam_state xMin]) - round($::halo * $::units)}]
        set beyond {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || [port_edge $bterm] ni {north south}} continue
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            if {([$pin xMin] + [$pin xMax]) / 2 > $reach} {
                lappend beyond [string map {\\ {}} [$bterm getName]]
            }
        }
        judge [expr {[llength $beyond] == 0}] "north and south ports west of the SRAMs' halos [lrange $beyond 0 4]"
    }
}
