# Decap share of the free row sites
import os
import sys

import odb

result, level, layout, *lefs = sys.argv[1:]
target = 80.0


def finish(verdict, figure):
    print(f"decap: {level} {verdict} {figure}", flush=True)
    with open(result, "w") as out:
        out.write(f"{verdict} {figure}\n")
    if verdict != "PASS":
        sys.stdout.flush()
        os._exit(1)


# Read the layout
if not os.path.isfile(layout):
    finish("FAIL", f"{level} layout {layout} missing")
database = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), layout)
block = database.getChip().getBlock()
print(f"decap: {level} read {layout}", flush=True)

# Count the row sites
rows = block.getRows()
if not rows:
    finish("FAIL", f"{level} has no rows")
site_width = rows[0].getSite().getWidth()
row_sites = sum(row.getSiteCount() for row in rows)

# Count the sites that cells take, spares among them
decap_sites = 0
fill_sites = 0
logic_sites = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    sites = master.getWidth() // site_width
    name = master.getName()
    if name.startswith("sg13g2_decap"):
        decap_sites += sites
    elif name.startswith("sg13g2_fill"):
        fill_sites += sites
    else:
        logic_sites += sites

# Judge the decap share of the sites left free by the logic
free_sites = row_sites - logic_sites
if free_sites <= 0:
    finish("FAIL", f"{level} has no free row sites")
share = 100.0 * decap_sites / free_sites
print(f"decap: {level} {row_sites} row sites, {logic_sites} in logic and spares, {free_sites} free, "
      f"{decap_sites} in decap, {fill_sites} in fill", flush=True)
verdict = "PASS" if share >= target else "FAIL"
finish(verdict, f"{level} {share:.1f}% of free sites (at least {target:.0f}%)")
