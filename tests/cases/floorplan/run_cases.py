# Floorplan check on bad inputs

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "check_floorplan.py")
SETTINGS = os.path.join(HERE, "..", "..", "..", "flow", "settings.mk")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-python"]


def make_case(case, database, out_database, out_settings):
    """Write one bad database and settings file from the good ones."""
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    change = case["change"]
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == case.get("master")),
                    key=lambda inst: inst.getName())

    # Turn or move the first macro of a master
    if change in ("rotate", "move_macro"):
        inst = macros[0]
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        if change == "rotate":
            inst.setOrient(case["orient"])
        else:
            x, y = inst.getLocation()
            inst.setLocation(x + round(case["dx_um"] * dbu), y)
        inst.setPlacementStatus(status)

    # Take the halo off every macro of a master
    elif change == "drop_halo":
        for inst in macros:
            halo = inst.getHalo()
            if halo is not None:
                odb.dbBox.destroy(halo)

    # Put one pin on another edge or layer
    elif change == "move_pin":
        name = re.sub(r"\[(\d+)\]", r"\\[\1\\]", case["pin"])
        bterm = block.findBTerm(name) or block.findBTerm(case["pin"])
        layer = block.getTech().findLayer(case["layer"])
        die = block.getDieArea()
        for old in bterm.getBPins():
            odb.dbBPin.destroy(old)
        bpin = odb.dbBPin.create(bterm)
        centre = (die.xMin() + die.xMax()) // 2
        half = layer.getWidth() // 2
        if case["edge"] == "north":
            odb.dbBox.create(bpin, layer, centre - half, die.yMax() - 500, centre + half, die.yMax())
        bpin.setPlacementStatus("FIRM")

    # Move a share of the cells to SLVT
    elif change == "slvt":
        cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")]
        db = block.getDataBase()
        wanted = int(case["share"] * len(list(block.getInsts())))
        moved = 0
        for inst in cells:
            twin = db.findMaster(inst.getMaster().getName().removesuffix("_L") + "_SL")
            if twin is not None and inst.swapMaster(twin):
                moved += 1
            if moved >= wanted:
                break

    # Route one signal net on M8
    elif change == "wire_on_m8":
        net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None
                   and len(net.getITerms()) >= 2)
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(block.getTech().findLayer("M8"), "ROUTED")
        core = block.getCoreArea()
        encoder.addPoint(core.xMin() + 4000, core.yMin() + 4000)
        encoder.addPoint(core.xMin() + 8000, core.yMin() + 4000)
        encoder.end()

    # Give the design a larger core and die, with its cells where they were
    elif change == "resize_core":
        width, height = (round(value * dbu) for value in case["core_um"])
        margin = round(case["margin_um"] * dbu)
        core = block.getCoreArea()
        rows = list(block.getRows())
        site = rows[0].getSite()
        orients = [row.getOrient() for row in rows[:2]]
        for row in rows:
            odb.dbRow.destroy(row)
        for index in range(height // site.getHeight()):
            odb.dbRow_create(block, f"ROW_{index}", site, core.xMin(), core.yMin() + index * site.getHeight(),
                             orients[index % 2], "HORIZONTAL", width // site.getWidth(), site.getWidth())
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + width, core.yMin() + height))
        block.setDieArea(odb.Rect(0, 0, core.xMin() + width + margin, core.yMin() + height + margin))

    # Take the M9 straps off both supply nets
    elif change == "strip_m9":
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in list(swire.getWires()):
                    if not box.isVia() and box.getTechLayer().getName() == "M9":
                        odb.dbSBox.destroy(box)

    with open(SETTINGS) as handle:
        text = handle.read()
    if change == "setting":
        text, count = re.subn(rf"^(export {case['key']} = ).*$", rf"\g<1>{case['value']}", text, flags=re.M)
        if count != 1:
            sys.exit(f"run_cases: no setting {case['key']}")
    with open(out_settings, "w") as handle:
        handle.write(text)
    design.writeDb(out_database)


