# Block port budgets and clock crossings

source /opt/signoff/sdc.tcl

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Core and AXI clocks together
# The two trees share no node, so pessimism removal gives nothing back. The uncertainty between them adds the
# 100 ps pin skew that the integration holds and 100 ps for 5% variation on two trees of about 1 ns each.
set_clock_uncertainty -setup 0.6 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.6 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.25 -from [get_clocks aclk] -to [get_clocks clk]

# TAP crossings
# tck is asynchronous to clk, and every signal between them passes a two-stage synchronizer. One core period
# bounds each crossing's delay, and hold is meaningless between unrelated clocks.
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Asynchronous resets
# Each reset enters its own synchronizer, and in scan test it reaches the registers directly. One period of its
# clock bounds the delay, and hold does not apply to an asynchronous assertion. The zero input delay only names
# the clock that each reset belongs to.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]
set_max_delay [get_property [get_clocks aclk] period] -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay [get_property [get_clocks tck] period] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# SRAM clock offset
# Each SRAM's clock pins are clocked 0.9 ns ahead of its interface registers, which absorbs the SRAM's input hold
# and gives its read data that time. Until the tree is built, which then carries the offset, the ideal clock takes
# it as a negative latency at those pins.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name =~ A_*CLK"]
    set_clock_latency -0.9 $sram_clock_pins
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Count port budgets from the mean clock arrival
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]
set tap [at_mean_arrival tck]

# Sample ports, west
set_input_delay {*}$core -max 3.4 [get_ports smp*]
set_input_delay {*}$core -min 0.0 [get_ports smp*]

# Combined beam and steering, east
set_output_delay {*}$core -max 3.0 [get_ports beam_*]
set_output_delay {*}$core -min 0.0 [get_ports beam_*]
set_output_delay {*}$core -max 3.8 [get_ports {steer_cmd steer_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {steer_cmd steer_valid}]
set_input_delay {*}$core -max 3.8 [get_ports steer_ready]
set_input_delay {*}$core -min 0.0 [get_ports steer_ready]

# Inertial rate, north
set_input_delay {*}$core -max 3.0 [get_ports {nav_rate_az nav_rate_el nav_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {nav_rate_az nav_rate_el nav_valid}]
set_output_delay {*}$core -max 3.0 [get_ports nav_ready]
set_output_delay {*}$core -min 0.0 [get_ports nav_ready]

# Scan, north
# Chain 19 holds the aclk registers, the other chains the clk registers. Scan budgets are set for the core
# period, so that layout runs with the test pins free can close them, and the shift period leaves the tester more.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 3.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 3.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$axi -max 3.0 [get_ports {scan_in[19]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi -max 3.0 [get_ports {scan_out[19]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[19]}]

# AXI4-Lite, south
set_input_delay {*}$axi -max 7.5 [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -min 0.0 [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set_output_delay {*}$axi -max 7.5 [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_output_delay {*}$axi -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]

# TAP, south
set_input_delay {*}$tap -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 16.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0.0 [get_ports {tdo tdo_en}]
