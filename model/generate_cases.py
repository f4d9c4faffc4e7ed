#!/usr/bin/env python3
# Gourami-SBR vector sets
#
# Writes the hex files of every bench run to tests/cases/<run>/ and the folder's
# README.rst, from the reference model in gourami_model.py. Seeds are fixed.

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gourami_model import (  # noqa: E402
    BC0, CLUSTER, CONTROL, DELAYS, IDLE, LATENCY, MASK_BASE, ORBIT, RESYNC, TRIGGER,
    ChipModel, StimulusError, Timeline, cluster_value, delays_value, packet_symbols, word_of,
)

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
START_RESET = 4
END_RESET = 4


class Run:
    def __init__(self, name, seed, length, summary):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.filler = random.Random(seed + 1)
        self.length = length
        self.reset_n = [1] * length
        self.control = [IDLE] * length
        self.lateness = {"west": 0, "east": 0}
        self.lateness_changes = {"west": [], "east": []}
        self.wrong_tags = {"west": set(), "east": set()}
        self.make_hits = lambda capture: random_crossing(self.random, 6)
        self.release = self.hold_reset(0, START_RESET)
        self.hold_reset(length - END_RESET, END_RESET)

    def hold_reset(self, first, edges):
        for edge in range(first, first + edges):
            self.reset_n[edge] = 0
        return first + edges

    def put(self, edge, symbol):
        if self.control[edge] != IDLE:
            raise StimulusError(f"{self.name}: edge {edge} already holds {self.control[edge]:#04x}")
        self.control[edge] = symbol

    def write(self, edge, address, data, spacing=1):
        for step, symbol in enumerate(packet_symbols(address, data)):
            self.put(edge + step * spacing, symbol)
        return edge + 3 * spacing

    def late_from(self, side, edge, cycles):
        self.lateness_changes[side].append((edge, cycles))

    def lateness_at(self, side, edge):
        cycles = self.lateness[side]
        for first, value in self.lateness_changes[side]:
            if edge >= first:
                cycles = value
        return cycles


# Hits

def track_hits(rng, low, high, offset, bend_reach=9):
    position = rng.randrange(low, high)
    width = rng.choice((1, 1, 1, 2, 2, 3, 4, 5))
    seed = set(range(position, position + width))
    centre = position + (width - 1) // 2 + offset + rng.randint(-bend_reach, bend_reach)
    corr_width = rng.choice((1, 1, 2, 2, 3, 4, 5))
    corr = set(range(centre, centre + corr_width))
    return seed, corr


def random_crossing(rng, tracks, offset=0, noise=0.004, low=-6, high=262):
    seed, corr = set(), set()
    for _ in range(rng.randint(0, tracks)):
        track_seed, track_corr = track_hits(rng, low, high, offset)
        seed |= track_seed
        corr |= track_corr
    for strip in range(-8, 264):
        if rng.random() < noise:
            seed.add(strip)
        if rng.random() < noise:
            corr.add(strip)
    return seed, corr


# Neighbours and expected outputs