def make_chains(database, out_chains):
    """Write a chain list that the database agrees with: each clock's scan flops by name, cut into equal chains."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    by_clock = {}
    for inst in block.getInsts():
        if inst.getMaster().findMTerm("SI") is None:
            continue
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            ports = [term.getName() for term in net.getBTerms()]
            if ports:
                break
            driver = next(term for term in net.getITerms() if term.isOutputSignal()).getInst()
            source = driver.findITerm("CLK") if driver.findITerm("GCLK") else next(
                term for term in driver.getITerms() if term.isInputSignal())
            net = source.getNet()
        by_clock.setdefault(ports[0], []).append(inst.getName().replace("\\", ""))
    chains = []
    index = 0
    for clock, count in (("clk_core", 8), ("clk_reg", 1)):
        flops = sorted(by_clock.get(clock, []))
        for part in range(count):
            chains.append({"name": f"chain{index}", "clock": clock, "scan_in": f"scan_in[{index}]",
                           "scan_out": f"scan_out[{index}]",
                           "flops": flops[part * len(flops) // count:(part + 1) * len(flops) // count]})
            index += 1
    with open(out_chains, "w") as handle:
        json.dump({"chains": chains}, handle)


def change_chains(case, good_chains, out_chains):
    """Write one bad chain list from the good one."""
    with open(good_chains) as handle:
        chains = json.load(handle)["chains"]
    change = case["chains_change"]
    if change == "duplicate":
        chains[1]["flops"].append(chains[0]["flops"][0])
    elif change == "drop_chain":
        chains[1]["flops"] += chains[0]["flops"]
        del chains[0]
    elif change == "unbalance":
        moved = len(chains[0]["flops"]) // 5
        chains[1]["flops"] += chains[0]["flops"][:moved]
        chains[0]["flops"] = chains[0]["flops"][moved:]
    elif change == "wrong_clock":
        chains[0]["flops"][0], chains[8]["flops"][0] = chains[8]["flops"][0], chains[0]["flops"][0]
    with open(out_chains, "w") as handle:
        json.dump({"chains": chains}, handle)


def item_status(output, item):
    match = re.search(rf"^{re.escape(item)}\s+(PASS|FAIL|SKIP)", output, flags=re.M)
    return match.group(1) if match else None


def main():
    if sys.argv[1] == "--make":
        case = json.loads(sys.argv[2])
        make_case(case, *sys.argv[3:6])
        return 0
    if sys.argv[1] == "--make-chains":
        make_chains(*sys.argv[2:4])
        return 0

    parser = argparse.ArgumentParser(description="Run the floorplan check on bad inputs made from a good database.")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--cases", default=os.path.join(HERE, "cases.json"))
    parser.add_argument("--chains", help="the stitch step's chain list, in place of one made from the database")
    parser.add_argument("database")
    args = parser.parse_args()
    database = args.database
    scratch = os.path.join(os.environ.get("FLOW_SCRATCH", "build/flow-scratch"), f"floorplan-cases-{args.stage}")
    os.makedirs(scratch, exist_ok=True)
    with open(args.cases) as handle:
        cases = json.load(handle)
    print(f"run_cases: {len(cases)} cases from {args.cases} on {database} as {args.stage}", flush=True)

    # Write a chain list that agrees with the database
    good_chains = args.chains
    if good_chains is None:
        good_chains = os.path.join(scratch, "chains.json")
        made = subprocess.run(OPENROAD + [os.path.abspath(__file__), "--make-chains", database, good_chains],
                              capture_output=True, text=True)
        if made.returncode != 0:
            print(f"run_cases: the chain list was not made\n{made.stdout}{made.stderr}")
            return 1

    # Run the check on the good inputs first
    # Each expected item must pass there, so that a failure below comes from
    # the bad input alone.
    good = subprocess.run(OPENROAD + [CHECK, "--settings", SETTINGS, "--chains", good_chains, "--stage", args.stage,
                                      database],
                          capture_output=True, text=True)
    passed = failed = 0
    for case in cases:
        status = item_status(good.stdout, case["expect"])
        if status != "PASS":
            print(f"[{case['name']}] FAIL: item '{case['expect']}' is {status} on the good inputs")
            failed += 1
            continue

        # Make the bad input and check that the item fails
        bad_database = os.path.join(scratch, case["name"] + ".odb")
        bad_settings = os.path.join(scratch, case["name"] + ".mk")
        made = subprocess.run(OPENROAD + [os.path.abspath(__file__), "--make", json.dumps(case), database,
                                          bad_database, bad_settings], capture_output=True, text=True)
        if made.returncode != 0:
            print(f"[{case['name']}] FAIL: the bad input was not made\n{made.stdout}{made.stderr}")
            failed += 1
            continue
        bad_chains = good_chains
        if "chains_change" in case:
            bad_chains = os.path.join(scratch, case["name"] + ".json")
            change_chains(case, good_chains, bad_chains)
        result = subprocess.run(OPENROAD + [CHECK, "--settings", bad_settings, "--chains", bad_chains,
                                            "--stage", case.get("stage", args.stage), bad_database],
                                capture_output=True, text=True)
        status = item_status(result.stdout, case["expect"])
        line = next((text for text in result.stdout.splitlines() if text.startswith(case["expect"])), "")
        if result.returncode == 1 and status == "FAIL":
            print(f"[{case['name']}] ok, the check failed as it must: {line.strip()}")
            passed += 1
        else:
            print(f"[{case['name']}] FAIL: exit code {result.returncode}, item '{case['expect']}' is {status}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
