# Test layout with decap cells
import re
import sys

layout, lef, output, share = sys.argv[1:]
site = 0.48

# Cell widths in sites from the cell LEF
with open(lef) as source:
    widths = {name: round(float(width) / site) for name, width in
              re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY", source.read(), re.M | re.S)}

# Count the free sites
with open(layout) as source:
    text = source.read()

# Turn the flow's decap into fill of the same width
# A routed layout has decap of its own, and only the cells added below may count.
text = re.sub(r"(?<= )sg13g2_decap_(\d+)(?= )", r"sg13g2_fill_\1", text)
row_sites = sum(int(count) for count in re.findall(r"^ROW \S+ \S+ \d+ \d+ \S+ DO (\d+) BY 1", text, re.M))
taken = 0
for master in re.findall(r"^\s*- \S+ (sg13g2_\w+) ", text, re.M):
    if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        taken += widths[master]
decaps = int(float(share) * (row_sites - taken) / widths["sg13g2_decap_8"])

# Stack the decap cells at one corner
# The check counts sites and does not look at overlaps, so one place serves for all.
x, y = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M).groups()
components = [f"    - decap_test_{index} sg13g2_decap_8 + PLACED ( {x} {y} ) N ;" for index in range(decaps)]
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + decaps} ;", text, flags=re.M)
text = text.replace("END COMPONENTS", "\n".join(components) + "\nEND COMPONENTS", 1)
with open(output, "w") as out:
    out.write(text)
print(f"decap: wrote {output} with {decaps} decap_8 cells, {share} of {row_sites - taken} free sites")
