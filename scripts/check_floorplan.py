# Floorplan check

import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

# Bands of this check
UTILIZATION_BAND = 1.0
PLACED_BAND = (-12.0, 1.0)
ROUTED_BAND = (-1.0, 1.0)
ASPECT_BAND = 0.05
FLUSH_UM = 0.5
SLVT_LIMIT = 25.0
SIGNAL_TOP = "M7"
SNOOP_CORNER_UM = 60.0
CHAINS_PER_CLOCK = {"clk_core": 8, "clk_reg": 1}
CHAIN_BALANCE_PCT = 10.0

failures = []


# Fail, never pass, when the check itself breaks
def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"check_floorplan: FAIL (the check stopped: {value})")
    sys.exit(2)


sys.excepthook = crashed


def report(item, passed, figure, value=None, limit=""):
    print(f"{item:<24} {'PASS' if passed else 'FAIL'}  {figure}", flush=True)
    if value is not None:
        print(f"FIGURE {value[0]} {value[1]:.3f} {limit}")
    if not passed:
        failures.append(item)


def read_settings(path):
    """Read NAME = value lines of a make file, expanding $(NAME)."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                text = re.sub(r"\$\((\w+)\)", lambda ref: values.get(ref.group(1), ""), match.group(2))
                values[match.group(1)] = text
    return values


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def bank_index(inst):
    match = re.search(r"\\?\[(\d+)\\?\]", inst.getName())
    return int(match.group(1)) if match else -1


parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan targets.")
parser.add_argument("--settings", required=True)
parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
parser.add_argument("--chains", help="chain list from the stitch step")
parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                    help="a setting that differs from the settings file, such as the snoop edge of rev B")
parser.add_argument("database")
args = parser.parse_args()
if args.stage == "routed" and not args.chains:
    parser.error("--stage routed needs --chains")

try:
    settings = read_settings(args.settings)
    for entry in args.set:
        name, equals, value = entry.partition("=")
        if not equals:
            raise ValueError(f"--set {entry} is not NAME=VALUE")
        settings[name] = value
    needed = ["FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "FLOORPLAN_ROUTED_CELL_AREA", "MACRO_FILTER_MASTER",
              "MACRO_REPLAY_MASTER", "MACRO_HALO", "MACRO_REPLAY_CHANNEL", "MACRO_REPLAY_BAND",
              "PINS_SNOOP_EDGE", "PINS_INTAKE_BAND", "PINS_REPLAY_BAND", "PLACE_SIGNAL_LAYERS", "PLACE_CLOCK_LAYERS"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ValueError(f"settings without {' '.join(missing)}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        raise ValueError("the database holds no block")
    chain_list = None
    if args.chains:
        with open(args.chains) as handle:
            chain_list = json.load(handle)["chains"]
except Exception as error:
    print(f"check_floorplan: cannot read the inputs: {error}")
    print("check_floorplan: FAIL")
    sys.exit(2)

dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_left, core_bottom, core_right, core_top = (value / dbu for value in
                                                (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
core_width = core_right - core_left
core_height = core_top - core_bottom
target = float(settings["FLOORPLAN_UTILIZATION"])
print(f"check_floorplan: {args.database} as {args.stage}, settings {args.settings}"
      + "".join(f", {entry}" for entry in args.set))

# Sum cell, tap and macro areas
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]


def area_of(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu


macro_area = area_of(macros)
cell_area = area_of(cells)
utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
wired_nets = sum(1 for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None)
routed = args.stage == "routed"
report("placed instances", not unplaced and cells, f"{len(cells)} cells and {len(macros)} macros, {len(unplaced)} unplaced")

# Check the utilization, planned and measured
# The outline is sized from a projected routed cell area, so a placed design
# sits below the target and may reach it only once routed.
projected = 100.0 * (float(settings["FLOORPLAN_ROUTED_CELL_AREA"]) + macro_area) / (core_width * core_height)
report("planned utilization", abs(projected - target) <= UTILIZATION_BAND,
       f"{projected:.2f}% for the stated routed cell area, target {target:.0f}% +- {UTILIZATION_BAND}")
low, high = ROUTED_BAND if routed else PLACED_BAND
stage = "routed" if routed else "placed"
report("utilization", target + low <= utilization <= target + high,
       f"{utilization:.2f}% {stage} (cells, taps and macros over the core), band {target + low:.0f} to {target + high:.0f}%",
       ("utilization_pct", utilization), f"{target + low:.0f}..{target + high:.0f}")

# Check the aspect ratio
aspect = core_height / core_width
wanted = float(settings["FLOORPLAN_ASPECT"])
report("aspect ratio", abs(aspect - wanted) <= ASPECT_BAND and core_height > core_width,
       f"core {core_width:.2f} x {core_height:.2f} um, height over width {aspect:.3f}, target {wanted}",
       ("aspect", aspect), f"{wanted - ASPECT_BAND:.2f}..{wanted + ASPECT_BAND:.2f}")

# Check the macro columns
filter_banks = sorted((inst for inst in macros if inst.getMaster().getName() == settings["MACRO_FILTER_MASTER"]),
                      key=bank_index)
replay_banks = sorted((inst for inst in macros if inst.getMaster().getName() == settings["MACRO_REPLAY_MASTER"]),
                      key=bank_index)
faults = []
if len(filter_banks) != 4 or len(replay_banks) != 4:
    faults.append(f"{len(filter_banks)} filter and {len(replay_banks)} replay SRAMs, 4 of each expected")
for inst in filter_banks:
    box = inst.getBBox()
    if abs(box.xMax() / dbu - core_right) > FLUSH_UM:
        faults.append(f"{inst.getName()} is {core_right - box.xMax() / dbu:.2f} um from the east core edge")
for upper, lower in zip(filter_banks, filter_banks[1:]):
    if upper.getBBox().yMin() <= lower.getBBox().yMax():
        faults.append(f"{upper.getName()} is not north of {lower.getName()} with a channel")
channel = float(settings["MACRO_REPLAY_CHANNEL"])
band = float(settings["MACRO_REPLAY_BAND"])
for inst in replay_banks:
    box = inst.getBBox()
    if abs(box.xMin() / dbu - core_left - channel) > FLUSH_UM:
        faults.append(f"{inst.getName()} is {box.xMin() / dbu - core_left:.2f} um from the west core edge, not {channel}")
    if box.yMax() / dbu > core_bottom + band + 1e-6:
        faults.append(f"{inst.getName()} reaches {box.yMax() / dbu - core_bottom:.2f} um, above the lower {band} um")
for upper, lower in zip(replay_banks, replay_banks[1:]):
    if upper.getBBox().yMin() < lower.getBBox().yMax():
        faults.append(f"{upper.getName()} is not north of {lower.getName()}")
report("macro positions", not faults, "; ".join(faults) or
       "filter SRAMs flush east, north to south by bank; replay SRAMs in the lower west band")

# Check the orientations
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() != "R0"]
report("macro orientation", macros and not turned, "; ".join(turned) or f"{len(macros)} macros in R0")

# Check halos, channel blockages and that no cell sits in a channel
halo = float(settings["MACRO_HALO"])
faults = []
for inst in macros:
    box = inst.getHalo()
    if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) / dbu < halo - 1e-6:
        faults.append(f"{inst.getName()} has no halo of {halo} um")
blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for upper, lower in zip(filter_banks, filter_banks[1:]):
    top, bottom = upper.getBBox().yMin(), lower.getBBox().yMax()
    left = upper.getBBox().xMin()
    covered = any(box.yMin() <= bottom and box.yMax() >= top and box.xMin() <= left and box.xMax() >= core.xMax()
                  for box in blockages)
    if not covered:
        faults.append(f"no hard blockage over the channel below {upper.getName()}")
    for inst in cells:
        box = inst.getBBox()
        if box.yMin() < top and box.yMax() > bottom and box.xMax() > left:
            faults.append(f"{inst.getName()} sits in the channel below {upper.getName()}")
            break
report("keep-outs", not faults, "; ".join(faults[:5]) or f"{len(macros)} halos, {len(blockages)} hard blockages")

# Check pin sides and layers
intake_band = float(settings["PINS_INTAKE_BAND"])
replay_band = float(settings["PINS_REPLAY_BAND"])
snoop_edge = settings["PINS_SNOOP_EDGE"]
rules = [("lsu_ld_", "west", {"M4", "M6"}), ("lsu_", "west", {"M4", "M6"}),
         ("snoop_", snoop_edge, {"M6"} if snoop_edge == "east" else {"M5", "M7"}),
         ("", "south", {"M5", "M7"})]
faults = []
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    prefix, edge, layers = next(rule for rule in rules if name.startswith(rule[0]))
    bpins = bterm.getBPins()
    if not bpins:
        faults.append(f"{name} is not placed")
        continue
    for bpin in bpins:
        for box in bpin.getBoxes():
            pins += 1
            layer = box.getTechLayer().getName()
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            die = block.getDieArea()
            side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                    "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}
            if not side[edge]:
                faults.append(f"{name} is not on the {edge} edge")
            if layer not in layers:
                faults.append(f"{name} is on {layer}, not {'/'.join(sorted(layers))}")
            if prefix == "lsu_ld_" and y < core_top - intake_band:
                faults.append(f"{name} is below the upper {intake_band} um")
            if prefix == "lsu_" and y > core_bottom + replay_band:
                faults.append(f"{name} is above the lower {replay_band} um")
            if prefix == "snoop_":
                reach = (core_right - x) if edge == "north" else (core_top - y)
                if reach > SNOOP_CORNER_UM + (core_right - filter_banks[0].getBBox().xMin() / dbu if edge == "north" else 0):
                    faults.append(f"{name} is {reach:.1f} um from the north-east corner")
report("pin sides and layers", pins > 0 and not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
       if faults else f"{pins} pins: LSU west on M4/M6, snoop {snoop_edge}, the rest south on M5/M7")

# Check the routing layers in the settings and in the database
faults = []
for key in ("PLACE_SIGNAL_LAYERS", "PLACE_CLOCK_LAYERS"):
    match = re.fullmatch(r"(M\d+)-(M\d+)", settings[key])
    if not match or layer_number(match.group(1)) < 1 or layer_number(match.group(2)) > layer_number(SIGNAL_TOP):
        faults.append(f"{key} = {settings[key]}, outside M1-{SIGNAL_TOP}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() not in ("POWER", "GROUND") and layer_number(layer) > layer_number(SIGNAL_TOP):
                faults.append(f"signal pin {bterm.getName()} on {layer}")
for net in block.getNets():
    power = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer_number(layer.getName()) > layer_number(SIGNAL_TOP) and not power:
                faults.append(f"signal net {net.getName()} has a special wire on {layer.getName()}")
    wire = net.getWire()
    if wire is None or power:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif step == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif step == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        if layer is not None and layer_number(layer.getName()) > layer_number(SIGNAL_TOP):
            faults.append(f"signal net {net.getName()} routed on {layer.getName()}")
            break
top_supply = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
if not {"M8", "M9"} <= top_supply:
    faults.append(f"no supply straps on M8 and M9 (found {' '.join(sorted(top_supply))})")
if routed and not wired_nets:
    faults.append("no signal net is routed")
report("routing layers", not faults, "; ".join(faults[:5]) or
       f"signals M1 to {SIGNAL_TOP} ({wired_nets} nets routed), M8 and M9 power only")

# Check the SLVT share
vt = {"L": 0, "R": 0, "SL": 0}
logic_cells = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
for inst in logic_cells:
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
    if match:
        vt[match.group(1)] += 1
share = 100.0 * vt["SL"] / len(logic_cells) if logic_cells else 100.0
report("SLVT share", share <= SLVT_LIMIT,
       f"{share:.1f}% of {len(logic_cells)} cells, taps aside (LVT {vt['L']}, RVT {vt['R']}, SLVT {vt['SL']}), limit {SLVT_LIMIT:.0f}%",
       ("slvt_share_pct", share), f"<={SLVT_LIMIT:.0f}")


# Check the scan chains once they are stitched
def follow(net, seen):
    """Scan flops whose scan input a net reaches, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif name.startswith(("BUF", "INV", "HB")) and inst.getName() not in seen:
            seen.add(inst.getName())
            out = next(term for term in inst.getITerms() if term.isOutputSignal()).getNet()
            if out is not None:
                found += follow(out, seen)
    return found


scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]


def scan_outputs(net, depth):
    """Scan output ports that a net reaches, forward through buffers and inverters."""
    found = [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out")]
    if depth == 0:
        return found
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            out = next(term for term in inst.getITerms() if term.isOutputSignal()).getNet()
            if out is not None:
                found += scan_outputs(out, depth - 1)
    return found


def source_of(iterm):
    """The instance that drives a pin, looking back through buffers and inverters."""
    net = iterm.getNet()
    for _ in range(16):
        drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            return inst
        net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
    return None


def tied_back(inst):
    source = source_of(inst.findITerm("SI"))
    return source is not None and source.getName() == inst.getName()


stitched = [inst for inst in scan_flops if not tied_back(inst)]
if not stitched and routed:
    report("scan chains", False, f"no chain is stitched: every one of {len(scan_flops)} scan flops takes its own output")
elif not stitched:
    print(f"{'scan chains':<24} SKIP  no chain is stitched yet: every one of {len(scan_flops)} "
          f"scan flops takes its own output as scan input", flush=True)
else:
    faults = []
    visited = set()
    chains = 0
    for bterm in block.getBTerms():
        if not re.fullmatch(r"scan_in\\?\[\d+\\?\]|scan_in", bterm.getName()):
            continue
        chains += 1
        net = bterm.getNet()
        length = 0
        clocks = set()
        while True:
            successors = follow(net, set()) if net is not None else []
            if len(successors) != 1:
                break
            flop = successors[0]
            if flop.getName() in visited:
                faults.append(f"{flop.getName()} is reached twice")
                break
            visited.add(flop.getName())
            length += 1
            clock_net = flop.findITerm("CLK").getNet()
            clocks.add(clock_net.getName() if clock_net else "none")
            net = flop.findITerm("QN").getNet()
        ends = scan_outputs(net, 8) if net is not None else []
        if not ends:
            faults.append(f"the chain from {bterm.getName()} ends after {length} flops on no scan output")
        print(f"    chain {bterm.getName()}: {length} flops, {len(clocks)} clock nets at the flops")
    left = len(scan_flops) - len(visited)
    if left:
        faults.append(f"{left} scan flops on no chain")
    report("scan chains", chains == 9 and not faults, "; ".join(faults[:5]) or f"{chains} chains, {len(visited)} flops")



# Check the chain list against the database
def clock_port(iterm):
    """The input port that clocks a pin, back through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.findITerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


if chain_list is not None:
    faults = []
    by_name = {inst.getName().replace("\\", ""): inst for inst in scan_flops}
    counts = {}
    listed = {}
    lengths = {}
    for chain in chain_list:
        counts[chain["clock"]] = counts.get(chain["clock"], 0) + 1
        lengths.setdefault(chain["clock"], []).append(len(chain["flops"]))
        for end in ("scan_in", "scan_out"):
            if block.findBTerm(chain[end]) is None and block.findBTerm(re.sub(r"\[(\d+)\]", r"\\[\1\\]", chain[end])) is None:
                faults.append(f"{chain['name']}: no port {chain[end]}")
        wrong_clock = 0
        for name in chain["flops"]:
            if name in listed:
                faults.append(f"{name} is in {listed[name]} and {chain['name']}")
                continue
            listed[name] = chain["name"]
            inst = by_name.get(name)
            if inst is None:
                faults.append(f"{chain['name']}: {name} is not a scan flop of the database")
            elif clock_port(inst.findITerm("CLK")) != chain["clock"]:
                wrong_clock += 1
        if wrong_clock:
            faults.append(f"{chain['name']}: {wrong_clock} flops are not clocked by {chain['clock']}")
    if counts != CHAINS_PER_CLOCK:
        faults.append(f"chains by clock {counts}, not {CHAINS_PER_CLOCK}")
    unlisted = len(set(by_name) - set(listed))
    if unlisted:
        faults.append(f"{unlisted} scan flops are on no listed chain")
    for clock, sizes in lengths.items():
        spread = 100.0 * (max(sizes) - min(sizes)) / max(sizes) if max(sizes) else 100.0
        if spread > CHAIN_BALANCE_PCT:
            faults.append(f"{clock} chains of {min(sizes)} to {max(sizes)} flops differ by {spread:.1f}%")
    summary = ", ".join(f"{clock} {len(sizes)} of {min(sizes)} to {max(sizes)} flops" for clock, sizes in sorted(lengths.items()))
    report("scan chain list", not faults, "; ".join(faults[:5]) or
           f"{len(chain_list)} chains ({summary}), {len(listed)} flops each once, balanced within {CHAIN_BALANCE_PCT:.0f}%",
           ("scan_chain_spread_pct", max(100.0 * (max(sizes) - min(sizes)) / max(max(sizes), 1) for sizes in lengths.values())),
           f"<={CHAIN_BALANCE_PCT:.0f}")
elif routed:
    report("scan chain list", False, "no chain list given")

if failures:
    print(f"check_floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("check_floorplan: PASS")
