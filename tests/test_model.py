# Reference model checks

import dataclasses
import functools
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from gourami_model import (  # noqa: E402
    BC0, BEND, CONTROL, EMPTY_SLOT, LINK, RESYNC, TRIGGER, ChipModel, EdgeInput, Settings, StimulusError,
    Timeline, cluster_centres, cluster_value, crossing_frame, delays_value, find_stubs, packet_symbols,
    word_of,
)


def strips(*numbers):
    return word_of(numbers, 0, 256)


def neighbour(*numbers, first):
    return word_of(numbers, first, 8)


def west_edge(seed=(), corr=(), tag_matches=True, tag_check=True):
    return EdgeInput(True, neighbour(*seed, first=-8), neighbour(*corr, first=-8), tag_matches, tag_check)


def east_edge(seed=(), corr=(), tag_matches=True, tag_check=True):
    return EdgeInput(True, neighbour(*seed, first=256), neighbour(*corr, first=256), tag_matches, tag_check)


def stubs_of(result):
    return [((slot >> 4) & 0xFF, slot & 0xF) for slot in result.slots if slot != EMPTY_SLOT]


def signed(bend):
    return bend - 16 if bend & 8 else bend


# Clusters and windows

@pytest.mark.parametrize("hits, cut, centres", [
    ({5}, 4, [5]),
    ({5, 6}, 4, [5]),
    ({5, 6, 7}, 4, [6]),
    ({5, 6, 7, 8}, 4, [6]),
    ({5, 6, 7, 8, 9}, 4, []),
    ({5, 6}, 1, []),
    ({-8, -7, 20}, 2, [-8, 20]),
    ({262, 263}, 4, [262]),
])
def test_cluster_centres(hits, cut, centres):
    assert cluster_centres(hits, cut) == centres


def test_nearest_correlation_centre():
    # two at distance 2: the one below wins
    assert find_stubs({100}, {98, 102}, 4, 0) == {100: -2}
    assert find_stubs({100}, {99, 103}, 4, 0) == {100: -1}

    # window ends at plus and minus 7
    assert find_stubs({100}, {107}, 4, 0) == {100: 7}
    assert find_stubs({100}, {93}, 4, 0) == {100: -7}
    assert find_stubs({100}, {108, 92}, 4, 0) == {}

    # offset shifts the window
    assert find_stubs({100}, {96}, 4, -4) == {100: 0}
    assert find_stubs({100}, {110}, 4, 3) == {100: 7}


def test_wide_correlation_cluster_is_dropped():
    assert find_stubs({100}, {101, 102, 103}, 2, 0) == {}
    assert find_stubs({100}, {101, 102, 103}, 3, 0) == {100: 2}


# Chip edges

def test_seed_11_with_neighbour_run_gives_no_stub():
    result = crossing_frame(0, strips(11), strips(0, 1), 4, -4, west_edge(corr=(-2, -1)))
    assert result.count == 0
    assert result.slots == [EMPTY_SLOT] * 8


def test_seed_11_at_end_of_row_sees_empty_neighbour():
    result = crossing_frame(0, strips(11), strips(0, 1), 4, -4)
    assert stubs_of(result) == [(11, 0x9)]
    assert signed(0x9) == -7


def test_seed_run_246_to_249_reported_once():
    result = crossing_frame(0, strips(246, 247, 248, 249), strips(247), 4, 0, east=east_edge())
    assert result.count == 1
    assert stubs_of(result) == [(247, 0)]
    east = [source for source in result.sources if source.name == "east"][0]
    assert east.stubs == [(247, 0)]


def test_seed_5_with_correlation_hit_10():
    result = crossing_frame(0, strips(5), strips(10), 4, 0, west_edge())
    assert stubs_of(result) == [(5, 5)]
    west = [source for source in result.sources if source.name == "west"][0]
    assert west.count == 1


def test_seed_10_matches_neighbour_strip_255():
    result = crossing_frame(0, strips(10), 0, 4, -4, west_edge(corr=(-1,)))
    assert result.count == 1
    assert stubs_of(result) == [(10, 0x9)]


def test_tag_mismatch_gives_no_edge_stubs():
    result = crossing_frame(0, strips(250, 100), strips(250, 100), 4, 0,
                            east=east_edge(tag_matches=False))
    assert stubs_of(result) == [(100, 0)]
    assert result.count == 1


def test_west_edge_enabled_moves_ownership():
    enabled = crossing_frame(0, strips(12, 14), strips(12, 14), 1, 0, west_edge())
    counts = {source.name: source.count for source in enabled.sources}
    assert counts["west"] == 1 and counts["u_part0"] == 1
    disabled = crossing_frame(0, strips(12, 14), strips(12, 14), 1, 0)
    counts = {source.name: source.count for source in disabled.sources}
    assert counts["west"] == 0 and counts["u_part0"] == 2


# Partition edges

def test_seed_63_with_run_70_to_72_at_offset_0():
    assert crossing_frame(0, strips(63), strips(70, 71, 72), 4, 0).count == 0


