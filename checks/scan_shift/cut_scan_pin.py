# Test layout with one scan pin cut
import re
import sys

layout, output, pin = sys.argv[1:]
with open(layout) as source:
    text = source.read()

# Take the first scan flop's pin off its net
flops = set(re.findall(r"^\s*- (\S+) sg13g2_sdf\w+ ", text, re.M))
nets = text.index("\nNETS ")
found = next(match for match in re.finditer(rf"\( (\S+) {pin} \) ", text[nets:]) if match.group(1) in flops)
text = text[:nets + found.start()] + text[nets + found.end():]
with open(output, "w") as out:
    out.write(text)
print(f"scan_shift: wrote {output} with the {pin} pin of {found.group(1)} unconnected")
