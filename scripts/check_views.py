# Hand-off view check
# usage: openroad -python scripts/check_views.py [VIEWS]
#        exits 1 on a view that is missing or empty, on a LEF pin off its planned edge (try a copy of VIEWS whose
#        top LEF has one pin moved), or on a spare table that is missing, unreadable or short of a module's cell
import csv
import os
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_assignment import Unreadable, planned_sides  # noqa: E402
from spare_table import (COLUMNS, FLOP, MODULE_MIX, ORIENTS, TIE_NET, TIES, USES, group_modules,  # noqa: E402
                         module_faults, module_of)

LEVELS = ("stub_finder", "gourami_sbr")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
EDGE_UM = 0.01

views = sys.argv[1] if len(sys.argv) > 1 else "build/views"
if len(sys.argv) > 2:
    sys.exit("usage: openroad -python scripts/check_views.py [VIEWS]")
misses = []


def check(ok, what):
    print(f"  {'ok  ' if ok else 'MISS'} {what}", flush=True)
    if not ok:
        misses.append(what)


# check every view file
for level in LEVELS:
    print(f"check_views: files of {level} in {views}/{level}")
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"] + [f"{level}_{corner}.lib" for corner in CORNERS] + \
        [f"{level}_{corner}.spef" for corner in CORNERS] + [f"{level}.{mode}.sdc" for mode in MODES]
    for name in names:
        path = os.path.join(views, level, name)
        size = os.path.getsize(path) if os.path.isfile(path) else None
        check(bool(size), f"{name} {'missing' if size is None else f'{size} bytes'}")


# judge spare table rows
def number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def row_faults(row):
    if len(row) != len(COLUMNS):
        return [f"{len(row)} fields"]
    name, master, x, y, orient, ties, clock, use = row
    faults = [] if number(x) and number(y) else [f"place ({x}, {y})"]
    if orient not in ORIENTS:
        faults.append(f"orientation {orient}")
    if use not in USES:
        faults.append(f"use '{use}', not {' or '.join(USES)}")
    found = [TIE_NET.match(net) for net in ties.split()]
    owners = {tie.group(1) if tie else None for tie in found}
    kinds = {tie.group(2) for tie in found if tie}

    # A used spare keeps the ties of the inputs that were not rewired, so it may list fewer or none.
    if use == "used":
        if not owners <= {module_of(name)}:
            faults.append(f"tie nets '{ties}' not all of its own module")
    elif owners != {module_of(name)}:
        faults.append(f"tie nets '{ties}' not all of its own module")
    elif master == FLOP and kinds != {"lo", "hi"}:
        faults.append(f"tie nets '{ties}' lack the flop's low or high tie")
    elif master in TIES and kinds != {TIES[master]}:
        faults.append(f"tie nets '{ties}' not the {TIES[master]} net that the cell drives")
    if master == FLOP and not clock:
        faults.append("no clock net")
    return faults


# check the spare tables
for level in LEVELS:
    print(f"check_views: spare table of {level}")
    name = f"{level}_spares.csv"
    path = os.path.join(views, level, name)
    size = os.path.getsize(path) if os.path.isfile(path) else None
    check(bool(size), f"{name} {'missing' if size is None else f'{size} bytes'}")
    if not size:
        continue
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
        rows = list(csv.reader(lines[1:]))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        check(False, f"{name} cannot be read: {error}")
        continue
    check(lines[0].startswith("#") and "spare_table.py" in lines[0], f"first line names its generator: {lines[0][:60]}")
    header = rows[0] if rows else []
    legacy = [column for column in COLUMNS if column != "use"]
    check(header in (COLUMNS, legacy), f"columns {','.join(header) or 'none'}")

    # Read a table without the use column, as written up to release 2.0, as one whose spares are all unused.
    body = [row + ["spare"] if header == legacy and len(row) == len(legacy) else row for row in rows[1:]]

    # check every row
    bad = []
    for index, row in enumerate(body):
        faults = row_faults(row)
        if faults:
            bad.append(f"line {index + 3}: {', '.join(faults)}")
    names = [row[0] for row in body if row]
    bad += [f"{cell} twice" for cell in sorted({cell for cell in names if names.count(cell) > 1})]
    used = sum(1 for row in body if row[-1:] == ["used"])
    check(bool(body) and not bad, f"{len(body)} spare cells, {used} used, {len(bad)} rows wrong {'; '.join(bad[:3])}")

    # check every module
    modules, strays = group_modules((row[0], row[1]) for row in body if len(row) == len(COLUMNS))
    short = [f"{prefix}: {fault}" for prefix in sorted(modules) for fault in module_faults(prefix, modules[prefix])]
    short += [f"{cell} in no module" for cell in strays]
    check(bool(modules) and not short, f"{len(modules)} modules of {sum(MODULE_MIX.values())} cells, "
          f"{len(short)} faults {'; '.join(short[:3])}")

# read the LEFs back
os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/ihp_sg13g2.tcl")
tcl("read_lef $kit(tech_lef)")
database = tech.getDB()

# check pin edges against the plan
for level in LEVELS:
    print(f"check_views: pins of {level}.lef")
    path = os.path.join(views, level, f"{level}.lef")
    if not os.path.isfile(path) or not os.path.getsize(path):
        check(False, f"{path} cannot be read")
        continue
    tcl(f"read_lef {path}")
    master = database.findMaster(level)
    if master is None:
        check(False, f"{path} holds no macro {level}")
        continue

    # Forget the other level's settings first, since both use the same arrays.
    tcl("array unset design; array unset floorplan")
    tcl(f"source flow/{level}.cfg.tcl")
    unit = database.getTech().getDbUnitsPerMicron()
    width, height = master.getWidth() / unit, master.getHeight() / unit
    die = [float(value) for value in tcl("set floorplan(die_um)").split()]
    check(abs(width - die[0]) < 0.001 and abs(height - die[1]) < 0.001,
          f"outline {width:.2f} x {height:.2f} um, planned {die[0]:.2f} x {die[1]:.2f}")

    places = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if not boxes:
            places[mterm.getName()] = None
            continue
        box = boxes[0]
        distances = {"west": box.xMin() / unit, "east": width - box.xMax() / unit,
                     "south": box.yMin() / unit, "north": height - box.yMax() / unit}
        side = min(distances, key=distances.get)
        places[mterm.getName()] = side if distances[side] <= EDGE_UM else "inside"
    try:
        expected = planned_sides(tcl, list(places))
    except Unreadable as error:
        check(False, str(error))
        continue
    wrong = sorted(f"{name} on {places.get(name)}, planned {side}" for name, side in expected.items()
                   if places.get(name) != side)
    check(not wrong, f"{len(expected)} planned pins on their edges, {len(wrong)} not: {'; '.join(wrong[:4])}")
    unplanned = sorted(set(places) - set(expected))
    check(not unplanned, f"{len(places)} signal pins, {len(unplanned)} outside the plan {' '.join(unplanned[:4])}")

# check the clock tree paths against the clock reports
from view_clocks import check_clock_trees  # noqa: E402
check_clock_trees(views, LEVELS, CORNERS, check)

print(f"check_views: {'VIEWS FAIL' if misses else 'VIEWS PASS'} ({len(misses)} misses)", flush=True)

# Leave without finalization, where SWIG would warn about database rectangles that it cannot free.
os._exit(1 if misses else 0)
