# Layout targets beyond sign-off
import argparse
import hashlib
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb
import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_table import (CLOCK_PIN, FLOP, HIGH_PINS, MODULE_MIX, SCAN_PINS, TIE_NET, TIES, group_modules,  # noqa: E402
                         is_spare, module_faults, module_of, read_used)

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
SPARE_REACH_UM = 250.0
SPARE_BUDGET_POINTS = 0.4
CLOCK_PORT = "clk_i"
TIE_FANOUT = 8

kit_tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech")
parser = argparse.ArgumentParser(prog="openroad -python scripts/check_layout.py")
parser.add_argument("--top", default="build/gourami_sbr/final.odb", help="top database")
parser.add_argument("--partition", default="build/stub_finder/final.odb", help="partition database")
parser.add_argument("--gds", default="build/gourami_sbr/final.gds", help="top GDS for TM2.bR")
parser.add_argument("--top-report", default="build/signoff/gourami_sbr/report.json")
parser.add_argument("--partition-report", default="build/signoff/stub_finder/report.json")
parser.add_argument("--layers", default=os.path.join(kit_tech, "sg13g2.lyp"), help="kit layer properties")
parser.add_argument("--top-spares", help="top spare report, default spares.rpt beside --start or else --top")
parser.add_argument("--partition-spares", help="partition spare report, default spares.rpt beside --partition")
parser.add_argument("--used", metavar="FILE", help="top spares that an ECO used, one instance a line; with --start")
parser.add_argument("--start", metavar="DATABASE", help="top database that the ECO started from; with --used")
parser.add_argument("--only", nargs="+", metavar="WORD", help="run only the checks whose names hold one of these words")
args = parser.parse_args()
if (args.used is None) != (args.start is None):
    parser.error("--used and --start go together")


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


# check spare modules
def level_block(level):
    path, block = (args.top, top) if level == "top" else (args.partition, part)
    if block is None:
        raise Missing(f"cannot read {path}")
    return block


def band_bottom(block):
    return block.getCoreArea().yMax() - round(BAND_UM * block.getDbUnitsPerMicron())


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def spares(block):
    cells = [i for i in block.getInsts() if is_spare(i.getName())]
    modules, strays = group_modules((i.getName(), i.getMaster().getName()) for i in cells)
    return cells, modules, strays


def check_spares(level):
    block = level_block(level)
    unit = block.getDbUnitsPerMicron()
    cells, modules, strays = spares(block)
    by_name = {i.getName(): i for i in cells}
    faults = [f"{name} belongs to no module" for name in strays]
    complete = []
    for prefix in sorted(modules):
        found = module_faults(prefix, modules[prefix])
        faults += [f"{prefix}: {fault}" for fault in found]
        if not found:
            complete.append(prefix)
    if not complete:
        faults.append("no complete module")

    # find module centres
    hubs = []
    for prefix in complete:
        boxes = [by_name[name].getBBox() for name in modules[prefix]]
        hubs.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                     (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))

    # pick the cells to reach
    standard = [i for i in block.getInsts() if not i.getMaster().isBlock() and not i.getMaster().isFiller()]
    unplaced = [i for i in standard if not i.isPlaced()]
    if unplaced:
        faults.append(f"{len(unplaced)} of {len(standard)} standard cells unplaced, so their reach is unknown")
    placed = [i for i in standard if i.isPlaced()]
    measured = placed
    scope = "every standard cell"
    if level == "top":
        bottom = band_bottom(block)
        measured = [i for i in placed if centre(i.getBBox())[1] >= bottom]
        scope = (f"north band only, {len(measured)} of {len(placed)} placed cells centred in the top {BAND_UM} um; "
                 f"strip buffer rows and channels left out")
    if not measured:
        faults.append("no placed standard cell to measure from")

    # measure the reach
    worst, far = None, []
    if measured and hubs and not unplaced:
        points = numpy.array([centre(i.getBBox()) for i in measured])
        nearest = numpy.array(hubs)
        gaps = (numpy.abs(points[:, None, 0] - nearest[None, :, 0])
                + numpy.abs(points[:, None, 1] - nearest[None, :, 1])).min(axis=1) / unit
        worst = int(numpy.argmax(gaps))
        far = [(gaps[k], measured[k]) for k in numpy.nonzero(gaps > SPARE_REACH_UM)[0]]
        far.sort(key=lambda pair: -pair[0])
        for gap, inst in far:
            x, y = centre(inst.getBBox())
            faults.append(f"{inst.getName()} at ({x / unit:.1f}, {y / unit:.1f}) um is {gap:.1f} um from a module")
    reach = f"{gaps[worst]:.1f} um at {measured[worst].getName()}" if worst is not None else "not measured"
    cell_count = sum(MODULE_MIX.values())
    text = (f"{len(complete)} complete modules of {cell_count} cells, {len(cells)} spare cells, "
            f"{area_um2(block, cells):.0f} um2; farthest of {len(measured)} cells from a module "
            f"(|dx|+|dy|) {reach}, at most {SPARE_REACH_UM:.0f}; {scope}")

    # A module with a used spare still counts as complete here, so the reach is the one that the release placed.
    if level == "top" and args.used:
        used = set(read_used(args.used)) & set(by_name)
        text += f"; {len(used)} used spares in {len({module_of(name) for name in used})} of these modules"
    return not faults, text, faults


