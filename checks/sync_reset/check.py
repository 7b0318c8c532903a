#!/usr/bin/env python3
# Synchronous reset of the crossing registers
import re
import sys

# Registers that drive the clk/aclk crossing, by output net
CROSSING = [
    r"u_axi_slave\.req_toggle", r"u_axi_slave\.req_write", r"u_axi_slave\.req_addr\[\d+\]",
    r"u_axi_slave\.req_wdata\[\d+\]", r"u_axi_slave\.slave_ready",
    r"u_regs\.ack_toggle", r"u_regs\.ack_error", r"u_regs\.ack_rdata\[\d+\]", r"u_regs\.core_ready",
]


def main(netlist, result):
    text = open(netlist).read()

    # Find the nets that tie cells hold high
    tied_high = set(re.findall(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)", text))
    tied_high = {net.strip() for net in tied_high}

    # Follow buffers back to their source, since repair buffers a tie net of high fanout
    buffered = {}
    for pins in re.findall(r"sg13g2_(?:buf|dlygate)\w*\s+\S+\s*\((.*?)\);", text, re.S):
        source = re.search(r"\.A\(([^)]*)\)", pins)
        output = re.search(r"\.X\(([^)]*)\)", pins)
        if source and output:
            buffered[output.group(1).strip()] = source.group(1).strip()

    def held_high(net):
        for _ in range(64):
            if net in tied_high:
                return True
            if net not in buffered:
                return False
            net = buffered[net]
        return False

    # Collect the flip-flops with their Q and RESET_B nets
    flops = re.findall(r"(sg13g2_s?dfrbpq?_\d)\s+(\S+)\s*\((.*?)\);", text, re.S)
    checked = 0
    wrong = []
    patterns = [re.compile(r"\\?" + name + r"\s*$") for name in CROSSING]
    for cell, name, pins in flops:
        q = re.search(r"\.Q\(([^)]*)\)", pins)
        reset = re.search(r"\.RESET_B\(([^)]*)\)", pins)
        if not q or not reset:
            continue
        net = q.group(1).strip()
        if not any(p.match(net) for p in patterns):
            continue
        checked += 1
        if not held_high(reset.group(1).strip()):
            wrong.append(f"{name} ({net}) RESET_B on {reset.group(1).strip()}")

    # Every listed register must be found at least once
    for pattern in CROSSING:
        if not any(re.match(r"\\?" + pattern, q.strip()) for q in re.findall(r"\.Q\(([^)]*)\)", text)):
            wrong.append(f"no register drives {pattern}")

    for line in wrong:
        print(f"sync_reset: {line}")
    verdict = "PASS" if checked and not wrong else "FAIL"
    figure = f"{checked} crossing registers, {len(wrong)} with an asynchronous reset or missing"
    print(f"sync_reset: {verdict} {figure}")
    with open(result, "w") as out:
        out.write(f"{verdict} {figure}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
