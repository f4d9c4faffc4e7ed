#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = 2
PARTITION_PATTERN = re.compile(r"u_part(\d+)$")

CLOCK_GATE_MODEL = """\
// Written by scripts/scan_shift.py: sg13g2_slgcp_1 for the scan shift simulation

module sg13g2_slgcp_1 (
  input GATE,
  input SCE,
  input CLK,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
"""

NETLIST_SCRIPT = """\
read_db {odb}

# find the cells without signal pins
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signal 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ set signal 1 }}
        }}
        if {{!$signal}} {{ lappend physical [$master getName] }}
    }}
}}
puts "netlist: leaving out [llength $physical] cell types without signal pins"
write_verilog -remove_cells $physical {netlist}
"""

MODEL_SCRIPT = """\
read_liberty -ignore_miss_func {cells}
write_verilog -noattr {models}/cells.v
design -reset
read_liberty -lib {sram}
write_verilog -blackboxes -noattr {models}/sram_ports.v
"""

steps = {}


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(message)
    print("SCAN FAIL", flush=True)
    sys.exit(1)


def run(step, command, log, seconds):
    say(f"{step}: started, log in {os.path.relpath(log, ROOT)}")
    start = time.monotonic()

    # Start the tool in its own process group, so that a time-out also ends the compilers that Verilator starts.
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=seconds)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail(f"{step}: timed out after {seconds} s")
    except FileNotFoundError:
        fail(f"{step}: {command[0]} not found")
    elapsed = time.monotonic() - start
    steps[step] = steps.get(step, 0.0) + elapsed
    if status != 0:
        with open(log, errors="replace") as output:
            for line in output.readlines()[-20:]:
                print("  " + line.rstrip())
        fail(f"{step}: ended with status {status}")
    say(f"{step}: done in {elapsed:.1f} s")


def settings(level):
    keys = ["scan(chains)", "scan(in_port)", "scan(out_port)", "scan(enable_port)", "design(clock_port)",
            "design(blocks)", "kit(lib,typ)", "kit(sram_lib,typ)"]
    script = f"source flow/{level}.cfg.tcl\n" + "".join(f'puts "{key}=[set {key}]"\n' for key in keys)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60, cwd=ROOT)
    except FileNotFoundError:
        fail("tclsh not found")
    if result.returncode != 0:
        fail(f"cannot read flow/{level}.cfg.tcl: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [key for key in keys if key not in values]
    if missing:
        fail(f"flow/{level}.cfg.tcl does not set {', '.join(missing)}")
    return values


def write_netlist(source, name, out):
    if not source.endswith(".odb"):
        if not os.path.isfile(source):
            fail(f"missing netlist {source}")
        return source
    if not os.path.isfile(source):
        fail(f"missing database {source}")
    netlist = os.path.join(out, f"{name}.v")
    script = os.path.join(out, f"{name}_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(NETLIST_SCRIPT.format(odb=source, netlist=netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    run(f"netlist {name}", ["openroad", "-no_splash", "-exit", "-threads", str(THREADS), script],
        os.path.join(out, f"{name}_netlist.log"), 600)
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no {netlist}")
    return netlist


# Return the module name, its ports as name: (direction, width), the instance count and the instance names by master.
def read_netlist(path):
    with open(path, errors="replace") as source:
        text = source.read()
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;",
                                                text, re.M):
        ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    masters = {}
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master == "module":
            continue
        masters[master] = masters.get(master, 0) + 1
        instances.setdefault(master, []).append(name.lstrip("\\"))
    return modules[0], ports, masters, instances


