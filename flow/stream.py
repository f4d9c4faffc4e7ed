# GDS stream
# usage: klayout -zz -rd tech=LYT -rd def=DEF -rd lefs="LEF..." -rd gds="GDS..." -rd blocks="GDS..." -rd out=GDS
#        flow/stream.py
import os
import re
import sys

import pya


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


def paths(name):
    found = globals().get(name, "").split()
    for path in found:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    return [os.path.abspath(path) for path in found]


# Read the technology in place and give it absolute LEF paths, since the .lyt counts them from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = paths("lefs")
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), options.lefdef_config.map_file)
options.lefdef_config.read_lef_with_def = False

# read DEF
layout = pya.Layout()
layout.technology_name = technology.name
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()
print(f"stream: {top.name} from the DEF, {layout.cells()} cells")

# Empty the cells that stand for LEF macros, so that the kit's and the partition's GDS fill them.
placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                and not cell.name.startswith("VIA")}
for cell in layout.each_cell():
    if cell.name in placeholders:
        cell.clear()

# merge cell GDS
for path in paths("gds"):
    layout.read(path)
    print(f"stream: merged {os.path.basename(path)}")
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in paths("blocks"):
    layout.read(path, block_options)
    print(f"stream: merged {os.path.basename(path)}, its cells replacing the kit's")

# Snap the SRAM's pin shapes to the kit's 5 nm grid. The kit's SRAM layout
# draws some Metal1 pin vertices 1 nm off it (in RM_IHPSG13_1P_BLDRV), which
# the kit's offgrid rule flags in a flat run. Pin shapes make no mask, so the
# drawn metal is left as it is.
grid = round(0.005 / layout.dbu)


def snap(value):
    return grid * round(value / grid)


def snapped(shape):
    if shape.is_box():
        box = shape.box
        return pya.Box(snap(box.left), snap(box.bottom), snap(box.right), snap(box.top))
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.holes():
            fail(f"pin polygon with holes in {shape.cell.name}")
        return pya.Polygon([pya.Point(snap(point.x), snap(point.y)) for point in polygon.each_point_hull()])
    return None


snaps = {}
for cell in layout.each_cell():
    if not cell.name.startswith("RM_IHPSG13_"):
        continue
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 2:
            continue
        for shape in list(cell.shapes(index).each()):
            new = snapped(shape)
            if new is None:
                continue
            if shape.is_box() and new != shape.box:
                shape.box = new
            elif not shape.is_box() and new != shape.polygon:
                shape.polygon = new
            else:
                continue
            snaps[cell.name] = snaps.get(cell.name, 0) + 1
for name, count in sorted(snaps.items()):
    print(f"stream: {count} pin shapes of {name} snapped to the {grid * layout.dbu * 1000:.0f} nm grid")

# Stop on a placed cell that no GDS filled, or on vias that the DEF reader could not build.
empty = sorted(name for name in placeholders
               if layout.cell(name) is not None and layout.cell(name).is_empty()
               and not layout.cell(name).is_top())
used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
missing = [name for name in empty if name in used]
if missing:
    fail(f"{len(missing)} placed cells have no layout: {' '.join(missing[:10])}")
with open(globals()["def"]) as handle:
    routes = re.split(r"\n(?:SPECIALNETS|NETS) ", handle.read(), maxsplit=1)[-1]
used_vias = set(re.findall(r"\) ([A-Za-z_]\w*)", routes)) - {"RECT", "MASK", "NEW", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
lost_vias = sorted(name for name in used_vias
                   if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())
if lost_vias:
    fail(f"{len(lost_vias)} vias of the DEF have no shapes: {' '.join(lost_vias[:10])}")
print(f"stream: {len(used_vias)} vias of the DEF drawn")
for cell in [c for c in layout.each_cell() if c.is_top() and c.cell_index() != top.cell_index()]:
    cell.prune_cell()

# Copy each pin label from the text datatype (25) to the pin datatype (2), so that Magic reads the pins as ports.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 25:
        continue
    pin_layer = layout.layer(info.layer, 2)
    for shape in list(top.shapes(index).each(pya.Shapes.STexts)):
        top.shapes(pin_layer).insert(shape.text)
        copied += 1
if not copied:
    fail("the DEF gave no pin labels")
print(f"stream: {copied} pin labels copied to the pin datatype")

# write
layout.write(os.path.abspath(out))
print(f"stream: {out} written, top cell {top.name}")
