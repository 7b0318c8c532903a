# Trial: a clock entry buffer at the partition's clock pin
# The partition's clock port feeds about 0.23 pF of its own wire and the first buffers of its tree. Its timing model
# holds that as a lumped pin load, which the top's driver does not see flat behind the wire's resistance, so the
# model reads every partition clock later than flat timing does. This trial puts one buffer in the row nearest the
# pin, drives the old clock net from it and routes the two nets again, so that the pin carries one gate's load.
# It runs on a copy of the routed partition before fill; the release's partition is not changed.

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/eco_cells.tcl

set entry_cell sg13g2_buf_16

read_corners
read_db $build/5_2_eco.odb
set_wire_model
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The clock port and its net
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port clk with a net"
}
set net [$port getNet]
set loads [llength [$net getITerms]]
puts "flow: clock net [$net getName] has $loads loads before the trial"

# Record each cell, so that only the new buffer and its nets move
set before [cell_states]
remove_row_fill
global_route -start_incremental

# Insert the buffer in the row nearest the pin
set box [$port getBBox]
set width [[[ord::get_db] findMaster $entry_cell] getWidth]
lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width] x y
set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
insert_buffer -net [$net getName] -buffer_cell $entry_cell -location $place -buffer_name clock_entry -net_name clock_entry
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new $inst
    }
}
if {[llength $new] != 1} {
    error "the trial added [llength $new] cells, not one buffer"
}
set entry [lindex $new 0]
puts "flow: clock entry buffer [$entry getName] ($entry_cell) at [format {%.1f %.1f} {*}$place] um, pin at [format {%.1f %.1f} [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] um"

# Legalize the new buffer alone, and take the wires off its nets
legalize_changed_cells $before
set touched [unroute_changed_nets $before]
puts "flow: rerouting [llength $touched] nets: [join [lmap item $touched { $item getName }]]"
global_route -end_incremental
fill_rows
global_connect
check_placement
detailed_route -output_drc $build/5_2_eco_drc.rpt -verbose 1
set violations [count_route_violations $build/5_2_eco_drc.rpt]
puts "flow: clock entry trial router_violations $violations"
if {$violations} {
    error "the router left $violations markers"
}
puts "flow: port net [$net getName] has [llength [$net getITerms]] loads after the trial"
save_stage 5_2_eco
