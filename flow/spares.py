# Spare cell modules
import math
import os
import sys

import numpy
import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
out = os.environ["FLOW_OUT"]
design.readDb(f"{out}/3_scan.odb")
block = design.getBlock()
db = design.getDb()
tcl = design.evalTclString
tcl(f"source {os.environ['FLOW_CFG']}")


def setting(array, key):
    return tcl(f"set {array}({key})")


def words(array, key):
    return tcl(f"join ${array}({key}) {{ }}").split()


def dbu(um):
    return design.micronToDBU(um)


def um(value):
    return value / block.getDbUnitsPerMicron()


level = setting("design", "level")
site_w = dbu(float(setting("kit", "site_um")))
row_h = dbu(float(setting("kit", "row_um")))
reach = dbu(float(setting("spare", "reach_um")))
dense_reach = dbu(float(setting("spare", "dense_reach_um")))
dense_span = [dbu(float(value)) for value in words("spare", "dense_span_um")]
clearance = dbu(float(setting("spare", "clearance_um")))
gap_sites = int(setting("spare", "gap_sites"))
fanout = int(setting("spare", "tie_fanout"))
tie_lo_name, tie_lo_pin = words("kit", "tie_lo")
tie_hi_name, tie_hi_pin = words("kit", "tie_hi")
flop_name = setting("spare", "flop")
high_pins = set(words("spare", "high_pins"))
clock_pin = "CLK"
scan_pins = {"SCD", "SCE"}


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"spares: no cell {name}")
    return found


# Put the flop first, so that its D input stays on a low tie when loads overflow to the high one.
cells = [master(flop_name)] + [master(name) for name in words("spare", "cells")]


def inputs(cell):
    return [term.getName() for term in cell.getMTerms()
            if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"
            and term.getName() != clock_pin and not (cell.getName() == flop_name and term.getName() in scan_pins)]


# count ties
loads = [(cell.getName(), pin) for cell in cells for pin in inputs(cell)]
high_loads = [load for load in loads if load[1] in high_pins]
low_loads = [load for load in loads if load[1] not in high_pins]
high_ties = math.ceil(len(high_loads) / fanout)
low_ties = math.ceil(len(loads) / fanout) - high_ties
# The high tie takes the loads that overflow the low ties, since a spare's inputs may sit at either value.
while len(low_loads) > low_ties * fanout:
    high_loads.append(low_loads.pop())
module_cells = cells + [master(tie_lo_name)] * low_ties + [master(tie_hi_name)] * high_ties
module_area = sum(cell.getWidth() * cell.getHeight() for cell in module_cells)
print(f"spares: a module holds {len(module_cells)} cells, {um(um(module_area)):.1f} um2: "
      + " ".join(cell.getName() for cell in module_cells))

# Pack the cells into three rows, widest first, each into the row that is least full.
module_rows = [[] for _ in range(int(setting("spare", "rows")))]
widths = [0] * len(module_rows)
for cell in sorted(module_cells, key=lambda c: (-c.getWidth(), c.getName())):
    index = widths.index(min(widths))
    module_rows[index].append(cell)
    widths[index] += cell.getWidth() + gap_sites * site_w
footprint_sites = max(widths) // site_w
footprint_rows = len(module_rows)

