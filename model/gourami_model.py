# Gourami-SBR reference model

from dataclasses import dataclass, field

STRIPS = 256
FIRST_STRIP = -8
LAST_STRIP = 263
WINDOW_HALF_WIDTH = 7
WEST_WINDOW_LAST = WINDOW_HALF_WIDTH + 5
EAST_WINDOW_FIRST = 250 - WINDOW_HALF_WIDTH
PARTITIONS = 4
PARTITION_STRIPS = 64
SOURCE_STUBS = 3
FRAME_STUBS = 8
EMPTY_SLOT = 0x008
COUNT_LIMIT = 15
ORBIT = 3564
ROWS = 512
QUEUE_DEPTH = 8
EVENT_BYTES = 68
CROSSING_CYCLES = 3

IDLE = 0x00
TRIGGER = 0x01
BC0 = 0x02
RESYNC = 0x03

# Cycles after the release (R) or the resync symbol (S)
DECODE_AFTER_RELEASE = 4
CAPTURE_AFTER_RELEASE = 8
RELEASE_AFTER_RESYNC = 4
FRAME_AFTER_CAPTURE = 12
SORT_LOAD_AFTER_CAPTURE = 11
TAG_FLAG_AFTER_CAPTURE = 7
BC0_TO_CAPTURE = 8
PHASE_HAZARD_EDGES = 15

# Setting windows around the edge E that samples S3
WRITE_VISIBLE = 3
FUNCTION_NEW_FROM = 8
FUNCTION_OLD_UNTIL = 16
DELAY_WINDOW = 32

# Readout bounds
READOUT_WAIT = 16
TAKE_SPACING = 68
TAKE_AFTER_TRIGGER = 2
TAKE_PERIOD = EVENT_BYTES + 1
READ_COUNTS_CAPTURES_TO = 2
EVENT_SPACING = EVENT_BYTES + 1
FIRST_DATA_BYTE = 4


class StimulusError(Exception):
    pass


# Chip-wide function

def strips_of(word, first_strip, width):
    return {first_strip + bit for bit in range(width) if word >> bit & 1}


def word_of(strips, first_strip, width):
    word = 0
    for strip in strips:
        if first_strip <= strip < first_strip + width:
            word |= 1 << (strip - first_strip)
    return word


