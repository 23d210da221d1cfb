import pytest

from azeq import Config
from azeq.coef import IDENTITY
from azeq.params import Smoothed, compose


def settle(relative, shift, fits):
    state = Smoothed()
    history = []
    for _ in range(fits):
        state.update(relative, shift)
        history.append(state.driven)
    return state, history


def test_dr2_step_of_200_at_shift_6_settles_within_one_lsb():
    _, history = settle((16384, 200, 200), 6, 700)
    assert abs(history[-1][1] - 200) <= 1
    assert abs(history[-1][2] - 200) <= 1
    first = next(index for index, value in enumerate(history) if abs(value[1] - 200) <= 1)
    assert all(abs(value[1] - 200) <= 1 for value in history[first:])

    # without the fraction bits the same step stops short
    plain = 0
    for _ in range(700):
        plain += (200 - plain) >> 6
    assert plain < 200 - 1


def test_negative_step_and_gain_step():
    _, history = settle((16384 + 200, 65536 - 200, 0), 6, 700)
    assert abs(history[-1][0] - 16584) <= 1
    assert abs(((history[-1][1] + 200 + 32768) % 65536) - 32768) <= 1


def test_phase_takes_the_short_way_across_zero():
    state = Smoothed()
    state.update((16384, 65000, 0), 0)
    assert state.driven[1] == 65000
    state.update((16384, 500, 0), 1)
    assert state.driven[1] == (65000 + (536 + 500) // 2) % 65536


def test_first_fit_values():
    state = Smoothed()
    state.update((16584, 65336, 20), 6)
    assert state.driven == (16387, 65533, 0)
    state = Smoothed()
    state.update((16584, 65336, 20), 0)
    assert state.driven == (16584, 65336, 20)


def test_shift_above_8_is_8():
    high, _ = settle((20000, 100, 0), 12, 1)
    eight, _ = settle((20000, 100, 0), 8, 1)
    assert high.driven == eight.driven


def smoothed_states(*relatives):
    states = {}
    for channel, relative in zip((1, 2, 3), relatives):
        states[channel] = Smoothed()
        states[channel].update(relative, 0)
    return states


def test_dr4_manual_reference_carries_over():
    config = Config().with_manual(0, (8192, 6554, 0))
    sets = compose(config, smoothed_states(IDENTITY, IDENTITY, IDENTITY))
    assert sets == ((8192, 6554, 0),) * 4


def test_common_change_of_reference_phase_keeps_the_balance():
    states = smoothed_states((18000, 1000, 5), (15000, 64000, 65530), (16384, 30000, 0))
    before = compose(Config().with_manual(0, (16384, 6554, 0)), states)
    after = compose(Config().with_manual(0, (16384, 6554 + 13107, 0)), states)
    for channel in range(4):
        assert after[channel][0] == before[channel][0]
        assert after[channel][1] == (before[channel][1] + 13107) % 65536
        assert after[channel][2] == before[channel][2]


def test_composition_saturates_gain_and_respects_manual_channels():
    config = Config(manual_enable=0b0101, manual=((65535, 100, 3), IDENTITY, (1000, 2, 3), IDENTITY))
    sets = compose(config, smoothed_states((40000, 10, 0), IDENTITY, IDENTITY))
    assert sets[0] == (65535, 100, 3)
    assert sets[1] == (65535, 110, 3)
    assert sets[2] == (1000, 2, 3)
    assert sets[3] == (pytest.approx(65535, abs=4), 100, 3)
