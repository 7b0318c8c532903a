include = ["signoff/mbt_part.limits.toml", "signoff/mbt_part_ports.toml"]
design = "designs/mbt_part.json"

# Build folder of the layouts, "build" unless given with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/mbt_part/synth.v"
def = "$build/mbt_part/final.def"
gds = "$build/mbt_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/sram/mbt_sram_models.sv"

# Used by the top around the partition in the bench
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/sram/mbt_sram_models.sv"

[[mode]]
name = "func"
sdc = ["constraints/mbt_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbt_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mbt_part_bist.sdc"]

# Scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; functional mode holds the test pins at 0"

# Power and IR over the bench's peak window, as at the top
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
