# Placement regions of the compact top

# Give every standard cell the region of the nearest named register
# Synthesis keeps the hierarchy only in register names, so each region is seeded with the registers whose names
# match its patterns, and the logic between registers joins the region that reaches it first, net by net. Clock,
# reset, scan enable and other nets of more than 32 pins carry no membership.
proc assign_regions {patterns} {
    set block [ord::get_db_block]
    set owner [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach {region globs} $patterns {
            foreach glob $globs {
                if {[string match $glob $name]} {
                    dict set owner [$inst getName] $region
                    lappend frontier $inst
                    break
                }
            }
            if {[dict exists $owner [$inst getName]]} break
        }
    }
    puts "flow: [llength $frontier] registers seed the regions"
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            set region [dict get $owner [$inst getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $owner [$neighbour getName]] || [[$neighbour getMaster] isBlock]} continue
                    dict set owner [$neighbour getName] $region
                    lappend next $neighbour
                }
            }
        }
        set frontier $next
    }
    return $owner
}

# Make one region of boxes in microns and put its cells in a group
proc make_region {name boxes cells} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst [$block findInst $cell]
    }
    puts "flow: region $name holds [llength $cells] cells"
}
