# Metal fill rules of one level

import json
import sys

# Shapes of the lower metals, largest first, each given as along and across the layer's routing direction
# The kit's platform rules place only 5 x 2 um shapes 1.2 um apart, which left Metal2 of the partition at 19.9%
# against the kit's 35% minimum (run part-fill-1). Shapes down to the kit's 1 um minimum, 0.45 um from each other
# and from wires (kit minimum 0.42 um), reach the minimum between the routes.
LOWER_METALS = {"Metal1": "horizontal", "Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical",
                "Metal5": "horizontal"}
LOWER_SHAPES = [(5.0, 2.0), (2.0, 5.0), (5.0, 1.0), (3.0, 1.0), (1.0, 1.0)]
LOWER_SPACE = 0.45

# Keep the kit's rules for the layers that the level fills
rules_path, layers, out_path = sys.argv[1], sys.argv[2].split(), sys.argv[3]
with open(rules_path) as source:
    rules = json.load(source)
missing = [layer for layer in layers if layer not in rules["layers"]]
if missing:
    sys.exit(f"fill rules: no rules for {' '.join(missing)}")
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in layers}

# Set the shapes and spaces of the lower metals
for name, rule in rules["layers"].items():
    if name not in LOWER_METALS:
        continue
    shapes = LOWER_SHAPES if LOWER_METALS[name] == "horizontal" else [(across, along) for along, across in LOWER_SHAPES]
    fill = rule["non-opc"]
    fill["width"] = [width for width, height in shapes]
    fill["height"] = [height for width, height in shapes]
    fill["space_to_fill"] = LOWER_SPACE
    fill["space_to_non_fill"] = LOWER_SPACE

with open(out_path, "w") as target:
    json.dump(rules, target, indent=2)
print(f"fill rules: {' '.join(layers)} written to {out_path}")
