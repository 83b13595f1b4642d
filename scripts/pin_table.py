# Pin table

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Print the signal pins of a routed database by edge, in order along each edge, as a reStructuredText table.")
parser.add_argument("database", help="routed database")
args = parser.parse_args()

# Lane widths of the flat vectors
LANE_WIDTHS = {"lsu_ld_addr": 52, "lsu_ld_slot": 8, "lsu_replay_addr": 52, "lsu_replay_slot": 8}

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"pin_table: {args.database} holds no block")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Find each pin's edge, layer and place along the edge
pins = {"west": [], "north": [], "east": [], "south": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = list(bterm.getBPins())
    if len(bpins) != 1 or len(list(bpins[0].getBoxes())) != 1:
        sys.exit(f"pin_table: {bterm.getName()} has not exactly one pin shape")
    box = bpins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    centre_x = (box.xMin() + box.xMax()) / 2 / dbu
    centre_y = (box.yMin() + box.yMax()) / 2 / dbu
    if box.xMin() == die.xMin():
        edge, place = "west", centre_y
    elif box.xMax() == die.xMax():
        edge, place = "east", centre_y
    elif box.yMax() == die.yMax():
        edge, place = "north", centre_x
    elif box.yMin() == die.yMin():
        edge, place = "south", centre_x
    else:
        sys.exit(f"pin_table: {bterm.getName()} does not touch the die edge")
    match = re.fullmatch(r"(\w+?)(?:\\?\[(\d+)\\?\])?", bterm.getName())
    base, bit = match.group(1), int(match.group(2) or 0)
    pins[edge].append((place, base, bit, layer, match.group(2) is not None))

# Group neighbouring pins of one port and lane
# West and east edges read from north to south, north and south edges from
# west to east.
rows = []
for edge in ("west", "north", "east", "south"):
    ordered = sorted(pins[edge], reverse=edge in ("west", "east"))
    groups = []
    for place, base, bit, layer, indexed in ordered:
        width = LANE_WIDTHS.get(base)
        lane = bit // width if width else None
        if groups and groups[-1]["key"] == (base, lane):
            group = groups[-1]
        else:
            group = {"key": (base, lane), "bits": [], "places": [], "layers": set(), "indexed": indexed}
            groups.append(group)
        group["bits"].append(bit)
        group["places"].append(place)
        group["layers"].add(layer)
    for group in groups:
        base, lane = group["key"]
        first, last = group["bits"][0], group["bits"][-1]
        name = f"{base}[{first}]" if group["indexed"] else base
        if len(group["bits"]) > 1:
            name = f"{base}[{first}] to [{last}]"
        rows.append((edge, name, str(len(group["bits"])), "/".join(sorted(group["layers"])),
                     f"{group['places'][0]:.3f}", f"{group['places'][-1]:.3f}"))

# Print the table
header = ("Edge", "Pins, in order", "Count", "Layers", "First (um)", "Last (um)")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(f"pin_table: {sum(len(edge) for edge in pins.values())} signal pins in {args.database}", file=sys.stderr)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
