# Detailed route

source flow/common.tcl
source flow/closing.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl

# Read the global routes
read_clocked_stage 4_1_grt global_routing

# Route in detail
detailed_route -output_drc $build/5_1_route_drc.rpt -verbose 1
check_antennas

# Count what the router left
set violations [count_route_violations $build/5_1_route_drc.rpt]
puts "flow: 5_1_route router_violations $violations"

# Save
save_stage 5_1_route
