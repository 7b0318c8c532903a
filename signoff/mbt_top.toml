include = ["signoff/mbt_top.limits.toml"]
design = "designs/mbt_top.json"

# aclk is clk divided by 2 outside the block, rising with every second clk edge
related_clocks = [["clk", "aclk"]]

# Build folder of the layouts, "build" unless given with -D build=FOLDER, and the layout judged: "final" from the
# flow, or "6_eco" from the sign-off ECO stage (make eco) with -D layout=6_eco
[vars]
build = "build"
layout = "final"

[files]
synth = "$build/mbt_top/synth.v"
def = "$build/mbt_top/$layout.def"
gds = "$build/mbt_top/$layout.gds"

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
model = "tb/sram/mbt_sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/sram/mbt_sram_models.sv"

[[macro]]
name = "mbt_part"
lef = "$build/mbt_part/mbt_part.lef"
gds = "$build/mbt_part/final.gds"
lib = { slow = "$build/mbt_part/mbt_part_slow.lib", fast = "$build/mbt_part/mbt_part_fast.lib", typical = "$build/mbt_part/mbt_part_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mbt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbt_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mbt_top_bist.sdc"]

# The kit's extra DRC rules are left out at the top, as the command does at a release of more than 10,000 cells,
# and it prints so on every run. Their front-end deck ran single-threaded on the flat 2.3 x 3.0 mm top for over
# three hours and ended without a report (top-signoff-3), so a whole run with them did not finish. The partition's
# own runs keep them, and the main deck, density and wells rules run here.
[decks]
extra_rules = false

# Unused AXI inputs
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "only whole 32-bit words are transferred, so the byte strobes and the two low address bits are ignored, as the interface specifies"

# Scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; functional mode holds the test pins at 0"

# Supply taps on TopMetal2, three on the north edge and two on the south edge per rail, copied from the flow's tap
# list (build/mbt_top/taps.txt)
# Power and IR are counted over the bench's peak window, a tracking dwell of all 16 subarrays that overlaps a Kalman
# update and a phase-table reload, which the workload run prints as peak_start_ns and peak_end_ns.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal2", 367.35, 3007.36], ["TopMetal2", 1093.20, 3007.36], ["TopMetal2", 1819.05, 3007.36], ["TopMetal2", 548.76, 58.96], ["TopMetal2", 1637.64, 58.96]]
sources.VSS = [["TopMetal2", 367.35, 2969.56], ["TopMetal2", 1093.20, 2969.56], ["TopMetal2", 1819.05, 2969.56], ["TopMetal2", 548.76, 21.16], ["TopMetal2", 1637.64, 21.16]]

# Crossings between the TAP and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle"]
reason = "BIST start from the tck domain, synchronized in u_mbist_ctrl.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.status_toggle"]
reason = "BIST status toggle from the clk domain, synchronized in u_tap.u_status_sync; it moves only once the TAP has returned the previous move"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_seen"]
reason = "the toggle level that the TAP last captured, returned to the clk domain and synchronized in u_mbist_ctrl.u_seen_sync, so that the core never moves the toggle twice before the TAP has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.status_address", "u_mbist_ctrl.status_done", "u_mbist_ctrl.status_fail", "u_mbist_ctrl.status_first", "u_mbist_ctrl.status_running"]
reason = "BIST status word held stable by the clk domain from before the toggle moves until the gap after it ends, and captured in tck when the synchronized status toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["shift"]
reason = "in scan test the reset synchronizers pass the reset pins straight through, so the tester drives every reset directly"
