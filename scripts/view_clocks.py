# View clock tree check
import os
import re
import sys

# Allow 0.01 ns between a Liberty figure and the clock arrivals that it stands for. In release-6's layout, flat
# timing of both netlists on the views' own parasitics and without the OCV derate meets the top's figures within
# 0.004 ns at every corner, which is the gap that the partition's lumped clock pin and the interpolation between
# measured slews leave. A figure taken with the 5% derate is off by at least 0.03 ns, and the top's latest arrival
# moves by 0.02 to 0.07 ns when the partitions' insertion is taken at zero slew.
TOLERANCE_NS = 0.01

EDGES = ("rise", "fall")
SIDES = ("min", "max")
NUMBER = r"(-?\d+\.\d+)"
FIGURES = rf"rise {NUMBER} {NUMBER} fall {NUMBER} {NUMBER}"
LINES = {
    "level": re.compile(r"level (\S+) (\S+) (\S+)"),
    "registers": re.compile(r"registers (\d+)"),
    "slew": re.compile(rf"slew {NUMBER} {FIGURES}"),
    "partition": re.compile(rf"partition (\S+) (\S+) pin {FIGURES} slew {FIGURES} insertion {FIGURES}"),
    "clock_tree_path": re.compile(rf"clock_tree_path {FIGURES}"),
}
TIMING = re.compile(r'timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*'
                    r'cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*'
                    r'cell_fall\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*\}')


class Unparsed(Exception):
    pass


def figures(values):
    values = [float(value) for value in values]
    return {(edge, side): values[2 * i + j] for i, edge in enumerate(EDGES) for j, side in enumerate(SIDES)}


