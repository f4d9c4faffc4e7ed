#!/usr/bin/env python3
# Power by unit
#
# Run with openroad -python. Sums sign-off's instance power table by unit and by class. A cell whose name starts
# with a unit's instance name belongs to that unit, and a register of the level's own module to 'level'. A clock tree cell is shared out over the units of the registers
# and gates below it, and any other unnamed cell over the units of the named cells that its output reaches through
# unnamed logic.

import argparse
import collections
import csv
import sys

import odb

FLOP_PREFIXES = ("sg13g2_sdfrbpq", "sg13g2_dfrbpq", "sg13g2_sdfbbp", "sg13g2_dfrbp", "sg13g2_dllrq")
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp", "sg13g2_tie")


def say(text):
    print(f"power units: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def cell_class(master):
    if master.startswith("RM_") or master == "stub_finder":
        return "macros"
    if master.startswith(FLOP_PREFIXES):
        return "flip-flops"
    if master in GATE_CELLS:
        return "clock gates"
    if master.startswith(FILL_PREFIXES):
        return "fill and ties"
    return "logic"


def loads(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() != "OUTPUT" or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if load.getIoType() == "INPUT" and load.getInst().getName() != inst.getName():
                yield load.getInst()


def drives_nothing(inst):
    return not any(iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None for iterm in inst.getITerms())


def is_clock_cell(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            if iterm.getNet().getSigType() == "CLOCK":
                return True
    return False


# Share a cell out over the units below it: registers and gates for the clock tree, named cells for logic.
def shares(inst, cache, clock, depth=0):
    key = (inst.getName(), clock)
    if key in cache:
        return cache[key]
    cache[key] = collections.Counter()
    total = collections.Counter()
    if depth < 40:
        for load in loads(inst):
            if drives_nothing(load) and not load.getMaster().isSequential():
                continue
            unit = unit_of(load.getName())
            master = load.getMaster().getName()
            if clock and is_clock_cell(load) and master not in GATE_CELLS:
                total.update(shares(load, cache, clock, depth + 1))
            elif unit:
                total[unit] += 1
            elif not clock and depth < 6:
                total.update(shares(load, cache, clock, depth + 1))
            else:
                total["level"] += 1
    weight = sum(total.values())
    result = collections.Counter({unit: count / weight for unit, count in total.items()}) if weight else \
        collections.Counter({"level": 1.0})
    cache[key] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("instances")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"no block in {arguments.odb}")

    # Sign-off's table writes names without the escapes that the database keeps.
    by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    table = collections.defaultdict(float)
    counts = collections.Counter()
    cache = {}
    missing = []
    rows = 0
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name = row["instance"]
            power = float(row["total_w"]) * 1e3
            inst = by_name.get(name)
            master = row["cell"]
            unit = unit_of(name)
            kind = cell_class(master)
            if inst is not None and is_clock_cell(inst) and kind not in ("flip-flops", "clock gates"):
                kind = "clock tree"
            if kind == "fill and ties":
                table[("all", kind)] += power
                continue
            if unit:
                table[(unit, kind)] += power
                counts[(unit, kind)] += 1
                continue
            if inst is None:
                missing.append(name)
                continue
            for share_unit, share in shares(inst, cache, kind == "clock tree").items():
                table[(share_unit, kind)] += power * share
            counts[("shared", kind)] += 1
    if not rows:
        fail(f"{arguments.instances} holds no rows")
    if missing:
        fail(f"{len(missing)} instances of the table are not in {arguments.odb}, the first {missing[:5]}")

    kinds = ["clock tree", "clock gates", "flip-flops", "logic", "macros"]
    units = sorted({unit for unit, _ in table if unit != "all"},
                   key=lambda unit: -sum(table[(unit, kind)] for kind in kinds))
    with open(arguments.out, "w") as handle:
        handle.write("unit\t" + "\t".join(f"{kind}_mw" for kind in kinds) + "\ttotal_mw\n")
        for unit in units:
            values = [table[(unit, kind)] for kind in kinds]
            handle.write(unit + "\t" + "\t".join(f"{value:.3f}" for value in values) + f"\t{sum(values):.3f}\n")
    say(f"{'unit':<20}" + "".join(f"{kind:>13}" for kind in kinds) + f"{'total':>10}  (mW)")
    for unit in units:
        values = [table[(unit, kind)] for kind in kinds]
        say(f"{unit:<20}" + "".join(f"{value:13.3f}" for value in values) + f"{sum(values):10.3f}")
    total = sum(table.values())
    say(f"{rows} instances, {total:.3f} mW in all, {table[('all', 'fill and ties')]:.3f} mW in fill and ties")
    say(f"wrote {arguments.out}")


main()
