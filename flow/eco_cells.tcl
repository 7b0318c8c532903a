# Cell bookkeeping of an ECO on a placed or routed layout
# The sign-off ECO stage and the trials beside the releases record the cells before their edits, legalize only the
# cells that the edits added or changed, and route again the nets of those cells.

# Record each cell's master, place and nets
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets [$inst getPlacementStatus]]
    }
    return $states
}

# Nets of the cells that are new or whose master, place or nets changed
proc changed_nets {before} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location old_nets
            set current {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                lappend current [expr {$net eq "NULL" ? "" : [$net getName]}]
            }
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $old_nets eq $current} continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict values $nets
}

# Legalize only new and changed cells
# Cells that the ECO left alone are locked while the placer runs, so that their wires stay, and get their status back.
proc legalize_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [[$inst getMaster] isBlock]} continue
        lassign [dict get $before $name] master location nets status
        if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Take the wires off the nets of new and changed cells, and return those nets for routing again
proc unroute_changed_nets {before} {
    set touched [changed_nets $before]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $touched
}
