# Scan chain stitching

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/7_place.odb")
block = design.getBlock()
db = block.getDataBase()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()


def plain(name):
    return name.replace("\\", "")


def output_term(inst):
    return next((term for term in inst.getITerms() if term.isOutputSignal()), None)


def input_terms(inst):
    return [term for term in inst.getITerms() if term.isInputSignal()]


def driver_of(net):
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    return drivers[0].getInst() if len(drivers) == 1 else None


# Find each flop's clock port
# The clock pin is traced back through clock gates, buffers and inverters.
# A clock gate is followed through its CLK pin, every other cell through its
# only input.
clock_of_net = {}


def clock_port(net):
    trail = []
    while net is not None and net.getName() not in clock_of_net:
        trail.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            clock_of_net[net.getName()] = plain(ports[0])
            break
        inst = driver_of(net)
        if inst is None or len(trail) > 64:
            clock_of_net[net.getName()] = None
            break
        if inst.findITerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = input_terms(inst)
        if len(inputs) != 1:
            clock_of_net[net.getName()] = None
            break
        net = inputs[0].getNet()
    found = clock_of_net.get(net.getName()) if net is not None else None
    for name in trail:
        clock_of_net[name] = found
    return found


# Read the synchronizers found at synthesis
reset_paths = []
sync_paths = []
with open(f"{out}/1_synth_synchronizers.txt") as handle:
    for line in handle:
        module, path = line.split()
        (reset_paths if module == "reset_sync" else sync_paths).append(path + ".")


def under(inst, paths):
    name = plain(inst.getName()) if inst else ""
    return next((path for path in paths if name.startswith(path)), None)


def data_source(inst):
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        source = driver_of(net) if net is not None else None
        if source is None or source.findITerm("CLK") is not None:
            return source
        inputs = input_terms(source)
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def forbidden(inst):
    source = data_source(inst)
    if under(inst, reset_paths) or under(source, reset_paths):
        return "reset synchronizer"
    owner = under(inst, sync_paths)
    if owner and under(source, [owner]) is None:
        return "first synchronizer stage"
    return None


# Collect the scan flops by clock
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SI") is not None]
if not scan_flops:
    sys.exit("stitch: no scan flops in the placed design")
domains = {}
for inst in scan_flops:
    if re.match(r"SDFL", inst.getMaster().getName()):
        sys.exit(f"stitch: {plain(inst.getName())} shifts on the falling edge, which no chain order allows for")
    why = forbidden(inst)
    if why:
        sys.exit(f"stitch: {plain(inst.getName())} is a scan flop but a {why}")
    port = clock_port(inst.findITerm("CLK").getNet())
    if port is None:
        sys.exit(f"stitch: the clock of {plain(inst.getName())} reaches no input port")
    domains.setdefault(port, []).append(inst)
for port, flops in sorted(domains.items()):
    print(f"stitch: {len(flops)} scan flops on {port}")

chain_counts = {os.environ["STITCH_CORE_CLOCK"]: int(os.environ["STITCH_CORE_CHAINS"]),
                os.environ["STITCH_REG_CLOCK"]: int(os.environ["STITCH_REG_CHAINS"])}
strange = sorted(set(domains) - set(chain_counts))
if strange:
    sys.exit(f"stitch: scan flops on {' '.join(strange)}, which has no chains")