# map free sites
# Rows cut round macros come in several pieces at one height.
core = block.getCoreArea()
columns = (core.xMax() - core.xMin()) // site_w
row_count = (core.yMax() - core.yMin()) // row_h
free = numpy.zeros((row_count, columns), dtype=bool)
orients = {}
for row in block.getRows():
    box = row.getBBox()
    index = (box.yMin() - core.yMin()) // row_h
    free[index, (box.xMin() - core.xMin()) // site_w:(box.xMax() - core.xMin()) // site_w] = True
    orients[index] = row.getOrient()


def block_out(x0, y0, x1, y1):
    first_row = max(0, (y0 - core.yMin()) // row_h)
    last_row = min(row_count, -(-(y1 - core.yMin()) // row_h))
    first_column = max(0, (x0 - core.xMin()) // site_w)
    last_column = min(columns, -(-(x1 - core.xMin()) // site_w))
    if first_row < last_row and first_column < last_column:
        free[first_row:last_row, first_column:last_column] = False


for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        block_out(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    box = blockage.getBBox()
    block_out(box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Sample the whole placement area, the strip along the core's edge included, but keep modules out of that strip.
area = free.copy()
block_out(core.xMin(), core.yMin(), core.xMin() + clearance, core.yMax())
block_out(core.xMax() - clearance, core.yMin(), core.xMax(), core.yMax())
block_out(core.xMin(), core.yMin(), core.xMax(), core.yMin() + clearance)
block_out(core.xMin(), core.yMax() - clearance, core.xMax(), core.yMax())

# At the top only the north band takes modules: channels and strip buffer rows hold port and repair buffers.
if level == "top":
    band_bottom = core.yMax() - dbu(float(setting("floorplan", "band_um")))
    block_out(core.xMin(), core.yMin(), core.xMax(), band_bottom)
    area[:(band_bottom - core.yMin()) // row_h, :] = False

# find anchors where a whole module fits
step_columns = max(1, dbu(float(setting("spare", "grid_um"))) // site_w)
step_rows = max(1, dbu(float(setting("spare", "grid_um"))) // row_h)
anchors = []
for row in range(0, row_count - footprint_rows + 1, step_rows):
    for column in range(0, columns - footprint_sites + 1, step_columns):
        if free[row:row + footprint_rows, column:column + footprint_sites].all():
            anchors.append((row, column))
if not anchors:
    sys.exit("spares: no place holds a module")


def centre(row, column):
    return (core.xMin() + (column + footprint_sites / 2) * site_w, core.yMin() + (row + footprint_rows / 2) * row_h)


anchor_xy = numpy.array([centre(row, column) for row, column in anchors])

# sample the placement area
sample_rows, sample_columns = numpy.nonzero(area)
keep = (sample_rows % step_rows == 0) & (sample_columns % step_columns == 0)
samples = numpy.stack([core.xMin() + (sample_columns[keep] + 0.5) * site_w,
                       core.yMin() + (sample_rows[keep] + 0.5) * row_h], axis=1)
limits = numpy.where((samples[:, 0] >= dense_span[0]) & (samples[:, 0] <= dense_span[1]), dense_reach, reach)

# Cover the area from a seed set of anchors: add the anchor that covers the most samples still out of reach until
# none is left, then drop the anchors that the others make redundant, latest first.
distance = (numpy.abs(samples[:, None, 0] - anchor_xy[None, :, 0])
            + numpy.abs(samples[:, None, 1] - anchor_xy[None, :, 1]))
cover = distance <= limits[:, None]
del distance


def overlapping(first, second):
    (row_a, column_a), (row_b, column_b) = anchors[first], anchors[second]
    return abs(row_a - row_b) <= footprint_rows and abs(column_a - column_b) <= footprint_sites + 2


def solve(seeds):
    picks = []
    for seed in seeds:
        if seed not in picks and not any(overlapping(seed, pick) for pick in picks):
            picks.append(seed)
    uncovered = ~cover[:, picks].any(axis=1) if picks else numpy.ones(len(samples), dtype=bool)
    usable = numpy.ones(len(anchors), dtype=bool)
    while uncovered.any():
        gain = numpy.where(usable, cover[uncovered].sum(axis=0), -1)
        best = int(numpy.argmax(gain))
        if gain[best] <= 0:
            sys.exit(f"spares: {int(uncovered.sum())} samples lie out of reach of every free place")
        usable[best] = False
        if any(overlapping(best, pick) for pick in picks):
            continue
        picks.append(best)
        uncovered &= ~cover[:, best]
    for best in reversed(list(picks)):
        others = [pick for pick in picks if pick != best]
        if others and cover[:, others].any(axis=1).all():
            picks.remove(best)
    return picks


# Seed from a diamond lattice at each offset on the grid, whose cells tile the plane at the reach, and keep the
# smallest cover.
pitch = float(min(reach, dense_reach))
grid = dbu(float(setting("spare", "grid_um")))
best_picks = solve([])
for offset_y in numpy.arange(0, pitch, grid):
    for offset_x in numpy.arange(0, 2 * pitch, grid):
        seeds = []
        for y in numpy.arange(core.yMin() - pitch + offset_y, core.yMax() + pitch, pitch):
            shift = pitch if round((y - core.yMin() - offset_y) / pitch) % 2 else 0
            for x in numpy.arange(core.xMin() - 2 * pitch + offset_x + shift, core.xMax() + pitch, 2 * pitch):
                gap = numpy.abs(anchor_xy[:, 0] - x) + numpy.abs(anchor_xy[:, 1] - y)
                nearest = int(numpy.argmin(gap))
                if gap[nearest] <= pitch / 2 and cover[:, nearest].any():
                    seeds.append(nearest)
        picks = solve(seeds)
        if len(picks) < len(best_picks):
            best_picks = picks
chosen = [anchors[pick] for pick in best_picks]
chosen.sort(key=lambda anchor: (anchor[1], anchor[0]))


# build modules
def net(name):
    created = odb.dbNet_create(block, name)
    created.setSigType("SIGNAL")
    return created


clock_net = block.findBTerm(setting("design", "clock_port")).getNet()


# Connect the supplies here, because global_connect passes over don't-touch cells.
def supply(name, kind):
    found = block.findNet(name)
    if found is None:
        found = odb.dbNet_create(block, name)
        found.setSpecial()
        found.setSigType(kind)
    return found


power, ground = words("design", "supplies")
supplies = {"POWER": supply(power, "POWER"), "GROUND": supply(ground, "GROUND")}
report = []
for number, (row, column) in enumerate(chosen):
    prefix = f"spare_{number:02d}"
    places = []
    for offset, cells_in_row in enumerate(module_rows):
        x = core.xMin() + column * site_w
        for cell in cells_in_row:
            places.append((cell, x, core.yMin() + (row + offset) * row_h, orients[row + offset]))
            x += cell.getWidth() + gap_sites * site_w
    counts = {}
    instances = []
    for cell, x, y, orient in places:
        kind = cell.getName().replace("sg13g2_", "")
        counts[kind] = counts.get(kind, 0) + 1
        inst = odb.dbInst_create(block, cell, f"{prefix}_{kind}_{counts[kind] - 1}")
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])
        instances.append(inst)
    ties = {"lo": [i for i in instances if i.getMaster().getName() == tie_lo_name],
            "hi": [i for i in instances if i.getMaster().getName() == tie_hi_name]}
    tie_nets = {}
    for value, pin in (("lo", tie_lo_pin), ("hi", tie_hi_pin)):
        tie_nets[value] = []
        for index, tie in enumerate(ties[value]):
            tie_net = net(f"{prefix}_{value}_{index}")
            tie.findITerm(pin).connect(tie_net)
            tie_nets[value].append([tie_net, 0])

    # tie inputs
    wanted = {"lo": list(low_loads), "hi": list(high_loads)}
    for inst in instances:
        cell = inst.getMaster()
        if cell.getName() in (tie_lo_name, tie_hi_name):
            continue
        for pin in inputs(cell):
            value = "hi" if (cell.getName(), pin) in wanted["hi"] else "lo"
            wanted[value].remove((cell.getName(), pin))
            target = next(entry for entry in tie_nets[value] if entry[1] < fanout)
            inst.findITerm(pin).connect(target[0])
            target[1] += 1
        # Leave the flop free, because the tree builder stops on a don't-touch sink and hold repair on a chain
        # net into a don't-touch pin (RSZ-3009). Its fixed place holds it, and the layout check reads its master.
        if cell.getName() == flop_name:
            inst.findITerm(clock_pin).connect(clock_net)
        else:
            inst.setDoNotTouch(True)
    for tie in ties["lo"] + ties["hi"]:
        tie.setDoNotTouch(True)
    for entry in tie_nets["lo"] + tie_nets["hi"]:
        entry[0].setDoNotTouch(True)
    x, y = centre(row, column)
    report.append(f"{prefix} {um(x):.2f} {um(y):.2f} {len(instances)}")

total = len(chosen) * module_area
print(f"spares: {len(chosen)} modules, {len(chosen) * len(module_cells)} cells, {um(um(total)):.0f} um2, "
      f"footprint {um(footprint_sites * site_w):.2f} x {um(footprint_rows * row_h):.2f} um")
for line in report:
    print(f"  {line}")

# Record every spare's place, so that later stages can be checked against it.
with open(f"{out}/spares.rpt", "w") as handle:
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        if inst.getName().startswith("spare_"):
            x, y = inst.getLocation()
            handle.write(f"{inst.getName()} {inst.getMaster().getName()} {um(x):.3f} {um(y):.3f} {inst.getOrient()}\n")

design.writeDb(f"{out}/3_spares.odb")
print("spares: saved")
