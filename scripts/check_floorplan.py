# Floorplan and scan check
import os
import re
import sys

import odb
import openroad

# floorplan and scan targets
SITE_UM = 0.48
ROW_UM = 3.78
PARTITION_SITES, PARTITION_ROWS = 2540, 226
CHANNEL_UM, END_CHANNEL_UM, BAND_CHANNEL_UM = 20.16, 24.48, 18.90
MAX_CHANNEL_UM = 25.0
BAND_ROWS = 54
STRIP_BUFFER_ROWS = 4
TOP_CORE_UM = (4986.24, 1092.42)
TOP_DIE_UM = (5006.40, 1112.58)
PARTITION_COUNT = 4
CHAINS = {"partition": 4, "top": 8}
MAX_CHAIN = 500
TOP_SIGNAL_LAYER = {"partition": "Metal5", "top": "TopMetal1"}
SUPPLY_PIN_LAYER = {"partition": "TopMetal1", "top": "TopMetal2"}
GRID_LAYERS = {"partition": {"Metal1", "Metal5", "TopMetal1"}, "top": {"Metal1", "TopMetal1", "TopMetal2"}}
TM2_WIDE_UM, TM2_WIDE_SPACING_UM, TM2_PARALLEL_UM = 5.0, 5.0, 50.0
PIN_FACING = {"u_sram_corr": "south", "u_sram_seed": "north"}

misses = []
passed = 0


def check(ok, what):
    global passed
    print(f"  {'ok  ' if ok else 'MISS'} {what}")
    if ok:
        passed += 1
    else:
        misses.append(what)


def near(a, b, tolerance=0.001):
    return abs(a - b) <= tolerance


def on_grid(value, pitch):
    return near(value / pitch, round(value / pitch), 1e-6)


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python scripts/check_floorplan.py DATABASE SETTINGS")
database, settings = sys.argv[1:]
for path in (database, settings):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")

# read design, settings
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    sys.exit(f"check_floorplan: {database} holds no design")
tcl = design.evalTclString
os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
tcl(f"source {settings}")


def setting(key):
    array, name = key.split(".", 1)
    if tcl(f"info exists {array}({name})") != "1":
        sys.exit(f"check_floorplan: {settings} has no {array}({name})")
    return tcl(f"set {array}({name})")


def words(key):
    setting(key)
    array, name = key.split(".", 1)
    return tcl(f"join ${array}({name}) {{ }}").split()


unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


level = setting("design.level")
if level not in CHAINS:
    sys.exit(f"check_floorplan: unknown level {level}")
print(f"check_floorplan: {block.getName()} ({level}) in {database}")
die, core = block.getDieArea(), block.getCoreArea()
core_w, core_h = um(core.dx()), um(core.dy())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# check regions
print("regions")
die_w, die_h = um(die.dx()), um(die.dy())
if level == "partition":
    check(near(die_w, PARTITION_SITES * SITE_UM) and near(die_h, PARTITION_ROWS * ROW_UM),
          f"outline {die_w:.2f} x {die_h:.2f} um is {PARTITION_SITES} sites by {PARTITION_ROWS} rows")
    inset = [um(core.xMin() - die.xMin()), um(core.yMin() - die.yMin()),
             um(die.xMax() - core.xMax()), um(die.yMax() - core.yMax())]
    check(all(on_grid(v, SITE_UM) for v in inset[0::2]) and all(on_grid(v, ROW_UM) for v in inset[1::2]),
          f"rows inset by whole sites and rows {inset}")
else:
    check(near(core_w, TOP_CORE_UM[0]) and near(core_h, TOP_CORE_UM[1]),
          f"core {core_w:.2f} x {core_h:.2f} um is {TOP_CORE_UM[0]} x {TOP_CORE_UM[1]}")
    check(near(die_w, TOP_DIE_UM[0]) and near(die_h, TOP_DIE_UM[1]),
          f"die {die_w:.2f} x {die_h:.2f} um is {TOP_DIE_UM[0]} x {TOP_DIE_UM[1]}")
