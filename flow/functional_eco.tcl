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

# The free spare of one kind nearest a cell of the design
proc take_spare {kind near} {
    set block [ord::get_db_block]
    set anchor [$block findInst $near]
    if {$anchor eq "NULL"} {
        error "ECO: no cell $near to place a spare by"
    }
    lassign [$anchor getLocation] x0 y0
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $kind} continue
        if {[dict exists $::eco_taken [$inst getName]] || ![spare_free $inst]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no free $kind spare left"
    }
    dict set ::eco_taken [$best getName] 1
    return [list $best [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Use a spare cell for one cell of the change
# Pins not named keep their tie. The output's open stub net of the spare is dropped.
# Spares and their tie nets are held dont_touch against repair, which an ECO lifts for the cells it takes.
proc eco_cell {kind label near pins} {
    lassign [take_spare $kind $near] inst distance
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
    puts "flow: $label is spare [$inst getName] ($kind), [format %.1f $distance] um from $near"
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

# Read the released layout and its timing
read_corners
set release $::env(RELEASE_DIR)
read_db $release/6_eco.odb
set_wire_model
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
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
global_route -start_incremental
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

# Route only the touched nets
set touched {}
foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
}
puts "flow: rerouting [llength $touched] touched nets with [dict size $eco_cells] spare cells"
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas
set violations [count_route_violations $build/eco_drc.rpt]
puts "flow: eco router_violations $violations"
if {$violations} {
    error "the router left $violations markers"
}

# Fill the metal layers again and save under the release's stage name, so that its view and check scripts read it
density_fill -rules $release/fill.json
check_supplies
save_stage 6_eco
write_verilog $build/6_eco.v
set channel [open $build/eco_spares.txt w]
dict for {label name} $eco_cells {
    puts $channel "$label $name"
}
close $channel

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef $build/6_eco.spef
report_hold
check_clocked_constraints
report_stage eco