# Order the flops of one domain into chains
# The flops are cut into vertical strips of equal count, one a chain. Each
# strip is split again at its median x. The chain climbs the west half in
# bands a few rows high, going back and forth, and comes down the east half,
# so that both ends lie near the south edge with the scan ports.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def serpentine(flops, upward):
    band = int(os.environ["STITCH_BAND_ROWS"]) * row_height
    bands = {}
    for inst in flops:
        bands.setdefault((centre(inst)[1] - core.yMin()) // band, []).append(inst)
    order = []
    for count, index in enumerate(sorted(bands, reverse=not upward)):
        order += sorted(bands[index], key=lambda inst: centre(inst)[0], reverse=count % 2 == 1)
    return order


def chains_of(flops, count):
    flops = sorted(flops, key=lambda inst: (centre(inst)[0], centre(inst)[1]))
    chains = []
    for index in range(count):
        strip = flops[index * len(flops) // count:(index + 1) * len(flops) // count]
        middle = len(strip) // 2
        chains.append(serpentine(strip[:middle], True) + serpentine(strip[middle:], False))
    return chains


def port_name(base, index):
    # Bus bits and escaped bit names are both accepted
    for name in (f"{base}[{index}]", f"{base}\\[{index}\\]"):
        if block.findBTerm(name) is not None:
            return name
    return f"{base}[{index}]"


def port_x(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"stitch: no port {name}")
    return bterm.getBBox().xMin()


# Give each domain its scan ports, west to east
port_index = 0
plan = []
for port in sorted(chain_counts, key=lambda clock: -chain_counts[clock]):
    if port not in domains:
        sys.exit(f"stitch: no scan flop on {port}, which has {chain_counts[port]} chains")
    count = chain_counts[port]
    indices = list(range(port_index, port_index + count))
    port_index += count
    indices.sort(key=lambda index: port_x(port_name("scan_in", index)))
    for index, flops in zip(indices, chains_of(domains[port], count)):
        plan.append((index, port, flops))
plan.sort()
total_chains = sum(chain_counts.values())
extra = [bterm.getName() for bterm in block.getBTerms()
         if re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", bterm.getName())
         and int(re.search(r"\d+", bterm.getName()).group()) >= total_chains]
if extra:
    sys.exit(f"stitch: ports {' '.join(extra)} have no chain")

buffer_master = db.findMaster(os.environ["STITCH_PORT_BUFFER"])
if buffer_master is None:
    sys.exit(f"stitch: no cell {os.environ['STITCH_PORT_BUFFER']}")


def add_buffer(name, input_net, output_net, x, y):
    inst = odb.dbInst.create(block, buffer_master, name)
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(output_net)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


def clamp_y(y):
    return max(core.yMin(), min(y, core.yMax() - row_height))


# Stitch each chain
# Every scan input takes the output of the flop before it. The scan input
# port gets a buffer beside its pin, and the last flop drives the scan output
# through a buffer beside the flop, in place of the tie that held it low.
report = []
for index, port, flops in plan:
    in_name = port_name("scan_in", index)
    out_name = port_name("scan_out", index)
    in_term = block.findBTerm(in_name)
    out_term = block.findBTerm(out_name)
    if out_term is None:
        sys.exit(f"stitch: no port {out_name}")

    # Buffer the scan input
    in_net = in_term.getNet()
    if any(term.isInputSignal() for term in in_net.getITerms()):
        sys.exit(f"stitch: {plain(in_name)} already drives cells")
    head = odb.dbNet.create(block, f"scan_chain_{index}_head")
    pin = in_term.getBBox()
    add_buffer(f"scan_in_buffer_{index}", in_net, head, pin.xMin(), clamp_y(pin.yMin()))

    previous = head
    for inst in flops:
        term = inst.findITerm("SI")
        term.disconnect()
        term.connect(previous)
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"scan_chain_{index}_{plain(inst.getName())}_qn")
            inst.findITerm("QN").connect(previous)

    # Replace the tie on the scan output
    out_net = out_term.getNet()
    for term in list(out_net.getITerms()):
        tie = term.getInst()

        # Take out the buffer that synthesis put between a shared tie and the port
        if tie.getMaster().getName().startswith("BUF"):
            source = tie.findITerm("A").getNet()
            feeders = [other for other in source.getITerms() if other.isOutputSignal()] if source else []
            if len(feeders) == 1 and feeders[0].getInst().getMaster().getName().startswith("TIE"):
                odb.dbInst.destroy(tie)
                if not any(other.isInputSignal() for other in source.getITerms()) and not source.getBTerms():
                    odb.dbInst.destroy(feeders[0].getInst())
                    odb.dbNet.destroy(source)
                continue
        if not tie.getMaster().getName().startswith("TIE"):
            sys.exit(f"stitch: {plain(out_name)} is driven by {plain(tie.getName())}, not by a tie")
        term.disconnect()
        if not any(other.getNet() for other in tie.getITerms() if other.isOutputSignal()):
            odb.dbInst.destroy(tie)
    last = flops[-1]
    x, y = centre(last)
    add_buffer(f"scan_out_buffer_{index}", previous, out_net, x, clamp_y(y))

    report.append({"name": f"chain{index}", "clock": port, "scan_in": plain(in_name),
                   "scan_out": plain(out_name), "flops": [plain(inst.getName()) for inst in flops]})
    print(f"stitch: chain {index} on {port}, {len(flops)} flops, "
          f"first {plain(flops[0].getName())}, last {plain(last.getName())}")

# Check every scan enable
# The enable of each scan flop and clock gate must be the scan_en port
# itself, before its buffer tree is built below.
enable = block.findBTerm(os.environ["SCAN_ENABLE_PORT"]).getNet()
stray = [plain(inst.getName()) for inst in block.getInsts()
         if inst.findITerm("SE") is not None and inst.findITerm("SE").getNet() != enable]
if stray:
    sys.exit(f"stitch: {len(stray)} scan enables are not on {enable.getName()}, first {stray[0]}")
enables = len([term for term in enable.getITerms() if term.isInputSignal()])
print(f"stitch: {enables} scan enables on {enable.getName()}")

with open(f"{out}/8_stitch_chains.json", "w") as handle:
    json.dump({"chains": report}, handle, indent=1)
    handle.write("\n")

# Buffer the scan enable and legalize
# Placement left the enable alone, because the constraints hold it at a
# constant in both modes. The case analysis is dropped here so that
# repair_design builds its tree, while the clocks keep their own nets.
for library in os.environ["LIBS_SS"].split() + os.environ["MACRO_LIBS"].split():
    design.evalTclString(f"read_liberty {library}")
design.evalTclString(f"set ::budget_rev {os.environ['PLACE_BUDGET_REV']}")
design.evalTclString(f"read_sdc {os.environ['PLACE_SDC']}")
design.evalTclString(f"unset_case_analysis [get_ports {os.environ['SCAN_ENABLE_PORT']}]")
design.evalTclString("source $::env(KIT_RC)")
design.evalTclString(f"set_dont_use {{{os.environ['PLACE_DONT_USE']}}}")
design.evalTclString("set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)")
design.evalTclString("estimate_parasitics -placement")
design.evalTclString("repair_design")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
block.globalConnect(False, False)

design.writeDb(f"{out}/8_stitch.odb")
print(f"stitch: wrote {out}/8_stitch.odb")
