from .arith import rnd, signed
from .coef import IDENTITY

FRACTION = 8
STATE_BITS = 24
MAX_SHIFT = 8


class Smoothed:
    """Relative correction of one channel with 8 fraction bits beyond the driven 16."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.gain = IDENTITY[0] << FRACTION
        self.phase = 0
        self.slope = 0

    def update(self, relative, shift):
        shift = min(shift, MAX_SHIFT)
        gain, phase, slope = (value << FRACTION for value in relative)
        self.gain += (gain - self.gain) >> shift
        self.phase = self._turn(self.phase, phase, shift)
        self.slope = self._turn(self.slope, slope, shift)

    @staticmethod
    def _turn(state, target, shift):
        difference = signed(target - state, STATE_BITS)
        return (state + (difference >> shift)) % (1 << STATE_BITS)

    @property
    def driven(self):
        half = 1 << (FRACTION - 1)
        return (min(65535, (self.gain + half) >> FRACTION),
                ((self.phase + half) >> FRACTION) % 65536,
                ((self.slope + half) >> FRACTION) % 65536)


def compose(config, smoothed):
    """The four parameter sets published to the partitions."""
    sets = []
    if config.manual_enable & 1:
        reference = config.manual[0]
    else:
        reference = IDENTITY
    sets.append(tuple(reference))
    for channel in (1, 2, 3):
        if config.manual_enable >> channel & 1:
            sets.append(tuple(config.manual[channel]))
            continue
        gain, phase, slope = smoothed[channel].driven
        sets.append((min(65535, rnd(gain * reference[0], 14)),
                     (phase + reference[1]) % 65536,
                     (slope + reference[2]) % 65536))
    return tuple(sets)
