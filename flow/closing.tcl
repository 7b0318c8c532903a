# Procedures of the stages after placement

# Read the slow and fast corners into one session
proc read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $::cell_libs $corner]
        foreach lib [dict get $::macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Read a stage behind the clock tree, with its constraints and estimated or extracted wires
# The constraints are read after the wires, because the port budgets count from the clock arrival that they give.
proc read_clocked_stage {name {parasitics placement}} {
    global build sdc
    read_corners
    read_db $build/$name.odb
    set_wire_model
    if {$parasitics eq "spef"} {
        read_spef $build/$name.spef
    } else {
        estimate_parasitics -$parasitics
    }
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]: [string trim $text]"
    }
    expr {($early + $late) / 2}
}

# Mean clock arrival over a list of pins in one corner
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    expr {$total / [llength $pins]}
}

# Nearest point in a row to a point, in database units
proc nearest_row_point {x y width} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set py [$box yMin]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    lrange $best 1 2
}

# Add a cluster of spare cells in each tile of the grid that holds rows
# Tiles with rows but no cells yet still get one, because repair and the tree later fill such rows too. A tile's
# centre on a macro or its halo moves to the nearest row. The flop is clocked by the level's clock, so
# that it joins the tree and stays timed, and every input but the clock is tied low.
proc insert_spares {kinds clock pitch} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set columns [expr {int(ceil([$core dx] / ($pitch * $units)))}]
    set lines [expr {int(ceil([$core dy] / ($pitch * $units)))}]
    set tile_width [expr {double([$core dx]) / $columns}]
    set tile_height [expr {double([$core dy]) / $lines}]
    set tiles {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set first [expr {int(([$box xMin] - [$core xMin]) / $tile_width)}]
        set last [expr {min($columns - 1, int(([$box xMax] - 1 - [$core xMin]) / $tile_width))}]
        set line [expr {min($lines - 1, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile_height))}]
        for {set column $first} {$column <= $last} {incr column} {
            dict set tiles [list $column $line] 1
        }
    }
    set clock_net [[find_port $clock] getNet]
    set cluster_width [[$db findMaster sg13g2_tielo] getWidth]
    foreach kind $kinds {
        set cluster_width [expr {$cluster_width + [[$db findMaster $kind] getWidth]}]
    }
    set index 0
    set count 0
    foreach tile [lsort -dictionary [dict keys $tiles]] {
        lassign $tile column line
        set x [expr {int([$core xMin] + ($column + 0.5) * $tile_width - $cluster_width / 2)}]
        set y [expr {int([$core yMin] + ($line + 0.5) * $tile_height)}]
        lassign [nearest_row_point $x $y $cluster_width] x y
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${index}_tie]
        set low [odb::dbNet_create $block spare_${index}_low]
        [$tie findITerm L_LO] connect $low
        $tie setDoNotTouch 1
        set cells [list $tie]
        foreach kind $kinds {
            set inst [odb::dbInst_create $block [$db findMaster $kind] spare_${index}_[string range $kind 7 end]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            if {![string match *df* $kind]} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
            incr count
        }
        $low setDoNotTouch 1
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        incr index
    }
    puts "flow: added $index spare clusters of [llength $kinds] kinds, $count spare cells, on a grid of [format %.1f [expr {$tile_width / $units}]] by [format %.1f [expr {$tile_height / $units}]] um"
}

# Report the farthest cell from a spare of each kind, failing beyond the reach
proc check_spare_reach {kinds reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set spares [dict create]
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[string match spare_* [$inst getName]]} {
            dict lappend spares $master $point
        } else {
            lappend cells $point
        }
    }
    foreach kind $kinds {
        set worst 0
        set points [dict get $spares $kind]
        foreach cell $cells {
            lassign $cell x y
            set nearest ""
            foreach point $points {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set worst [expr {max($worst, $nearest)}]
        }
        puts "flow: farthest cell from a spare $kind is [format %.1f [expr {double($worst) / $units}]] um"
        if {$worst > $reach * $units} {
            error "a cell lies over $reach um from a spare $kind"
        }
    }
}

# Take every SRAM clock pin off its net, and return them as {instance {pin ...}}
proc detach_sram_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach pin {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} continue
            $iterm disconnect
            dict lappend detached [$inst getName] $pin
        }
    }
    return $detached
}

