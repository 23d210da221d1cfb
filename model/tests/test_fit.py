import math

import numpy as np
import pytest

from azeq.acc import Bank, bank_words, pack_word, unpack_word
from azeq.fit import RHO, fit_channel, inverse_gain, narrow, rdiv, strong_enough, vectoring_cordic
from azeq.stimulus import doppler_lines, imbalance

from support import burst_fit, degrees_error, slope_units, spectrum

K = 1.6467602581


def test_vectoring_angle_against_atan2():
    rng = np.random.default_rng(4)
    for _ in range(2000):
        x, y = (int(value) for value in rng.integers(-(1 << 21), 1 << 21, 2))
        if max(abs(x), abs(y)) < 1 << 16:
            continue
        angle, magnitude = vectoring_cordic(x, y)
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        assert abs((angle - exact + 32768) % 65536 - 32768) <= 4
        assert magnitude == pytest.approx(K * math.hypot(x, y), rel=1e-3, abs=20)


def test_vectoring_quadrants():
    # small vectors stop turning once x >> i is zero, so their angle is coarser
    assert vectoring_cordic(1000, 0)[0] == 12
    assert abs(vectoring_cordic(0, 1 << 20)[0] - 16384) <= 3
    assert abs(vectoring_cordic(-(1 << 20), 0)[0] - 32768) <= 3
    assert abs(vectoring_cordic(0, -(1 << 20))[0] - 49152) <= 3
    assert vectoring_cordic(-(1 << 20), 0)[1] == pytest.approx(K * (1 << 20), rel=1e-4)


def test_narrowing_keeps_22_bits():
    x, y = narrow(3 << 40, -(1 << 38))
    assert max(abs(x), abs(y)).bit_length() == 22
    assert narrow(1000, -5) == (1000, -5)


def test_rounded_division():
    assert rdiv(7, 2) == 4
    assert rdiv(-7, 2) == -4
    assert rdiv(5, 3) == 2
    assert rdiv(-4, 3) == -1
    assert rdiv(10 ** 9, 3) == 32767
    assert rdiv(-(10 ** 9), 3) == -32768


def test_rho_table():
    assert RHO[0] == (1024, 0)
    assert RHO[16] == (0, -1024)
    assert RHO[8] == (724, -724)


def test_bank_word_packing():
    rng = np.random.default_rng(5)
    extremes = {"c1_real": 2064512, "c1_imag": -2064512, "c2_real": -1, "c2_imag": 0,
                "c3_real": 1 << 20, "c3_imag": -(1 << 21), "power": 2064512}
    for values in [extremes] + [
            {**{name: int(rng.integers(-(1 << 21), 1 << 21)) for name in extremes},
             "power": int(rng.integers(0, 1 << 21))} for _ in range(100)]:
        word = pack_word(values)
        assert word >> 153 == 0
        assert unpack_word(word) == values
        assert len(bank_words(word)) == 5
    with pytest.raises(OverflowError):
        pack_word({**extremes, "power": 1 << 21})


def test_bank_extremes_from_saturated_taps():
    bank = Bank()
    high = np.full(256, 127, dtype=np.int64)
    low = -high
    for line in range(64):
        bank.add_line({0: (high, low), 1: (low, high), 2: (high, high), 3: (high, low)}, line == 0)
    assert bank.power.max() == 64 * 2 * 127 ** 2
    assert bank.c_real[1].min() == -2064512
    assert bank.c_imag[2].max() == 2064512
    for bin_index in (0, 255):
        assert unpack_word(bank.word(bin_index))["power"] == 2064512


def synthetic_channel(gain, phase_turns, slope_turns, power=None, threshold=0):
    f = np.array([((k + 128) % 256) - 128 for k in range(256)])
    power = np.full(256, 4000) if power is None else power
    c = gain * power * np.exp(2j * np.pi * (phase_turns + slope_turns * f))
    return fit_channel(np.round(c.real), np.round(c.imag), power, threshold)


def test_fit_of_clean_channel():
    result = synthetic_channel(0.8, 0.3, 0.001)
    assert result.fitted
    assert result.measured_phase == pytest.approx(0.3 * 65536, abs=2)
    assert result.measured_slope == pytest.approx(0.001 * 65536, abs=1)
    assert result.gain == pytest.approx(16384 / 0.8, rel=2e-3)
    assert result.relative[1] == (-result.measured_phase) % 65536


