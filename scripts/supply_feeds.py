# Supply feed points of the top
import sys

import odb

INSET_UM = 2.0

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/supply_feeds.py DATABASE")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

# collect the TopMetal2 straps of each supply
straps = {}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "TopMetal2":
                y = round((box.yMin() + box.yMax()) / 2 / unit, 2)
                straps.setdefault(net.getName(), []).append(
                    (y, round(box.xMin() / unit + INSET_UM, 2), round(box.xMax() / unit - INSET_UM, 2)))
if sorted(straps) != ["VDD", "VSS"]:
    sys.exit(f"supply_feeds: TopMetal2 straps found on {sorted(straps)}, not VDD and VSS")

# print a feed point at both ends of every strap
print("# written by scripts/supply_feeds.py from the top's grid")
print("[power]")
for name in ("VDD", "VSS"):
    points = []
    for y, west, east in sorted(straps[name]):
        points += [f'["TopMetal2", {west}, {y}]', f'["TopMetal2", {east}, {y}]']
    lines = ["    " + ", ".join(points[k:k + 4]) + "," for k in range(0, len(points), 4)]
    print(f"sources.{name} = [\n" + "\n".join(lines) + "\n]")
