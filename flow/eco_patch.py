# ECO netlist patch
import hashlib
import itertools
import json
import os
import re
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl(f"source {os.environ['FLOW_CFG']}")
out = os.environ["FLOW_OUT"]
top = tcl("set design(top)")
prefix = tcl("set eco(prefix)")
spare_prefix = tcl("set eco(spare_prefix)")
fanout_limit = int(tcl("set eco(fanout_limit)"))
scan_masters = dict(pair.split(":") for pair in tcl("join $eco(scan_masters) { }").split())
scan_ports = {tcl(f"set scan({key})") for key in ("in_port", "out_port", "enable_port")}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def say(text):
    print(f"eco patch: {text}", flush=True)


# read cell functions
def read_library(path):
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    cells = {}
    for index, (begin, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[begin:end]
        sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
        clock = re.search(r'clocked_on\s*:\s*"(\w+)"', body)
        outputs = {}
        inputs = []
        pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)]
        for number, (pin_begin, pin) in enumerate(pins):
            pin_end = pins[number + 1][0] if number + 1 < len(pins) else len(body)
            pin_body = body[pin_begin:pin_end]
            if re.search(r"signal_type\s*:\s*\"?test_scan_(in|enable)\b", pin_body):
                scan_inputs.setdefault(name, set()).add(pin)
            if not re.search(r"direction\s*:\s*\"?output", pin_body):
                inputs.append(pin)
                continue
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if function and not sequential:
                written = function.group(1)
                # Give a tie high every bit set, as the patched netlist's constants have.
                expression = "~0" if written.strip() == "1" else written
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                outputs[pin] = compile(expression, f"{name}/{pin}", "eval")
                functions[name, pin] = written
            else:
                outputs[pin] = None
        cells[name] = (sequential, outputs)
        clock_pins[name] = clock.group(1) if clock else None
        input_pins[name] = inputs
    return cells


functions = {}
clock_pins = {}
input_pins = {}
scan_inputs = {}
library = read_library(tcl("set kit(lib,slow)"))


def bare(text):
    text = text.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    return text


# A buffer is a cell whose one output's function is one of its inputs.
buffers = {name for name, (sequential, outputs) in library.items()
           if not sequential and len(outputs) == 1
           and bare(functions.get((name, next(iter(outputs))), "")) in input_pins[name]}
ties = {name: bare(functions[name, pin]) == "1" for name, (sequential, outputs) in library.items()
        for pin in outputs if not sequential and bare(functions.get((name, pin), "")) in ("0", "1")}
say(f"{len(library)} cells read from the slow Liberty, {len(buffers)} of them buffers, {len(ties)} ties")
tap_master, tap_input, tap_output = tcl("join $eco(tap_buffer) { }").split()
if tap_master not in buffers or functions.get((tap_master, tap_output)) is None \
        or bare(functions[tap_master, tap_output]) != tap_input:
    sys.exit(f"eco patch: the tap buffer {tap_master} {tap_input} {tap_output} is no buffer by its Liberty function")


def um(value):
    return round(value / design.getBlock().getDbUnitsPerMicron(), 3)


def scan_input(iterm):
    return iterm.getMTerm().getName() in scan_inputs.get(iterm.getInst().getMaster().getName(), ())


def drives_logic(net):
    """Whether a net reaches, through buffers, any pin but a scan input or a scan output port."""
    level = [net]
    seen = set()
    while level:
        following = []
        for current in level:
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            if any(bterm.getName().split("[")[0] not in scan_ports for bterm in current.getBTerms()):
                return True
            for iterm in current.getITerms():
                if not iterm.isInputSignal() or scan_input(iterm):
                    continue
                if iterm.getInst().getMaster().getName() not in buffers:
                    return True
                following.extend(output.getNet() for output in iterm.getInst().getITerms()
                                 if output.isOutputSignal() and output.getNet() is not None)
        level = following
    return False


