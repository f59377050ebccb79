# Prints the [power] sources of signoff/bank_common.toml: the points where the slice's M7 straps stack
# onto one bank's M6 supply pins, read from the slice floorplan DEF and turned into the bank's
# own coordinates.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("bank_lef")
parser.add_argument("--instance", default="u_bank_0", help="bank whose landing points are taken")
parser.add_argument("--via", default="via6_7_", help="prefix of the stacks' M6 to M7 vias")
args = parser.parse_args()

lef = open(args.bank_lef).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
bank_w, bank_h = float(size.group(1)), float(size.group(2))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
place = re.search(rf"- {re.escape(args.instance)} \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text)
if not place:
    raise SystemExit(f"{args.instance} is not placed in {args.def_file}")
x0, y0, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
if orient not in ("N", "FS", "FN", "S"):
    raise SystemExit(f"{args.instance} has orientation {orient}")


def to_bank(x, y):
    u, v = x - x0, y - y0
    if orient in ("FS", "S"):
        v = bank_h - v
    if orient in ("FN", "S"):
        u = bank_w - u
    return u, v


# LANDING POINTS
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
points = {"VDD": set(), "VSS": set()}
for block in re.split(r"\n    - ", special)[1:]:
    net = block.split()[0]
    if net not in points:
        continue
    for x, y, via in re.findall(r"M6 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) (\S+)", block):
        if not via.startswith(args.via):
            continue
        u, v = to_bank(int(x) / units, int(y) / units)
        if 0 < u < bank_w and 0 < v < bank_h:
            points[net].add((round(u, 3), round(v, 3)))

for net in points:
    if not points[net]:
        raise SystemExit(f"no {net} stacks land on {args.instance}")
print(f"{args.instance} ({orient}), bank {bank_w} x {bank_h} um: {len(points['VDD'])} VDD and "
      f"{len(points['VSS'])} VSS points", file=sys.stderr)
for net in ("VDD", "VSS"):
    body = ", ".join(f'["M6", {u:.3f}, {v:.3f}]' for u, v in sorted(points[net]))
    print(f"sources.{net} = [{body}]")