# Clock pins of the registers that drive an SRAM's inputs or take its read data
proc sram_interface_clock_pins {name} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } elseif {[get_name $pin] ni {A_CLK A_BIST_CLK}} {
            lappend inputs $pin
        }
    }
    set facing {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]] {
        dict set facing [get_full_name $cell] 1
    }
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[dict exists $facing [get_full_name [$pin instance]]] && ![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Nets of the built tree below a root, each with its polarity
proc tree_nets {root} {
    set found [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
            set out [[$iterm getInst] getFirstOutput]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            set next [expr {[string match sg13g2_inv* [$master getName]] ? 1 - $parity : $parity}]
            lappend found [$out getNet] $next
            lappend queue [$out getNet] $next
        }
    }
    return $found
}

# Hang each SRAM's clock pins on the node of the tree that clocks them the offset ahead of their registers
# Nodes of the right polarity near the SRAM are tried through a buffer beside its clock pin, and the one whose
# arrival at the slow corner comes nearest the aim is kept.
proc attach_sram_clocks {detached clock offset reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set root [[find_port $clock] getNet]
    set nets [tree_nets $root]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set branches {}
    dict for {name pins} $detached {
        set inst [$block findInst $name]
        unset_clock_latency [get_pins -of_objects [get_cells $name] -filter "name =~ A_*CLK"]
        set registers [sram_interface_clock_pins $name]
        set aim [expr {[mean_arrival $registers slow] - $offset}]
        set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set tag [string map {. _ \\ {} [ _ ] _} $name]
        set buffer [odb::dbInst_create $block $buffer_master ${tag}_clock_buffer]
        set branch [odb::dbNet_create $block ${tag}_clock]
        [$buffer findITerm X] connect $branch
        foreach pin $pins {
            [$inst findITerm $pin] connect $branch
        }
        $buffer setLocation {*}[nearest_row_point $pin_x $pin_y [$buffer_master getWidth]]
        $buffer setPlacementStatus PLACED
        set tried {}
        foreach {net parity} $nets {
            if {$parity} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set distance 0
            } else {
                set box [[$driver getInst] getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            }
            if {$driver ne "NULL" && $distance > $reach * $units} continue
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            if {[catch {clock_arrival [get_pins $name/[lindex $pins 0]] slow} arrival]} {
                puts "flow: node [$net getName] gives no clock at $name"
            } else {
                lappend tried [list [expr {abs($arrival - $aim)}] [$net getName] $arrival]
            }
            [$buffer findITerm A] disconnect
        }
        if {![llength $tried]} {
            error "no node of the $clock tree lies within $reach um of $name"
        }
        lassign [lindex [lsort -real -index 0 $tried] 0] miss net arrival
        [$buffer findITerm A] connect [$block findNet $net]
        dict set branches $name [list $buffer $branch $registers]
        puts "flow: $name clocked from $net at [format %.3f $arrival] ns, [llength $registers] registers at [format %.3f [expr {$aim + $offset}]] ns, aim [format %.3f $aim] ns ([llength $tried] nodes tried)"
    }
    estimate_parasitics -placement
    trim_sram_clocks $branches $root $offset
}

# Even out each SRAM's lead with delay cells
# An SRAM clocked too early gets a delay cell on its own branch. One still too late from the root means the tree is
# too short, so the whole register tree gets a buffer behind the root, and the SRAM branches stay ahead of it.
proc trim_sram_clocks {branches root offset} {
    set tolerance 0.08
    set sram_buffers [lmap {name branch} $branches { lindex $branch 0 }]
    for {set step 1} {$step <= 16} {incr step} {
        set trimmed 0
        dict for {name branch} $branches {
            lassign $branch buffer net registers
            set lead [expr {[mean_arrival $registers slow] - [mean_arrival [get_pins -of_objects [get_cells $name] -filter "name =~ A_*CLK"] slow]}]
            if {$lead > $offset + $tolerance} {
                set cell [expr {$lead - $offset > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
                insert_buffer -net [[[$buffer findITerm X] getNet] getName] -buffer_cell $cell -buffer_name sram_clock_delay -net_name sram_clock_delay
                incr trimmed
            } elseif {$lead < $offset - $tolerance && [[$buffer findITerm A] getNet] eq $root} {
                set loads {}
                foreach iterm [$root getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getInst] ni $sram_buffers} {
                        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    }
                }
                insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -buffer_name tree_delay -net_name tree_delay
                incr trimmed
                break
            }
        }
        estimate_parasitics -placement
        if {!$trimmed} {
            return
        }
    }
    puts "flow: SRAM clock leads still off after 16 delay cells"
}

