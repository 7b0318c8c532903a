"""Wrapper around a block, every port brought out under its own name"""

import re
import sys


def read_ports(path, module):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError:
        sys.exit(f"wrapper: {path} missing")
    header = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not header:
        sys.exit(f"wrapper: no module {module} in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for direction, width, listed in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", header.group(2), re.M):
        for name in listed.split(","):
            ports[name.strip()] = (direction, width or "")
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"wrapper: ports of {module} without a direction: {' '.join(missing)}")
    return [(name, *ports[name]) for name in names]


def main():
    netlist, module, wrapper, out = sys.argv[1:5]
    ports = read_ports(netlist, module)
    lines = [f"// Written by checks/views/wrapper.py from {netlist}", f"module {wrapper} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {module} u_top (\n    {connections});", "endmodule", ""]
    with open(out, "w") as channel:
        channel.write("\n".join(lines))
    print(f"views_top_model: wrapper {wrapper} around {module} with {len(ports)} ports")


main()
