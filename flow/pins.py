# Pin placement

import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/4_pdn.odb")
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
depth = round(float(os.environ["PINS_DEPTH"]) * dbu)


def um(value):
    return round(float(value) * dbu)


def split_name(name):
    match = re.fullmatch(r"(\w+?)(?:\\?\[(\d+)\\?\])?", name)
    return match.group(1), int(match.group(2) or 0)


ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    base, bit = split_name(bterm.getName())
    ports.setdefault(base, {})[bit] = bterm


def bits(base, lane=None, width=None):
    """Bits of one port, LSB first, or of one lane of a flat vector."""
    if base not in ports:
        sys.exit(f"pins: no port {base}")
    bus = ports[base]
    if lane is None:
        return [bus[index] for index in sorted(bus)]
    return [bus[index] for index in range(lane * width, (lane + 1) * width)]


# Collect the supply straps on each layer
# A pin on a track that a strap of its layer covers could not leave the edge
# on its own layer, so such tracks are skipped.
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                straps.setdefault(box.getTechLayer().getName(), []).append(box)


def free_tracks(layer_name, low, high):
    """Track coordinates of one layer across the edge between low and high."""
    layer = db_tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    keep = layer.getWidth() // 2 + layer.getSpacing()
    free = []
    for track in tracks:
        if track < low or track > high:
            continue
        blocked = False
        for box in straps.get(layer_name, []):
            start, end = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
            if start - keep < track < end + keep:
                blocked = True
                break
        if not blocked:
            free.append(track)
    return free


used = set()


def place_row(terms, edge, layers, start, end):
    """Spread pins evenly from start to end along an edge, alternating layers.

    Each pin takes the free track of its layer nearest to its even share of
    the span, so the order along the edge is kept.
    """
    count = len(terms)
    low, high = min(start, end), max(start, end)
    tracks = {layer: free_tracks(layer, low, high) for layer in layers}
    for index, bterm in enumerate(terms):
        layer_name = layers[index % len(layers)]
        layer = db_tech.findLayer(layer_name)
        wanted = start + (end - start) * (index + 0.5) / count
        choices = [track for track in tracks[layer_name] if (layer_name, track) not in used]
        if not choices:
            sys.exit(f"pins: no free {layer_name} track left for {bterm.getName()}")
        track = min(choices, key=lambda value: abs(value - wanted))
        used.add((layer_name, track))
        half = layer.getWidth() // 2
        if edge == "west":
            box = (die.xMin(), track - half, die.xMin() + depth, track + half)
        elif edge == "east":
            box = (die.xMax() - depth, track - half, die.xMax(), track + half)
        elif edge == "north":
            box = (track - half, die.yMax() - depth, track + half, die.yMax())
        else:
            box = (track - half, die.yMin(), track + half, die.yMin() + depth)
        for old in bterm.getBPins():
            odb.dbBPin.destroy(old)
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")
    print(f"pins: {count} on the {edge} edge, {'/'.join(layers)}, "
          f"{low / dbu:.2f} to {high / dbu:.2f} um, {(high - low) / dbu / count:.3f} um a pin")


# Group the ports
intake = []
for lane in range(4):
    intake += bits("lsu_ld_valid", lane, 1) + bits("lsu_ld_ready", lane, 1)
    intake += bits("lsu_ld_addr", lane, 52) + bits("lsu_ld_slot", lane, 8)
outgoing = bits("lsu_squash_valid") + bits("lsu_squash_slot") + bits("lsu_replay_ready")
for lane in range(4):
    outgoing += bits("lsu_replay_valid", lane, 1)
    outgoing += bits("lsu_replay_addr", lane, 52) + bits("lsu_replay_slot", lane, 8)
snoop = []
for channel in ("l2", "l1"):
    snoop += bits(f"snoop_{channel}_valid") + bits(f"snoop_{channel}_ready") + bits(f"snoop_{channel}_line")
retire = bits("rob_retire_valid") + bits("rob_retire_count") + bits("rob_flush_valid") + bits("rob_flush_slot")
register = bits("reg_req") + bits("reg_write") + bits("reg_addr") + bits("reg_wdata") + bits("reg_ack") + bits("reg_rdata")
register += bits("clk_reg") + bits("rst_reg_n")
clocks = bits("clk_core") + bits("rst_core_n")
test = bits("scan_en") + bits("scan_in") + bits("scan_out")

placed = {bterm.getName() for group in (intake, outgoing, snoop, retire, register, clocks, test) for bterm in group}
left_over = sorted({bus[bit].getName() for bus in ports.values() for bit in bus} - placed)
if left_over:
    sys.exit(f"pins: {len(left_over)} ports without a place: {' '.join(left_over[:10])}")

# Find the macro columns
filter_master = os.environ["MACRO_FILTER_MASTER"]
replay_master = os.environ["MACRO_REPLAY_MASTER"]
filter_left = min(inst.getBBox().xMin() for inst in block.getInsts() if inst.getMaster().getName() == filter_master)
replay_right = max(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().getName() == replay_master)
halo = um(os.environ["MACRO_HALO"])

# Place the LSU pins on the west edge
# Intake: 248 pins in the upper 85 um, 0.343 um a pin, so 0.686 um between
# neighbours on one layer (14 M4 tracks or 10 M6 tracks). Squash and replay:
# 254 pins in the lower 120 um, 0.472 um a pin, beside the replay SRAMs.
intake_band = um(os.environ["PINS_INTAKE_BAND"])
replay_band = um(os.environ["PINS_REPLAY_BAND"])
place_row(intake, "west", ["M4", "M6"], core.yMax(), core.yMax() - intake_band)
place_row(outgoing, "west", ["M4", "M6"], core.yMin() + replay_band, core.yMin())

# Place the snoop pins near the north-east corner
# The 96 pins run from the corner at 0.4 um a pin (8 M5 or 6 M7 tracks
# between neighbours on one layer). On the north edge they start at the west
# side of the filter column, above the snoop skid buffers. On the east edge
# (rev B) they keep the same order from the corner southwards on M6, which
# passes over the filter SRAMs.
snoop_pitch = um(0.4)
snoop_edge = os.environ["PINS_SNOOP_EDGE"]
if snoop_edge == "north":
    corner = filter_left - halo
    place_row(snoop, "north", ["M5", "M7"], corner, corner - snoop_pitch * len(snoop))
elif snoop_edge == "east":
    place_row(snoop, "east", ["M6"], core.yMax(), core.yMax() - snoop_pitch * len(snoop))
else:
    sys.exit(f"pins: PINS_SNOOP_EDGE must be north or east, not {snoop_edge}")

# Place the south pins between the macro columns
# The 111 pins sit at 0.5 um a pin (10 M5 or 8 M7 tracks between neighbours
# on one layer), with the core clock and reset in the middle of the edge.
south_pitch = um(0.5)
middle = (core.xMin() + core.xMax()) // 2
clock_span = 4 * south_pitch
place_row(clocks, "south", ["M7", "M5"], middle - clock_span // 2, middle + clock_span // 2)
west_end = middle - clock_span // 2 - south_pitch
place_row(retire + register, "south", ["M5", "M7"], west_end - south_pitch * len(retire + register), west_end)
east_start = middle + clock_span // 2 + south_pitch
place_row(test, "south", ["M5", "M7"], east_start, east_start + south_pitch * len(test))
if west_end - south_pitch * len(retire + register) < replay_right + halo:
    sys.exit("pins: the south pins reach the replay column")
if east_start + south_pitch * len(test) > filter_left - halo:
    sys.exit("pins: the south pins reach the filter column")

design.writeDb(f"{out}/5_pins.odb")
