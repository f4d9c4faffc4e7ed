# ECO 2 mapping onto spare cells
import itertools
import json
import math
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


def setting(name):
    return tcl(f"set link({name})")


def say(text):
    print(f"link map: {text}", flush=True)


def fail(text):
    sys.exit(f"link map: {text}")


tcl(f"read_db {setting('start')}")
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
prefix = setting("prefix")
kept_layers = set(setting("kept_layers").split())


# read cell functions
def read_functions(path):
    text = open(path).read()
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    functions = {}
    for index, (begin, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[begin:end]
        if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*\(", body):
            continue
        pins = [(found.start(), found.group(1)) for found in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)]
        for number, (pin_begin, pin_name) in enumerate(pins):
            pin_body = body[pin_begin:pins[number + 1][0] if number + 1 < len(pins) else len(body)]
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if function and re.search(r'direction\s*:\s*"?output', pin_body):
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "ONES", expression)
                functions[name, pin_name] = compile(expression, f"{name}/{pin_name}", "eval")
    return functions


functions = read_functions(tcl("set kit(lib,slow)"))
say(f"{len({cell for cell, _ in functions})} combinational cells read from the slow Liberty")


# find objects by name
def register(name, bit=None):
    pattern = re.escape(name) + (rf"\\\[{bit}\\\]" if bit is not None else "") + r"\$_"
    found = [inst for inst in block.getInsts() if re.match(pattern, inst.getName())]
    if len(found) != 1:
        fail(f"{len(found)} registers match {name}{'' if bit is None else f'[{bit}]'}")
    return found[0]


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {name}")
    return iterm


def net_of(inst, name):
    net = pin(inst, name).getNet()
    if net is None:
        fail(f"{inst.getName()}/{name} is not connected")
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def wire_layers(net):
    wire = net.getWire()
    layers = set()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif kind == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getName())
        elif kind == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getName())
    return layers



def tappable(net):
    """A start net can take a new pin when none of its wire lies on a kept layer."""
    touched = {layer for layer in wire_layers(net) if any(layer.startswith(kept) for kept in kept_layers)}
    return not touched


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# Tap a net only below the kit's fanout limit, counting the new pin.
fanout_limit = int(setting("fanout_limit"))


def has_room(net):
    return len(sinks(net)) < fanout_limit


def nearest_copy(net, place):
    """The net or a buffered copy of it, with room for a pin and no wire on a kept layer, nearest the place."""
    copies, level = [], [net]
    while level:
        following = []
        for current in level:
            copies.append(current)
            for iterm in sinks(current):
                if re.match(r"sg13g2_buf_\d+$", iterm.getInst().getMaster().getName()):
                    following.append(iterm.getInst().findITerm("X").getNet())
        level = [copy for copy in following if copy is not None]
    usable = [copy for copy in copies if has_room(copy) and tappable(copy)]
    if not usable:
        fail(f"neither {net.getName()} nor a buffered copy of it can take a pin")
    return min(usable, key=lambda copy: min(distance(centre(iterm.getInst()), place) for iterm in copy.getITerms()))


# spare modules
SPARE = re.compile(r"^(spare_\d+)_([a-z0-9]+(?:_[a-z0-9]+)*?)_(\d+)$")
modules = {}
for inst in block.getInsts():
    found = SPARE.match(inst.getName())
    if found:
        modules.setdefault(found.group(1), {})[inst.getMaster().getName()] = inst
if not modules:
    fail("the start has no spare modules")
module_places = {name: tuple(sum(centre(inst)[axis] for inst in cells.values()) / len(cells) for axis in (0, 1))
                 for name, cells in modules.items()}
say(f"{len(modules)} spare modules in the start")
used = {}


def take(module, master, role):
    inst = modules[module].get(master)
    if inst is None or inst.getName() in used:
        fail(f"module {module} has no free {master} for {role}")
    used[inst.getName()] = role
    return inst


def free(module, master):
    inst = modules[module].get(master)
    return inst is not None and inst.getName() not in used


def nearest_modules(place, masters):
    ranked = sorted(modules, key=lambda name: distance(module_places[name], place))
    return [name for name in ranked if all(free(name, master) for master in masters)]


# edits, applied by the route stage inside the router's incremental mode
edits = []
new_nets = []


