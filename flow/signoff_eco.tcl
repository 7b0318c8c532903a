# Sign-off ECO on the routed layout

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/$::env(LEVEL)/signoff_eco.tcl
source flow/eco_cells.tcl

# Place of a new cell in microns, in the row nearest a port or pin
proc row_place_near {box width} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width] x y
    list [expr {double($x) / $units}] [expr {double($y) / $units}]
}

# Whether a load counts as logic at a port: anything but a buffer or an antenna diode
proc port_logic_load {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isBlock] || ![regexp {^sg13g2_(buf_|antennanp)} [$master getName]]}
}

# Read the routed layout before metal fill
# The sign-off parasitics were extracted from the filled layout, whose nets are the same. The ECO starts before the
# metal fill, because the fill would block the new routes, and fills again at the end.
read_corners
read_db $build/5_2_eco.odb
set_wire_model

# Time the sign-off parasitics of each corner
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
report_stage 6_eco_before
report_check_types -max_capacitance -violators
report_hold

# Open the ECO
set before [cell_states]
remove_row_fill
global_route -start_incremental

# Buffer every switching port that meets logic and has a row within reach
# Clock ports keep their tree roots. Each buffer goes to the row nearest its port, and the port's antenna diode
# moves behind it with the other loads. Ports on the partitions' west edge have no row nearer than the strip east
# of the partition column, and a buffer there would put two crossings of the partition on each sample input, so
# they stay bare and are listed.
set block [ord::get_db_block]
set buffer_width [[[ord::get_db] findMaster $eco_port_buffer_cell] getWidth]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set units [$block getDbUnitsPerMicron]
set port_count 0
set bare_ports {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
    if {[$port getIoType] eq "INPUT"} {
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [port_logic_load $iterm]} {
                set bare 1
            }
        }
    } else {
        set driver [$net getFirstOutput]
        set bare [expr {$driver ne "NULL" && [port_logic_load $driver]}]
    }
    if {!$bare} continue
    set place [row_place_near [$port getBBox] $buffer_width]
    set box [$port getBBox]
    set reach [expr {abs([lindex $place 0] - double([$box xMin]) / $units) + abs([lindex $place 1] - double([$box yMin]) / $units)}]
    if {$reach > $eco_port_reach} {
        lappend bare_ports [$port getName]
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell $eco_port_buffer_cell -location $place -buffer_name eco_port_buffer -net_name eco_port
    incr port_count
    puts "flow: buffered port [$port getName] at [format {%.1f %.1f} {*}$place] um"
}
puts "flow: buffered $port_count ports"
puts "flow: [llength $bare_ports] ports have no row within $eco_port_reach um and stay bare: [join $bare_ports]"

# Buffer the listed nets beside their drivers
foreach name $eco_driver_buffers {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name to buffer"
    }
    set driver [$net getFirstOutput]
    set width [[[ord::get_db] findMaster $eco_driver_buffer_cell] getWidth]
    set place [row_place_near [[$driver getInst] getBBox] $width]
    insert_buffer -net $name -buffer_cell $eco_driver_buffer_cell -location $place -buffer_name eco_driver_buffer -net_name eco_driven
    puts "flow: buffered $name beside [[$driver getInst] getName]"
}

# Clock the listed registers from a net ahead of their leaf buffer
# The registers of one leaf move together to the first net up the tree whose driver stays within the fanout limit
# with them. Only buffers are passed, so the clock keeps its sense.
set early_clock_nets {}
foreach pattern $eco_early_clock_registers {
    set groups [dict create]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {![string match $pattern [$inst getName]] || $clock_pin eq "NULL"} continue
        dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    }
    if {[dict size $groups] == 0} {
        error "no register matches $pattern"
    }
    dict for {leaf_name pins} $groups {
        set leaf_net [$block findNet $leaf_name]
        set net $leaf_net
        while 1 {
            set driver [[$net getFirstOutput] getInst]
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                error "$leaf_name is driven through [$driver getName], which is not a buffer"
            }
            set net [[$driver findITerm A] getNet]
            if {[llength [$net getITerms]] - 1 + [llength $pins] <= $eco_clock_fanout} break
        }
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
            puts "flow: clocked [[$pin getInst] getName] from [$net getName] instead of $leaf_name"
        }
        lappend early_clock_nets $leaf_net
    }
}

# Repair capacitance, then setup and hold
repair_design -cap_margin $eco_cap_margin
set_opt_config -area_per_period $eco_area_per_period
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
report_check_types -max_capacitance -violators

# Legalize only new and changed cells
legalize_changed_cells $before

# Take the wires off the touched nets and route them again
set touched [unroute_changed_nets $before]
foreach net $early_clock_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$net ni $touched} {
        lappend touched $net
    }
}
puts "flow: rerouting [llength $touched] touched nets"
global_route -end_incremental
fill_rows
global_connect
check_placement
detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
check_antennas
set violations [count_route_violations $build/6_eco_drc.rpt]
puts "flow: 6_eco router_violations $violations"
if {$violations} {
    error "the router left $violations markers"
}

# Fill the metal layers again and save
density_fill -rules $build/fill.json
check_supplies
save_stage 6_eco
write_verilog $build/6_eco.v

# Time the extracted wires of both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_spef $build/6_eco.spef
report_hold
report_check_types -max_capacitance -violators
check_clocked_constraints
report_stage 6_eco
