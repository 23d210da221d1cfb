import numpy as np


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def ssat(value, limit):
    if isinstance(value, np.ndarray):
        return np.clip(value, -limit, limit)
    return min(max(value, -limit), limit)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def signed_array(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def bitrev8(index):
    return int(f"{index:08b}"[::-1], 2)


BITREV8 = np.array([bitrev8(index) for index in range(256)], dtype=np.int64)

# signed doppler index of every bin
DOPPLER = np.array([signed(index, 8) for index in range(256)], dtype=np.int64)