def read_report(path, config):
    if not os.path.isfile(path):
        fail(f"missing chain report {path}")
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            good = len(fields) == 6 and fields[0].isdigit() and fields[1].isdigit()
            if good:
                chain, length = int(fields[0]), int(fields[1])
                good = fields[2] == f"{config['scan(in_port)']}[{chain}]" \
                    and fields[3] == f"{config['scan(out_port)']}[{chain}]" and length > 0 and chain not in chains
            if not good:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chains[chain] = length
    expected = int(config["scan(chains)"])
    if sorted(chains) != list(range(expected)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {expected - 1}")
    return chains


def write_models(config, out):
    models = os.path.join(out, "models")
    os.makedirs(models, exist_ok=True)
    for key in ("kit(lib,typ)", "kit(sram_lib,typ)"):
        if not os.path.isfile(config[key]):
            fail(f"missing Liberty {config[key]}")
    script = os.path.join(models, "models.ys")
    with open(script, "w") as ys:
        ys.write(MODEL_SCRIPT.format(cells=config["kit(lib,typ)"], sram=config["kit(sram_lib,typ)"], models=models))
    run("models", ["yosys", "-q", "-s", script, "-l", os.path.join(models, "yosys.log")],
        os.path.join(models, "yosys.out"), 600)

    # Keep the hand-written clock gate, should a later Yosys also write one from the cell's state table.
    with open(os.path.join(models, "cells.v")) as source:
        cells = source.read()
    cells = re.sub(r"^module sg13g2_slgcp_1\(.*?^endmodule\n", "", cells, flags=re.M | re.S)
    with open(os.path.join(models, "cells.v"), "w") as target:
        target.write(f"// Written by scripts/scan_shift.py from {config['kit(lib,typ)']}\n" + cells)
    with open(os.path.join(models, "clock_gate.v"), "w") as target:
        target.write(CLOCK_GATE_MODEL)

    # tie the SRAM outputs to 0
    with open(os.path.join(models, "sram_ports.v")) as source:
        sram = source.read()
    outputs = re.findall(r"^\s*output\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", sram, re.M)
    if not outputs or "endmodule" not in sram:
        fail(f"cannot read the SRAM ports from {config['kit(sram_lib,typ)']}")
    ties = "".join(f"  assign {name} = '0;\n" for name in outputs)
    sram = sram.replace("endmodule", ties + "endmodule", 1)
    with open(os.path.join(models, "sram.v"), "w") as target:
        target.write(f"// Written by scripts/scan_shift.py from {config['kit(sram_lib,typ)']}, outputs at 0\n" + sram)

    files = [os.path.join(models, name) for name in ("cells.v", "clock_gate.v", "sram.v")]
    known = set()
    for path in files:
        with open(path) as source:
            known.update(re.findall(r"^module\s+(\w+)", source.read(), re.M))
    return files, known


def write_include(module, ports, config, path):
    special = {
        config["design(clock_port)"]: "clk",
        "rst_ni": "rst_n",
        config["scan(enable_port)"]: "scan_enable",
        "test_mode_i": "test_mode",
        config["scan(in_port)"]: "scan_in",
        config["scan(out_port)"]: "scan_out",
    }
    missing = [name for name in special if name not in ports]
    if missing:
        fail(f"{module} has no port {', '.join(missing)}")
    connections = []
    for name, (direction, _) in ports.items():
        if name in special:
            connection = special[name]
        elif direction == "input":
            connection = "'0"
        else:
            connection = ""
        connections.append(f"    .{name}({connection})")
    with open(path, "w") as include:
        include.write(f"// Written by scripts/scan_shift.py from the {module} netlist\n\n")
        include.write(f"  {module} u_dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=["stub_finder", "gourami_sbr"])
    parser.add_argument("netlist", help="the level's netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("partition_netlist", nargs="?", help="the partition's netlist or database, for the top")
    parser.add_argument("--out", help="build folder, build/scan_shift/LEVEL by default")
    parser.add_argument("--report", help="chain report, build/LEVEL/scan_chains.rpt by default")
    parser.add_argument("--partition-report", help="the partition's chain report")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-seconds", type=int, default=3600)
    parser.add_argument("--run-seconds", type=int, default=900)
    args = parser.parse_args()

    start = time.monotonic()

    # Resolve the given paths before moving to the repository root.
    netlist_source = os.path.abspath(args.netlist)
    partition_source = os.path.abspath(args.partition_netlist) if args.partition_netlist else None
    given_report = os.path.abspath(args.report) if args.report else None
    given_partition_report = os.path.abspath(args.partition_report) if args.partition_report else None
    out = os.path.abspath(args.out) if args.out else None
    os.chdir(ROOT)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ["TMPDIR"] = "/tmp"
    out = out or os.path.join(ROOT, "build", "scan_shift", args.level)
    os.makedirs(out, exist_ok=True)
    say(f"{args.level}: netlist {args.netlist}, build folder {os.path.relpath(out, ROOT)}")

    # level and partition settings
    config = settings(args.level)
    blocks = config["design(blocks)"].split()
    if len(blocks) > 1:
        fail(f"{args.level} has blocks {blocks}, and only one kind is handled")
    block = blocks[0] if blocks else None
    if block and not partition_source:
        fail(f"{args.level} holds {block}, so its netlist must be given too")
    if partition_source and not block:
        fail(f"{args.level} holds no partition, but a partition netlist was given")

    # netlists
    netlists = [write_netlist(netlist_source, args.level, out)]
    module, ports, masters, instances = read_netlist(netlists[0])
    if module != args.level:
        fail(f"{netlists[0]} holds module {module}, not {args.level}")
    if block:
        netlists.append(write_netlist(partition_source, block, out))
        block_module, _, block_masters, _ = read_netlist(netlists[1])
        if block_module != block:
            fail(f"{netlists[1]} holds module {block_module}, not {block}")
        for master, count in block_masters.items():
            masters[master] = masters.get(master, 0) + count

    # expected chains
    report = read_report(given_report or os.path.join("build", args.level, "scan_chains.rpt"), config)
    expected = {chain: (length, "own") for chain, length in report.items()}
    if block:
        block_config = settings(block)
        block_report = read_report(given_partition_report or os.path.join("build", block, "scan_chains.rpt"),
                                   block_config)
        parts = instances.get(block, [])
        indices = []
        for name in parts:
            match = PARTITION_PATTERN.search(name)
            if not match:
                fail(f"cannot tell the partition index of {block} instance {name}")
            indices.append(int(match.group(1)))
        if not parts or sorted(indices) != list(range(len(parts))):
            fail(f"{block} instances {sorted(parts)} are not u_part0 to u_part{len(parts) - 1}")
        for name, index in zip(parts, indices):
            for chain, length in block_report.items():
                expected[len(report) + index * len(block_report) + chain] = (length, f"{name} chain {chain}")
    in_width = ports.get(config["scan(in_port)"], ("", 0))[1]
    out_width = ports.get(config["scan(out_port)"], ("", 0))[1]
    if in_width != out_width or sorted(expected) != list(range(in_width)):
        fail(f"{module} has {in_width} scan inputs and {out_width} scan outputs, and the reports give "
             f"{len(expected)} chains")
    say(f"{len(expected)} chains expected, {sum(length for length, _ in expected.values())} flops")

    # cell models
    models, known = write_models(config, out)
    cell_types = set(masters) - {block}
    unknown = sorted(cell_types - known)
    if unknown:
        fail(f"no model for {', '.join(unknown)}")
    say(f"models for {len(cell_types)} cell types")

    # bench inputs
    write_include(module, ports, config, os.path.join(out, "scan_shift_dut.svh"))
    lengths = os.path.join(out, "lengths.hex")
    with open(lengths, "w") as hex_file:
        hex_file.writelines(f"{expected[chain][0]:x}\n" for chain in range(len(expected)))

    # build
    objects = os.path.join(out, "obj")
    binary = os.path.join(objects, "scan_shift")
    if os.path.exists(binary):
        os.remove(binary)
    if shutil.which("verilator") is None:
        fail("verilator not found")
    run("build", ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                  f"-GCHAINS={len(expected)}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--x-assign", "unique", "--x-initial", "unique", f"-I{out}", "-Mdir", objects, "-o", "scan_shift",
                  "tb/scan_shift_tb.sv", *models, *netlists],
        os.path.join(out, "build.log"), args.build_seconds)
    if not os.path.isfile(binary):
        fail(f"verilator made no {binary}")

    # simulate
    log = os.path.join(out, "simulation.log")
    run("simulation", [binary, f"+lengths={lengths}", f"+seed={args.seed}", "+verilator+rand+reset+2",
                       f"+verilator+seed+{args.seed}"], log, args.run_seconds)

    # judge the log
    chain_line = re.compile(r"chain (\d+): length (\d+), (?:shifts (\d+)|no shift found), (PASS|FAIL)$")
    results = {}
    summary = None
    problems = []
    with open(log, errors="replace") as lines:
        for line in lines:
            line = line.rstrip()
            match = chain_line.match(line)
            if match:
                chain = int(match.group(1))
                if chain in results:
                    problems.append(f"chain {chain} reported twice")
                results[chain] = (int(match.group(2)), int(match.group(3)) if match.group(3) else None,
                                  match.group(4))
            elif re.match(r"bench: \d+ of \d+ chains shift$", line):
                summary = line
            elif not (line.startswith("bench: ") or line.startswith("- ") or not line):
                problems.append(f"unexpected line '{line}'")
    if summary is None:
        problems.append("the bench did not finish")

    print(f"{'chain':>6} {'report':>7} {'shifts':>7}  result  source")
    for chain in sorted(expected):
        length, source = expected[chain]
        if chain not in results:
            print(f"{chain:>6} {length:>7} {'-':>7}  FAIL    {source}, no result")
            problems.append(f"chain {chain} has no result")
            continue
        bench_length, delay, verdict = results[chain]
        ok = verdict == "PASS" and bench_length == length and delay == length
        shown = delay if delay is not None else "none"
        print(f"{chain:>6} {length:>7} {shown:>7}  {'PASS' if ok else 'FAIL'}    {source}")
        if not ok:
            problems.append(f"chain {chain} does not shift in {length} cycles")
    times = ", ".join(f"{step} {seconds:.1f} s" for step, seconds in steps.items())
    say(f"{args.level} took {time.monotonic() - start:.1f} s ({times})")
    if problems:
        for problem in problems:
            say(problem)
        print("SCAN FAIL", flush=True)
        sys.exit(1)
    print("SCAN PASS", flush=True)


if __name__ == "__main__":
    main()
