# Compact top floorplan

source flow/common.tcl
source flow/mbt_top/setup.tcl

# Centre and kind of the partition's westernmost TopMetal1 supply stripe
proc partition_first_stripe {} {
    set centres {}
    foreach mterm [[[ord::get_db] findMaster mbt_part] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [$mterm getSigType]]
                }
            }
        }
    }
    lindex [lsort -real -index 0 $centres] 0
}

# Read the netlist
read_layouts
read_timing slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $sdc

# Find the partitions, u_part0 first
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mbt_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
set partition_master [[ord::get_db] findMaster mbt_part]
set partition_width [expr {[$partition_master getWidth] / 1e3}]
set partition_height [expr {[$partition_master getHeight] / 1e3}]

# Size the core: the column as in the release, and the strip at its derived width
set row_height 3.78
set site_width 0.48
set step [expr {ceil(($partition_height + $channel) / $row_height) * $row_height}]
set column_height [expr {([llength $partitions] - 1) * $step + $partition_height}]
set rows [expr {int(ceil($column_height / $row_height))}]
set sites [expr {int(ceil(($west_strip + $partition_width + $channel + $strip_width) / $site_width))}]

# Widen the core until the last 10 um TopMetal1 stripe ends 2 um inside its east edge
# A stripe whose via stack reaches the edge lies under the east pins, which the router then shorts.
set west_sites [expr {ceil($west_strip / $site_width)}]
set stripe_start [expr {$west_sites * $site_width + [lindex [partition_first_stripe] 0]}]
while {fmod($sites * $site_width - $stripe_start, 37.8) < 7.0} {
    incr sites
}
puts "flow: core of $sites sites by $rows rows, strip [format %.1f $strip_width] um wide"
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site CoreSite
source flow/tracks.tcl

# Stack the partitions beside the west strip, u_part0 at the north, each in the plan's orientation
set core [$block getCoreArea]
set west [expr {[$core xMin] / 1e3 + $west_sites * $site_width}]
set top_edge [expr {[$core yMax] / 1e3}]
set bottom_edge [expr {[$core yMin] / 1e3}]
foreach name $partitions orientation $partition_orientations {
    set index [lsearch $partitions $name]
    set y [expr {$top_edge - $partition_height - $index * $step}]
    place_macro -macro_name $name -location [list $west $y] -orientation $orientation -exact
}

# Stand the SRAMs at the strip's two ends, pins facing west
# The ends carry the fewest nets across the strip, while the middle takes the partitions' results, the combiner and
# the east ports. The inertial SRAM lies below the navigation port at the north end, the beam state SRAM above the
# AXI port at the south end.
set east [expr {[$core xMax] / 1e3}]
set inertial [$block findInst $inertial_macro]
set beam_state [$block findInst $beam_state_macro]
set sram_width [expr {[[$inertial getMaster] getHeight] / 1e3}]
set sram_height [expr {[[$inertial getMaster] getWidth] / 1e3}]
place_macro -macro_name [$inertial getName] -location [list [expr {$east - $sram_width}] [expr {$top_edge - $sram_height}]] -orientation R270 -exact
if {$sram_plan eq "ends"} {
    place_macro -macro_name [$beam_state getName] -location [list [expr {$east - $sram_width}] $bottom_edge] -orientation R270 -exact
} else {
    set middle [expr {($top_edge + $bottom_edge) / 2}]
    place_macro -macro_name [$beam_state getName] -location [list [expr {$east - $sram_width}] [expr {$middle - 100.0 - $halo - $sram_height}]] -orientation R270 -exact
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

set strip_west [expr {$west + $partition_width + $channel}]

# Keep global placement out of the rows west of the column and between the partitions
# Those rows are for the sample ports' buffers, their diodes and spares. Once the strip is full, the placer spreads
# its cells there, and their nets then cross the partitions, where no horizontal layer is free.
set units [$block getDefUnits]
set column_east [expr {$west + $partition_width}]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {round($west * $units)}] [$core yMax]]
$blockage setSoft
foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
    set top [[[$block findInst $upper] getBBox] yMin]
    set bottom [[[$block findInst $lower] getBBox] yMax]
    set blockage [odb::dbBlockage_create $block [expr {round($west * $units)}] $bottom [expr {round($column_east * $units)}] $top]
    $blockage setSoft
}

# Place the sample pins of each partition beside it on the west edge
set die [$block getDieArea]
set index 0
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set_io_pin_constraint -pin_names [get_ports smp${index}_*] -region left:[expr {[$box yMin] / 1e3}]-[expr {[$box yMax] / 1e3}]
    incr index
}

# Place the beam, steering, clock and reset pins at mid-height on the east edge
set middle [expr {([$core yMin] + [$core yMax]) / 2e3}]
set east_ports [get_ports {beam_* steer_* clk rst_n}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$middle - 100.0}]-[expr {$middle + 100.0}]

# Place the navigation and test pins on the north edge, and the AXI and TAP pins on the south edge
# Both groups stay west of the SRAMs at the strip's ends.
set sram_west [expr {$east - $sram_width - $halo}]
set_io_pin_constraint -pin_names [get_ports {nav_* scan_* test_mode}] -region top:$strip_west-$sram_west
set south_east [expr {$sram_plan eq "ends" ? $sram_west : [$die xMax] / 1e3}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* aclk aresetn tck trst_n tms tdi tdo tdo_en}] -region bottom:$strip_west-$south_east
place_pins -hor_layers Metal3 -ver_layers Metal2

