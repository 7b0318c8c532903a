# Partition views for the top

source flow/common.tcl
source flow/closing.tcl
source flow/mbt_part/setup.tcl

# Read the filled layout and the sign-off extraction of one corner
# The ports' driving cell stays out, because the timing model would count it into every arc. The test pins stay free,
# so that the model keeps the scan arcs.
set corner $::env(CORNER)
read_timing $corner
read_db $build/final.odb
set_wire_model
read_spef $::env(VIEW_SPEF)
set ::env(FLOW_NO_PORT_DRIVERS) 1
set ::env(FLOW_TEST_PINS_FREE) 1
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name mbt_part_$corner $build/mbt_part_$corner.lib
puts "flow: wrote $build/mbt_part_$corner.lib"

# Write the abstract once, from the slow session
# The abstract merges the TopMetal1 supply stripes into one obstruction over the whole partition, which would bar
# the top's stripes on the same centre lines and its signals between them. The partition routes no signal on
# TopMetal1, so that obstruction is dropped and the stripes stay as pins.
# On Metal1 to Metal5 the abstract follows the partition's shapes, and the top routed in the gaps it left near the
# edges, 0.21 um from the partition's fill, where the kit asks 0.42 um (top-signoff-2). Those layers also get one
# obstruction each over the whole outline but a band as deep as the pins, so the top reaches the pins and stays
# clear of the fill inside. The shapes stay too, since the partition's own wires run in the band (top-signoff-3).
if {$corner eq "slow"} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set die_box [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
        [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
    lassign $die_box die_x0 die_y0 die_x1 die_y1

    # Check that every signal pin lies within the band
    set pin_band 0.8
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set depth [expr {min([$box xMax] / double($unit) - $die_x0, $die_x1 - [$box xMin] / double($unit), \
                    [$box yMax] / double($unit) - $die_y0, $die_y1 - [$box yMin] / double($unit))}]
                if {$depth > $pin_band} {
                    error "pin [$term getName] reaches $depth um inside the outline, beyond the $pin_band um band"
                }
            }
        }
    }

    write_abstract_lef $build/mbt_part.lef
    set channel [open $build/mbt_part.lef]
    set lines [split [read $channel] \n]
    close $channel
    set solid {Metal1 Metal2 Metal3 Metal4 Metal5}
    set kept {}
    set obstruction 0
    set dropping 0
    set dropped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            foreach layer $solid {
                lappend kept "    LAYER $layer ;"
                lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$die_x0 + $pin_band}] \
                    [expr {$die_y0 + $pin_band}] [expr {$die_x1 - $pin_band}] [expr {$die_y1 - $pin_band}]]
            }
            set obstruction 0
            set dropping 0
        } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set dropping [expr {$layer eq "TopMetal1"}]
            if {$dropping} {
                lappend dropped $layer
            }
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    if {"TopMetal1" ni $dropped} {
        error "the abstract has no TopMetal1 obstruction to drop"
    }
    set channel [open $build/mbt_part.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "flow: wrote $build/mbt_part.lef without its TopMetal1 obstruction, Metal1 to Metal5 obstructed but the shapes in a $pin_band um band"

    # Write the netlist of cells, decap included, for the top's LVS of the partition's inside
    # The SRAM stays a black box there, so the netlist carries its pin list alone, taken from the kit's netlist.
    set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram_cdl $cells/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl
    write_cdl -include_fillers -masters [list $cells/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $sram_cdl] $build/mbt_part.cdl
    set channel [open $sram_cdl]
    set header {}
    foreach line [split [read $channel] \n] {
        if {[llength $header] && ![string match +* $line]} break
        if {[llength $header] || [regexp -nocase {^\.subckt\s+RM_IHPSG13_1P_256x64_c2_bm_bist\s} $line]} {
            lappend header $line
        }
    }
    close $channel
    if {![llength $header]} {
        error "no subcircuit RM_IHPSG13_1P_256x64_c2_bm_bist in $sram_cdl"
    }
    set channel [open $build/mbt_part.cdl a]
    puts $channel "\n[join $header \n]\n.ENDS"
    close $channel
    puts "flow: wrote $build/mbt_part.cdl with the SRAM as a black box"
}
