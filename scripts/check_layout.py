# Layout targets beyond sign-off
import argparse
import hashlib
import json
import os
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb
import odb

# plan targets
UTILIZATION_PCT = 52.0
# The frozen outline is sized for 52% from the areas measured at RTL freeze, so the built areas may move it a little.
UTILIZATION_TOLERANCE_PCT = 1.0
MAX_CHANNEL_UM = 25.0
BAND_UM = 204.12
PARTITIONS = 4
SRAMS = 8
STRIPS_PER_PARTITION = 64
IR_LEVEL_PCT = 1.5
IR_TOTAL_PCT = 3.0
TM2_WIDE_UM = 5.0
TM2_SPACE_UM = 5.0
TM2_RUN_UM = 50.0

kit_tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech")
parser = argparse.ArgumentParser(prog="openroad -python scripts/check_layout.py")
parser.add_argument("--top", default="build/gourami_sbr/final.odb", help="top database")
parser.add_argument("--partition", default="build/stub_finder/final.odb", help="partition database")
parser.add_argument("--gds", default="build/gourami_sbr/final.gds", help="top GDS for TM2.bR")
parser.add_argument("--top-report", default="build/signoff/gourami_sbr/report.json")
parser.add_argument("--partition-report", default="build/signoff/stub_finder/report.json")
parser.add_argument("--layers", default=os.path.join(kit_tech, "sg13g2.lyp"), help="kit layer properties")
args = parser.parse_args()


class Missing(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def levels():
    for path, block in ((args.top, top), (args.partition, part)):
        if block is None:
            raise Missing(f"cannot read {path}")
    return top, part


def area_um2(block, insts):
    unit = block.getDbUnitsPerMicron()
    return sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts) / unit ** 2


def partitions(top, part):
    found = [i for i in top.getInsts() if i.getMaster().getName() == part.getName()]
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


# check utilization
def cell_area_um2(block):
    # Fill and decap cells are CORE SPACER in the kit's LEF and count as empty space.
    return area_um2(block, [i for i in block.getInsts() if not i.getMaster().isBlock() and not i.getMaster().isFiller()])


def check_utilization():
    top, part = levels()
    parts = partitions(top, part)
    srams = [i for i in part.getInsts() if i.getMaster().isBlock()]
    others = [i for i in top.getInsts() if i.getMaster().isBlock() and i.getMaster().getName() != part.getName()]
    macro_count = len(parts) * len(srams) + len(others)
    macros = len(parts) * area_um2(part, srams) + area_um2(top, others)
    top_cells = cell_area_um2(top)
    part_cells = cell_area_um2(part)
    core = top.getCoreArea()
    core_um2 = core.dx() * core.dy() / top.getDbUnitsPerMicron() ** 2
    utilization = 100.0 * (top_cells + len(parts) * part_cells + macros) / core_um2
    ok = len(parts) == PARTITIONS and macro_count == SRAMS and abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    return ok, (f"{utilization:.1f}% of the {core_um2 / 1e6:.3f} mm2 core, plan {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point: "
                f"top {top_cells / 1e6:.3f}, {len(parts)} x {part_cells / 1e6:.3f} partition, "
                f"{macro_count} macros {macros / 1e6:.3f} mm2"), []


# check channels
def check_channels():
    top, part = levels()
    parts = partitions(top, part)
    names = [i.getName() for i in parts]
    if names != [f"u_part{k}" for k in range(PARTITIONS)]:
        return False, f"partitions west to east are {' '.join(names) or 'none'}", []
    unit = top.getDbUnitsPerMicron()
    core = top.getCoreArea()
    edges = [(i.getBBox().xMin(), i.getBBox().xMax()) for i in parts]
    widths = [("west end", edges[0][0] - core.xMin())]
    widths += [(f"{names[k]}-{names[k + 1]}", edges[k + 1][0] - edges[k][1]) for k in range(len(edges) - 1)]
    widths.append(("east end", core.xMax() - edges[-1][1]))

    # The band has no outline of its own, so take it as the top 204.12 um of the core.
    band_bottom = core.yMax() - round(BAND_UM * unit)
    widths.append(("under the band", band_bottom - max(i.getBBox().yMax() for i in parts)))
    wide = [f"{where} {gap / unit:.2f} um" for where, gap in widths if not 0 <= gap / unit <= MAX_CHANNEL_UM]
    listed = ", ".join(f"{where} {gap / unit:.2f}" for where, gap in widths)
    return not wide, f"at most {MAX_CHANNEL_UM} um: {listed}", wide


# check pin sides and strip order
SIDES = {
    "top": [(r"strip_(seed|corr)_i\[", "south"), (r"link_west_", "west"), (r"link_east_", "east"), (r"", "north")],
    "partition": [(r"strip_(seed|corr)_i\[", "south"), (r"margin_west_", "west"), (r"margin_east_", "east"),
                  (r"", "north")],
}


def side_of(block, box):
    die = block.getDieArea()
    touching = [side for side, edge in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                        ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax()))
                if edge]
    return "/".join(touching) or "inside"


