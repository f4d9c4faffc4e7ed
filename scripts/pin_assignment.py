# Pin assignment of both levels
# usage: openroad -python scripts/pin_assignment.py [--top DB] [--partition DB] [--out RST]
#        exits 1 on a pin off its planned edge or order (try --top with a copy of the database that has one pin
#        moved), on a partition budget in the SDC or the sign-off settings that differs from the plan's table, or
#        on a partition pin whose partner in the top cannot be found
import argparse
import os
import re
import statistics
import subprocess
import sys
import textwrap
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "openroad -python scripts/pin_assignment.py"
CITATION = "Gourami-SBR plan, Partition port budgets"
SECTION = "Partition port budgets"
MODES = ("func", "shift")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output"}


class Unreadable(Exception):
    pass


# read pins
def load(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no design")
    return database, chip.getBlock()


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pins_of(block):
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    signals, supplies = [], {}
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[bterm.getName()] = sorted({box.getTechLayer().getName() for box in boxes}), len(boxes)
            continue
        if not boxes:
            raise Unreadable(f"{bterm.getName()} has no pin in {block.getName()}")
        box = boxes[0]
        x, y = (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit
        edge = min((("west", x - die.xMin() / unit), ("east", die.xMax() / unit - x),
                    ("south", y - die.yMin() / unit), ("north", die.yMax() / unit - y)), key=lambda item: item[1])[0]
        bus, bit = split_bit(bterm.getName())
        signals.append({"name": bterm.getName(), "bus": bus, "bit": bit, "edge": edge, "x": x, "y": y,
                        "layer": box.getTechLayer().getName(), "direction": DIRECTIONS.get(bterm.getIoType(), "inout")})
    return signals, supplies


# planned sides from the level's settings, as check_floorplan.py reads them
def bits(spec):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if not match:
        return [spec]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{i}]" for i in range(high, low - 1, -1)]


def planned_sides(settings, names):
    def words(key):
        array, name = key.split(".", 1)
        if settings(f"info exists {array}({name})") != "1":
            raise Unreadable(f"the settings have no {array}({name})")
        return settings(f"join ${array}({name}) {{ }}").split()

    level = words("design.level")[0]
    expected = {name: "north" for spec in words("floorplan.north_pins") for name in bits(spec)}
    if level == "partition":
        for bus, side in (("margin_west_i", "west"), ("margin_west_o", "west"),
                          ("margin_east_i", "east"), ("margin_east_o", "east")):
            expected.update({name: side for name in names if name.startswith(bus + "[")})
    else:
        expected.update({name: "west" for spec in words("floorplan.west_pins") for name in bits(spec)})
        expected.update({name: "east" for spec in words("floorplan.east_pins") for name in bits(spec)})
    strip_buses = words("floorplan.strip_pins")[0::2]
    expected.update({name: "south" for name in names if name.split("[")[0] in strip_buses})
    return expected


# describe one group
def along(pin):
    return pin["x"] if pin["edge"] in ("north", "south") else pin["y"]


def runs(bits):
    if not bits or bits[0] is None:
        return ""
    parts, start = [], 0
    while start < len(bits):
        end = start
        if start + 1 < len(bits) and abs(bits[start + 1] - bits[start]) == 1:
            step = bits[start + 1] - bits[start]
            while end + 1 < len(bits) and bits[end + 1] - bits[end] == step:
                end += 1
        parts.append(str(bits[start]) if end == start else f"{bits[start]} to {bits[end]}")
        start = end + 1
    return ", ".join(parts)


def describe(label, pins):
    pins = sorted(pins, key=along)
    edges = sorted({pin["edge"] for pin in pins})
    layers = sorted({pin["layer"] for pin in pins})
    steps = [along(b) - along(a) for a, b in zip(pins, pins[1:])]
    if not steps:
        pitch = ""
    elif max(steps) - min(steps) < 0.005:
        pitch = f"{steps[0]:.2f}"
    else:
        pitch = f"{min(steps):.2f} to {max(steps):.2f}"
    heading = "west to east" if edges[0] in ("north", "south") else "south to north"
    order = runs([pin["bit"] for pin in pins])
    return {"label": label, "edge": ", ".join(edges), "layer": ", ".join(layers), "count": len(pins),
            "order": f"{order}, {heading}" if order else "", "pitch": pitch,
            "first": f"``{pins[0]['name']}`` ({pins[0]['x']:.2f}, {pins[0]['y']:.2f})",
            "last": f"``{pins[-1]['name']}`` ({pins[-1]['x']:.2f}, {pins[-1]['y']:.2f})" if len(pins) > 1 else "",
            "start": along(pins[0]), "edges": edges}


EDGE_ORDER = {"south": 0, "west": 1, "east": 2, "north": 3}


def groups(signals, strip_owners=None):
    buses = {}
    for pin in signals:
        buses.setdefault(pin["bus"], []).append(pin)
    rows = []
    for bus, pins in buses.items():
        if strip_owners and bus.startswith("strip_"):
            for owner, (low, high) in strip_owners.items():
                mine = [pin for pin in pins if low <= pin["bit"] <= high]
                rows.append(describe(f"``{bus}`` under ``{owner}``", mine))
        else:
            rows.append(describe(f"``{bus}``", pins))
    return sorted(rows, key=lambda row: (EDGE_ORDER[row["edges"][0]], row["start"]))


# check pin sides and order
def floorplan_pins(database, settings):
    command = ["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py", database, settings]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, [f"check_floorplan could not run: {error}"]
    section, lines = None, []
    for line in result.stdout.splitlines():
        if line and not line.startswith(" "):
            section = line.strip()
        elif section == "pins" or (section == "layers" and "signal pins above" in line):
            lines.append(line.strip())
    summary = re.search(r"^check_floorplan: \d+ passed, \d+ failed$", result.stdout, re.M)
    if not lines or summary is None:
        tail = (result.stderr.strip().splitlines() or result.stdout.strip().splitlines() or ["no output"])[-1]
        return False, lines + [f"check_floorplan did not finish its pin checks: {tail}"]
    return all(line.startswith("ok") for line in lines), lines


# read the plan's budget table
def list_tables(text):
    tables = []
    for block in text.split(".. list-table::")[1:]:
        rows = []
        for line in block.splitlines()[1:]:
            if not line.strip() or re.match(r"\s+:\w+:", line):
                continue
            if not line.startswith("   "):
                break
            row = re.match(r"\s*\* - (.*)", line)
            cell = re.match(r"\s*- (.*)", line)
            if row:
                rows.append([row.group(1)])
            elif cell and rows:
                rows[-1].append(cell.group(1))
            elif rows:
                rows[-1][-1] += " " + line.strip()
        tables.append(rows)
    return tables


def nanoseconds(cell, where):
    if cell.strip() == "none":
        return None
    match = re.fullmatch(r"([\d.]+) ns", cell.strip())
    if not match:
        raise Unreadable(f"plan: cannot read '{cell}' in {where}")
    return float(match.group(1))


def plan_budgets(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    text = open(path).read()
    match = re.search(rf"^{SECTION}\n-+\n(.*?)(?=^[^\n]+\n[-=]{{3,}}\n|\Z)", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no section {SECTION}")
    columns = ["ports", "func input", "func output", "shift input", "shift output", "minimum"]
    for rows in list_tables(match.group(1)):
        if rows and all(name in rows[0] for name in columns):
            break
    else:
        raise Unreadable(f"{path}: no table with the columns {', '.join(columns)} in {SECTION}")
    index = {name: rows[0].index(name) for name in columns}
    budgets = []
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise Unreadable(f"plan: row '{row[0]}' has {len(row)} cells, the header {len(rows[0])}")
        label = row[0].split(":")[0].strip()
        ports = re.findall(r"``(\w+)``", row[index["ports"]])
        if not ports:
            raise Unreadable(f"plan: row '{label}' names no port")
        budget = {"label": label, "ports": ports, "minimum": nanoseconds(row[index["minimum"]], label)}
        for mode in MODES:
            for direction in ("input", "output"):
                budget[mode, direction] = nanoseconds(row[index[f"{mode} {direction}"]], label)
        budgets.append(budget)
    return budgets


# read the partition's SDC
def glob(pattern, name):
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None or re.fullmatch(expression, split_bit(name)[0]) is not None


def sdc_delays(path, ports):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    lines = open(path).read().splitlines()
    clocks = set()
    for line in lines:
        match = re.match(r"create_clock .*\[get_ports \{?([\w\[\]* ]+)\}?\]", line)
        if match:
            clocks |= {name for name in ports for p in match.group(1).split() if glob(p, name)}

    def select(target, number):
        target = target.strip()
        if target.startswith("$"):
            if target[1:] not in variables:
                raise Unreadable(f"{path}:{number}: {target} is not set")
            return variables[target[1:]]
        match = re.fullmatch(r"\[(all_inputs|all_outputs)( -no_clocks)?\]", target)
        if match:
            wanted = "input" if match.group(1) == "all_inputs" else "output"
            return {name for name, direction in ports.items()
                    if direction == wanted and not (match.group(2) and name in clocks)}
        match = re.fullmatch(r"\[get_ports \{?([^{}\[\]]*(?:\[[^\]]*\][^{}\[\]]*)*)\}?\]", target)
        if match:
            return {name for name in ports for pattern in match.group(1).split() if glob(pattern, name)}
        raise Unreadable(f"{path}:{number}: cannot read the target {target}")

    variables, delays = {}, []
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"set (\w+) (\[.*\])", line)
        if match and re.match(r"\[(all_inputs|all_outputs|get_ports)", match.group(2)):
            variables[match.group(1)] = select(match.group(2), number)
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        match = re.fullmatch(r"set_(input|output)_delay((?: \{\*\}\$\w+| -clock \w+| -add_delay)*)"
                             r"(?: -(max|min))? ([\d.]+) (\S.*)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        sides = [match.group(3)] if match.group(3) else ["max", "min"]
        for name in select(match.group(5), number):
            if ports[name] == match.group(1):
                for side in sides:
                    delays.append((name, side, float(match.group(4))))
    # A later command overrides an earlier one, as in the SDC.
    found = {(name, side): value for name, side, value in delays}
    return found, clocks


# read the partition's sign-off settings
def toml_ports(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    with open(path, "rb") as handle:
        try:
            settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{path}: {error}")
    entries = settings.get("timing", {}).get("port", [])
    if not entries:
        raise Unreadable(f"{path} has no [[timing.port]]")
    return entries


def toml_budget(entries, name, mode, direction):
    key = f"{direction}_ns"
    matches = [entry for entry in entries if glob(entry.get("name", ""), name)
               and mode in entry.get("modes", MODES) and key in entry]
    if len(matches) != 1:
        return f"{len(matches)} entries"
    value = matches[0][key]
    if not (isinstance(value, list) and len(value) == 2):
        return f"unreadable {value}"
    return float(value[0]), float(value[1])


# compare the budgets
def check_budgets(plan, toml, sdc_dir, partition_ports):
    lines = []
    budgets = plan_budgets(plan)
    entries = toml_ports(toml)
    sdc, clocks, sdc_text = {}, set(), {}
    for mode in MODES:
        path = os.path.join(sdc_dir, f"stub_finder.{mode}.sdc")
        sdc[mode], mode_clocks = sdc_delays(path, partition_ports)
        clocks |= mode_clocks
        sdc_text[path] = open(path).read()

    # cite the table
    for path, text in [(toml, open(toml).read())] + list(sdc_text.items()):
        lines.append((CITATION in text, f"{path} cites '{CITATION}'"))

    # cover every port once
    owner = {}
    for budget in budgets:
        for bus in budget["ports"]:
            bits = [name for name in partition_ports if split_bit(name)[0] == bus]
            if not bits:
                lines.append((False, f"{budget['label']}: {bus} is no port of the partition"))
            for name in bits:
                owner.setdefault(name, []).append(budget["label"])
    loose = sorted(name for name in partition_ports if name not in clocks and len(owner.get(name, [])) != 1)
    lines.append((not loose, f"{len(partition_ports) - len(clocks)} ports in exactly one group, "
                  f"{len(loose)} not {' '.join(loose[:4])}"))

    # compare each group, mode and direction
    for budget in budgets:
        for mode in MODES:
            for direction in ("input", "output"):
                names = [name for name in partition_ports if partition_ports[name] == direction
                         and split_bit(name)[0] in budget["ports"]]
                planned = budget[mode, direction]
                if not names:
                    continue
                if planned is None:
                    lines.append((False, f"{budget['label']} {mode} {direction}: plan gives none for {len(names)} ports"))
                    continue
                wrong = []
                for name in names:
                    in_sdc = (sdc[mode].get((name, "min")), sdc[mode].get((name, "max")))
                    in_toml = toml_budget(entries, name, mode, direction)
                    if in_sdc != (budget["minimum"], planned):
                        wrong.append(f"{name} SDC {in_sdc}")
                    if in_toml != (budget["minimum"], planned):
                        wrong.append(f"{name} toml {in_toml}")
                lines.append((not wrong, f"{budget['label']} {mode} {direction}: plan {planned:g} ns, minimum "
                              f"{budget['minimum']:g} ns, {len(names)} ports, {len(wrong)} differ {' '.join(wrong[:3])}"))
    return lines


# write the page
def table(rows):
    header = ["group", "edge", "layer", "count", "order", "pitch (um)", "first pin (um)", "last pin (um)"]
    keys = ["label", "edge", "layer", "count", "order", "pitch", "first", "last"]
    text = [".. list-table::", "   :header-rows: 1", "   :widths: 22 7 8 6 17 10 15 15", ""]
    for values in [header] + [[str(row[key]) for key in keys] for row in rows]:
        text.append(f"   * - {values[0]}")
        text += [f"     - {value}".rstrip() for value in values[1:]]
    return text + [""]


def clock_pin(block, name):
    unit = block.getDbUnitsPerMicron()
    bterm = block.findBTerm(name)
    box = bterm.getBPins()[0].getBoxes()[0]
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    loads = []
    for iterm in sorted(bterm.getNet().getITerms(), key=lambda iterm: iterm.getInst().getName()):
        inst = iterm.getInst()
        left, bottom = inst.getLocation()
        text = f"``{inst.getName()}`` ({inst.getMaster().getName()}, about {(abs(left - x) + abs(bottom - y)) / unit:.0f} um away)"

        # follow a delay chain to its end
        chain = 0
        while inst.getName().startswith("delaybuf"):
            chain += 1
            net = next(i for i in inst.getITerms() if i.isOutputSignal()).getNet()
            following = [i for i in net.getITerms() if not i.isOutputSignal()]
            if len(following) != 1:
                break
            inst = following[0].getInst()
        if chain:
            text += f", the first of {chain} delay buffers in front of ``{inst.getName()}``"
        loads.append(text)
    return f"{x / unit:.2f}", loads


# find each partition pin's partner in the top
LOGIC_STAGES = 6


# Inverters and delay gates count as buffers, because any cell with one signal in and one out is passed through.
def cell_kind(inst):
    master = inst.getMaster()
    signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    inputs = [term for term in signals if term.getIoType() == "INPUT"]
    outputs = [term for term in signals if term.getIoType() == "OUTPUT"]
    if master.isBlock():
        return "partition"
    if master.isSequential():
        return "register"
    if not outputs:
        return "load only"
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "logic"


# follow buffers from one pin
def walk(iterm, upstream):
    ends, gates, pending = [], [], [iterm]
    while pending:
        start = pending.pop()
        net = start.getNet()
        if net is None:
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == ("INPUT" if upstream else "OUTPUT"):
                ends.append(("die", bterm))
        for other in net.getITerms():
            if other == start or other.isOutputSignal() != upstream or other.getSigType() == "CLOCK":
                continue
            kind = cell_kind(other.getInst())
            if kind == "buffer":
                pending += [term for term in other.getInst().getITerms()
                            if term.getSigType() not in ("POWER", "GROUND")
                            and (term.isInputSignal() if upstream else term.isOutputSignal())]
            elif kind == "logic":
                gates.append(other.getInst())
            elif kind != "load only":
                ends.append((kind, other))
    return ends, gates


def partners(iterm, upstream):
    ends, gates = walk(iterm, upstream)
    if ends:
        return ends, 0

    # Past logic only registers count, because the test-mode pins that meet the reset in a gate are constants.
    seen = set()
    for stage in range(1, LOGIC_STAGES + 1):
        starts = []
        for gate in gates:
            if gate.getName() in seen:
                continue
            seen.add(gate.getName())
            starts += [term for term in gate.getITerms() if term.getSigType() not in ("POWER", "GROUND", "CLOCK")
                       and (term.isInputSignal() if upstream else term.isOutputSignal())]
        gates, registers = [], []
        for start in starts:
            ends, more = walk(start, upstream)
            registers += [end for end in ends if end[0] == "register"]
            gates += more
        if registers:
            return registers, stage
        if not gates:
            break
    return [], None


def centre(end):
    kind, term = end
    if kind == "die":
        box = term.getBPins()[0].getBoxes()[0]
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    found, x, y = term.getAvgXY()
    if not found:
        raise Unreadable(f"{term.getInst().getName()}/{term.getMTerm().getName()} has no pin shape")
    return x, y


def end_name(end):
    kind, term = end
    if kind == "die":
        return f"``{term.getName()}`` (die pin)"
    inst = term.getInst()
    if kind == "partition":
        return f"``{inst.getName()}/{term.getMTerm().getName()}`` ({inst.getMaster().getName()})"
    return f"``{inst.getName()}`` ({inst.getMaster().getName()})"


# measure every group
def measure(top, partition_name, budgets):
    unit = top.getDbUnitsPerMicron()
    parts = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == partition_name),
                   key=lambda inst: inst.getName())
    if not parts:
        raise Unreadable(f"{top.getName()} holds no instance of {partition_name}")
    results = []
    for budget in budgets:
        rows = []
        for bus in budget["ports"]:
            pins, unmeasured = [], {}
            for inst in parts:
                for iterm in inst.getITerms():
                    name = iterm.getMTerm().getName()
                    if split_bit(name)[0] != bus:
                        continue
                    upstream = iterm.isInputSignal()

                    # count tied inputs and unread outputs
                    ends, gates = walk(iterm, upstream)
                    if not ends and not gates and not upstream:
                        unmeasured["without load"] = unmeasured.get("without load", 0) + 1
                        continue
                    if ends and all(kind == "tie" for kind, _ in ends):
                        unmeasured["tied"] = unmeasured.get("tied", 0) + 1
                        continue

                    ends, stages = partners(iterm, upstream)
                    if not ends or any(kind == "tie" for kind, _ in ends):
                        raise Unreadable(f"{inst.getName()}/{name} reaches no register, partition pin or die pin "
                                         f"within {LOGIC_STAGES} gates in {top.getName()}")
                    x, y = iterm.getAvgXY()[1:]
                    distances = [((abs(far_x - x) + abs(far_y - y)) / unit, end_name(end))
                                 for end in ends for far_x, far_y in [centre(end)]]
                    distance, far = max(distances)
                    pins.append({"pin": f"``{inst.getName()}/{name}``", "distance": distance, "partner": far,
                                 "logic": stages > 0})
            if not pins and not unmeasured:
                raise Unreadable(f"{bus} is no pin of {partition_name} in {top.getName()}")
            rows.append(summarize(f"``{bus}``", pins, unmeasured))
        every = {}
        for row in rows:
            for reason, count in row["unmeasured"].items():
                every[reason] = every.get(reason, 0) + count
        rows.append(summarize("all", [pin for row in rows for pin in row["pins"]], every))
        results.append((budget["label"], rows))
    return results


def summarize(label, pins, unmeasured):
    row = {"label": label, "pins": pins, "unmeasured": unmeasured, "count": len(pins)}
    notes = [f"{count} {reason}" for reason, count in sorted(unmeasured.items())]
    through = sum(pin["logic"] for pin in pins)
    if through:
        notes.insert(0, f"{through} through logic")
    row["notes"] = ", ".join(notes)
    if not pins:
        row.update(shortest="", median="", longest="", pin="", partner="")
        return row
    distances = sorted(pin["distance"] for pin in pins)
    far = max(pins, key=lambda pin: (pin["distance"], pin["pin"]))
    row.update(shortest=f"{distances[0]:,.1f}", median=f"{statistics.median(distances):,.1f}",
               longest=f"{distances[-1]:,.1f}", pin=far["pin"] + (" (through logic)" if far["logic"] else ""),
               partner=far["partner"])
    return row


def distance_table(rows):
    header = ["port", "pins", "shortest (um)", "median (um)", "longest (um)", "longest pin", "its partner",
              "notes"]
    keys = ["label", "count", "shortest", "median", "longest", "pin", "partner", "notes"]
    text = [".. list-table::", "   :header-rows: 1", "   :widths: 16 6 9 9 9 18 22 11", ""]
    for values in [header] + [[str(row[key]) for key in keys] for row in rows]:
        text.append(f"   * - {values[0]}")
        text += [f"     - {value}".rstrip() for value in values[1:]]
    return text + [""]


def supply_line(supplies):
    return ", ".join(f"``{name}`` on {' '.join(layers)} ({count} shapes)" for name, (layers, count) in sorted(supplies.items()))


def page(args, top, partition, distances):
    top_pins, top_supplies = pins_of(top)
    part_pins, part_supplies = pins_of(partition)
    parts = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == partition.getName()),
                   key=lambda inst: inst.getBBox().xMin())
    per_part = len({pin["bit"] for pin in part_pins if pin["bus"].startswith("strip_")})
    owners = {inst.getName(): (k * per_part, (k + 1) * per_part - 1) for k, inst in enumerate(parts)}
    top_clock, top_loads = clock_pin(top, "clk_i")
    part_clock, part_loads = clock_pin(partition, "clk_i")
    north = [row["label"].strip("`") for row in groups([p for p in top_pins if p["edge"] == "north"])]

    text = [
        ".. Generated by scripts/pin_assignment.py, do not edit. Rerun it with `make pins`, that is",
        f"   {COMMAND} --top {args.top} --partition {args.partition} --out {args.out}",
        "",
        "Gourami-SBR pin assignment",
        "==========================",
        "",
        f"These tables list the signal and supply pins of the top ``{top.getName()}`` and of the partition "
        f"``{partition.getName()}`` as placed in the final databases ({args.top} and {args.partition}). "
        "Coordinates are the centres of the pin shapes in um from the lower left corner of the level's own outline, "
        "and the first and last pins are the first and last along the edge, west to east or south to north.",
        "",
        "Placement rules",
        "---------------",
        "",
        "The strips come in on the south edge in strip order, each under its own partition, so that a strip's die "
        "pin, its port buffer in the four rows under the partition and the partition's strip pin line up. Inside the "
        "partition the strip datapath fills a band along the south edge in strip order under the 128 strip pins.",
        "",
        "The partition's margins sit on its west and east edges, facing the next partition across the 20.16 um "
        "channel. Each margin output is level with the input that it feeds on the neighbour, so that a margin "
        "crosses the channel straight, register to register, within its budget.",
        "",
        "Every other partition port is on the north edge, because its partner is a register in the north band "
        "just above the partition. The row is centred over the column of configuration, mask and read registers "
        "beside the SRAMs. The top's control, stub, readout, clock, reset and test ports are at the centre of its "
        "north edge, next to the control, merge, sort and readout logic at the centre of the band, and the links "
        "are on the west and east edges at the height of the band, next to ``link_rx`` and ``link_tx``.",
        "",
        f"The top's ``clk_i`` (x = {top_clock} um) has no port buffer. It drives {' and '.join(top_loads)}. "
        "The clkbuf tree reaches the partitions' clock pins, and the delay buffers hold back the tree of the "
        "top's own registers to match the partitions' insertion delay. The partition's ``clk_i`` "
        f"(x = {part_clock} um) drives {' and '.join(part_loads)}, which is placed at the pin so that the level "
        "above drives one buffer and not the wire to the tree's root.",
        "",
        f"The north pins of the top run west to east in this order: {', '.join(north)}.",
        "",
        f"Top ``{top.getName()}``",
        "-" * (len(top.getName()) + 8),
        "",
    ]
    text += table(groups(top_pins, owners))
    text += [f"Supply pins: {supply_line(top_supplies)}.", "",
             f"Partition ``{partition.getName()}``", "-" * (len(partition.getName()) + 14), ""]
    text += table(groups(part_pins))
    text += [f"Supply pins: {supply_line(part_supplies)}.", ""]

    text += [
        "Partner distances",
        "-----------------",
        "",
        f"These tables give, for every partition pin of ``{'``, ``'.join(sorted(owners))}``, the distance to its "
        "partner in the top's final database. The partner is the register that drives the pin or that the pin reaches through "
        "buffers and inverters, the neighbour partition's pin, or the die pin. Where logic comes first, the pin is "
        "measured to the first registers behind the logic and is counted as through logic. Distances are Manhattan, "
        "in um, between the centres of the two pins, and a pin with several partners counts the farthest. Tied "
        "inputs and outputs without a load are counted but not measured. The groups are the rows of the budget "
        f"table ({CITATION}).",
        "",
    ]
    for label, rows in distances:
        text += [label[0].upper() + label[1:], "~" * len(label), ""]
        text += distance_table(rows)
    wrapped = []
    for line in text:
        if line.startswith(("..", "   ", "  ")) or len(line) <= 79:
            wrapped.append(line)
        else:
            wrapped += textwrap.wrap(line, 79, break_long_words=False, break_on_hyphens=False)
    return "\n".join(wrapped)


