# Partition, scan shift mode

# Tester clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# The tester holds both pins at 1 while it shifts, so only the scan paths are timed in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mbt_part_ports.sdc]
