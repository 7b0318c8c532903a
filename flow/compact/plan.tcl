# Compact top settings

# Floorplan
# The strip width comes from the nets that cross it at the partitions' channels (the physical design document,
# Compact top). At 660 um the worst cut's 1,825 nets take 59% of the free vertical tracks, 8 points below the 67% at
# which the strip stopped routing.
# The strip's rows are fuller than the release's, so the placement density is set above their utilization.
set strip_width 660.0
set place_density 0.6
set partition_orientations {R0 R0 R0 R0}
set sram_plan ends
set macro_orientations [dict create u_records.u_inertial.u_macro R270 u_records.u_beam_state.u_macro R270 \
    u_part0 R0 u_part1 R0 u_part2 R0 u_part3 R0]

# Trial regions, which the derivative leaves out (COMPACT_REGIONS=bands, middle, hub or slices sets them)
# Slabs beside the partitions hold their slices. Bands east of them hold the navigation and the filter at the north
# end, the combiner and the units that read every partition at mid-height, and the records, the bus slave, the TAP
# and the memory test at the south end.
set slab_share 0.3
set slab_patterns {
    slab0 {g_slice?0?.*}
    slab1 {g_slice?1?.*}
    slab2 {g_slice?2?.*}
    slab3 {g_slice?3?.*}
}
set band_patterns {
    north {u_nav.* u_kalman.*}
    hub {u_combiner.* u_monopulse.* u_dwell_ctrl.* u_regs.* u_steer.*}
    south {u_records.* u_axi_slave.* u_tap.* u_mbist_ctrl.* u_axi_reset.* u_tap_reset.*}
}

# The delay lines that line up the partitions' results stand beside the sum that reads them, at mid-height
set middle_regions {
    delay 0.0 0.7 -150.0 150.0 {u_dwell_ctrl.delay*}
}

# The unit that reads every partition's results, with its delay lines, sum and totals, in one band at mid-height
set hub_band {dwell 0.55}
set unit_seeds {
    dwell {u_dwell_ctrl.*}
    kalman {u_kalman.*}
    regs {u_regs.*}
    monopulse {u_monopulse.*}
    combiner {u_combiner.*}
    records {u_records.*}
    slices {g_slice*}
    others {u_nav.* u_steer.* u_axi_slave.* u_tap.* u_mbist_ctrl.*}
}

# Trial overrides
foreach {variable name} {strip_width COMPACT_STRIP place_density COMPACT_DENSITY sram_plan COMPACT_SRAMS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}
set trial_regions none
if {[info exists ::env(COMPACT_REGIONS)] && $::env(COMPACT_REGIONS) ne ""} {
    set trial_regions $::env(COMPACT_REGIONS)
}
if {$trial_regions ni {none bands middle hub slices}} {
    error "COMPACT_REGIONS is none, bands, middle, hub or slices"
}
set slices_only [expr {$trial_regions eq "slices"}]
if {$trial_regions ne "hub"} {
    set hub_band {}
}
if {$trial_regions ne "bands"} {
    set band_patterns {}
}
if {$trial_regions ne "middle"} {
    set middle_regions {}
}
if {[info exists ::env(COMPACT_PLACE_OPTIONS)] && $::env(COMPACT_PLACE_OPTIONS) ne ""} {
    set place_options $::env(COMPACT_PLACE_OPTIONS)
}
if {[info exists ::env(COMPACT_ORIENTATIONS)] && $::env(COMPACT_ORIENTATIONS) ne ""} {
    set partition_orientations $::env(COMPACT_ORIENTATIONS)
    foreach index {0 1 2 3} orientation $partition_orientations {
        dict set macro_orientations u_part$index $orientation
    }
}
