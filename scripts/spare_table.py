# Spare cell table
import argparse
import csv
import os
import re
import sys
from collections import Counter

import odb

# module kit
MODULE_MIX = Counter({
    "sg13g2_inv_1": 1, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_xnor2_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_2": 1, "sg13g2_buf_4": 1, "sg13g2_dlygate4sd3_1": 1,
    "sg13g2_sdfrbpq_1": 1, "sg13g2_tielo": 2, "sg13g2_tiehi": 1,
})
FLOP = "sg13g2_sdfrbpq_1"
TIES = {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}
CLOCK_PIN = "CLK"
SCAN_PINS = ("SCD", "SCE")
HIGH_PINS = ("RESET_B",)
COLUMNS = ["instance", "master", "x_lower_left_um", "y_lower_left_um", "orientation", "tie_nets", "clock_net", "use"]
USES = ("spare", "used")
ORIENTS = ("R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")
SPARE_NAME = re.compile(r"^(spare_\d+)_([a-z0-9_]+?)_(\d+)$")
TIE_NET = re.compile(r"^(spare_\d+)_(lo|hi)_\d+$")


def is_spare(name):
    return name.startswith("spare_")


def module_of(name):
    found = SPARE_NAME.match(name)
    return found.group(1) if found else None


def module_cells(prefix):
    cells = {}
    for master, count in MODULE_MIX.items():
        for index in range(count):
            cells[f"{prefix}_{master.removeprefix('sg13g2_')}_{index}"] = master
    return cells


def group_modules(cells):
    modules, strays = {}, []
    for name, master in cells:
        found = SPARE_NAME.match(name)
        if found is None:
            strays.append(name)
        else:
            modules.setdefault(found.group(1), {})[name] = master
    return modules, strays


def module_faults(prefix, members):
    wanted = module_cells(prefix)
    faults = [f"{name} missing" for name in sorted(set(wanted) - set(members))]
    faults += [f"{name} ({members[name]}) not in the kit" for name in sorted(set(members) - set(wanted))]
    faults += [f"{name} is {members[name]}, kit {wanted[name]}" for name in sorted(set(wanted) & set(members))
               if members[name] != wanted[name]]
    return faults


def read_used(path):
    if not os.path.isfile(path):
        raise ValueError(f"used spare list {path} missing")
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise ValueError(f"{path} line {number} holds {len(words)} names, not one instance")
            names += words
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise ValueError(f"{path} lists {' '.join(twice)} more than once")
    return names


def tie_net_names(inst):
    names = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
        if any(master in TIES for master in drivers):
            names.append(net.getName())
    return sorted(set(names))


def write_table(database, output, used_path):
    if not os.path.isfile(database):
        sys.exit(f"spare_table: {database} missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"spare_table: {database} holds no block")
    block = chip.getBlock()
    unit = block.getDbUnitsPerMicron()

    # read the used spares
    used = []
    if used_path:
        try:
            used = read_used(used_path)
        except ValueError as error:
            sys.exit(f"spare_table: {error}")
        strangers = [name for name in used if not is_spare(name) or block.findInst(name) is None]
        if strangers:
            sys.exit(f"spare_table: not a spare cell of {block.getName()}, yet listed in {used_path}: "
                     f"{' '.join(strangers[:10])}")
        print(f"spare_table: {len(used)} used spares listed in {used_path}", flush=True)

    # collect spare rows
    rows = []
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        if not is_spare(inst.getName()):
            continue
        x, y = inst.getLocation()
        clock = inst.findITerm(CLOCK_PIN) if inst.getMaster().getName() == FLOP else None
        clock_net = clock.getNet().getName() if clock is not None and clock.getNet() is not None else ""
        rows.append([inst.getName(), inst.getMaster().getName(), f"{x / unit:.3f}", f"{y / unit:.3f}",
                     inst.getOrient(), " ".join(tie_net_names(inst)), clock_net,
                     "used" if inst.getName() in used else "spare"])
    if not rows:
        sys.exit(f"spare_table: no spare cells in {database}")
    modules, strays = group_modules((row[0], row[1]) for row in rows)
    complete = sum(1 for prefix, members in modules.items() if not module_faults(prefix, members))
    print(f"spare_table: {block.getName()} holds {len(rows)} spare cells, {len(modules)} modules, "
          f"{complete} complete, {len(strays)} outside a module, {len(used)} used", flush=True)

    # write the table
    with open(output, "w", newline="") as handle:
        source = f", used spares from {used_path}" if used_path else ", no used spare list"
        handle.write(f"# generated by scripts/spare_table.py from {database}, block {block.getName()}{source}; "
                     f"x and y are each cell's lower-left corner in um, as in DEF\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"spare_table: wrote {output}", flush=True)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="openroad -python scripts/spare_table.py")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--used", help="used spare cells, one instance a line, # starts a comment")
    args = parser.parse_args()
    write_table(args.database, args.output, args.used)

    # Leave without finalization, where SWIG would warn about database rectangles that it cannot free.
    sys.stdout.flush()
    os._exit(0)
