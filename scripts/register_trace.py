#!/usr/bin/env python3
# Register trace

import argparse
import concurrent.futures
import io
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tarfile
import time
from itertools import zip_longest
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CLOCK_GATE_MODEL  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "designs/gourami_sbr.json"
TOP = "gourami_sbr"
CLOCK = "clk_i"
PERIOD = "+period_ns=8.316"
MOST_JOBS = 4
YOSYS_SECONDS = 600
BUILD_SECONDS = 900
RUN_SECONDS = 240
GATE_CELL = "sg13g2_slgcp_1"
SRAM_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_MODELS = ("sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}
MEMORY_TYPES = {"$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$meminit", "$meminit_v2"}

# load classes, as a fraction of cycles
EVERY_CYCLE = 0.40
ONCE_A_CROSSING = 0.02

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "--x-initial", "unique", "--x-assign", "unique"]

YOSYS_SCRIPT = """\
read_slang --keep-hierarchy --empty-blackboxes --top {top} {files}
hierarchy -top {top}
write_json {hierarchy}
design -reset
read_slang --empty-blackboxes --top {top} {files}
hierarchy -top {top}
proc
flatten
opt_clean
write_json {flat}
"""


def say(message):
    print(f"register_trace: {message}", flush=True)


def fail(message, verdict=None):
    say(message)
    if verdict:
        print(verdict, flush=True)
    sys.exit(1)


def relative(path):
    try:
        return Path(path).relative_to(ROOT)
    except ValueError:
        return path


# Run one tool in its own process group, so that a time-out also ends the
# compilers that Verilator starts. Returns the status, or None on a time-out.
def run_tool(command, log, seconds, cwd=ROOT):
    with open(log, "w") as output:
        output.write("# " + " ".join(map(str, command)) + "\n")
        output.flush()
        try:
            process = subprocess.Popen(list(map(str, command)), stdout=output, stderr=subprocess.STDOUT,
                                       cwd=cwd, start_new_session=True)
        except FileNotFoundError:
            return -127
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def read_design(tree):
    path = Path(tree) / DESIGN
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise RuntimeError(f"cannot read {path}: {error}")


# Tree and source list

class Tree:
    def __init__(self, label, root, folder):
        self.label = label
        self.root = Path(root)
        self.folder = Path(folder)
        design = read_design(self.root)
        self.files = [self.root / name for name in design["files"]]
        self.includes = [self.root / name for name in design.get("inc") or []]
        self.registers = {}
        self.gates = {}
        self.units = {}
        self.latches = 0
        self.nets = {}
        self.fields = []
        self.program = None


def export_commit(repository, commit, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    result = subprocess.run(["git", "-C", str(repository), "archive", "--format=tar", commit, "rtl", "designs"],
                            capture_output=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"git archive {commit} failed: {result.stderr.decode(errors='replace').strip()}")
    with tarfile.open(fileobj=io.BytesIO(result.stdout)) as archive:
        archive.extractall(folder, filter="data")


def kit_models():
    if not os.environ.get("PDK_ROOT"):
        raise RuntimeError("PDK_ROOT is not set")
    models = [Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / model for model in SRAM_MODELS]
    for model in models:
        if not model.is_file():
            raise RuntimeError(f"missing kit model {model}")
    return models


# Empty modules for the cells that yosys must keep as boxes. The SRAM ports
# are read from the kit model, so that the box always matches it.
def write_boxes(path, sram_model):
    text = sram_model.read_text(errors="replace")
    body = re.search(rf"^\s*module\s+{SRAM_CELL}\b.*?^\s*endmodule", text, re.M | re.S)
    if not body:
        raise RuntimeError(f"cannot find module {SRAM_CELL} in {sram_model}")
    ports = re.findall(r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*;", body.group(0), re.M)
    if not ports:
        raise RuntimeError(f"cannot read the ports of {SRAM_CELL} from {sram_model}")
    sram = ", ".join(f"{direction} {width or ''} {name}".replace("  ", " ") for direction, width, name in ports)
    path.write_text(f"module {GATE_CELL} (input GATE, input SCE, input CLK, output GCLK);\nendmodule\n\n"
                    f"module {SRAM_CELL} ({sram});\nendmodule\n")


# Flip-flops and clock gates by structure

def public_names(netnames):
    names = {}
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def instance_paths(hierarchy, top):
    modules = hierarchy["modules"]
    paths = {"": top}
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            if kind.startswith("$") or kind not in modules or modules[kind]["attributes"].get("blackbox"):
                continue
            path = f"{prefix}.{name}" if prefix else name
            paths[path] = kind
            pending.append((path, kind))
    return paths


def owning_unit(name, units):
    parts = name.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:cut])
        if prefix in units:
            return prefix
    return ""


