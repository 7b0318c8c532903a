# Partition floorplan

source flow/common.tcl
source flow/mbt_part/setup.tcl

# Read the netlist
read_layouts
read_timing slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $sdc

# Measure the cells as they will be with scan flops
set block [ord::get_db_block]
set cell_area [standard_cell_area]
foreach clock $scan_clocks {
    foreach name [domain_registers $clock] {
        set master [[$block findInst $name] getMaster]
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set cell_area [expr {$cell_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
puts "flow: standard cells with scan flops take [format %.0f $cell_area] um2"

# Size the core for the target utilization
# Each SRAM stands in a corner of the core, so its halo lies on two sides only. The rows beside an SRAM are cut
# whole, so its height with the halo counts in whole rows.
set row_height 3.78
set site_width 0.48
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_rows [expr {ceil(([$master getHeight] / 1e3 + $halo) / $row_height)}]
    set macro_area [expr {$macro_area + ([$master getWidth] / 1e3 + $halo) * $macro_rows * $row_height}]
}
set core_area [expr {$cell_area * $growth / $utilization + $macro_area}]
set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts "flow: core of $sites sites by $rows rows, [format %.1f [expr {$sites * $site_width}]] by [format %.1f [expr {$rows * $row_height}]] um"
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site CoreSite
source flow/tracks.tcl

# Place the phase table against the north edge, pins facing south
set core [$block getCoreArea]
set table [$block findInst $table_macro]
set table_height [expr {[[$table getMaster] getHeight] / 1e3}]
place_macro -macro_name [$table getName] -location [list [expr {[$core xMin] / 1e3}] [expr {[$core yMax] / 1e3 - $table_height}]] -orientation R0 -exact

# Place the history against the south edge, mirrored so that its pins face north
set history [$block findInst $history_macro]
place_macro -macro_name [$history getName] -location [list [expr {[$core xMin] / 1e3}] [expr {[$core yMin] / 1e3}]] -orientation MX -exact

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the sample pins west and all others east
set west [get_ports smp_*]
set east {}
foreach port [get_ports *] {
    if {![string match smp_* [get_name $port]]} {
        lappend east $port
    }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers Metal3 -ver_layers Metal2

# Build the power grid
source flow/mbt_part/pdn.tcl

# Swap in scan flops
swap_scan_flops $scan_clocks

# Check and save
check_macros $macro_orientations
check_supplies
save_stage 1_floorplan
