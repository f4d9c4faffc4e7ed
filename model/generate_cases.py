#!/usr/bin/env python3
# Gourami-SBR vector sets

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gourami_model import (  # noqa: E402
    BC0, BEND, CLUSTER, CONTROL, DELAYS, IDLE, LATENCY, LINK, MASK_BASE, RESYNC, TRIGGER, WINDOW_HALF_WIDTH,
    ChipModel, StimulusError, Timeline, cluster_value, delays_value, packet_symbols, word_of,
)

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
START_RESET = 4
END_RESET = 4
LINK_FLIGHT = 2


class Run:
    def __init__(self, name, seed, length, summary, start_reset=True):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.filler = random.Random(seed + 1)
        self.length = length
        self.reset_n = [1] * length
        self.control = [IDLE] * length
        self.lateness_changes = {"west": [], "east": []}
        self.wrong_tags = {"west": set(), "east": set()}
        self.silent_from = {"west": length, "east": length}
        self.facing = {}
        self.make_hits = lambda capture: random_crossing(self.random, 6)
        self.release = self.hold_reset(0, START_RESET) if start_reset else None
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

    def triggers(self, *edges):
        for edge in edges:
            self.put(edge, TRIGGER)

    def late_from(self, side, edge, cycles):
        self.lateness_changes[side].append((edge, cycles))

    def lateness_at(self, side, edge):
        cycles = 0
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


def settings_of(capture):
    function = capture.function
    return (function.cut, function.offset) if function is not None else (4, 0)


def cluster_run(first, width):
    return set(range(first, first + width))


def straddling(rng, boundary, width):
    return cluster_run(boundary - rng.randint(1, max(1, width - 1)), width)


def neighbour_noise(rng, seed, corr, density=0.15):
    for strip in list(range(-8, 0)) + list(range(256, 264)):
        if rng.random() < density:
            seed.add(strip)
        if rng.random() < density:
            corr.add(strip)