def connect(inst, pin_name, net_name):
    edits.append(("connect", inst.getName(), pin_name, net_name))


def new_net(name):
    net_name = prefix + name
    if block.findNet(net_name) is not None or net_name in new_nets:
        fail(f"net {net_name} exists already")
    new_nets.append(net_name)
    return net_name


# registered write and address
write = register(setting("write"))
address = [register(setting("address"), bit) for bit in range(8)]
write_net = net_of(write, "Q")
address_nets = [net_of(flop, "Q") for flop in address]
config_place = tuple(sum(centre(flop)[axis] for flop in [write] + address) / 9 for axis in (0, 1))
say(f"write {write_net.getName()}, address {', '.join(net.getName() for net in address_nets)}")


# simulate the decode cone over every write and address value
WIDTH = 512
ONES = (1 << WIDTH) - 1
variables = {}
for index, net in enumerate(address_nets + [write_net]):
    variables[net.getName()] = sum(1 << value for value in range(WIDTH) if value >> index & 1)
target = sum(1 << value for value in range(WIDTH) if value >> 8 & 1 and value & 0xFF == int(setting("address_value")))
tables = dict(variables)
drivers = {}
frontier = list(address_nets + [write_net])
for depth in range(5):
    following = []
    for net in frontier:
        for iterm in sinks(net):
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            outputs = [output for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
            for output in outputs:
                key = (master, output.getMTerm().getName())
                if key not in functions or output.getNet().getName() in tables:
                    continue
                values = {}
                for input_iterm in inst.getITerms():
                    if not input_iterm.isInputSignal():
                        continue
                    input_net = input_iterm.getNet()
                    if input_net is None or input_net.getName() not in tables:
                        break
                    values[input_iterm.getMTerm().getName()] = tables[input_net.getName()]
                else:
                    values["ONES"] = ONES
                    tables[output.getNet().getName()] = eval(functions[key], {}, values) & ONES
                    drivers[output.getNet().getName()] = inst
                    following.append(output.getNet())
    frontier = following
say(f"{len(tables) - len(variables)} nets of the decode cone depend on the write and address alone")

# Prefer start nets near the config registers that can take a pin, and keep the search small.
candidates = []
for name, table in tables.items():
    net = block.findNet(name)
    if not tappable(net) or not has_room(net):
        continue
    place = centre(drivers[name]) if name in drivers else config_place
    candidates.append((name, table, place))
say(f"{len(candidates)} start nets can feed the decode")


# Search the smallest decode: a start net, or one or two spare gates over start nets.
GATES = {
    "sg13g2_inv_1": (("A",), lambda a: ~a & ONES),
    "sg13g2_nand2_1": (("A", "B"), lambda a, b: ~(a & b) & ONES),
    "sg13g2_nor2_1": (("A", "B"), lambda a, b: ~(a | b) & ONES),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), lambda a, b, c: ~((a & b) | c) & ONES),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), lambda a, b, c: ~((a | b) & c) & ONES),
}
OUTPUT = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_a21oi_1": "Y",
          "sg13g2_o21ai_1": "Y"}


def decode_cost(used_nets):
    return sum(distance(place, config_place) for _, _, place in used_nets)


def single_gates(pool):
    for master, (pins, gate) in GATES.items():
        for chosen in itertools.permutations(pool, len(pins)):
            if len(pins) == 2 and chosen[0][0] > chosen[1][0]:
                continue
            yield master, chosen, gate(*(table for _, table, _ in chosen))


decode = None
for name, table, place in candidates:
    if table in (target, ~target & ONES):
        decode = ("net", name, table == target)
        break
if decode is None:
    best = None
    for master, chosen, table in single_gates(candidates):
        if table in (target, ~target & ONES):
            cost = decode_cost(chosen)
            if best is None or cost < best[0]:
                best = (cost, ("gate", master, chosen, table == target))
    decode = best[1] if best else None
