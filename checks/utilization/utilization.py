# Partition utilization
import os
import sys

import odb

result, level, layout, *lefs = sys.argv[1:]
target = 52.0
band = 2.0
halo = 10.0


def finish(verdict, figure):
    print(f"utilization: {level} {verdict} {figure}", flush=True)
    with open(result, "w") as out:
        out.write(f"{verdict} {figure}\n")
    if verdict != "PASS":
        sys.stdout.flush()
        os._exit(1)


# Read the layout
if not os.path.isfile(layout):
    finish("FAIL", f"{level} layout {layout} missing")
database = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), layout)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
print(f"utilization: {level} read {layout}", flush=True)

# Sum the standard cells, fill and decap aside
cell_area = 0.0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap"):
        continue
    cell_area += master.getWidth() * master.getHeight() / units**2
    cells += 1

# Take the SRAMs and their halos out of the core
# A halo is clipped to the core, so an SRAM in a corner loses it on the two outer sides.
blocked = 0.0
macros = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    reach = halo * units
    x_low = max(box.xMin() - reach, core.xMin())
    y_low = max(box.yMin() - reach, core.yMin())
    x_high = min(box.xMax() + reach, core.xMax())
    y_high = min(box.yMax() + reach, core.yMax())
    blocked += max(0, x_high - x_low) * max(0, y_high - y_low) / units**2
    macros += 1
core_area = core.dx() * core.dy() / units**2
free_area = core_area - blocked
if cells == 0 or free_area <= 0:
    finish("FAIL", f"{level} has no standard cells or no free core")

# Judge the share
share = 100.0 * cell_area / free_area
print(f"utilization: {level} {cells} cells, {cell_area:.0f} um2 over {free_area:.0f} um2 "
      f"(core {core_area:.0f} um2 less {macros} SRAMs with halos {blocked:.0f} um2)", flush=True)
verdict = "PASS" if abs(share - target) <= band else "FAIL"
finish(verdict, f"{level} {share:.1f}% (target {target:.0f}% +/- {band:.0f})")
