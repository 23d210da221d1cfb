import math

import numpy as np

from azeq.acc import Bank
from azeq.chan import tap_values
from azeq.fft import fft_bins
from azeq.fit import fit_burst

TURN = 65536


def spectrum(samples):
    samples = np.asarray(samples)
    return fft_bins(np.real(samples).astype(np.int64), np.imag(samples).astype(np.int64))


def burst_fit(samples, tap_shift=1, threshold=0):
    """Fit of one burst straight from the four channels' lines, (4, 64, 256)."""
    bank = Bank()
    spectra = [spectrum(samples[channel]) for channel in range(4)]
    for line in range(samples.shape[1]):
        taps = {channel: tap_values(spectra[channel][0][line], spectra[channel][1][line], tap_shift)
                for channel in range(4)}
        bank.add_line(taps, first=line == 0)
    return fit_burst(bank, threshold), bank


def turn_error(measured, expected_turns):
    error = measured / TURN - expected_turns
    return (error + 0.5) % 1.0 - 0.5


def degrees_error(measured, expected_degrees):
    return 360.0 * turn_error(measured, expected_degrees / 360.0)


def slope_units(radians_per_bin):
    return radians_per_bin / (2.0 * math.pi) * TURN
