# Top settings after placement

# Spares
set spare_kinds {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_sdfrbpq_1}
set spare_clock clk
set spare_pitch 100.0
set spare_reach 150.0

# Clock tree
# Each SRAM is clocked 0.9 ns ahead of the registers that face it, from a node of the tree within reach. The
# routed partition read the lead 0.2 ns shorter than the estimated wires of the tree stage, so the tree aims further.
set clock_skew 0.15
set sram_offset 0.9
set sram_wire_allowance 0.2
set sram_reach 400.0
set bare_clocks {tck}
set balanced_clocks {aclk clk}
set balance_tolerance 0.1

# Timing repair
# Sign-off read setup 0.23 ns below the flow's routed figure (top-route-10), one partition output's wire 6% over
# the slew limit (top-route-11), and five repair buffers 7% over the capacitance limit that the flow had repaired
# 20% inside it before metal fill (top-route-12). So setup is repaired 0.2 ns beyond zero, slew 20% and
# capacitance 35% inside their limits.
set hold_margin 0.1
set setup_margin 0.2
set cap_margin 35
set slew_margin 20

# Global route
set protected_blocks {mbt_part}
set layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}

# Routed repair
# The flow's extraction read the routed top 0.15 ns better than sign-off's at the slow corner (top-route-17), and
# metal fill then takes about 0.07 ns more, so routed setup is repaired 0.35 ns beyond zero. The ECO repairs hold
# up to the margin of placement.
set routed_setup_margin 0.35
set eco_hold_margin 0.1

# Supply taps
# Each rail is fed from five taps, three on its northernmost TopMetal2 strap and two on its southernmost.
set tap_layer TopMetal2
set tap_north_shares {0.1667 0.5 0.8333}
set tap_south_shares {0.25 0.75}
