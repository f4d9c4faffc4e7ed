# Layout picture
# usage: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG -rd width=PIXELS [-rd power=fade|hide]
#        [-rd highlight=REGEX] [-rd inside=no] [-rd wires=FILE] flow/picture.py
import os
import re
import sys

import pya

POWER_LAYERS = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")
FADED = 0xd8d8d8
FRAME_LAYER = 10000
UNIT_COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324, 0x800000,
                0x469990, 0x000075, 0xbfef45]

power = globals().get("power", "show")
if power not in ("show", "fade", "hide"):
    print(f"picture: power must be show, fade or hide, not {power}")
    sys.exit(1)
if not os.path.isfile(gds):
    print(f"picture: cannot read {gds}")
    sys.exit(1)

# draw every level of the hierarchy
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def add_layer(layout, number, colour, fill, width=1):
    index = layout.layer(pya.LayerInfo(number, 0))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


if power != "show":
    # Fade the signal layers with the grid, because the rails and the partitions' Metal5 straps share them.
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.name or ""
        if (power == "hide" and name.startswith(POWER_LAYERS)) or name.endswith((".text", ".label", ".pin")) \
                or name.startswith("TEXT."):
            properties.visible = False
        elif not name.startswith("SRAM."):
            properties.frame_color = FADED
            properties.fill_color = FADED
            properties.dither_pattern = 1
        view.set_layer_properties(layer, properties)
        layer.next()

    # frame the partitions and SRAMs
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    frames = add_layer(layout, FRAME_LAYER, 0x000000, False, 2)
    names = add_layer(layout, FRAME_LAYER + 1, 0x000000, False)

    def is_macro(cell):
        return not cell.name.startswith(("sg13g2_", "VIA", "via"))

    for inst in top.each_inst():
        if not is_macro(inst.cell):
            continue
        box = inst.bbox()
        top.shapes(frames).insert(box)
        top.shapes(names).insert(pya.Text(str(inst.property(1) or inst.cell.name), box.left + round(10 / layout.dbu),
                                            box.top - round(30 / layout.dbu)))
        for inner in inst.cell.each_inst():
            if is_macro(inner.cell):
                top.shapes(frames).insert(inner.bbox().transformed(inst.cplx_trans))

    # Colour the top's cells by the unit in their instance name, so that the band's units show, unless the picture
    # marks some instances, which then stand alone in colour.
    pattern = globals().get("highlight")
    units = {}
    for inst in top.each_inst() if not pattern else []:
        name = inst.property(1)
        match = re.match(r"(u_\w+?)(_west|_east|\d+)?\.", str(name or ""))
        if match and not is_macro(inst.cell):
            units.setdefault(match.group(1), []).append(inst.bbox())
    # Put a legend of the units in a row under the die.
    die = top.bbox()
    step = die.width() // max(1, len(units))
    key = max(1, die.width() // 200)
    for index, (unit, boxes) in enumerate(sorted(units.items())):
        colour = UNIT_COLOURS[index % len(UNIT_COLOURS)]
        shapes = top.shapes(add_layer(layout, FRAME_LAYER + 2 + index, colour, True))
        for box in boxes:
            shapes.insert(box.enlarged(round(1 / layout.dbu), 0))
        left = die.left + index * step
        shapes.insert(pya.Box(left, die.bottom - 4 * key, left + 2 * key, die.bottom - 3 * key))
        top.shapes(names).insert(pya.Text(unit, left + 3 * key, die.bottom - 4 * key))
    view.set_config("text-visible", "true")
    print(f"picture: power layers {power}, {len(units)} units coloured: {' '.join(sorted(units))}")

    # Mark the instances that the highlight pattern names, large enough to see on the whole die.
    if pattern:
        marks = top.shapes(add_layer(layout, FRAME_LAYER + 100, 0xff0000, True))
        count = 0
        grow = round(6 / layout.dbu)
        for inst in top.each_inst():
            if re.match(pattern, str(inst.property(1) or "")):
                marks.insert(inst.bbox().enlarged(grow, grow))
                count += 1

            # look one level into the partitions
            elif is_macro(inst.cell) and globals().get("inside", "yes") != "no":
                for inner in inst.cell.each_inst():
                    if re.match(pattern, str(inner.property(1) or "")):
                        marks.insert(inner.bbox().transformed(inst.cplx_trans).enlarged(grow, grow))
                        count += 1
        print(f"picture: {count} instances marked by {pattern}")

    # Draw the wires that a file lists as net, layer and two points in um, wide enough to see on the whole die.
    wires = globals().get("wires")
    if wires:
        lines = [line.split() for line in open(wires) if line.strip() and not line.startswith("#")]
        shapes = top.shapes(add_layer(layout, FRAME_LAYER + 101, 0x0050ff, True))
        half = round(3 / layout.dbu)
        for fields in lines:
            if len(fields) != 6:
                print(f"picture: {wires} holds a line not understood: {' '.join(fields)}")
                sys.exit(1)
            x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in fields[2:])
            shapes.insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        print(f"picture: {len(lines)} wire segments drawn from {wires}")

view.zoom_fit()

# Size the picture to the layout's aspect, so that a wide die keeps its shape.
box = view.active_cellview().cell.dbbox()
pixels = int(width)
height = max(100, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
print(f"picture: {out}, {pixels} x {height} pixels, {os.path.getsize(out) // 1024} KB")
