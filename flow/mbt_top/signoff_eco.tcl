# Top settings of the sign-off ECO

# Nets buffered at their driver
# The synchronous copy of the core reset drives a long wire into the crossing registers of the register block and
# the AXI slave, so a strong buffer beside the flop takes that load off its output.
set eco_driver_buffers {u_core_reset.stage3}
set eco_driver_buffer_cell sg13g2_buf_8

# Registers clocked ahead of their leaf buffer
# The tree clocks the monopulse unit's state register about 0.3 ns after the accumulator that its longest paths end
# in, and setup repair on the routed layout gains only 15 ps of that. The state flops take their clock from a net
# ahead of their leaf buffer instead, 0.2 to 0.4 ns earlier at the slow corner, which their own inputs can spare
# with over 1.3 ns of setup slack. Their paths out keep their hold, which the repair below checks. The net is the
# first one up whose driver stays within the kit's fanout limit of 8, which binds the clock tree too.
set eco_early_clock_registers {u_monopulse.state*}
set eco_clock_fanout 8

# Port buffers
set eco_port_buffer_cell sg13g2_buf_4
set eco_port_reach 100.0

# Repair margins
# Capacitance is repaired 25% inside the limit and setup 100 ps beyond zero, because the new routes are only
# estimated while the repair runs, and a routed ECO buffer read 20% more load at sign-off than repair allowed it.
# Setup repair may spend 20% of area on each 1% of the period, since only a few hundred cells are at stake. The
# ECO pads only the hold ends that miss the margin, so that it touches few nets.
set eco_cap_margin 25
set eco_setup_margin 0.1
set eco_area_per_period 20
