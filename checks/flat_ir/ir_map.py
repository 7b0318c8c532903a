# Static IR maps of both rails

import csv
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SUPPLY = 1.2
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")
COLOURS = (0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a,
           0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0403)


class MapError(Exception):
    pass


def fail(message):
    raise MapError(message)


def read_text(path):
    if not path.is_file():
        fail(f"{path} missing")
    return path.read_text()


# Read one voltage file of the solver as {instance: worst drop} and [(x, y, drop)]
def read_voltages(path, rail):
    text = read_text(path)
    rows = list(csv.reader(text.splitlines()))
    if not rows or [name.strip() for name in rows[0]] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        fail(f"{path} has no voltage header")
    worst = {}
    points = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            instance, _, _, x, y, voltage = row
            x, y, voltage = float(x), float(y), float(voltage)
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise ValueError
        except ValueError:
            fail(f"unparsed line {number} in {path}: {','.join(row)}")
        drop = SUPPLY - voltage if rail == "VDD" else voltage
        instance = instance.replace("\\", "")
        worst[instance] = max(worst.get(instance, drop), drop)
        points.append((x, y, drop))
    if not points:
        fail(f"no voltage in {path}")
    return worst, points


# Read the verdict line of one level of the flat IR check
def read_result(path, pattern):
    text = read_text(path).strip()
    match = re.match(r"(PASS|FAIL) " + pattern, text)
    if not match:
        fail(f"unparsed result in {path}: {text}")
    return match


def read_taps(path):
    taps = []
    for number, line in enumerate(read_text(path).split(), start=1):
        try:
            x, y, _, _ = (float(field) for field in line.split(","))
        except ValueError:
            fail(f"unparsed line {number} in {path}: {line}")
        taps.append((x, y))
    if len(taps) != 5:
        fail(f"{len(taps)} taps in {path}, 5 expected")
    return taps


# Read the partition's outline and its TopMetal1 supply pins from its abstract
def read_abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    stripes = {}
    for rail in RAILS:
        pin = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", text, re.M | re.S)
        if not pin:
            fail(f"no pin {rail} in {path}")
        layer = None
        stripes[rail] = []
        for line in pin.group(1).splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer == "TopMetal1":
                stripes[rail].append(tuple(float(value) for value in fields[1:5]))
        if not stripes[rail]:
            fail(f"pin {rail} in {path} has no TopMetal1 shape")
    return (float(size.group(1)), float(size.group(2))), stripes