def test_seed_63_with_hits_72_and_73_at_offset_3():
    result = crossing_frame(0, strips(63), strips(72, 73), 4, 3)
    assert stubs_of(result) == [(63, 6)]
    assert result.sources[0].count == 1


def test_straddling_cluster_owned_by_centre():
    result = crossing_frame(0, strips(63, 64, 65), strips(64), 4, 0)
    assert [source.count for source in result.sources[:4]] == [0, 1, 0, 0]


# Frames

def test_five_stubs_in_partition_1():
    seed = strips(66, 81, 95, 110, 120)
    corr = strips(72, 74, 100, 110, 120)
    result = crossing_frame(0x12, seed, corr, 4, 0)
    assert result.sources[1].count == 5
    assert result.sources[1].stubs == [(110, 0), (120, 0), (95, 5)]
    assert result.words == (0x1256E0780, 0x5F5008008, 0x008008008)


def test_empty_frame():
    result = crossing_frame(0xAB, 0, 0, 4, 0)
    assert result.words == (0xAB0008008, 0x008008008, 0x008008008)


def test_count_saturates_at_15():
    positions = range(2, 250, 8)
    result = crossing_frame(1, strips(*positions), strips(*positions), 4, 0)
    assert len(positions) == 31
    assert result.count == 15
    assert len(stubs_of(result)) == 8
    assert stubs_of(result) == [(2, 0), (10, 0), (18, 0), (66, 0), (74, 0), (82, 0),
                                (130, 0), (138, 0)]


def test_more_than_eight_stubs_keep_smallest_keys():
    seed = strips(10, 30, 50, 70, 90, 110, 130, 150, 170, 190)
    corr = strips(13, 31, 52, 70, 91, 110, 132, 153, 170, 190)
    result = crossing_frame(0, seed, corr, 4, 0)
    assert result.count == 10
    assert stubs_of(result) == [(70, 0), (110, 0), (170, 0), (190, 0), (30, 1), (90, 1),
                                (50, 2), (130, 2)]


# Bend cut

def test_bend_register_reset_and_unnamed_bits():
    assert Settings().bend == 7
    assert Settings().written(BEND, 0xFFF2).bend == 2
    assert Settings().written(BEND, 0x0008).bend == 0


def test_bend_cut_keeps_ties_and_counts_every_stub():
    seed = strips(20, 40, 60, 80, 100)
    corr = strips(20, 43, 57, 84, 95)
    result = crossing_frame(0, seed, corr, 4, 0, bend_cut=3)
    assert result.count == 5
    assert stubs_of(result) == [(20, 0), (40, 3), (60, 0xD)]


def test_ten_small_bends_fill_eight_slots_under_a_cut():
    positions = range(10, 250, 24)
    seed = strips(*positions)
    corr = strips(*(position + (1 if number % 2 else 0) for number, position in enumerate(positions)))
    result = crossing_frame(0, seed, corr, 4, 0, bend_cut=1)
    assert len(positions) == 10
    assert result.count == 10
    assert len(stubs_of(result)) == 8


def test_every_stub_cut_leaves_empty_slots_and_the_count():
    seed = strips(20, 60, 100)
    corr = strips(22, 57, 107)
    result = crossing_frame(0x5A, seed, corr, 4, 0, bend_cut=1)
    assert result.words == (0x5A3008008, 0x008008008, 0x008008008)


@pytest.mark.parametrize("align", [0, 15])
def test_bend_write_reaches_crossings_from_e_minus_8_minus_d(align):
    writes = ((200, 7, 2), (300, 2, 3), (400, 3, 4))
    symbols = {}
    place(symbols, 6, packet_symbols(0x03, delays_value(0, 0, align)))
    for last_symbol, _, cut in writes:
        place(symbols, last_symbol - 3, packet_symbols(BEND, cut))
    timeline = Timeline(*stream(500, symbols=symbols))
    cuts = {capture.edge: capture.bend_cut for capture in timeline.epochs[0].captures}

    # S3 at each phase of the captures
    for last_symbol, old, new in writes:
        boundary = last_symbol - 8 - align
        for edge in range(boundary - 6, boundary + 6):
            if edge in cuts:
                assert cuts[edge] == (new if edge >= boundary else old), edge


def test_bend_survives_resync_and_returns_to_7_on_reset():
    symbols = {}
    place(symbols, 6, packet_symbols(BEND, 0x0002))
    symbols[60] = RESYNC
    reset_n, control = stream(200, low=(0, 1, 120, 121), symbols=symbols)
    timeline = Timeline(reset_n, control)
    assert [epoch.captures[1].bend_cut for epoch in timeline.epochs] == [2, 2, 7]


# Tag check switch

def test_link_register_reset_and_unnamed_bits():
    assert Settings().link == 0
    assert Settings().written(LINK, 0xFFFD).link == 1
    assert Settings().written(LINK, 0x0006).link == 2
    assert Settings().written(CONTROL, 0x000F).link == 0
    assert Settings().written(CONTROL, 0x000F).control == 3


