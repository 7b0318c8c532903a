# Splice the ECO's routed nets into the opened layout

import os
import re
import sys

opened_path = os.environ["ECO_OPEN"]
routed_path = os.environ["ECO_ROUTED"]
touched_path = os.environ["ECO_TOUCHED"]
out_path = os.environ["ECO_SPLICED"]


# Split a DEF into the text before NETS, each net's entry, and the text after
def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"eco: {path} has no NETS section")
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            if name is not None:
                sys.exit(f"eco: {path}: net {name} does not end before {match.group(1)}")
            name = match.group(1)
            entries[name] = []
            order.append(name)
        if name is None:
            if line.strip():
                sys.exit(f"eco: {path}: unread line in NETS: {line.strip()}")
            continue
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"eco: {path}: net {name} does not end")
    return lines[:start + 1], entries, order, lines[end:]


# Connections of an entry, which routing must not change
def connections(entry):
    text = "".join(entry)
    text = text.split("+ ROUTED")[0].split("+ FIXED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


head, opened, order, tail = read_nets(opened_path)
_, routed, _, _ = read_nets(routed_path)
with open(touched_path) as handle:
    touched = [line.strip() for line in handle if line.strip()]
if not touched:
    sys.exit("eco: no touched nets listed")

# Replace each touched net's entry by its routed one
for name in touched:
    key = name.replace("[", "\\[").replace("]", "\\]") if name not in opened else name
    if key not in opened or key not in routed:
        sys.exit(f"eco: touched net {name} is missing from {'the opened' if key not in opened else 'the routed'} layout")
    if connections(opened[key]) != connections(routed[key]):
        sys.exit(f"eco: net {name} connects other pins after routing")
    if len(connections(routed[key])) > 1 and "+ ROUTED" not in "".join(routed[key]):
        sys.exit(f"eco: net {name} has no routed wire")
    opened[key] = routed[key]

with open(out_path, "w") as handle:
    handle.writelines(head)
    for name in order:
        handle.writelines(opened[name])
    handle.writelines(tail)
print(f"eco: spliced {len(touched)} routed nets into {out_path}")
