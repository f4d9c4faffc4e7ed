#!/usr/bin/env python3
# Tag check switch mutants

import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CLOCK_GATE_MODEL  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MOST_JOBS = 4
BUILD_SECONDS = 900
RUN_SECONDS = 120
SRAM_MODELS = ("sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
RUNS = (
    "+test=link_sides",
    "+test=link_writes",
    "+test=link_resets",
    "+test=link_pair_west +then=link_pair_east +face=link_pair_east",
    "+test=link_legacy",
)


# name: (what it breaks, [(file, text, replacement), ...]), each text found exactly once
MUTANTS = {
    "address_04": ("LINK decoded at 0x04, the BEND address", [
        ("rtl/config_registers.sv", "LINK = 8'h05;", "LINK = 8'h04;")]),
    "address_07": ("LINK decoded at 0x07", [
        ("rtl/config_registers.sv", "LINK = 8'h05;", "LINK = 8'h07;")]),
    "address_25": ("LINK decoded at 0x25, a MASK word", [
        ("rtl/config_registers.sv", "LINK = 8'h05;", "LINK = 8'h25;")]),
    "address_85": ("LINK decoded at 0x85", [
        ("rtl/config_registers.sv", "LINK = 8'h05;", "LINK = 8'h85;")]),
    "decode_low_nibble": ("address bits 7:4 left out of the decode", [
        ("rtl/config_registers.sv", "write_q && addr_q == LINK", "write_q && addr_q[3:0] == LINK[3:0]")]),
    "decode_bit_7": ("address bit 7 left out of the decode", [
        ("rtl/config_registers.sv", "write_q && addr_q == LINK", "write_q && addr_q[6:0] == LINK[6:0]")]),
    "write_early": ("LINK written from the decoder, one edge early", [
        ("rtl/config_registers.sv",
         "    end else if (write_q && addr_q == LINK) begin\n      link_q <= data_q[1:0];",
         "    end else if (write_i && write_addr_i == LINK) begin\n      link_q <= write_data_i[1:0];")]),
    "data_shifted": ("data bits 2:1 written", [
        ("rtl/config_registers.sv", "link_q <= data_q[1:0];", "link_q <= data_q[2:1];")]),
    "data_swapped": ("data bits 0 and 1 swapped", [
        ("rtl/config_registers.sv", "link_q <= data_q[1:0];", "link_q <= {data_q[0], data_q[1]};")]),
    "west_bit_stuck": ("bit 0 stuck at 0", [
        ("rtl/config_registers.sv", "link_q <= data_q[1:0];", "link_q <= {data_q[1], 1'b0};")]),
    "east_bit_stuck": ("bit 1 stuck at 0", [
        ("rtl/config_registers.sv", "link_q <= data_q[1:0];", "link_q <= {1'b0, data_q[0]};")]),
    "reset_01": ("reset value 0x0001", [
        ("rtl/config_registers.sv", "link_q <= '0;", "link_q <= 2'b01;")]),
    "reset_10": ("reset value 0x0002", [
        ("rtl/config_registers.sv", "link_q <= '0;", "link_q <= 2'b10;")]),
    "output_cleared": ("LINK never leaves the register block", [
        ("rtl/config_registers.sv", "assign link_o = link_q;", "assign link_o = 2'b00;")]),
    "gate_inverted": ("the window flag gated by the bit inverted", [
        ("rtl/link_rx.sv", "word != tag_i && !check_off_i;", "word != tag_i && check_off_i;")]),
    "gate_dropped": ("the window flag not gated", [
        ("rtl/link_rx.sv", "word != tag_i && !check_off_i;", "word != tag_i;")]),
    "compare_inverted": ("the window flag set on a matching tag", [
        ("rtl/link_rx.sv", "word != tag_i && !check_off_i;", "word == tag_i && !check_off_i;")]),
    "flag_old_register": ("the window reads the counter's flag", [
        ("rtl/link_rx.sv", "assign window_mismatch_o = window_mismatch_q;",
         "assign window_mismatch_o = mismatch_q;")]),
    "gate_late": ("the bit gates the counter's flag, one edge after T0+7+D", [
        ("rtl/link_rx.sv", "assign window_mismatch_o = window_mismatch_q;",
         "assign window_mismatch_o = mismatch_q && !check_off_i;")]),
    "counter_gated": ("the counter stops counting while the check is off", [
        ("rtl/link_rx.sv", "mismatch_q <= check_i && word != tag_i;",
         "mismatch_q <= check_i && word != tag_i && !check_off_i;")]),
    "west_reads_east_bit": ("the west receiver takes bit 1", [
        ("rtl/gourami_sbr.sv", ".check_off_i(check_off[0]),", ".check_off_i(check_off[1]),")]),
    "east_reads_west_bit": ("the east receiver takes bit 0", [
        ("rtl/gourami_sbr.sv", ".check_off_i(check_off[1]),", ".check_off_i(check_off[0]),")]),
    "sides_swapped": ("the two bits swapped between the sides", [
        ("rtl/gourami_sbr.sv", ".check_off_i(check_off[0]),", ".check_off_i(check_off[2]),"),
        ("rtl/gourami_sbr.sv", ".check_off_i(check_off[1]),", ".check_off_i(check_off[0]),"),
        ("rtl/gourami_sbr.sv", ".check_off_i(check_off[2]),", ".check_off_i(check_off[1]),")]),
}


def say(message):
    print(f"link_mutants: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def relative(path):
    try:
        return path.relative_to(ROOT)
    except ValueError:
        return path


# Run one tool in its own process group, so that a time-out also ends the
# compilers that Verilator starts. Returns the status, or None on a time-out.
def run_tool(command, log, seconds, cwd=ROOT):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def rtl_files():
    try:
        result = subprocess.run(["tclsh", "flow/sources.tcl", "gourami_sbr"], capture_output=True, text=True,
                                cwd=ROOT, timeout=60)
    except FileNotFoundError:
        fail("tclsh not found")
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        fail(f"flow/sources.tcl listed no sources: {result.stderr.strip()}")
    return files


def write_mutant(source, folder, changes):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source / "rtl", folder / "rtl")
    for name, text, replacement in changes:
        path = folder / name
        content = path.read_text()
        found = content.count(text)
        if found != 1:
            raise ValueError(f"{name} holds '{text.splitlines()[0]}' {found} times, not once")
        path.write_text(content.replace(text, replacement))


def build(source, folder, files, models):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--build-jobs", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "gourami_sbr_tb", "-Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, models), *(str(folder / name) for name in files), str(source / "tb/gourami_sbr_tb.sv")]
    status = run_tool(command, folder / "build.log", BUILD_SECONDS)
    if status != 0:
        return None
    return folder / "obj" / "bench"


