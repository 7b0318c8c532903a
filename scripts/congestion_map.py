#!/usr/bin/env python3
# Congestion picture of a global route

import re
import sys

from picture import write_png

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
    sizes = {}
    macro = None
    for lef_path in sys.argv[5:]:
        for line in open(lef_path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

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
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([20, 20, 30] * width * height)

    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) * scale)), min(width, int((x1 - die[0]) * scale) + 1)):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    for box, ratio in worst.items():
        fill(*box, colour(ratio))
    for x0, y0, x1, y1 in blocks:
        line_width = 1.5 / scale
        fill(x0, y0, x1, y0 + line_width, (230, 230, 230))
        fill(x0, y1 - line_width, x1, y1, (230, 230, 230))
        fill(x0, y0, x0 + line_width, y1, (230, 230, 230))
        fill(x1 - line_width, y0, x1, y1, (230, 230, 230))
    write_png(out_path, width, height, pixels)
    over = sum(1 for ratio in worst.values() if ratio > 1.0)
    print(f"congestion_map: {len(worst)} crowded gcells, {over} over capacity, worst {max(worst.values(), default=0):.2f}, wrote {out_path}")


main()
