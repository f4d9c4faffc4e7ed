# Floorplan
import os
import re
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
out = os.environ["FLOW_OUT"]
design.readDb(f"{out}/1_synth.odb")
block = design.getBlock()
tcl = design.evalTclString
tcl(f"source {os.environ['FLOW_CFG']}")


def setting(array, key):
    return tcl(f"set {array}({key})")


def number(array, key):
    return float(setting(array, key))


def words(array, key):
    return tcl(f"join ${array}({key}) {{ }}").split()


def numbers(array, key):
    return [float(word) for word in words(array, key)]


def dbu(um):
    return design.micronToDBU(um)


level = setting("design", "level")
die_w, die_h = numbers("floorplan", "die_um")
core = numbers("floorplan", "core_um")
print(f"floorplan: {level} {setting('design', 'top')}, die {die_w} x {die_h} um, core {core}")

# Make the rows by hand, because initialize_floorplan snaps the core to a multiple of the row height from the die
# origin, which the top's 10.08 um pin margin is not.
block.setDieArea(odb.Rect(0, 0, dbu(die_w), dbu(die_h)))
site = next(s for lib in design.getDb().getLibs() for s in lib.getSites() if s.getName() == setting("kit", "site"))
columns = round((core[2] - core[0]) / number("kit", "site_um"))
rows = round((core[3] - core[1]) / number("kit", "row_um"))
for index in range(rows):
    odb.dbRow_create(block, f"ROW_{index}", site, dbu(core[0]), dbu(core[1]) + index * site.getHeight(),
                     "R0" if index % 2 == 0 else "MX", "HORIZONTAL", columns, site.getWidth())
block.setCoreArea(odb.Rect(dbu(core[0]), dbu(core[1]), dbu(core[2]), dbu(core[3])))
print(f"  {rows} rows of {columns} sites")

