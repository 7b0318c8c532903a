# The kit's extra DRC rules on the compact top, in a run of their own
include = ["signoff/mbt_top.limits.toml", "signoff/mbt_top_compact_base.toml"]
name = "mbt_top_compact_drc"

# Their front-end deck runs on one core; at Release 1.0 it went past three hours on the flat top without a report,
# so each tool's time-out is stretched to let the run end within a working day.
patience = 12

[decks]
extra_rules = true
