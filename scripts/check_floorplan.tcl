# Floorplan and scan target check

source flow/common.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set failures 0

# Report one target
proc judge {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

# Read the placed design
read_timing slow
read_db $::env(LAYOUT_DB)
read_constraints $sdc
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
puts "check: $level from $::env(LAYOUT_DB)"

# Read the level's own targets
source scripts/check_floorplan_$level.tcl

# Collect the macros by name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}

# Find a macro by name
proc macro {name} {
    dict get $::macros $name
}

# Convert database units to microns
proc microns {value} {
    expr {double($value) / $::units}
}

# Read the specification's layers
set limits_file [open signoff/$level.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> supply_layer

# Check the routing layers and the port pins' layers
judge [expr {[lindex [split $signal_layers -] 1] eq $top_layer}] "signal layers $signal_layers end at $top_layer"
set tech [[ord::get_db] getTech]
judge [expr {[$block getMaxRoutingLayer] == [[$tech findLayer $top_layer] getRoutingLevel]}] "the placed design routes up to $top_layer"
set highest 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers [[$box getTechLayer] getName]
            } else {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
judge [expr {$highest <= [[$tech findLayer $top_layer] getRoutingLevel]}] "no signal pin lies above $top_layer"
judge [expr {[lsort -unique $supply_layers] eq $supply_layer}] "supply pins on $supply_layer alone"

# Check the macros' orientations
dict for {name inst} $macros {
    set wanted ""
    dict for {pattern orientation} $macro_orientations {
        if {[string match $pattern $name]} {
            set wanted $orientation
        }
    }
    judge [expr {[$inst getOrient] eq $wanted}] "$name stands in $wanted"
}

# Check the keep-outs: no standard cell within a halo of a macro
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {name macro_inst} $macros {
        set keep [$macro_inst getBBox]
        set reach [expr {round($halo * $units) - 1}]
        if {[$box xMin] < [$keep xMax] + $reach && [$keep xMin] - $reach < [$box xMax] && [$box yMin] < [$keep yMax] + $reach && [$keep yMin] - $reach < [$box yMax]} {
            incr crowded
        }
    }
}
judge [expr {$crowded == 0}] "no standard cell within $halo um of a macro ($crowded found)"

# Edge of the die that a port's pin lies on
proc port_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    set gaps [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    set least ""
    foreach {edge gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set best $edge
            set least $gap
        }
    }
    return $best
}

# Check the pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$bterm getName]]
    set wanted ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {[port_edge $bterm] ne $wanted} {
        lappend misplaced "$name on [port_edge $bterm]"
    }
}
judge [expr {[llength $misplaced] == 0}] "every port on its edge [lrange $misplaced 0 4]"

# Check the level's own floorplan targets
check_level_targets

# What drives a net, seen through repeaters: {port NAME}, {cell INSTANCE} or {open {}}
proc net_source {net} {
    while {1} {
        if {$net eq "NULL"} {
            return {open {}}
        }
        if {[$net getFirstOutput] eq "NULL"} {
            return [list port [string map {\\ {}} [[lindex [$net getBTerms] 0] getName]]]
        }
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return [list cell $inst]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Check the chains: walk each from its scan output back to its scan input
set chained {}
foreach {clock chains} $scan_plan {
    set domain [domain_registers $clock]
    foreach chain $chains {
        lassign $chain input output
        lassign [net_source [[find_port $output] getNet]] kind gate
        lassign [net_source [[$gate findITerm B] getNet]] kind inst
        set last [$inst getName]
        set members {}
        set foreign 0
        while {$kind eq "cell" && [$inst findITerm SCD] ne "NULL"} {
            lappend members [$inst getName]
            if {[$inst getName] ni $domain} {
                incr foreign
            }
            lassign [net_source [[$inst findITerm SCD] getNet]] kind inst
        }
        judge [expr {$kind eq "port" && $inst eq $input}] "chain $input to $output is whole ([llength $members] flops)"
        judge [expr {$foreign == 0}] "chain $input to $output stays on $clock"
        judge [expr {![synchronizer_first_stage $last]}] "chain $input to $output does not end on a synchronizer's first stage"
        lappend chained {*}$members
    }
    set missing 0
    foreach name $domain {
        if {$name ni $chained} {
            incr missing
        }
    }
    judge [expr {$missing == 0}] "every $clock register is in a chain ($missing left out)"
}

# Check that no register outside the scanned domains is a scan flop
set stray 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst getName] ni $chained} {
        incr stray
    }
}
judge [expr {$stray == 0}] "no scan flop outside the chains ($stray found)"

# End with the verdict
if {$failures} {
    puts "check: $failures targets missed"
    exit 1
}
puts "check: all targets met"
