# Slack at the block's edges, flat or through a timing model

set view $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set dump $::env(DUMP)
set label "$view $mode $corner"

# Stop with a reason that the comparison reads
proc fail {reason} {
    puts "views_liberty: $::label FAIL $reason"
    set channel [open $::dump w]
    puts $channel "FAIL $reason"
    close $channel
    exit 1
}

# Refuse to start without every input
set inputs [list $::env(TIMING_SDC) {*}$::env(TIMING_LIBS) {*}$::env(TIMING_NETLISTS) {*}$::env(TIMING_SPEFS) {*}$::env(PART_SPEF)]
foreach name $inputs {
    if {![file isfile $name]} {
        fail "$name missing"
    }
}
set_thread_count $::env(THREADS)

# Read libraries and netlists
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Read the parasitics of the netlists, and each partition's under its instance
# A timing model brings its own wires, so the top model reads none.
set partitions [get_cells -quiet -filter "ref_name == mbt_part" *]
foreach spef $::env(TIMING_SPEFS) {
    read_spef $spef
}
foreach spef $::env(PART_SPEF) {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $spef
    }
}
puts "views_liberty: $label linked $::env(TIMING_TOP) with [llength $partitions] partitions"

# Read the constraints, failing on a query that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [::loose_@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "query '@ $args' matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(TIMING_SDC)} message]} {
    fail "constraints $::env(TIMING_SDC): $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::loose_$command ::$command
}
if {$view ne "top_model"} {
    set_propagated_clock [all_clocks]
}

# Pins that the comparison reads
# These are the block's ports and, at the top, every top-level pin on a net that meets a partition pin. Each is a
# leaf or port pin in both the flat and the model session, and its slack covers every path through it.
# Clock ports and the clock network are left out, because the flat slack there also counts the paths inside a
# partition, which its model does not hold.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set pins {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && [get_full_name $port] ni $clock_sources} {
        lappend pins [get_full_name $port]
    }
}
set edge_pins {}
foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property [get_cells -of_objects $other] ref_name] ne "mbt_part" && ![sta::is_clock $other]} {
                dict set edge_pins [get_full_name $other] 1
            }
        }
    }
}
puts "views_liberty: $label [llength $pins] ports and [dict size $edge_pins] pins at the partitions' edges"

# Write each pin's worst setup and hold slack
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set channel [open $dump.new w]
set timed 0
foreach name [concat $pins [dict keys $edge_pins]] {
    set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $channel [list $name $setup $hold]
    if {[string is double -strict $setup] && abs($setup) < 1e6} {
        incr timed
    }
}
close $channel
file rename -force $dump.new $dump
puts "views_liberty: $label wrote [expr {[llength $pins] + [dict size $edge_pins]}] pins, $timed with a setup path, worst setup [format %+.3f [worst_slack -max]] ns, hold [format %+.3f [worst_slack -min]] ns"

# Report the hold paths through named pins in full, clock paths included, when VIEWS_REPORT_PINS lists them
# This explains a comparison's worst pin; it does not enter the dump or the verdict.
if {[info exists ::env(VIEWS_REPORT_PINS)] && $::env(VIEWS_REPORT_PINS) ne ""} {
    foreach name $::env(VIEWS_REPORT_PINS) {
        puts "views_liberty: $label hold path through $name"
        report_checks -path_delay min -through [get_pins $name] -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3
    }
}
