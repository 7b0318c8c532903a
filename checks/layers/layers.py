# Routing layers of signals and supply
import os
import sys

import odb

result, level, layout, *lefs = sys.argv[1:]

# Planned signal and supply layers
plan = {
    "mbt_part": (["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], ["Metal1", "Metal5", "TopMetal1"]),
    "mbt_top": (["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"], ["Metal1", "TopMetal1", "TopMetal2"]),
}


def finish(verdict, figure):
    print(f"layers: {level} {verdict} {figure}", flush=True)
    with open(result, "w") as out:
        out.write(f"{verdict} {figure}\n")
    if verdict != "PASS":
        sys.stdout.flush()
        os._exit(1)


# Read the layout
if level not in plan:
    finish("FAIL", f"{level} has no layer plan")
signal_layers, supply_layers = plan[level]
if not os.path.isfile(layout):
    finish("FAIL", f"{level} layout {layout} missing")
database = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), layout)
block = database.getChip().getBlock()
print(f"layers: {level} read {layout}", flush=True)
stray = []


# List the layers of a routed net
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
        elif step == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update([via.getBottomLayer().getName(), via.getTopLayer().getName()])
        elif step == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update([via.getBottomLayer().getName(), via.getTopLayer().getName()])
        step = decoder.next()
    return layers


# Check the signal nets and pins
routed = 0
signal_used = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    for layer in wire_layers(wire):
        signal_used[layer] = signal_used.get(layer, 0) + 1
        if layer not in signal_layers:
            stray.append(f"signal net {net.getName()} on {layer}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if layer not in signal_layers:
                stray.append(f"signal pin {bterm.getName()} on {layer}")
print(f"layers: {level} {routed} routed signal nets, layers " +
      ", ".join(f"{layer} {count}" for layer, count in sorted(signal_used.items())), flush=True)

# Check the supply wires
# A via, and the small patch that the grid adds to a via stack for the spacing rules, may lie on the layers
# between two allowed ones, so they are held only to the highest supply layer.
patches = {}
highest = max(database.getTech().findLayer(name).getRoutingLevel() for name in supply_layers)
supply_used = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                top = via.getTopLayer()
                if top.getRoutingLevel() > highest:
                    stray.append(f"supply via of {net.getName()} up to {top.getName()}")
                continue
            layer = box.getTechLayer().getName()
            if str(box.getWireShapeType()) == "DRCFILL":
                patches[layer] = patches.get(layer, 0) + 1
                if box.getTechLayer().getRoutingLevel() > highest:
                    stray.append(f"supply patch of {net.getName()} on {layer}")
                continue
            supply_used[layer] = supply_used.get(layer, 0) + 1
            if layer not in supply_layers:
                stray.append(f"supply wire of {net.getName()} on {layer}")
print(f"layers: {level} supply wires " + ", ".join(f"{layer} {count}" for layer, count in sorted(supply_used.items())), flush=True)
if patches:
    print(f"layers: {level} via stack patches " + ", ".join(f"{layer} {count}" for layer, count in sorted(patches.items())), flush=True)
for line in stray[:10]:
    print(f"layers: {level}   {line}", flush=True)

# Judge the level
if stray:
    finish("FAIL", f"{level} {len(stray)} shapes off the plan's layers, first {stray[0]}")
if routed == 0:
    finish("FAIL", f"{level} has no routed signal net, supply within {'/'.join(supply_layers)}")
if not supply_used:
    finish("FAIL", f"{level} has no supply wires")
finish("PASS", f"{level} {routed} nets on {'/'.join(sorted(signal_used))}, supply on {'/'.join(sorted(supply_used))}")
