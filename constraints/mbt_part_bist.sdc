# Partition, BIST mode

# Core clock
create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# The BIST engines run at speed with scan off, so this mode holds the pins as functional use does.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mbt_part_ports.sdc]