# read a clock tree report
def read_report(path):
    report = {"slews": {}, "partitions": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        kind = line.split(" ", 1)[0]
        found = LINES[kind].fullmatch(line) if kind in LINES else None
        if not found:
            raise Unparsed(f"{path} line {number} not understood: {line[:80]}")
        fields = found.groups()
        if kind in ("slew", "partition") and fields[0] in report[f"{kind}s"]:
            raise Unparsed(f"{path} line {number} repeats {kind} {fields[0]}")
        if kind == "slew":
            report["slews"][fields[0]] = figures(fields[1:])
        elif kind == "partition":
            report["partitions"][fields[0]] = {"cell": fields[1], "pin": figures(fields[2:6]),
                                               "slew": figures(fields[6:10]), "insertion": figures(fields[10:14])}
        elif kind in report:
            raise Unparsed(f"{path} line {number} repeats '{kind}'")
        else:
            report[kind] = fields
    report["slews"] = {float(slew): row for slew, row in report["slews"].items()}
    missing = [kind for kind in ("level", "registers", "clock_tree_path") if kind not in report]
    if missing or 0.0 not in report["slews"]:
        raise Unparsed(f"{path} has no {' or '.join(missing) or 'slew 0 row'}")
    report["clock_tree_path"] = figures(report["clock_tree_path"])
    return report


# read the clock pin's tree paths from a Liberty view
def read_clock_pin(path, port):
    with open(path) as handle:
        text = handle.read()
    head = f'pin("{port}") {{'
    start = text.find(head)
    if start < 0 or text.find(head, start + 1) >= 0:
        raise Unparsed(f"{path} has no single pin group {port}")
    depth = 0
    for end in range(start + len(head) - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    else:
        raise Unparsed(f"{path}: the pin group {port} is not closed")
    group = text[start:end + 1]
    found = TIMING.findall(group)
    sides = sorted(side for side, _, _ in found)
    if group.count("timing()") != len(found) or sides != ["max", "min"]:
        raise Unparsed(f"{path}: the {port} group holds {group.count('timing()')} timing groups, of which "
                       f"{len(found)} scalar clock tree paths, not exactly one min and one max")
    paths = {}
    for side, rise, fall in found:
        try:
            paths[("rise", side)], paths[("fall", side)] = float(rise), float(fall)
        except ValueError:
            raise Unparsed(f"{path}: {side}_clock_tree_path values '{rise}', '{fall}' are no numbers")
    return paths


# instances of the other levels in a netlist
def instances(path, cells):
    with open(path) as handle:
        text = handle.read()
    if not cells:
        return {}
    pattern = re.compile(rf"^\s*({'|'.join(map(re.escape, cells))})\s+\\?(\S+)\s*\(", re.M)
    return {name: cell for cell, name in pattern.findall(text)}


def interpolate(slews, edge, side, slew):
    points = sorted(slews)
    for low, high in zip(points, points[1:]):
        if low <= slew <= high:
            fraction = (slew - low) / (high - low)
            return slews[low][(edge, side)] + fraction * (slews[high][(edge, side)] - slews[low][(edge, side)])
    raise Unparsed(f"slew {slew} ns lies outside the measured slews {points[0]} to {points[-1]} ns")


def worst(figures_a, figures_b):
    key = max(figures_a, key=lambda key: abs(figures_a[key] - figures_b[key]))
    return abs(figures_a[key] - figures_b[key]), f"{key[0]} {key[1]} {figures_a[key]:.5f} against {figures_b[key]:.5f}"


# check one level at one corner
def check_level(views, level, corner, levels, reports, check):
    name = f"{level}_{corner}_clock_tree.rpt"
    report = read_report(os.path.join(views, level, name))
    reports[(level, corner)] = report
    owner, at, port = report["level"]
    if (owner, at) != (level, corner):
        raise Unparsed(f"{name} is the report of {owner} at {at}")
    registers = int(report["registers"][0])
    check(registers > 0, f"{name}: {registers} flip-flops, {len(report['partitions'])} partitions")

    # derive the earliest and latest arrival
    arrivals = dict(report["slews"][0.0])
    for partition in report["partitions"].values():
        for key, time in partition["pin"].items():
            side = key[1]
            arrivals[key] = (min if side == "min" else max)(arrivals[key], time + partition["insertion"][key])
    gap, where = worst(report["clock_tree_path"], arrivals)
    check(gap <= TOLERANCE_NS, f"{name}: clock_tree_path within {TOLERANCE_NS} ns of its sinks, {where}")

    # compare the Liberty view
    lib = f"{level}_{corner}.lib"
    paths = read_clock_pin(os.path.join(views, level, lib), port)
    for edge in EDGES:
        low, high = paths[(edge, "min")], paths[(edge, "max")]
        check(low <= high, f"{lib}: {port} {edge} clock tree path min {low:.5f} ns at most max {high:.5f} ns")
    gap, where = worst(paths, arrivals)
    check(gap <= TOLERANCE_NS, f"{lib}: {port} clock tree paths within {TOLERANCE_NS} ns of the flip-flops' "
          f"clock arrivals, worst {where}")

    # check every partition against its own report
    netlist = instances(os.path.join(views, level, f"{level}.v"), [other for other in levels if other != level])
    listed = {instance: partition["cell"] for instance, partition in report["partitions"].items()}
    check(listed == netlist, f"{name}: partitions {' '.join(sorted(listed)) or 'none'}, netlist "
          f"{' '.join(sorted(netlist)) or 'none'}")
    for instance, partition in sorted(report["partitions"].items()):
        own = reports.get((partition["cell"], corner))
        if own is None:
            check(False, f"{name}: {instance} is a {partition['cell']}, whose report at {corner} was not read")
            continue
        expected = {key: interpolate(own["slews"], *key, partition["slew"][key]) for key in partition["insertion"]}
        gap, where = worst(partition["insertion"], expected)
        check(gap <= TOLERANCE_NS, f"{name}: {instance} insertion within {TOLERANCE_NS} ns of "
              f"{partition['cell']}_{corner}_clock_tree.rpt at the pin's slew, {where}")


# check every level, partitions first
def check_clock_trees(views, levels, corners, check):
    reports = {}
    for level in levels:
        for corner in corners:
            print(f"view_clocks: clock tree paths of {level} at {corner}", flush=True)
            try:
                check_level(views, level, corner, levels, reports, check)
            except (OSError, UnicodeDecodeError, Unparsed) as error:
                check(False, str(error))


if __name__ == "__main__":
    misses = []

    def check(ok, what):
        print(f"  {'ok  ' if ok else 'MISS'} {what}", flush=True)
        if not ok:
            misses.append(what)

    check_clock_trees(sys.argv[1] if len(sys.argv) > 1 else "build/views", ("stub_finder", "gourami_sbr"),
                      ("slow", "typ", "fast"), check)
    print(f"view_clocks: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)", flush=True)
    sys.exit(1 if misses else 0)
