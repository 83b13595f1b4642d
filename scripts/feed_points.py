# Supply feed points

import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Print the M9 feed points of each supply net on a bump grid, as TOML.")
parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of each rail in um")
parser.add_argument("--layer", default="M9")
parser.add_argument("database")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    sys.exit("feed_points: the database holds no block")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
left, bottom, right, top = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

# Find the straps of each supply net
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    boxes = [box for swire in net.getSWires() for box in swire.getWires()
             if not box.isVia() and box.getTechLayer().getName() == args.layer]
    straps[net.getName()] = [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu) for box in boxes]
if len(straps) != 2 or not all(straps.values()):
    sys.exit(f"feed_points: expected two supply nets with {args.layer} straps, found "
             f"{ {name: len(boxes) for name, boxes in straps.items()} }")

# Place the bumps and move each onto its nearest strap
# The rails' bumps are offset by half a pitch in both directions, as on a
# checkerboard. A bump moves sideways onto the nearest strap of its net,
# which is at most half a strap pitch away.
print(f"# {args.layer} feed points at a {args.pitch:g} um bump pitch, written by scripts/feed_points.py from {args.database}")
for index, (name, boxes) in enumerate(sorted(straps.items(), key=lambda item: item[0] != "VDD")):
    offset = args.pitch / 4 + index * args.pitch / 2
    points = []
    y = bottom + offset
    while y < top:
        x = left + offset
        while x < right:
            box = min(boxes, key=lambda strap: abs((strap[0] + strap[2]) / 2 - x))
            if box[1] <= y <= box[3]:
                points.append((round((box[0] + box[2]) / 2, 3), round(y, 3)))
            x += args.pitch
        y += args.pitch
    rows = {}
    for x, y in points:
        rows.setdefault(y, []).append(f'["{args.layer}", {x}, {y}]')
    print(f"sources.{name} = [\n" + ",\n".join("  " + ", ".join(row) for row in rows.values()) + ",\n]")
    print(f"# {name}: {len(points)} points", file=sys.stderr)
