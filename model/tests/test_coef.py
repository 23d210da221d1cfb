import math

import numpy as np

from azeq.arith import DOPPLER
from azeq.coef import ATAN, IDENTITY, coefficients, correct, rotation_cordic


def test_angle_table():
    for step, value in enumerate(ATAN[:14]):
        assert value == round(65536 * math.atan(2.0 ** -step) / (2 * math.pi))


def test_rotation_against_exp():
    rng = np.random.default_rng(3)
    angles = np.arange(65536)
    for gain in (1, 4096, 16384, 40000, 65535):
        c_real, c_imag = rotation_cordic(gain, angles)
        exact = gain * np.exp(2j * np.pi * angles / 65536)
        error = np.abs(c_real + 1j * c_imag - exact)
        assert error.max() <= 3.0 + 4e-4 * gain
    for _ in range(20):
        gain = int(rng.integers(0, 65536))
        phase, slope = (int(value) for value in rng.integers(0, 65536, 2))
        c_real, c_imag = coefficients((gain, phase, slope))
        exact = gain * np.exp(2j * np.pi * ((phase + slope * DOPPLER) % 65536) / 65536)
        assert np.abs(c_real + 1j * c_imag - exact).max() <= 3.0 + 4e-4 * gain


def test_identity_coefficient_is_nearly_one():
    c_real, c_imag = coefficients(IDENTITY)
    assert np.all(c_real == 16384)
    assert np.all(np.abs(c_imag) <= 2)


def test_coefficient_range_needs_eighteen_bits():
    c_real, c_imag = rotation_cordic(65535, np.arange(65536))
    assert max(c_real.max(), c_imag.max()) == 65536
    assert min(c_real.min(), c_imag.min()) == -65536


def test_correction_saturates_symmetrically():
    x_real = np.full(256, 5790, dtype=np.int64)
    x_imag = np.full(256, -5790, dtype=np.int64)
    for params in ((65535, 8192, 0), (65535, 40000, 300), (16384, 8192, 0)):
        y_real, y_imag = correct(x_real, x_imag, params)
        exact = (x_real + 1j * x_imag) * params[0] / 16384 * np.exp(
            2j * np.pi * (params[1] + params[2] * DOPPLER) / 65536)
        assert np.all(np.abs(y_real) <= 32767) and np.all(np.abs(y_imag) <= 32767)
        assert np.abs(y_real + 1j * y_imag - exact).max() < 15
    big_real = np.full(256, 20000, dtype=np.int64)
    y_real, y_imag = correct(big_real, big_real, (65535, 0, 0))
    assert np.all(y_real == 32767) and np.all(y_imag == 32767)
    y_real, y_imag = correct(-big_real, -big_real, (65535, 0, 0))
    assert np.all(y_real == -32767) and np.all(y_imag == -32767)


def literal_coefficient(gain, phase, slope, f):
    theta = (phase + slope * f) % 65536
    x = (gain * 39797 + (1 << 13)) >> 14
    y = 0
    quarter = ((theta + 8192) >> 14) % 4
    z = (theta - 16384 * quarter) % 65536
    z = z - 65536 if z >= 32768 else z
    x, y = {0: (x, y), 1: (-y, x), 2: (-x, -y), 3: (y, -x)}[quarter]
    for step in range(14):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
    return (x + 2) >> 2, (y + 2) >> 2


def test_vectorised_coefficients_equal_the_literal_loop():
    rng = np.random.default_rng(12)
    for params in [(16384, 0, 0), (65535, 12345, 77), (0, 1, 2)] + [
            tuple(int(value) for value in rng.integers(0, 65536, 3)) for _ in range(10)]:
        c_real, c_imag = coefficients(params)
        for k in range(256):
            assert (c_real[k], c_imag[k]) == literal_coefficient(*params, int(DOPPLER[k]))