def matching_corr(rng, seed_cluster, offset, cut, reach=8):
    target = min(seed_cluster) + (len(seed_cluster) - 1) // 2 + offset
    centre = target + rng.randint(-reach, reach)
    width = rng.randint(1, cut + 1)
    corr = cluster_run(centre - (width - 1) // 2, width)

    # add a tie on the other side now and then
    if rng.random() < 0.2:
        corr.add(2 * target - centre)
    return corr


def edge_crossing(rng, cut, offset):
    seed, corr = set(), set()
    for low, high, boundaries in ((-3, 17, (11, 13)), (239, 259, (243, 245))):
        for _ in range(rng.randint(2, 4)):
            width = rng.choice((1, cut, cut, cut + 1, rng.randint(1, 5)))
            if rng.random() < 0.4:
                cluster = straddling(rng, rng.choice(boundaries), max(width, 2))
            else:
                cluster = cluster_run(rng.randrange(low, high), width)
            seed |= cluster
            corr |= matching_corr(rng, cluster, offset, cut)
    neighbour_noise(rng, seed, corr)
    return seed, corr


def edge_probe_hits(rng, capture):
    _, offset = settings_of(capture)
    seed, corr = random_crossing(rng, 6, offset, noise=0.0, low=40, high=200)

    # seeds that pair only with a neighbour's strip
    seed |= {3 - offset, 251 - offset}
    corr |= {-3, 258}
    return seed, corr


def all_hits(rng, capture):
    seed, corr = set(range(256)), set(range(256))
    neighbour_noise(rng, seed, corr, 0.5)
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
            if capture.edge >= run.silent_from[side] or side in run.facing:
                continue
            tag = capture.tag
            if capture.edge in run.wrong_tags[side]:
                tag = wrong_tag(run.random, (capture.tag,))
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

    for side, partner in run.facing.items():
        links[side] = facing_words(run, partner, side)

    return ChipModel(run.reset_n, run.control, links["west"], links["east"], hits), links


def sent_words(chip, reset_n, side):
    """What link_<side>_o holds after each edge, None where the model leaves it open."""
    words = [0] * chip.length
    for capture in chip.captures():
        for edge in range(capture.edge + 2, min(capture.edge + 5, chip.length)):
            words[edge] = None
    for check in chip.links:
        for step, word in enumerate(check.west if side == "west" else check.east):
            words[check.capture_edge + 2 + step] = word

    # open after a resync, 0 in reset
    for epoch in chip.timeline.epochs:
        if epoch.ended_by == "resync":
            for edge in range(epoch.quiet[0], min(epoch.quiet[1] + 1, chip.length)):
                words[edge] = None
    return [word if reset_n[edge] else 0 for edge, word in enumerate(words)]


def facing_words(run, partner, side):
    # Play the partner chip through the model. Its link outputs depend on its
    # own strips and control stream alone, so any link inputs will do here.
    if partner.length != run.length or partner.reset_n != run.reset_n:
        raise StimulusError(f"{run.name}: the facing chip must share the length and the resets")
    timeline = Timeline(partner.reset_n, partner.control)
    hits = {}
    for capture in (capture for epoch in timeline.epochs for capture in epoch.captures):
        seed, corr = partner.make_hits(capture)
        hits[capture.edge] = (word_of(seed, 0, 256), word_of(corr, 0, 256))
    idle = [0] * partner.length
    chip = ChipModel(partner.reset_n, partner.control, idle, idle, hits)
    sent = sent_words(chip, partner.reset_n, "east" if side == "west" else "west")

    words = []
    for edge in range(run.length):
        word = sent[edge - LINK_FLIGHT] if edge >= LINK_FLIGHT else 0
        if word is None:
            if run.reset_n[edge]:
                raise StimulusError(f"{run.name}: the {side} partner's word at edge {edge} is not known")
            word = 0
        words.append(word)
    return words


def wrong_tag(rng, avoided):
    while True:
        tag = rng.randrange(256)
        if tag not in avoided:
            return tag


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(run, cases=CASES):
    chip, links = build(run)
    folder = cases / run.name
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


# Chip edges

EDGE_CASES = (
    ({11}, {-2, -1, 0, 1}),
    ({246, 247, 248, 249}, {247}),
    ({5}, {10}),
    ({10}, {-1}),
)


def chip_edges_hits(rng, capture):
    cut, offset = settings_of(capture)
    seed, corr = edge_crossing(rng, cut, offset)
    if capture.index % 3 == 0:
        case_seed, case_corr = EDGE_CASES[capture.index // 3 % len(EDGE_CASES)]
        west_case = min(case_seed) < 128
        seed = {strip for strip in seed if (strip < 128) != west_case} | case_seed
        corr = {strip for strip in corr if (strip < 128) != west_case} | case_corr
    return seed, corr


def cluster_blocks(run, first_edge, block_cycles, settings):
    edge = first_edge
    for cut, offset in settings:
        run.write(edge, CLUSTER, cluster_value(cut, offset))
        edge += block_cycles
    return edge


def chip_edges():
    blocks = [(4, -4), (4, 0), (4, 3), (1, -4), (1, 0), (1, 3)]
    block_cycles = 180
    length = 40 + block_cycles * len(blocks) + 120
    run = Run("chip_edges", 200, length, "seeds 0 to 12 and 243 to 255, straddling runs, "
              "offsets -4, 0, +3 and cuts 1 and 4, both edges enabled")
    run.make_hits = lambda capture: chip_edges_hits(run.random, capture)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 12)
    end = cluster_blocks(run, decode + 8, block_cycles, blocks)
    run.triggers(*range(decode + 90, end, 150))
    return run


# Partition edges

PARTITION_BOUNDARIES = (64, 128, 192)


def partition_edges_hits(rng, capture):
    cut, offset = settings_of(capture)
    seed, corr = set(), set()
    for boundary in PARTITION_BOUNDARIES:
        # the review cases at offsets 0 and +3
        if capture.index % 4 == 0 and offset in (0, 3):
            seed.add(boundary - 1)
            corr |= {boundary + 6, boundary + 7, boundary + 8} if offset == 0 else {boundary + 8, boundary + 9}
            continue

        for _ in range(rng.randint(2, 3)):
            width = rng.choice((cut, cut + 1))
            if rng.random() < 0.5:
                cluster = straddling(rng, boundary, max(width, 2))
            else:
                cluster = cluster_run(boundary + rng.randint(-4, 3), width)
            seed |= cluster
            centre = min(cluster) + (len(cluster) - 1) // 2 + offset + rng.randint(-8, 8)
            corr_width = rng.choice((cut, cut + 1))
            corr |= cluster_run(centre - rng.randint(0, corr_width - 1), corr_width)

        # strips at the far ends of the margins
        for far in (boundary - 14, boundary - 13, boundary + 12, boundary + 13):
            if rng.random() < 0.3:
                corr.add(far)
    return seed, corr


def partition_ends_hits(rng, capture):
    cut, offset = settings_of(capture)
    seed, corr = set(), set()
    for partition in range(4):
        low = 64 * partition
        for _ in range(rng.randint(1, 2)):
            width = rng.randint(1, cut)
            centre = low + rng.choice((rng.randint(43, 63), rng.randint(55, 63)))
            seed |= cluster_run(centre - (width - 1) // 2, width)

            # one centre in the window, another 64 strips lower
            for shift in (0, -64):
                if rng.random() < 0.8:
                    corr_width = rng.randint(1, cut)
                    corr_centre = centre + offset + rng.choice((rng.randint(-7, 7), rng.choice((-7, 7))))
                    corr |= cluster_run(corr_centre + shift - (corr_width - 1) // 2, corr_width)
    return seed, corr


def partition_edges():
    blocks = [(cut, offset) for offset in (-4, 0, 3) for cut in (1, 2, 3, 4)]
    block_cycles = 120
    end_blocks = [(4 - offset % 4, offset, control) for offset in range(-4, 4) for control in (0x0000, 0x0002)]
    length = 40 + block_cycles * (len(blocks) + len(end_blocks)) + 120
    run = Run("partition_edges", 300, length, "the three inner partition edges at offsets -4, 0, +3, "
              "cluster widths at the cut and one over, then seeds 43 to 63 of every partition at "
              "every offset with the east edge off and on")

    decode = run.release + 4
    ends_from = decode + 4 + block_cycles * len(blocks)

    def hits(capture):
        if capture.edge >= ends_from:
            return partition_ends_hits(run.random, capture)
        return partition_edges_hits(run.random, capture)

    run.make_hits = hits

    run.write(decode, LATENCY, 12)
    end = cluster_blocks(run, decode + 4, block_cycles, blocks)
    run.triggers(*range(decode + 84, end, block_cycles))

    # partition ends, east edge off and on
    for cut, offset, control in end_blocks:
        run.write(end, CONTROL, control)
        run.write(end + 4, CLUSTER, cluster_value(cut, offset))
        run.triggers(end + 84)
        end += block_cycles
    return run


# Dense crossings

FIVE_STUBS = ({66, 81, 95, 110, 120}, {72, 74, 100, 110, 120})


def spaced_stubs(rng, low, count, spacing, reach):
    seed, corr = set(), set()
    for number in range(count):
        position = low + spacing * number + rng.randint(0, 1)
        seed.add(position)
        corr.add(position + rng.randint(-reach, reach))
    return seed, corr


def dense_hits(rng, capture):
    kind = capture.index % 8
    if kind == 0:
        return set(FIVE_STUBS[0]), set(FIVE_STUBS[1])
    if kind == 1:
        return spaced_stubs(rng, 66, 5, 12, 3)
    if kind == 2:
        return spaced_stubs(rng, 2, rng.randint(9, 14), 18, 5)
    if kind == 3:
        return random_crossing(rng, 60, noise=0.0)
    if kind == 4:
        return set(), set()
    if kind == 5:
        return spaced_stubs(rng, 0, 4, 3, 1)
    if kind == 6:
        seed, corr = spaced_stubs(rng, 243, 4, 3, 1)
        neighbour_noise(rng, seed, corr, 0.3)
        return seed, corr
    return random_crossing(rng, 25)


def dense():
    length = 1000
    run = Run("dense", 400, length, "five stubs in partition 1, more than eight stubs, "
              "empty slots, count saturation")
    run.make_hits = lambda capture: dense_hits(run.random, capture)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 7)
    run.triggers(*range(100, 860, 95))
    return run


# Links

def link_hits(rng, capture):
    cut, offset = settings_of(capture)
    if capture.index % 2:
        return edge_crossing(rng, cut, offset)
    return random_crossing(rng, 8)


def link():
    length = 1910
    run = Run("link", 500, length, "wrong tags on each side, an east neighbour one cycle late "
              "with D - Lk = 1, edge enables changed in traffic, the west edge at the end of a row")

    def hits(capture):
        if 445 <= capture.edge <= 640:
            return edge_probe_hits(run.random, capture)
        return link_hits(run.random, capture)

    run.make_hits = hits

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 10)

    # wrong tags with both edges enabled
    run.wrong_tags["west"] |= {150, 180, 210}
    run.wrong_tags["east"] |= {300, 303, 330}
    run.triggers(100, 157, 159, 250, 340, 420)

    # enables changed at the capture edges E+2 and E+3, with seeds that pair only across the edge
    run.write(448, CONTROL, 0x0001)
    run.wrong_tags["east"] |= {459, 462}
    run.write(537, CONTROL, 0x0002)
    run.wrong_tags["west"] |= {555}
    run.wrong_tags["east"] |= {570}
    run.write(627, CONTROL, 0x0003)
    run.triggers(500, 600, 680)

    # east neighbour one cycle late, D = 1, west link delay 1
    run.write(717, CONTROL, 0x0000)
    run.write(797, DELAYS, delays_value(1, 0, 1))
    run.late_from("east", 801, 1)
    run.write(867, CONTROL, 0x0003)
    run.wrong_tags["east"] |= {900, 930}
    run.wrong_tags["west"] |= {915}
    run.triggers(950, 1000)

    # neighbours 3 and 2 cycles late, D = 15, west count saturating
    run.write(1047, CONTROL, 0x0000)
    run.write(1097, DELAYS, delays_value(12, 13, 15))
    run.late_from("west", 1101, 3)
    run.late_from("east", 1101, 2)
    run.write(1167, CONTROL, 0x0003)
    run.wrong_tags["west"] |= set(range(1200, 1300, 9))
    run.wrong_tags["east"] |= {1230, 1260}
    run.triggers(1252, 1330)

    # end of row on the west, east count saturating
    run.write(1397, CONTROL, 0x0002)
    run.silent_from["west"] = 1400
    run.wrong_tags["east"] |= set(range(1448, 1650, 12))
    run.triggers(1500, 1600, 1700, 1770)
    return run


# Configuration

def config_hits(rng, capture):
    cut, offset = settings_of(capture)
    seed, corr = random_crossing(rng, 12, offset)
    if capture.index % 3 == 0:
        edge_seed, edge_corr = edge_crossing(rng, cut, offset)
        seed |= edge_seed
        corr |= edge_corr
    return seed, corr


def config():
    length = 3500
    run = Run("config", 600, length, "packets split by fast commands and idle symbols, BC0 and "
              "trigger inside a packet, abandoned packet, stray and unknown writes, "
              "mask, cluster and latency changes in traffic, packets cut at S3, "
              "stray continuations after a packet, random mask words under dense hits")
    phases = [(1840, 2500, edge_probe_hits), (2500, length, all_hits)]

    def hits(capture):
        for first, last, make in phases:
            if first <= capture.edge < last:
                return make(run.random, capture)
        return config_hits(run.random, capture)

    run.make_hits = hits

    # latency packet with BC0, trigger and idles inside
    latency = packet_symbols(LATENCY, 30)
    for edge, symbol in ((8, latency[0]), (9, BC0), (10, latency[1]), (11, TRIGGER),
                         (13, 0x55), (14, latency[2]), (16, latency[3])):
        run.put(edge, symbol)
    run.write(20, CONTROL, 0x0003, spacing=2)

    # abandoned, stray and unknown
    for edge, symbol in zip(range(30, 32), packet_symbols(MASK_BASE, 0xFFFF)):
        run.put(edge, symbol)
    run.write(32, CLUSTER, cluster_value(3, -1))
    run.put(40, 0x9F)
    run.put(41, 0xBF)
    for edge, address in ((44, 0x04), (48, 0x30), (52, 0xFF), (56, 0x0F)):
        run.write(edge, address, 0xFFFF)
    run.write(60, CLUSTER, 0xFF8B)

    # masks in traffic
    for edge, word, value in ((200, 0, 0xFFFF), (300, 8 + 5, 0x00F0), (400, 24 + 3, 0x8001),
                              (500, 16 + 1, 0xAAAA), (600, 0, 0x0000), (640, 31, 0x8000)):
        run.write(edge, MASK_BASE + word, value)

    # cut and offset in traffic
    for edge, cut, offset in ((700, 2, -2), (800, 3, 3), (900, 1, -4), (1000, 4, 0)):
        run.write(edge, CLUSTER, cluster_value(cut, offset))

    # latency change between two triggers
    written = run.write(1100, LATENCY, 50)
    run.triggers(written + 2, written + 3)
    run.triggers(155, *range(253, 1100, 100), 1200)

    # every mask word, back to back
    for word in range(32):
        value = 1 << (5 * word) % 16 | 1 << (5 * word + 7) % 16
        run.write(1210 + 4 * word, MASK_BASE + word, value)
    run.triggers(1500, 1600)

    # Cut packets at S3 with the start of a MASK write. The start symbol's low
    # bits would give a visible LATENCY, CLUSTER or CTRL value if taken as S3,
    # and the MASK word is written with the value it holds, to open no window.
    cut_packets = ((1700, LATENCY, 0x0105, MASK_BASE + 4, 0x0810),
                   (1780, CLUSTER, cluster_value(2, -3), MASK_BASE + 4, 0x0810),
                   (1860, CONTROL, 0x0000, MASK_BASE + 5, 0x0201))
    for edge, address, data, next_address, next_data in cut_packets:
        for step, symbol in enumerate(packet_symbols(address, data)[:3]):
            run.put(edge + step, symbol)
        run.write(edge + 3, next_address, next_data)
    run.triggers(1760, 1840)

    # latency packet with idles, triggers and a reserved symbol before S3
    latency = packet_symbols(LATENCY, 74)
    for edge, symbol in ((1950, latency[0]), (1951, latency[1]), (1952, latency[2]), (1957, TRIGGER),
                         (1959, 0x55), (1960, TRIGGER), (1962, latency[3])):
        run.put(edge, symbol)

    # control packet with idles before S3
    control = packet_symbols(CONTROL, 0x0002)
    for edge, symbol in ((2050, control[0]), (2051, control[1]), (2052, control[2]), (2062, control[3])):
        run.put(edge, symbol)
    run.triggers(2080)

    # cluster packet with a long wait and a trigger before S3
    cluster = packet_symbols(CLUSTER, cluster_value(3, -1))
    for edge, symbol in ((2150, cluster[0]), (2151, cluster[1]), (2152, cluster[2]), (2170, TRIGGER),
                         (2200, cluster[3])):
        run.put(edge, symbol)

    # four stray continuations right after a packet
    run.write(2250, LATENCY, 40)
    for edge, symbol in zip(range(2254, 2258), (0x80, 0xA0, 0x81, 0x85)):
        run.put(edge, symbol)
    run.write(2320, CONTROL, 0x0003)
    for edge in range(2324, 2328):
        run.put(edge, 0x80)
    run.triggers(2300, 2380)

    # random mask words under dense hits, then again with every clear bit set
    rng = random.Random(601)
    first_masks = [rng.randrange(1 << 16) for _ in range(32)]
    second_masks = [~value & 0xFFFF | rng.randrange(1 << 16) for value in first_masks]
    run.write(2500, LATENCY, 6)
    for first, masks in ((2510, first_masks), (2900, second_masks)):
        for word, value in enumerate(masks):
            run.write(first + 4 * word, MASK_BASE + word, value)
        run.triggers(*range(first + 180, first + 380, 72))
    return run


# Readout

def readout():
    length = 2800
    run = Run("readout", 700, length, "queue filled with drops, two triggers in one crossing, "
              "latency 2 and 511, a trigger right after reset")
    run.make_hits = lambda capture: random_crossing(run.random, 8)

    decode = run.release + 4
    run.triggers(decode)
    run.write(decode + 1, LATENCY, 2)
    run.triggers(120, 124, 125)
    run.write(300, LATENCY, 64)

    # two bursts that fill the queue
    for first, drops in ((400, 3), (1300, 14)):
        run.triggers(first, *range(first + 17, first + 25), *range(first + 25, first + 25 + drops))
    run.triggers(1200)

    # latency 511 behind the second burst
    run.write(1400, LATENCY, 511)
    run.triggers(1600, 1603, 1606)
    run.write(2300, LATENCY, 300)
    run.triggers(2400, 2500)
    return run


def readout_rows():
    length = 2700
    run = Run("readout_rows", 750, length, "latency 510 with a trigger at each phase of the crossing, a queued "
              "event whose row is written again two edges after its take, latency 488 with two triggers in "
              "one crossing")
    run.make_hits = lambda capture: random_crossing(run.random, 8)
    first_capture = run.release + 8

    # one idle trigger at each phase, once 512 rows are written
    decode = run.release + 4
    run.write(decode, LATENCY, 510)
    capture = first_capture + 3 * 520
    run.triggers(capture, capture + 91, capture + 182)

    # Queue two triggers behind one taken at phase 2, so that the second
    # one's row is written again exactly two edges after its take.
    run.write(capture + 260, LATENCY, 468)
    start = capture + 3 * 100 + 2
    run.triggers(start, start + 10, start + 11)

    # two triggers in one crossing, the readout idle
    run.write(start + 300, LATENCY, 488)
    capture = start + 3 * 110 + 1
    run.triggers(capture, capture + 1)
    return run


# Resets and resyncs

def resets():
    length = 2250
    run = Run("resets", 800, length, "rst_ni for two edges in traffic, resync in traffic and "
              "during an event, BC0 right after, first accepted symbols after each restart, "
              "rst_ni and resync together")
    run.make_hits = lambda capture: random_crossing(run.random, 8)

    # first accepted symbols after the start, then settings that resync keeps
    run.triggers(7, 8)
    run.write(9, DELAYS, delays_value(2, 2, 2))
    run.write(13, LATENCY, 20)
    run.write(17, CLUSTER, cluster_value(2, 1))
    run.write(21, MASK_BASE + 5, 0x0F0F)
    run.write(48, CONTROL, 0x0003)
    run.wrong_tags["west"].add(150)
    run.wrong_tags["east"].add(153)
    run.triggers(100, 170)

    # resync during an event with a full queue
    run.triggers(280, *range(283, 313, 3))
    run.put(320, RESYNC)
    run.triggers(327, 328)
    run.write(329, LATENCY, 21)
    run.triggers(400, 480)

    # rst_ni low for two edges
    release = run.hold_reset(580, 2)
    control = packet_symbols(CONTROL, 0x0003)
    run.triggers(release + 3)
    for step, symbol in enumerate((control[0], TRIGGER, control[1], control[2], control[3])):
        run.put(release + 4 + step, symbol)
    run.triggers(800, 900)

    # resync and BC0 right after
    run.put(1000, RESYNC)
    run.put(1008, BC0)
    run.triggers(1009, 1300, 1400)

    # resync and rst_ni together
    run.put(1500, RESYNC)
    run.hold_reset(1502, 2)
    run.put(1502, RESYNC)
    run.put(1507, RESYNC)
    run.triggers(1508)
    run.write(1509, CONTROL, 0x0003)
    run.write(1513, LATENCY, 15)
    run.triggers(1600, 1700)

    # resync with a packet first
    run.put(1800, RESYNC)
    run.write(1808, LATENCY, 12)
    run.triggers(1812, 1900, 2000, 2100)
    return run


# BC0

def bc0():
    length = 1400
    run = Run("bc0", 900, length, "BC0 at the first accepted edge, a BC0 that moves the counter "
              "with tags wrapping from 3,563 to 0, a BC0 that moves the phase, triggers on both sides")
    run.make_hits = lambda capture: link_hits(run.random, capture)

    run.put(8, BC0)
    run.write(9, CONTROL, 0x0001)
    run.write(13, LATENCY, 30)

    # counter moved, captures 310 and 313 between numberings
    run.put(308, BC0)
    run.wrong_tags["west"] |= {310, 313}
    run.triggers(250, 305, 311, 316, 397, 400, 403, 406, 409)

    # phase moved, with the west edge off so that its count stays known
    run.write(940, CONTROL, 0x0000)
    run.put(1000, BC0)
    run.write(1030, CONTROL, 0x0001)
    run.triggers(990, 1004, 1020, 1120)
    return run


def bc0_captures():
    length = 1200
    run = Run("bc0_captures", 950, length, "BC0 sampled at a capture edge, at the first capture edge after a "
              "reset and after a resync and twice in traffic, both edges enabled with matching neighbour tags, "
              "triggers that read the mismatch counts")
    run.make_hits = lambda capture: link_hits(run.random, capture)
    release = run.release

    # first capture edge after the reset
    run.write(release + 4, CONTROL, 0x0003)
    run.put(release + 8, BC0)
    run.write(release + 12, LATENCY, 4)
    run.triggers(release + 60, release + 160)

    # in traffic, with the phase restarted at release + 16
    bc0_edge = release + 16 + 3 * 100
    run.put(bc0_edge, BC0)
    run.triggers(bc0_edge + 1, bc0_edge + 40, bc0_edge + 120)

    # first capture edge after a resync, which keeps the settings
    resync = 620
    run.put(resync, RESYNC)
    run.put(resync + 12, BC0)
    run.triggers(resync + 60, resync + 150)

    # in traffic again
    bc0_edge = resync + 20 + 3 * 70
    run.put(bc0_edge, BC0)
    run.triggers(bc0_edge + 2, bc0_edge + 50, bc0_edge + 140)
    return run


# Random start

def random_start():
    length = 1500
    run = Run("random_start", 1000, length, "random inputs with rst_ni high from the first edge, "
              "then rst_ni low for two edges and checked traffic", start_reset=False)
    run.make_hits = lambda capture: random_crossing(run.random, 8)

    symbols = [TRIGGER, BC0, RESYNC, IDLE] + list(range(0x80, 0x100))
    for edge in range(300):
        run.control[edge] = run.random.choice(symbols) if run.random.random() < 0.5 else run.random.randrange(256)
    release = run.hold_reset(300, 2)
    run.write(release + 4, CONTROL, 0x0003)
    run.write(release + 8, LATENCY, 10)
    run.triggers(*range(release + 60, 1380, 97))
    return run


# Bend cut

SLOT_STRIPS = 16


def bend_of(capture):
    return capture.bend_cut if capture.bend_cut is not None else WINDOW_HALF_WIDTH


def stub_hits(stubs):
    seed = {position for position, _ in stubs}
    corr = {position + bend for position, bend in stubs}
    return seed, corr


def signed(rng, magnitudes):
    return [magnitude * rng.choice((-1, 1)) for magnitude in magnitudes]


def slotted_stubs(rng, bends, slots=range(256 // SLOT_STRIPS)):
    # One stub in each chosen slot, 15 or 16 strips from the next, so that no
    # window holds another stub's correlation hit.
    chosen = rng.sample(list(slots), len(bends))
    return [(SLOT_STRIPS * slot + 6 + rng.randint(0, 1), bend) for slot, bend in zip(chosen, bends)]


def ladder_hits(rng):
    # one stub at each absolute bend, so the filled slots tell the cut
    return stub_hits(slotted_stubs(rng, signed(rng, range(WINDOW_HALF_WIDTH + 1))))


def crowded_partition(rng, cut):
    partition = rng.randrange(4)
    magnitudes = [0, cut, min(cut + 1, WINDOW_HALF_WIDTH), rng.randint(0, WINDOW_HALF_WIDTH), WINDOW_HALF_WIDTH]
    rng.shuffle(magnitudes)
    stubs = [(64 * partition + 1 + 15 * number, bend) for number, bend in enumerate(signed(rng, magnitudes))]
    others = [slot for slot in range(16) if slot // 4 != partition]
    stubs += slotted_stubs(rng, signed(rng, [rng.randint(0, WINDOW_HALF_WIDTH) for _ in range(3)]), others)
    return stub_hits(stubs)


def bend_cut_hits(rng, capture):
    cut = bend_of(capture)
    kind = capture.index % 8
    if kind == 0:
        # ten stubs of small bend
        magnitudes = [rng.randint(0, min(cut, 2)) for _ in range(10)]
        return stub_hits(slotted_stubs(rng, signed(rng, magnitudes)))
    if kind == 1:
        # ties at the cut and one over
        over = min(cut + 1, WINDOW_HALF_WIDTH)
        magnitudes = [cut, cut, over, over, max(cut - 1, 0)] + [rng.randint(0, WINDOW_HALF_WIDTH) for _ in range(2)]
        return stub_hits(slotted_stubs(rng, signed(rng, magnitudes)))
    if kind == 2:
        # every stub over the cut
        low = min(cut + 1, WINDOW_HALF_WIDTH)
        magnitudes = [rng.randint(low, WINDOW_HALF_WIDTH) for _ in range(rng.randint(6, 12))]
        return stub_hits(slotted_stubs(rng, signed(rng, magnitudes)))
    if kind == 3:
        return edge_crossing(rng, 4, 0)
    if kind == 4:
        return crowded_partition(rng, cut)
    if kind == 5:
        # a stub in every slot, so the count saturates
        return stub_hits(slotted_stubs(rng, signed(rng, [rng.randint(0, WINDOW_HALF_WIDTH) for _ in range(16)])))
    if kind == 6:
        return ladder_hits(rng)
    return random_crossing(rng, 12)


def bend_cuts():
    cuts = [3, 0, 5, 1, 6, 2, 4, 7]
    block_cycles = 150
    length = 40 + block_cycles * (len(cuts) + 1) + 60
    run = Run("bend_cuts", 1100, length, "bend cut at its reset value 7 and then at 3, 0, 5, 1, 6, 2, 4 "
              "and 7 again, ten stubs of small bend, ties at the cut, every stub cut, edge windows, "
              "a crowded partition, saturated counts")
    run.make_hits = lambda capture: bend_cut_hits(run.random, capture)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 20)
    edge = decode + 8 + block_cycles
    for cut in cuts:
        run.write(edge, BEND, cut)
        edge += block_cycles
    run.triggers(*range(decode + 100, edge, 130))
    return run


def bend_writes():
    length = 1500
    run = Run("bend_writes", 1200, length, "bend cut written in traffic at D = 0 and D = 15 with S3 at "
              "each phase of the captures, two writes four edges apart, unnamed bits, an abandoned "
              "packet, neighbouring and unknown addresses")
    run.make_hits = lambda capture: ladder_hits(run.random)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 30)

    # Place S3 at edges 2, 0 and 1 modulo 3, then two writes four edges
    # apart. Captures fall at edges 0 modulo 3, so the first crossing with the
    # new cut is captured at E-8-D, E-6-D and E-7-D in turn. 0xFFFE writes
    # cut 6 with every unnamed bit set.
    for base in (0, 600):
        for last_symbol, data in ((200, 0x0002), (300, 0xFFFE), (400, 0x0000), (500, 0x0005), (504, 0x0001)):
            run.write(base + last_symbol - 3, BEND, data)
    run.write(620, DELAYS, delays_value(15, 15, 15))

    # A BEND packet abandoned at S3 and addresses one bit off BEND, each of
    # which would show as cut 0 or 3 if it wrote the register. The mapped ones
    # keep their values.
    for step, symbol in enumerate(packet_symbols(BEND, 0x0000)[:3]):
        run.put(540 + step, symbol)
    run.write(543, CONTROL, 0x0003)
    for edge, address in ((550, 0x05), (554, 0x06), (558, 0x0C), (562, 0x44), (566, 0x84),
                          (570, MASK_BASE + 4), (574, MASK_BASE + 20)):
        run.write(edge, address, 0x0000)

    # abandoned by another BEND packet
    for step, symbol in enumerate(packet_symbols(BEND, 0x0000)[:3]):
        run.put(1300 + step, symbol)
    run.write(1303, BEND, 0x0004)

    run.triggers(*range(150, 1450, 110))
    return run


def bend_resets():
    length = 1500
    run = Run("bend_resets", 1300, length, "bend cut kept through resyncs, a write just before a "
              "resync, packets cut by resync and by rst_ni, a write just before rst_ni falls, the "
              "reset value after rst_ni")
    run.make_hits = lambda capture: ladder_hits(run.random)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, BEND, 2)
    run.write(decode + 8, LATENCY, 25)

    # resync keeps the cut, and a write at S-1 still lands
    run.put(200, RESYNC)
    run.write(396, BEND, 5)
    run.put(400, RESYNC)

    # packets open at a resync, with S3 after it and inside its blind edges
    for first, resync, last in ((496, 500, 508), (596, 600, 603)):
        symbols = packet_symbols(BEND, 0x0000)
        for step in range(3):
            run.put(first + step, symbols[step])
        run.put(resync, RESYNC)
        run.put(last, symbols[3])
    run.write(650, CONTROL, 0x0003)

    # rst_ni with a packet open, then the reset value
    run.write(700, BEND, 0)
    symbols = packet_symbols(BEND, 0x0001)
    for step in range(3):
        run.put(797 + step, symbols[step])
    release = run.hold_reset(800, 2)
    run.put(release + 4, symbols[3])
    run.write(release + 8, CONTROL, 0x0003)
    run.write(release + 12, LATENCY, 25)

    # a write whose S3 comes just before rst_ni falls
    run.write(1000, BEND, 3)
    run.write(1096, BEND, 1)
    release = run.hold_reset(1100, 2)
    run.write(release + 4, CONTROL, 0x0003)
    run.write(release + 8, LATENCY, 25)
    run.write(1300, BEND, 4)

    run.triggers(100, 300, 450, 560, 680, 760, 900, 960, 1060, 1200, 1280, 1380)
    return run


# Tag check switch

def link_probe_hits(rng, capture):
    # Seeds 3 and 251 pair only with the neighbours' strips -3 and 258, and
    # seeds 10 and 243 only with the chip's own strips 11 and 242, so an edge
    # window that reports nothing loses two stubs of the frame.
    seed, corr = random_crossing(rng, 4, noise=0.0, low=40, high=200)
    seed |= {3, 10, 243, 251}
    corr |= {-3, 11, 242, 258}
    return seed, corr


def mixed_tags(run, first, last):
    # Give every fourth crossing a wrong tag on the west, both sides or the
    # east in turn, so that the counters are read before they saturate.
    for edge in range(first, last):
        turn = edge // 3 % 12
        if turn in (0, 4):
            run.wrong_tags["west"].add(edge)
        if turn in (4, 8):
            run.wrong_tags["east"].add(edge)


def link_sides():
    block_cycles = 240
    length = 40 + 10 * block_cycles + 40
    run = Run("link_sides", 1500, length, "tag check on both sides at the reset value, each LINK bit alone "
              "and both, each side's edge disabled, unnamed bits, addresses one bit off 0x05, a neighbour "
              "one cycle late, with wrong tags on both sides")
    run.make_hits = lambda capture: link_probe_hits(run.random, capture)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 10)
    starts = [40 + block_cycles * block for block in range(10)]
    for start in starts:
        mixed_tags(run, start + 20, start + 200)
        run.triggers(start + 70, start + 150)

    # Clear the counters with a resync before each new LINK value, which
    # also shows that LINK and CTRL keep their values.
    for start, value in zip(starts[1:4], (0x0001, 0x0002, 0x0003)):
        run.put(start, RESYNC)
        run.write(start + 10, LINK, value)

    # each edge disabled, with both checks off
    run.write(starts[4], CONTROL, 0x0002)
    run.write(starts[5], CONTROL, 0x0001)

    # unnamed bits
    run.put(starts[6], RESYNC)
    run.write(starts[6] + 10, CONTROL, 0x0003)
    run.write(starts[6] + 14, LINK, 0xFFFC)
    run.write(starts[7], LINK, 0xFFFD)

    # Write 0x0003 or a value with bits 1:0 set to every address one bit off
    # 0x05. BEND and CLUSTER keep their values, and the two mask words each
    # mask two correlation strips away from the edges.
    run.write(starts[8], LINK, 0x0000)
    neighbours = ((0x04, 0x0007), (0x01, 0x0003), (0x07, 0x0003), (0x0D, 0x0003), (0x15, 0x0003),
                  (0x25, 0x0003), (0x45, 0x0003), (0x85, 0x0003))
    for step, (address, data) in enumerate(neighbours):
        run.write(starts[8] + 4 + 4 * step, address, data)

    # east neighbour one cycle late with D = 2 and link delays 2 and 1
    run.write(starts[9] - 40, CONTROL, 0x0000)
    run.write(starts[9], DELAYS, delays_value(2, 1, 2))
    run.late_from("east", starts[9] + 4, 1)
    run.write(starts[9] + 40, CONTROL, 0x0003)
    run.write(starts[9] + 44, LINK, 0x0002)
    return run


