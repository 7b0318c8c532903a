"""LEF pins against netlist ports"""

import re
import sys


def finish(result, verdict, figure):
    print(f"views_lef: lef_pins {verdict} {figure}")
    with open(result, "w") as channel:
        channel.write(f"{verdict} {figure}\n")
    sys.exit(0 if verdict == "PASS" else 1)


def lef_pins(path, design):
    pins = {}
    supplies = set()
    macro = None
    pin = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == design and words[0] == "PIN":
                pin = words[1]
                pins[pin] = None
            elif macro == design and pin and words[0] == "DIRECTION":
                pins[pin] = words[1].lower()
            elif macro == design and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            elif macro == design and pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", design]:
                macro = None
    return {name: way for name, way in pins.items() if name not in supplies}, supplies


def netlist_ports(path, design):
    with open(path) as channel:
        text = channel.read()
    found = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        return None
    ports = {}
    for way, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = way
            else:
                ports[name] = way
    return ports


def main():
    result, design, lef, netlist = sys.argv[1:5]
    for path in (lef, netlist):
        try:
            open(path).close()
        except OSError:
            finish(result, "FAIL", f"{design}: {path} missing")
    pins, supplies = lef_pins(lef, design)
    ports = netlist_ports(netlist, design)
    if not pins:
        finish(result, "FAIL", f"{design}: no macro {design} with pins in {lef}")
    if not ports:
        finish(result, "FAIL", f"{design}: no module {design} with ports in {netlist}")
    print(f"views_lef: {design} abstract has {len(pins)} signal pins and supplies {' '.join(sorted(supplies))}, netlist {len(ports)} ports")

    # Compare names and directions
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    for label, names in (("ports without a pin", missing), ("pins without a port", extra), ("pins of another direction", turned)):
        if names:
            print(f"views_lef: {design} {len(names)} {label}: {' '.join(names[:10])}")
    if not supplies >= {"VDD", "VSS"}:
        finish(result, "FAIL", f"{design}: the abstract lacks VDD or VSS, has {' '.join(sorted(supplies)) or 'none'}")
    if missing or extra or turned:
        first = (missing + extra + turned)[0]
        finish(result, "FAIL", f"{design}: {len(missing)} ports without a pin, {len(extra)} pins without a port, "
               f"{len(turned)} of another direction, first {first}")
    finish(result, "PASS", f"{design}: {len(pins)} pins match the netlist's ports by name and direction")


main()
