# Test layout with routed signal nets
import re
import sys

layout, output, layer, count = sys.argv[1:]
count = int(count)

with open(layout) as source:
    lines = source.read().split("\n")
start = lines.index(next(line for line in lines if re.match(r"^NETS \d+ ;", line)))
origin = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", "\n".join(lines), re.M).groups()
x, y = int(origin[0]), int(origin[1])

# Give the first signal nets a short straight wire on the layer
# A net that the router has wired already takes the wire as one more piece of its route.
routed = 0
for index in range(start + 1, len(lines)):
    if routed == count or lines[index].startswith("END NETS"):
        break
    segment = f"{layer} ( {x} {y + 2000 * routed} ) ( {x + 10000} * )"
    if lines[index].rstrip().endswith("+ USE SIGNAL ;"):
        lines[index] = lines[index].replace("+ USE SIGNAL ;", f"+ ROUTED {segment} + USE SIGNAL ;")
        routed += 1
    elif lines[index].rstrip().endswith("+ USE SIGNAL") and lines[index + 1].lstrip().startswith("+ ROUTED "):
        lines[index + 1] += f"\n      NEW {segment}"
        routed += 1
if routed != count:
    sys.exit(f"layers: only {routed} of {count} nets found to route in {layout}")
with open(output, "w") as out:
    out.write("\n".join(lines))
print(f"layers: wrote {output} with {routed} nets on {layer}")