check(on_grid(core_w, SITE_UM) and on_grid(core_h, ROW_UM), "core is whole sites and rows")
built = [um(die.dx()), um(die.dy())], [um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
planned = [float(v) for v in words("floorplan.die_um")], [float(v) for v in words("floorplan.core_um")]
check(all(near(a, b) for a, b in zip(built[0] + built[1], planned[0] + planned[1])), "settings give the die and core as built")

# check partitions, channels
if level == "top":
    print("partitions and channels")
    parts = sorted((inst for inst in macros if inst.getMaster().getName() in words("design.blocks")),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in parts]
    check(names == [f"u_part{k}" for k in range(PARTITION_COUNT)], f"partitions west to east: {' '.join(names)}")
    for inst in parts:
        box = inst.getBBox()
        x, y = um(box.xMin() - core.xMin()), um(box.yMin() - core.yMin())
        check(on_grid(x, SITE_UM) and on_grid(y, ROW_UM), f"{inst.getName()} origin ({x:.2f}, {y:.2f}) on site and row grid")
        check(near(um(box.getDX()), PARTITION_SITES * SITE_UM) and near(um(box.getDY()), PARTITION_ROWS * ROW_UM),
              f"{inst.getName()} is {um(box.getDX()):.2f} x {um(box.getDY()):.2f} um")
        check(near(y, STRIP_BUFFER_ROWS * ROW_UM), f"{inst.getName()} {STRIP_BUFFER_ROWS} rows above the south core edge")
        check(inst.getOrient() == "R0", f"{inst.getName()} in {inst.getOrient()}")
    if len(parts) == PARTITION_COUNT:
        edges = [(um(p.getBBox().xMin() - core.xMin()), um(p.getBBox().xMax() - core.xMin())) for p in parts]
        gaps = [edges[0][0]] + [edges[k + 1][0] - edges[k][1] for k in range(len(edges) - 1)] + [core_w - edges[-1][1]]
        band_gap = core_h - BAND_ROWS * ROW_UM - max(um(p.getBBox().yMax() - core.yMin()) for p in parts)
        expected = [END_CHANNEL_UM] + [CHANNEL_UM] * (len(parts) - 1) + [END_CHANNEL_UM]
        for gap, want in zip(gaps, expected):
            check(near(gap, want) and gap <= MAX_CHANNEL_UM, f"channel {gap:.2f} um, planned {want}, at most {MAX_CHANNEL_UM}")
        check(near(band_gap, BAND_CHANNEL_UM) and band_gap <= MAX_CHANNEL_UM,
              f"channel under the band {band_gap:.2f} um, planned {BAND_CHANNEL_UM}")
        check(near(float(setting("floorplan.band_um")), BAND_ROWS * ROW_UM), f"band {BAND_ROWS} rows tall")

# check SRAMs and keep-outs
if level == "partition":
    print("SRAMs")
    srams = [inst for inst in macros if inst.getMaster().getName() == setting("kit.sram")]
    check(len(srams) == 2, f"{len(srams)} SRAMs of {setting('kit.sram')}")
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    pin_halo = float(setting("floorplan.pin_halo_rows")) * ROW_UM
    side_halo = float(setting("floorplan.side_halo_sites")) * SITE_UM
    plan = words("floorplan.srams")
    orients = dict(zip(plan[0::5], plan[1::5]))
    for inst in srams:
        wrapper = next((w for w in PIN_FACING if w in re.split(r"[./]", inst.getName())), None)
        check(wrapper is not None, f"{inst.getName()} sits in a known wrapper")
        if wrapper is None:
            continue
        box = inst.getBBox()
        x, y = um(box.xMin() - core.xMin()), um(box.yMin() - core.yMin())
        check(on_grid(x, SITE_UM) and on_grid(y, ROW_UM), f"{wrapper} origin ({x:.2f}, {y:.2f}) on site and row grid")
        check(inst.getOrient() == orients.get(wrapper), f"{wrapper} in {inst.getOrient()}")
        pin_y = [um(b.yMin() + b.yMax()) / 2 for iterm in inst.getITerms()
                 if iterm.getSigType() == "SIGNAL" for b in [iterm.getBBox()]]
        middle = um(box.yMin() + box.yMax()) / 2
        facing = "south" if sum(pin_y) / len(pin_y) < middle else "north"
        check(facing == PIN_FACING[wrapper], f"{wrapper} signal pins face {facing}")
        pin_edge = box.yMin() - unit * pin_halo if facing == "south" else box.yMax() + unit * pin_halo
        covered = any(b.xMin() <= box.xMin() and b.xMax() >= box.xMax() + unit * side_halo - 1
                      and b.yMin() <= min(box.yMin(), pin_edge) + 1 and b.yMax() >= max(box.yMax(), pin_edge) - 1
                      for b in blockages)
        check(covered, f"{wrapper} keep-out {pin_halo:.2f} um on its pin edge and {side_halo:.2f} um beside")
    inside = 0
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for b in blockages:
            if box.xMin() < b.xMax() and b.xMin() < box.xMax() and box.yMin() < b.yMax() and b.yMin() < box.yMax():
                inside += 1
                break
    check(inside == 0, f"{inside} cells in the keep-outs")

# check utilization
print("utilization")


def areas(instances):
    cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in instances
                if not i.getMaster().isBlock() and not i.getMaster().isFiller())
    blocks = [i for i in instances if i.getMaster().isBlock()]
    return cells, sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in blocks), blocks


