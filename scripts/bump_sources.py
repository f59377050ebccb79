# Prints the [power] sources of signoff/slice.toml from the slice floorplan DEF given as argument.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each row and column, um")
parser.add_argument("--pad", type=float, default=24.0, help="side of a bump's square pad, um")
parser.add_argument("--step", type=float, default=4.0, help="distance of the points along a strap, um")
parser.add_argument("--first", type=float, nargs=2, default=None, metavar=("X", "Y"),
                    help="middle of the first bump from the slice's corner, um (default half a pitch)")
parser.add_argument("--vdd-odd", action="store_true",
                    help="VDD where row and column add up to an odd number, as in a mirrored slice")
args = parser.parse_args()

text = open(args.def_file).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width, height = int(die.group(3)) / 1000, int(die.group(4)) / 1000

# M9 STRAPS
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
for block in re.split(r"\n    - ", special)[1:]:
    net = block.split()[0]
    found = re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) -?\d+ \) \( \2 ", block)
    straps[net] = sorted({(int(x) / 1000, int(w) / 1000) for w, x in found})
    if not straps[net]:
        raise SystemExit(f"no M9 straps on {net}")

# POINTS UNDER EACH PAD
# Bumps sit on a checkerboard from (pitch/2, pitch/2), VDD where row and column add up to an
# even number. Every strap of the pad's net that lies wholly under the pad gets points along it.
first_x, first_y = args.first if args.first else (args.pitch / 2, args.pitch / 2)
vdd_parity = 1 if args.vdd_odd else 0
points = {"VDD": [], "VSS": []}
half = args.pad / 2
column = 0
while first_x + column * args.pitch < width:
    row = 0
    while first_y + row * args.pitch < height:
        x, y = first_x + column * args.pitch, first_y + row * args.pitch
        net = "VDD" if (column + row) % 2 == vdd_parity else "VSS"
        under = [(sx, sw) for sx, sw in straps[net] if abs(sx - x) + sw / 2 <= half]
        if not under:
            raise SystemExit(f"no {net} strap under the pad at ({x}, {y})")
        for sx, sw in under:
            count = int((args.pad - sw) // args.step) + 1
            first = y - (count - 1) * args.step / 2
            for k in range(count):
                points[net].append((sx, first + k * args.step))
        row += 1
    column += 1

print(f"die {width} x {height} um, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points",
      file=sys.stderr)
for net in ("VDD", "VSS"):
    body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
    print(f"sources.{net} = [{body}]")
