# Metal fill rules of one level

import json
import sys

# Keep the kit's rules for the layers that the level fills
rules_path, layers, out_path = sys.argv[1], sys.argv[2].split(), sys.argv[3]
with open(rules_path) as source:
    rules = json.load(source)
missing = [layer for layer in layers if layer not in rules["layers"]]
if missing:
    sys.exit(f"fill rules: no rules for {' '.join(missing)}")
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in layers}
with open(out_path, "w") as target:
    json.dump(rules, target, indent=2)
print(f"fill rules: {' '.join(layers)} written to {out_path}")