def test_link_bit_reports_edge_stubs_under_a_mismatch():
    seed, corr = strips(3, 10, 100, 243, 251), strips(11, 100, 242)
    matched = crossing_frame(0, seed, corr, 4, 0, west_edge(corr=(-3,)), east_edge(corr=(258,)))
    west_off = crossing_frame(0, seed, corr, 4, 0, west_edge(corr=(-3,), tag_matches=False, tag_check=False),
                              east_edge(corr=(258,), tag_matches=False))
    assert stubs_of(west_off) == [(100, 0), (10, 1), (3, 0xA)]
    assert west_off.count == 3
    assert matched.count == 5
    both_off = crossing_frame(0, seed, corr, 4, 0, west_edge(corr=(-3,), tag_matches=False, tag_check=False),
                              east_edge(corr=(258,), tag_matches=False, tag_check=False))
    assert both_off.words == matched.words


def test_link_bit_changes_nothing_on_a_disabled_edge():
    seed, corr = strips(3, 10), strips(11)
    plain = crossing_frame(0, seed, corr, 4, 0)
    switched = crossing_frame(0, seed, corr, 4, 0, EdgeInput(False, 0xFF, 0xFF, False, False))
    assert switched.words == plain.words
    assert stubs_of(switched) == [(10, 1)]
    assert switched.sources[0].count == 1


@pytest.mark.parametrize("align", [0, 15])
def test_link_write_reaches_crossings_from_e_minus_4_minus_d(align):
    writes = ((200, 0, 1), (300, 1, 3), (400, 3, 2))
    symbols = {}
    place(symbols, 6, packet_symbols(0x03, delays_value(0, 0, align)))
    for last_symbol, _, value in writes:
        place(symbols, last_symbol - 3, packet_symbols(LINK, value))
    timeline = Timeline(*stream(500, symbols=symbols))
    values = {capture.edge: capture.link for capture in timeline.epochs[0].captures}

    # S3 at each phase of the captures
    for last_symbol, old, new in writes:
        boundary = last_symbol - 4 - align
        for edge in range(boundary - 6, boundary + 6):
            if edge in values:
                assert values[edge] == (new if edge >= boundary else old), edge


def test_link_survives_resync_and_clears_on_reset():
    symbols = {}
    place(symbols, 6, packet_symbols(LINK, 0x0002))
    symbols[60] = RESYNC
    reset_n, control = stream(200, low=(0, 1, 120, 121), symbols=symbols)
    timeline = Timeline(reset_n, control)
    assert [epoch.captures[1].link for epoch in timeline.epochs] == [2, 2, 0]


def test_mismatch_counted_with_the_check_off():
    symbols = {}
    place(symbols, 6, packet_symbols(CONTROL, 0x0001))
    place(symbols, 10, packet_symbols(LINK, 0x0001))
    symbols[100] = TRIGGER
    reset_n, control = stream(300, symbols=symbols)
    timeline = Timeline(reset_n, control)
    hits = {capture.edge: (strips(10), strips(11)) for epoch in timeline.epochs for capture in epoch.captures}
    links = [0xFF] * 300
    model = ChipModel(reset_n, control, links, [0] * 300, hits)
    checked = [capture for capture in model.captures()
               if capture.enables.west_enable and capture.link == 1 and capture.edge < 250]
    assert checked and all(not model.edge_input(capture, "west").tag_matches for capture in checked)
    assert model.events[0].data[3] & 0x0F == 15
    assert all(stubs_of(model.frame_results[capture.edge]) == [(10, 1)] for capture in checked)


def test_mask_drops_hits():
    settings = Settings().written(0x10 + 8 + 1, 0x0001)
    assert settings.seed_mask == 1 << 80
    seed = strips(80, 90) & ~settings.seed_mask
    assert find_stubs({strip for strip in range(256) if seed >> strip & 1}, {80, 90}, 4, 0) == {90: 0}


# Control stream and crossing timer

def stream(length, low=(0, 1), symbols=None):
    reset_n = [0 if edge in low else 1 for edge in range(length)]
    control = [0] * length
    for edge, symbol in (symbols or {}).items():
        control[edge] = symbol
    return reset_n, control


def place(symbols, edge, values):
    for step, value in enumerate(values):
        symbols[edge + step] = value


def test_capture_edges_after_reset():
    timeline = Timeline(*stream(40))
    release = timeline.epochs[0].release
    assert release == 2
    assert [capture.edge for capture in timeline.epochs[0].captures][:3] == [10, 13, 16]
    assert [capture.bunch for capture in timeline.epochs[0].captures][:3] == [0, 1, 2]


def test_symbols_before_r_plus_4_are_ignored():
    timeline = Timeline(*stream(40, symbols={5: TRIGGER, 6: TRIGGER}))
    assert [trigger.edge for trigger in timeline.epochs[0].triggers] == [6]


def test_bc0_every_orbit_changes_nothing():
    length = 10 + 3 * 3564 + 40
    symbols = {10 + 3 * 3564 - 8: BC0}
    timeline = Timeline(*stream(length, symbols=symbols))
    epoch = timeline.epochs[0]
    assert epoch.moving_bc0s == []
    wrapped = [capture for capture in epoch.captures if capture.edge == 10 + 3 * 3564][0]
    assert wrapped.bunch == 0 and wrapped.index == 3564