def link_writes():
    length = 1500
    run = Run("link_writes", 1600, length, "LINK written in traffic at D = 0 and D = 15 with S3 at each phase "
              "of the captures, two writes four edges apart, unnamed bits, abandoned packets, wrong tags on "
              "both sides throughout")
    run.make_hits = lambda capture: link_probe_hits(run.random, capture)
    for side in ("west", "east"):
        run.wrong_tags[side] |= set(range(length))

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 30)

    # S3 at edges 2, 0 and 1 modulo 3, then two writes four edges apart
    writes = (((200, 0x0001), (300, 0xFFFF), (400, 0x0002), (500, 0x0000), (504, 0x0003)),
              ((800, 0x0000), (900, 0x0001), (1000, 0xFFFF), (1100, 0x0002), (1104, 0x0000)))
    for group in writes:
        for last_symbol, data in group:
            run.write(last_symbol - 3, LINK, data)
    run.write(620, DELAYS, delays_value(15, 15, 15))

    # abandoned by another packet's start, each visible if it wrote LINK
    for first, data, next_address, next_data in ((1200, 0x0003, CONTROL, 0x0003), (1300, 0x0003, LINK, 0x0001)):
        for step, symbol in enumerate(packet_symbols(LINK, data)[:3]):
            run.put(first + step, symbol)
        run.write(first + 3, next_address, next_data)

    run.triggers(*range(150, 1450, 110))
    return run