if decode is None:
    # Two gates: the second is a NAND2 or NOR2 over the first's output and a start net, so that the first's output
    # must equal the target wherever the start net leaves the second gate open.
    firsts = {}
    for master, chosen, table in single_gates(candidates):
        cost = decode_cost(chosen)
        if table not in firsts or cost < firsts[table][0]:
            firsts[table] = (cost, master, chosen)
    say(f"{len(firsts)} functions from one spare gate")
    best = None
    for second in ("sg13g2_nand2_1", "sg13g2_nor2_1"):
        for other in candidates:
            for table, (cost, master, chosen) in firsts.items():
                joined = table & other[1] if second == "sg13g2_nand2_1" else table | other[1]
                if joined not in (target, ~target & ONES):
                    continue
                cost += distance(other[2], config_place)
                if best is None or cost < best[0]:
                    best = (cost, ("two", master, chosen, second, other))
    decode = best[1] if best else None
if decode is None:
    fail("no decode of the address from start nets with two spare gates")


# place the decode in the modules nearest the config registers
def gate_output(module_master, chosen, role):
    module = nearest_modules(config_place, [module_master])[0]
    inst = take(module, module_master, role)
    output = new_net(role)
    for pin_name, (name, _, _) in zip(GATES[module_master][0], chosen):
        connect(inst, pin_name, name)
    connect(inst, OUTPUT[module_master], output)
    return output, tables_of(chosen, module_master)


def tables_of(chosen, master):
    return GATES[master][1](*(table for _, table, _ in chosen))


taps = set()
if decode[0] == "net":
    select, select_table = decode[1], tables[decode[1]]
    taps.add(select)
elif decode[0] == "gate":
    select, select_table = gate_output(decode[1], decode[2], "address_match")
    taps.update(name for name, _, _ in decode[2])
else:
    first, first_table = gate_output(decode[1], decode[2], "address_part")
    pool = [(first, first_table, config_place), decode[4]]
    select, select_table = gate_output(decode[3], pool, "address_match")
    taps.update(name for name, _, _ in decode[2])
    taps.add(decode[4][0])
if select_table not in (target, ~target & ONES):
    fail("the decode does not give the address match")
select_high = select_table == target
if decode[0] == "net":
    decode_text = f"start net {decode[1]}"
elif decode[0] == "gate":
    decode_text = f"{decode[1]} on {', '.join(name for name, _, _ in decode[2])}"
else:
    decode_text = (f"{decode[3]} on {decode[4][0]} and {decode[1]} on "
                   f"{', '.join(name for name, _, _ in decode[2])}")
say(f"write to 0x{int(setting('address_value')):02x} decoded by {decode_text}, on {select}, "
    f"{'high' if select_high else 'low'} on a match")


# find a reset net of a group of registers near a place
def reset_net(register_prefix, place):
    best = None
    for inst in block.getInsts():
        if not inst.getName().startswith(register_prefix) or inst.findITerm("RESET_B") is None:
            continue
        net = inst.findITerm("RESET_B").getNet()
        if net is None or not tappable(net) or not has_room(net):
            continue
        gap = min(distance(centre(iterm.getInst()), place) for iterm in net.getITerms())
        if best is None or gap < best[0]:
            best = (gap, net.getName())
    if best is None:
        fail(f"no reset net of {register_prefix} can take a pin")
    taps.add(best[1])
    return best[1]


# Classify a register's loads by the registers that they reach: only those of the edge window follow the new flop.
def is_buffer(inst):
    master = inst.getMaster().getName()
    return re.match(r"sg13g2_buf_\d+$", master) is not None


def reached(iterm, limit=40):
    seen, flops = set(), set()
    level = [iterm.getInst()]
    for _ in range(limit):
        following = []
        for inst in level:
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            if inst.getMaster().isSequential() if hasattr(inst.getMaster(), "isSequential") else False:
                flops.add(inst.getName())
                continue
            if inst.findITerm("CLK") is not None or inst.getMaster().getType() == "BLOCK":
                flops.add(inst.getName())
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    following.extend(load.getInst() for load in sinks(output.getNet()))
        level = following
        if not level:
            break
    else:
        fail(f"the loads of {iterm.getInst().getName()} run deeper than {limit} cells")
    return flops


