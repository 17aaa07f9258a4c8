# Tests of the case generator's carry case and of its own check, run with
# python3 -m pytest -q model/test_gen_cases.py

import pytest

import gen_cases
from cdr_model import TAP, CdrTop, accumulator_index, broadcast_address, decode


def expected_outputs(case):
    expect, _, top, _ = gen_cases.run(case)
    return expect, top


@pytest.mark.parametrize("copy", ["word_carry_west", "word_carry_east"])
def test_carry_case_shows_each_word_carry_copy_held_at_zero(monkeypatch, copy):
    expect, _ = expected_outputs(gen_cases.carry(4))
    clock = CdrTop.clock

    def copy_held_at_zero(self, word, valid, access=None):
        result = clock(self, word, valid, access)
        setattr(self, copy, 0)
        return result

    monkeypatch.setattr(CdrTop, "clock", copy_held_at_zero)
    held, _ = expected_outputs(gen_cases.carry(4))
    differ = sum(1 for right, wrong in zip(expect, held) if right[1] != wrong[1])
    assert differ >= 100


def test_carry_check_passes_on_the_case():
    case = gen_cases.carry(4)
    expect, top = expected_outputs(case)
    assert "decided right" in gen_cases.check_carry(case, top, expect)


def test_carry_check_fails_on_random_words():
    # random symbols on the same line: most words hold a symbol that the line
    # settles alone, so the east tiles' tables collapse
    case = gen_cases.carry(4)
    case.lines = []
    case.sent = {}
    # the line starts again from symbol 0, as the word carry does after reset
    case.source.symbol = 0
    case.source.value = 2 * gen_cases.CARRY_LEVEL * gen_cases.level(0)
    case.traffic(400, lambda n: 0, bubble_runs=True)
    case.lines += [(0, False)] * gen_cases.DRAIN
    expect, top = expected_outputs(case)
    with pytest.raises(ValueError, match="bijective table"):
        gen_cases.check_carry(case, top, expect)


def test_carry_check_fails_when_the_tap_misses_the_post_cursor():
    case = gen_cases.carry(4)
    taps = [accumulator_index(phase, TAP) for phase in range(4)]
    case.setup = [(kind, address, 0 if decode(address)[2] in taps else data)
                  for kind, address, data in case.setup]
    assert any(address == broadcast_address(taps[0]) for _, address, _ in case.setup)
    expect, top = expected_outputs(case)
    with pytest.raises(ValueError, match="decided wrongly"):
        gen_cases.check_carry(case, top, expect)