def check_pins(block, level, strips, spans):
    problems = []
    counts = {}
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{bterm.getName()} has no pin")
            continue
        box = odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                       max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
        want = next(side for pattern, side in SIDES[level] if re.match(pattern, bterm.getName()))
        got = side_of(block, box)
        counts[want] = counts.get(want, 0) + 1
        if got != want:
            problems.append(f"{bterm.getName()} on {got}, planned {want}")
        if want == "south":
            strip = int(re.search(r"\[(\d+)\]$", bterm.getName()).group(1))
            placed.setdefault(strip, []).append((box.xMin(), box.xMax()))

    # check strip order
    unit = block.getDbUnitsPerMicron()
    if sorted(placed) != list(range(strips)) or any(len(p) != 2 for p in placed.values()):
        problems.append(f"{sum(len(p) for p in placed.values())} strip pins for {strips} strips of two layers")
    for strip in sorted(placed):
        low, high = min(x for x, _ in placed[strip]), max(x for _, x in placed[strip])
        if strip + 1 in placed and high >= min(x for x, _ in placed[strip + 1]):
            problems.append(f"strip {strip} not west of strip {strip + 1}")
        owner = strip // STRIPS_PER_PARTITION
        if owner >= len(spans) or low < spans[owner][0] or high > spans[owner][1]:
            problems.append(f"strip {strip} at {low / unit:.2f} to {high / unit:.2f} um, outside its partition")
    summary = ", ".join(f"{counts.get(side, 0)} {side}" for side in ("south", "west", "east", "north"))
    return not problems, f"{sum(counts.values())} signal pins ({summary}), {len(placed)} strips", problems


def check_top_pins():
    top, part = levels()
    spans = [(i.getBBox().xMin(), i.getBBox().xMax()) for i in partitions(top, part)]
    return check_pins(top, "top", PARTITIONS * STRIPS_PER_PARTITION, spans)


def check_partition_pins():
    _, part = levels()
    die = part.getDieArea()
    return check_pins(part, "partition", STRIPS_PER_PARTITION, [(die.xMin(), die.xMax())])


# check IR-drop split
def ir_drop(report_path, layout):
    if not os.path.isfile(report_path):
        raise Missing(f"{report_path} missing")
    with open(report_path) as handle:
        content = json.load(handle)
    value = content.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Missing(f"{report_path} has no ir_drop_pct (verdict {content.get('verdict')})")

    # Take the figure only from a run on this very layout, so that a stale report can't pass.
    recorded = content.get("inputs", {}).get(os.path.relpath(layout))
    if recorded is None:
        raise Missing(f"{report_path} does not name {layout} among its inputs")
    with open(layout, "rb") as handle:
        if hashlib.file_digest(handle, "sha256").hexdigest() != recorded:
            raise Missing(f"{report_path} was made from another {layout}")
    return float(value)


def check_ir_drop():
    drops = [ir_drop(args.partition_report, args.partition), ir_drop(args.top_report, args.top)]
    ok = all(v <= IR_LEVEL_PCT for v in drops) and sum(drops) <= IR_TOTAL_PCT
    return ok, (f"partition {drops[0]:.2f}%, top {drops[1]:.2f}%, sum {sum(drops):.2f}%, "
                f"at most {IR_LEVEL_PCT}% a level and {IR_TOTAL_PCT}% in all"), []


# check TM2.bR
def layer_source(name):
    for properties in ElementTree.parse(args.layers).getroot().iter("properties"):
        if properties.findtext("name") == name:
            layer, datatype = properties.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise Missing(f"no {name} in {args.layers}")


def check_tm2():
    metal_source, inductor_source = layer_source("TopMetal2.drawing"), layer_source("IND.drawing")
    if not os.path.isfile(args.gds):
        raise Missing(f"{args.gds} missing")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Missing(f"{len(tops)} top cells in {args.gds}")
    dbu = layout.dbu

    def region(source):
        index = layout.find_layer(*source)
        return kdb.Region() if index is None else kdb.Region(tops[0].begin_shapes_rec(index))

    # find wide parts
    metal = region(metal_source).merged()
    half = round(TM2_WIDE_UM / 2 / dbu)

    # Leave inductors out of the wide parts, as the kit's own deck does.
    wide = (metal - region(inductor_source)).sized(-half).sized(half)

    # Turn shielding off, because each wide part lies on its own metal, whose edges would hide it from every neighbour.
    markers = metal.separation_check(wide, round(TM2_SPACE_UM / dbu), min_projection=round(TM2_RUN_UM / dbu) + 1,
                                     shielded=False)
    places = [f"between ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) and ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um"
              for box in sorted({pair.bbox() for pair in markers.each()}, key=lambda b: (b.left, b.bottom))]
    ok = metal.count() > 0 and not places
    return ok, (f"{tops[0].name} {metal_source[0]}/{metal_source[1]}: {metal.count()} shapes, {wide.count()} wider "
                f"than {TM2_WIDE_UM} um, {len(places)} closer than {TM2_SPACE_UM} um over more than {TM2_RUN_UM} um"), \
        places


# read both levels
print(f"check_layout: top {args.top}, partition {args.partition}, GDS {args.gds}", flush=True)
top = load(args.top)
part = load(args.partition)

# run every check
failed = []
for name, check in (("utilization", check_utilization), ("channels", check_channels), ("pins top", check_top_pins),
                    ("pins partition", check_partition_pins), ("ir drop", check_ir_drop), ("TM2.bR", check_tm2)):
    try:
        ok, text, details = check()
    except Missing as error:
        ok, text, details = False, str(error), []
    except (OSError, ValueError, RuntimeError) as error:
        ok, text, details = False, f"could not run: {error}", []
    print(f"{'pass' if ok else 'FAIL'}  {name:<15} {text}", flush=True)
    for line in details[:5]:
        print(f"      {line}")
    if len(details) > 5:
        print(f"      and {len(details) - 5} more")
    if not ok:
        failed.append(name)

print("LAYOUT FAIL" if failed else "LAYOUT PASS", flush=True)

# Leave without finalization, where SWIG would warn about database rectangles that it cannot free.
os._exit(1 if failed else 0)
