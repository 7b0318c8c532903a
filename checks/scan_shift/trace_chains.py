# Scan chain tracer
import json
import os
import re
import sys

import openroad

output, level, layout, *rest = sys.argv[1:]
lefs = [name for name in rest if name.endswith(".lef")]
segments = {}
for name in rest:
    if name.endswith(".json"):
        with open(name) as source:
            inner = json.load(source)
        segments[inner["level"]] = {chain["output"]: chain for chain in inner["chains"]}

# Read the layout and write its netlist
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(layout)
block = design.getBlock()
netlist = os.path.splitext(output)[0] + ".v"
design.evalTclString(f"write_verilog {netlist}")
print(f"scan_shift: {level} read {layout}, wrote {netlist}", flush=True)

repeater = re.compile(r"^sg13g2_(buf|inv|dlygate)")
limit = len(block.getInsts()) + 1


def plain(name):
    return name.replace("\\", "")


# Find the driver of a net
def driver(net):
    if net is None:
        return ("open", None)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", plain(bterm.getName()))
    return ("open", None)


# Find the port behind repeaters
def source_port(net):
    for _ in range(limit):
        kind, item = driver(net)
        if kind != "pin":
            return item
        inst = item.getInst()
        if not repeater.match(inst.getMaster().getName()):
            return None
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    return None


# Walk one chain backwards
def trace(port_name):
    net = block.findBTerm(port_name).getNet()
    length = 0
    invert = 0
    flops = 0
    for _ in range(limit):
        kind, item = driver(net)
        if kind == "port":
            return {"input": item, "output": port_name, "length": length, "invert": invert, "flops": flops}
        if kind == "open":
            raise RuntimeError(f"chain to {port_name} is open after {length} flops")
        inst = item.getInst()
        master = inst.getMaster()
        name = master.getName()
        pin = item.getMTerm().getName()
        if master.isBlock():
            inner = segments.get(name, {}).get(plain(pin))
            if inner is None:
                raise RuntimeError(f"chain to {port_name} leaves {inst.getName()} at {pin}, which no traced chain of {name} ends at")
            length += inner["length"]
            invert ^= inner["invert"]
            net = inst.findITerm(inner["input"]).getNet()
        elif inst.findITerm("SCD") is not None:
            length += 1
            flops += 1
            invert ^= 1 if pin == "Q_N" else 0
            net = inst.findITerm("SCD").getNet()
        elif repeater.match(name):
            invert ^= 1 if name.startswith("sg13g2_inv") else 0
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        elif name.startswith("sg13g2_and2"):
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
            others = [net for net in inputs if source_port(net) != "test_mode"]
            if len(others) != 1:
                raise RuntimeError(f"chain to {port_name} meets {inst.getName()} ({name}) with no test_mode input")
            net = others[0]
        else:
            raise RuntimeError(f"chain to {port_name} passes {inst.getName()} ({name})")
    raise RuntimeError(f"chain to {port_name} loops")


# Trace every scan output
scan_outputs = sorted((plain(bterm.getName()) for bterm in block.getBTerms() if plain(bterm.getName()).startswith("scan_out")),
                      key=lambda name: int(re.sub(r"\D", "", name) or 0))
chains = []
problems = []
for port_name in scan_outputs:
    try:
        chain = trace(block.findBTerm(port_name).getName())
        chain["output"] = port_name
        chains.append(chain)
        print(f"scan_shift: {level} {chain['input']} to {port_name}: {chain['length']} flops"
              f"{', inverting' if chain['invert'] else ''}", flush=True)
    except RuntimeError as fault:
        problems.append(str(fault))
        print(f"scan_shift: {level} {fault}", flush=True)

# Keep the ports for the bench
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.match(r"^(\w+)(\[(\d+)\])?$", plain(bterm.getName()))
    base, index = match.group(1), int(match.group(3) or 0)
    entry = ports.setdefault(base, {"direction": bterm.getIoType().lower(), "width": 0, "bus": match.group(2) is not None})
    entry["width"] = max(entry["width"], index + 1)
with open(output, "w") as out:
    json.dump({"level": level, "netlist": netlist, "chains": chains, "problems": problems, "ports": ports}, out, indent=1)
if problems or not chains:
    print(f"scan_shift: {level} {len(problems)} chains could not be traced, {len(chains)} traced", flush=True)
    os._exit(1)