def test_gain_saturates_only_at_the_skip_boundary():
    # 4 M 65536 = Q 107922 exactly: the rounded quotient is 65536
    assert strong_enough(53961, 131072)
    assert inverse_gain(53961, 131072) == 65535
    assert not strong_enough(53960, 131072)
    assert inverse_gain(53970, 131072) == 65525
    assert inverse_gain(int(K * 1000 * 256), 1000 * 256) == 16384
    weak = synthetic_channel(0.2, 0.1, 0.0)
    assert not weak.fitted


def test_dr1_offset_near_half_a_turn_with_phase_noise():
    rng = np.random.default_rng(6)
    for trial in range(4):
        noise = {1: np.radians(5.0) * rng.standard_normal(256),
                 2: np.radians(5.0) * rng.standard_normal(256),
                 3: np.radians(5.0) * rng.standard_normal(256)}
        responses = [imbalance(1.0, 0, 0), imbalance(1.0, 178 / 360, 0),
                     imbalance(1.0, -178 / 360, 0), imbalance(1.0, 175 / 360, 0)]
        samples = doppler_lines(rng, 64, responses, rms=400.0, phase_noise=noise)
        fit, _ = burst_fit(samples)
        for channel, expected in ((1, 178.0), (2, -178.0), (3, 175.0)):
            assert fit[channel].fitted
            assert abs(degrees_error(fit[channel].measured_phase, expected)) < 3.0
            assert fit[channel].measured_slope in (65534, 65535, 0, 1, 2)


def test_dr5_known_slope_and_phase_keep_their_sign():
    rng = np.random.default_rng(7)
    slope = 0.0025 / (2 * math.pi)
    responses = [imbalance(1.0, 0, 0), imbalance(1.0, 20 / 360, slope),
                 imbalance(1.0, 20 / 360, -slope), imbalance(0.9, -20 / 360, 3 * slope)]
    fit, _ = burst_fit(doppler_lines(rng, 64, responses, rms=400.0))
    expected = slope_units(0.0025)
    assert fit[1].measured_slope == pytest.approx(expected, abs=1)
    assert fit[2].measured_slope == pytest.approx(65536 - expected, abs=1)
    assert fit[3].measured_slope == pytest.approx(3 * expected, abs=1)
    assert abs(degrees_error(fit[1].measured_phase, 20.0)) < 0.5
    assert abs(degrees_error(fit[2].measured_phase, 20.0)) < 0.5
    assert abs(degrees_error(fit[3].measured_phase, -20.0)) < 0.5
    assert fit[1].relative[2] == (-fit[1].measured_slope) % 65536


def test_dr8_single_tone_dead_and_weak_channels_are_skipped():
    rng = np.random.default_rng(8)
    responses = [imbalance(1.0, 0, 0), imbalance(1.0, 0, 0), imbalance(0.2, 0.1, 0),
                 imbalance(0.9, 0.2, 0)]
    samples = doppler_lines(rng, 64, responses, rms=400.0)
    samples[1] = 0
    fit, _ = burst_fit(samples, tap_shift=2)
    assert not fit[1].fitted and fit[1].magnitude_sum == 0
    assert not fit[2].fitted and fit[2].usable == 256
    assert fit[3].fitted

    index = np.arange(256)
    tone = np.round(1500 * np.exp(2j * np.pi * 40 * index / 256))
    tones = np.broadcast_to(tone, (4, 64, 256)).copy()
    fit, bank = burst_fit(tones, tap_shift=2)
    assert np.count_nonzero(bank.power >= 32) == 1
    assert all(not result.fitted and result.usable == 1 for result in fit.values())


def test_silent_burst_with_zero_threshold_is_skipped():
    fit, bank = burst_fit(np.zeros((4, 64, 256), dtype=complex), threshold=0)
    assert bank.power.max() == 0
    assert all(not result.fitted and result.usable == 0 for result in fit.values())


def test_threshold_removes_weak_bins():
    rng = np.random.default_rng(9)
    responses = [imbalance(1.0, 0, 0), imbalance(1.0, 0.25, 0), imbalance(1.0, 0, 0),
                 imbalance(1.0, 0, 0)]
    fit_all, bank = burst_fit(doppler_lines(rng, 64, responses, rms=400.0))
    threshold = int(np.median(bank.power))
    fit_half, _ = burst_fit(doppler_lines(np.random.default_rng(9), 64, responses, rms=400.0),
                            threshold=threshold)
    assert fit_all[1].usable == 256
    assert 100 <= fit_half[1].usable <= 156
    assert abs(degrees_error(fit_half[1].measured_phase, 90.0)) < 1.0


def test_spectrum_helper_scale():
    x_real, x_imag = spectrum(np.full((1, 256), 1000 + 0j))
    assert x_real[0, 0] == 2000 and x_imag[0, 0] == 0
