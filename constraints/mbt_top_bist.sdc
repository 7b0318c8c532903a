# Block, BIST mode

# Core clock
create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock
# aclk is clk divided by two outside the block, so its rising edges fall on every second clk edge and paths
# between the two are timed as single clk cycles.
create_clock -name aclk -period 15.036 [get_ports aclk]
set_clock_uncertainty -setup 0.4 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# TAP clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test pins
# The BIST engines run at speed with scan off, so this mode holds the pins as functional use does.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Partition scan outputs
# Each partition holds its scan outputs low while test_mode is 0, which its timing view, written with the test pins
# free, cannot show.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == mbt_part" *] -filter "name =~ scan_out*"]

source [file join [file dirname [info script]] mbt_top_ports.sdc]
