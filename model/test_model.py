# Hand-worked examples from the specification, run with python3 -m pytest -q model/test_model.py

import random

import pytest

from cdr_model import (
    CLASS_ENABLE, CLASS_LEVEL, CLASS_MAP0, CLASS_MAP1, CLASS_MAP_RESET, CONFIG, GAIN, ID,
    LOOP_CTRL, LOOP_INTEGRATOR, LOOP_PHASE, REF_LEVEL, REVISION, STATS_CTRL, SYMBOLS, TAP, THR1,
    ADAPT_CTRL, CdrTop,
    accumulator_index, broadcast_address, candidates, carry_tables, correct, count_index,
    is_early, join_word, loop_filter, prefix_levels, slice_data, slice_edge, tile_address,
    tile_map, top_address, transition_index)


def flat_word(data, edge=None):
    return join_word([data] * SYMBOLS, [data if edge is None else edge] * SYMBOLS)


def training_word():
    # +3 and -3 alternating, each edge sample on the early side of the middle
    data = [60 if k % 2 == 0 else -60 for k in range(SYMBOLS)]
    edge = [-20 if k % 2 == 0 else 20 for k in range(SYMBOLS)]
    return join_word(data, edge)


# correction

@pytest.mark.parametrize("sample, offset, gain, expected", [
    (10, 0, 64, 10),
    (1, 0, 32, 1),
    (-1, 0, 32, 0),
    (3, 0, 96, 5),
    (-3, 0, 96, -4),
    (63, 127, 127, 255),
    (-64, -128, 127, -256),
    (-64, -128, -128, 255),
])
def test_correction_rounds_half_up_and_saturates(sample, offset, gain, expected):
    assert correct(sample, offset, gain) == expected


# slicers

def test_candidate_counts_thresholds_out_of_order():
    assert candidates(slice_data(10, [40, 0, -40], 0)) == (2, 2, 2, 2)
    assert candidates(slice_data(-50, [40, 0, -40], 0)) == (0, 0, 0, 0)
    assert candidates(slice_data(12, [-40, 0, 40], 5)) == (2, 2, 2, 1)


def test_edge_slicers():
    assert slice_edge(-5, [-40, 0, 40]) == (1, 0, 0, 0)
    assert slice_edge(0, [-40, 10, 40]) == (1, 0, 0, 1)


# decision carry

def test_spec_map_chains_the_four_symbols():
    symbol_candidates = ((1, 1, 2, 2), (3, 0, 0, 1), (2, 2, 2, 2), (0, 1, 2, 3))
    assert tile_map(symbol_candidates) == (2, 2, 2, 2)
    symbol_candidates = ((1, 2, 3, 0), (0, 1, 2, 3), (3, 2, 1, 0), (0, 1, 2, 3))
    assert tile_map(symbol_candidates) == (2, 1, 0, 3)


def test_carry_prefix_matches_chained_maps():
    maps = [(1, 2, 3, 0), (0, 0, 3, 3)] + [(0, 1, 2, 3)] * 14
    tables = carry_tables(prefix_levels(prefix_levels(maps, (1, 2)), (4, 8)))
    assert tables[0] == (0, 1, 2, 3)
    assert tables[1] == (1, 2, 3, 0)
    assert tables[2] == (0, 3, 3, 0)

    generator = random.Random(7)
    maps = [tuple(generator.randrange(4) for _ in range(4)) for _ in range(16)]
    tables = carry_tables(prefix_levels(prefix_levels(maps, (1, 2)), (4, 8)))
    for carry in range(4):
        value = carry
        for tile in range(16):
            assert tables[tile][carry] == value
            value = maps[tile][value]


# phase detection

def test_transition_indices_of_the_default_classes():
    table = {0: [(1, 2)], 1: [(2, 1)], 2: [(0, 3)], 3: [(3, 0)], 4: [(0, 1), (1, 0)],
             5: [(2, 3), (3, 2)], 6: [(0, 2), (2, 0)], 7: [(1, 3), (3, 1)]}
    indices = {4: 0, 7: 1, 2: 2, 9: 3, 0: 4, 3: 4, 8: 5, 11: 5, 1: 6, 6: 6, 5: 7, 10: 7}
    for transition_class, pairs in table.items():
        for previous, current in pairs:
            index = transition_index(previous, current)
            assert indices[index] == transition_class
            assert CLASS_MAP_RESET[index] == transition_class
    top = CdrTop()
    assert top.read(tile_address(5, CLASS_MAP0)) == (0x16704264, True)
    assert top.read(tile_address(5, CLASS_MAP1)) == (0x5735, True)


def test_alexander_rule():
    assert is_early(1, 2, 0)
    assert not is_early(1, 2, 1)
    assert is_early(2, 1, 1)
    assert not is_early(2, 1, 0)


