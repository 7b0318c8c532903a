# Scan shift bench writer
import json
import sys

chains_file, bench_file = sys.argv[1:]
with open(chains_file) as source:
    traced = json.load(source)
level = traced["level"]
chains = traced["chains"]
if not chains:
    sys.exit(f"scan_shift: {level} has no traced chain")
clocks = {"clk", "aclk"}
held_high = {"test_mode", "scan_en", "rst_n", "aresetn"}
margin = 40


# Name a port bit
def port_bit(name):
    base, _, index = name.partition("[")
    return f"{base}[{index.rstrip(']')}]" if traced["ports"][base]["bus"] else base


# Declare the bench signals
lines = ["// Scan shift bench", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
for name, port in sorted(traced["ports"].items()):
    width = f"[{port['width'] - 1}:0] " if port["bus"] else ""
    if port["direction"] == "input":
        value = f"{port['width']}'b{1 if name in held_high else 0}"
        lines.append(f"  logic {width}{name} = {value};")
    else:
        lines.append(f"  wire {width}{name};")
lines.append("")

# Instantiate the level
connections = ",\n".join(f"    .{name}({name})" for name in sorted(traced["ports"]))
lines += [f"  {level} dut (", connections, "  );", ""]

# Tabulate the chains
count = len(chains)
longest = max(chain["length"] for chain in chains)
lines += [
    f"  localparam int CHAINS = {count};",
    f"  localparam int CYCLES = {2 * longest + margin};",
    "  int length [CHAINS];",
    "  bit invert [CHAINS];",
    "  logic [31:0] pattern [CHAINS];",
    "  bit sent [CHAINS][CYCLES];",
    "  int compared [CHAINS];",
    "  int wrong [CHAINS];",
    "  logic out_bit;",
    "",
    "  initial begin",
]
for index, chain in enumerate(chains):
    lines.append(f"    length[{index}] = {chain['length']};")
    lines.append(f"    invert[{index}] = {chain['invert']};")
    lines.append(f"    pattern[{index}] = 32'h{0x9e3779b9 ^ (index * 0x85ebca6b) & 0xffffffff:08x};")
lines.append("  end")
lines.append("")

# Clocks of the shift mode, 40 ns
for name in sorted(clocks & traced["ports"].keys()):
    lines.append(f"  always #20 {name} = ~{name};")
lines.append("")

# Shift a pseudo-random pattern through every chain
lines += [
    "  initial begin",
    f"    $display(\"scan_shift: {level} shifting %0d chains for %0d cycles\", CHAINS, CYCLES);",
    "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    "      #10;",
]
for index, chain in enumerate(chains):
    lines += [
        f"      out_bit = {port_bit(chain['output'])};",
        f"      if (cycle < length[{index}]) begin",
        "        if (out_bit !== 1'bx) begin",
        f"          if (wrong[{index}] < 3) $display(\"scan_shift: chain {index} gives %b in cycle %0d, before its first bit is due\", out_bit, cycle);",
        f"          wrong[{index}]++;",
        "        end",
        "      end else begin",
        f"        compared[{index}]++;",
        f"        if (out_bit !== (sent[{index}][cycle - length[{index}]] ^ invert[{index}])) begin",
        f"          if (wrong[{index}] < 3) $display(\"scan_shift: chain {index} gives %b in cycle %0d, %b expected\", out_bit, cycle, sent[{index}][cycle - length[{index}]] ^ invert[{index}]);",
        f"          wrong[{index}]++;",
        "        end",
        "      end",
        f"      sent[{index}][cycle] = pattern[{index}][0];",
        f"      {port_bit(chain['input'])} = pattern[{index}][0];",
        f"      pattern[{index}] = {{pattern[{index}][30:0], pattern[{index}][31] ^ pattern[{index}][21] ^ pattern[{index}][1] ^ pattern[{index}][0]}};",
    ]
lines += [
    "      @(posedge clk);",
    "    end",
    "",
]

# Report each chain
for index, chain in enumerate(chains):
    lines.append(f"    $display(\"scan_shift: {level} chain {chain['input']} to {chain['output']}, %0d flops, %0d bits compared, %0d wrong\", length[{index}], compared[{index}], wrong[{index}]);")
lines += [
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    "      if (wrong[chain] != 0) begin",
    f"        $display(\"SCAN FAIL\");",
    "        $finish;",
    "      end",
    "    end",
    "    $display(\"SCAN PASS\");",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
with open(bench_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"scan_shift: {level} bench {bench_file} for {count} chains, longest {longest}")
