# Top floorplan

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
puts "flow: [llength $partitions] partitions of [format %.1f $partition_width] by [format %.1f $partition_height] um"

# Measure the top's own cells as they will be with scan flops
set cell_area [standard_cell_area]
foreach clock $scan_clocks {
    foreach name [domain_registers $clock] {
        set master [[$block findInst $name] getMaster]
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set cell_area [expr {$cell_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
puts "flow: the top's standard cells with scan flops take [format %.0f $cell_area] um2"

# Size the core: the partition column, a channel, and the strip east of it
# The column sets the height. The strip holds the SRAMs with their halos and the top's cells at the strip utilization.
set row_height 3.78
set site_width 0.48
set step [expr {ceil(($partition_height + $channel) / $row_height) * $row_height}]
set column_height [expr {([llength $partitions] - 1) * $step + $partition_height}]
set rows [expr {int(ceil($column_height / $row_height))}]
set sram_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "mbt_part"} {
        set sram_area [expr {$sram_area + ([$master getWidth] / 1e3 + $halo) * ([$master getHeight] / 1e3 + $halo)}]
    }
}
set strip_width [expr {($cell_area * $growth / $strip_utilization + $sram_area) / ($rows * $row_height)}]
set sites [expr {int(ceil(($west_strip + $partition_width + $channel + $strip_width) / $site_width))}]

# Widen the core until the last 10 um TopMetal1 stripe ends 2 um inside its east edge
# The grid draws every stripe whose centre line lies in the core, and one that reaches the edge puts its via stack
# under the east pins, which the router then shorts (top-route-13).
set west_sites [expr {ceil($west_strip / $site_width)}]
set stripe_start [expr {$west_sites * $site_width + [lindex [partition_first_stripe] 0]}]
while {fmod($sites * $site_width - $stripe_start, 37.8) < 7.0} {
    incr sites
}
puts "flow: core of $sites sites by $rows rows, strip [format %.1f $strip_width] um wide"
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site CoreSite
source flow/tracks.tcl

# Stack the partitions beside the west strip, u_part0 at the north
# The channels are rounded up to whole rows, so the partitions stand at the same height above their rows. The
# partition's x is rounded to whole sites.
set core [$block getCoreArea]
set west [expr {[$core xMin] / 1e3 + $west_sites * $site_width}]
set top_edge [expr {[$core yMax] / 1e3}]
set index 0
foreach name $partitions {
    set y [expr {$top_edge - $partition_height - $index * $step}]
    place_macro -macro_name $name -location [list $west $y] -orientation R0 -exact
    incr index
}

# Stand the inertial SRAM in the north-east corner, pins facing west
set east [expr {[$core xMax] / 1e3}]
set inertial [$block findInst $inertial_macro]
set sram_width [expr {[[$inertial getMaster] getHeight] / 1e3}]
set sram_height [expr {[[$inertial getMaster] getWidth] / 1e3}]
place_macro -macro_name [$inertial getName] -location [list [expr {$east - $sram_width}] [expr {$top_edge - $sram_height}]] -orientation R270 -exact

# Stand the beam state SRAM below the east port group, pins facing west
# The east ports take the middle 200 um of the edge; the SRAM's top stays below them.
set middle [expr {([$core yMin] + [$core yMax]) / 2e3}]
set beam_state [$block findInst $beam_state_macro]
place_macro -macro_name [$beam_state getName] -location [list [expr {$east - $sram_width}] [expr {$middle - 100.0 - $halo - $sram_height}]] -orientation R270 -exact

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the sample pins of each partition beside it on the west edge
# Each group takes the middle of its partition's height, where that partition's sample pins lie.
set die [$block getDieArea]
set index 0
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set_io_pin_constraint -pin_names [get_ports smp${index}_*] -region left:[expr {[$box yMin] / 1e3}]-[expr {[$box yMax] / 1e3}]
    incr index
}

# Place the beam, steering, clock and reset pins at mid-height on the east edge
set east_ports [get_ports {beam_* steer_* clk rst_n}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$middle - 100.0}]-[expr {$middle + 100.0}]

# Place the navigation and test pins on the north edge, above the strip
set strip_west [expr {$west + $partition_width + $channel}]
set_io_pin_constraint -pin_names [get_ports {nav_* scan_* test_mode}] -region top:$strip_west-[expr {[$die xMax] / 1e3}]

# Place the AXI and TAP pins with their clocks and resets on the south edge, below the strip
set_io_pin_constraint -pin_names [get_ports {s_axi_* aclk aresetn tck trst_n tms tdi tdo tdo_en}] -region bottom:$strip_west-[expr {[$die xMax] / 1e3}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Build the power grid
source flow/mbt_top/pdn.tcl

# Swap in scan flops
swap_scan_flops $scan_clocks

# Check and save
check_macros $macro_orientations
check_supplies
save_stage 1_floorplan