def split_loads(net, window_prefix, receiver_prefix):
    moved, kept = [], []
    for iterm in sinks(net):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() in ("SCD", "SCE"):
            kept.append(iterm)
            continue
        flops = reached(iterm)
        window = any(name.startswith(window_prefix) for name in flops)
        receiver = any(name.startswith(receiver_prefix) for name in flops)
        if window and not receiver:
            moved.append(iterm)
        elif receiver and not window:
            kept.append(iterm)
        elif window and is_buffer(inst):
            inner_moved, inner_kept = split_loads(inst.findITerm("X").getNet(), window_prefix, receiver_prefix)
            moved += inner_moved
            kept += inner_kept
        else:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} reaches "
                 f"{'both the edge window and the receiver' if window else 'neither the edge window nor the receiver'}")
    return moved, kept


# LINK bits beside the config registers
sides = setting("sides").split()
link_bits = {}
link_flops = {}
for bit, side in enumerate(sides):
    data = register(setting("data"), bit)
    module = nearest_modules(config_place, ["sg13g2_sdfrbpq_1", "sg13g2_mux2_1", "sg13g2_buf_4"])[0]
    data_net = nearest_copy(net_of(data, "Q"), module_places[module])
    flop = take(module, "sg13g2_sdfrbpq_1", f"LINK bit {bit}, {side} tag check off")
    select_mux = take(module, "sg13g2_mux2_1", f"LINK bit {bit} write")
    next_state = new_net(f"{side}_check_off_next")

    # Keep the flop's output on its chain net, which gains the bit's loads.
    check_off_net = net_of(flop, "Q")
    if not tappable(check_off_net) or len(sinks(check_off_net)) + 2 > fanout_limit:
        fail(f"{check_off_net.getName()} cannot take the bit's loads")
    check_off = check_off_net.getName()
    taps.add(check_off)
    connect(select_mux, "A0" if select_high else "A1", check_off)
    connect(select_mux, "A1" if select_high else "A0", data_net.getName())
    connect(select_mux, "S", select)
    connect(select_mux, "X", next_state)
    connect(flop, "D", next_state)
    connect(flop, "RESET_B", reset_net(setting("config_reset"), module_places[module]))
    taps.add(data_net.getName())
    link_bits[side] = (module, check_off)
    link_flops[side] = flop.getName()
    say(f"LINK bit {bit} ({side}) in {module}: {flop.getName()}, {select_mux.getName()}, data {data_net.getName()}")


# window mismatch flop beside each link receiver
windows = {}
window_flops = {}
for side in sides:
    mismatch = register(setting(f"mismatch,{side}"))
    place = centre(mismatch)
    module = nearest_modules(place, ["sg13g2_sdfrbpq_1", "sg13g2_inv_1", "sg13g2_nor2_1"])[0]
    flop = take(module, "sg13g2_sdfrbpq_1", f"{side} window mismatch")
    invert = take(module, "sg13g2_inv_1", f"{side} tag differs, inverted")
    gate = take(module, "sg13g2_nor2_1", f"{side} window mismatch next state")
    differs = net_of(mismatch, "D")
    if not tappable(differs) or not has_room(differs):
        fail(f"{differs.getName()} cannot take a pin")
    taps.add(differs.getName())
    inverted = new_net(f"{side}_tag_match")
    window_next = new_net(f"{side}_window_mismatch_next")
    window_net = net_of(flop, "Q")
    if not tappable(window_net):
        fail(f"{window_net.getName()} has wire on a kept layer")
    window = window_net.getName()
    taps.add(window)
    connect(invert, "A", differs.getName())
    connect(invert, "Y", inverted)
    connect(gate, "A", inverted)
    connect(gate, "Y", window_next)
    connect(flop, "D", window_next)
    connect(flop, "RESET_B", reset_net(setting(f"receiver,{side}"), module_places[module]))
    moved, kept = split_loads(net_of(mismatch, "Q"), setting(f"window,{side}"), setting(f"receiver,{side}"))
    if not moved:
        fail(f"no load of {mismatch.getName()} belongs to the edge window")
    if len(sinks(window_net)) + len(moved) > fanout_limit:
        fail(f"{window} cannot take the edge window's {len(moved)} loads")
    for iterm in moved:
        connect(iterm.getInst(), iterm.getMTerm().getName(), window)
        taps.add(iterm.getNet().getName())
    windows[side] = (module, gate)
    window_flops[side] = (flop.getName(), mismatch.getName())
    say(f"{side} window mismatch in {module}: {flop.getName()} from {differs.getName()}, "
        f"{len(moved)} loads moved, {len(kept)} kept on {mismatch.getName()}")


