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

# Core reset
# In test mode rst_n bypasses its synchronizer and reaches the registers directly, the partitions' included, driven
# by the tester in step with the shift clock. It is budgeted here like the other tester inputs, setup and hold, in
# place of the functional bound that ignores clock latency, because a partition's timing model counts its arcs from
# its clock pin and can stand in for its netlist only on such a path. The AXI and TAP resets keep that bound, since
# they reach no partition.
unset_path_exceptions -setup -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
