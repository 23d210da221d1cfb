import math

import numpy as np

from .arith import BITREV8, rnd, sat

WIDTH = 16
INPUT_WIDTH = 12

# per stage 1..8: input width, output width, rounding shift
STAGE_IN = (12, 13, 15, 15, 17, 16, 17, 16)
STAGE_OUT = tuple(min(INPUT_WIDTH + stage, WIDTH) for stage in range(1, 9))
STAGE_SHIFT = (0, 0, 1, 0, 2, 1, 2, 1)

TWIDDLE_BITS = 14


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / 256.0
    return (round(16384.0 * math.cos(angle)), round(-16384.0 * math.sin(angle)))


TWIDDLE = np.array([twiddle(exponent) for exponent in range(256)], dtype=np.int64)


def bitrev2(value):
    return ((value & 1) << 1) | ((value >> 1) & 1)


def twiddle_exponents(pair):
    positions = np.arange(256)
    quarter = (positions >> (8 - 2 * pair)) & 3
    rest = positions & ((1 << (8 - 2 * pair)) - 1)
    swapped = ((quarter & 1) << 1) | ((quarter >> 1) & 1)
    return (4 ** (pair - 1)) * rest * swapped


TWIDDLE_EXPONENTS = {pair: twiddle_exponents(pair) for pair in (1, 2, 3)}


def butterfly_stage(real, imag, stage):
    span = 1 << (8 - stage)
    lines = real.shape[0]
    shape = (lines, 256 // (2 * span), 2, span)
    real = real.reshape(shape).copy()
    imag = imag.reshape(shape).copy()
    a_real, a_imag = real[:, :, 0, :], imag[:, :, 0, :]
    b_real, b_imag = real[:, :, 1, :], imag[:, :, 1, :]

    # -j on the last quarter of every 4D block of even stages
    if stage % 2 == 0:
        odd = np.zeros(shape[1], dtype=bool)
        odd[1::2] = True
        b_real, b_imag = (np.where(odd[None, :, None], b_imag, b_real),
                          np.where(odd[None, :, None], -b_real, b_imag))

    shift = STAGE_SHIFT[stage - 1]
    bits = STAGE_OUT[stage - 1]
    out_real = np.empty(shape, dtype=np.int64)
    out_imag = np.empty(shape, dtype=np.int64)
    out_real[:, :, 0, :] = sat(rnd(a_real + b_real, shift), bits)
    out_imag[:, :, 0, :] = sat(rnd(a_imag + b_imag, shift), bits)
    out_real[:, :, 1, :] = sat(rnd(a_real - b_real, shift), bits)
    out_imag[:, :, 1, :] = sat(rnd(a_imag - b_imag, shift), bits)
    return out_real.reshape(lines, 256), out_imag.reshape(lines, 256)


def twiddle_stage(real, imag, pair, bits):
    factors = TWIDDLE[TWIDDLE_EXPONENTS[pair]]
    w_real = factors[:, 0][None, :]
    w_imag = factors[:, 1][None, :]
    out_real = sat(rnd(real * w_real - imag * w_imag, TWIDDLE_BITS), bits + 1)
    out_imag = sat(rnd(real * w_imag + imag * w_real, TWIDDLE_BITS), bits + 1)
    return out_real, out_imag


def fft_positions(real, imag):
    """Frames (lines x 256) in input order to the FFT output in position order."""
    real = np.asarray(real, dtype=np.int64).reshape(-1, 256)
    imag = np.asarray(imag, dtype=np.int64).reshape(-1, 256)
    for stage in range(1, 9):
        real, imag = butterfly_stage(real, imag, stage)
        if stage in (2, 4, 6):
            real, imag = twiddle_stage(real, imag, stage // 2, STAGE_OUT[stage - 1])
    return real, imag


def fft_bins(real, imag):
    """FFT output reordered by natural bin index: X[:, k] is bin k."""
    real, imag = fft_positions(real, imag)
    return real[:, BITREV8], imag[:, BITREV8]
