#!/usr/bin/env python3
# Nets and tracks across the strip's cuts

import re
import sys
from collections import defaultdict

VERTICAL = ("Metal2", "Metal4", "TopMetal1")
CLASSES = ("psum", "corr", "dwell", "cfg", "bist", "scan", "top")
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def fail(message):
    print(f"cut_count: FAIL {message}")
    sys.exit(1)


# Read macros: size, pins and obstructions per layer
def read_lef(path, macros):
    macro = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "obs": defaultdict(list)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = ("pin", words[1])
                macro["pins"][words[1]] = defaultdict(list)
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                box = tuple(float(word) for word in words[1:5])
                if section[0] == "pin":
                    macro["pins"][section[1]][layer].append(box)
                else:
                    macro["obs"][layer].append(box)
            elif words[0] == "END" and len(words) > 1 and section and words[1] == section[1]:
                section = None


# Turn a box of a macro into die coordinates
def place_box(box, size, origin, orient):
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        corners = [(x0, y0), (x1, y1)]
    elif orient == "FS":
        corners = [(x0, height - y0), (x1, height - y1)]
    elif orient == "FN":
        corners = [(width - x0, y0), (width - x1, y1)]
    elif orient == "S":
        corners = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "E":
        corners = [(y0, width - x0), (y1, width - x1)]
    elif orient == "W":
        corners = [(height - y0, x0), (height - y1, x1)]
    elif orient == "FE":
        corners = [(y0, x0), (y1, x1)]
    elif orient == "FW":
        corners = [(height - y0, width - x0), (height - y1, width - x1)]
    else:
        fail(f"orientation {orient} not handled")
    xs = [origin[0] + corner[0] for corner in corners]
    ys = [origin[1] + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# Name the unit of an instance from its hierarchy
def unit_of(inst):
    name = inst.replace("\\", "")
    if "." not in name:
        return None
    head = name.split(".")[0]
    return "slice" if head.startswith("g_slice") else head.removeprefix("u_")


# Name the partition interface of a pin or register name
def interface_of(name):
    name = name.replace("\\", "")
    for prefix in ("psum", "corr", "dwell", "cfg", "bist", "scan"):
        if name.startswith(prefix) or f"top_{prefix}" in name or f"part_{prefix}" in name:
            return prefix
    return None


def main():
    if len(sys.argv) < 4:
        fail("usage: cut_count.py DEF OUT.rst LEF...")
    def_path, out_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    if "mbt_part" not in macros:
        fail("no mbt_part macro in the LEF files")

    # Read the DEF
    units = None
    components = {}
    tracks = defaultdict(list)
    io_pins = {}
    nets = {}
    special = defaultdict(list)
    section = None
    net = None
    pin = None
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = float(words[3])
            elif head == "TRACKS" and words[1] == "X":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks[words[8]].append((start, count, step))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "PINS":
                if head == "-":
                    pin = words[1]
                    io_pins[pin] = None
                match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin:
                    io_pins[pin] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                if head == "-":
                    net = {"name": words[1], "conns": [], "segments": []}
                    nets[words[1]] = net
                    for inst, term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        net["conns"].append((inst, term))
                elif head == "(" and net is not None and "ROUTED" not in line and "NEW" not in line:
                    for inst, term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        net["conns"].append((inst, term))
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*(?:\d+\s*)?\)\s+\(\s*(\S+)\s+(\S+)\s*(?:\d+\s*)?\)", line)
                if match and net is not None:
                    layer, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if x0 == x1 and y0 != y1:
                        net["segments"].append((layer, x0, min(y0, y1), max(y0, y1)))
            elif section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x0, y0, width = int(x0), int(y0), int(width)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if x0 == x1 and y0 != y1:
                        special[layer].append((x0 - width / 2, x0 + width / 2, min(y0, y1), max(y0, y1)))
    if units is None or not components or not nets or not tracks:
        fail("the DEF lacks UNITS, COMPONENTS, NETS or TRACKS")
    for layer in VERTICAL:
        if layer not in tracks:
            fail(f"no vertical tracks on {layer}")

    # Find the partitions and the cuts between them
    partitions = []
    for name, (master, x, y, orient) in components.items():
        if master == "mbt_part":
            partitions.append((name, place_box((0, 0) + macros["mbt_part"]["size"], macros["mbt_part"]["size"], (x / units, y / units), orient), orient))
    if len(partitions) != 4:
        fail(f"found {len(partitions)} partitions, not 4")
    partitions.sort(key=lambda item: -item[1][1])
    cuts = []
    for upper, lower in zip(partitions, partitions[1:]):
        cuts.append((f"{upper[0]} / {lower[0]}", (upper[1][1] + lower[1][3]) / 2))
    column_east = max(box[2] for _, box, _ in partitions)
    column_west = min(box[0] for _, box, _ in partitions)
    die_east = max(io[0] for io in io_pins.values() if io) / units

    # Locate each net's pins
    def pin_point(inst, term):
        if inst == "PIN":
            location = io_pins.get(term)
            return None if location is None else (location[0] / units, location[1] / units)
        master, x, y, orient = components[inst]
        macro = macros.get(master)
        if macro and term in macro["pins"]:
            boxes = [place_box(box, macro["size"], (x / units, y / units), orient) for boxes in macro["pins"][term].values() for box in boxes]
            if boxes:
                return ((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)
        return (x / units, y / units)

    # Name each net's interface, through buffers and inverters where it has no name of its own
    labels = {}
    links = defaultdict(list)
    for net in nets.values():
        label = None
        units_seen = set()
        for inst, term in net["conns"]:
            if inst == "PIN":
                label = label or ("scan" if term.startswith("scan") else None)
                units_seen.add("ports")
                continue
            master = components[inst][0]
            if master == "mbt_part":
                label = label or interface_of(term)
            elif unit_of(inst) == "slice":
                label = label or interface_of(inst)
            elif unit_of(inst):
                units_seen.add(unit_of(inst))
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                links[inst].append(net["name"])
        if label is None and net["name"].replace("\\", "").startswith("g_slice"):
            label = interface_of(net["name"])
        if label is None and units_seen:
            label = "top " + "+".join(sorted(units_seen))
        labels[net["name"]] = label
    groups = {name: name for name in nets}

    def root(name):
        while groups[name] != name:
            groups[name] = groups[groups[name]]
            name = groups[name]
        return name

    for names in links.values():
        for name in names[1:]:
            groups[root(name)] = root(names[0])
    group_label = {}
    for name, label in labels.items():
        if label and not label.startswith("top"):
            group_label[root(name)] = label
    for name, label in labels.items():
        if label and label.startswith("top"):
            group_label.setdefault(root(name), label)
    for name in nets:
        if labels[name] is None or labels[name].startswith("top"):
            labels[name] = group_label.get(root(name), labels[name]) or "top unnamed"

    # Sum each label's vertical span, the wire that it needs across the strip's cuts
    spans = defaultdict(float)
    for net in nets.values():
        ys = [point[1] for point in (pin_point(inst, term) for inst, term in net["conns"]) if point]
        if len(ys) > 1:
            spans[labels[net["name"]]] += max(ys) - min(ys)

    # Count nets, routed wires and free tracks at each cut
    rows = []
    top_units = defaultdict(lambda: defaultdict(int))
    for cut_name, cut_y in cuts:
        demand = defaultdict(int)
        used = defaultdict(int)
        for net in nets.values():
            points = []
            partition_pins = []
            for inst, term in net["conns"]:
                if inst in components and components[inst][0] == "mbt_part":
                    partition_pins.append(term)
                point = pin_point(inst, term)
                if point:
                    points.append(point)
            if len(points) < 2:
                continue
            ys = [point[1] for point in points]
            if min(ys) < cut_y < max(ys):
                kind = labels[net["name"]]
                if kind.startswith("top"):
                    top_units[cut_name][kind.removeprefix("top ")] += 1
                    kind = "top"
                demand[kind] += 1
            for layer, x, y0, y1 in net["segments"]:
                if y0 / units < cut_y < y1 / units:
                    region = "strip" if x / units > column_east else "column"
                    used[(layer, region)] += 1

        # Free tracks: the strip's tracks less supply stripes and macro shapes across the cut
        free = {}
        for layer in VERTICAL:
            blocks = [(x0 / units, x1 / units) for x0, x1, y0, y1 in special[layer] if y0 / units < cut_y < y1 / units]
            for inst, (master, x, y, orient) in components.items():
                macro = macros.get(master)
                if not macro or master == "mbt_part":
                    continue
                shapes = list(macro["obs"].get(layer, []))
                for pin_boxes in macro["pins"].values():
                    shapes += pin_boxes.get(layer, [])
                for box in shapes:
                    placed = place_box(box, macro["size"], (x / units, y / units), orient)
                    if placed[1] < cut_y < placed[3]:
                        blocks.append((placed[0], placed[2]))
            for region, west, east in (("strip", column_east, die_east), ("column", column_west, column_east)):
                count = 0
                if region == "column" and layer != "TopMetal1":
                    free[(layer, region)] = 0
                    continue
                for start, number, step in tracks[layer]:
                    for index in range(number):
                        track = (start + index * step) / units
                        if west < track < east and not any(low - 0.5 < track < high + 0.5 for low, high in blocks):
                            count += 1
                free[(layer, region)] = count
        rows.append((cut_name, cut_y, dict(demand), dict(used), free))

    # Write the tables
    with open(out_path, "w") as out:
        out.write(f"Nets across each cut of {def_path.split('/')[-1]}, by interface\n\n")
        out.write("=" * 22 + " " + " ".join(["=" * 8] * (len(CLASSES) + 1)) + "\n")
        out.write(f"{'Cut (y um)':22} " + " ".join(f"{kind:8}" for kind in CLASSES + ("total",)) + "\n")
        out.write("=" * 22 + " " + " ".join(["=" * 8] * (len(CLASSES) + 1)) + "\n")
        for cut_name, cut_y, demand, used, free in rows:
            label = f"{cut_name.replace('u_', '')} ({cut_y:.0f})"
            out.write(f"{label:22} " + " ".join(f"{demand.get(kind, 0):<8}" for kind in CLASSES) + f" {sum(demand.values()):<8}\n")
        out.write("=" * 22 + " " + " ".join(["=" * 8] * (len(CLASSES) + 1)) + "\n\n")
        out.write("Routed vertical wires across each cut, and free tracks (strip east of the column, column under it)\n\n")
        header = ["Cut"] + [f"{layer} {region}" for layer in VERTICAL for region in ("strip", "column")]
        out.write(" ".join(["=" * 22] + ["=" * 16] * (len(header) - 1)) + "\n")
        out.write(f"{header[0]:22} " + " ".join(f"{name:16}" for name in header[1:]) + "\n")
        out.write(" ".join(["=" * 22] + ["=" * 16] * (len(header) - 1)) + "\n")
        for cut_name, cut_y, demand, used, free in rows:
            cells = [f"{used.get((layer, region), 0)} / {free[(layer, region)]}" for layer in VERTICAL for region in ("strip", "column")]
            out.write(f"{cut_name.replace('u_', ''):22} " + " ".join(f"{cell:16}" for cell in cells) + "\n")
        out.write(" ".join(["=" * 22] + ["=" * 16] * (len(header) - 1)) + "\n")
        out.write("\nThe top's own nets across each cut, by the units that they join (the ten largest)\n\n")
        for cut_name, cut_y, demand, used, free in rows:
            ranked = sorted(top_units[cut_name].items(), key=lambda item: -item[1])[:10]
            out.write(f"{cut_name.replace('u_', '')}: " + ", ".join(f"{unit} {count}" for unit, count in ranked) + "\n")
        out.write("\nVertical span of the nets by label, summed (the ten largest, in mm)\n\n")
        total = sum(spans.values())
        out.write(", ".join(f"{label} {span / 1e3:.0f}" for label, span in sorted(spans.items(), key=lambda item: -item[1])[:10]))
        out.write(f"; all nets {total / 1e3:.0f}\n")
    print(open(out_path).read())
    print(f"cut_count: strip from {column_east:.1f} to {die_east:.1f} um, column from {column_west:.1f} um")


main()