# Build the power grid
source flow/mbt_top/pdn.tcl

# Swap in scan flops
swap_scan_flops $scan_clocks

# Hold the units in regions: each partition's slice and delay lines beside it, the rest in bands
# Each band spans the strip east of the slabs, from north to south in the plan's order, and takes a height in
# proportion to the area of its cells, with the SRAM at its end counted in.
if {[llength $band_patterns] > 0} {
    source flow/compact/bands.tcl
    set owner [assign_regions [concat $slab_patterns $band_patterns]]
    set spare_region [lindex $band_patterns [expr {[llength $band_patterns] / 4 * 2}]]
    set unreached 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![dict exists $owner [$inst getName]]} {
            dict set owner [$inst getName] $spare_region
            incr unreached
        }
    }
    puts "flow: $unreached cells that no register reaches go to $spare_region"
    set members [dict create]
    set areas [dict create]
    dict for {cell region} $owner {
        set master [[$block findInst $cell] getMaster]
        dict lappend members $region $cell
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict set areas $region [expr {([dict exists $areas $region] ? [dict get $areas $region] : 0.0) + $area}]
    }
    set strip_east [expr {[$core xMax] / 1e3}]
    set slab_east [expr {$strip_west + $slab_share * ($strip_east - $strip_west)}]
    foreach {region globs} $slab_patterns {
        set box [[$block findInst [string map {slab u_part} $region]] getBBox]
        set y0 [expr {max($bottom_edge, [$box yMin] / 1e3 - $channel / 2)}]
        set y1 [expr {min($top_edge, [$box yMax] / 1e3 + $channel / 2)}]
        make_region $region [list [list $strip_west $y0 $slab_east $y1]] [dict get $members $region]
    }
    set sram_area [expr {($sram_width + $halo) * ($sram_height + $halo)}]
    dict set areas [lindex $band_patterns 0] [expr {[dict get $areas [lindex $band_patterns 0]] + $sram_area}]
    dict set areas [lindex $band_patterns end-1] [expr {[dict get $areas [lindex $band_patterns end-1]] + $sram_area}]
    set total 0.0
    foreach {region globs} $band_patterns {
        set total [expr {$total + [dict get $areas $region]}]
    }
    set y1 $top_edge
    foreach {region globs} $band_patterns {
        set y0 [expr {$y1 - ($top_edge - $bottom_edge) * [dict get $areas $region] / $total}]
        make_region $region [list [list $slab_east $y0 $strip_east $y1]] [dict get $members $region]
        puts "flow: band $region from [format %.1f $y0] to [format %.1f $y1] um"
        set y1 $y0
    }
}


# Hold each partition's slice beside it, in a slab at the strip's west edge
# Every unit seeds the assignment, so that each slab takes only the logic that its slice's registers reach first.
if {$slices_only} {
    source flow/compact/bands.tcl
    set owner [assign_regions [concat $slab_patterns [dict remove $unit_seeds slices]]]
    set strip_east [expr {[$core xMax] / 1e3}]
    set slab_east [expr {$strip_west + $slab_share * ($strip_east - $strip_west)}]
    foreach {region globs} $slab_patterns {
        set cells {}
        dict for {cell owner_region} $owner {
            if {$owner_region eq $region} {
                lappend cells $cell
            }
        }
        set box [[$block findInst [string map {slab u_part} $region]] getBBox]
        set y0 [expr {max($bottom_edge, [$box yMin] / 1e3 - $channel / 2)}]
        set y1 [expr {min($top_edge, [$box yMax] / 1e3 + $channel / 2)}]
        make_region $region [list [list $strip_west $y0 $slab_east $y1]] $cells
    }
}

# Hold one unit, with the logic that its registers reach first, in a band across the strip at mid-height
# The band's height gives the unit's cells the plan's density over the strip's width.
if {[llength $hub_band] > 0} {
    source flow/compact/bands.tcl
    lassign $hub_band hub_name hub_density
    set owner [assign_regions $unit_seeds]
    set cells {}
    set area 0.0
    dict for {cell region} $owner {
        if {$region ne $hub_name} continue
        lappend cells $cell
        set master [[$block findInst $cell] getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set strip_east [expr {[$core xMax] / 1e3}]
    set half [expr {$area / ($strip_east - $strip_west) / $hub_density / 2}]
    make_region $hub_name [list [list $strip_west [expr {$middle - $half}] $strip_east [expr {$middle + $half}]]] $cells
    puts "flow: band $hub_name of [format %.0f $area] um2 from [format %.1f [expr {$middle - $half}]] to [format %.1f [expr {$middle + $half}]] um"
}

# Hold registers in boxes around mid-height
# Each entry gives a name, the box's west and east edges as shares of the strip's width, its south and north edges
# in microns from mid-height, and the register patterns.
if {[llength $middle_regions] > 0} {
    source flow/compact/bands.tcl
    set strip_east [expr {[$core xMax] / 1e3}]
    set width [expr {$strip_east - $strip_west}]
    foreach {region west_share east_share south north globs} $middle_regions {
        set cells {}
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            foreach glob $globs {
                if {[string match $glob $name]} {
                    lappend cells [$inst getName]
                    break
                }
            }
        }
        make_region $region [list [list [expr {$strip_west + $west_share * $width}] [expr {$middle + $south}] \
            [expr {$strip_west + $east_share * $width}] [expr {$middle + $north}]]] $cells
    }
}

# Check and save
check_macros $macro_orientations
check_supplies
save_stage 1_floorplan