def test_bc0_that_moves_the_counter():
    timeline = Timeline(*stream(60, symbols={20: BC0}))
    captures = {capture.edge: capture for capture in timeline.epochs[0].captures}
    assert captures[28].bunch == 0 and captures[31].bunch == 1
    assert captures[22].bunch == 3562 and captures[25].bunch == 3563
    assert captures[28].index == 6
    assert timeline.epochs[0].moving_bc0s[0].moved_phase is False


def test_bc0_that_moves_the_phase():
    timeline = Timeline(*stream(60, symbols={30: BC0}))
    captures = {capture.edge: capture for capture in timeline.epochs[0].captures}
    assert sorted(captures)[:9] == [10, 13, 16, 19, 22, 25, 28, 38, 41]
    assert captures[38].bunch == 0 and captures[38].index == 7
    assert captures[16].phase_hazard and not captures[13].phase_hazard


def test_packet_with_fast_commands_between_symbols():
    symbols = {}
    packet = packet_symbols(0x02, 0x0123)
    symbols.update({10: packet[0], 11: TRIGGER, 12: packet[1], 13: 0x00, 14: BC0,
                    16: packet[2], 17: 0x55, 18: packet[3]})
    timeline = Timeline(*stream(40, symbols=symbols))
    assert timeline.writes[0].edge == 18
    assert timeline.writes[0].after.latency == 0x0123
    assert timeline.settings_at(20).latency == 0x0040
    assert timeline.settings_at(21).latency == 0x0123
    assert [trigger.edge for trigger in timeline.epochs[0].triggers] == [11]


def test_start_symbol_at_s3_abandons_the_packet():
    symbols = {}
    cut = packet_symbols(0x02, 0x0105)[:3]
    place(symbols, 10, cut + packet_symbols(0x14, 0x0810))
    timeline = Timeline(*stream(40, symbols=symbols))
    assert [(write.edge, write.after.latency, write.after.masks[4]) for write in timeline.writes] == [
        (16, 0x0040, 0x0810)]


def test_symbols_between_s2_and_s3_write_nothing():
    symbols = {}
    packet = packet_symbols(0x00, 0x0002)
    place(symbols, 10, packet[:3] + [0x00, TRIGGER, 0x55, 0x00] + packet[3:])
    timeline = Timeline(*stream(40, symbols=symbols))
    assert [(write.edge, write.after.control) for write in timeline.writes] == [(17, 0x0002)]
    assert [trigger.edge for trigger in timeline.epochs[0].triggers] == [14]


def test_stray_continuations_after_a_packet_write_nothing():
    symbols = {}
    place(symbols, 10, packet_symbols(0x02, 40) + [0x80, 0xA0, 0x81, 0x85])
    timeline = Timeline(*stream(40, symbols=symbols))
    assert [(write.edge, write.after.latency) for write in timeline.writes] == [(13, 40)]


def test_abandoned_packet_stray_symbol_and_unknown_address():
    symbols = {}
    abandoned = packet_symbols(0x02, 0x0011)
    written = packet_symbols(0x01, cluster_value(2, -3))
    place(symbols, 10, abandoned[:3] + written)
    place(symbols, 20, [0x85])
    place(symbols, 22, packet_symbols(0x07, 0xFFFF))
    timeline = Timeline(*stream(40, symbols=symbols))
    assert len(timeline.writes) == 1
    settings = timeline.writes[0].after
    assert (settings.cut, settings.offset, settings.latency) == (2, -3, 0x0040)


def test_resync_restarts_timer_and_keeps_configuration():
    symbols = {}
    place(symbols, 10, packet_symbols(0x00, 0x0003))
    symbols[30] = RESYNC
    symbols[35] = TRIGGER
    symbols[38] = TRIGGER
    timeline = Timeline(*stream(60, symbols=symbols))
    second = timeline.epochs[1]
    assert second.release == 34
    assert second.captures[0].edge == 42 and second.captures[0].index == 0
    assert second.captures[0].enables.control == 3
    assert [trigger.edge for trigger in second.triggers] == [38]


def test_delay_change_leaves_a_window_undefined():
    symbols = {}
    place(symbols, 100, packet_symbols(0x03, delays_value(0, 0, 1)))
    timeline = Timeline(*stream(300, symbols=symbols))
    written = timeline.writes[0].edge
    by_edge = {capture.edge: capture for capture in timeline.epochs[0].captures}
    for edge, capture in by_edge.items():
        if written - 32 <= edge <= written + 32:
            assert capture.delays is None
        elif edge > written + 32:
            assert capture.delays.align_delay == 1


# Readout

def run_model(length, symbols, hits_for=lambda edge: (0, 0)):
    reset_n, control = stream(length, symbols=symbols)
    timeline = Timeline(reset_n, control)
    hits = {capture.edge: hits_for(capture.edge)
            for epoch in timeline.epochs for capture in epoch.captures}
    links = [0] * length
    return ChipModel(reset_n, control, links, links, hits)