# check spare budget
def check_spare_budget():
    top, part = levels()
    parts = partitions(top, part)
    top_area = area_um2(top, [i for i in top.getInsts() if is_spare(i.getName())])
    part_area = area_um2(part, [i for i in part.getInsts() if is_spare(i.getName())])
    core = top.getCoreArea()
    core_um2 = core.dx() * core.dy() / top.getDbUnitsPerMicron() ** 2
    points = 100.0 * (top_area + len(parts) * part_area) / core_um2
    problems = [f"no spare cells in the {level}" for level, area in (("top", top_area), ("partition", part_area))
                if not area]
    if len(parts) != PARTITIONS:
        problems.append(f"{len(parts)} partitions, planned {PARTITIONS}")
    ok = not problems and points <= SPARE_BUDGET_POINTS
    return ok, (f"{points:.2f} point of the {core_um2 / 1e6:.3f} mm2 core, at most {SPARE_BUDGET_POINTS}: "
                f"top {top_area:.0f} um2, {len(parts)} x {part_area:.0f} um2 partition"), problems


# check spare places
def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def check_spare_places(level):
    block = level_block(level)
    unit = block.getDbUnitsPerMicron()
    cells, _, _ = spares(block)
    core = block.getCoreArea()

    def where(box):
        return f"({box.xMin() / unit:.2f}, {box.yMin() / unit:.2f})-({box.xMax() / unit:.2f}, {box.yMax() / unit:.2f})"

    # The top's soft blockages are its channels, and the partition's hard blockage is the keep-out round its SRAMs.
    zones = [(f"{'soft' if b.isSoft() else 'hard'} blockage {where(b.getBBox())}", b.getBBox())
             for b in block.getBlockages()]
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    zones += [(f"macro {i.getName()}", i.getBBox()) for i in macros]
    if level == "top":
        below = odb.Rect(core.xMin(), core.yMin(), core.xMax(), band_bottom(block))
        zones.append((f"rows below the band {where(below)}", below))

    # find spares out of place
    problems = [] if cells else ["no spare cells"]
    for inst in cells:
        box = inst.getBBox()
        if not inst.isPlaced():
            problems.append(f"{inst.getName()} unplaced")
            continue
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                and box.yMax() <= core.yMax()):
            problems.append(f"{inst.getName()} at {where(box)} leaves the core")
        problems += [f"{inst.getName()} at {where(box)} in {name}" for name, zone in zones if overlaps(box, zone)]
    soft = sum(1 for b in block.getBlockages() if b.isSoft())
    hard = len(block.getBlockages()) - soft
    rows = ", the rows below the band" if level == "top" else ""
    return not problems, (f"{len(cells)} spare cells clear of {hard} hard and {soft} soft blockages, "
                          f"{len(macros)} macros{rows}: {len(problems)} faults"), problems