# A partition counts with its own cells and SRAMs, read from the database its abstract was written from.
cell_area, macro_area, blocks = areas(insts)
inner = {}
for master in words("design.blocks"):
    path = f"{setting('design.block_dir')}/6_detail_place.odb"
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path} for the area of {master}")
    inner_db = odb.dbDatabase.create()
    odb.read_db(inner_db, path)
    inner_cells, inner_macros, _ = areas(inner_db.getChip().getBlock().getInsts())
    inner[master] = (inner_cells, inner_macros, inner_db.getChip().getBlock().getDbUnitsPerMicron())
for inst in blocks:
    if inst.getMaster().getName() in inner:
        inner_cells, inner_macros, inner_unit = inner[inst.getMaster().getName()]
        scale = (unit / inner_unit) ** 2
        macro_area += inner_macros * scale - inst.getMaster().getWidth() * inst.getMaster().getHeight()
        cell_area += inner_cells * scale
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
ceiling = float(setting("floorplan.utilization_max_pct"))
check(utilization <= ceiling, f"utilization {utilization:.1f}% (cells {cell_area / unit ** 2 / 1e6:.3f} mm2, macros "
      f"{macro_area / unit ** 2 / 1e6:.3f} mm2), planned {setting('floorplan.utilization_pct')}%, at most {ceiling}%")
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check(not unplaced, f"{len(unplaced)} instances unplaced")

# check pin edges
print("pins")
pins = {}
for bterm in block.getBTerms():
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not boxes:
        pins[bterm.getName()] = None
        continue
    box = boxes[0]
    x, y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
    side = min((("west", x - um(die.xMin())), ("east", um(die.xMax()) - x),
                ("south", y - um(die.yMin())), ("north", um(die.yMax()) - y)), key=lambda item: item[1])[0]
    pins[bterm.getName()] = (side, x, y, box.getTechLayer().getName())
missing = sorted(name for name, where in pins.items() if where is None)
check(not missing, f"{len(missing)} ports without a pin {' '.join(missing[:5])}")


def bits(spec):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if not match:
        return [spec]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{i}]" for i in range(high, low - 1, -1)]


expected = {name: "north" for spec in words("floorplan.north_pins") for name in bits(spec)}
if level == "partition":
    for bus in ("margin_west_i", "margin_west_o"):
        expected.update({name: "west" for name in pins if name.startswith(bus + "[")})
    for bus in ("margin_east_i", "margin_east_o"):
        expected.update({name: "east" for name in pins if name.startswith(bus + "[")})
else:
    expected.update({name: "west" for spec in words("floorplan.west_pins") for name in bits(spec)})
    expected.update({name: "east" for spec in words("floorplan.east_pins") for name in bits(spec)})
strip_buses = words("floorplan.strip_pins")[0::2]
expected.update({name: "south" for name in pins if name.split("[")[0] in strip_buses})
wrong = sorted(name for name, side in expected.items() if pins.get(name) and pins[name][0] != side)
check(not wrong, f"{len(expected)} pins on their edges, {len(wrong)} wrong {' '.join(wrong[:5])}")
unplanned = sorted(set(pins) - set(expected))
check(not unplanned, f"{len(unplanned)} pins outside the plan {' '.join(unplanned[:5])}")

# check strip order
strips = sorted({int(re.search(r"\[(\d+)\]", n).group(1)) for n in pins if n.split("[")[0] in strip_buses})
order = sorted((pins[n][1], n) for n in pins if n.split("[")[0] in strip_buses and pins[n])
ranks = [int(re.search(r"\[(\d+)\]", n).group(1)) for _, n in order]
check(ranks == sorted(ranks) and len(strips) * len(strip_buses) == len(order),
      f"{len(strips)} strips in order west to east, {len(strip_buses)} pins each side by side")
