# Static IR drop of both levels together

set level $::env(IR_LEVEL)
set result $::env(RESULT)
set label $level
set stem $level
if {$level eq "mbt_part"} {
    set label "mbt_part $::env(IR_COPY)"
    set stem mbt_part_$::env(IR_COPY)
}
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN) eq "1"}]
set supply 1.2
set peak_scale 1.25
set limit [expr {0.02 * $supply}]
set rails {VDD VSS}

# Write the verdict and stop
proc finish {verdict figure} {
    puts "flat_ir: $::label $verdict $figure"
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
    lappend inputs {*}$::env(PART_IRS)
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
        puts "flat_ir: $label $tap_problem, dry run goes on from the supply pins"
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
    puts "flat_ir: $label dry run without parasitics"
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
puts "flat_ir: $label activity of $from_dump pins from the dump, $unannotated without"
if {$from_dump == 0 || (!$dry_run && $unannotated > 0)} {
    finish FAIL "$unannotated pins without activity from $::env(IR_ACTIVITY) in scope $::env(IR_SCOPE), $from_dump with"
}

# Read the copies' figures
if {$level eq "mbt_top"} {
    set part_figures {}
    foreach file $::env(PART_IRS) {
        set channel [open $file]
        set handoff [string trim [read $channel]]
        close $channel
        if {[catch {dict get $handoff copy} copy] || [dict exists $part_figures $copy]
            || [llength $handoff] != 8 || [dict size $handoff] != 4} {
            finish FAIL "unparsed partition figures in $file: $handoff"
        }
        foreach key {power VDD VSS} {
            if {![dict exists $handoff $key] || ![string is double -strict [dict get $handoff $key]]} {
                finish FAIL "unparsed partition figures in $file: $handoff"
            }
        }
        dict set part_figures $copy $handoff
    }

    # Give each copy its power
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mbt_part"} {
            lappend copies [$inst getName]
        }
    }
    if {[llength $copies] != 4} {
        finish FAIL "[llength $copies] partitions in the top, 4 expected"
    }
    foreach copy $copies {
        if {![dict exists $part_figures $copy]} {
            finish FAIL "no partition figures for $copy in $::env(PART_IRS)"
        }
        set power [dict get $part_figures $copy power]
        set_pdnsim_inst_power -inst $copy -power $power
        puts [format "flat_ir: mbt_top %s given %.2f mW" $copy [expr {$power * 1e3}]]
    }
    foreach copy [dict keys $part_figures] {
        if {$copy ni $copies} {
            finish FAIL "partition figures for $copy, which is not in the top"
        }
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
    analyze_power_grid -net $rail -voltage_file $out/${stem}_$rail.csv {*}$sources
    dict set figures $rail [worst_drop $out/${stem}_$rail.csv $rail]
}

# Hand the copy's figures on
if {$level eq "mbt_part"} {
    set power [lindex [sta::design_power [sta::cmd_scene]] 3]
    set channel [open $::env(PART_IR_OUT) w]
    puts $channel [list copy $::env(IR_COPY) power $power VDD [dict get $figures VDD] VSS [dict get $figures VSS]]
    close $channel
    finish PASS [format "%s %.2f mW, own drop VDD %.2f mV, VSS %.2f mV at 1 x peak%s" $label \
        [expr {$power * 1e3}] [expr {[dict get $figures VDD] * 1e3}] [expr {[dict get $figures VSS] * 1e3}] \
        [expr {$dry_run ? " (dry run)" : ""}]]
}

# Add each copy's drop at its node
set verdict PASS
set summary {}
foreach rail $rails {
    set worst [dict get $figures $rail]
    puts [format "flat_ir: mbt_top %s worst of the top %.2f mV, %.2f mV at 1.25 x peak" $rail \
        [expr {$worst * 1e3}] [expr {$peak_scale * $worst * 1e3}]]
    foreach copy $copies {
        set node [worst_drop $out/${level}_$rail.csv $rail [list $copy]]
        set own [dict get $part_figures $copy $rail]
        puts [format "flat_ir: mbt_top %s %s node %.2f mV plus own %.2f mV, %.2f mV at 1.25 x peak" $rail $copy \
            [expr {$node * 1e3}] [expr {$own * 1e3}] [expr {$peak_scale * ($node + $own) * 1e3}]]
        set worst [expr {max($worst, $node + $own)}]
    }
    set total [expr {$peak_scale * $worst}]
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