# check spares against their report
def read_spare_report(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} missing")
    recorded = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise Missing(f"{path} line {number} is not: name master x y orient")
            name, master, x, y, orient = fields
            recorded[name] = (master, float(x), float(y), orient)
    if not recorded:
        raise Missing(f"{path} lists no spares")
    return recorded


def reaches_clock_port(net):
    # Walk up through buffers, inverters and clock gates, whose clock pin leads the way.
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == CLOCK_PORT for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        through = [iterm for iterm in inputs if iterm.getMTerm().getName() == CLOCK_PIN] or inputs
        if len(through) != 1:
            return False
        net = through[0].getNet()
    return False


def pin_label(pin):
    owner, name = pin
    return f"port {name}" if owner is None else f"{owner}/{name}"


def net_drivers(net):
    pins = [(i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms() if i.isOutputSignal()]
    return pins + [(None, b.getName()) for b in net.getBTerms() if b.getIoType() in ("INPUT", "INOUT")]


def net_loads(net):
    pins = [(i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms() if not i.isOutputSignal()]
    return pins + [(None, b.getName()) for b in net.getBTerms() if b.getIoType() in ("OUTPUT", "INOUT")]


def tie_driven(net):
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName() in TIES
                                   for iterm in net.getITerms())


def wiring_faults(inst, used=False):
    name = inst.getName()
    prefix = module_of(name)
    master = inst.getMaster().getName()
    faults = []
    for iterm in inst.getITerms():
        pin = f"{name}/{iterm.getMTerm().getName()}"
        net = iterm.getNet()
        net_name = net.getName() if net is not None else "nothing"
        kind = iterm.getSigType()

        # check supplies
        if kind in ("POWER", "GROUND"):
            if net is None or net.getSigType() != kind:
                faults.append(f"{pin} on {net_name}, not a {kind.lower()} net")
            continue

        # check outputs
        if iterm.isOutputSignal() and used:
            if net is not None and len(net_drivers(net)) != 1:
                faults.append(f"{pin} drives {net_name}, which has {len(net_drivers(net))} drivers")
            continue
        if iterm.isOutputSignal():
            if master in TIES:
                tie = TIE_NET.match(net_name)
                if tie is None or tie.group(1) != prefix or tie.group(2) != TIES[master]:
                    faults.append(f"{pin} drives {net_name}, not a {TIES[master]} tie net of {prefix}")
                    continue
                strangers = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
                             if module_of(other.getInst().getName()) != prefix]
                strangers += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                loads = len(net.getITerms()) - len(drivers)
                if strangers or len(drivers) != 1 or loads > TIE_FANOUT:
                    faults.append(f"{net_name} has {len(drivers)} drivers and {loads} loads, foreign ones "
                                  f"{' '.join(strangers[:3]) or 'none'}, at most {TIE_FANOUT} loads")
            elif master != FLOP and net is not None:
                faults.append(f"{pin} drives {net_name}")
            continue

        # check inputs
        if master == FLOP and iterm.getMTerm().getName() in SCAN_PINS:
            continue
        if master == FLOP and iterm.getMTerm().getName() == CLOCK_PIN:
            if not reaches_clock_port(net):
                faults.append(f"{pin} on {net_name}, which does not lead back to {CLOCK_PORT}")
            continue

        # A rewired input of a used spare only needs a driver, while an input left on a tie keeps the tie rules.
        tie = TIE_NET.match(net_name)
        if used and net is not None and tie is None and not tie_driven(net):
            if not net_drivers(net):
                faults.append(f"{pin} on {net_name}, which nothing drives")
            continue
        high = iterm.getMTerm().getName() in HIGH_PINS
        if tie is None or tie.group(1) != prefix or (high and tie.group(2) != "hi"):
            faults.append(f"{pin} on {net_name}, not a {'hi ' if high else ''}tie net of {prefix}")
            continue
        drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or TIES.get(drivers[0].getMaster().getName()) != tie.group(2) \
                or module_of(drivers[0].getName()) != prefix:
            faults.append(f"{pin} on {net_name}, driven by {' '.join(d.getName() for d in drivers) or 'nothing'}")
    return faults