if level == "top" and len(parts) == PARTITION_COUNT:
    per_part = len(strips) // PARTITION_COUNT
    stray = [n for x, n in order
             if not (um(parts[int(re.search(r"\[(\d+)\]", n).group(1)) // per_part].getBBox().xMin()) <= x
                     <= um(parts[int(re.search(r"\[(\d+)\]", n).group(1)) // per_part].getBBox().xMax()))]
    check(not stray, f"strip pins under their own partition, {len(stray)} astray")
if level == "partition":
    pairs = words("floorplan.margin_pairs")
    level_pairs = all(pins.get(w) and pins.get(e) and near(pins[w][2], pins[e][2]) for w, e in zip(pairs[0::2], pairs[1::2]))
    check(level_pairs, f"{len(pairs) // 2} margin pairs level across the channel")
else:
    north = [pins[n][1] for n in expected if expected[n] == "north" and pins.get(n)]
    centre = um(die.xMin() + die.xMax()) / 2
    check(north and min(north) < centre < max(north), "north pins at the centre")

# check routing layers
print("layers")
top_signal = TOP_SIGNAL_LAYER[level]
check(setting("place.max_layer") == top_signal, f"signals routed up to {setting('place.max_layer')}, planned {top_signal}")
layer_order = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
high = [n for n, where in pins.items() if where and layer_order.index(where[3]) > layer_order.index(top_signal)]
check(not high, f"{len(high)} signal pins above {top_signal}")
supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()}
check(supply_layers == {SUPPLY_PIN_LAYER[level]}, f"supply pins on {' '.join(sorted(supply_layers)) or 'nothing'}")
grid_layers = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
               for swire in net.getSWires() for box in swire.getWires()
               if not box.isVia() and box.getWireShapeType() != "DRCFILL"}
check(grid_layers == GRID_LAYERS[level], f"grid on {' '.join(sorted(grid_layers)) or 'nothing'}")
tm2 = [box for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
       for swire in net.getSWires() for box in swire.getWires()
       if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"]
wide = [b for b in tm2 if min(b.getDX(), b.getDY()) > unit * TM2_WIDE_UM]
close = 0
for b in wide:
    for other in tm2:
        if other is b:
            continue
        run = min(b.xMax(), other.xMax()) - max(b.xMin(), other.xMin())
        gap = max(other.yMin() - b.yMax(), b.yMin() - other.yMax())
        if run > unit * TM2_PARALLEL_UM and 0 <= gap < unit * TM2_WIDE_SPACING_UM:
            close += 1
check(close == 0, f"TopMetal2: {len(tm2)} lines, {len(wide)} wider than {TM2_WIDE_UM} um, {close} closer than "
      f"{TM2_WIDE_SPACING_UM} um over {TM2_PARALLEL_UM} um (TM2.bR)")

# trace scan chains
print("scan")
scan_flops = {inst.getName() for inst in insts
              if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None}
chains = CHAINS[level]
check(int(setting("scan.chains")) == chains, f"settings ask for {setting('scan.chains')} chains, planned {chains}")
in_port, out_port = setting("scan.in_port"), setting("scan.out_port")
first_stages = set()
for name in words("scan.async_ports"):
    net = block.findBTerm(name).getNet()
    first_stages |= {it.getInst().getName() for it in net.getITerms()
                     if it.getInst().getName() in scan_flops and it.getMTerm().getName() != "CLK"}


def loads(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        if iterm.getMTerm().getName() == "SCD":
            found.append(("flop", iterm.getInst()))
        elif master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            output = next(i for i in iterm.getInst().getITerms() if i.isOutputSignal())
            if output.getNet() is not None:
                found += loads(output.getNet())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm))
    return found


seen = set()
lengths = []
for chain in range(chains):
    bterm = block.findBTerm(f"{in_port}[{chain}]")
    net = bterm.getNet() if bterm else None
    length, end, last = 0, None, None
    while net is not None and length <= len(scan_flops):
        nexts = loads(net)
        flops = [inst for kind, inst in nexts if kind == "flop"]
        ports = [b.getName() for kind, b in nexts if kind == "port"]
        if flops:
            inst = flops[0]
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            last = inst.getName()
            length += 1
            net = inst.findITerm("Q").getNet()
        else:
            wanted = f"{out_port}[{chain}]"
            end = wanted if wanted in ports else (ports[0] if ports else None)
            break
    lengths.append(length)
    check(end == f"{out_port}[{chain}]", f"chain {chain}: {in_port}[{chain}] through {length} flops to {end}")
    check(last not in first_stages, f"chain {chain} does not end on a synchroniser stage")
check(len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops on the chains")
check(lengths and max(lengths) <= MAX_CHAIN, f"longest chain {max(lengths, default=0)} flops, at most {MAX_CHAIN}")
check(lengths and max(lengths) - min(lengths) <= 1, "chains balanced within one flop")
plain = [inst.getName() for inst in insts if inst.getMaster().getName() in words("kit.scan_pairs")[0::2]]
check(not plain, f"{len(plain)} flops without scan")

print(f"check_floorplan: {passed} passed, {len(misses)} failed", flush=True)

# Leave without finalization, where SWIG would warn about database rectangles that it cannot free.
os._exit(1 if misses else 0)
