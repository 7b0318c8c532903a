# Top power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions' TopMetal1 supply stripes
# The top's vertical metal lies on their centre lines, so the partitions' pins and the top's stripes are one metal.
lassign [partition_first_stripe] first_centre first_kind
set first_net [expr {$first_kind eq "GROUND" ? "GROUND" : "POWER"}]
puts "flow: partition stripes start with $first_kind at [format %.2f $first_centre] um"

# Draw TopMetal1 stripes 10 um wide every 75.6 um per rail, and TopMetal2 straps across them
# The stripes carry the partitions' current north and south from the taps, and are wide for that drop. A stripe's
# offset gives its centre line.
set core [[ord::get_db_block] getCoreArea]
set partition_box [[[ord::get_db_block] findInst [lindex $partitions 0]] getBBox]
set partition_x [expr {([$partition_box xMin] - [$core xMin]) / 1e3}]
set stripe_width 10.0
set stripe_offset [expr {$partition_x + $first_centre}]
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing [expr {37.8 - $stripe_width}] -pitch 75.6 -offset $stripe_offset -starts_with $first_net
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 27.8 -pitch 75.6 -offset 13.6
# Feed the rows west of the partition column from a narrow TopMetal1 pair
# The wide stripes start on the partitions' pin tracks, east of those rows.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 3.0 -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Widen the partitions' stripes in the top's own grid
# The core grid stops at the partitions, so a grid over them draws the wide stripes on the same centre lines.
define_pdn_grid -name partition -macro -cells mbt_part -voltage_domains CORE
add_pdn_stripe -grid partition -layer TopMetal1 -width $stripe_width -spacing [expr {37.8 - $stripe_width}] -pitch 75.6 -offset $first_centre -starts_with $first_net
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Reach the standing SRAMs' Metal4 supply pins from TopMetal1
# Turned upright, the SRAMs' Metal4 pins run east and west, so TopMetal1 crosses them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -halo [list $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 12.4 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# Draw the grid
pdngen