# Read the die and the partition copies from the top's layout
def read_top_layout(path):
    if not path.is_file():
        fail(f"{path} missing")
    units = die = None
    copies = {}
    with path.open() as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("END COMPONENTS"):
                break
            elif " mbt_part " in line:
                match = re.match(r"\s*- (\S+) mbt_part \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match:
                    fail(f"unparsed partition line in {path}: {line.strip()}")
                if match.group(4) != "N":
                    fail(f"{match.group(1)} placed {match.group(4)}, only N is drawn")
                copies[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if units is None or die is None or len(die) != 4:
        fail(f"no units or die area in {path}")
    if len(copies) != 4:
        fail(f"{len(copies)} partitions in {path}, 4 expected")
    die = tuple(value / units for value in die)
    copies = {name: (x / units, y / units) for name, (x, y) in copies.items()}
    return die, copies


# Take the worst drop in each tile
def tiles(points, tile):
    worst = {}
    for x, y, drop in points:
        key = (int(x // tile), int(y // tile))
        worst[key] = max(worst.get(key, drop), drop)
    return worst


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("IR_MAP")
        self.layers = []

    def layer(self, colour):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour))
        return index

    def box(self, layer, left, bottom, right, top):
        self.cell.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def outline(self, layer, left, bottom, right, top, width):
        for box in ((left, bottom, right, bottom + width), (left, top - width, right, top),
                    (left, bottom, left + width, top), (right - width, bottom, right, top)):
            self.box(layer, *box)

    def text(self, layer, string, x, y):
        self.cell.shapes(layer).insert(db.DText(string, db.DTrans(db.DVector(x, y))))

    def save(self, path, width, height):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, colour in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.zoom_fit()
        view.save_image(str(path), width, height)


# Draw both rails side by side on one colour scale
def draw(path, title, panels, outline, scale_mv, tile, size):
    picture = Picture()
    bins = [picture.layer(colour) for colour in COLOURS]
    frame = picture.layer(0x000000)
    marks = picture.layer(0xff00ff)
    writing = picture.layer(0x000000)
    left, bottom, right, top = outline
    width = right - left
    height = top - bottom
    gap = 0.08 * width
    for number, (rail, drops, feeds, boxes) in enumerate(panels):
        offset = number * (width + gap)
        shapes = [db.Region() for _ in COLOURS]
        for (column, row), drop in drops.items():
            level = min(len(COLOURS) - 1, max(0, int(len(COLOURS) * drop * 1e3 / scale_mv))) if scale_mv > 0 else 0
            shapes[level].insert(db.Box(db.DBox(column * tile + offset, row * tile, (column + 1) * tile + offset,
                                               (row + 1) * tile) * (1 / picture.layout.dbu)))
        for level, region in enumerate(shapes):
            picture.cell.shapes(bins[level]).insert(region.merged())
        line = 0.002 * width
        picture.outline(frame, left + offset, bottom, right + offset, top, line)
        for box in boxes:
            picture.outline(frame, box[0] + offset, box[1], box[2] + offset, box[3], line)
        for feed in feeds:
            picture.box(marks, feed[0] + offset, feed[1], feed[2] + offset, feed[3])
        picture.text(writing, rail, left + offset, top + 0.03 * height)
    picture.text(writing, title, left, top + 0.10 * height)

    # Draw the colour scale
    key_x = 2 * width + 1.5 * gap
    step = height / len(COLOURS)
    for level, layer in enumerate(bins):
        picture.box(layer, key_x, bottom + level * step, key_x + 0.4 * gap, bottom + (level + 1) * step)
        picture.text(writing, f"{level * scale_mv / len(COLOURS):.2f}", key_x + 0.5 * gap, bottom + level * step)
    picture.text(writing, f"{scale_mv:.2f} mV", key_x + 0.5 * gap, top)
    picture.save(path, *size)


def main(argv):
    if len(argv) != 7:
        fail("usage: ir_map.py FLAT_IR_OUT TOP_DEF PART_LEF RUN PART_PNG TOP_PNG")
    out, top_def, part_lef, run, part_png, top_png = Path(argv[1]), Path(argv[2]), Path(argv[3]), argv[4], argv[5], argv[6]

    # Read the check's own results
    (part_width, part_height), stripes = read_abstract(Path(part_lef))
    die, copies = read_top_layout(Path(top_def))
    window = read_result(out / "activity.result", r"activity window (\d+) ns to (\d+) ns$")
    top_result = read_result(out / "mbt_top.result", r"VDD ([\d.]+) mV, VSS ([\d.]+) mV at 1.25 x peak")
    print(f"ir_map: peak window {window.group(2)} ns to {window.group(3)} ns, top verdict {top_result.group(1)}")

    # Each copy's own drop from its TopMetal1 pins, with its own power
    copy_points = {}
    copy_power = {}
    copy_worst = {}
    for name in copies:
        result = read_result(out / f"mbt_part_{name}.result",
                             rf"mbt_part {re.escape(name)} ([\d.]+) mW, own drop VDD ([\d.]+) mV, VSS ([\d.]+) mV")
        handoff = read_text(out / f"mbt_part_{name}.ir").split()
        try:
            figures = dict(zip(handoff[0::2], handoff[1::2]))
            if figures["copy"] != name:
                raise KeyError("copy")
            copy_power[name] = float(figures["power"])
        except (KeyError, ValueError):
            fail(f"unparsed {out / f'mbt_part_{name}.ir'}: {' '.join(handoff)}")
        copy_points[name] = {}
        for rail in RAILS:
            _, points = read_voltages(out / f"mbt_part_{name}_{rail}.csv", rail)
            copy_points[name][rail] = [(x, y, PEAK_SCALE * drop) for x, y, drop in points]
        copy_worst[name] = max(drop for rail in RAILS for _, _, drop in copy_points[name][rail])
        print(f"ir_map: {name} {copy_power[name] * 1e3:.2f} mW, verdict {result.group(1)}, own worst "
              f"{copy_worst[name] * 1e3:.2f} mV at 1.25 x peak")

    # Partition: the copy with the largest own drop
    shown = max(copy_worst, key=copy_worst.get)
    part_points = copy_points[shown]
    part_power = copy_power[shown]
    part_worst = {}
    for rail in RAILS:
        part_worst[rail] = max(drop for _, _, drop in part_points[rail])
        print(f"ir_map: mbt_part ({shown}) {rail} worst {part_worst[rail] * 1e3:.2f} mV "
              f"({part_worst[rail] / SUPPLY * 100:.3f}%) at 1.25 x peak, fed from {len(stripes[rail])} TopMetal1 pins")
    part_tile = 8.0
    part_scale = max(part_worst.values()) * 1e3

    # Mark each pin by a tick above and below the outline, so that the map stays visible
    ticks = {rail: [] for rail in RAILS}
    for rail in RAILS:
        for left, bottom, right, top in stripes[rail]:
            middle = (left + right) / 2
            ticks[rail] += [(middle - 3.0, top + 6.0, middle + 3.0, top + 30.0),
                            (middle - 3.0, bottom - 30.0, middle + 3.0, bottom - 6.0)]
    draw(part_png, f"mbt_part ({shown}) static drop at 1.25 x peak, {part_power * 1e3:.1f} mW, run {run}",
         [(rail, tiles(part_points[rail], part_tile), ticks[rail], []) for rail in RAILS],
         (0.0, 0.0, part_width, part_height), part_scale, part_tile, (1400, 560))

    # Block: the top's drop, and at each copy its node's drop plus the partition's own map
    block_points = {}
    block_worst = {}
    taps = {}
    for rail in RAILS:
        worst, points = read_voltages(out / f"mbt_top_{rail}.csv", rail)
        taps[rail] = read_taps(out / f"{rail}_taps.csv")
        missing = [name for name in copies if name not in worst]
        if missing:
            fail(f"no voltage of {', '.join(missing)} in {out / f'mbt_top_{rail}.csv'}")
        cells = [(x, y, PEAK_SCALE * drop) for x, y, drop in points
                 if not (any(copy_x <= x <= copy_x + part_width and copy_y <= y <= copy_y + part_height
                             for copy_x, copy_y in copies.values()))]
        for name, (copy_x, copy_y) in copies.items():
            node = PEAK_SCALE * worst[name]
            cells += [(copy_x + x, copy_y + y, node + drop) for x, y, drop in copy_points[name][rail]]
            print(f"ir_map: mbt_top {rail} {name} node {node * 1e3:.2f} mV at 1.25 x peak")
        block_points[rail] = cells
        block_worst[rail] = max(drop for _, _, drop in cells)
        print(f"ir_map: mbt_top {rail} worst {block_worst[rail] * 1e3:.2f} mV ({block_worst[rail] / SUPPLY * 100:.3f}%) "
              f"at 1.25 x peak, taps " + " ".join(f"({x:.2f}, {y:.2f})" for x, y in taps[rail]))
        checked = float(top_result.group(2 if rail == "VDD" else 3))
        if abs(block_worst[rail] * 1e3 - checked) > 0.011:
            fail(f"{rail} map worst {block_worst[rail] * 1e3:.2f} mV, the check's sum {checked:.2f} mV")
    tap_size = 30.0
    block_tile = 12.0
    partitions = [(x, y, x + part_width, y + part_height) for x, y in copies.values()]
    powers = ", ".join(f"{copy_power[name] * 1e3:.1f}" for name in sorted(copies))
    draw(top_png, f"mbt_top static drop at 1.25 x peak, partitions at {powers} mW, run {run}",
         [(rail, tiles(block_points[rail], block_tile),
           [(x - tap_size, y - tap_size, x + tap_size, y + tap_size) for x, y in taps[rail]], partitions)
          for rail in RAILS],
         die, max(block_worst.values()) * 1e3, block_tile, (1200, 820))
    print(f"ir_map: wrote {part_png} and {top_png}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except MapError as error:
        print(f"ir_map: FAIL {error}")
        sys.exit(1)