# make tracks
tracks = {}
for layer, x_offset, x_pitch, y_offset, y_pitch in re.findall(
        r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", setting("kit", "tracks")):
    tcl(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} -y_offset {y_offset} -y_pitch {y_pitch}")
    tracks[layer] = (float(x_pitch), float(y_pitch))


def macros(master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    if not found:
        sys.exit(f"floorplan: no instance of {master}")
    return found


def place(inst, orient, x_um, y_um):
    inst.setOrient(orient)
    inst.setLocation(dbu(x_um), dbu(y_um))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"  {inst.getName()} {orient} at ({box.xMin() / dbu(1):.2f}, {box.yMin() / dbu(1):.2f}) um")


def blockage(x0, y0, x1, y1, soft=False):
    box = odb.dbBlockage_create(block, dbu(x0), dbu(y0), dbu(x1), dbu(y1))
    if soft:
        box.setSoft()
    return box


# place SRAMs by wrapper
if level == "partition":
    plan = words("floorplan", "srams")
    sram_w, sram_h = numbers("floorplan", "sram_size_um")
    for wrapper, orient, x, y, pin_side in zip(*[iter(plan)] * 5):
        owners = [i for i in macros(setting("kit", "sram")) if wrapper in re.split(r"[./]", i.getName())]
        if len(owners) != 1:
            sys.exit(f"floorplan: {len(owners)} SRAMs found under {wrapper}")
        master = owners[0].getMaster()
        if (master.getWidth(), master.getHeight()) != (dbu(sram_w), dbu(sram_h)):
            sys.exit(f"floorplan: {master.getName()} is not {sram_w} x {sram_h} um as the settings assume")
        place(owners[0], orient, float(x), float(y))

    # Block the pin edges, the east side and the gap between the two SRAMs in one keep-out.
    ys = [float(y) for y in plan[3::5]]
    pin_halo = number("floorplan", "pin_halo_rows") * number("kit", "row_um")
    side_halo = number("floorplan", "side_halo_sites") * number("kit", "site_um")
    x0 = number("floorplan", "sram_x_um")
    blockage(x0, min(ys) - pin_halo, x0 + sram_w + side_halo, max(ys) + sram_h + pin_halo)
    print(f"  keep-out: {pin_halo:.2f} um on the pin edges, {side_halo:.2f} um beside, the gap filled")

# place partitions west to east
if level == "top":
    part_w = number("floorplan", "partition_width_um")
    part_h = number("floorplan", "partition_height_um")
    xs = numbers("floorplan", "partition_x_um")
    y = number("floorplan", "partition_y_um")
    parts = []
    for master in words("design", "blocks"):
        parts += macros(master)
    parts.sort(key=lambda inst: int(re.findall(r"\d+", inst.getName())[-1]))
    if len(parts) != len(xs):
        sys.exit(f"floorplan: {len(parts)} partitions for {len(xs)} places")
    for inst, x in zip(parts, xs):
        place(inst, "R0", x, y)

    # Let only buffers into the channels: soft blockages keep the placer's logic out of them.
    band_bottom = y + part_h + number("floorplan", "band_channel_um")
    blockage(core[0], y, xs[0], band_bottom, soft=True)
    for left, right in zip(xs, xs[1:]):
        blockage(left + part_w, y, right, band_bottom, soft=True)
    blockage(xs[-1] + part_w, y, core[2], band_bottom, soft=True)
    blockage(xs[0], y + part_h, xs[-1] + part_w, band_bottom, soft=True)
    print(f"  channels: {len(xs) + 2} soft blockages up to {band_bottom:.2f} um")

tcl("cut_rows")

# place pins
vertical = setting("floorplan", "pin_layer,vertical")
horizontal = setting("floorplan", "pin_layer,horizontal")
across, along = numbers("floorplan", "pin_size_um")
bterms = {b.getName(): b for b in block.getBTerms()}
placed = set()


def bits(spec):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if not match:
        return [spec]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def pin(name, edge, position_um):
    if name not in bterms:
        sys.exit(f"floorplan: no port {name}")
    if edge in ("north", "south"):
        x = round(position_um / tracks[vertical][0]) * tracks[vertical][0]
        y = along / 2 if edge == "south" else die_h - along / 2
        layer, size = vertical, (across, along)
    else:
        x = along / 2 if edge == "west" else die_w - along / 2
        y = round(position_um / tracks[horizontal][1]) * tracks[horizontal][1]
        layer, size = horizontal, (along, across)
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
    placed.add(name)


def row_of_pins(names, edge, centre_um, pitch_um):
    start = centre_um - pitch_um * (len(names) - 1) / 2
    for index, name in enumerate(names):
        pin(name, edge, start + index * pitch_um)


# place strips in order
strips = int(number("floorplan", "strips"))
strip_pins = words("floorplan", "strip_pins")
if level == "top":
    origins, part_w = numbers("floorplan", "partition_x_um"), number("floorplan", "partition_width_um")
else:
    origins, part_w = [0.0], die_w
for k, origin in enumerate(origins):
    for strip in range(strips):
        for bus, fraction in zip(strip_pins[0::2], strip_pins[1::2]):
            pin(f"{bus}[{k * strips + strip}]", "south", origin + (strip + float(fraction)) * part_w / strips)
print(f"  south: {len(origins) * strips} strips, seed and corr pins side by side, strip 0 at the west end")

# place side pins
if level == "partition":
    pairs = words("floorplan", "margin_pairs")
    bottom = number("floorplan", "margin_bottom_um")
    pitch = number("floorplan", "margin_pitch_um")
    for slot, (west, east) in enumerate(zip(pairs[0::2], pairs[1::2])):
        pin(west, "west", bottom + slot * pitch)
        pin(east, "east", bottom + slot * pitch)
    first_free = len(pairs) // 2
    lone_west = [b for b in bits("margin_west_i[15:0]") + bits("margin_west_o[41:0]") if b not in pairs]
    lone_east = [b for b in bits("margin_east_i[15:0]") + bits("margin_east_o[41:0]") if b not in pairs]
    for offset, name in enumerate(lone_west):
        pin(name, "west", bottom + (first_free + offset) * pitch)
    for offset, name in enumerate(lone_east):
        pin(name, "east", bottom + (first_free + offset) * pitch)
    print(f"  west and east: {len(pairs) // 2} margin pairs level across the channel")
else:
    band_centre = number("floorplan", "band_centre_um")
    pitch = number("floorplan", "side_pitch_um")
    for edge in ("west", "east"):
        names = [b for spec in words("floorplan", f"{edge}_pins") for b in bits(spec)]
        row_of_pins(names, edge, band_centre, pitch)
    print("  west and east: links at the band")

north = [b for spec in words("floorplan", "north_pins") for b in bits(spec)]
row_of_pins(north, "north", number("floorplan", "north_centre_um"), number("floorplan", "north_pitch_um"))
print(f"  north: {len(north)} pins")

left = sorted(set(bterms) - placed)
if left:
    sys.exit(f"floorplan: {len(left)} ports have no place in the settings: {' '.join(left[:8])}")

design.writeDb(f"{out}/2_floorplan.odb")
print("floorplan: saved")
