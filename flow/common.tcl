# Flow procedures

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set cell_libs [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

# Read technology, cells and macros
proc read_layouts {} {
    global platform
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# Read the timing views of one corner
proc read_timing {corner} {
    read_liberty [dict get $::cell_libs $corner]
    foreach lib [dict get $::macro_libs $corner] {
        read_liberty $lib
    }
}

# Read constraints, failing on any query that matches nothing
# The timer only warns when a name in the constraints matches nothing, which would leave a budget or exception
# silently unset.
proc read_constraints {sdc} {
    set commands {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list @ $command] {
            set found [::loose_@ {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint query '@ $args' matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $commands {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error "constraints $sdc: $message"
    }
    puts "flow: read constraints $sdc"
}

# Set wire parasitics and routing layers
# The platform's RC script gives each via a tenth of the kit's resistance, and the database keeps that value for
# every later extraction, which then read the top 0.17 ns better than sign-off. Restore the technology LEF's figure.
proc set_wire_model {} {
    global platform
    source $platform/setRC.tcl
    set tech [ord::get_db_tech]
    dict for {layer ohms} [kit_via_resistances] {
        [$tech findLayer $layer] setResistance $ohms
    }
    set_routing_layers -signal $::signal_layers
}

# Read each cut layer's resistance from the technology LEF
proc kit_via_resistances {} {
    global platform
    set file [open $platform/lef/sg13g2_tech.lef]
    set lines [split [read $file] "\n"]
    close $file
    set found [dict create]
    set layer ""
    set cut 0
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    if {[dict size $found] < 6} {
        error "technology LEF gives a resistance for only [dict size $found] cut layers"
    }
    return $found
}

# Save a stage as database and DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "flow: saved $build/$name.odb"
}

# Area of the standard cells, fill and decap aside
proc standard_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / 1e6}]
}

# Area open to standard cells: the rows left beside the macros and their halos
proc row_area {} {
    set area 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return [expr {$area / 1e6}]
}

# Report timing and area of a stage, and keep the figures beside its database
proc report_stage {name} {
    global build
    set cells [standard_cell_area]
    set figures [dict create stage $name \
        wns_ns [format %.3f [sta::worst_slack -max]] \
        tns_ns [format %.2f [sta::total_negative_slack -max]] \
        hold_ns [format %.3f [sta::worst_slack -min]] \
        cell_area_um2 [format %.0f $cells] \
        instances [llength [[ord::get_db_block] getInsts]] \
        utilization [format %.3f [expr {$cells / [row_area]}]]]
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 3
    set channel [open $build/$name.metrics w]
    dict for {key value} $figures {
        puts $channel "$key $value"
        puts "flow: $name $key $value"
    }
    close $channel
}

# Fail on endpoints that no constraint reaches
proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "check_setup found unconstrained or unclocked items"
    }
    puts "flow: every endpoint is constrained"
}

# Fail on a macro that is unplaced, loose, off the grid, outside the core or over another
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        set wanted ""
        dict for {pattern orientation} $orientations {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                set wanted $orientation
                break
            }
        }
        if {[$inst getOrient] ne $wanted} {
            error "macro $name is [$inst getOrient], not $wanted"
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend placed $name $box
    }
    puts "flow: [expr {[llength $placed] / 2}] macros are legal"
}

# Fail on a supply pin that no net reaches, or a grid piece that is cut off
# Cells that are not yet legal sit off the rails, so before legalization only the grid itself is checked.
proc check_supplies {{legal 1}} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    set options [expr {$legal ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options
    }
    puts "flow: every supply pin is connected"
}

# Registers of a clock domain, by database instance name
proc domain_registers {clock} {
    set names {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend names [$inst getName]
    }
    return [lsort -unique $names]
}

# Swap the registers of the scanned domains for scan flops
# Each keeps its name, place and connections. Its scan enable joins scan_en at once, its scan input at stitching.
proc swap_scan_flops {clocks} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[find_port scan_en] getNet]
    set swapped 0
    foreach clock $clocks {
        foreach name [domain_registers $clock] {
            set inst [$block findInst $name]
            set twin [dict get $::scan_twins [[$inst getMaster] getName]]
            set scan [odb::dbInst_create $block [$db findMaster $twin] ${name}__scan]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$scan findITerm $pin] connect $net
            }
            odb::dbInst_destroy $inst
            $scan rename $name
            [$scan findITerm SCE] connect $enable
            incr swapped
        }
    }
    puts "flow: swapped $swapped registers for scan flops"
}

# Whether a register is the first stage of a synchronizer
# Both synchronizer wrappers name their first register stage1.
proc synchronizer_first_stage {name} {
    regexp {(^|\.)stage1(\\\[|\$)} $name
}

# Order the registers of one chain along bands, snaking east and west
proc order_by_location {names band} {
    set block [ord::get_db_block]
    set keyed {}
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
    }
    lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }
}

# Find a port's terminal, with or without escaped brackets
proc find_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# Stitch each domain's scan flops into chains by location
# A domain's registers are cut into chains of equal length by height, so each chain covers one band of the layout.
# No chain ends on a synchronizer's first stage: such a register moves to the chain's head.
proc stitch_scan_chains {plan} {
    set block [ord::get_db_block]
    set band [expr {int(20 * [$block getDbUnitsPerMicron])}]
    foreach {clock chains} $plan {
        set keyed {}
        foreach name [domain_registers $clock] {
            lassign [[$block findInst $name] getLocation] x y
            lappend keyed [list $y $name]
        }
        set names [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
        set count [llength $chains]
        set size [expr {([llength $names] + $count - 1) / $count}]
        for {set k 0} {$k < $count} {incr k} {
            set members [order_by_location [lrange $names [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] $band]
            while {[synchronizer_first_stage [lindex $members end]]} {
                set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
            }
            lassign [lindex $chains $k] input output
            set previous [[find_port $input] getNet]
            foreach name $members {
                set inst [$block findInst $name]
                [$inst findITerm SCD] connect $previous
                set previous [[$inst findITerm Q] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block ${name}__scan_q]
                    [$inst findITerm Q] connect $previous
                }
            }
            connect_scan_out $previous $output
            puts "flow: chain $input to $output on $clock holds [llength $members] registers"
        }
    }
}

# Drive a scan output from its chain's last register, gated by test_mode
# The output stays low in functional use, as the interface asks. The gate takes the place of the RTL's tie, which
# reaches the port straight or through a port buffer, and a tie that drives nothing else goes.
proc connect_scan_out {last port} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} $port]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] ${name}__gate]
    [$gate findITerm A] connect [[find_port test_mode] getNet]
    [$gate findITerm B] connect $last
    set gated [odb::dbNet_create $block ${name}__gated]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[[[$last getFirstOutput] getInst] getLocation]
    $gate setPlacementStatus PLACED
    set net [[find_port $port] getNet]
    set driver [$net getFirstOutput]
    if {[string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set load [[$driver getInst] findITerm A]
    } else {
        set load [find_port $port]
    }
    set tie [$load getNet]
    $load disconnect
    $load connect $gated
    set tie_driver [$tie getFirstOutput]
    if {[llength [$tie getITerms]] + [llength [$tie getBTerms]] == 1 && $tie_driver ne "NULL"} {
        odb::dbInst_destroy [$tie_driver getInst]
        odb::dbNet_destroy $tie
    }
}
