# Test layout with spare clusters
import re
import sys

layout, output, mode = sys.argv[1:]
pitch = 100.0
kinds = {"nand": ("sg13g2_nand2_1", ["A", "B"]), "nor": ("sg13g2_nor2_1", ["A", "B"]),
         "flop": ("sg13g2_sdfrbp_1", ["CLK", "D", "RESET_B", "SCD", "SCE"])}

with open(layout) as source:
    text = source.read()

# Rename the spares that the flow placed
# A routed layout has spares of its own, and only the clusters below may be judged.
text = re.sub(r"(?<=[\s(])spare_", "flow_spare_", text)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
        re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
x_low = min(x for x, _, _ in rows)
x_high = max(x + width for x, _, width in rows)
y_low = min(y for _, y, _ in rows)
y_high = max(y for _, y, _ in rows)

# Place a cluster at every grid point
components = []
nets = []
step = int(pitch * units)
for i, x in enumerate(range(x_low + step // 2, x_high, step)):
    for j, y in enumerate(range(y_low + step // 2, y_high, step)):
        tie = f"spare_{i}_{j}_tie"
        components.append(f"    - {tie} sg13g2_tielo + PLACED ( {x} {y} ) N ;")
        pins = [f"( {tie} L_LO )"]
        for kind, (master, inputs) in kinds.items():
            if kind == "flop" and mode == "east_without_flops" and x > (x_low + x_high) // 2:
                continue
            name = f"spare_{i}_{j}_{kind}"
            components.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
            tied = inputs[:-1] if mode == "one_input_loose" and kind == "nand" else inputs
            pins += [f"( {name} {pin} )" for pin in tied]
        nets.append(f"    - {tie}_net {' '.join(pins)} + USE SIGNAL ;")

# Splice them into the layout
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + len(components)} ;", text, flags=re.M)
text = text.replace("END COMPONENTS", "\n".join(components) + "\nEND COMPONENTS", 1)
count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^NETS \d+ ;", f"NETS {count + len(nets)} ;", text, flags=re.M)
text = text.replace("END NETS", "\n".join(nets) + "\nEND NETS", 1)
with open(output, "w") as out:
    out.write(text)
print(f"spares: wrote {output} with {len(components)} cells in {len(nets)} clusters ({mode})")
