# Test layout with routed signal nets
import re
import sys

layout, output, layer, count = sys.argv[1:]
count = int(count)

# Give the first signal nets a short straight wire on the layer
with open(layout) as source:
    lines = source.read().split("\n")
start = lines.index(next(line for line in lines if re.match(r"^NETS \d+ ;", line)))
origin = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", "\n".join(lines), re.M).groups()
x, y = int(origin[0]), int(origin[1])
routed = 0
for index in range(start + 1, len(lines)):
    if routed == count or lines[index].startswith("END NETS"):
        break
    if lines[index].rstrip().endswith("+ USE SIGNAL ;"):
        wire = f"+ ROUTED {layer} ( {x} {y + 2000 * routed} ) ( {x + 10000} * )"
        lines[index] = lines[index].replace("+ USE SIGNAL ;", f"{wire} + USE SIGNAL ;")
        routed += 1
with open(output, "w") as out:
    out.write("\n".join(lines))
print(f"layers: wrote {output} with {routed} nets on {layer}")
