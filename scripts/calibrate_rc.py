# Wire RC calibration from a routed level
#
# usage: openroad -python scripts/calibrate_rc.py DATABASE SPEF OUTPUT
# Fits each routing layer's capacitance per micron to the extracted nets of a routed database (SPEF at nominal RC), and
# writes the platform's RC settings with those capacitances for the flow's estimates. Resistance stays the platform's,
# because vias blur its fit.

import os
import re
import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MIN_LENGTH_UM = 50.0


def fail(text):
    print(f"calibrate_rc: {text}")
    print("CALIBRATE FAIL")
    sys.exit(1)


# read the SPEF
def read_spef(path):
    names = {}
    nets = {}
    c_scale = r_scale = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
            elif current and section == "res" and line.strip():
                nets[current][1] += float(line.split()[3]) * r_scale
            elif current is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if c_scale is None or r_scale is None or not nets:
        fail(f"{path} has no units or no nets")
    return nets


# measure routed length by layer
def layer_lengths(net):
    wire = net.getWire()
    if wire is None:
        return None
    lengths = dict.fromkeys(LAYERS, 0.0)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if last is not None and layer in lengths:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / 1000.0
            last = (x, y)
    return lengths


def fit(rows, column):
    matrix = numpy.array([[row[0][layer] for layer in LAYERS] for row in rows])
    target = numpy.array([row[column] for row in rows])
    used = matrix.sum(axis=0) > 1000.0
    values = numpy.zeros(len(LAYERS))
    values[used], *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    predicted = matrix @ values
    error = numpy.abs(predicted - target) / numpy.maximum(target, 1e-9)
    return values, used, float(numpy.median(error))


if len(sys.argv) != 4:
    fail("usage: openroad -python scripts/calibrate_rc.py DATABASE SPEF OUTPUT")
database, spef, output = sys.argv[1:]

print(f"calibrate_rc: reading {spef}")
extracted = read_spef(spef)
print(f"calibrate_rc: {len(extracted)} nets extracted; reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# collect signal and clock nets
rows = {"signal": [], "clock": []}
for net in block.getNets():
    if net.isSpecial() or net.getName() not in extracted:
        continue
    lengths = layer_lengths(net)
    if lengths is None or sum(lengths.values()) < MIN_LENGTH_UM:
        continue
    kind = "clock" if net.getSigType() == "CLOCK" else "signal"
    cap_ff, res_ohm = extracted[net.getName()]
    rows[kind].append((lengths, cap_ff, res_ohm))
print(f"calibrate_rc: {len(rows['signal'])} signal and {len(rows['clock'])} clock nets of {MIN_LENGTH_UM:.0f} um or more")
if len(rows["signal"]) < 1000:
    fail("too few routed signal nets to fit")

# fit the layers on signal nets
cap, cap_used, cap_error = fit(rows["signal"], 1)
print(f"calibrate_rc: median error {100 * cap_error:.1f}% in capacitance")
if cap_error > 0.25:
    fail(f"the capacitance fit is off by {100 * cap_error:.0f}% on the median net")
if (cap[cap_used] <= 0).any():
    fail("a fitted layer came out without capacitance")


# average over the routed length, for estimates that know no layer
def average(kind, values, used):
    lengths = numpy.array([[row[0][layer] for layer in LAYERS] for row in rows[kind]]).sum(axis=0)
    lengths = lengths * used
    return float((lengths * values).sum() / lengths.sum())


# keep the platform's resistances
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/setRC.tcl")
stock = {}
with open(platform) as handle:
    for line in handle:
        found = re.match(r"^set_(layer|wire)_rc (-layer|-via|-signal|-clock) ?(\S*) .*-resistance (\S+)", line)
        if found:
            stock[found.group(3) or found.group(2)] = float(found.group(4))
if not all(layer in stock for layer in ("-signal", "-clock", *[l for i, l in enumerate(LAYERS) if cap_used[i]])):
    fail(f"{platform} lacks a resistance that the fit needs")

lines = [
    "# Wire RC of the routing layers, with capacitance fitted to this level's extracted nets",
    f"# Generated by scripts/calibrate_rc.py from {database} and {spef}; do not edit.",
    f"# {len(rows['signal'])} signal nets, median error {100 * cap_error:.1f}% in capacitance. Resistance is the",
    "# platform's. Units: kOhm and pF per micron.",
    "source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl",
]
lines.append("# Scale the capacitance at each corner as the extraction does.")
lines.append("foreach corner {slow typ fast} {")
lines.append('    if {[sta::find_scene $corner] eq "NULL"} continue')
lines.append("    set scale $::kit(cap_factor,$corner)")
for index, layer in enumerate(LAYERS):
    if cap_used[index]:
        lines.append(f"    set_layer_rc -corner $corner -layer {layer} -resistance {stock[layer]:.5e} "
                     f"-capacitance [expr {{{cap[index] / 1e3:.5e} * $scale}}]")
lines.append(f"    set_wire_rc -corner $corner -signal -resistance {stock['-signal']:.5e} "
             f"-capacitance [expr {{{average('signal', cap, cap_used) / 1e3:.5e} * $scale}}]")
if len(rows["clock"]) >= 20:
    lines.append(f"    set_wire_rc -corner $corner -clock -resistance {stock['-clock']:.5e} "
                 f"-capacitance [expr {{{average('clock', cap, cap_used) / 1e3:.5e} * $scale}}]")
lines.append("}")
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines[5:]:
    print(f"calibrate_rc: {line}")
print("CALIBRATE PASS")
