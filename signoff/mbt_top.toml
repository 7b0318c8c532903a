include = ["signoff/mbt_top.limits.toml"]
design = "designs/mbt_top.json"

[files]
synth = "build/mbt_top/synth.v"
def = "build/mbt_top/final.def"
gds = "build/mbt_top/final.gds"

# Test ports and shift mode: 3 ns each way against the port's clock, with the
# driver and load of every other port
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "mbt_part"
lef = "build/mbt_part/mbt_part.lef"
gds = "build/mbt_part/final.gds"
lib = { slow = "build/mbt_part/mbt_part_slow.lib", fast = "build/mbt_part/mbt_part_fast.lib", typical = "build/mbt_part/mbt_part_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mbt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbt_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mbt_top_bist.sdc"]