def cluster_centres(hits, cut):
    strips = sorted(strip for strip in hits if FIRST_STRIP <= strip <= LAST_STRIP)
    centres = []
    start = 0
    while start < len(strips):
        end = start
        while end + 1 < len(strips) and strips[end + 1] == strips[end] + 1:
            end += 1
        width = end - start + 1
        if width <= cut:
            centres.append(strips[start] + (width - 1) // 2)
        start = end + 1
    return centres


def nearest_bend(seed_centre, corr_centres, offset):
    target = seed_centre + offset
    best = None
    for centre in corr_centres:
        bend = centre - target
        if abs(bend) > WINDOW_HALF_WIDTH:
            continue
        if best is None or (abs(bend), bend) < (abs(best), best):
            best = bend
    return best


def find_stubs(seed_hits, corr_hits, cut, offset):
    corr_centres = cluster_centres(corr_hits, cut)
    stubs = {}
    for centre in cluster_centres(seed_hits, cut):
        if not 0 <= centre < STRIPS:
            continue
        bend = nearest_bend(centre, corr_centres, offset)
        if bend is not None:
            stubs[centre] = bend
    return stubs


def stub_key(stub):
    position, bend = stub
    return (abs(bend), position)


def stub_code(stub):
    position, bend = stub
    return (position & 0xFF) << 4 | (bend & 0xF)


@dataclass
class EdgeInput:
    enabled: bool = False
    seed: int = 0
    corr: int = 0
    tag_matches: bool = True
    tag_check: bool = True


@dataclass
class SourceReport:
    name: str
    stubs: list
    count: int


@dataclass
class FrameResult:
    words: tuple
    count: int
    sources: list
    slots: list


def source_report(name, stubs):
    ordered = sorted(stubs, key=stub_key)
    return SourceReport(name, ordered[:SOURCE_STUBS], len(ordered))


def crossing_sources(seed, corr, cut, offset, west, east):
    seed_hits = strips_of(seed, 0, STRIPS)
    corr_hits = strips_of(corr, 0, STRIPS)

    # add the neighbours' strips
    if west.enabled:
        seed_hits |= strips_of(west.seed, -8, 8)
        corr_hits |= strips_of(west.corr, -8, 8)
    if east.enabled:
        seed_hits |= strips_of(east.seed, STRIPS, 8)
        corr_hits |= strips_of(east.corr, STRIPS, 8)

    stubs = find_stubs(seed_hits, corr_hits, cut, offset)

    # share the centres out among the six sources
    west_owned = range(0, WEST_WINDOW_LAST + 1) if west.enabled else range(0)
    east_owned = range(EAST_WINDOW_FIRST, STRIPS) if east.enabled else range(0)
    sources = []
    for partition in range(PARTITIONS):
        low = partition * PARTITION_STRIPS
        owned = [(position, bend) for position, bend in stubs.items()
                 if low <= position < low + PARTITION_STRIPS
                 and position not in west_owned and position not in east_owned]
        sources.append(source_report(f"u_part{partition}", owned))
    for name, edge, owned in (("west", west, west_owned), ("east", east, east_owned)):
        found = [(position, stubs[position]) for position in owned if position in stubs]
        if not edge.tag_matches and edge.tag_check:
            found = []
        sources.append(source_report(name, found))
    return sources


def frame_words(tag, sources, bend_cut=WINDOW_HALF_WIDTH):
    candidates = [stub for source in sources for stub in source.stubs if abs(stub[1]) <= bend_cut]
    slots = [stub_code(stub) for stub in sorted(candidates, key=stub_key)[:FRAME_STUBS]]
    slots += [EMPTY_SLOT] * (FRAME_STUBS - len(slots))
    count = min(sum(source.count for source in sources), COUNT_LIMIT)
    header = (tag & 0xFF) << 4 | count
    fields = [header] + slots
    words = tuple(fields[3 * word] << 24 | fields[3 * word + 1] << 12 | fields[3 * word + 2]
                  for word in range(3))
    return words, count, slots


def crossing_frame(tag, seed, corr, cut, offset, west=None, east=None, bend_cut=WINDOW_HALF_WIDTH):
    west = west or EdgeInput()
    east = east or EdgeInput()
    sources = crossing_sources(seed, corr, cut, offset, west, east)
    words, count, slots = frame_words(tag, sources, bend_cut)
    return FrameResult(words, count, sources, slots)


def event_data_bytes(seed, corr):
    data = []
    for partition in range(PARTITIONS):
        low = partition * PARTITION_STRIPS
        data += [seed >> (low + 8 * byte) & 0xFF for byte in range(8)]
        data += [corr >> (low + 8 * byte) & 0xFF for byte in range(8)]
    return data


# Configuration registers

CONTROL = 0x00
CLUSTER = 0x01
LATENCY = 0x02
DELAYS = 0x03
BEND = 0x04
LINK = 0x05
MASK_BASE = 0x10
MASK_WORDS = 32
REGISTER_BITS = {CONTROL: 0x0003, CLUSTER: 0x0073, LATENCY: 0x01FF, DELAYS: 0x0FFF, BEND: 0x0007, LINK: 0x0003}
REGISTER_NAMES = {CONTROL: "control", CLUSTER: "cluster", LATENCY: "latency", DELAYS: "delays", BEND: "bend",
                  LINK: "link"}
SIDE_BITS = {"west": 1, "east": 2}


@dataclass(frozen=True)
class Settings:
    control: int = 0x0000
    cluster: int = 0x0003
    latency: int = 0x0040
    delays: int = 0x0000
    bend: int = 0x0007
    link: int = 0x0000
    masks: tuple = (0,) * MASK_WORDS

    def written(self, address, data):
        if address in REGISTER_BITS:
            value = data & REGISTER_BITS[address]
            return Settings(**{**self.__dict__, REGISTER_NAMES[address]: value})
        if MASK_BASE <= address < MASK_BASE + MASK_WORDS:
            masks = list(self.masks)
            masks[address - MASK_BASE] = data & 0xFFFF
            return Settings(**{**self.__dict__, "masks": tuple(masks)})
        return None

    @property
    def west_enable(self):
        return bool(self.control & 1)

    @property
    def east_enable(self):
        return bool(self.control & 2)

    @property
    def cut(self):
        return (self.cluster & 3) + 1

    @property
    def offset(self):
        field_value = self.cluster >> 4 & 7
        return field_value - 8 if field_value & 4 else field_value

    @property
    def bend_cut(self):
        return self.bend

    @property
    def latency_crossings(self):
        return self.latency & 0x1FF

    @property
    def west_delay(self):
        return self.delays & 0xF

    @property
    def east_delay(self):
        return self.delays >> 4 & 0xF

    @property
    def align_delay(self):
        return self.delays >> 8 & 0xF

    def layer_mask(self, layer):
        mask = 0
        for partition in range(PARTITIONS):
            for word in range(4):
                value = self.masks[8 * partition + 4 * layer + word]
                mask |= value << (PARTITION_STRIPS * partition + 16 * word)
        return mask

    @property
    def seed_mask(self):
        return self.layer_mask(0)

    @property
    def corr_mask(self):
        return self.layer_mask(1)

    @property
    def function_key(self):
        return (self.cluster, self.masks)


def packet_symbols(address, data):
    return [0xC0 | (address >> 2 & 0x3F),
            0x80 | (address & 3) << 4 | (data >> 12 & 0xF),
            0x80 | (data >> 6 & 0x3F),
            0x80 | (data & 0x3F)]


def cluster_value(cut, offset):
    return (cut - 1) | (offset & 7) << 4


def delays_value(west, east, align):
    return west | east << 4 | align << 8


# Timing model

@dataclass
class Write:
    edge: int
    generation: int
    before: Settings
    after: Settings


@dataclass
class MovingBc0:
    edge: int
    moved_phase: bool


@dataclass
class Epoch:
    kind: str
    release: int
    generation: int
    end: int = None
    ended_by: str = None
    quiet: tuple = None
    captures: list = field(default_factory=list)
    triggers: list = field(default_factory=list)
    moving_bc0s: list = field(default_factory=list)

    @property
    def decode_from(self):
        return self.release + DECODE_AFTER_RELEASE


@dataclass
class Capture:
    edge: int
    epoch: Epoch
    index: int
    bunch: int
    enables: Settings
    phase_hazard: bool = False
    function: Settings = None
    delays: Settings = None
    delay_choices: tuple = ()
    bend_cut: int = None
    link: int = None

    @property
    def row(self):
        return self.index % ROWS

    @property
    def tag(self):
        return self.bunch & 0xFF


@dataclass
class Trigger:
    edge: int
    epoch: Epoch
    number: int
    latency: int
    current: Capture
    bc0_pending: bool


class Timeline:
    """Control decoder, crossing timer and configuration, from rst_ni and ctrl_i alone."""

    def __init__(self, reset_n, control):
        self.length = len(reset_n)
        self.epochs = []
        self.writes = []
        self.reset_spans = []
        self.generation = 0
        self.settings = Settings()
        self.packet = []
        epoch = None
        closed = None
        low_since = None

        for edge in range(self.length):
            # follow rst_ni
            if not reset_n[edge]:
                if low_since is None:
                    low_since = edge
                    closed = epoch
                    if epoch is not None:
                        self.close_epoch(epoch, "reset", edge - 1, edge)
                    epoch = None
                continue
            if low_since is not None:
                self.reset_spans.append((low_since, edge - 1))
                if closed is not None:
                    closed.quiet = (low_since - 1, edge - 1)
                low_since = None
                self.generation += 1
                self.settings = Settings()
                epoch = self.open_epoch("reset", edge)
            if epoch is None:
                continue

            self.step_timer(epoch, edge)
            if edge < epoch.decode_from:
                continue

            # decode the control symbol
            symbol = control[edge]
            if symbol == TRIGGER:
                self.trigger(epoch, edge)
            elif symbol == BC0:
                self.bc0(epoch, edge)
            elif symbol == RESYNC:
                self.close_epoch(epoch, "resync", edge + 1, edge + RELEASE_AFTER_RESYNC - 1)
                epoch = self.open_epoch("resync", edge + RELEASE_AFTER_RESYNC)
            elif symbol & 0xC0 == 0xC0:
                self.packet = [symbol]
            elif symbol & 0xC0 == 0x80 and self.packet:
                self.packet.append(symbol)
                if len(self.packet) == 4:
                    self.write(edge, self.packet)
                    self.packet = []

        if epoch is not None:
            epoch.end = self.length
        for epoch in self.epochs:
            for capture in epoch.captures:
                self.settle(capture)

    # epochs

    def open_epoch(self, kind, release):
        epoch = Epoch(kind, release, self.generation)
        self.epochs.append(epoch)
        self.packet = []
        self.next_capture = release + CAPTURE_AFTER_RELEASE
        self.next_bunch = 0
        self.preset_edge = None
        self.trigger_count = 0
        return epoch

    def close_epoch(self, epoch, reason, end, quiet_last):
        epoch.end = end
        epoch.ended_by = reason
        epoch.quiet = (end, quiet_last)

    # crossing timer

    def step_timer(self, epoch, edge):
        if edge != self.next_capture:
            return
        capture = Capture(edge, epoch, len(epoch.captures), self.next_bunch, self.settings_at(edge))
        epoch.captures.append(capture)
        if self.preset_edge is not None:
            if edge == self.preset_edge:
                capture.bunch = 0
                self.preset_edge = None
            else:
                # count toward the 0 at the preset edge
                capture.bunch = -((self.preset_edge - edge) // CROSSING_CYCLES) % ORBIT
        self.next_bunch = (capture.bunch + 1) % ORBIT
        self.next_capture = edge + CROSSING_CYCLES

    def bc0(self, epoch, edge):
        if any(edge < bc0.edge + BC0_TO_CAPTURE for bc0 in epoch.moving_bc0s):
            raise StimulusError(f"BC0 at edge {edge} while the one before is still pending")
        target = edge + BC0_TO_CAPTURE
        steps, phase_error = divmod(target - self.next_capture, CROSSING_CYCLES)

        # move the counter only
        if phase_error == 0:
            if (self.next_bunch + steps) % ORBIT != 0:
                self.preset_edge = target
                epoch.moving_bc0s.append(MovingBc0(edge, False))
            return

        # restart the phase at the target edge
        for capture in epoch.captures:
            if edge - PHASE_HAZARD_EDGES <= capture.edge < edge:
                capture.phase_hazard = True
        self.next_capture = target
        self.next_bunch = 0
        epoch.moving_bc0s.append(MovingBc0(edge, True))

    # triggers

    def trigger(self, epoch, edge):
        current = epoch.captures[-1] if epoch.captures else None
        pending = any(bc0.edge < edge < bc0.edge + BC0_TO_CAPTURE for bc0 in epoch.moving_bc0s)
        latency = self.settings_at(edge).latency_crossings
        epoch.triggers.append(Trigger(edge, epoch, self.trigger_count, latency, current, pending))
        self.trigger_count += 1

    # configuration

    def write(self, edge, packet):
        address = (packet[0] & 0x3F) << 2 | (packet[1] >> 4 & 3)
        data = (packet[1] & 0xF) << 12 | (packet[2] & 0x3F) << 6 | (packet[3] & 0x3F)
        after = self.settings.written(address, data)
        if after is None:
            return
        self.writes.append(Write(edge, self.generation, self.settings, after))
        self.settings = after

    def settings_at(self, edge, generation=None):
        """Register values as logic sampling them at this edge sees them."""
        if generation is None:
            generation = self.generation
        settings = Settings()
        for write in self.writes:
            if write.generation == generation and write.edge <= edge - WRITE_VISIBLE:
                settings = write.after
        return settings

    def settle(self, capture):
        edge = capture.edge
        generation = capture.epoch.generation
        nearby = [write for write in self.writes if write.generation == generation]

        # mask, cut and offset
        unsettled = [write for write in nearby
                     if edge - FUNCTION_NEW_FROM < write.edge < edge + FUNCTION_OLD_UNTIL
                     and write.before.function_key != write.after.function_key]
        if not unsettled:
            capture.function = self.settings_at(edge - FUNCTION_NEW_FROM + WRITE_VISIBLE, generation)

        # alignment and link delays
        changes = [write for write in nearby
                   if edge - DELAY_WINDOW <= write.edge <= edge + DELAY_WINDOW
                   and write.before.delays != write.after.delays]
        if not changes:
            capture.delays = self.settings_at(edge - DELAY_WINDOW - 1 + WRITE_VISIBLE, generation)
            capture.delay_choices = (capture.delays.align_delay,)
        else:
            choices = {changes[0].before.align_delay} | {write.after.align_delay for write in changes}
            capture.delay_choices = tuple(sorted(choices))

        # Read the bend cut as the sort loads the crossing. The value is read
        # in one place, so a write at E reaches exactly the crossings captured
        # from E-8-D on.
        if capture.delays is not None:
            load = edge + SORT_LOAD_AFTER_CAPTURE + capture.delays.align_delay
            capture.bend_cut = self.settings_at(load, generation).bend_cut

        # Read LINK where the edge window registers its mismatch flag, at
        # T0+7+D, so a write at E reaches exactly the crossings from E-4-D on.
        if capture.delays is not None:
            flag = edge + TAG_FLAG_AFTER_CAPTURE + capture.delays.align_delay
            capture.link = self.settings_at(flag, generation).link


# Expected outputs

@dataclass
class Frame:
    first_edge: int
    capture_edge: int
    words: tuple


@dataclass
class LinkCheck:
    capture_edge: int
    west: tuple
    east: tuple


@dataclass
class Event:
    trigger_edge: int
    number: int
    data: list = field(default_factory=lambda: [0] * EVENT_BYTES)
    care: list = field(default_factory=lambda: [0xFF] * EVENT_BYTES)
    take_first: int = 0
    take_last: int = 0
    start_first: int = 0
    start_last: int = 0
    take: int = 0
    source_edge: int = None

    @property
    def last_byte(self):
        return self.start_last + EVENT_BYTES - 1

    @property
    def earliest_last_byte(self):
        return self.start_first + EVENT_BYTES - 1


@dataclass
class Increment:
    edge: int
    certain: bool


class ChipModel:
    """Expected outputs of the chip for one run's inputs."""

    def __init__(self, reset_n, control, link_west, link_east, hits):
        self.timeline = Timeline(reset_n, control)
        self.length = len(reset_n)
        self.link_inputs = {"west": link_west, "east": link_east}
        self.hits = hits
        self.frames = []
        self.links = []
        self.quiet = []
        self.events = []
        self.cut_events = []
        self.dropped = []
        self.frame_results = {}

        for epoch in self.timeline.epochs:
            if epoch.quiet is not None:
                self.quiet.append(epoch.quiet)
            self.increments = {"west": [], "east": []}
            for capture in epoch.captures:
                self.crossing_outputs(capture)
            self.readout(epoch)
        self.settle_quiet()

    def captures(self):
        return [capture for epoch in self.timeline.epochs for capture in epoch.captures]

    def hits_at(self, edge):
        if edge not in self.hits:
            raise StimulusError(f"no hits given for the capture at edge {edge}")
        return self.hits[edge]

    def masked_hits(self, capture):
        seed, corr = self.hits_at(capture.edge)
        return seed & ~capture.function.seed_mask, corr & ~capture.function.corr_mask

    # link inputs

    def edge_input(self, capture, side):
        """The neighbour's words that meet this crossing, or None where they are not defined."""
        enabled = capture.enables.west_enable if side == "west" else capture.enables.east_enable
        if not enabled:
            return EdgeInput()
        if capture.delays is None or capture.phase_hazard:
            return None
        delays = capture.delays
        link_delay = delays.west_delay if side == "west" else delays.east_delay
        first = capture.edge + 4 + delays.align_delay - link_delay
        if first < capture.epoch.decode_from or first + 2 >= self.length:
            return None
        words = self.link_inputs[side][first:first + 3]
        check = not capture.link & SIDE_BITS[side]
        return EdgeInput(True, words[0], words[1], words[2] == capture.tag, check)

    # frame, link words and mismatch counts of one crossing

    def crossing_outputs(self, capture):
        epoch = capture.epoch
        limit = min(epoch.end, self.length)
        sides = {side: self.edge_input(capture, side) for side in ("west", "east")}

        # count tag mismatches
        update = capture.edge + 8 + min(capture.delay_choices)
        for side, edge_input in sides.items():
            if edge_input is None:
                self.increments[side].append(Increment(update, False))
            elif not edge_input.tag_matches:
                self.increments[side].append(Increment(update, True))

        # stub frame
        first_edges = [capture.edge + FRAME_AFTER_CAPTURE + delay for delay in capture.delay_choices]
        defined = (capture.function is not None and capture.delays is not None
                   and not capture.phase_hazard and None not in sides.values())
        if defined:
            seed, corr = self.masked_hits(capture)
            function = capture.function
            result = crossing_frame(capture.tag, seed, corr, function.cut, function.offset,
                                    sides["west"], sides["east"], capture.bend_cut)
            self.frame_results[capture.edge] = result
            first_edge = first_edges[0]
            if first_edge + 2 < limit:
                self.frames.append(Frame(first_edge, capture.edge, result.words))
            elif first_edge < limit:
                self.quiet.append((first_edge, limit - 1))
        elif min(first_edges) < limit:
            self.quiet.append((min(first_edges), min(max(first_edges) + 2, limit - 1)))

        # link words sent
        if (capture.function is not None and capture.delays is not None
                and not capture.phase_hazard and capture.edge + 4 < limit):
            seed, corr = self.masked_hits(capture)
            west = (seed & 0xFF, corr & 0xFF, capture.tag)
            east = (seed >> 248 & 0xFF, corr >> 248 & 0xFF, capture.tag)
            self.links.append(LinkCheck(capture.edge, west, east))

    # trigger queue and readout

    def readout(self, epoch):
        accepted = []
        drops = []
        for trigger in epoch.triggers:
            surely_waiting = sum(1 for event in accepted if event.take_first > trigger.edge)
            maybe_waiting = sum(1 for event in accepted if event.take_last >= trigger.edge)
            if surely_waiting >= QUEUE_DEPTH:
                drops.append(trigger.edge)
                self.dropped.append(trigger.edge)
                continue
            if maybe_waiting >= QUEUE_DEPTH:
                raise StimulusError(f"trigger at edge {trigger.edge} may or may not find the queue full")
            accepted.append(self.build_event(trigger, accepted[-1] if accepted else None, drops))

        for event in accepted:
            self.place_event(epoch, event)

    def place_event(self, epoch, event):
        """List an event that surely completes, skip one that surely can't, refuse the rest."""
        if epoch.ended_by is None:
            self.events.append(event)
            return
        if epoch.ended_by == "reset":
            # An event ends at its first invalid cycle, which must come before the reset.
            listed = event.last_byte <= epoch.end - 1
            unseen = event.earliest_last_byte >= epoch.end
        else:
            listed = event.last_byte < epoch.end
            unseen = event.earliest_last_byte > epoch.quiet[1]
        if listed:
            self.events.append(event)
        elif unseen:
            self.cut_events.append(event)
        else:
            raise StimulusError(f"event of the trigger at edge {event.trigger_edge} may or may not "
                                f"finish before the {epoch.ended_by} at edge {epoch.end}")

    def build_event(self, trigger, previous, drops):
        edge = trigger.edge
        event = Event(edge, trigger.number)

        # bound the take and the first byte
        if previous is None:
            event.take_first = edge + 1
            event.start_first = edge + 1
            event.start_last = edge + READOUT_WAIT
        else:
            event.take_first = max(edge + 1, previous.take_first + TAKE_SPACING)
            event.start_first = max(event.take_first, previous.start_first + EVENT_SPACING)
            event.start_last = max(edge, previous.last_byte) + READOUT_WAIT
        event.take_last = event.start_last

        # The flags need the exact take, which the readout gives at E+2 when idle
        # and one event period after the take before when triggers wait.
        event.take = edge + TAKE_AFTER_TRIGGER
        if previous is not None:
            event.take = max(event.take, previous.take + TAKE_PERIOD)

        # header bytes
        event.data[0] = trigger.number & 0xFF
        self.fill_tag(event, trigger)
        stale, overwritten, source = self.selected_row(trigger, event)
        dropped = min(sum(1 for drop in drops if drop < edge), COUNT_LIMIT)
        event.data[2] = dropped << 4 | (stale or 0) << 1 | (overwritten or 0)
        if stale is None:
            event.care[2] &= ~0x02
        if overwritten is None:
            event.care[2] &= ~0x01
        event.data[3], event.care[3] = self.mismatch_byte(edge)

        # data bytes
        if source is not None and source.function is not None:
            event.data[FIRST_DATA_BYTE:] = event_data_bytes(*self.masked_hits(source))
            event.source_edge = source.edge
        else:
            event.care[FIRST_DATA_BYTE:] = [0] * (EVENT_BYTES - FIRST_DATA_BYTE)
        return event

    def fill_tag(self, event, trigger):
        event.data[1] = (self.bunch_at(trigger) - trigger.latency) % ORBIT & 0xFF

    def bunch_at(self, trigger):
        """The bunch number that the trigger reads, which counts toward the 0 at B+8 after a BC0."""
        current = trigger.current
        for bc0 in trigger.epoch.moving_bc0s:
            if bc0.edge < trigger.edge < bc0.edge + BC0_TO_CAPTURE:
                if bc0.moved_phase:
                    return ORBIT - 1
                if current is None or current.edge <= bc0.edge:
                    return ORBIT - 3
        if current is None:
            return ORBIT - 1
        return current.bunch

    def selected_row(self, trigger, event):
        """Stale and overwritten flags (None where not defined) and the crossing whose data is read."""
        current = trigger.current
        if current is None or current.index < trigger.latency:
            return 1, None, None
        if trigger.latency < 2:
            return 0, None, None
        captures = trigger.epoch.captures
        index = current.index - trigger.latency
        selected = captures[index]

        # stale after a BC0 that moved the counter
        stale = None if trigger.bc0_pending else 0
        for bc0 in trigger.epoch.moving_bc0s:
            first_new = bc0.edge + BC0_TO_CAPTURE
            if first_new > trigger.edge:
                continue
            if selected.edge <= bc0.edge:
                stale = 1
            elif selected.edge < first_new and stale == 0:
                stale = None

        # overwritten by the crossing 512 rows later
        overwritten, source = 0, selected
        if index + ROWS < len(captures):
            later = captures[index + ROWS]
            if later.edge <= event.take + READ_COUNTS_CAPTURES_TO:
                overwritten, source = 1, later
        if stale != 0:
            source = None
        return stale, overwritten, source

    def mismatch_byte(self, edge):
        value = 0
        care = 0xFF
        for shift, side in ((0, "west"), (4, "east")):
            steps = self.increments[side]
            lowest = min(sum(1 for step in steps if step.certain and step.edge <= edge), COUNT_LIMIT)
            highest = min(sum(1 for step in steps if step.edge <= edge), COUNT_LIMIT)
            value |= lowest << shift
            if lowest != highest:
                care &= ~(0xF << shift)
        return value, care

    # quiet windows

    def settle_quiet(self):
        """Widen the quiet windows to whole frames, so that no listed frame is partly quiet."""
        windows = merge_windows(self.quiet)
        frames = sorted(self.frames, key=lambda frame: frame.first_edge)
        changed = True
        while changed:
            changed = False
            kept = []
            for frame in frames:
                first, last = frame.first_edge, frame.first_edge + 2
                if any(first <= window_last and window_first <= last for window_first, window_last in windows):
                    windows = merge_windows(windows + [(first, last)])
                    changed = True
                else:
                    kept.append(frame)
            frames = kept
        self.frames = frames
        self.quiet = [window for window in windows if window[0] < self.length]
        for earlier, later in zip(frames, frames[1:]):
            if later.first_edge < earlier.first_edge + 3:
                raise StimulusError(f"frames at edges {earlier.first_edge} and {later.first_edge} overlap")


def merge_windows(windows):
    merged = []
    for first, last in sorted(windows):
        if merged and first <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], last))
        else:
            merged.append((first, last))
    return merged
