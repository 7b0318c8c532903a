# Flat timing across the hierarchy

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set result $::env(RESULT)
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN) eq "1"}]
set label "$mode $corner"

# Write the verdict and stop
proc finish {verdict figure} {
    puts "flat_timing: $::label $verdict $figure"
    set channel [open $::result w]
    puts $channel "$verdict $figure"
    close $channel
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Refuse to start without every input
set inputs [list $::env(PART_NETLIST) $::env(TOP_NETLIST) constraints/mbt_top_$mode.sdc {*}$::env(TIMING_LIBS)]
if {!$dry_run} {
    lappend inputs $::env(PART_SPEF) $::env(TOP_SPEF)
}
foreach name $inputs {
    if {![file isfile $name]} {
        finish FAIL "$label: $name missing"
    }
}
set_thread_count $::env(THREADS)

# Read the corner's libraries
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}

# Link the top over the partition's netlist
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mbt_top
set partitions [get_cells -filter "ref_name == mbt_part" *]
puts "flat_timing: $label linked mbt_top with [llength $partitions] partitions"
if {[llength $partitions] != 4} {
    finish FAIL "$label: [llength $partitions] partitions linked, 4 expected"
}

# Read each level's parasitics
if {$dry_run} {
    set ::clock_tree_built 0
    puts "flat_timing: $label dry run, no parasitics and ideal clocks"
} else {
    set ::clock_tree_built 1
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PART_SPEF)
    }
    puts "flat_timing: $label read parasitics of the top and [llength $partitions] partitions"

    # Require parasitics on every driven net
    # A driver without them is timed as if its wire were free, which a partition's file under the wrong path or
    # a cut file would give. Extraction leaves out nets without a load, such as the spare cells' outputs.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set reports 0
    set open_nets 0
    set bare {}
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            incr reports
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
        if {![llength $pin]} {
            finish FAIL "$label: unparsed line in the parasitic annotation: $line"
        }
        set net [get_nets -of_objects $pin]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend bare $line
        } else {
            incr open_nets
        }
    }
    if {$reports != 2} {
        finish FAIL "$label: parasitic annotation report not understood"
    }
    puts "flat_timing: $label [llength $bare] driven nets without parasitics, $open_nets drivers without a load"
    if {[llength $bare]} {
        finish FAIL "$label: [llength $bare] driven nets without parasitics, first at [lindex $bare 0]"
    }
}

# Read the mode's constraints
if {[catch {read_sdc constraints/mbt_top_$mode.sdc} message]} {
    finish FAIL "$label: constraints failed, $message"
}
if {$dry_run} {
    set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name =~ A_*CLK"]
    set_clock_latency -0.9 $sram_clock_pins
    puts "flat_timing: $label dry run, [llength $sram_clock_pins] SRAM clock pins 0.9 ns early as in each level's constraints"
} else {
    set_propagated_clock [all_clocks]
}

# Report the worst paths
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -fields {cap slew}
report_checks -path_delay min -fields {cap slew}
set setup [worst_slack -max]
set hold [worst_slack -min]
set total [total_negative_slack -max]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    finish FAIL "$label: no constrained path, slack '$setup' and '$hold'"
}

# Name the worst setup and hold paths
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set worst($check) "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    puts "flat_timing: $label worst $check path from $worst($check)"
}

# Judge the run
set figure [format "%s setup %+.3f ns (TNS %.3f) hold %+.3f ns" $label $setup $total $hold]
if {$dry_run} {
    append figure " (dry run)"
}
if {$setup < 0} {
    append figure ", setup from $worst(setup)"
}
if {$hold < 0} {
    append figure ", hold from $worst(hold)"
}
if {$setup < 0 || $hold < 0} {
    finish FAIL $figure
}
finish PASS $figure
