# Reset state bench writer
import re
import sys

level, netlist, bench_file = sys.argv[1:]

# Watched control outputs
watched = {
    "mbt_part": ["psum_valid", "corr_valid", "cfg_ack", "dwell_fetched", "bist_idle", "bist_done"],
    "mbt_top": ["beam_valid", "steer_valid", "nav_ready", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                "s_axi_bvalid", "s_axi_rvalid", "tdo_en"],
}[level]
resets = ["rst_n", "aresetn", "trst_n"]
period = 7.518

# Read the level's ports from its netlist
with open(netlist) as source:
    text = source.read()
header = re.search(rf"^\s*module\s+{level}\s*\((.*?)\);(.*?)^\s*(endmodule|\w+\s+\\?\S+\s*\()", text, re.S | re.M)
if header is None:
    sys.exit(f"reset_state: no module {level} in {netlist}")
ports = {}
for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s*)?(\w+)\s*;", header.group(2), re.M):
    ports[name] = (direction, int(msb) + 1 if msb else 0)
missing = [name for name in watched if ports.get(name, ("", 0))[0] != "output"]
if missing:
    sys.exit(f"reset_state: {level} has no output {', '.join(missing)}")

# Declare the bench signals
lines = ["// Reset state bench", "`timescale 1ns/1ps", "", "module reset_state_tb;", ""]
for name, (direction, width) in sorted(ports.items()):
    vector = f"[{width - 1}:0] " if width else ""
    if direction == "input":
        lines.append(f"  logic {vector}{name} = '0;")
    else:
        lines.append(f"  wire {vector}{name};")
connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
lines += ["", f"  {level} dut (", connections, "  );", ""]

# Run clk, aclk at half rate and tck
lines.append(f"  always #{period / 2:.3f} clk = ~clk;")
if "aclk" in ports:
    lines.append("  always @(posedge clk) aclk <= ~aclk;")
if "tck" in ports:
    lines.append("  always #20 tck = ~tck;")
lines.append("")

# Sample the watched outputs
lines += [
    "  bit checking;",
    "  int samples;",
    f"  int unknown [{len(watched)}];",
    "",
    "  always @(negedge clk) begin",
    "    if (checking) begin",
    "      samples++;",
]
for index, name in enumerate(watched):
    lines += [
        f"      if ($isunknown({name})) begin",
        f"        if (unknown[{index}] == 0) $display(\"reset_state: {name} is %b at %0.1f ns\", {name}, $realtime);",
        f"        unknown[{index}]++;",
        "      end",
    ]
lines += ["    end", "  end", ""]

# Apply the resets, release them and run idle
present = [name for name in resets if name in ports]
lines += ["  initial begin"]
lines += [f"    {name} = 1'b0;" for name in present]
lines += [
    f"    $display(\"reset_state: {level} resets {' '.join(present)} low\");",
    "    repeat (10) @(posedge clk);",
    "    checking = 1;",
    "    repeat (20) @(posedge clk);",
    "    @(negedge tck);" if "tck" in ports else "    @(negedge clk);",
]
lines += [f"    {name} = 1'b1;" for name in present]
lines += [
    f"    $display(\"reset_state: {level} resets released at %0.1f ns\", $realtime);",
    "    repeat (200) @(posedge clk);",
    "    checking = 0;",
]
for index, name in enumerate(watched):
    lines.append(f"    $display(\"reset_state: {level} {name:14s} unknown in %0d of %0d samples\", unknown[{index}], samples);")
lines += [
    "    if (samples == 0 || unknown.sum() != 0) $display(\"STATE FAIL\");",
    "    else $display(\"STATE PASS\");",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
with open(bench_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"reset_state: {level} bench {bench_file} watching {len(watched)} outputs")