def link_resets():
    length = 1500
    run = Run("link_resets", 1700, length, "LINK at its reset value, kept through resyncs, a write just before "
              "a resync, packets cut by resync and by rst_ni, a write just before rst_ni falls, cleared by "
              "rst_ni")
    run.make_hits = lambda capture: link_probe_hits(run.random, capture)
    mixed_tags(run, 0, length)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x0003)
    run.write(decode + 4, LATENCY, 25)
    run.write(104, LINK, 0x0003)

    # resync keeps LINK, and a write at S-1 still lands
    run.put(200, RESYNC)
    run.write(396, LINK, 0x0001)
    run.put(400, RESYNC)

    # packets open at a resync, with S3 after it and inside its blind edges
    for first, resync, last in ((496, 500, 508), (596, 600, 603)):
        symbols = packet_symbols(LINK, 0x0003)
        for step in range(3):
            run.put(first + step, symbols[step])
        run.put(resync, RESYNC)
        run.put(last, symbols[3])

    # rst_ni with a packet open, then the reset value
    run.write(700, LINK, 0x0003)
    symbols = packet_symbols(LINK, 0x0002)
    for step in range(3):
        run.put(797 + step, symbols[step])
    release = run.hold_reset(800, 2)
    run.put(release + 4, symbols[3])
    run.write(release + 8, CONTROL, 0x0003)
    run.write(release + 12, LATENCY, 25)

    # a write whose S3 comes just before rst_ni falls
    run.write(1000, LINK, 0x0002)
    run.write(1096, LINK, 0x0003)
    release = run.hold_reset(1100, 2)
    run.write(release + 4, CONTROL, 0x0003)
    run.write(release + 8, LATENCY, 25)
    run.write(1300, LINK, 0x0002)

    run.triggers(100, 300, 450, 560, 680, 760, 900, 960, 1060, 1200, 1280, 1380)
    return run


