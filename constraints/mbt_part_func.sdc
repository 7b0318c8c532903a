# Partition, functional mode

# Core clock
create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# Scan stays off in functional use, so neither the shift paths nor the test bypass of the clock gates are timed here.
# The partition's timing views are written with both pins free (FLOW_TEST_PINS_FREE), so that they keep the scan
# arcs that the top's shift mode needs.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] mbt_part_ports.sdc]
