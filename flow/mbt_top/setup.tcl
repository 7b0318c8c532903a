# Top settings

set design mbt_top
set sdc constraints/mbt_top_func.sdc

# SRAMs and partitions
set partition_views $::env(PARTITION_DIR)
set macro_lefs [list $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $partition_views/mbt_part.lef]
set macro_libs [dict create \
    slow [list $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib $partition_views/mbt_part_slow.lib] \
    fast [list $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib $partition_views/mbt_part_fast.lib] \
    typical [list $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $partition_views/mbt_part_typical.lib]]
set inertial_macro u_records.u_inertial.u_macro
set beam_state_macro u_records.u_beam_state.u_macro
set macro_orientations [dict create $inertial_macro R270 $beam_state_macro R270 u_part* R0]

# Floorplan
# The strip east of the partition column is sized for its cells at 35% after an expected 8% growth in layout.
set channel 20.0
# Rows west of the partition column hold the buffers of the sample ports, which stand on the die's west edge.
set west_strip 36.0
set halo 10.0
set core_space 4.0
set strip_utilization 0.35
set growth 1.08

# Routing
set signal_layers Metal2-TopMetal1

# Scan
set scan_twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set scan_clocks {clk aclk}
set scan_plan {
    clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}}
    aclk {{scan_in[19] scan_out[19]}}
}

# Placement
set place_density 0.50
set place_options {}

# Settings of a derivative's floorplan, read last
if {[info exists ::env(TOP_PLAN)] && $::env(TOP_PLAN) ne ""} {
    source $::env(TOP_PLAN)
}