# The frontend names each flop cell after the variable it drives, so that
# name picks the register among the aliases of its Q net (ports of the
# parent and of the children carry the same bits).
def pick_name(cell_name, candidates):
    match = re.match(r"^\$driver\$(.*)$", cell_name)
    if match:
        driven = match.group(1)
        fits = [entry for entry in candidates
                if driven == entry[0] or driven.startswith(entry[0] + ".") or driven.startswith(entry[0] + "[")]
        if fits:
            return max(fits, key=lambda entry: len(entry[0]))
    return min(candidates, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0]))


def find_registers(tree, boxes, seconds=YOSYS_SECONDS):
    tree.folder.mkdir(parents=True, exist_ok=True)
    hierarchy_json = tree.folder / "hierarchy.json"
    flat_json = tree.folder / "flat.json"
    script = tree.folder / "registers.ys"
    files = " ".join(str(path) for path in [boxes, *tree.files])
    includes = " ".join(f"-I {path}" for path in tree.includes)
    script.write_text(YOSYS_SCRIPT.format(top=TOP, files=f"{includes} {files}".strip(),
                                          hierarchy=hierarchy_json, flat=flat_json))
    status = run_tool(["yosys", "-m", "slang", "-q", "-s", script], tree.folder / "yosys.log", seconds)
    if status != 0:
        raise RuntimeError(f"yosys failed on the {tree.label} tree (status {status}), "
                           f"see {relative(tree.folder / 'yosys.log')}")

    tree.units = instance_paths(json.loads(hierarchy_json.read_text()), TOP)
    hierarchy_json.unlink()
    flat = json.loads(flat_json.read_text())["modules"][TOP]
    flat_json.unlink()
    netnames = flat["netnames"]
    tree.nets = {name: len(net["bits"]) for name, net in netnames.items() if not name.startswith("$")}
    names = public_names(netnames)
    clock_bits = netnames[CLOCK]["bits"]

    # find the gates by their GCLK net
    gate_of_clock = {}
    for cell_name, cell in flat["cells"].items():
        if cell["type"] != GATE_CELL:
            continue
        path = cell_name.rsplit(".", 1)[0] if "." in cell_name else cell_name
        enable_bit = cell["connections"]["GATE"][0]
        if not isinstance(enable_bit, int):
            tree.gates[path] = {"net": None, "constant": enable_bit, "flops": 0}
        else:
            net, index = pick_enable(names.get(enable_bit, []), path)
            tree.gates[path] = {"net": net, "index": index, "width": len(netnames[net]["bits"]), "flops": 0}
        gate_of_clock[cell["connections"]["GCLK"][0]] = path

    # name every flop by the register it drives
    registers = {}
    for cell_name, cell in flat["cells"].items():
        kind = cell["type"]
        if kind in MEMORY_TYPES:
            raise RuntimeError(f"{tree.label}: memory cell {cell_name} cannot be traced")
        if kind in LATCH_TYPES:
            tree.latches += len(cell["connections"]["Q"])
            continue
        if kind not in FLOP_TYPES:
            continue
        clock_bit = cell["connections"]["CLK"][0]
        if clock_bit == clock_bits[0]:
            clock = CLOCK
        elif clock_bit in gate_of_clock:
            clock = gate_of_clock[clock_bit]
        else:
            other = names.get(clock_bit)
            clock = f"other:{other[0][0] if other else clock_bit}"
        for bit in cell["connections"]["Q"]:
            candidates = names.get(bit)
            if not candidates:
                raise RuntimeError(f"{tree.label}: flop cell {cell_name} drives a net without a name")
            name, index = pick_name(cell_name, candidates)
            entry = registers.setdefault(name, {"width": len(netnames[name]["bits"]), "bits": {}})
            entry["bits"][index] = clock
            if clock in tree.gates:
                tree.gates[clock]["flops"] += 1

    for name, entry in sorted(registers.items()):
        clocks = sorted(set(entry["bits"].values()))
        tree.registers[name] = {
            "width": entry["width"],
            "bits": sorted(entry["bits"]),
            "clock": clocks[0] if len(clocks) == 1 else ",".join(clocks),
            "unit": owning_unit(name, tree.units),
        }


