# Block, scan shift mode

# Tester clocks
# The tester drives clk and aclk in phase at the shift period.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 0.2 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# TAP clock
# tck stays idle during shift, and is declared only so that the TAP's registers are not left unclocked.
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test pins
# The tester holds both pins at 1 while it shifts, so only the scan paths are timed in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mbt_top_ports.sdc]
