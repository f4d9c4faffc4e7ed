#!/usr/bin/env python3
# Drawing grid of the delivered GDS

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
LEVELS = ("stub_finder", "gourami_sbr")
SECONDS = 3600


def say(message):
    print(f"grid_check: {message}", flush=True)


def fail(message):
    say(message)
    say("GRID CHECK FAIL")
    sys.exit(1)


# Count the markers of each rule in the deck's result databases.
def markers(folder):
    databases = sorted(folder.glob("*.lyrdb"))
    if not databases:
        return None
    counts = {}
    for database in databases:
        text = database.read_text(errors="replace")
        if "</report-database>" not in text:
            return None
        for category in re.findall(r"<item>.*?<category>'?([^<']+)'?</category>", text, re.S):
            counts[category] = counts.get(category, 0) + 1
        counts.setdefault("_items", 0)
        counts["_items"] += text.count("<item>")
    return counts


def check(gds, out, mode):
    folder = out / gds.stem if gds.parent.name not in LEVELS else out / gds.parent.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, str(Path(os.environ["PDK_ROOT"]) / DECK), f"--path={gds}", "--table=offgrid",
               f"--run_mode={mode}", f"--run_dir={folder}"]
    say(f"{gds}: the kit's offgrid table, {mode} mode, every cell's layout read")
    start = time.monotonic()
    try:
        with open(folder / "run.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SECONDS, cwd=folder)
    except subprocess.TimeoutExpired:
        return f"{gds}: no result within {SECONDS} s"
    counts = markers(folder)
    if counts is None:
        return f"{gds}: the deck wrote no complete result (status {result.returncode}), see {folder / 'run.log'}"
    items = counts.pop("_items")
    seconds = time.monotonic() - start
    if items:
        rules = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        return f"{gds}: {items} off-grid markers ({rules}) in {seconds:.0f} s"
    if result.returncode != 0:
        return f"{gds}: the deck ended with status {result.returncode} and no marker, see {folder / 'run.log'}"
    say(f"{gds}: no off-grid marker in {seconds:.0f} s")
    return None


def main():
    parser = argparse.ArgumentParser(description="run the kit's offgrid rules on whole GDS files")
    parser.add_argument("gds", nargs="*", help="GDS files (default: both levels' final.gds)")
    parser.add_argument("--out", default="build/grid_check")
    parser.add_argument("--mode", default="flat", choices=("flat", "deep"))
    arguments = parser.parse_args()

    if not os.environ.get("PDK_ROOT") or not (Path(os.environ["PDK_ROOT"]) / DECK).is_file():
        fail(f"the kit's deck is missing ({DECK} under PDK_ROOT)")
    files = [Path(path) for path in arguments.gds] or [ROOT / "build" / level / "final.gds" for level in LEVELS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    out = (ROOT / arguments.out).resolve()
    errors = [error for error in (check(path.resolve(), out, arguments.mode) for path in files) if error]
    for error in errors:
        say(error)
    if errors:
        say("GRID CHECK FAIL")
        sys.exit(1)
    say("GRID CHECK PASS")


if __name__ == "__main__":
    main()
