# Hand-off constraints read back alone

set label "$::env(VIEW_LEVEL) $::env(VIEW_MODE) $::env(VIEW_CORNER)"
set sdc $::env(VIEW_SDC)

# Write the verdict and stop
proc finish {verdict figure} {
    puts "views_sdc: $::label $verdict $figure"
    set channel [open $::env(RESULT) w]
    puts $channel "$verdict $::label $figure"
    close $channel
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Refuse to start without every input
foreach name [list $sdc $::env(VIEW_NETLIST) {*}$::env(VIEW_LIBS)] {
    if {![file isfile $name]} {
        finish FAIL "$name missing"
    }
}

# Refuse a file that runs another script
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set commands 0
foreach line $lines {
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    incr commands
    if {[regexp {^(source|package|load|exec|cd)\M} $text word]} {
        finish FAIL "the file runs '$word': $text"
    }
}

# Read the libraries and the netlist alone
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_LEVEL)

# Read the file, failing on any error or query that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [::loose_@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "query '@ $args' matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $sdc} message]} {
    finish FAIL "read_sdc stopped: [string range $message 0 200]"
}

# Hold the clocks to the mode's names and periods
set clocks {}
foreach clock [all_clocks] {
    lappend clocks "[get_name $clock]=[format %g [get_property $clock period]]"
}
set clocks [lsort $clocks]
if {$clocks ne [lsort $::env(VIEW_CLOCKS)]} {
    finish FAIL "clocks [join $clocks], expected [join [lsort $::env(VIEW_CLOCKS)]]"
}

# Require budgets on every port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
with_output_to_variable text {
    check_setup -verbose -no_input_delay -no_output_delay
}
set bare {}
foreach line [split $text \n] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning:*" $item] || [regexp {^\[(WARNING|INFO) } $item] || [regexp {(?i)^(input|output)s? .*delay} $item]} continue
    if {$item ni $clock_ports} {
        lappend bare $item
    }
}
if {[llength $bare]} {
    finish FAIL "[llength $bare] ports without a budget, first [lindex $bare 0]"
}
finish PASS "$commands commands read, clocks [join $clocks], every port budgeted"
