# Scan flop swap

import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/5_pins.odb")
block = design.getBlock()
db = block.getDataBase()


def plain(name):
    return name.replace("\\", "")


# Read the synchronizer instances found at synthesis
reset_paths = []
sync_paths = []
with open(f"{out}/1_synth_synchronizers.txt") as handle:
    for line in handle:
        module, path = line.split()
        (reset_paths if module == "reset_sync" else sync_paths).append(path + ".")
print(f"scan: {len(reset_paths)} reset synchronizers, {len(sync_paths)} synchronizers")

flop_pattern = re.compile(r"(DFFHQN|DFFLQN|DFFASRHQN|DFFHQ|DFFLQ)x(\d+)_ASAP7_75t_(L|R|SL)")
twin_of = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def flop_type(inst):
    match = flop_pattern.fullmatch(inst.getMaster().getName())
    return match.groups() if match else None


def driver_flop(iterm, depth=4):
    """The flop behind a pin, through buffers and inverters."""
    net = iterm.getNet()
    for _ in range(depth):
        if net is None:
            return None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if flop_type(inst):
            return inst
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def under(inst, paths):
    name = plain(inst.getName()) if inst else ""
    return next((path for path in paths if name.startswith(path)), None)


# Find the flops to leave alone
# A flop is named after the wire that it drives, so the last stage of a
# reset synchronizer takes the name of the reset in the parent module. It is
# found instead by its data input, which comes from the stage before it.
flops = [inst for inst in block.getInsts() if flop_type(inst)]
keep = {}
for inst in flops:
    source = driver_flop(inst.findITerm("D"))
    if under(inst, reset_paths) or under(source, reset_paths):
        keep[inst.getName()] = "reset synchronizer"
        continue
    owner = under(inst, sync_paths)
    if owner and under(source, [owner]) is None:
        keep[inst.getName()] = "first synchronizer stage"

# Every other flop must have a scan twin
no_twin = [inst.getName() for inst in flops
           if inst.getName() not in keep and flop_type(inst)[0] not in twin_of]
if no_twin:
    sys.exit(f"scan: {len(no_twin)} flops have no scan twin, first {no_twin[0]}")
for count_name in ("reset synchronizer", "first synchronizer stage"):
    names = sorted(name for name, why in keep.items() if why == count_name)
    print(f"scan: kept {len(names)} as {count_name}: {' '.join(plain(name) for name in names)}")
if sync_paths and not any(why == "first synchronizer stage" for why in keep.values()):
    sys.exit("scan: no first synchronizer stage found, although the RTL has synchronizers")

scan_enable = block.findBTerm(os.environ["SCAN_ENABLE_PORT"]).getNet()

# Replace each flop by its scan twin
# SDFH and SDFL give QN = !D in capture, exactly as DFFHQN and DFFLQN do, so
# the logic around the flop is unchanged. Shift inverts at each flop, which
# the chains must allow for. Until the chains are stitched, each scan input
# is tied to the flop's own output, which adds no cell.
swapped = 0
for inst in flops:
    if inst.getName() in keep:
        continue
    kind, drive, vt = flop_type(inst)
    master = db.findMaster(f"{twin_of[kind]}x{drive}_ASAP7_75t_{vt}")
    if master is None:
        sys.exit(f"scan: no {twin_of[kind]}x{drive} for {inst.getName()}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst.destroy(inst)
    twin = odb.dbInst.create(block, master, name)
    for pin in ("CLK", "D", "QN"):
        if pin in nets:
            twin.findITerm(pin).connect(nets[pin])
    twin.findITerm("SE").connect(scan_enable)
    twin.findITerm("SI").connect(nets.get("QN") or nets["D"])
    swapped += 1

block.globalConnect(False, False)
print(f"scan: swapped {swapped} of {len(flops)} flops")
design.writeDb(f"{out}/6_scan.odb")
