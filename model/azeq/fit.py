import math
from dataclasses import dataclass

from .arith import signed
from .coef import ATAN

VECTOR_STEPS = 16
GAIN_K = 107922
SUM_BITS = 22
MIN_POWER = 32


def vectoring_cordic(x, y):
    """Angle (1/65536 turn) and K-scaled magnitude of (x, y)."""
    x, y = int(x), int(y)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step in range(VECTOR_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
    return z % 65536, x


def narrow(x, y):
    length = max(abs(x), abs(y)).bit_length()
    shift = max(0, length - SUM_BITS)
    return x >> shift, y >> shift


def sum_angle(x, y):
    return vectoring_cordic(*narrow(x, y))[0]


def rdiv(numerator, denominator):
    """Quotient rounded half away from zero, saturated to 16 signed bits."""
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    if numerator < 0:
        quotient = -quotient
    return max(-32768, min(32767, quotient))


def rho(index):
    angle = 2.0 * math.pi * index / 64.0
    return round(1024.0 * math.cos(angle)), -round(1024.0 * math.sin(angle))


RHO = tuple(rho(index) for index in range(64))


def strong_enough(magnitude_sum, power_sum):
    return 4 * magnitude_sum * 65536 >= power_sum * GAIN_K


def inverse_gain(magnitude_sum, power_sum):
    return min(65535, (power_sum * GAIN_K + 2 * magnitude_sum) // (4 * magnitude_sum))


@dataclass
class ChannelFit:
    fitted: bool
    gain: int = 16384
    phase: int = 0
    slope: int = 0
    usable: int = 0
    pairs: int = 0
    coarse_slope: int = 0
    coarse_phase: int = 0
    measured_phase: int = 0
    measured_slope: int = 0
    magnitude_sum: int = 0
    power_sum: int = 0

    @property
    def relative(self):
        return (self.gain, self.phase, self.slope)


def fit_channel(c_real, c_imag, power, threshold):
    """Fit one channel from its bank contents, all indexed by natural bin k."""
    c_real = [int(value) for value in c_real]
    c_imag = [int(value) for value in c_imag]
    power = [int(value) for value in power]
    doppler = range(-128, 128)

    def usable(f):
        bin_index = f % 256
        return power[bin_index] >= MIN_POWER and power[bin_index] >= threshold

    # pass 1, neighbour sum
    s_real = s_imag = 0
    count = 1 if usable(-128) else 0
    pairs = 0
    for f in range(-127, 128):
        if not usable(f):
            continue
        count += 1
        if not usable(f - 1):
            continue
        pairs += 1
        a, b = c_real[f % 256], c_imag[f % 256]
        c, d = c_real[(f - 1) % 256], c_imag[(f - 1) % 256]
        s_real += a * c + b * d
        s_imag += b * c - a * d
    coarse_slope = sum_angle(s_real, s_imag)

    # pass 2, coarse phase
    d_real = d_imag = 0
    for f in doppler:
        if not usable(f):
            continue
        index = (((coarse_slope * f) % 65536 + 512) >> 10) % 64
        r_real, r_imag = RHO[index]
        a, b = c_real[f % 256], c_imag[f % 256]
        d_real += a * r_real - b * r_imag
        d_imag += a * r_imag + b * r_real
    coarse_phase = sum_angle(d_real, d_imag)

    # pass 3, residuals
    s0 = s1 = s2 = t0 = t1 = magnitude_sum = power_sum = 0
    for f in doppler:
        if not usable(f):
            continue
        bin_index = f % 256
        angle, magnitude = vectoring_cordic(*narrow(c_real[bin_index], c_imag[bin_index]))
        residual = signed(angle - coarse_slope * f - coarse_phase, 16)
        weight = max(1, power[bin_index] >> 5)
        s0 += weight
        s1 += weight * f
        s2 += weight * f * f
        t0 += weight * residual
        t1 += weight * f * residual
        magnitude_sum += magnitude
        power_sum += power[bin_index]

    result = ChannelFit(fitted=False, usable=count, pairs=pairs,
                        coarse_slope=coarse_slope, coarse_phase=coarse_phase,
                        magnitude_sum=magnitude_sum, power_sum=power_sum)
    if count < 2 or pairs < 1 or not strong_enough(magnitude_sum, power_sum):
        return result

    determinant = s0 * s2 - s1 * s1
    slope = (coarse_slope + rdiv(s0 * t1 - s1 * t0, determinant)) % 65536
    phase = (coarse_phase + rdiv(s2 * t0 - s1 * t1, determinant)) % 65536
    gain = inverse_gain(magnitude_sum, power_sum)
    result.fitted = True
    result.measured_phase = phase
    result.measured_slope = slope
    result.gain = gain
    result.phase = (-phase) % 65536
    result.slope = (-slope) % 65536
    return result


def fit_burst(bank, threshold):
    """Fit channels 1 to 3 from the accumulated bank (see acc.Bank)."""
    return {channel: fit_channel(bank.c_real[channel], bank.c_imag[channel], bank.power, threshold)
            for channel in (1, 2, 3)}
