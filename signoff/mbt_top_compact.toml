# Compact derivative of the top: Release 1.1's function on Release 1.0's partition, in a narrower strip
include = ["signoff/mbt_top.limits.toml", "signoff/mbt_top_compact_base.toml"]
name = "mbt_top_compact"

# Outline of the derivative, at least 10% under Release 1.0's 6,730,894 um2
[[goal]]
figure = "die_area_um2"
max = 6050000

# The kit's extra DRC rules are left out of the whole runs, as at Release 1.0: their front-end deck did not end in
# three hours on the flat top (top-signoff-3). signoff/mbt_top_compact_drc.toml runs them on this layout alone.
[decks]
extra_rules = false
