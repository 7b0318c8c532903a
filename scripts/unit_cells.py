# Cells by unit
import argparse
import re
import sys


def fail(message):
    print(f"unit-cells: FAIL {message}", flush=True)
    sys.exit(1)


# Area of each cell, and whether it holds a flip-flop
def read_liberty(path):
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match and cell_depth is None:
                name = match.group(1)
                cell_depth = depth
                cells[name] = [None, False]
            elif name is not None:
                area = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if area and depth == cell_depth + 1:
                    cells[name][0] = float(area.group(1))
                if re.match(r"\s*ff\s*\(", line):
                    cells[name][1] = True
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth <= cell_depth:
                name = None
                cell_depth = None
    missing = [cell for cell, (area, _) in cells.items() if area is None]
    if not cells or missing:
        fail(f"{path}: no cells or no area for {missing[:3]}")
    return {cell: (area, register) for cell, (area, register) in cells.items()}


# Instances of each module as (type, name), in file order
def read_netlist(path):
    modules = {}
    current = None
    instance = re.compile(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip()
            header = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if header:
                current = modules.setdefault(header.group(1), [])
                continue
            if line.strip() == "endmodule":
                current = None
                continue
            match = instance.match(line)
            if match and current is not None and match.group(1) not in ("module", "assign"):
                current.append((match.group(1), match.group(2).lstrip("\\")))
            elif line.endswith("(") and current is not None:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if not modules:
        fail(f"{path}: no module")
    return modules


# Module name without the variant suffix of a kept build
def base_module(name):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name)


# Instance path of the unit that holds a cell: its first instance, or a split instance below it
def unit_of(path, splits):
    if len(path) == 1:
        return []
    if len(path) > 2 and collapse(path[:2]) in splits:
        return path[:2]
    return path[:1]


def collapse(path):
    return ".".join(re.sub(r"\[\d+\]", "[*]", name) for name in path)


# Cells, registers and area of each unit, by the module of its instances
def count(modules, top, cells, splits):
    units = {}

    def visit(module, path, kinds, stack):
        if module in stack:
            fail(f"module {module} instantiates itself")
        for kind, name in modules[module]:
            here = path + [name]
            if kind in modules:
                visit(kind, here, kinds + [kind], stack + [module])
                continue
            if kind not in cells:
                fail(f"cell {kind} of {'.'.join(here)} is in no Liberty file")
            area, register, macro = cells[kind]
            if macro:
                continue
            place = unit_of(here, splits)
            module_name = base_module(kinds[len(place) - 1]) if place else top
            unit = units.setdefault(module_name, {"cells": 0, "registers": 0, "area": 0.0, "names": set(),
                                                  "copies": set()})
            unit["cells"] += 1
            unit["registers"] += register
            unit["area"] += area
            unit["names"].add(collapse(place) if place else "")
            unit["copies"].add(".".join(place))

    visit(top, [], [], [])
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--hierarchy", required=True, help="netlist of the build that kept the hierarchy")
    parser.add_argument("--flat", required=True, help="flat netlist of the same sources")
    parser.add_argument("--cells", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty of macros, which are not counted")
    parser.add_argument("--split", action="append", default=[], help="instance below a unit that is its own row")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the cells
    cells = {name: (area, register, False) for name, (area, register) in read_liberty(options.cells).items()}
    for path in options.macros:
        cells.update({name: (area, register, True) for name, (area, register) in read_liberty(path).items()})
    print(f"unit-cells: {options.level} read {len(cells)} Liberty cells", flush=True)

    # Count the kept build by unit
    modules = read_netlist(options.hierarchy)
    if options.level not in modules:
        fail(f"{options.hierarchy} has no module {options.level}")
    units = count(modules, options.level, cells, set(options.split))
    named = set().union(*(unit["names"] for unit in units.values()))
    for split in options.split:
        if split not in named:
            fail(f"split instance {split} has no cells")
    print(f"unit-cells: {options.level} counted {len(units)} units in {options.hierarchy}", flush=True)

    # Count the flat build
    flat_modules = read_netlist(options.flat)
    if list(flat_modules) != [options.level]:
        fail(f"{options.flat} is not a flat netlist of {options.level}")
    flat = count(flat_modules, options.level, cells, set())
    flat_total = {field: sum(unit[field] for unit in flat.values()) for field in ("cells", "registers", "area")}

    # Compare the totals
    total = {field: sum(unit[field] for unit in units.values()) for field in ("cells", "registers", "area")}
    difference = total["cells"] - flat_total["cells"]
    print(f"unit-cells: {options.level} units {total['cells']} cells, flat {flat_total['cells']} cells, "
          f"difference {difference:+d} ({100.0 * difference / flat_total['cells']:+.2f}%)", flush=True)
    if total["registers"] != flat_total["registers"]:
        fail(f"{options.level} registers {total['registers']} by unit, {flat_total['registers']} flat")

    # Write the table, largest unit first
    rows = []
    for module, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        name = ", ".join(f"``{name}``" for name in sorted(unit["names"])) if module != options.level else "own logic"
        rows.append([name, f"``{module}``", str(len(unit["copies"])), f"{unit['cells']:,}",
                     f"{unit['registers']:,}", f"{unit['area']:,.0f}",
                     f"{100.0 * unit['cells'] / total['cells']:.1f}%"])
    rows.append(["sum of units", "", "", f"{total['cells']:,}", f"{total['registers']:,}",
                 f"{total['area']:,.0f}", "100.0%"])
    rows.append(["flat netlist", "", "", f"{flat_total['cells']:,}", f"{flat_total['registers']:,}",
                 f"{flat_total['area']:,.0f}", ""])
    heading = ["Unit", "Module", "Copies", "Cells", "Registers", "Area (um²)", "Share"]
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    with open(options.out, "w") as out:
        out.write(f".. Generated by scripts/unit_cells.py (make unit-cells), run {options.run}\n\n")
        out.write("\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule]) + "\n")
    print(f"unit-cells: {options.level} wrote {options.out}", flush=True)


if __name__ == "__main__":
    main()
