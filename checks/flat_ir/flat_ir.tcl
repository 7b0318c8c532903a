# Static IR drop of both levels together

set level $::env(IR_LEVEL)
set result $::env(RESULT)
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN) eq "1"}]
set supply 1.2
set peak_scale 1.25
set limit [expr {0.02 * $supply}]
set rails {VDD VSS}

# Write the verdict and stop
proc finish {verdict figure} {
    puts "flat_ir: $::level $verdict $figure"
    set channel [open $::result w]
    puts $channel "$verdict $figure"
    close $channel
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Refuse to start without every input
set inputs [list $::env(IR_LAYOUT) {*}$::env(IR_LEFS) {*}$::env(IR_LIBS) $::env(IR_ACTIVITY)]
if {!$dry_run} {
    lappend inputs $::env(IR_SPEF)
}
if {$level eq "mbt_top"} {
    lappend inputs $::env(PART_IR)
}
foreach name $inputs {
    if {![file isfile $name]} {
        finish FAIL "$name missing"
    }
}

# Check the ten taps and write them as the solver's sources
# The list is read before the layout, so that a bad list fails at once. A dry run without taps goes on from the
# layout's own supply pins, to prove the rest of the script, but fails.
set tap_problem ""
if {$level eq "mbt_top"} {
    if {![file isfile $::env(IR_TAPS)]} {
        set tap_problem "tap list $::env(IR_TAPS) missing"
    } else {
        set channel [open $::env(IR_TAPS)]
        set taps [split [string trim [read $channel]] \n]
        close $channel
        foreach rail $rails {
            set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
            set sources [open [file dirname $result]/${rail}_taps.csv w]
            set north 0
            set south 0
            foreach line $taps {
                if {[llength $line] != 5 || [lindex $line 1] ni {north south}
                    || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
                    finish FAIL "unparsed line in $::env(IR_TAPS): $line"
                }
                lassign $line net edge layer x y
                if {$net ne $rail} continue
                if {$layer ne "TopMetal2"} {
                    set tap_problem "$rail tap on $layer"
                }
                incr $edge
                puts $sources [format "%.3f,%.3f,%.1f,%.3f" $x $y 10.0 $voltage]
            }
            close $sources
            if {$north != 3 || $south != 2} {
                set tap_problem "$rail has $north north and $south south taps, 3 and 2 expected"
            }
        }
    }
    if {$tap_problem ne ""} {
        if {!$dry_run} {
            finish FAIL $tap_problem
        }
        puts "flat_ir: $level $tap_problem, dry run goes on from the supply pins"
    }
}
set_thread_count $::env(THREADS)

# Read the layout and its timing views
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_def $::env(IR_LAYOUT)
read_sdc constraints/${level}_func.sdc
set block [ord::get_db_block]

# Take the activity of the workload's peak window
# Static drop is linear in current, so the run takes the workload as it is and scales the drop by 1.25 at the end.
if {$dry_run} {
    puts "flat_ir: $level dry run without parasitics"
} else {
    read_spef $::env(IR_SPEF)
}
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
report_power

# Require the dump to cover every pin of the final layout
# A pin that the dump misses takes the default activity, and a scope that matches nothing would leave the power a
# guess. The dry run reads the synthesized netlists' dump on the placed layout, whose repair buffers it lacks.
set counts {}
foreach line [split [string trim $annotation] \n] {
    if {![regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
        finish FAIL "unparsed line in the activity annotation: $line"
    }
    dict set counts $origin $count
}
set from_dump [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
puts "flat_ir: $level activity of $from_dump pins from the dump, $unannotated without"
if {$from_dump == 0 || (!$dry_run && $unannotated > 0)} {
    finish FAIL "$unannotated pins without activity from $::env(IR_ACTIVITY) in scope $::env(IR_SCOPE), $from_dump with"
}

# Read the partition's own figures and give each copy its power
if {$level eq "mbt_top"} {
    set channel [open $::env(PART_IR)]
    set part_figures [read $channel]
    close $channel
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mbt_part"} {
            lappend copies [$inst getName]
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $part_figures power]
        }
    }
    if {[llength $copies] != 4} {
        finish FAIL "[llength $copies] partitions in the top, 4 expected"
    }
}

# Find the worst drop in a voltage file
proc worst_drop {file rail {names {}}} {
    set channel [open $file]
    gets $channel
    set worst 0.0
    set count 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        if {[llength $names] && [string map {\\ {}} $inst] ni $names} continue
        incr count
        if {![string is double -strict $voltage]} {
            close $channel
            finish FAIL "unparsed line in $file: $line"
        }
        set drop [expr {$rail eq "VDD" ? $::supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $channel
    if {$count == 0} {
        finish FAIL "no voltage of [expr {[llength $names] ? $names : {any instance}}] in $file"
    }
    return $worst
}

# Solve each rail
set figures {}
set out [file dirname $result]
foreach rail $rails {
    set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
    set sources {}
    if {$level eq "mbt_top" && $tap_problem eq ""} {
        set sources [list -vsrc $out/${rail}_taps.csv]
    }
    analyze_power_grid -net $rail -voltage_file $out/${level}_$rail.csv {*}$sources
    dict set figures $rail [worst_drop $out/${level}_$rail.csv $rail]
}

# Hand the partition's figures on
if {$level eq "mbt_part"} {
    set power [lindex [sta::design_power [sta::cmd_scene]] 3]
    set channel [open $::env(PART_IR_OUT) w]
    puts $channel [list power $power VDD [dict get $figures VDD] VSS [dict get $figures VSS]]
    close $channel
    finish PASS [format "mbt_part %.1f mW, own drop VDD %.2f mV, VSS %.2f mV at 1 x peak%s" \
        [expr {$power * 1e3}] [expr {[dict get $figures VDD] * 1e3}] [expr {[dict get $figures VSS] * 1e3}] \
        [expr {$dry_run ? " (dry run)" : ""}]]
}

# Add the partition's own drop at its worst placement in the column
set verdict PASS
set summary {}
foreach rail $rails {
    set at_partition [worst_drop $out/${level}_$rail.csv $rail $copies]
    set total [expr {$peak_scale * max([dict get $figures $rail], $at_partition + [dict get $part_figures $rail])}]
    if {$total > $limit} {
        set verdict FAIL
    }
    lappend summary [format "%s %.2f mV" $rail [expr {$total * 1e3}]]
}
set figure "[join $summary {, }] at 1.25 x peak (limit [format %.0f [expr {$limit * 1e3}]] mV)"
if {$dry_run} {
    append figure " (dry run)"
}
if {$tap_problem ne ""} {
    set verdict FAIL
    append figure ", $tap_problem"
}
finish $verdict $figure