def main():
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--top", default="build/gourami_sbr/final.odb")
    parser.add_argument("--partition", default="build/stub_finder/final.odb")
    parser.add_argument("--out", default="doc/pins.rst")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--toml", default="signoff/stub_finder.toml")
    parser.add_argument("--constraints", default="constraints", help="folder of stub_finder.func.sdc and .shift.sdc")
    args = parser.parse_args()
    failed = []

    # check pins of both levels
    for label, database, settings in (("top", args.top, "flow/gourami_sbr.cfg.tcl"),
                                      ("partition", args.partition, "flow/stub_finder.cfg.tcl")):
        print(f"pin_assignment: pins of the {label} in {database}", flush=True)
        ok, lines = floorplan_pins(database, settings)
        for line in lines:
            print(f"  {line}")
        if not ok:
            failed.append(f"pins {label}")

    # read both levels
    try:
        _, top = load(args.top)
        _, partition = load(args.partition)
        partition_ports = {pin["name"]: pin["direction"] for pin in pins_of(partition)[0]}
    except Unreadable as error:
        print(f"pin_assignment: {error}")
        return 1

    # check budgets
    print(f"pin_assignment: budgets of {args.plan} against {args.toml} and {args.constraints}", flush=True)
    try:
        for ok, line in check_budgets(args.plan, args.toml, args.constraints, partition_ports):
            print(f"  {'ok  ' if ok else 'MISS'} {line}")
            if not ok:
                failed.append("budgets")
    except (Unreadable, OSError) as error:
        print(f"  MISS {error}")
        failed.append("budgets")

    # measure partner distances
    distances = []
    print(f"pin_assignment: partner distances in {args.top}", flush=True)
    try:
        distances = measure(top, partition.getName(), plan_budgets(args.plan))
    except Unreadable as error:
        print(f"  MISS {error}")
        failed.append("distances")
    for label, rows in distances:
        every = rows[-1]
        print(f"  ok   {label}: {every['count']} pins, {every['shortest']} to {every['longest']} um, median "
              f"{every['median']} um, longest {every['pin'].replace('``', '')} from {every['partner'].replace('``', '')}")

    # write the page
    if failed:
        print(f"pin_assignment: FAIL ({', '.join(sorted(set(failed)))}), {args.out} not written")
        return 1
    try:
        content = page(args, top, partition, distances)
    except Unreadable as error:
        print(f"pin_assignment: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(content)
    print(f"pin_assignment: wrote {args.out}")
    print("pin_assignment: PASS")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    # Leave without finalization, where SWIG would warn about database rectangles that it cannot free.
    os._exit(status)
