import numpy as np
import pytest

from azeq.arith import BITREV8, rnd, sat, ssat
from azeq.fft import STAGE_OUT, TWIDDLE, butterfly_stage, fft_bins, fft_positions, twiddle_stage

from support import spectrum


def test_number_formats():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(7, 0) == 7
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert ssat(-40000, 32767) == -32767
    assert BITREV8[1] == 128
    assert BITREV8[0b00000110] == 0b01100000


def test_twiddle_table():
    assert tuple(TWIDDLE[0]) == (16384, 0)
    assert tuple(TWIDDLE[32]) == (11585, -11585)
    assert tuple(TWIDDLE[64]) == (0, -16384)
    assert tuple(TWIDDLE[128]) == (-16384, 0)
    angles = 2 * np.pi * np.arange(256) / 256
    assert np.all(np.abs(TWIDDLE[:, 0] - 16384 * np.cos(angles)) <= 0.5)
    assert np.all(np.abs(TWIDDLE[:, 1] + 16384 * np.sin(angles)) <= 0.5)


def test_fft_matches_numpy_within_rounding():
    rng = np.random.default_rng(1)
    samples = rng.integers(-2048, 2048, (50, 256)) + 1j * rng.integers(-2048, 2048, (50, 256))
    x_real, x_imag = spectrum(samples)
    reference = np.fft.fft(samples, axis=1) / 128
    error = np.abs(x_real + 1j * x_imag - reference)
    assert error.max() < 3.0
    assert error.mean() < 1.0


def test_bins_leave_in_bit_reversed_order():
    index = np.arange(256)
    for bin_index in (0, 1, 5, 77, 128, 255):
        tone = np.round(1000 * np.exp(2j * np.pi * bin_index * index / 256))
        real, imag = fft_positions(tone.real.astype(np.int64), tone.imag.astype(np.int64))
        magnitude = np.hypot(real[0], imag[0])
        assert int(np.argmax(magnitude)) == BITREV8[bin_index]
        assert magnitude.max() == pytest.approx(2000, abs=3)


def test_stage_two_worst_case_uses_the_guard_bit():
    corner = 2047 + 2047j
    samples = np.zeros(256, dtype=complex)
    samples[0:64] = corner
    samples[64:128] = 1j * corner
    samples[128:192] = -corner
    samples[192:256] = -1j * corner
    real = samples.real.astype(np.int64)[None, :]
    imag = samples.imag.astype(np.int64)[None, :]
    for stage in (1, 2):
        real, imag = butterfly_stage(real, imag, stage)
    assert real[0, 160] == 8188 and imag[0, 160] == 8188
    real, imag = twiddle_stage(real, imag, 1, STAGE_OUT[1])
    assert real[0, 160] == 11579 and imag[0, 160] == 0
    assert np.abs(real).max() < 1 << 14

    x_real, x_imag = fft_bins(samples.real.astype(np.int64), samples.imag.astype(np.int64))
    reference = np.fft.fft(samples) / 128
    assert np.abs(x_real[0] + 1j * x_imag[0] - reference).max() < 3.0


def test_full_scale_inputs_do_not_wrap():
    rng = np.random.default_rng(2)
    corners = np.array([2047, -2048])
    samples = rng.choice(corners, (200, 256)) + 1j * rng.choice(corners, (200, 256))
    constant = np.full((1, 256), 2047 + 2047j)
    samples = np.concatenate([samples, constant, -constant - (1 + 1j)])
    x_real, x_imag = spectrum(samples)
    reference = np.fft.fft(samples, axis=1) / 128
    assert np.abs(x_real + 1j * x_imag - reference).max() < 3.0
    assert x_real[200, 0] == 4094 and x_imag[200, 0] == 4094
    assert x_real[201, 0] == -4096


def literal_fft(samples):
    """The stage loop written out sample by sample, as the text gives it."""
    outputs = (13, 14, 15, 16, 16, 16, 16, 16)
    shifts = (0, 0, 1, 0, 2, 1, 2, 1)
    y = [(int(value.real), int(value.imag)) for value in samples]
    for stage in range(1, 9):
        span = 2 ** (8 - stage)
        for block in range(0, 256, 2 * span):
            for index in range(span):
                a = y[block + index]
                b = y[block + index + span]
                if stage % 2 == 0 and (block + index + span) % (4 * span) >= 3 * span:
                    b = (b[1], -b[0])
                total = (a[0] + b[0], a[1] + b[1])
                difference = (a[0] - b[0], a[1] - b[1])
                y[block + index] = tuple(sat(rnd(value, shifts[stage - 1]), outputs[stage - 1])
                                         for value in total)
                y[block + index + span] = tuple(sat(rnd(value, shifts[stage - 1]), outputs[stage - 1])
                                                for value in difference)
        if stage in (2, 4, 6):
            pair = stage // 2
            width = outputs[stage - 1]
            for n in range(256):
                quarter = (n >> (9 - 2 * pair - 1)) & 3
                rest = n & ((1 << (8 - 2 * pair)) - 1)
                swapped = ((quarter & 1) << 1) | (quarter >> 1)
                w_real, w_imag = TWIDDLE[(4 ** (pair - 1)) * rest * swapped]
                d_real, d_imag = y[n]
                y[n] = (sat(rnd(d_real * int(w_real) - d_imag * int(w_imag), 14), width + 1),
                        sat(rnd(d_real * int(w_imag) + d_imag * int(w_real), 14), width + 1))
    return y


def test_vectorised_fft_equals_the_literal_loop():
    rng = np.random.default_rng(11)
    corner = 2047 + 2047j
    frames = [rng.integers(-2048, 2048, 256) + 1j * rng.integers(-2048, 2048, 256),
              np.full(256, corner), np.full(256, -2048 - 2048j),
              np.where(np.arange(256) % 2 == 0, corner, -corner)]
    for frame in frames:
        real, imag = fft_positions(frame.real.astype(np.int64), frame.imag.astype(np.int64))
        assert list(zip(real[0].tolist(), imag[0].tolist())) == literal_fft(frame)