# Play the runs in turn and return the first that fails, with its reason.
def play(program, folder, cases, runs):
    for number, plusargs in enumerate(runs):
        log = folder / f"run{number}.log"
        command = [str(program), *plusargs.split(), f"+cases={cases}/", "+period_ns=8.316"]
        status = run_tool(command, log, RUN_SECONDS)
        output = log.read_text(errors="replace")
        if status is None:
            return plusargs, f"timed out after {RUN_SECONDS} s"
        if "BENCH FAIL" in output or "BENCH PASS" not in output or status != 0:
            misses = [line for line in output.splitlines() if line.startswith(("MISMATCH", "WATCHDOG"))]
            return plusargs, misses[0] if misses else f"status {status}, no BENCH PASS"
    return None


def try_mutant(name, source, out, files, models, cases, runs):
    folder = out / name
    start = time.monotonic()
    try:
        write_mutant(source, folder, MUTANTS[name][1] if name in MUTANTS else [])
    except ValueError as error:
        return name, "error", str(error), 0.0
    program = build(source, folder, files, models)
    if program is None:
        return name, "error", f"build failed, see {relative(folder / 'build.log')}", time.monotonic() - start
    caught = play(program, folder, cases, runs)
    seconds = time.monotonic() - start

    # Remove the build, about 200 MB a copy, and keep the logs.
    shutil.rmtree(folder / "obj", ignore_errors=True)
    if caught is None:
        return name, "survived", "every run passes", seconds
    return name, "killed", f"{caught[0]}: {caught[1]}", seconds


def main():
    parser = argparse.ArgumentParser(description="Build each mutant of the tag check switch and play the LINK runs.")
    parser.add_argument("--source", default=".", help="source tree")
    parser.add_argument("--out", default="build/link_mutants")
    parser.add_argument("--jobs", type=int, default=MOST_JOBS)
    parser.add_argument("--run", action="append", dest="runs", metavar="PLUSARGS",
                        help="a bench run to play instead of the LINK runs, repeatable")
    parser.add_argument("--only", action="append", metavar="MUTANT", help="try only these mutants")
    arguments = parser.parse_args()

    # check the inputs
    source = Path(os.path.abspath(ROOT / arguments.source))
    out = Path(os.path.abspath(ROOT / arguments.out))
    cases = source / "tests" / "cases"
    runs = arguments.runs or list(RUNS)
    jobs = max(1, min(arguments.jobs, MOST_JOBS))
    names = arguments.only or list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        fail(f"unknown mutants: {', '.join(unknown)}")
    for needed in (source / "rtl", source / "tb" / "gourami_sbr_tb.sv", cases):
        if not needed.exists():
            fail(f"missing {relative(needed)}; run make gourami_sbr_link-src first")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    models = [Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / model for model in SRAM_MODELS]
    for model in models:
        if not model.is_file():
            fail(f"missing kit model {model}")
    files = rtl_files()
    out.mkdir(parents=True, exist_ok=True)
    (out / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
    models.insert(0, out / "clock_gate.v")
    say(f"{len(names)} mutants of {relative(source)}, runs per mutant: {len(runs)}, jobs: {jobs}, output in {relative(out)}")

    # build and play the unchanged copy and every mutant
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(try_mutant, name, source, out, files, models, cases, runs)
                   for name in ["unchanged", *names]]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, detail, seconds = future.result()
            results[name] = verdict
            if name == "unchanged":
                say(f"unchanged: {'passes every run' if verdict == 'survived' else detail} ({seconds:.0f} s)")
            else:
                say(f"{name} ({MUTANTS[name][0]}): {verdict.upper()}, {detail} ({seconds:.0f} s)")

    # The copy without a mutant must pass every run, or no kill counts.
    if results.pop("unchanged") != "survived":
        fail("the unchanged copy fails the runs")
    killed = sum(1 for verdict in results.values() if verdict == "killed")
    errors = [name for name, verdict in results.items() if verdict == "error"]
    survivors = [name for name, verdict in results.items() if verdict == "survived"]
    say(f"{killed} of {len(names)} killed, {len(survivors)} survived, {len(errors)} could not be tried")
    if survivors or errors:
        fail(f"not killed: {', '.join(sorted(survivors + errors))}")
    say("PASS")


if __name__ == "__main__":
    main()
