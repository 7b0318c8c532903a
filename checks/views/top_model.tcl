# Slack at the top's ports, flat or through its timing model

set view $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set dump $::env(DUMP)
set label "$view $mode $corner"

# Stop with a reason that the comparison reads
proc fail {reason} {
    puts "views_top_model: $::label FAIL $reason"
    set channel [open $::dump w]
    puts $channel "FAIL $reason"
    close $channel
    exit 1
}

# Refuse to start without every input
set inputs [list $::env(TIMING_SDC) {*}$::env(TIMING_LIBS) {*}$::env(TIMING_NETLISTS) {*}$::env(TOP_SPEF) {*}$::env(PART_SPEF)]
foreach name $inputs {
    if {![file isfile $name]} {
        fail "$name missing"
    }
}
if {$view eq "flat" && ($::env(TOP_SPEF) eq "" || $::env(PART_SPEF) eq "")} {
    fail "the flat session names no parasitics"
}
set_thread_count $::env(THREADS)

# Read libraries and netlists
# The flat session links the block itself, so that each port keeps the extracted wire behind it. The model session
# links a wrapper that holds the model as its one cell, with every port of the same name.
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Read the top's parasitics, and each partition's under its instance
# The model brings its own wires, so the model session reads none.
set partitions [get_cells -quiet -filter "ref_name == mbt_part" *]
if {$view eq "flat"} {
    if {[llength $partitions] != 4} {
        fail "the flat netlist holds [llength $partitions] partitions, not 4"
    }
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PART_SPEF)
    }
} else {
    set models [get_cells -quiet -filter "ref_name == mbt_top" *]
    if {[llength $models] != 1 || [get_property $models is_hierarchical]} {
        fail "the wrapper holds no timing model of mbt_top"
    }
}
puts "views_top_model: $label linked $::env(TIMING_TOP) with [llength $partitions] partitions"

# Adapt the hand-off constraints to the session
# The port budgets count from the clock at the block's clock ports in both sessions, so -reference_pin is dropped.
# The model has no register to count from, and flat timing would otherwise move every budget by the latency there.
# The model folds the clock latency inside the block into each check arc, so a max_delay that ignores clock latency
# would read the model optimistic by that latency, and both sessions time the plain max_delay instead.
# The model was written without the ports' driving cells, which are dropped too. A driver sees the model's input as
# one lumped load, while flat it sees the routed wire behind the port, which on a long port net makes the driver
# later through the model. TOP_MODEL_INTEGRATOR=1 keeps both, as an integrator would read the hand-off file, to
# measure what they cost.
# The model holds the block's case analysis on inner pins already, so those lines are dropped in its session, and
# any other constraint on an inner object stops the check there, because the model cannot honour it.
set integrator [expr {[info exists ::env(TOP_MODEL_INTEGRATOR)] && $::env(TOP_MODEL_INTEGRATOR) eq "1"}]
set channel [open $::env(TIMING_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set references 0
set latencies 0
set driving_cells 0
set inner_cases 0
foreach line [split $text \n] {
    incr references [regsub -all -- {-reference_pin \[get_pins \{[^\}]*\}\] } $line {} line]
    if {!$integrator} {
        incr latencies [regsub -all -- { -ignore_clock_latency\M} $line {} line]
    }
    if {!$integrator && [regexp {^\s*set_driving_cell\M} $line]} {
        incr driving_cells
    } elseif {$view eq "flat"} {
        lappend kept $line
    } elseif {[regexp {^\s*current_design\M} $line]} {
        continue
    } elseif {![regexp {\[get_(pins|cells|nets)\M} $line]} {
        lappend kept $line
    } elseif {[regexp {^\s*set_case_analysis\M} $line]} {
        incr inner_cases
    } else {
        fail "constraint on an object inside the block, which the model cannot take: [string range $line 0 160]"
    }
}
set adapted $dump.sdc
set channel [open $adapted w]
puts $channel [join $kept \n]
close $channel
puts "views_top_model: $label dropped $references reference pins, $latencies -ignore_clock_latency, $driving_cells driving cells and $inner_cases inner case settings from $::env(TIMING_SDC)"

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
if {[catch {read_sdc $adapted} message]} {
    fail "constraints $adapted: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::loose_$command ::$command
}
set_propagated_clock [all_clocks]

# Ports that the comparison reads
# Clock ports are left out, because their flat slack counts every path inside the block.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && [get_full_name $port] ni $clock_sources} {
        lappend ports $port
    }
}
puts "views_top_model: $label [llength $ports] ports"

# Write each port's worst setup and hold slack over paths that end at a timing check or an output port
# A max_delay from a reset port also ends at the data input of a test-mode reset mux that case analysis cuts, which
# the timer lists as an internal path endpoint. A model has no such endpoint, so those paths are passed over here.
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set channel [open $dump.new w]
set timed 0
set passed_over 0
foreach port $ports {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst [dict create max INF min INF]
    foreach side {max min} {
        foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
            if {[$end is_output_delay] || [llength [get_property $end endpoint_clock_pin]]} {
                set slack [get_property $end slack]
                if {[dict get $worst $side] eq "INF" || $slack < [dict get $worst $side]} {
                    dict set worst $side $slack
                }
            } else {
                incr passed_over
            }
        }
    }
    puts $channel [list [get_full_name $port] [dict get $worst max] [dict get $worst min]]
    if {[dict get $worst max] ne "INF"} {
        incr timed
    }
}
close $channel
file rename -force $dump.new $dump
puts "views_top_model: $label wrote [llength $ports] ports, $timed with a setup path, $passed_over paths to internal endpoints passed over, worst setup [format %+.3f [worst_slack -max]] ns, hold [format %+.3f [worst_slack -min]] ns"