def spare_modules(block):
    """The spare modules of a block, found by the spare prefix: each module's cells and places, its tie nets with the
    loads that they can still take, and its free cells with the inputs that sit on a tie."""
    pattern = re.compile(rf"^{re.escape(spare_prefix)}(\d+)_(\w+)_(\d+)$")
    modules = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(spare_prefix):
            continue
        match = pattern.match(name)
        if match is None:
            sys.exit(f"eco patch: {name} has the spare prefix but names no module ({spare_prefix}NN_<kind>_<index>)")
        modules.setdefault(f"{spare_prefix}{match.group(1)}", []).append(inst)
    result = []
    for module, insts in sorted(modules.items()):
        tie_nets = {}
        for inst in insts:
            value = ties.get(inst.getMaster().getName())
            if value is None:
                continue
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    net = iterm.getNet()
                    loads = sum(1 for load in net.getITerms() if load.isInputSignal())
                    tie_nets[net.getName()] = {"net": net.getName(), "value": int(value), "cell": inst.getName(),
                                               "loads": loads, "room": max(0, fanout_limit - loads),
                                               "dont_touch": net.isDoNotTouch()}
        cells = []
        for inst in sorted(insts, key=lambda item: item.getName()):
            master = inst.getMaster().getName()
            if master in ties:
                continue
            inputs = {}
            clock = None
            used = False
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if net is not None and net.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isOutputSignal():
                    used |= net is not None and drives_logic(net)
                elif pin == clock_pins.get(master):
                    clock = net.getName() if net is not None else None
                elif iterm.isInputSignal() and not scan_input(iterm):
                    inputs[pin] = net.getName() if net is not None else None
                    used |= inputs[pin] not in tie_nets
            x, y = inst.getLocation()
            cells.append({"name": inst.getName(), "master": master, "at_um": [um(x), um(y)],
                          "status": inst.getPlacementStatus(), "dont_touch": inst.isDoNotTouch(), "free": not used,
                          "clock": clock,
                          "inputs": {pin: {"net": net, "value": tie_nets[net]["value"] if net in tie_nets else None}
                                     for pin, net in sorted(inputs.items())}})
        boxes = [inst.getBBox() for inst in insts]
        box = [um(min(b.xMin() for b in boxes)), um(min(b.yMin() for b in boxes)),
               um(max(b.xMax() for b in boxes)), um(max(b.yMax() for b in boxes))]
        result.append({"name": module, "box_um": box, "centre_um": [round((box[0] + box[2]) / 2, 3),
                                                                    round((box[1] + box[3]) / 2, 3)],
                       "cells": cells, "ties": sorted(tie_nets.values(), key=lambda tie: tie["net"])})
    return result


def report_spares(modules, path):
    free = {}
    for module in modules:
        for cell in module["cells"]:
            if cell["free"]:
                free[cell["master"]] = free.get(cell["master"], 0) + 1
        ties_text = ", ".join(f"{tie['net']} {tie['value']} ({tie['loads']} loads)" for tie in module["ties"])
        say(f"  {module['name']} at ({module['centre_um'][0]:.1f}, {module['centre_um'][1]:.1f}) um: "
            f"{len(module['cells'])} cells and {len(module['ties'])} ties, "
            f"{sum(cell['free'] for cell in module['cells'])} cells free; ties {ties_text}")
    say(f"{len(modules)} spare modules, {sum(free.values())} free cells: "
        + (", ".join(f"{count} {master}" for master, count in sorted(free.items())) or "none"))
    with open(path, "w") as handle:
        json.dump(modules, handle, indent=1)


# List the spare modules of a database and stop.
if sys.argv[1:2] == ["--spares"]:
    path = sys.argv[2] if len(sys.argv) > 2 else tcl("set eco(start)")
    design.readDb(path)
    say(f"spare modules of {path} ({design.getBlock().getName()})")
    report_spares(spare_modules(design.getBlock()), f"{out}/spares.json")
    sys.exit(0)


