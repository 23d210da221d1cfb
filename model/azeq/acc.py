import numpy as np

# bank word fields: name, low bit, width, signed
FIELDS = (
    ("c1_real", 0, 22, True),
    ("c1_imag", 22, 22, True),
    ("c2_real", 44, 22, True),
    ("c2_imag", 66, 22, True),
    ("c3_real", 88, 22, True),
    ("c3_imag", 110, 22, True),
    ("power", 132, 21, False),
)
BANKS = 5
BANK_BITS = 32


class Bank:
    def __init__(self):
        self.c_real = {channel: np.zeros(256, dtype=np.int64) for channel in (1, 2, 3)}
        self.c_imag = {channel: np.zeros(256, dtype=np.int64) for channel in (1, 2, 3)}
        self.power = np.zeros(256, dtype=np.int64)
        self.lines = 0

    def add_line(self, taps, first):
        """taps: channel -> (real, imag) arrays of 8-bit tap values by natural bin."""
        a0, b0 = taps[0]
        power = a0 * a0 + b0 * b0
        if first:
            self.power = power.copy()
        else:
            self.power = self.power + power
        for channel in (1, 2, 3):
            ak, bk = taps[channel]
            real = ak * a0 + bk * b0
            imag = bk * a0 - ak * b0
            if first:
                self.c_real[channel] = real.copy()
                self.c_imag[channel] = imag.copy()
            else:
                self.c_real[channel] = self.c_real[channel] + real
                self.c_imag[channel] = self.c_imag[channel] + imag
        self.lines = 1 if first else self.lines + 1

    def word(self, bin_index):
        values = {"power": int(self.power[bin_index])}
        for channel in (1, 2, 3):
            values[f"c{channel}_real"] = int(self.c_real[channel][bin_index])
            values[f"c{channel}_imag"] = int(self.c_imag[channel][bin_index])
        return pack_word(values)


def pack_word(values):
    word = 0
    for name, low, width, is_signed in FIELDS:
        value = values[name]
        limit_low = -(1 << (width - 1)) if is_signed else 0
        limit_high = (1 << (width - 1)) - 1 if is_signed else (1 << width) - 1
        if not limit_low <= value <= limit_high:
            raise OverflowError(f"{name} = {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_word(word):
    values = {}
    for name, low, width, is_signed in FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if is_signed and value >= 1 << (width - 1):
            value -= 1 << width
        values[name] = value
    return values


def bank_words(word):
    return [(word >> (BANK_BITS * bank)) & 0xFFFFFFFF for bank in range(BANKS)]
