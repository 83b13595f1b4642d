# Floorplan check on bad inputs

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

    with open(SETTINGS) as handle:
        text = handle.read()
    if change == "setting":
        text, count = re.subn(rf"^(export {case['key']} = ).*$", rf"\g<1>{case['value']}", text, flags=re.M)
        if count != 1:
            sys.exit(f"run_cases: no setting {case['key']}")
    with open(out_settings, "w") as handle:
        handle.write(text)
    design.writeDb(out_database)


def item_status(output, item):
    match = re.search(rf"^{re.escape(item)}\s+(PASS|FAIL|SKIP)", output, flags=re.M)
    return match.group(1) if match else None


def main():
    if sys.argv[1] == "--make":
        case = json.loads(sys.argv[2])
        make_case(case, *sys.argv[3:6])
        return 0

    database = sys.argv[1]
    scratch = os.path.join(os.environ.get("FLOW_SCRATCH", "build/flow-scratch"), "floorplan-cases")
    os.makedirs(scratch, exist_ok=True)
    with open(os.path.join(HERE, "cases.json")) as handle:
        cases = json.load(handle)

    # Run the check on the good inputs first
    # Each expected item must pass there, so that a failure below comes from
    # the bad input alone.
    good = subprocess.run(OPENROAD + [CHECK, "--settings", SETTINGS, database], capture_output=True, text=True)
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
        result = subprocess.run(OPENROAD + [CHECK, "--settings", bad_settings, bad_database],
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
