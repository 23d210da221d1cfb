import math

import numpy as np

from .arith import DOPPLER, rnd, signed_array, ssat

# atan(2^-i) in 1/65536 turn
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

CORDIC_GAIN = 1.6467602581
INVERSE_GAIN = 39797
ROTATION_STEPS = 14

IDENTITY = (16384, 0, 0)


def rotation_cordic(gain, angle):
    """Rotate (g/K, 0) by angle (array of 1/65536 turns) to Q2.14 coefficients."""
    angle = np.asarray(angle, dtype=np.int64) % 65536
    start = rnd(int(gain) * INVERSE_GAIN, 14)
    quarter = ((angle + 8192) >> 14) % 4
    z = signed_array(angle - 16384 * quarter, 16)
    x = np.where(quarter == 0, start, np.where(quarter == 2, -start, 0)).astype(np.int64)
    y = np.where(quarter == 1, start, np.where(quarter == 3, -start, 0)).astype(np.int64)
    for step in range(ROTATION_STEPS):
        up = z >= 0
        x, y, z = (np.where(up, x - (y >> step), x + (y >> step)),
                   np.where(up, y + (x >> step), y - (x >> step)),
                   np.where(up, z - ATAN[step], z + ATAN[step]))
    # a component reaches 65536 at g = 65535, one more than 17 signed bits hold
    return rnd(x, 2), rnd(y, 2)


def coefficients(params):
    """Correction coefficient of every bin (indexed by natural bin k).

    The identity set gives (16384, 2), not (16384, 0), so the correction is
    not transparent and must never be bypassed."""
    gain, phase, slope = params
    angle = (int(phase) + int(slope) * DOPPLER) % 65536
    return rotation_cordic(gain, angle)


_cache = {}


def cached_coefficients(params):
    params = tuple(int(value) for value in params)
    if params not in _cache:
        _cache[params] = coefficients(params)
    return _cache[params]


def correct(x_real, x_imag, params):
    """Corrected 16-bit output Y for X by natural bin (any leading shape)."""
    c_real, c_imag = cached_coefficients(params)
    y_real = ssat(rnd(x_real * c_real - x_imag * c_imag, 14), 32767)
    y_imag = ssat(rnd(x_real * c_imag + x_imag * c_real, 14), 32767)
    return y_real, y_imag


def params_to_complex(params):
    gain, phase, slope = params
    angle = 2.0 * math.pi * (phase + slope * DOPPLER) / 65536.0
    return gain / 16384.0 * np.exp(1j * angle)
