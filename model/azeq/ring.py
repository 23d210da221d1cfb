from dataclasses import dataclass, field, replace

from .coef import IDENTITY

RING_BITS = 452
CONFIG_BITS = 227
STATUS_LOW = 227

# configuration fields: name, low bit, width
CONFIG_FIELDS = {
    "tap_shift": (0, 4),
    "power_threshold": (4, 21),
    "smooth_shift": (25, 4),
    "fit_enable": (29, 1),
    "manual_enable": (30, 4),
    "status_clear": (34, 1),
}
for _channel in range(4):
    CONFIG_FIELDS[f"manual_gain_{_channel}"] = (35 + 48 * _channel, 16)
    CONFIG_FIELDS[f"manual_phase_{_channel}"] = (35 + 48 * _channel + 16, 16)
    CONFIG_FIELDS[f"manual_slope_{_channel}"] = (35 + 48 * _channel + 32, 16)

STATUS_FIELDS = {
    "line_error": (227, 4),
    "align_error": (231, 1),
    "burst_error": (232, 1),
    "fit_skip": (233, 3),
    "fit_count": (236, 8),
    "fit_cycles": (244, 16),
}
for _channel in range(4):
    STATUS_FIELDS[f"prm_gain_{_channel}"] = (260 + 48 * _channel, 16)
    STATUS_FIELDS[f"prm_phase_{_channel}"] = (260 + 48 * _channel + 16, 16)
    STATUS_FIELDS[f"prm_slope_{_channel}"] = (260 + 48 * _channel + 32, 16)

ALL_FIELDS = {**CONFIG_FIELDS, **STATUS_FIELDS}


def field_mask(*names):
    mask = 0
    for name in names:
        low, width = ALL_FIELDS[name]
        mask |= ((1 << width) - 1) << low
    return mask


def put(word, name, value):
    low, width = ALL_FIELDS[name]
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} = {value} does not fit {width} bits")
    return (word & ~(((1 << width) - 1) << low)) | (value << low)


def get(word, name):
    low, width = ALL_FIELDS[name]
    return (word >> low) & ((1 << width) - 1)


CONFIG_MASK = (1 << CONFIG_BITS) - 1
STATUS_MASK = ((1 << RING_BITS) - 1) & ~CONFIG_MASK
STICKY_MASK = field_mask("line_error", "align_error", "burst_error")
FIT_MASK = field_mask("fit_skip", "fit_count", "fit_cycles")
PRM_MASK = field_mask(*(f"prm_{part}_{channel}" for channel in range(4)
                        for part in ("gain", "phase", "slope")))


@dataclass(frozen=True)
class Config:
    tap_shift: int = 4
    power_threshold: int = 0
    smooth_shift: int = 2
    fit_enable: int = 1
    manual_enable: int = 0
    status_clear: int = 0
    manual: tuple = field(default=(IDENTITY,) * 4)

    def bits(self):
        word = 0
        for name in ("tap_shift", "power_threshold", "smooth_shift", "fit_enable",
                     "manual_enable", "status_clear"):
            word = put(word, name, getattr(self, name))
        for channel, (gain, phase, slope) in enumerate(self.manual):
            word = put(word, f"manual_gain_{channel}", gain)
            word = put(word, f"manual_phase_{channel}", phase)
            word = put(word, f"manual_slope_{channel}", slope)
        return word

    def with_manual(self, channel, params, enable=True):
        manual = list(self.manual)
        manual[channel] = tuple(params)
        enables = self.manual_enable | (1 << channel) if enable else self.manual_enable & ~(1 << channel)
        return replace(self, manual=tuple(manual), manual_enable=enables)

    @property
    def shift(self):
        return min(self.smooth_shift, 8)


DEFAULT_CONFIG = Config()


@dataclass(frozen=True)
class Status:
    line_error: int = 0
    align_error: int = 0
    burst_error: int = 0
    fit_skip: int = 0
    fit_count: int = 0
    fit_cycles: int = 0
    published: tuple = field(default=(IDENTITY,) * 4)

    def bits(self):
        word = 0
        for name in ("line_error", "align_error", "burst_error", "fit_skip", "fit_count",
                     "fit_cycles"):
            word = put(word, name, getattr(self, name))
        for channel, (gain, phase, slope) in enumerate(self.published):
            word = put(word, f"prm_gain_{channel}", gain)
            word = put(word, f"prm_phase_{channel}", phase)
            word = put(word, f"prm_slope_{channel}", slope)
        return word
