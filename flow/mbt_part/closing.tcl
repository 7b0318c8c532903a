# Partition settings after placement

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
set bare_clocks {}
set balanced_clocks {}

# Timing repair
set hold_margin 0.1
set setup_margin 0.0
set cap_margin 0
set slew_margin 0

# Global route
set protected_blocks {}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Routed repair
# The ECO repairs hold up to the margin of placement.
set eco_hold_margin 0.1

# Metal fill stays this far inside the outline, clear of the top's wires in the abstract's 0.8 um pin band: the kit's
# 0.42 um from fill to metal and a margin
set fill_keepout 2.0