def seed_bytes(strip):
    data = [0] * 64
    data[16 * (strip // 64) + strip % 64 // 8] = 1 << strip % 8
    return data


def test_event_header_and_data():
    symbols = {}
    place(symbols, 6, packet_symbols(0x02, 3))
    symbols[100] = TRIGGER
    model = run_model(300, symbols, lambda edge: (strips(edge % 256), strips(7, 200)))
    event = model.events[0]

    # edge 100 follows the capture at 100 (bunch 30), latency 3 selects the capture at 91
    assert event.data[:4] == [0, 27, 0x00, 0x00]
    assert event.care[:4] == [0xFF] * 4
    assert event.data[4 + 16 + 3] == 1 << 3
    assert event.data[12 + 0] == 1 << 7
    assert event.data[12 + 48 + 1] == 1 << 0


def test_trigger_right_after_reset_is_stale():
    model = run_model(100, {6: TRIGGER})
    event = model.events[0]
    assert event.data[2] & 0x02
    assert (event.data[1], event.care[1]) == ((3563 - 64) & 0xFF, 0xFF)
    assert event.care[4:] == [0] * 64


def test_queue_of_eight_drops_the_tenth():
    symbols = {}
    for number in range(10):
        symbols[200 + 3 * number] = TRIGGER
    symbols[1200] = TRIGGER
    model = run_model(2000, symbols)
    assert model.dropped == [227]
    assert [event.data[0] for event in model.events] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 10]
    assert model.events[-1].data[2] >> 4 == 1


def test_ambiguous_queue_is_refused():
    symbols = {}
    for number in range(9):
        symbols[200 + number] = TRIGGER
    with pytest.raises(StimulusError):
        run_model(2000, symbols)


def test_tags_count_toward_the_preset_after_bc0():
    # BC0 at 20 moves the counter; captures 22 and 25 count toward the 0 at 28
    symbols = {20: BC0}
    place(symbols, 6, packet_symbols(0x00, 0x0001))
    reset_n, control = stream(120, symbols=symbols)
    timeline = Timeline(reset_n, control)
    captures = {capture.edge: capture for capture in timeline.epochs[0].captures}
    assert (captures[22].tag, captures[25].tag) == (3562 & 0xFF, 3563 & 0xFF)

    links = [0] * 120
    links[22 + 6] = 4
    links[25 + 6] = 3563 & 0xFF
    hits = {edge: (0, 0) for edge in captures}
    model = ChipModel(reset_n, control, links, [0] * 120, hits)
    assert model.edge_input(captures[22], "west").tag_matches is False
    assert model.edge_input(captures[25], "west").tag_matches is True


def test_trigger_tags_before_the_capture_after_bc0():
    # a trigger before the first capture at latency 64, then latency 2 with
    # the counter moved at 20 and the phase moved at 60
    symbols = {8: TRIGGER, 20: BC0, 21: TRIGGER, 23: TRIGGER, 60: BC0, 63: TRIGGER}
    place(symbols, 11, packet_symbols(0x02, 2))
    model = run_model(300, symbols)
    tags = [event.data[1] for event in model.events]
    assert tags == [(3563 - 64) & 0xFF, (3561 - 2) & 0xFF, (3562 - 2) & 0xFF, (3563 - 2) & 0xFF]
    assert all(event.care[1] == 0xFF for event in model.events)


def test_bc0_every_orbit_keeps_the_rows():
    # review case: latency 400, trigger 50 crossings after an orbit BC0
    orbit_edge = 10 + 3 * 3564
    trigger_edge = orbit_edge + 3 * 50
    symbols = {orbit_edge - 8: BC0, trigger_edge: TRIGGER}
    place(symbols, 6, packet_symbols(0x02, 400))
    model = run_model(trigger_edge + 200, symbols, lambda edge: (strips((edge - 10) // 3 % 256), 0))
    event = model.events[0]
    assert event.data[1] == (50 - 400) % 3564 & 0xFF
    assert event.data[2] == 0x00
    assert event.data[4:] == seed_bytes((3564 + 50 - 400) % 256)


def test_overwritten_behind_a_backlog():
    symbols = {}
    place(symbols, 6, packet_symbols(0x02, 511))
    first = 10 + 3 * 520
    for number in range(4):
        symbols[first + 3 * number] = TRIGGER
    model = run_model(first + 600, symbols, lambda edge: (strips((edge - 10) // 3 % 256), 0))
    flags = [(event.data[2] & 1, event.care[2] & 1) for event in model.events]

    # the later crossing is captured at take+1 for the first, earlier for the others
    assert flags == [(1, 1), (1, 1), (1, 1), (1, 1)]
    assert model.events[1].data[4:] == seed_bytes((520 + 1 - 511 + 512) % 256)


def test_mask_write_leaves_crossings_undefined_only_in_its_window():
    symbols = {}
    place(symbols, 100, packet_symbols(0x10, 0x0001))
    timeline = Timeline(*stream(200, symbols=symbols))
    written = timeline.writes[0].edge
    for capture in timeline.epochs[0].captures:
        if capture.edge <= written - 16:
            assert capture.function.seed_mask == 0
        elif capture.edge >= written + 8:
            assert capture.function.seed_mask == 1
        else:
            assert capture.function is None


# Partitioned view

def partition_view(seed_hits, corr_hits, cut, offset, west_enabled, east_enabled):
    """Stubs found as the partitions and edge windows see the strips, margins included."""
    found = {}
    for partition in range(4):
        low = 64 * partition
        seed_seen = {strip for strip in seed_hits if max(low - 3, 0) <= strip <= min(low + 66, 255)}
        corr_seen = {strip for strip in corr_hits if max(low - 13, 0) <= strip <= min(low + 76, 255)}
        skipped = set()
        if partition == 0 and west_enabled:
            skipped = set(range(0, 13))
        if partition == 3 and east_enabled:
            skipped = set(range(243, 256))
        for position, bend in find_stubs(seed_seen, corr_seen, cut, offset).items():
            if low <= position < low + 64 and position not in skipped:
                found[position] = bend

    # edge windows see the neighbour's eight strips and the end partition's margin
    windows = []
    if west_enabled:
        windows.append((range(-8, 16), range(-8, 26), range(0, 13)))
    if east_enabled:
        windows.append((range(240, 264), range(230, 264), range(243, 256)))
    for seed_range, corr_range, owned in windows:
        seed_seen = {strip for strip in seed_hits if strip in seed_range}
        corr_seen = {strip for strip in corr_hits if strip in corr_range}
        for position, bend in find_stubs(seed_seen, corr_seen, cut, offset).items():
            if position in owned:
                found[position] = bend
    return found


def test_partitioned_view_agrees_with_chip_wide_function():
    import random
    rng = random.Random(7)
    for trial in range(400):
        cut = rng.randint(1, 4)
        offset = rng.randint(-4, 3)
        west_enabled, east_enabled = rng.random() < 0.7, rng.random() < 0.7
        density = rng.choice((0.05, 0.15, 0.3))
        seed_hits = {strip for strip in range(-8, 264) if rng.random() < density}
        corr_hits = {strip for strip in range(-8, 264) if rng.random() < density}
        if not west_enabled:
            seed_hits -= set(range(-8, 0))
            corr_hits -= set(range(-8, 0))
        if not east_enabled:
            seed_hits -= set(range(256, 264))
            corr_hits -= set(range(256, 264))
        chip_wide = find_stubs(seed_hits, corr_hits, cut, offset)
        assert partition_view(seed_hits, corr_hits, cut, offset, west_enabled, east_enabled) == chip_wide, trial


# Committed vectors

@functools.lru_cache(maxsize=None)
def generated(name):
    import generate_cases

    chip, _ = generate_cases.build(getattr(generate_cases, name)())
    return chip


def test_config_sets_every_mask_bit_under_a_checked_hit():
    chip = generated("config")
    captures = {capture.edge: capture for capture in chip.captures()}
    covered = [0, 0]
    for event in chip.events:
        if event.source_edge is None:
            continue
        assert event.care[4:] == [0xFF] * 64
        source = captures[event.source_edge]
        seed, corr = chip.hits_at(source.edge)
        covered[0] |= seed & source.function.seed_mask
        covered[1] |= corr & source.function.corr_mask
    missing = [(layer, strip) for layer in range(2) for strip in range(256) if not covered[layer] >> strip & 1]
    assert missing == []


def test_link_enable_writes_change_the_frames_at_e_plus_2_and_e_plus_3():
    chip = generated("link")
    captures = {capture.edge: capture for capture in chip.captures()}
    checked = {frame.capture_edge for frame in chip.frames}
    seen = set()
    for write in chip.timeline.writes:
        if write.before.control == write.after.control:
            continue
        for step, used, other in ((2, write.before, write.after), (3, write.after, write.before)):
            capture = captures.get(write.edge + step)
            if capture is None or capture.edge not in checked:
                continue
            assert capture.enables.control == used.control

            # the frame with the other enables must differ
            swapped = dataclasses.replace(capture, enables=other)
            sides = [chip.edge_input(swapped, side) for side in ("west", "east")]
            seed, corr = chip.masked_hits(capture)
            function = capture.function
            result = crossing_frame(capture.tag, seed, corr, function.cut, function.offset, *sides)
            if result.words != chip.frame_results[capture.edge].words:
                seen.add(step)
    assert seen == {2, 3}


def test_partition_ends_reach_the_top_correlation_centres():
    chip = generated("partition_edges")
    captures = {capture.edge: capture for capture in chip.captures()}
    found = set()
    for frame in chip.frames:
        capture = captures[frame.capture_edge]
        offset = capture.function.offset
        result = chip.frame_results[capture.edge]
        for partition in range(4):
            for position, bend in result.sources[partition].stubs:
                seed = position - 64 * partition
                sent = (position << 4 | bend & 0xF) in result.slots
                if seed >= 43 and seed + offset + bend >= 53 and sent:
                    found.add((partition, offset))
    assert found == {(partition, offset) for partition in range(4) for offset in range(-4, 4)}


def test_bend_writes_check_both_sides_of_every_boundary():
    chip = generated("bend_writes")
    captures = sorted(chip.captures(), key=lambda capture: capture.edge)
    checked = {frame.capture_edge for frame in chip.frames}
    sides = []
    for write in chip.timeline.writes:
        if write.before.bend == write.after.bend:
            continue
        align = write.after.align_delay
        boundary = write.edge - 8 - align
        last_old = [capture for capture in captures if capture.edge < boundary][-1]
        first_new = [capture for capture in captures if capture.edge >= boundary][0]
        assert (last_old.bend_cut, first_new.bend_cut) == (write.before.bend, write.after.bend)

        # both frames are listed and would differ with the other cut
        for capture, other in ((last_old, write.after.bend), (first_new, write.before.bend)):
            assert capture.edge in checked
            result = chip.frame_results[capture.edge]
            seed, corr = chip.masked_hits(capture)
            function = capture.function
            swapped = crossing_frame(capture.tag, seed, corr, function.cut, function.offset,
                                     *[chip.edge_input(capture, side) for side in ("west", "east")], other)
            assert swapped.words != result.words
        sides.append((align, (boundary - first_new.edge) % 3))
    assert set(sides) == {(align, phase) for align in (0, 15) for phase in range(3)}


def test_bend_cuts_reach_the_review_cases():
    chip = generated("bend_cuts")
    captures = {capture.edge: capture for capture in chip.captures()}
    reached = set()
    for frame in chip.frames:
        cut = captures[frame.capture_edge].bend_cut
        result = chip.frame_results[frame.capture_edge]
        filled = sum(1 for slot in result.slots if slot != EMPTY_SLOT)
        if 8 < result.count < 15 and filled == 8:
            reached.add(("more than eight", cut))
        if result.count and not filled:
            reached.add(("every stub cut", cut))
        if any(abs(signed(slot & 0xF)) == cut for slot in result.slots if slot != EMPTY_SLOT):
            reached.add(("tie kept", cut))
    for cut in (0, 3, 7):
        assert {("more than eight", cut), ("tie kept", cut)} <= reached
    assert {("every stub cut", 0), ("every stub cut", 3)} <= reached


def flipped_frame(chip, capture, link):
    """The frame words of a crossing had it used another LINK value."""
    swapped = dataclasses.replace(capture, link=link)
    sides = [chip.edge_input(swapped, side) for side in ("west", "east")]
    seed, corr = chip.masked_hits(capture)
    function = capture.function
    return crossing_frame(capture.tag, seed, corr, function.cut, function.offset, *sides, capture.bend_cut).words


def visible_bits(chip, capture):
    """The LINK bits that this crossing's checked frame shows."""
    words = chip.frame_results[capture.edge].words
    return {bit for bit in (1, 2) if flipped_frame(chip, capture, capture.link ^ bit) != words}


def test_link_writes_check_both_sides_of_every_boundary():
    chip = generated("link_writes")
    captures = sorted(chip.captures(), key=lambda capture: capture.edge)
    checked = {frame.capture_edge for frame in chip.frames}
    phases = set()
    changes = set()
    for write in chip.timeline.writes:
        if write.before.link == write.after.link:
            continue
        align = write.after.align_delay
        boundary = write.edge - 4 - align
        last_old = [capture for capture in captures if capture.edge < boundary][-1]
        first_new = [capture for capture in captures if capture.edge >= boundary][0]
        assert (last_old.link, first_new.link) == (write.before.link, write.after.link)

        # both frames are listed and show the bits that the write changed
        changed = write.before.link ^ write.after.link
        for capture in (last_old, first_new):
            assert capture.edge in checked
            assert {bit for bit in (1, 2) if changed & bit} <= visible_bits(chip, capture)
        phases.add((align, (boundary - first_new.edge) % 3))
        changes |= {(bit, bool(write.after.link & bit)) for bit in (1, 2) if changed & bit}
    assert phases == {(align, phase) for align in (0, 15) for phase in range(3)}
    assert changes == {(bit, value) for bit in (1, 2) for value in (False, True)}


def test_link_sides_show_each_bit_with_the_other_either_way():
    chip = generated("link_sides")
    captures = {capture.edge: capture for capture in chip.captures()}
    shown = set()
    disabled = set()
    for frame in chip.frames:
        capture = captures[frame.capture_edge]
        for side, bit in (("west", 1), ("east", 2)):
            if bit in visible_bits(chip, capture):
                shown.add((side, bool(capture.link & bit), bool(capture.link & 3 - bit)))
            if not chip.edge_input(capture, side).enabled and capture.link & bit:
                disabled.add(side)
    states = (False, True)
    assert shown == {(side, own, other) for side in ("west", "east") for own in states for other in states}
    assert disabled == {"west", "east"}

    # the counters are read unsaturated with either bit set
    counts = [(event.data[3] & 0xF, event.data[3] >> 4) for event in chip.events if event.care[3] == 0xFF]
    assert sum(1 for west, east in counts if 0 < west < 15 and 0 < east < 15) >= 8


def test_link_resets_show_kept_and_cleared_values():
    chip = generated("link_resets")
    checked = {frame.capture_edge for frame in chip.frames}
    shown = []
    for epoch in chip.timeline.epochs:
        values = []
        for capture in epoch.captures:
            if capture.edge in checked and visible_bits(chip, capture) == {1, 2} and capture.link not in values:
                values.append(capture.link)
        shown.append((epoch.kind, values))

    # kept by each resync, the packets cut by a resync write nothing, and rst_ni clears it
    assert shown == [("reset", [0, 3]), ("resync", [3]), ("resync", [1]), ("resync", [1]), ("resync", [1, 3]),
                     ("reset", [0, 2]), ("reset", [0, 2])]


def test_link_legacy_keeps_both_checks_on():
    chip = generated("link_legacy")
    captures = {capture.edge: capture for capture in chip.captures()}
    assert {capture.link for capture in captures.values()} == {0}
    assert {write.after.control for write in chip.timeline.writes} == {1, 2, 3}
    shown = set()
    for frame in chip.frames:
        shown |= visible_bits(chip, captures[frame.capture_edge])
    assert shown == {1, 2}


def straddling_centre(seed, edge):
    if edge - 1 not in seed or edge not in seed:
        return None
    first, last = edge - 1, edge
    while first - 1 in seed:
        first -= 1
    while last + 1 in seed:
        last += 1
    return first + (last - first) // 2


def test_pair_reports_every_cluster_over_the_shared_edge_once():
    import generate_cases

    edge = generate_cases.PAIR_EDGE
    chips = {"west": generated("link_pair_west"), "east": generated("link_pair_east")}
    row = generate_cases.link_pair()[2]
    captures = {side: {capture.edge: capture for capture in chip.captures()} for side, chip in chips.items()}
    checked = {side: {frame.capture_edge for frame in chip.frames} for side, chip in chips.items()}
    reported = {False: 0, True: 0}
    for t0, (seed, corr) in sorted(row.items()):
        if t0 not in checked["west"] or t0 not in checked["east"]:
            continue
        west, east = captures["west"][t0], captures["east"][t0]
        assert west.tag != east.tag
        assert not chips["west"].edge_input(west, "east").tag_matches
        assert not chips["east"].edge_input(east, "west").tag_matches

        # every stub of both frames, in the west chip's strip numbers
        stubs = []
        for side, shift in (("west", 0), ("east", edge)):
            slots = chips[side].frame_results[t0].slots
            stubs += [((slot >> 4) + shift, signed(slot & 0xF)) for slot in slots if slot != EMPTY_SLOT]

        # the stub as its owner sees the row
        centre = straddling_centre(seed, edge)
        owner, shift = ("east", edge) if centre >= edge else ("west", 0)
        low, high = generate_cases.owner_view(centre)
        visible = [{strip - shift for strip in hits if low <= strip <= high} for hits in (seed, corr)]
        bend = find_stubs(*visible, 4, 0)[centre - shift]
        assert [stub for stub in stubs if stub[0] == centre] == [(centre, bend)], t0

        # the owner loses it with its LINK bit clear
        cleared = flipped_frame(chips[owner], captures[owner][t0], 0)
        assert cleared != chips[owner].frame_results[t0].words
        reported[centre >= edge] += 1
    assert min(reported.values()) >= 100

    # the outer sides keep their checks
    for side, outer, bit in (("west", "west", 1), ("east", "east", 2)):
        chip = chips[side]
        wrong = [capture for capture in captures[side].values() if capture.edge in checked[side]
                 and not chip.edge_input(capture, outer).tag_matches]
        assert all(not capture.link & bit for capture in wrong)
        assert sum(1 for capture in wrong if bit in visible_bits(chip, capture)) >= 3, side


def test_committed_vectors_match_the_generator(tmp_path):
    import generate_cases

    generate_cases.main(tmp_path)
    committed = Path(__file__).resolve().parent / "cases"
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert written == sorted(path.relative_to(committed) for path in committed.rglob("*") if path.is_file())
    for name in written:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name


def test_overwritten_at_each_phase_of_the_crossing():
    # latency 510: the row's next crossing is captured six edges after m
    symbols = {}
    place(symbols, 6, packet_symbols(0x02, 510))
    capture = 10 + 3 * 520
    for phase in range(3):
        symbols[capture + 90 * 3 * phase + phase] = TRIGGER
    model = run_model(capture + 1000, symbols, lambda edge: (strips((edge - 10) // 3 % 256), 0))
    flags = [(event.data[2] & 1, event.care[2] & 1) for event in model.events]
    assert flags == [(0, 1), (0, 1), (1, 1)]
    later = (capture + 90 * 3 * 2 - 10) // 3 + 2
    assert model.events[2].data[4:] == seed_bytes(later % 256)