# repeat each bit along the band
repeater, repeater_input, repeater_output = setting("repeater").split()
span = float(setting("repeater_span_um"))
for side in sides:
    start_module, check_off = link_bits[side]
    end_module, gate = windows[side]
    start, end = module_places[start_module], module_places[end_module]
    length = distance(start, end)
    count = max(1, math.ceil(length / span))
    chain = [start_module]
    for step in range(1, count):
        point = tuple(start[axis] + (end[axis] - start[axis]) * step / count for axis in (0, 1))
        chain.append(nearest_modules(point, [repeater])[0])
    net = check_off
    for index, module in enumerate(chain):
        buffer = take(module, repeater, f"{side} check off repeater {index + 1}")
        following = new_net(f"{side}_check_off_{index + 1}")
        connect(buffer, repeater_input, net)
        connect(buffer, repeater_output, following)
        net = following
    connect(gate, "B", net)
    places = [module_places[module] for module in chain] + [end]
    spans = [distance(first, second) for first, second in zip(places, places[1:])]
    say(f"{side} bit: {length:.0f} um from {start_module} to {end_module}, {len(chain)} repeaters in "
        f"{', '.join(chain)}, spans {', '.join(f'{value:.0f}' for value in spans)} um")


# write the edits, the used spares and the figures
tie_nets = set()
for name in used:
    for iterm in block.findInst(name).getITerms():
        net = iterm.getNet()
        if net is not None and re.match(r"^spare_\d+_(lo|hi)_\d+$", net.getName()):
            tie_nets.add(net.getName())
with open(os.path.join(out, "2_map.tcl"), "w") as handle:
    handle.write("# Generated by flow/link_map.py: the change's edits on the start\n")
    handle.write("set block [ord::get_db_block]\n")
    for name in sorted(tie_nets):
        handle.write(f"[$block findNet {{{name}}}] setDoNotTouch 0\n")
    for name in sorted(used):
        handle.write(f"[$block findInst {{{name}}}] setDoNotTouch 0\n")
    for name in new_nets:
        handle.write(f"odb::dbNet_create $block {{{name}}}\n")
    for _, inst, pin_name, net in edits:
        handle.write(f"link_connect {{{inst}}} {pin_name} {{{net}}}\n")
    for name in sorted(tie_nets):
        handle.write(f"[$block findNet {{{name}}}] setDoNotTouch 1\n")
    for name in sorted(used):
        if block.findInst(name).isDoNotTouch():
            handle.write(f"[$block findInst {{{name}}}] setDoNotTouch 1\n")
with open(os.path.join(out, "spares_used.txt"), "w") as handle:
    handle.write("# Generated by flow/link_map.py: spare cells that the change uses\n")
    for name, role in sorted(used.items()):
        handle.write(f"{name}  # {role}\n")
with open(os.path.join(out, "2_paths.tcl"), "w") as handle:
    handle.write("# Generated by flow/link_map.py: the change's paths, as label, from, through and to pins\n")
    handle.write("set link_paths {\n")
    for side in sides:
        link_flop = link_flops[side]
        window_flop, mismatch = window_flops[side]
        rows = [(f"{side} LINK bit next state", "", "", f"{link_flop}/D"),
                (f"{side} LINK bit to the window flop", f"{link_flop}/CLK", "", f"{window_flop}/D"),
                (f"{side} window flop next state", "", "", f"{window_flop}/D"),
                (f"{side} edge window from the window flop", f"{window_flop}/CLK", "", ""),
                (f"{side} mismatch_q next state", "", "", f"{mismatch}/D"),
                (f"{side} paths from mismatch_q", f"{mismatch}/CLK", "", "")]
        for row in rows:
            handle.write("    " + " ".join("{" + field + "}" for field in row) + "\n")
    handle.write("}\n")
figures = {"decode": decode_text, "used_spares": used, "new_nets": new_nets, "tapped_nets": sorted(taps), "tie_nets": sorted(tie_nets),
           "edits": len(edits)}
with open(os.path.join(out, "2_map.json"), "w") as handle:
    json.dump(figures, handle, indent=2)
say(f"{len(used)} spare cells, {len(new_nets)} new nets, {len(taps)} start nets tapped, {len(tie_nets)} tie nets "
    f"freed, {len(edits)} pin edits")