def test_unclassified_transition_is_neither_voted_nor_counted():
    top = CdrTop()
    top.write(broadcast_address(CLASS_MAP0), 0x16704F64)
    for n in range(11):
        top.clock(training_word(), n == 0)
    # -3 to +3 is unclassified, so only the 32 falling edges vote
    assert top.read(tile_address(0, count_index(0, 2, 0)))[0] == 0
    assert top.read(tile_address(0, count_index(1, 3, 0)))[0] == 1
    assert top.vote_total == 32


@pytest.mark.parametrize("code", range(4, 16))
def test_every_unused_code_is_unclassified_with_four_classes(code):
    top = CdrTop(4)
    top.write(broadcast_address(CLASS_MAP0), 0x16704064 | code << 8)
    for n in range(11):
        top.clock(training_word(), n == 0)
    assert top.read(tile_address(0, count_index(0, 2, 0)))[0] == 0
    assert top.read(tile_address(0, count_index(1, 3, 0)))[0] == 1
    assert top.vote_total == 32


# coverage tallies

def test_votes_and_sums_are_tallied_by_tile_class_and_sign():
    top = CdrTop()
    for n in range(12):
        top.clock(training_word(), n == 0)
    for tile in range(16):
        assert top.events[("vote", tile, 2, 1)] == 2
        assert top.events[("vote", tile, 3, 1)] == 2
    assert top.events[("vote_total", 64)] == 1
    assert sum(count for key, count in top.events.items() if key[0] == "vote_total") == 1


def test_symbols_whose_candidates_depend_on_the_hypothesis():
    top = CdrTop()
    for n in range(6):
        top.clock(flat_word(10), n == 0)
    assert top.events[("speculative", 4)] == 0
    for phase in range(4):
        top.write(broadcast_address(accumulator_index(phase, TAP)), 0x1000)
    for n in range(6):
        top.clock(flat_word(10), n == 0)
    assert candidates(slice_data(10, [-40, 0, 40], 16)) == (3, 2, 1, 1)
    assert top.events[("speculative", 4)] == 4


def test_accumulator_limit_is_tallied_by_register():
    top = CdrTop()
    top.write(broadcast_address(ADAPT_CTRL), 0x302)
    top.write(tile_address(3, accumulator_index(0, GAIN)), 0x8004)
    for n in range(12):
        top.clock(flat_word(60), n == 0)
    assert top.tiles[3].accumulators[0][GAIN] == -0x8000
    assert top.events[("accumulator_low", 3, 0, GAIN)] == 1
    assert top.events["accumulator_low"] == 1


# loop filter

def test_loop_filter():
    assert loop_filter(0, 0, 1, 4, 0) == (1, 16)
    assert loop_filter(-1, 0, 0, 4, 0) == (-1, 0xFFFF)
    assert loop_filter(0x7FFFF8, 0, 1, 0, 4) == (0x7FFFFF, 0x8000)
    assert loop_filter(-0x800000, 0x10, -1, 4, 4) == (-0x800000, 0x10 - 16 - 0x8000 + 0x10000)


def test_latency_of_decisions_and_phase_code():
    top = CdrTop()
    top.write(top_address(LOOP_CTRL), 0x008)
    codes = []
    valid = []
    for n in range(16):
        codes.append(top.pi_code)
        valid.append(top.dec_valid)
        top.clock(training_word(), n == 0)
    assert valid.index(1) == 8
    assert codes.index(1) == 12


# adaptation lags

def run_words(top, words, sample):
    """Clock the words and return sample(top) after each edge, keyed by edge."""
    seen = {}
    for n, (word, valid) in enumerate(words):
        top.clock(word, valid)
        seen[n + 1] = sample(top)
    return seen


def test_lms_update_is_written_at_edge_w_plus_10():
    top = CdrTop()
    top.write(broadcast_address(ADAPT_CTRL), 0x302)
    words = [(flat_word(60), n == 0) for n in range(13)]
    gains = run_words(top, words, lambda model: model.tiles[0].accumulators[0][GAIN])
    assert [gains[edge] for edge in range(1, 12)] == [0x4000] * 9 + [0x3FF8] * 2


def test_gain_and_offsets_are_seen_by_word_w_plus_8():
    top = CdrTop()
    top.write(broadcast_address(ADAPT_CTRL), 0x302)
    words = [(flat_word(60), n == 0) for n in range(14)]
    corrected = run_words(top, words, lambda model: model.tiles[0].stage3.y[0])
    assert [corrected[word + 3] for word in range(11)] == [60] * 8 + [59] * 3


def test_thresholds_are_seen_by_word_w_plus_7():
    top = CdrTop()
    top.write(broadcast_address(ADAPT_CTRL), 0x301)
    words = [(flat_word(0), True)] + [(flat_word(-1), False)] * 13
    found = run_words(top, words, lambda model: model.tiles[0].stage5.candidates[0][1])
    assert [found[word + 5] for word in range(1, 10)] == [1] * 6 + [2] * 3