def build(run):
    timeline = Timeline(run.reset_n, run.control)
    captures = [capture for epoch in timeline.epochs for capture in epoch.captures]
    hits = {}
    links = {side: [run.filler.randrange(256) for _ in range(run.length)] for side in ("west", "east")}
    owner = {"west": {}, "east": {}}

    for capture in captures:
        seed, corr = run.make_hits(capture)
        hits[capture.edge] = (word_of(seed, 0, 256), word_of(corr, 0, 256))

        # send the neighbours' words
        for side, first_strip in (("west", -8), ("east", 256)):
            tag = capture.tag
            if capture.edge in run.wrong_tags[side]:
                tag ^= 1 + run.random.randrange(255)
            words = (word_of(seed, first_strip, 8), word_of(corr, first_strip, 8), tag)
            first = capture.edge + 4 + run.lateness_at(side, capture.edge)
            for step, word in enumerate(words):
                edge = first + step
                if edge >= run.length:
                    break
                if edge in owner[side]:
                    raise StimulusError(f"{run.name}: {side} link word at edge {edge} sent twice")
                owner[side][edge] = capture.edge
                links[side][edge] = word

    return ChipModel(run.reset_n, run.control, links["west"], links["east"], hits), links


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(run):
    chip, links = build(run)
    folder = CASES / run.name
    folder.mkdir(parents=True, exist_ok=True)

    cycles = [run.reset_n[edge] << 24 | run.control[edge] << 16 | links["west"][edge] << 8 | links["east"][edge]
              for edge in range(run.length)]
    crossings = []
    for capture in chip.captures():
        seed, corr = chip.hits_at(capture.edge)
        crossings.append(capture.edge << 512 | seed << 256 | corr)
    link_lines = []
    for check in chip.links:
        line = check.capture_edge
        for word in check.west + check.east:
            line = line << 8 | word
        link_lines.append(line)
    frames = [frame.first_edge << 128 | frame.capture_edge << 108
              | frame.words[0] << 72 | frame.words[1] << 36 | frame.words[2] for frame in chip.frames]
    quiet = [first << 20 | last for first, last in chip.quiet]
    events = []
    for event in chip.events:
        data = int.from_bytes(bytes(event.data), "big")
        care = int.from_bytes(bytes(byte & 0xFF for byte in event.care), "big")
        events.append(event.trigger_edge << 1088 | data << 544 | care)
    triggers = sum(1 for symbol in run.control if symbol == TRIGGER)

    counts = [len(cycles), len(crossings), len(link_lines), len(frames), len(quiet), len(events), triggers]
    files = {
        "counts.hex": hex_lines(counts, 8),
        "cycles.hex": hex_lines(cycles, 7),
        "crossings.hex": hex_lines(crossings, 133),
        "links.hex": hex_lines(link_lines, 17),
        "frames.hex": hex_lines(frames, 37),
        "quiet.hex": hex_lines(quiet, 10),
        "events.hex": hex_lines(events, 277),
    }
    size = 0
    for name, text in files.items():
        (folder / name).write_text(text)
        size += len(text)

    print(f"{run.name}: {len(cycles)} cycles, {len(crossings)} crossings, {len(link_lines)} link checks, "
          f"{len(frames)} frames, {len(quiet)} quiet windows, {len(events)} events "
          f"({len(chip.cut_events)} cut, {len(chip.dropped)} dropped), {size / 1e6:.2f} MB", flush=True)
    return chip


# Trigger spacing

def trigger_gaps(rng, count, low=80, high=160, mean=120):
    gaps = [mean] * count
    for _ in range(20 * count):
        give, take = rng.randrange(count), rng.randrange(count)
        amount = rng.randint(1, 40)
        if give != take and gaps[give] - amount >= low and gaps[take] + amount <= high:
            gaps[give] -= amount
            gaps[take] += amount
    return gaps


# Runs

def workload():
    triggers = 56
    rng = random.Random(101)
    gaps = trigger_gaps(rng, triggers - 1)
    first_trigger = 360
    length = first_trigger + sum(gaps) + 200
    run = Run("workload", 100, length, "1 MHz triggers, random hits, both edges, neighbours in phase")
    run.make_hits = lambda capture: random_crossing(run.random, 10)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 100)
    edge = first_trigger
    run.put(edge, TRIGGER)
    for gap in gaps:
        edge += gap
        run.put(edge, TRIGGER)
    return run


RUNS = [workload]


def write_readme(runs):
    lines = [
        "Bench vector sets",
        "=================",
        "",
        "This folder is generated by ``model/generate_cases.py`` and must not be",
        "edited by hand. Run ``python3 model/generate_cases.py`` from the repository",
        "root to write it again. The format and the runs are described in",
        "``doc/verification.rst``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - run",
        "     - stimulus",
    ]
    for run in runs:
        lines += [f"   * - ``{run.name}``", f"     - {run.summary}"]
    (CASES / "README.rst").write_text("\n".join(lines) + "\n")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    runs = []
    for make in RUNS:
        run = make()
        print(f"{run.name}: modelling {run.length} cycles", flush=True)
        write_case(run)
        runs.append(run)
    write_readme(runs)
    print(f"wrote {len(runs)} runs to {CASES.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
