#!/usr/bin/env python3
# Placement picture with cells coloured by unit

import re
import sys
from collections import Counter, defaultdict

from picture import Canvas, macro_sizes

COLOURS = {
    "slice": (80, 200, 255), "dwell_ctrl": (255, 90, 90), "kalman": (120, 220, 80), "regs": (255, 200, 40),
    "monopulse": (230, 120, 255), "combiner": (255, 255, 255), "records": (255, 150, 40), "steer": (60, 130, 255),
    "mbist_ctrl": (200, 160, 120), "nav": (40, 200, 160), "axi_slave": (255, 120, 200), "tap": (170, 170, 40),
}
OTHER = (90, 90, 100)
ORIENTED = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


def fail(message):
    print(f"unit_map: FAIL {message}")
    sys.exit(1)


# Name the unit of an instance from its hierarchy
def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return None
    head = name.split(".")[0]
    return "slice" if head.startswith("g_slice") else head.removeprefix("u_")


def main():
    if len(sys.argv) < 4:
        fail("usage: unit_map.py DEF OUT.png WIDTH LEF...")
    def_path, out_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = macro_sizes(sys.argv[4:])

    # Read the die, the cells and the nets' pins
    units = die = None
    cells = {}
    neighbours = defaultdict(list)
    section = None
    net_cells = []
    for line in open(def_path):
        if line.startswith("UNITS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                         match.group(5))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                for cell in net_cells or []:
                    neighbours[cell].extend(net_cells)
                net_cells = []
                if "clk" in line.split()[1]:
                    net_cells = None
            if net_cells is not None and "ROUTED" not in line and "NEW" not in line:
                net_cells.extend(inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line) if inst in cells)
    if die is None or not cells:
        fail("the DEF has no die area or no components")

    # Give unnamed cells the unit that most of their neighbours have, in rounds out from the named ones
    unit = {name: unit_of(name) for name in cells}
    for _ in range(4):
        found = {}
        for name in cells:
            if unit[name] is None and name in neighbours:
                votes = Counter(unit[other] for other in neighbours[name] if unit[other])
                if votes:
                    found[name] = votes.most_common(1)[0][0]
        unit.update(found)

    # Draw cells, then blocks
    canvas = Canvas(die, width)
    counts = Counter()
    for name, (master, x, y, orient) in cells.items():
        if master in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        canvas.fill(x, y, x + 1.0 / canvas.scale, y + 1.0 / canvas.scale, COLOURS.get(unit[name], OTHER))
        counts[unit[name] if unit[name] in COLOURS else "other"] += 1
    for name, (master, x, y, orient) in cells.items():
        if master in sizes:
            block_width, block_height = sizes[master]
            if ORIENTED[orient]:
                block_width, block_height = block_height, block_width
            canvas.outline(x, y, x + block_width, y + block_height)
    canvas.save(out_path)
    print(f"unit_map: {sum(counts.values())} cells drawn, " + ", ".join(f"{key} {value}" for key, value in counts.most_common()))
    print("unit_map: colours " + ", ".join(f"{key} {value}" for key, value in COLOURS.items()))


main()