def connection(iterm):
    # Know an input by its net's drivers and an output by its loads, so that a renamed net reads as unchanged.
    net = iterm.getNet()
    if net is None:
        return None
    pins = net_loads(net) if iterm.isOutputSignal() else net_drivers(net)
    return frozenset(pin for pin in pins if pin != (iterm.getInst().getName(), iterm.getMTerm().getName()))


def described(pins):
    if pins is None:
        return "nothing"
    names = sorted(pin_label(pin) for pin in pins)
    more = f" and {len(names) - 3} more" if len(names) > 3 else ""
    return " ".join(names[:3]) + more if names else "a net without other pins"


def start_changes(block, start, used):
    unit = block.getDbUnitsPerMicron()
    before = {i.getName(): i for i in start.getInsts() if is_spare(i.getName())}
    after = {i.getName(): i for i in block.getInsts() if is_spare(i.getName())}
    changes = [f"{name} added since the start" for name in sorted(set(after) - set(before))]
    changes += [f"{name} of the start is missing" for name in sorted(set(before) - set(after))]
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        master = old.getMaster().getName()
        if new.getMaster().getName() != master:
            changes.append(f"{name} changed to {new.getMaster().getName()} from {master} in the start")
        if new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
            (x, y), (at_x, at_y) = old.getLocation(), new.getLocation()
            changes.append(f"{name} moved to ({at_x / unit:.3f}, {at_y / unit:.3f}) {new.getOrient()} from "
                           f"({x / unit:.3f}, {y / unit:.3f}) {old.getOrient()} in the start")

        # compare every signal pin
        for old_pin in old.getITerms():
            if old_pin.getSigType() in ("POWER", "GROUND"):
                continue
            pin_name = old_pin.getMTerm().getName()
            new_pin = new.findITerm(pin_name)
            if new_pin is None:
                continue
            was, now = connection(old_pin), connection(new_pin)
            if was == now:
                continue

            # skip what a used spare may change
            output = old_pin.isOutputSignal()
            tie_input = not output and tie_driven(old_pin.getNet())
            if name in used and (tie_input or (output and (was is None or master in TIES))):
                continue

            # Let loads on used spares come and go, since a used spare's input may leave or join a tie.
            if output and was is not None and now is not None:
                strangers = {pin for pin in was ^ now if pin[0] not in used}
                if name in used:
                    strangers -= now - was
                if not strangers:
                    continue
                changes.append(f"{name}/{pin_name} gained {described(now - was or None)} and lost "
                               f"{described(was - now or None)} against the start")
                continue
            role = "driving" if output else "driven by"
            changes.append(f"{name}/{pin_name} {role} {described(now)}, {described(was)} in the start")
    return changes