def pick_enable(candidates, path):
    if not candidates:
        raise RuntimeError(f"the enable of clock gate {path} has no name")
    inside = [entry for entry in candidates if entry[0].startswith(path + ".")]
    return min(inside or candidates, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0]))


# Dump module

def ranges(bits):
    spans = []
    for bit in bits:
        if spans and spans[-1][1] == bit - 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return spans


def write_dump(tree, path):
    lines = ["module register_trace_dump (input logic clk_i);", "  int fd;", "  string path;", ""]
    expressions = []
    for number, (net, width, bits) in enumerate(tree.fields):
        if bits == list(range(width)):
            expressions.append(net)
            continue
        lines.append(f"  logic [{width - 1}:0] net_{number};")
        lines.append(f"  assign net_{number} = {net};")
        parts = [f"net_{number}[{high}:{low}]" for low, high in reversed(ranges(bits))]
        expressions.append("{" + ", ".join(parts) + "}" if len(parts) > 1 else parts[0])
    # The block reads every flop in the active region of the edge, before the
    # nonblocking updates of that edge and of the gated clocks derived from it,
    # so line N holds the values loaded at edge N-1.
    lines += ["",
              "  initial begin",
              "    if (!$value$plusargs(\"register_trace=%s\", path)) $fatal(1, \"no +register_trace file\");",
              "    fd = $fopen(path, \"w\");",
              "    if (fd == 0) $fatal(1, \"cannot write %s\", path);",
              "  end",
              "",
              "  always @(posedge clk_i) begin"]
    for start in range(0, len(expressions), 64):
        group = expressions[start:start + 64]
        lines.append(f"    $fwrite(fd, \"{'%h' * len(group)}\", {', '.join(group)});")
    lines += ["    $fwrite(fd, \"\\n\");", "  end", "", "  final $fclose(fd);", "", "endmodule", "",
              f"bind {TOP} register_trace_dump u_register_trace (.clk_i({CLOCK}));", ""]
    path.write_text("\n".join(lines))


def build(tree, models, bench_files, jobs):
    dump = tree.folder / "register_trace_dump.sv"
    write_dump(tree, dump)
    command = ["verilator", *VERILATOR_FLAGS, "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", "gourami_sbr_tb", "-Mdir", tree.folder / "obj", "-o", "bench",
               *(f"-I{path}" for path in tree.includes), *models, *tree.files, *bench_files, dump]
    start = time.monotonic()
    status = run_tool(command, tree.folder / "build.log", BUILD_SECONDS)
    if status != 0:
        raise RuntimeError(f"the {tree.label} bench does not build (status {status}), "
                           f"see {relative(tree.folder / 'build.log')}")
    tree.program = tree.folder / "obj" / "bench"
    say(f"{tree.label}: bench built in {time.monotonic() - start:.0f} s")


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_.,=-]+", "_", plusargs.replace("+", " ").strip()).strip("_")


