#!/usr/bin/env python3
# Congestion picture of a global route

import re
import sys

from picture import Canvas, macro_sizes

ORIENTED = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


def fail(message):
    print(f"congestion_map: FAIL {message}")
    sys.exit(1)


# Map a usage ratio to a colour: blue under 90%, then yellow to red up to 200% and more
def colour(ratio):
    if ratio < 0.9:
        return (40, 60, 140)
    if ratio <= 1.0:
        return (240, 220, 60)
    share = min((ratio - 1.0) / 1.0, 1.0)
    return (255, int(160 * (1 - share)), 0)


def main():
    if len(sys.argv) < 5:
        fail("usage: congestion_map.py REPORT DEF OUT.png WIDTH LEF...")
    report_path, def_path, out_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    sizes = macro_sizes(sys.argv[5:])

    # Read the die and the blocks' outlines
    die = None
    units = None
    blocks = []
    for line in open(def_path):
        if line.startswith("UNITS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("END COMPONENTS"):
            break
        else:
            match = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                master_width, master_height = sizes[match.group(2)]
                if ORIENTED[match.group(5)]:
                    master_width, master_height = master_height, master_width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                blocks.append((x, y, x + master_width, y + master_height))
    if die is None or not blocks:
        fail("the DEF has no die area or no blocks")

    # Read each crowded gcell's worst usage over capacity
    worst = {}
    usage = capacity = None
    count = 0
    for line in open(report_path):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and capacity is not None:
            box = tuple(float(value) for value in match.groups())
            ratio = usage / capacity if capacity else 9.0
            worst[box] = max(worst.get(box, 0.0), ratio)
            count += 1
            capacity = None
    if count == 0 and "congestion" in open(report_path).read():
        fail("no gcell could be read from the report")

    # Draw gcells, then block outlines
    canvas = Canvas(die, width)
    for box, ratio in worst.items():
        canvas.fill(*box, colour(ratio))
    for box in blocks:
        canvas.outline(*box)
    canvas.save(out_path)
    over = sum(1 for ratio in worst.values() if ratio > 1.0)
    print(f"congestion_map: {len(worst)} crowded gcells, {over} over capacity, worst {max(worst.values(), default=0):.2f}, wrote {out_path}")


main()
