# Spare cell count and reach
import math
import os
import re
import sys

import numpy
import odb

result, level, layout, *lefs = sys.argv[1:]
prefix = "spare_"
share = 0.01
reach_limit = 150.0


def finish(verdict, figure):
    print(f"spares: {level} {verdict} {figure}", flush=True)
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
print(f"spares: {level} read {layout}", flush=True)


# Name a cell's kind
def kind_of(master_name):
    return re.sub(r"_\d+$", "", master_name.removeprefix("sg13g2_"))


# Tell a tied input
def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    if net.getSigType() in ("POWER", "GROUND"):
        return True
    for other in net.getITerms():
        if other.isOutputSignal() and other.getInst().getMaster().getName().startswith("sg13g2_tie"):
            return True
    return False


# Tell a clock pin
# A spare flop may hang on the clock, so that an ECO can use it without a new clock branch.
def clock_pin(iterm):
    mterm = iterm.getMTerm()
    return mterm.getSigType() == "CLOCK" or mterm.getName() == "CLK"


# Sort the standard cells into spares and the rest
spares = {}
loose = []
others = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap"):
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)
    if inst.getName().startswith(prefix) and not name.startswith("sg13g2_tie"):
        spares.setdefault(kind_of(name), []).append(centre)
        for iterm in inst.getITerms():
            if clock_pin(iterm):
                continue
            if iterm.isInputSignal() and not tied(iterm):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    elif not inst.getName().startswith(prefix):
        others.append(centre)

# Count them against the level's instances
count = sum(len(points) for points in spares.values())
instances = count + len(others)
needed = math.ceil(share * instances)
flops = [kind for kind in spares if kind.startswith("sdf")]
gates = [kind for kind in spares if not kind.startswith("sdf")]
print(f"spares: {level} {count} spares of {instances} instances, {needed} needed", flush=True)
for kind in sorted(spares):
    print(f"spares: {level}   {kind:12s} {len(spares[kind])}", flush=True)
problems = []
if count < needed:
    problems.append(f"{count} spares of {needed} needed")
if not flops:
    problems.append("no scan flop")
if len(gates) < 2:
    problems.append(f"{len(gates)} gate kinds")
if loose:
    problems.append(f"{len(loose)} untied inputs such as {loose[0]}")
if not spares:
    finish("FAIL", f"{level} " + ", ".join(problems) + f", no instance named {prefix}*")

# Measure the reach of each kind
cells = numpy.array(others)
worst_reach = 0.0
worst_kind = ""
for kind, points in sorted(spares.items()):
    targets = numpy.array(points)
    nearest = numpy.full(len(cells), numpy.inf)
    for start in range(0, len(targets), 64):
        chunk = targets[start:start + 64]
        distance = (numpy.abs(cells[:, None, 0] - chunk[None, :, 0]) + numpy.abs(cells[:, None, 1] - chunk[None, :, 1]))
        nearest = numpy.minimum(nearest, distance.min(axis=1))
    far = int((nearest > reach_limit).sum())
    print(f"spares: {level}   {kind:12s} worst reach {nearest.max():.1f} um, {far} cells beyond {reach_limit:.0f} um", flush=True)
    if nearest.max() > worst_reach:
        worst_reach = float(nearest.max())
        worst_kind = kind
if worst_reach > reach_limit:
    problems.append(f"reach {worst_reach:.1f} um to {worst_kind}")

# Judge the level
figure = f"{level} {count}/{needed} spares, {len(spares)} kinds, reach {worst_reach:.1f} um"
if problems:
    finish("FAIL", figure + " (" + ", ".join(problems) + ")")
finish("PASS", figure)