def source_value(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(WIDTH // 8), "little")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """Cells, pins and nets of one netlist, with each net's value over random source values."""

    def __init__(self):
        self.cell_type = {}
        self.cell_pins = {}
        self.driver = {}
        self.sinks = {}
        self.constant = {}
        self.port_of = {}
        self.values = {}

    def add_cell(self, name, master, pins):
        self.cell_type[name] = master
        self.cell_pins[name] = pins
        _, outputs = library.get(master, (True, {}))
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs or (master not in library and self.is_output(master, pin)):
                self.driver[net] = (name, pin)
            else:
                self.sinks.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        return pin in self.block_outputs.get(master, set())

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constant:
                self.values[current] = MASK if self.constant[current] else 0
                stack.pop()
                continue
            if current in self.port_of:
                self.values[current] = source_value(f"port {self.port_of[current]}")
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = source_value(f"undriven {current}")
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master = self.cell_type[cell]
            sequential, outputs = library.get(master, (True, {}))
            function = outputs.get(pin)
            if function is None:
                self.values[current] = source_value(f"cell {plain(cell)}/{pin}")
                stack.pop()
                continue
            names = function.co_names
            waiting = [self.cell_pins[cell].get(name) for name in names
                       if self.cell_pins[cell].get(name) not in self.values]
            waiting = [item for item in waiting if item is not None]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {}
            for name in names:
                connected = self.cell_pins[cell].get(name)
                inputs[name] = self.values[connected] if connected is not None else 0
            self.values[current] = eval(function, {}, inputs) & MASK
            stack.pop()
        return self.values[net]


# read the start database
design.readDb(tcl("set eco(start)"))
block = design.getBlock()
if block.getName() != top:
    sys.exit(f"eco patch: {tcl('set eco(start)')} holds {block.getName()}, not the level's top {top}")
base = Netlist()
base.block_outputs = {}
for lib in design.getDb().getLibs():
    for master in lib.getMasters():
        if master.getName() not in library:
            base.block_outputs[master.getName()] = {mterm.getName() for mterm in master.getMTerms()
                                                     if mterm.getIoType() == "OUTPUT"}
skipped_types = {"POWER", "GROUND"}
for inst in block.getInsts():
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in skipped_types:
            continue
        pins[iterm.getMTerm().getName()] = net.getName()
    base.add_cell(inst.getName(), inst.getMaster().getName(), pins)
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in skipped_types:
        continue
    if bterm.getIoType() == "INPUT":
        base.port_of[net.getName()] = bterm.getName()
say(f"start: {len(base.cell_type)} cells, {len(base.driver) + len(base.port_of)} driven nets")

# Note the start's spare modules, which the patch leaves alone.
spares = spare_modules(block)
report_spares(spares, f"{out}/2_spares.json")
spare_nets = {tie["net"] for module in spares for tie in module["ties"]}

# read the patched netlist
netlist = json.load(open(f"{out}/1_synth.json"))
module = netlist["modules"][top]
patched = Netlist()
patched.block_outputs = {}
for name, data in netlist["modules"].items():
    if name != top and name not in library:
        patched.block_outputs[name] = {pin for pin, direction in data.get("ports", {}).items()
                                       if direction.get("direction") == "output"}
bit_names = {}
for name, port in module["ports"].items():
    bits = port["bits"]
    for index, bit in enumerate(bits):
        label = f"{name}[{index}]" if len(bits) > 1 else name
        if isinstance(bit, str):
            continue
        bit_names[bit] = label
        if port["direction"] == "input":
            patched.port_of[bit] = label
for name, cell in module["cells"].items():
    master = cell["type"]
    pins = {}
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            label = f"{pin}[{index}]" if len(bits) > 1 else pin
            if isinstance(bit, str):
                key = f"constant {bit}"
                patched.constant[key] = bit == "1"
                bit = key
            pins[label] = bit
    if master not in library:
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                patched.block_outputs.setdefault(master, set()).update(
                    {label for label in pins if label == pin or label.startswith(pin + "[")})
    patched.add_cell(name, master, pins)
say(f"patched netlist: {len(patched.cell_type)} cells")

# Compare the flops' next states, and the ports and partition inputs, by their values over random sources.
flops = [name for name, master in patched.cell_type.items() if library.get(master, (False, {}))[0]
         and "D" in patched.cell_pins[name] and "Q" in patched.cell_pins[name]]
changed = []
added = []
for name in sorted(flops):
    inst = block.findInst(escaped(name))
    if inst is None:
        added.append(name)
        continue
    d_net = inst.findITerm("D").getNet()
    if d_net is None or patched.value(patched.cell_pins[name]["D"]) != base.value(d_net.getName()):
        changed.append(name)
    for pin in patched.cell_pins[name]:
        if pin in ("D", "Q", clock_pins.get(patched.cell_type[name])) or pin not in input_pins[patched.cell_type[name]]:
            continue
        base_net = inst.findITerm(pin).getNet() if inst.findITerm(pin) else None
        if pin in patched.cell_pins[name] and base_net is not None \
                and patched.value(patched.cell_pins[name][pin]) != base.value(base_net.getName()):
            sys.exit(f"eco patch: {name}/{pin} differs from the start, which the patch does not handle")
say(f"{len(flops)} flops: {len(changed)} with a new next state, {len(added)} new")
for name in changed + added:
    print(f"  {name}")

mismatches = 0
for bterm in block.getBTerms():
    if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
        continue
    bit = next((bit for bit, label in bit_names.items() if label == bterm.getName()), None)
    if bit is None or patched.value(bit) != base.value(bterm.getNet().getName()):
        if bterm.getName().split("[")[0] not in scan_ports:
            mismatches += 1
            print(f"  output {bterm.getName()} differs")
for name, master in patched.cell_type.items():
    if master in library:
        continue
    inst = block.findInst(escaped(name))
    for pin, net in patched.cell_pins[name].items():
        if pin in patched.block_outputs.get(master, set()):
            continue
        base_net = inst.findITerm(pin).getNet() if inst and inst.findITerm(pin) else None
        if base_net is None or patched.value(net) != base.value(base_net.getName()):
            if pin.split("[")[0] not in scan_ports:
                mismatches += 1
                print(f"  input {name}/{pin} differs")
if mismatches:
    sys.exit(f"eco patch: {mismatches} ports or partition inputs differ from the start")
say("every output port and partition input equals the start's")
if not changed and not added:
    for stale in ("2_patch.tcl", "scan_chains.rpt"):
        if os.path.exists(f"{out}/{stale}"):
            os.remove(f"{out}/{stale}")
    sys.exit("eco patch: no flop has a new next state and none is new, so the sources match the start and there is "
             "nothing to patch")

# Index the start's nets by value, leaving out clock, supply and spare tie nets.
by_value = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName() in spare_nets:
        continue
    name = net.getName()
    if name not in base.driver and name not in base.port_of:
        continue
    by_value.setdefault(base.value(name), []).append(name)


def inst_point(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Count the loads as the fanout limit does, leaving out antenna diodes, which drive nothing.
diodes = {lib_master.getName() for lib in design.getDb().getLibs() for lib_master in lib.getMasters()
          if not any(mterm.getIoType() == "OUTPUT" for mterm in lib_master.getMTerms())}
sink_count = {net.getName(): sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
                                 and iterm.getInst().getMaster().getName() not in diodes)
              + len([b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]) for net in block.getNets()}


def net_points(name):
    net = block.findNet(name)
    return [inst_point(iterm.getInst()) for iterm in net.getITerms()] or [
        (b.getBBox().xMin(), b.getBBox().yMin()) for b in net.getBTerms()]


def drive(name):
    """The size of the cell that drives a start net, 1 for a port."""
    net = block.findNet(name)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            size = iterm.getInst().getMaster().getName().rsplit("_", 1)[-1]
            return int(size) if size.isdigit() else 1
    return 1


def pick(candidates, target):
    """Of the start's nets with room for one more load, the one with the strongest driver, then the nearest, because
    every such net lies on the rank paths and a weak driver slows down with the new load."""
    def cost(name):
        near = min(distance(point, target) for point in net_points(name))
        full = sink_count.get(name, 0) >= fanout_limit
        return (full, -drive(name), near)
    return min(candidates, key=cost)


# new cells and edits
edits = []
new_nets = []
touched = set()
new_insts = {}
positions = {}
links = {}
counter = {"cell": 0, "net": 0, "tap": 0}
pinned = set()


def new_net():
    counter["net"] += 1
    name = f"{prefix}net_{counter['net']}"
    edits.append(f"eco_add_net {name}")
    new_nets.append(name)
    return name


def connect(inst_name, pin, net):
    edits.append(f"eco_connect {{{inst_name}}} {pin} {{{net}}}")
    links.setdefault(inst_name, []).append(net)
    if net in sink_count:
        sink_count[net] += 1
        touched.add(net)


flop_of = {}
made = {}
for name in added:
    master = scan_masters.get(patched.cell_type[name])
    if master is None:
        sys.exit(f"eco patch: no scan flop listed for {patched.cell_type[name]}")
    inst_name = escaped(name)
    new_insts[inst_name] = master
    edits.append(f"eco_add_inst {{{inst_name}}} {master}")
    q_net = new_net()
    connect(inst_name, "Q", q_net)
    sink_count[q_net] = 0
    flop_of[patched.cell_pins[name]["Q"]] = q_net
    made[patched.value(patched.cell_pins[name]["Q"])] = q_net
realized = {}


taps = {}
removed = []


def tapped(net):
    """A buffer beside the driver of a start net, so that the new logic loads the net with one pin only there."""
    if net not in sink_count or net in new_nets or net in flop_of.values():
        return net
    if net in taps:
        return taps[net]
    start_net = block.findNet(net)
    drivers = [iterm.getInst() for iterm in start_net.getITerms() if iterm.isOutputSignal()]
    if drivers:
        point = inst_point(drivers[0])
    else:
        box = start_net.getBTerms()[0].getBBox()
        point = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    counter["tap"] += 1
    inst_name = f"{prefix}tap_{counter['tap']}"
    new_insts[inst_name] = tap_master
    edits.append(f"eco_add_inst {inst_name} {tap_master}")
    result = new_net()
    sink_count[result] = 0
    connect(inst_name, tap_output, result)
    connect(inst_name, tap_input, net)

    # On a net that already drives the most loads allowed, let the buffer take over one of them, a scan input if
    # there is one, since the buffer counts as a load too.
    if sink_count[net] > fanout_limit:
        loads = [iterm for iterm in start_net.getITerms() if iterm.isInputSignal()
                 and iterm.getInst().getName() not in removed]
        moved = min(loads, key=lambda iterm: (iterm.getMTerm().getName() != "SCD",
                                              -distance(inst_point(iterm.getInst()), point)))
        edits.append(f"eco_disconnect {{{moved.getInst().getName()}}} {moved.getMTerm().getName()}")
        sink_count[net] -= 1
        connect(moved.getInst().getName(), moved.getMTerm().getName(), result)
    positions[inst_name] = point
    pinned.add(inst_name)
    taps[net] = result
    return result


def realize(net, target):
    """A start net equal to the patched net, or new cells that make it."""
    if net in realized:
        return realized[net]
    if net in flop_of:
        return flop_of[net]
    if net in patched.port_of:
        result = block.findBTerm(patched.port_of[net]).getNet().getName()
        realized[net] = result
        return result
    if net in patched.driver:
        cell, pin = patched.driver[net]
        if library.get(patched.cell_type[cell], (True, {}))[1].get(pin) is None and cell not in added:
            inst = block.findInst(escaped(cell))
            if inst is None or inst.findITerm(pin).getNet() is None:
                sys.exit(f"eco patch: {cell}/{pin} has no counterpart in the start")
            result = inst.findITerm(pin).getNet().getName()
            realized[net] = result
            return result
    value = patched.value(net)
    if value in made:
        realized[net] = made[value]
        return made[value]
    candidates = by_value.get(value)
    if candidates:
        result = pick(candidates, target)
        realized[net] = result
        return result
    if net not in patched.driver:
        sys.exit(f"eco patch: net {net} has no driver and no counterpart")
    cell, pin = patched.driver[net]
    if patched.cell_type[cell] in buffers:
        result = realize(patched.cell_pins[cell]["A"], target)
        realized[net] = result
        return result
    counter["cell"] += 1
    inst_name = f"{prefix}cell_{counter['cell']}"
    master = patched.cell_type[cell]
    new_insts[inst_name] = master
    edits.append(f"eco_add_inst {inst_name} {master}")
    result = new_net()
    sink_count[result] = 0
    realized[net] = result
    made[value] = result
    positions[inst_name] = target
    connect(inst_name, pin, result)
    for input_pin, input_net in sorted(patched.cell_pins[cell].items()):
        if input_pin == pin:
            continue
        connect(inst_name, input_pin, tapped(realize(input_net, target)))
    return result


# Rebuild each changed flop's next state beside it, and each new flop's beside the flops that it feeds.
old_d_nets = []
for name in changed:
    inst = block.findInst(escaped(name))
    target = inst_point(inst)
    old = inst.findITerm("D").getNet().getName()
    old_d_nets.append(old)
    sink_count[old] -= 1
    edits.append(f"eco_disconnect {{{escaped(name)}}} D")
    connect(escaped(name), "D", realize(patched.cell_pins[name]["D"], target))
changed_points = [inst_point(block.findInst(escaped(name))) for name in changed]
centre = (sum(p[0] for p in changed_points) // max(1, len(changed_points)),
          sum(p[1] for p in changed_points) // max(1, len(changed_points)))
for name in added:
    positions[escaped(name)] = centre
    connect(escaped(name), "D", realize(patched.cell_pins[name]["D"], centre))

# Sweep the gates that fed only the old next states.
queue = list(old_d_nets)
while queue:
    name = queue.pop()
    net = block.findNet(name)
    if sink_count.get(name, 0) > 0 or net.getBTerms():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        continue
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if master not in library or library[master][0] or inst.getName() in removed:
        continue
    others = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
              and iterm.getNet().getName() != name and sink_count.get(iterm.getNet().getName(), 0) > 0]
    if others:
        continue
    removed.append(inst.getName())
    edits.append(f"eco_remove_inst {{{inst.getName()}}} {{{name}}}")
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            input_name = iterm.getNet().getName()
            sink_count[input_name] -= 1
            touched.add(input_name)
            queue.append(input_name)
say(f"{counter['cell']} new gates, {counter['tap']} tap buffers, {len(added)} new flops, {len(removed)} gates swept")

# Place each new cell at the weighted centre of its nets, each net counting once and less the more pins it has, so
# that a net with many new loads does not pull each of them away from the flop that it serves.
def settle():
    fixed = {}
    for net in touched | set(old_d_nets):
        if block.findNet(net) is not None:
            fixed[net] = [inst_point(iterm.getInst()) for iterm in block.findNet(net).getITerms()
                          if iterm.getInst().getName() not in removed and iterm.getInst().getName() not in new_insts]
    members = {}
    for inst_name, nets in links.items():
        for net in nets:
            members.setdefault(net, set()).add(inst_name)
    for inst_name in new_insts:
        positions.setdefault(inst_name, centre)
    for _ in range(100):
        for inst_name in new_insts:
            if inst_name in pinned:
                continue
            total_x = total_y = total_weight = 0.0
            for net in set(links.get(inst_name, [])):
                points = list(fixed.get(net, []))
                for other in members.get(net, ()):
                    if other == inst_name or (net in fixed and other not in new_insts):
                        continue
                    points.append(positions[other] if other in new_insts else inst_point(block.findInst(other)))
                if not points:
                    continue
                weight = 1.0 / len(points)
                total_x += weight * sum(point[0] for point in points) / len(points)
                total_y += weight * sum(point[1] for point in points) / len(points)
                total_weight += weight
            if total_weight:
                positions[inst_name] = (int(total_x / total_weight), int(total_y / total_weight))
    return fixed, members


settle()

# Follow each scan chain from its input port through its flops and any buffers between them. Search to any depth,
# because hold repair put more than 16 delay cells between two flops of a partition's chain.
def next_flop(net):
    level = [net]
    seen = set()
    while level:
        following = []
        for current in level:
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD":
                    return inst
                master = inst.getMaster().getName()
                if master in buffers:
                    outputs = [o for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
                    following.extend(o.getNet() for o in outputs)
        level = following
    return None


def chain_flops(chain):
    net = block.findBTerm(f"{tcl('set scan(in_port)')}[{chain}]").getNet()
    members = []
    while True:
        flop = next_flop(net)
        if flop is None:
            return members
        members.append(flop)
        net = flop.findITerm("Q").getNet()


chains = int(tcl("set scan(chains)"))
lengths = {}
members = {}
for chain in range(chains):
    members[chain] = chain_flops(chain)
    lengths[chain] = len(members[chain])
say("chains at the start: " + " ".join(f"{chain}:{lengths[chain]}" for chain in range(chains)))
report_lines = {}
for line in open(os.path.join(tcl("set eco(start_dir)"), "scan_chains.rpt")):
    fields = line.split()
    report_lines[int(fields[0])] = fields
    if int(fields[1]) != lengths[int(fields[0])]:
        sys.exit(f"eco patch: chain {fields[0]} holds {lengths[int(fields[0])]} flops, the report says {fields[1]}")

# Find the leaf nets of the main tree that can take one more flop.
leaves = {}
for inst in block.getInsts():
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None or inst.getMaster().findMTerm("SCD") is None:
        continue
    leaves.setdefault(clock.getNet().getName(), []).append(inst)
open_leaves = {}
for leaf, sinks in leaves.items():
    driver = [iterm for iterm in block.findNet(leaf).getITerms() if iterm.isOutputSignal()]
    if driver and driver[0].getInst().getMaster().getName() in buffers and sink_count.get(leaf, 0) < fanout_limit:
        open_leaves[leaf] = [inst_point(sink) for sink in sinks]


def nearest_leaf(point):
    return min((min(distance(sink, point) for sink in sinks), leaf) for leaf, sinks in open_leaves.items())


# Put each new flop beside a flop of a leaf net with room, and into its own shortest chain ahead of a flop with room
# on its enable net. Flops, leaves and chains are matched for the least sum of the distance from each new flop's cone
# and, counted twice, the scan wire, because a branch on a clock leaf would move the clock of the leaf's own flops.
shortest = min(lengths.values())
free_chains = [chain for chain in range(chains) if lengths[chain] == shortest]
if len(free_chains) < len(added):
    sys.exit(f"eco patch: {len(added)} new flops and only {len(free_chains)} chains of {shortest}")
room = {chain: [(inst_point(member), member) for member in members[chain][1:]
                if sink_count.get(member.findITerm("SCE").getNet().getName(), 0) < fanout_limit]
        for chain in free_chains}
options = {}
for name in added:
    wanted = positions[escaped(name)]
    for chain in free_chains:
        best = None
        for leaf, sinks in open_leaves.items():
            point = min(sinks, key=lambda sink: distance(sink, wanted))
            if best is not None and distance(point, wanted) >= best[0]:
                continue
            scan_point, member = min(room[chain], key=lambda item: distance(item[0], point))
            score = distance(point, wanted) + 2 * distance(scan_point, point)
            if best is None or score < best[0]:
                best = (score, member, leaf, point)
        if best is not None:
            options[name, chain] = best
choices = [dict(zip(added, chains_picked)) for chains_picked in itertools.permutations(free_chains, len(added))
           if all((name, chain) in options for name, chain in zip(added, chains_picked))
           and len({options[name, chain][2] for name, chain in zip(added, chains_picked)}) == len(added)]
if not choices:
    sys.exit("eco patch: no chains and leaf nets can take the new flops")
choice = min(choices, key=lambda pairs: sum(options[name, chain][0] for name, chain in pairs.items()))
for name in added:
    inst_name = escaped(name)
    chain = choice[name]
    _, member, leaf, point = options[name, chain]
    scan_in = member.findITerm("SCD").getNet().getName()
    enable = member.findITerm("SCE").getNet().getName()
    edits.append(f"eco_disconnect {{{member.getName()}}} SCD")
    sink_count[scan_in] -= 1
    connect(inst_name, "SCD", scan_in)
    connect(inst_name, "SCE", enable)
    connect(member.getName(), "SCD", flop_of[patched.cell_pins[name]["Q"]])
    connect(inst_name, "CLK", leaf)
    resets = by_value.get(patched.value(patched.cell_pins[name]["RESET_B"]))
    if not resets:
        sys.exit(f"eco patch: the reset of {name} has no counterpart in the start")
    connect(inst_name, "RESET_B", pick(resets, point))
    report_lines[chain][1] = str(lengths[chain] + 1)
    wanted = positions[inst_name]
    positions[inst_name] = point
    pinned.add(inst_name)
    micron = design.micronToDBU(1)
    say(f"{name} is clocked from {leaf} beside its flops, {distance(point, wanted) / micron:.0f} um from its cone, "
        f"and goes into chain {chain} ahead of {member.getName()}, {distance(inst_point(member), point) / micron:.0f} um away")

# Place the rest again around the flops, and report the planned wire of the new and changed nets.
fixed, net_members = settle()
spans = []
for net, members in net_members.items():
    points = [positions[m] if m in new_insts else inst_point(block.findInst(m)) for m in members]
    points += fixed.get(net, [])
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    spans.append(((max(xs) - min(xs) + max(ys) - min(ys)) / design.micronToDBU(1), net))
spans.sort(reverse=True)
say(f"planned half-perimeter of the new and changed nets: {sum(span for span, _ in spans):.0f} um in all, "
    + ", ".join(f"{net} {span:.0f} um" for span, net in spans[:4]))
for inst_name in new_insts:
    x, y = positions[inst_name]
    edits.append(f"eco_place {{{inst_name}}} {x} {y}")

# write the edit script, the chain report and the figures
with open(f"{out}/2_patch.tcl", "w") as script:
    script.write("# Written by flow/eco_patch.py from the patched netlist and the start database\n")
    script.write("\n".join(edits) + "\n")
    script.write(f"set eco_new_nets {{{' '.join(new_nets)}}}\n")
    script.write(f"set eco_touched_nets {{{' '.join(sorted(n for n in touched if block.findNet(n)))}}}\n")
with open(f"{out}/scan_chains.rpt", "w") as report:
    for chain in range(chains):
        report.write(" ".join(report_lines[chain]) + "\n")
figures = {"flops_changed": len(changed), "flops_added": len(added), "gates_added": counter["cell"],
           "tap_buffers": counter["tap"], "gates_removed": len(removed), "nets_added": len(new_nets),
           "nets_touched": len(touched), "spare_modules": len(spares)}
json.dump(dict(figures, removed=sorted(plain(name) for name in removed), added_flops=added),
          open(f"{out}/2_patch.json", "w"), indent=2)
say(", ".join(f"{key} {value}" for key, value in figures.items()))