def check_spares_kept(level):
    block = level_block(level)
    database = args.top if level == "top" else args.partition
    eco = level == "top" and args.start is not None

    # Take the start's spare report by default, since an ECO's folder holds none.
    beside = args.start if eco else database
    path = (args.top_spares if level == "top" else args.partition_spares) or \
        os.path.join(os.path.dirname(beside), "spares.rpt")
    recorded = read_spare_report(path)
    unit = block.getDbUnitsPerMicron()
    cells = {i.getName(): i for i in block.getInsts() if is_spare(i.getName())}

    # compare with the start
    used, changes = set(), []
    if eco:
        used = set(read_used(args.used))
        changes += [f"{name} listed as used but no spare cell of {block.getName()}"
                    for name in sorted(used - set(cells))]
        start = load(args.start)
        if start is None:
            raise Missing(f"cannot read {args.start}")
        changes += start_changes(block, start, used)
        print(f"check_layout: {len(used)} used spares in {args.used}, start {args.start}", flush=True)

    # compare with the report
    added = [f"added {name} {cells[name].getMaster().getName()}" for name in sorted(set(cells) - set(recorded))]
    missing = [f"missing {name} {recorded[name][0]}" for name in sorted(set(recorded) - set(cells))]
    moved, resized, unfixed = [], [], []
    for name in sorted(set(cells) & set(recorded)):
        inst = cells[name]
        master, x, y, orient = recorded[name]
        if inst.getMaster().getName() != master:
            resized.append(f"resized {name} {master} to {inst.getMaster().getName()}")
        at_x, at_y = inst.getLocation()
        if (at_x, at_y) != (round(x * unit), round(y * unit)) or inst.getOrient() != orient:
            moved.append(f"moved {name} ({x:.3f}, {y:.3f}) {orient} to ({at_x / unit:.3f}, {at_y / unit:.3f}) "
                         f"{inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            unfixed.append(f"{name} is {inst.getPlacementStatus()}, not fixed")

    # check the wiring
    wiring = [fault for name in sorted(cells) for fault in wiring_faults(cells[name], name in used)]
    problems = added + missing + moved + resized + unfixed + wiring + changes
    text = (f"{len(cells)} spare cells against {len(recorded)} in {path}: {len(added)} added, "
            f"{len(missing)} missing, {len(moved)} moved, {len(resized)} resized, "
            f"{len(unfixed)} not fixed, {len(wiring)} wiring faults")
    if eco:
        text += f"; {len(used)} used, {len(changes)} faults against the start {args.start}"
    return not problems, text, problems


# choose the checks
checks = (("utilization", check_utilization), ("channels", check_channels), ("pins top", check_top_pins),
          ("pins partition", check_partition_pins), ("ir drop", check_ir_drop), ("TM2.bR", check_tm2),
          ("spares partition", lambda: check_spares("partition")), ("spares top", lambda: check_spares("top")),
          ("spare budget", check_spare_budget),
          ("spare places partition", lambda: check_spare_places("partition")),
          ("spare places top", lambda: check_spare_places("top")),
          ("spares kept partition", lambda: check_spares_kept("partition")),
          ("spares kept top", lambda: check_spares_kept("top")))
chosen = [(name, check) for name, check in checks if not args.only or any(word in name for word in args.only)]
left_out = [name for name, _ in checks if name not in dict(chosen)]
if not chosen:
    parser.error(f"no check is named by {' '.join(args.only)}")

# read both levels
print(f"check_layout: top {args.top}, partition {args.partition}, GDS {args.gds}", flush=True)
top = load(args.top)
part = load(args.partition)

# run every check
failed = []
for name, check in chosen:
    try:
        ok, text, details = check()
    except Missing as error:
        ok, text, details = False, str(error), []
    except (OSError, ValueError, RuntimeError) as error:
        ok, text, details = False, f"could not run: {error}", []
    print(f"{'pass' if ok else 'FAIL'}  {name:<22} {text}", flush=True)
    for line in details[:5]:
        print(f"      {line}")
    if len(details) > 5:
        print(f"      and {len(details) - 5} more")
    if not ok:
        failed.append(name)

# A partial run names what it left out and never reports a plain pass.
if left_out:
    print(f"not run: {', '.join(left_out)}", flush=True)
verdict = "LAYOUT FAIL" if failed else "LAYOUT PASS"
print(f"{verdict} on {len(chosen)} of {len(checks)} checks" if left_out else verdict, flush=True)

# Leave without finalization, where SWIG would warn about database rectangles that it cannot free.
os._exit(1 if failed else 0)
