# Layer RC fit from extraction

import argparse
import os
import sys

import numpy
import odb
from openroad import Design, Tech

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Fit per-layer wire values for estimate_parasitics from the extraction of a routed database.")
    parser.add_argument("database", help="routed database (.odb)")
    parser.add_argument("rules", help="OpenRCX rules file")
    parser.add_argument("output", help="Tcl file of set_layer_rc and set_wire_rc lines")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="shortest routed net in um that takes part in the fit")
    parser.add_argument("--min-nets", type=int, default=50,
                        help="nets that must carry at least 5 um of a layer for it to be fitted")
    return parser.parse_args(sys.argv[1:])


def fail(text):
    print(f"fit_layer_rc: {text}", file=sys.stderr)
    sys.exit(1)


arguments = parse_arguments()
for path in (arguments.database, arguments.rules):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Read and extract
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()
print(f"fit_layer_rc: read {arguments.database}, {len(block.getNets())} nets")
design.evalTclString(f"extract_parasitics -ext_model_file {{{arguments.rules}}}")
print("fit_layer_rc: extraction done")

# Index the layers of the stack
# drt::route_layer_lengths gives one entry per technology layer: the length
# in database units for a routing layer and the via count for a cut layer.
stack = list(tech.getDB().getTech().getLayers())
routing_index = {layer.getName(): index for index, layer in enumerate(stack)
                 if layer.getType() == "ROUTING"}
cut_resistance = {index: layer.getResistance() for index, layer in enumerate(stack)
                  if layer.getType() == "CUT"}
for name in SIGNAL_LAYERS:
    if name not in routing_index:
        fail(f"the technology has no layer {name}")


# Collect lengths, vias and extracted values per net
def layer_lengths(net):
    text = design.evalTclString(
        f"drt::route_layer_lengths [[[ord::get_db_block] findNet {{{net.getName()}}}] getWire]")
    return [int(value) for value in text.split()]


rows = {"SIGNAL": [], "CLOCK": []}
for net in block.getNets():
    kind = net.getSigType()
    if kind not in rows or net.getWire() is None:
        continue
    lengths = layer_lengths(net)
    if len(lengths) != len(stack):
        fail(f"net {net.getName()}: {len(lengths)} layer entries for {len(stack)} layers")
    per_layer = [lengths[routing_index[name]] / microns for name in SIGNAL_LAYERS]
    total = sum(lengths[index] for index in routing_index.values()) / microns
    via_resistance = sum(lengths[index] * resistance for index, resistance in cut_resistance.items())
    capacitance = net.getTotalCapacitance(0, True)
    resistance = net.getTotalResistance(0)
    rows[kind].append((per_layer, total, via_resistance, capacitance, resistance))
print(f"fit_layer_rc: {len(rows['SIGNAL'])} routed signal nets, {len(rows['CLOCK'])} clock nets")
if not rows["SIGNAL"]:
    fail("the database has no routed signal nets")

# Check the units on the largest net
# The database keeps extracted capacitance in fF and resistance in ohm.
largest = max(rows["SIGNAL"], key=lambda row: row[1])
print(f"fit_layer_rc: longest signal net {largest[1]:.1f} um, {largest[3]:.2f} fF, {largest[4]:.1f} ohm")
if not 0.05 < largest[3] / largest[1] < 1.0:
    fail(f"{largest[3] / largest[1]:.4f} fF per um on the longest net, so the units are not fF")

# Fit the signal layers on the long nets
# The short nets are left out, because their wire is mostly pin access, which
# global routing counts from cell to cell and overstates.
fitted = [row for row in rows["SIGNAL"] if row[1] >= arguments.min_length]
lengths = numpy.array([row[0] for row in fitted])
capacitance = numpy.array([row[3] for row in fitted])
wire_resistance = numpy.array([row[4] - row[2] for row in fitted])
for column, name in enumerate(SIGNAL_LAYERS):
    carrying = int(numpy.sum(lengths[:, column] >= 5.0))
    if carrying < arguments.min_nets:
        fail(f"only {carrying} nets carry 5 um of {name}, fewer than {arguments.min_nets}")
layer_capacitance = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
layer_resistance = numpy.linalg.lstsq(lengths, wire_resistance, rcond=None)[0]
for name, cap, res in zip(SIGNAL_LAYERS, layer_capacitance, layer_resistance):
    if cap <= 0 or res <= 0:
        fail(f"layer {name} fitted to {cap:.4f} fF/um and {res:.2f} ohm/um")
residual = capacitance - lengths @ layer_capacitance
print(f"fit_layer_rc: {len(fitted)} nets of at least {arguments.min_length:g} um, "
      f"capacitance residual {numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(capacitance):.1%} rms")

# Average the wire values for placement estimates
signal_length = lengths.sum()
signal_capacitance = capacitance.sum() / signal_length
signal_resistance = wire_resistance.sum() / signal_length
clock_rows = [row for row in rows["CLOCK"] if row[1] > 0]
if not clock_rows:
    fail("the database has no routed clock nets")
clock_length = sum(row[1] for row in clock_rows)
clock_capacitance = sum(row[3] for row in clock_rows) / clock_length
clock_resistance = sum(row[4] - row[2] for row in clock_rows) / clock_length

# Write the layer values in kohm/um and fF/um
with open(arguments.output, "w") as handle:
    handle.write("# Layer RC from extraction\n")
    handle.write(f"# Generated by scripts/fit_layer_rc.py from {os.path.basename(arguments.database)} "
                 f"and {os.path.basename(arguments.rules)}, over {len(fitted)} signal nets of at least "
                 f"{arguments.min_length:g} um. Do not edit.\n")
    for name, cap, res in zip(SIGNAL_LAYERS, layer_capacitance, layer_resistance):
        handle.write(f"set_layer_rc -layer {name} -resistance {res / 1000:.5e} -capacitance {cap:.5e}\n")
    handle.write(f"set_wire_rc -signal -resistance {signal_resistance / 1000:.5e} -capacitance {signal_capacitance:.5e}\n")
    handle.write(f"set_wire_rc -clock -resistance {clock_resistance / 1000:.5e} -capacitance {clock_capacitance:.5e}\n")
print(f"fit_layer_rc: wrote {arguments.output}")
for name, cap, res in zip(SIGNAL_LAYERS, layer_capacitance, layer_resistance):
    print(f"fit_layer_rc: {name} {cap:.4f} fF/um {res:.2f} ohm/um")
