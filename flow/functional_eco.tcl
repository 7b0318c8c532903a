# Functional ECO on a released layout

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Net named in the change: an existing net by name, the net on an existing pin, a tie, or a new net
proc eco_net {spec} {
    set block [ord::get_db_block]
    if {[regexp {^pin:(.+)/([^/]+)$} $spec -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "ECO: no cell $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: pin $spec has no net"
        }
        return [$iterm getNet]
    }
    if {[regexp {^net:(.+)$} $spec -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name"
        }
        return $net
    }
    if {[regexp {^new:(.+)$} $spec -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            puts "flow: new net $name"
        }
        return $net
    }
    error "ECO: net '$spec' is neither pin:, net: nor new:"
}

# Whether a spare cell is still free: its inputs on its cluster's tie net, its output open
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
            return 0
        }
    }
    return 1
}

# Other nets' Metal1 and Metal2 shapes over the spare cells' outputs, in bins
# The wires of every net that the change does not touch stay as they are, so a spare output that they cover can
# only be reached by moving them. Each spare's own tie net is left out, since it is rerouted once the spare is used.
set via_clearance 0.35
set reach_bin 5000

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

proc output_boxes {inst} {
    set boxes {}
    set transform [$inst getTransform]
    foreach pin [[[output_pin $inst] getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc index_spare_outputs {} {
    global reach_bin
    set block [ord::get_db_block]
    set margin [expr {int($::via_clearance * [$block getDbUnitsPerMicron]) + $reach_bin}]
    set wanted [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach box [output_boxes $inst] {
            lassign $box x0 y0 x1 y1
            for {set bx [expr {($x0 - $margin) / $reach_bin}]} {$bx <= ($x1 + $margin) / $reach_bin} {incr bx} {
                for {set by [expr {($y0 - $margin) / $reach_bin}]} {$by <= ($y1 + $margin) / $reach_bin} {incr by} {
                    dict set wanted $bx,$by 1
                }
            }
        }
    }
    set ::reach_index [dict create]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
            } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set bx [expr {$x0 / $reach_bin}]} {$bx <= $x1 / $reach_bin} {incr bx} {
                for {set by [expr {$y0 / $reach_bin}]} {$by <= $y1 / $reach_bin} {incr by} {
                    if {[dict exists $wanted $bx,$by]} {
                        dict lappend ::reach_index $bx,$by [list $x0 $y0 $x1 $y1 $name]
                    }
                }
            }
        }
    }
}

# Spots on a spare's output where a via lands clear of other nets, on a 0.05 um grid
proc free_output_spots {inst} {
    global reach_bin
    if {![info exists ::reach_index]} {
        index_spare_outputs
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set clearance [expr {int($::via_clearance * $unit)}]
    set step [expr {int(0.05 * $unit)}]
    set tie [regsub {_[^_]+_[0-9]+$} [$inst getName] {}]_low
    set free 0
    foreach box [output_boxes $inst] {
        lassign $box x0 y0 x1 y1
        set near {}
        for {set bx [expr {($x0 - $clearance) / $reach_bin}]} {$bx <= ($x1 + $clearance) / $reach_bin} {incr bx} {
            for {set by [expr {($y0 - $clearance) / $reach_bin}]} {$by <= ($y1 + $clearance) / $reach_bin} {incr by} {
                if {![dict exists $::reach_index $bx,$by]} continue
                foreach shape [dict get $::reach_index $bx,$by] {
                    if {[lindex $shape 4] ne $tie} {
                        lappend near $shape
                    }
                }
            }
        }
        for {set x [expr {$x0 + $step}]} {$x < $x1} {incr x $step} {
            for {set y [expr {$y0 + $step}]} {$y < $y1} {incr y $step} {
                set clear 1
                foreach shape $near {
                    lassign $shape sx0 sy0 sx1 sy1
                    if {$sx1 > $x - $clearance && $sx0 < $x + $clearance && $sy1 > $y - $clearance && $sy0 < $y + $clearance} {
                        set clear 0
                        break
                    }
                }
                incr free $clear
            }
        }
    }
    return $free
}

# The free spare of one kind nearest a cell of the design, with room for a via on its output
proc take_spare {kind near} {
    set block [ord::get_db_block]
    set anchor [$block findInst $near]
    if {$anchor eq "NULL"} {
        error "ECO: no cell $near to place a spare by"
    }
    lassign [$anchor getLocation] x0 y0
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $kind} continue
        if {[dict exists $::eco_taken [$inst getName]] || ![spare_free $inst]} continue
        lassign [$inst getLocation] x y
        lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance inst
        set spots [free_output_spots $inst]
        if {$spots == 0} {
            puts "flow: passed over [$inst getName], whose output other wires cover"
            continue
        }
        dict set ::eco_taken [$inst getName] 1
        return [list $inst [expr {double($distance) / [$block getDbUnitsPerMicron]}] $spots]
    }
    error "ECO: no free $kind spare left with a reachable output"
}

# Use a spare cell for one cell of the change
# Pins not named keep their tie. The output's open stub net of the spare is dropped.
# Spares and their tie nets are held dont_touch against repair, which an ECO lifts for the cells it takes.
proc eco_cell {kind label near pins} {
    lassign [take_spare $kind $near] inst distance spots
    $inst setDoNotTouch 0
    foreach {pin spec} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $kind has no pin $pin"
        }
        set net [eco_net $spec]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
            dict set ::eco_nets [$old getName] 1
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $iterm connect $net
        dict set ::eco_nets [$net getName] 1
    }
    dict set ::eco_cells $label [$inst getName]
    puts "flow: $label is spare [$inst getName] ($kind), [format %.1f $distance] um from $near, $spots free via spots on its output"
}

# Move an existing pin to another net
proc eco_rewire {inst_name pin spec} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [eco_net $spec]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_nets [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set ::eco_nets [$net getName] 1
    puts "flow: $inst_name/$pin moved to [$net getName]"
}

# Read the released layout
set release $::env(RELEASE_DIR)
read_db $release/6_eco.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set placements [dict create]
foreach inst [$block getInsts] {
    dict set placements [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the metal fill off, so that the new wires can pass
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "flow: removed $fills metal fill shapes"

# Make the change
set eco_taken [dict create]
set eco_nets [dict create]
set eco_cells [dict create]
source $::env(ECO_CHANGE)

# Hold the base layers
# A metal-only change moves, adds and removes no cell.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placements $name] || [dict get $placements $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "flow: cell $name is new or changed"
    }
}
if {$moved || [llength [$block getInsts]] != $cells_before} {
    error "ECO: $moved cells new, moved or changed, and [expr {[llength [$block getInsts]] - $cells_before}] added; a metal-only change keeps them"
}

# Take the wires off the touched nets and write the layout for the router's session
set channel [open $build/eco_touched.txt w]
set touched 0
foreach name [lsort [dict keys $eco_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
    incr touched
}
close $channel
puts "flow: $touched touched nets with [dict size $eco_cells] spare cells"
write_def $build/eco_open.def
set channel [open $build/eco_spares.txt w]
dict for {label name} $eco_cells {
    puts $channel "$label $name"
}
close $channel
puts "flow: wrote $build/eco_open.def"
