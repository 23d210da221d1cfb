from dataclasses import dataclass, field

import numpy as np

from .arith import BITREV8, rnd, signed_array, ssat
from .coef import correct
from .fft import fft_bins

LINE_BEATS = 256
BURST_LINES = 64


@dataclass
class Line:
    channel: int
    number: int
    count: int
    start: int
    end: int
    beats: int
    good: bool
    first_slot: int
    beat_cycles: list = field(repr=False)
    lost: bool = False
    tap_times: np.ndarray = field(default=None, repr=False)
    correction: int = 0
    output_first: int = 0
    output_last: int = 0
    params: tuple = None

    @property
    def first(self):
        return self.count == 0

    @property
    def has_last(self):
        return self.beats == LINE_BEATS


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    return signed_array(words & 0xFFF, 12), signed_array((words >> 16) & 0xFFF, 12)


def line_spectra(lines, data):
    """FFT output by natural bin for the good lines of one channel."""
    if not lines:
        return {}
    words = np.array([[data[cycle] for cycle in line.beat_cycles] for line in lines])
    real, imag = unpack_samples(words)
    x_real, x_imag = fft_bins(real, imag)
    return {line.number: (x_real[row], x_imag[row]) for row, line in enumerate(lines)}


def tap_values(x_real, x_imag, shift):
    return ssat(rnd(x_real, shift), 127), ssat(rnd(x_imag, shift), 127)


def output_words(x_real, x_imag, params):
    """The 256 output beats of a good line in position order, 41 bits each."""
    y_real, y_imag = correct(x_real, x_imag, params)
    words = []
    for position in range(LINE_BEATS):
        bin_index = int(BITREV8[position])
        data = ((int(y_imag[bin_index]) & 0xFFFF) << 16) | (int(y_real[bin_index]) & 0xFFFF)
        last = 1 if position == LINE_BEATS - 1 else 0
        words.append((last << 40) | (bin_index << 32) | data)
    return words


class Framer:
    """Line framing of one partition, fed one registered input per cycle."""

    def __init__(self, channel):
        self.channel = channel
        self.lines = []
        self.reset()

    def reset(self):
        self.in_line = False
        self.dropping = False
        self.count = 0
        self.current = None

    def abandon(self):
        if self.current is not None:
            self.current["lost"] = True
        self.in_line = False
        self.dropping = False
        self.count = 0
        self.current = None

    def step(self, cycle, valid, last, slot):
        """Returns (advance, line that ended in this cycle or None)."""
        advance = not self.in_line or valid
        if not valid:
            return advance, None
        if self.dropping:
            if last:
                self.dropping = False
            return advance, None
        if not self.in_line:
            self.in_line = True
            self.current = {"start": cycle, "count": self.count, "slot": slot, "cycles": []}
        self.current["cycles"].append(cycle)
        beats = len(self.current["cycles"])
        if last or beats == LINE_BEATS:
            good = beats == LINE_BEATS and last
            if beats == LINE_BEATS and not last:
                self.dropping = True
            line = Line(channel=self.channel, number=len(self.lines), count=self.current["count"],
                        start=self.current["start"], end=cycle, beats=beats, good=good,
                        first_slot=self.current["slot"], beat_cycles=self.current["cycles"])
            self.lines.append(line)
            self.in_line = False
            self.current = None
            self.count = (self.count + 1) % BURST_LINES
            return advance, line
        return advance, None
