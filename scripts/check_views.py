# Hand-off view check
# usage: openroad -python scripts/check_views.py [VIEWS]
#        exits 1 on a view that is missing or empty, or on a LEF pin off its planned edge (try a copy of VIEWS whose
#        top LEF has one pin moved)
import os
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_assignment import Unreadable, planned_sides  # noqa: E402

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

print(f"check_views: {'VIEWS FAIL' if misses else 'VIEWS PASS'} ({len(misses)} misses)", flush=True)

# Leave without finalization, where SWIG would warn about database rectangles that it cannot free.
os._exit(1 if misses else 0)
