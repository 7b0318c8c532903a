# ECO routing with the other wires held

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl

# Read the opened layout
# This is a scratch session: the held nets are made special here only, and the routed nets go back as DEF text.
read_layouts
read_def $build/eco_open.def
set_wire_model
set block [ord::get_db_block]
set touched [dict create]
set channel [open $build/eco_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# Hold every other net as special wiring
# The router moves the neighbours of an incremental change even where their wires are fixed, but it leaves special
# nets and their wiring alone. So each other net becomes special and its wires special wires of the same shapes.
proc hold_net {net} {
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    return 1
}

set held {}
set routing 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} {
        incr routing
        continue
    }
    hold_net $net
    lappend held $net
}
puts "flow: held [llength $held] nets as special wiring, routing $routing touched nets"
if {$routing != [dict size $touched]} {
    error "ECO: [dict size $touched] touched nets listed, $routing found"
}

# Route the touched nets
global_route
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
set violations [count_route_violations $build/eco_drc.rpt]
puts "flow: eco router_violations $violations"
if {$violations} {
    error "the router left $violations markers"
}

# Check that the new wires reach every pin of the touched nets
# A pin that the held wires wall in can be left open without a marker, so each pin must overlap a wire or via
# shape of its own net on one of its layers.
proc unreached_pins {net} {
    set shapes {}
    set shape [odb::dbShape]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set items [odb::dbWireShapeItr]
        $items begin $wire
        while {[$items next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    set unreached {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        set reached 0
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                foreach item $shapes {
                    lassign $item layers x0 y0 x1 y1
                    if {[$layer getName] in $layers && $x0 <= [$rect xMax] && $x1 >= [$rect xMin] && $y0 <= [$rect yMax] && $y1 >= [$rect yMin]} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend unreached [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $unreached
}

set open_pins {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open_pins {*}[unreached_pins $net]
}
if {[llength $open_pins]} {
    error "ECO: the new wires reach no shape of [llength $open_pins] pins: $open_pins"
}
puts "flow: the new wires reach every pin of the [dict size $touched] touched nets"

# Write the routed nets
# The held nets' special wires go first, because DEF would list them as special nets with no routed wire.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $build/eco_routed.def
puts "flow: wrote $build/eco_routed.def"
