# Prints the [power] sources of signoff/slice.toml from the slice floorplan DEF given as argument.
import re, sys
d = open(sys.argv[1]).read()
m = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", d)
width, height = int(m.group(3)) / 1000, int(m.group(4)) / 1000
special = d[d.index("\nSPECIALNETS"):d.index("END SPECIALNETS")]
straps = {}
for block in re.split(r"\n    - ", special)[1:]:
    net = block.split()[0]
    straps[net] = sorted({int(x) / 1000 for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) -?\d+ \) \( \1 ", block)})
pitch = 50.0
points = {"VDD": [], "VSS": []}
i = 0
while 25 + i * pitch < width:
    j = 0
    while 25 + j * pitch < height:
        x, y = 25 + i * pitch, 25 + j * pitch
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        strap = min(straps[net], key=lambda s: abs(s - x))
        points[net].append((strap, y))
        j += 1
    i += 1
print(width, height, {n: len(s) for n, s in straps.items()}, file=sys.stderr)
for net in ("VDD", "VSS"):
    body = ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for x, y in points[net])
    print(f"sources.{net} = [{body}]")
