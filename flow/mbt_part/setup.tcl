# Partition settings

set design mbt_part
set sdc constraints/mbt_part_func.sdc

# SRAMs
set macro_lefs [list $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set macro_libs [dict create \
    slow [list $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib] \
    typical [list $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]]
set table_macro u_table.u_macro
set history_macro u_history_sram.u_macro
set macro_orientations [dict create $table_macro R0 $history_macro MX]

# Floorplan
# The growth from the synthesized cell area with scan flops to the routed cells is the one measured in part-route-3
# (391,323 to 440,128 um2): placement repair, the clock tree, spares and the port buffers. The target utilization
# sits 0.2 points above 52%, so that the outline stays within its goal of 1,074,400 um2 with the 1,014 um2 that the
# synchronous SRAM port resets and the owed swap added to the synthesized cells.
set utilization 0.522
set growth 1.125
set aspect 0.5
set halo 10.0
set core_space 4.0

# Routing
set signal_layers Metal2-Metal5

# Scan
set scan_twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set scan_clocks {clk}
set scan_plan {
    clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
}

# Placement
set place_density 0.60