# Play one run and return (trace, error). The last line before the
# simulator's own report must be BENCH PASS.
def play(tree, number, plusargs):
    folder = tree.folder / "runs"
    folder.mkdir(exist_ok=True)
    stem = f"{number:02d}_{run_name(plusargs)}"
    trace = folder / f"{stem}.trace"
    log = folder / f"{stem}.log"
    command = [tree.program, "+verilator+seed+1", *plusargs.split(), f"+register_trace={trace}", PERIOD]
    status = run_tool(command, log, RUN_SECONDS)
    output = log.read_text(errors="replace").splitlines()
    if status is None:
        return None, f"timed out after {RUN_SECONDS} s, see {relative(log)}"
    lines = [line for line in output[1:] if line.strip() and not line.startswith("- ")]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        misses = [line for line in lines if line.startswith(("MISMATCH", "WATCHDOG", "BENCH FAIL"))]
        detail = misses[0] if misses else f"status {status}, last line '{lines[-1] if lines else ''}'"
        return None, f"no BENCH PASS ({detail}), see {relative(log)}"
    if not trace.is_file():
        return None, f"no trace written, see {relative(log)}"
    return trace, None


# Field layout of a trace line: (name, first digit, last digit + 1, bits)
def layout(fields):
    spans = []
    position = 0
    for net, width, bits in fields:
        digits = (len(bits) + 3) // 4
        spans.append((net, position, position + digits, len(bits)))
        position += digits
    return spans, position


# Register compare

def compare_traces(reference_trace, candidate_trace, spans, compared_digits, show):
    differences = []
    cycles = 0
    extra = 0
    differing_cycles = 0
    differing = {}
    with open(reference_trace) as reference, open(candidate_trace) as candidate:
        for left, right in zip_longest(reference, candidate):
            if left is None or right is None:
                extra += 1
                continue
            cycles += 1
            if left[:compared_digits] == right[:compared_digits]:
                continue
            differing_cycles += 1
            for name, first, last, _ in spans:
                if left[first:last] != right[first:last]:
                    differing[name] = differing.get(name, 0) + 1
                    if len(differences) < show:
                        differences.append((cycles - 1, name, left[first:last], right[first:last]))
    return cycles, extra, differing_cycles, differing, differences