def link_legacy():
    length = 1500
    run = Run("link_legacy", 1800, length, "release 2.0 configuration: CTRL with unnamed bits set, nothing "
              "written at 0x05, wrong tags on both sides")
    run.make_hits = lambda capture: link_probe_hits(run.random, capture)
    mixed_tags(run, 0, length)

    decode = run.release + 4
    run.write(decode, CONTROL, 0x000F)
    run.write(decode + 4, LATENCY, 10)
    for edge, value in ((420, 0xFFFF), (720, 0x000D), (1020, 0x000E), (1220, 0x000F)):
        run.write(edge, CONTROL, value)
    run.triggers(*range(100, 1400, 100))
    return run


# Two facing chips

PAIR_EDGE = 256


def owner_view(centre):
    # strips that the chip owning this seed centre sees, in the west chip's numbers
    return (-8, 263) if centre < PAIR_EDGE else (PAIR_EDGE - 8, 2 * PAIR_EDGE + 7)


def visible_corr(rng, centre):
    low, high = owner_view(centre)
    while True:
        width = rng.randint(1, 2)
        first = centre + rng.randint(-6, 6) - (width - 1) // 2
        if low <= first and first + width - 1 <= high:
            return cluster_run(first, width)


def pair_hits(rng):
    """One row over both chips, in the west chip's strip numbers (-8 to 519)."""
    seed, corr = set(), set()

    # a seed cluster over the shared edge, and now and then one more in an edge window
    width = rng.randint(2, 4)
    first = rng.randint(PAIR_EDGE + 1 - width, PAIR_EDGE - 1)
    seed |= cluster_run(first, width)
    corr |= visible_corr(rng, first + (width - 1) // 2)
    if rng.random() < 0.5:
        centre = rng.choice((rng.randint(243, 250), rng.randint(PAIR_EDGE + 5, PAIR_EDGE + 12)))
        seed.add(centre)
        corr |= visible_corr(rng, centre)

    # seeds 3 and 251 of the outer ends, which pair only with the outer neighbours' strips
    seed |= {3, 2 * PAIR_EDGE - 5}
    corr |= {-3, 2 * PAIR_EDGE + 2}

    # tracks away from the edges, and the outer neighbours' strips
    for low, high in ((20, 220), (PAIR_EDGE + 36, PAIR_EDGE + 236)):
        for _ in range(rng.randint(0, 2)):
            track_seed, track_corr = track_hits(rng, low, high, 0)
            seed |= track_seed
            corr |= track_corr
    for strip in list(range(-8, 0)) + list(range(2 * PAIR_EDGE, 2 * PAIR_EDGE + 8)):
        if rng.random() < 0.15:
            seed.add(strip)
        if rng.random() < 0.15:
            corr.add(strip)
    return seed, corr


def link_pair():
    length = 1400
    west = Run("link_pair_west", 1900, length, "west chip of two facing chips whose captures line up and whose "
               "tags differ by one, east tag check off, clusters over the shared edge")
    east = Run("link_pair_east", 1901, length, "east chip of the pair, its BC0 one crossing later, west tag "
               "check off, driven by the west chip's link words")
    west.facing["east"] = east
    east.facing["west"] = west

    # The west chip's BC0 moves its phase to edge 16, the east chip's to
    # edge 19, so the captures line up and the east tags are one lower.
    for run, bc0_edge, value in ((west, 8, 0x0002), (east, 11, 0x0001)):
        run.put(bc0_edge, BC0)
        run.write(12, CONTROL, 0x0003)
        run.write(16, LINK, value)
        run.write(20, LATENCY, 20)
        run.triggers(*range(100, length - 150, 110))
    west.wrong_tags["west"] |= set(range(301, 400, 9))
    east.wrong_tags["east"] |= set(range(601, 700, 9))

    rng = random.Random(1902)
    edges = sorted({capture.edge for run in (west, east)
                    for epoch in Timeline(run.reset_n, run.control).epochs for capture in epoch.captures})
    row = {edge: pair_hits(rng) for edge in edges}
    west.make_hits = lambda capture: tuple({strip for strip in hits if -8 <= strip < PAIR_EDGE + 8}
                                           for hits in row[capture.edge])
    east.make_hits = lambda capture: tuple({strip - PAIR_EDGE for strip in hits if strip >= PAIR_EDGE - 8}
                                           for hits in row[capture.edge])
    return west, east, row


def link_pair_west():
    return link_pair()[0]


def link_pair_east():
    return link_pair()[1]


RUNS = [workload, chip_edges, dense, partition_edges, link, resets, config, readout, readout_rows, bc0, bc0_captures,
        random_start,
        bend_cuts, bend_writes, bend_resets, link_sides, link_writes, link_resets, link_legacy, link_pair_west,
        link_pair_east]



def write_readme(runs, cases=CASES):
    lines = [
        ".. Generated by model/generate_cases.py, do not edit by hand.",
        "",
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
    (cases / "README.rst").write_text("\n".join(lines) + "\n")


def main(cases=CASES):
    cases.mkdir(parents=True, exist_ok=True)
    runs = []
    for make in RUNS:
        run = make()
        print(f"{run.name}: modelling {run.length} cycles", flush=True)
        write_case(run, cases)
        runs.append(run)
    write_readme(runs, cases)
    print(f"wrote {len(runs)} runs to {cases}")


if __name__ == "__main__":
    main()