def test_tap_in_the_error_slicer_is_seen_by_word_w_plus_2():
    top = CdrTop()
    top.write(broadcast_address(ADAPT_CTRL), 0x310)
    later = join_word([57] + [60] * (SYMBOLS - 1), [60] * SYMBOLS)
    words = [(flat_word(60), True), (later, True), (later, True)] + [(later, False)] * 9
    seen = run_words(top, words, lambda model: (model.tiles[0].stage9.data_sign[0],
                                                 model.tiles[0].accumulators[0][TAP]))
    assert seen[9] == (1, 0)
    assert seen[10] == (-1, -8)
    assert seen[11][0] == 1


# where requests meet

def test_write_wins_over_lms_update():
    top = CdrTop()
    top.write(broadcast_address(ADAPT_CTRL), 0x302)
    for n in range(12):
        access = ("write", tile_address(0, accumulator_index(0, GAIN)), 0x1234) if n == 9 else None
        top.clock(flat_word(60), n == 0, access)
    assert top.tiles[0].accumulators[0][GAIN] == 0x1234


@pytest.mark.parametrize("index, data, expected", [
    (count_index(0, 2, 0), 100, (100, 1)),
    (STATS_CTRL, 3, (0, 0)),
])
def test_counter_write_and_clear_win_over_increment(index, data, expected):
    top = CdrTop()
    for n in range(10):
        access = ("write", tile_address(0, index), data) if n == 8 else None
        top.clock(training_word(), n == 0, access)
    counts = (top.read(tile_address(0, count_index(0, 2, 0)))[0],
              top.read(tile_address(0, count_index(1, 3, 0)))[0])
    assert counts == expected


# each valid training word adds one early count to phase 1, class 3 of every tile
@pytest.mark.parametrize("preset, expected", [
    (0xFEFFE, 0xFF002),
    (0xFFFFD, 0xFFFFF),
])
def test_counter_runs_on_to_its_limit_and_holds(preset, expected):
    top = CdrTop(4)
    top.write(tile_address(6, count_index(1, 3, 0)), preset)
    for n in range(14):
        top.clock(training_word(), n < 4)
    assert top.read(tile_address(6, count_index(1, 3, 0))) == (expected, True)


def test_loop_phase_write_wins_and_integrator_still_updates():
    top = CdrTop()
    top.write(top_address(LOOP_CTRL), 0x014)
    for n in range(13):
        access = ("write", top_address(LOOP_PHASE), 0x1000) if n == 11 else None
        top.clock(training_word(), n == 0, access)
    assert top.read(top_address(LOOP_PHASE))[0] == 0x1000
    assert top.read(top_address(LOOP_INTEGRATOR))[0] == 2


# register map

@pytest.mark.parametrize("classes, config, level, enable", [
    (4, 0x0410, 0x55, 0x0F),
    (8, 0x0810, 0x5855, 0xFF),
    (12, 0x0C10, 0x555855, 0xFFF),
])
def test_fields_of_classes_that_do_not_exist(classes, config, level, enable):
    top = CdrTop(classes)
    assert top.read(top_address(ID)) == (0x4E424344, True)
    assert top.read(top_address(CONFIG)) == (config, True)
    assert top.read(tile_address(9, CLASS_LEVEL)) == (level, True)
    assert top.write(tile_address(9, CLASS_ENABLE), 0xFFFFFFFF)
    assert top.read(tile_address(9, CLASS_ENABLE)) == (enable, True)
    assert top.read(tile_address(9, count_index(3, classes - 1, 1))) == (0, True)
    assert top.read(tile_address(9, count_index(3, classes, 0))) == (0, False)


def test_unmapped_and_refused_accesses():
    top = CdrTop()
    assert top.read(tile_address(2, 7)) == (0, False)
    assert top.read(tile_address(2, 0x28)) == (0, False)
    assert top.read(broadcast_address(THR1)) == (0, False)
    assert top.read(0x0400) == (0, False)
    assert not top.write(top_address(ID), 0)
    assert not top.write(broadcast_address(0x28), 0)
    assert top.write(top_address(LOOP_INTEGRATOR), 0xFFFFFFFF)
    assert top.integrator == -1
    assert top.read(top_address(LOOP_INTEGRATOR)) == (0xFFFFFF, True)


def test_metal_revision_reads_zero_and_refuses_writes():
    top = CdrTop(4)
    assert top.read(top_address(CONFIG)) == (0x000410, True)
    assert not top.write(top_address(CONFIG), 0x00FF0000)
    assert top.write(broadcast_address(REF_LEVEL), 0x5A)
    for tile in range(16):
        assert top.read(tile_address(tile, REVISION)) == (0, True)
    assert not top.write(tile_address(9, REVISION), 0xFF)
    assert not top.write(broadcast_address(REVISION), 0xFFFFFFFF)
    assert top.read(broadcast_address(REVISION)) == (0, False)
    for tile in range(16):
        assert top.read(tile_address(tile, REVISION)) == (0, True)
        assert top.read(tile_address(tile, STATS_CTRL)) == (1, True)
        assert top.read(tile_address(tile, REF_LEVEL)) == (0x5A, True)
    top.reset()
    assert top.read(tile_address(3, REVISION)) == (0, True)
