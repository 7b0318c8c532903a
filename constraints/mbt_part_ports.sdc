# Partition port budgets

source /opt/signoff/sdc.tcl

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM clock offset
# Each SRAM's clock pins are clocked 0.9 ns ahead of its interface registers, which absorbs the SRAM's input hold
# and gives its read data that time. Until the tree is built, which then carries the offset, the ideal clock takes
# it as a negative latency at those pins.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name =~ A_*CLK"]
    set_clock_latency -0.9 $sram_clock_pins
}

# Drivers and loads
# The abstract is written without the driving cell, because write_timing_model would count it into every arc.
if {![info exists ::env(FLOW_NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Count port budgets from the mean clock arrival
set core [at_mean_arrival clk]

# Sample group
# The top's west ports feed these pins through one buffer and a short wire.
set_input_delay {*}$core -max 3.9 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]

# Core reset
# The top's reset synchronizer stands beside the partition column.
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Dwell control, configuration and BIST requests
set dwell_inputs [get_ports -filter "direction == input" dwell_*]
set_input_delay {*}$core -max 3.0 $dwell_inputs
set_input_delay {*}$core -min 0.0 $dwell_inputs
set_input_delay {*}$core -max 3.0 [get_ports {cfg_req cfg_write cfg_space cfg_addr cfg_wdata}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_req cfg_write cfg_space cfg_addr cfg_wdata}]
set_input_delay {*}$core -max 3.0 [get_ports {bist_req bist_start}]
set_input_delay {*}$core -min 0.0 [get_ports {bist_req bist_start}]

# Results to the top
set_output_delay {*}$core -max 3.0 [get_ports {psum_* corr_* dwell_fetched cfg_ack cfg_rdata}]
set_output_delay {*}$core -min 0.0 [get_ports {psum_* corr_* dwell_fetched cfg_ack cfg_rdata}]
set_output_delay {*}$core -max 3.0 [get_ports {bist_idle bist_done bist_fail bist_fail_addr}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_idle bist_done bist_fail bist_fail_addr}]

# Scan
set_input_delay {*}$core -max 3.0 [get_ports {test_mode scan_en scan_in}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in}]
set_output_delay {*}$core -max 3.0 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
