# Scan chain stitching
import os
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
out = os.environ["FLOW_OUT"]
design.readDb(f"{out}/5_global_place.unstitched.odb")
block = design.getBlock()
tcl = design.evalTclString
tcl(f"source {os.environ['FLOW_CFG']}")

chains = int(tcl("set scan(chains)"))
in_port = tcl("set scan(in_port)")
out_port = tcl("set scan(out_port)")
enable_port = tcl("set scan(enable_port)")
clock_port = tcl("set design(clock_port)")
async_ports = tcl("join $scan(async_ports) { }").split()
bucket = design.micronToDBU(float(tcl("set scan(bucket_um)")))
max_length = int(tcl("set scan(max_length)"))
buffer_name, buffer_in, buffer_out = tcl("join $scan(out_buffer) { }").split()
buffer_master = design.getDb().findMaster(buffer_name)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"stitch: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# find scan flops, synchroniser stages
flops = [inst for inst in block.getInsts()
         if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None]
first_stages = set()
for name in async_ports:
    for iterm in port_net(name).getITerms():
        if iterm.getInst() in flops and iterm.getMTerm().getName() != "CLK":
            first_stages.add(iterm.getInst().getName())
print(f"stitch: {len(flops)} scan flops into {chains} chains, {len(first_stages)} synchroniser stages kept off chain ends")

# Keep flops behind a clock gate off both chain ends, because their clock comes late and the scan ports' registers
# must stay near the mean arrival.
root = port_net(clock_port).getName()
gated = {inst.getName() for inst in flops
         if inst.findITerm("CLK").getNet() is None or inst.findITerm("CLK").getNet().getName() != root}
print(f"stitch: {len(gated)} flops behind clock gates kept off chain ends")
if not flops:
    sys.exit("stitch: no scan flops")


# Go down the west half of a stripe and back up the east half, in serpentine rows, so that a chain starts and
# ends near the scan ports on the north edge.
def order(stripe):
    stripe = sorted(stripe, key=lambda inst: centre(inst)[0])
    west, east = stripe[:len(stripe) // 2], stripe[len(stripe) // 2:]
    route = []
    for half, downward in ((west, True), (east, False)):
        rows = {}
        for inst in half:
            rows.setdefault(centre(inst)[1] // bucket, []).append(inst)
        for index, key in enumerate(sorted(rows, reverse=downward)):
            route += sorted(rows[key], key=lambda inst: centre(inst)[0], reverse=bool(index % 2))
    return route


# Take each chain's first and last flop from the flops nearest its scan ports, so that the ports' paths stay short,
# and keep gated flops and synchroniser stages off those ends.
def pin_centre(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def nearest(point, pool, banned):
    choices = [inst for inst in pool if inst.getName() not in banned]
    if not choices:
        sys.exit("stitch: no flop can end a chain")
    return min(choices, key=lambda inst: abs(centre(inst)[0] - point[0]) + abs(centre(inst)[1] - point[1]))


ends = {}
taken = set()
for chain in range(chains):
    head = nearest(pin_centre(f"{in_port}[{chain}]"), flops, gated | taken)
    taken.add(head.getName())
    tail = nearest(pin_centre(f"{out_port}[{chain}]"), flops, gated | first_stages | taken)
    taken.add(tail.getName())
    ends[chain] = (head, tail)

# cut stripes of equal count
body = sorted((inst for inst in flops if inst.getName() not in taken), key=lambda inst: (centre(inst), inst.getName()))
enable = port_net(enable_port)
report = open(f"{out}/scan_chains.rpt", "w")
for chain in range(chains):
    head, tail = ends[chain]
    route = [head] + order(body[chain * len(body) // chains:(chain + 1) * len(body) // chains]) + [tail]

    previous = port_net(f"{in_port}[{chain}]")
    for inst in route:
        inst.findITerm("SCE").connect(enable)
        inst.findITerm("SCD").connect(previous)
        q = inst.findITerm("Q")
        if q.getNet() is None:
            q.connect(odb.dbNet_create(block, f"scan_{chain}_{inst.getId()}"))
        previous = q.getNet()

    # Free the scan output from the constant that the RTL drives it with, then drive it through a buffer.
    bterm = block.findBTerm(f"{out_port}[{chain}]")
    tied = bterm.getNet()
    bterm.disconnect()
    if tied is not None:
        drivers = [i for i in tied.getITerms() if i.isOutputSignal()]
        if not tied.getBTerms() and len(tied.getITerms()) == len(drivers):
            for driver in drivers:
                odb.dbInst_destroy(driver.getInst())
            odb.dbNet_destroy(tied)
        else:
            tied.rename(f"scan_tie_{chain}")
    out_net = odb.dbNet_create(block, bterm.getName())
    bterm.connect(out_net)
    buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{chain}")
    buffer.setLocation(*route[-1].getLocation())
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm(buffer_in).connect(previous)
    buffer.findITerm(buffer_out).connect(out_net)

    over = f", over the {max_length} planned" if len(route) > max_length else ""
    print(f"  chain {chain}: {len(route)} flops{over}, {route[0].getName()} to {route[-1].getName()}")
    report.write(f"{chain} {len(route)} {in_port}[{chain}] {out_port}[{chain}] {route[0].getName()} {route[-1].getName()}\n")
report.close()

# Legalize and power the new buffers.
tcl("detailed_placement")
tcl("global_connect")
design.writeDb(f"{out}/5_global_place.odb")
print("stitch: saved")