def compare(arguments):
    out = Path(os.path.abspath(ROOT / arguments.out))
    out.mkdir(parents=True, exist_ok=True)
    verdict_fail = "REGISTER COMPARE FAIL"
    jobs = max(1, min(arguments.jobs, MOST_JOBS))
    try:
        for tool in ("yosys", "verilator", "git", "patch"):
            if shutil.which(tool) is None:
                raise RuntimeError(f"{tool} not found")
        models = kit_models()
        candidate_root = Path(os.path.abspath(ROOT / arguments.candidate))
        bench = read_design(ROOT)["bench"]
        bench_files = [ROOT / name for name in bench["files"]]
        runs = arguments.runs or list(bench["plusargs"])

        # export the reference sources
        reference_root = out / "reference_src"
        say(f"exporting rtl/ and designs/ of {arguments.reference} from {arguments.repository}")
        export_commit(Path(os.path.abspath(ROOT / arguments.repository)), arguments.reference, reference_root)
        label = f"reference {arguments.reference}"

        # Apply the repairs made since the reference, so that only the clock gating is compared.
        if arguments.reference_patch:
            patch = Path(os.path.abspath(ROOT / arguments.reference_patch))
            say(f"applying {relative(patch)} to the reference")
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(reference_root), "-i", str(patch)],
                                    capture_output=True, text=True, timeout=60)
            if result.returncode != 0:
                raise RuntimeError(f"{relative(patch)} does not apply: {(result.stdout + result.stderr).strip()}")
            label += " with " + patch.name
        reference = Tree(label, reference_root, out / "reference")
        candidate = Tree(f"candidate {relative(candidate_root)}", candidate_root, out / "candidate")

        # find the flops of both trees
        boxes = out / "boxes.sv"
        write_boxes(boxes, models[0])
        (out / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
        models.insert(0, out / "clock_gate.v")
        say("finding the flip-flops of both trees with yosys")
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(lambda tree: find_registers(tree, boxes), (reference, candidate)))
    except (RuntimeError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        fail(str(error), verdict_fail)

    for tree in (reference, candidate):
        bits = sum(len(entry["bits"]) for entry in tree.registers.values())
        say(f"{tree.label}: {bits} flip-flops in {len(tree.registers)} registers, "
            f"{len(tree.gates)} clock gates, {tree.latches} latch bits outside the gates")

    # match registers by name
    common = sorted(set(reference.registers) & set(candidate.registers))
    reshaped = [name for name in common
                if (reference.registers[name]["width"], reference.registers[name]["bits"])
                != (candidate.registers[name]["width"], candidate.registers[name]["bits"])]
    common = [name for name in common if name not in reshaped]
    only_reference = sorted(set(reference.registers) - set(candidate.registers))
    only_candidate = sorted(set(candidate.registers) - set(reference.registers))

    # Compare a register that the candidate keeps only as a signal of the same name and width, such as an output
    # assembled from gated words, against that signal.
    as_signal = [name for name in only_reference if candidate.nets.get(name) == reference.registers[name]["width"]]
    only_reference = [name for name in only_reference if name not in as_signal]
    for name in as_signal:
        say(f"register of the reference compared with the candidate's signal of that name: {name}")
    for label, names, tree in (("only in the reference", only_reference, reference),
                               ("only in the candidate", only_candidate, candidate)):
        for name in names:
            entry = tree.registers[name]
            say(f"{label}, not compared: {name} ({len(entry['bits'])} bits, clock {entry['clock']})")
    for name in reshaped:
        say(f"flip-flop bits differ: {name} (reference {len(reference.registers[name]['bits'])} of "
            f"{reference.registers[name]['width']}, candidate {len(candidate.registers[name]['bits'])} of "
            f"{candidate.registers[name]['width']})")
    gated = sum(len(candidate.registers[name]["bits"]) for name in common
                if candidate.registers[name]["clock"] != CLOCK)
    compared_bits = sum(len(reference.registers[name]["bits"]) for name in common + as_signal)
    say(f"{len(common) + len(as_signal)} registers with {compared_bits} flip-flops compared, {gated} of them gated "
        f"in the candidate")
    if not common:
        fail("no register in common", verdict_fail)

    # dump the common registers first, in the same order in both trees
    for tree, own in ((reference, only_reference + reshaped), (candidate, only_candidate + reshaped)):
        tree.fields = [(name, tree.registers[name]["width"], tree.registers[name]["bits"]) for name in common] + \
            [(name, reference.registers[name]["width"], reference.registers[name]["bits"]) for name in as_signal] + \
            [(name, tree.registers[name]["width"], tree.registers[name]["bits"]) for name in own]
    spans, compared_digits = layout(reference.fields[:len(common) + len(as_signal)])

    # build both benches
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(lambda tree: build(tree, models, bench_files, max(1, jobs // 2)), (reference, candidate)))
    except RuntimeError as error:
        fail(str(error), verdict_fail)

    # play every run on both benches and compare as pairs finish
    say(f"playing {len(runs)} runs on both benches, {jobs} at a time")
    failures = []
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        pairs = [(number, plusargs, pool.submit(play, reference, number, plusargs),
                  pool.submit(play, candidate, number, plusargs)) for number, plusargs in enumerate(runs)]
        for number, plusargs, reference_job, candidate_job in pairs:
            (reference_trace, reference_error), (candidate_trace, candidate_error) = \
                reference_job.result(), candidate_job.result()
            label = f"run {number + 1} of {len(runs)} ({plusargs})"
            if reference_error or candidate_error:
                for tree, error in ((reference, reference_error), (candidate, candidate_error)):
                    if error:
                        say(f"{label}: {tree.label}: {error}")
                failures.append(plusargs)
                continue
            cycles, extra, differing_cycles, differing, differences = compare_traces(
                reference_trace, candidate_trace, spans, compared_digits, arguments.show)
            if not arguments.keep:
                reference_trace.unlink()
                candidate_trace.unlink()
            if extra or cycles == 0:
                say(f"{label}: FAIL, the traces differ in length ({cycles} cycles in common, {extra} more lines)")
                failures.append(plusargs)
                continue
            if not differing_cycles:
                say(f"{label}: PASS, {cycles} cycles equal ({time.monotonic() - start:.0f} s)")
                continue
            failures.append(plusargs)
            say(f"{label}: FAIL, {differing_cycles} of {cycles} cycles differ in {len(differing)} registers")
            for cycle, name, left, right in differences:
                say(f"  cycle {cycle}: {name} reference {left} candidate {right}")
            for name, count in sorted(differing.items(), key=lambda item: -item[1])[:arguments.show]:
                say(f"  {name}: {count} cycles")

    say(f"{len(runs) - len(failures)} of {len(runs)} runs equal, {len(common) + len(as_signal)} registers compared, "
        f"{len(only_reference)} only in the reference, {len(only_candidate)} only in the candidate")
    if reshaped:
        failures.append("reshaped registers")
    if failures:
        print(verdict_fail, flush=True)
        sys.exit(1)
    print("REGISTER COMPARE PASS", flush=True)


# Load activity

def count_loads(trace, width_digits):
    planes = []
    previous = None
    samples = 0
    lines = []
    with open(trace) as source:
        for line in source:
            line = line.rstrip("\n")
            if len(line) != width_digits:
                raise RuntimeError(f"{trace}: line {samples + 1} holds {len(line)} digits, not {width_digits}")
            value = int(line, 16)
            if previous is not None:
                carry = value ^ previous
                level = 0
                while carry:
                    if level == len(planes):
                        planes.append(0)
                    planes[level], carry = planes[level] ^ carry, planes[level] & carry
                    level += 1
            previous = value
            samples += 1
            lines.append(line)
    return planes, samples, lines


def bit_count(planes, position):
    return sum(((plane >> position) & 1) << level for level, plane in enumerate(planes))


def classify(fraction):
    if fraction > EVERY_CYCLE:
        return "every"
    if fraction > ONCE_A_CROSSING:
        return "crossing"
    return "event"


def activity(arguments):
    out = Path(os.path.abspath(ROOT / arguments.out))
    out.mkdir(parents=True, exist_ok=True)
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise RuntimeError(f"{tool} not found")
        models = kit_models()
        project = read_design(ROOT)
        bench_files = [ROOT / name for name in project["bench"]["files"]]
        if arguments.commit:
            source = out / "source"
            say(f"exporting rtl/ and designs/ of {arguments.commit} from {arguments.repository}")
            export_commit(Path(os.path.abspath(ROOT / arguments.repository)), arguments.commit, source)
            tree = Tree(arguments.commit, source, out / "tree")
        else:
            source = Path(os.path.abspath(ROOT / arguments.tree))
            tree = Tree(str(relative(source)), source, out / "tree")
        boxes = out / "boxes.sv"
        write_boxes(boxes, models[0])
        (out / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
        models.insert(0, out / "clock_gate.v")
        say(f"finding the flip-flops of {tree.label} with yosys")
        find_registers(tree, boxes)
        bits = sum(len(entry["bits"]) for entry in tree.registers.values())
        say(f"{tree.label}: {bits} flip-flops in {len(tree.registers)} registers, {len(tree.gates)} clock gates")

        # dump the registers, then one bit per gate enable
        names = sorted(tree.registers)
        tree.fields = [(name, tree.registers[name]["width"], tree.registers[name]["bits"]) for name in names]
        gates = sorted(path for path in tree.gates if tree.gates[path]["net"])
        tree.fields += [(tree.gates[path]["net"], tree.gates[path]["width"], [tree.gates[path]["index"]])
                        for path in gates]
        spans, digits = layout(tree.fields)
        build(tree, models, bench_files, min(arguments.jobs, MOST_JOBS))
        say(f"playing {arguments.run}")
        trace, error = play(tree, 0, arguments.run)
        if error:
            raise RuntimeError(error)
        planes, samples, lines = count_loads(trace, digits)
        if not arguments.keep:
            trace.unlink()
    except (RuntimeError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        fail(str(error), "ACTIVITY FAIL")
    cycles = samples - 1
    if cycles < 1:
        fail("the trace holds fewer than two cycles", "ACTIVITY FAIL")

    # count the loads per register and per bit
    register_rows = []
    units = {}
    position_end = digits * 4
    for (name, first, last, width), _ in zip(spans[:len(names)], names):
        entry = tree.registers[name]
        low = position_end - last * 4
        counts = [bit_count(planes, low + index) for index in range(width)]
        loads = sum(1 for previous, present in zip(lines, lines[1:]) if previous[first:last] != present[first:last])
        classes = {"every": 0, "crossing": 0, "event": 0}
        for count in counts:
            classes[classify(count / cycles)] += 1
        gated = entry["clock"] != CLOCK
        register_rows.append((name, entry["unit"] or TOP, entry["clock"], width, cycles, loads,
                              sum(counts) / (width * cycles), classes["every"], classes["crossing"], classes["event"]))
        unit = units.setdefault(entry["unit"], {"flops": 0, "every": 0, "crossing": 0, "event": 0, "gated": 0,
                                                "gates": []})
        unit["flops"] += width
        for key, value in classes.items():
            unit[key] += value
        if gated:
            unit["gated"] += width

    # measure the enable duty of every gate
    gate_rows = []
    for (net, first, last, _), path in zip(spans[len(names):], gates):
        high = sum(1 for line in lines if int(line[first:last], 16))
        duty = high / samples
        gate_rows.append((path, net, tree.gates[path]["flops"], samples, high, duty))
        unit = units.setdefault(owning_unit(path, tree.units), {"flops": 0, "every": 0, "crossing": 0,
                                                                  "event": 0, "gated": 0, "gates": []})
        unit["gates"].append(duty)
    # A gate whose enable is tied keeps that duty in every cycle.
    for path, entry in sorted(tree.gates.items()):
        if entry["net"]:
            continue
        duty = {"1": 1.0, "0": 0.0}.get(entry["constant"])
        gate_rows.append((path, f"constant {entry['constant']}", entry["flops"], samples,
                          None if duty is None else round(duty * samples), duty))
        if duty is not None:
            units.setdefault(owning_unit(path, tree.units), {"flops": 0, "every": 0, "crossing": 0, "event": 0,
                                                             "gated": 0, "gates": []})["gates"].append(duty)

    # write the figures
    stem = run_name(arguments.run)
    register_tsv = out / f"activity_registers_{stem}.tsv"
    gate_tsv = out / f"activity_gates_{stem}.tsv"
    with open(register_tsv, "w") as target:
        target.write("register\tunit\tclock\tflops\tcycles\tload_cycles\tmean_bit_load_fraction\t"
                     "every_cycle\tonce_a_crossing\tevent_only\n")
        for row in register_rows:
            target.write("\t".join(f"{value:.5f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    with open(gate_tsv, "w") as target:
        target.write("gate\tenable\tflops\tsamples\tenable_high\tenable_duty\n")
        for row in gate_rows:
            target.write("\t".join("" if value is None else f"{value:.5f}" if isinstance(value, float)
                                   else str(value) for value in row) + "\n")

    # print the table by unit
    print()
    print(f"Load activity, {tree.label}, {arguments.run}, {cycles} cycles")
    print("every cycle: more than 40 % of cycles, once a crossing: more than 2 % up to 40 %, event: 2 % or less")
    print()
    header = ("unit", "module", "flops", "every cycle", "once a crossing", "event", "gated", "gates", "enable duty")
    rows = []
    totals = {"flops": 0, "every": 0, "crossing": 0, "event": 0, "gated": 0, "gates": []}
    for path in sorted(units):
        unit = units[path]
        module = re.sub(r"\$.*", "", tree.units.get(path, TOP)).lstrip("\\")
        duty = (f"{min(unit['gates']):.3f}-{max(unit['gates']):.3f}" if len(unit["gates"]) > 1
                else f"{unit['gates'][0]:.3f}" if unit["gates"] else "")
        rows.append((path or TOP, module, unit["flops"], unit["every"], unit["crossing"], unit["event"],
                     unit["gated"], len(unit["gates"]), duty))
        for key in ("flops", "every", "crossing", "event", "gated"):
            totals[key] += unit[key]
        totals["gates"] += unit["gates"]
    all_duty = f"{sum(totals['gates']) / len(totals['gates']):.3f} mean" if totals["gates"] else ""
    rows.append(("total", "", totals["flops"], totals["every"], totals["crossing"], totals["event"],
                 totals["gated"], len(totals["gates"]), all_duty))
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(str(value).ljust(width) if column < 2 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()
    say(f"wrote {relative(register_tsv)} and {relative(gate_tsv)}")
    print("ACTIVITY DONE", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare every flip-flop of two trees cycle by cycle over the "
                                                 "bench runs, or count the loads of every flip-flop in one run.")
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare", help="compare a reference commit with a candidate tree")
    compare_parser.add_argument("--reference", default="b47ca5c", help="git commit of the reference RTL")
    compare_parser.add_argument("--repository", default=".", help="git repository that holds the reference")
    compare_parser.add_argument("--reference-patch", default="scripts/register_reference.patch",
                                help="patch applied to the reference's sources, or '' for none")
    compare_parser.add_argument("--candidate", default=".", help="candidate tree (rtl/ and designs/)")
    compare_parser.add_argument("--run", action="append", dest="runs", metavar="PLUSARGS",
                                help="a bench run to play instead of the bench list, repeatable")
    compare_parser.add_argument("--out", default="build/register_trace/compare")
    compare_parser.add_argument("--jobs", type=int, default=MOST_JOBS)
    compare_parser.add_argument("--show", type=int, default=10, help="differences printed per run")
    compare_parser.add_argument("--keep", action="store_true", help="keep the trace files")

    activity_parser = commands.add_parser("activity", help="count the needed loads of every flip-flop")
    source = activity_parser.add_mutually_exclusive_group()
    source.add_argument("--commit", help="git commit to take rtl/ and designs/ from")
    source.add_argument("--tree", default=".", help="tree to take rtl/ and designs/ from")
    activity_parser.add_argument("--repository", default=".", help="git repository that holds the commit")
    activity_parser.add_argument("--run", default="+test=workload", metavar="PLUSARGS")
    activity_parser.add_argument("--out", default="build/register_trace/activity")
    activity_parser.add_argument("--jobs", type=int, default=MOST_JOBS)
    activity_parser.add_argument("--keep", action="store_true", help="keep the trace file")

    arguments = parser.parse_args()
    verdict = "REGISTER COMPARE FAIL" if arguments.command == "compare" else "ACTIVITY FAIL"
    try:
        if arguments.command == "compare":
            compare(arguments)
        else:
            activity(arguments)
    except Exception as error:  # noqa: BLE001
        fail(f"stopped by {type(error).__name__}: {error}", verdict)


if __name__ == "__main__":
    main()