# Report each SRAM's clock lead over its registers at both corners
proc report_sram_offsets {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set registers [sram_interface_clock_pins $name]
        foreach corner {slow fast} {
            set lead [expr {[mean_arrival $registers $corner] - [clock_arrival [get_pins $name/A_CLK] $corner]}]
            puts "flow: $name clock leads its [llength $registers] registers by [format %.3f $lead] ns at the $corner corner"
        }
    }
}

# Give a clock that the tree builder left bare a buffer at its root
proc buffer_bare_clock {clock} {
    set net [[find_port $clock] getNet]
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name ${clock}_root -net_name ${clock}_root
    puts "flow: $clock had no tree and got a root buffer"
}

# Mean clock arrival at the registers of one clock, hardened blocks aside
proc clock_register_arrival {clock corner} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    mean_arrival $pins $corner
}

# Delay the root of the earlier of two clocks until their registers are clocked together
proc balance_clocks {early late tolerance} {
    for {set step 1} {$step <= 12} {incr step} {
        set gap [expr {[clock_register_arrival $late slow] - [clock_register_arrival $early slow]}]
        puts "flow: $late registers are clocked [format %.3f $gap] ns after $early registers"
        if {$gap <= $tolerance} {
            return
        }
        set net [[find_port $early] getNet]
        set cell [expr {$gap > 0.35 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${early}_delay$step -net_name ${early}_delay$step
        estimate_parasitics -placement
    }
    error "$early and $late stay apart after 12 delay cells"
}

# Report the worst hold paths of each corner
proc report_hold {} {
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 3 -format end
        puts "flow: worst hold slack at the $corner corner [format %.3f [sta::worst_slack -min -corner $corner]] ns"
    }
}

# Protect the pins of hardened blocks with antenna diodes
# A block's abstract carries no antenna values, so the router cannot see the gates behind its inputs or the
# drivers behind its outputs. A diode goes beside each block input and beside each gate that a block output drives.
proc protect_block_pins {master_name} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set diode [$db findMaster sg13g2_antennanp]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isInputSignal]} {
                set guarded [list $iterm]
            } else {
                set guarded {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend guarded $load
                    }
                }
            }
            foreach pin $guarded {
                set box [$pin getBBox]
                set cell [odb::dbInst_create $block $diode antenna_[incr count]]
                [$cell findITerm A] connect $net
                $cell setLocation {*}[nearest_row_point [$box xMin] [$box yMin] [$diode getWidth]]
                $cell setPlacementStatus PLACED
            }
        }
    }
    puts "flow: added $count antenna diodes at the pins of $master_name"
}

# Fill the free row sites with decap, and the gaps too narrow for it with plain fill
# The placer takes the widest cell that fits, so decap takes every gap of four sites or more.
proc fill_rows {} {
    filler_placement -prefix FILL_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    set decap 0
    set fill 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_decap* [$master getName]]} {
            set decap [expr {$decap + [$master getWidth]}]
        } elseif {[string match sg13g2_fill* [$master getName]]} {
            set fill [expr {$fill + [$master getWidth]}]
        }
    }
    puts "flow: decap fills [format %.1f [expr {100.0 * $decap / ($decap + $fill)}]]% of the free row sites"
}

# Count the markers in a router report; a missing report is an error, an empty one a clean route
proc count_route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Take out the decap and fill cells of the rows
proc remove_row_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "flow: removed $removed decap and fill cells"
}

# Fail on endpoints that no constraint reaches, behind the tree
# With clocks propagated the timer lists input ports that drive nothing, such as the low AXI address bits, as
# unconstrained endpoints. They start no path, so they are left out; any other item fails.
proc check_clocked_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    }
    set items {}
    foreach line [split $text \n] {
        set item [string trim $line]
        if {$item eq "" || [string match "Warning:*" $item]} continue
        set port [[ord::get_db_block] findBTerm $item]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            puts "flow: input $item drives nothing"
            continue
        }
        lappend items $item
    }
    if {[llength $items] || ([string trim $text] ne "" && ![regexp {unconstrained endpoints} $text])} {
        puts $text
        error "check_setup found unconstrained or unclocked items"
    }
    puts "flow: every endpoint is constrained"
}

# Buffer each port that still meets logic or a block pin
# Port buffering leaves out inputs held by case analysis and outputs driven straight from a hardened block's pin.
proc buffer_bare_ports {} {
    set count 0
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND CLOCK}} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$port getName] in $clock_ports} continue
        if {[$port getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer -net_name port_buffered
                    incr count
                    break
                }
            }
        } elseif {[$port getIoType] eq "OUTPUT"} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
                insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer -net_name port_buffered
                incr count
            }
        }
    }
    puts "flow: buffered $count more ports"
}
