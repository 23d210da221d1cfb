import numpy as np

from .arith import DOPPLER
from .chan import BURST_LINES
from .ring import ALL_FIELDS, CONFIG_MASK, FIT_MASK, PRM_MASK, STICKY_MASK, field_mask
from .top import (CORE_RESET, RING_CHECK, RING_PRINT, RING_RESET, RING_WRITE, Operation,
                  Stimulus)

CHANNELS = 4
JUNK_BITS = 0xF000F000


def pack_words(real, imag):
    return (np.asarray(real, dtype=np.int64) & 0xFFF) | ((np.asarray(imag, dtype=np.int64) & 0xFFF) << 16)


class Builder:
    """Cycle-by-cycle input of the four streams plus the ring and reset operations."""

    def __init__(self, seed=0):
        self.rng = np.random.default_rng(seed)
        self.chunks = []
        self.cycle = 0
        self.operations = []

    def _append(self, valid, last, data):
        self.chunks.append((valid, last, data))
        self.cycle += valid.shape[0]

    def idle(self, cycles, junk=False):
        if cycles <= 0:
            return
        valid = np.zeros((cycles, CHANNELS), dtype=bool)
        if junk:
            data = self.rng.integers(0, 1 << 32, (cycles, 1), dtype=np.uint64)
            data = np.repeat(data, CHANNELS, axis=1)
            last = np.repeat(self.rng.random((cycles, 1)) < 0.1, CHANNELS, axis=1)
        else:
            data = np.zeros((cycles, CHANNELS), dtype=np.uint64)
            last = np.zeros((cycles, CHANNELS), dtype=bool)
        self._append(valid, last, data)

    def idle_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError(f"already at cycle {self.cycle}, past {cycle}")
        self.idle(cycle - self.cycle)

    def line(self, samples, gaps=None, lasts=None, junk=False):
        """samples: complex integers, (4, beats). gaps: beat -> idle cycles before it.
        lasts: channel -> beats that carry TLAST (default the final beat)."""
        samples = np.asarray(samples)
        beats = samples.shape[1]
        words = pack_words(np.real(samples), np.imag(samples)).T.astype(np.uint64)
        if junk:
            words |= self.rng.integers(0, 1 << 32, (beats, 1), dtype=np.uint64) & JUNK_BITS
        last = np.zeros((beats, CHANNELS), dtype=bool)
        for channel in range(CHANNELS):
            positions = (beats - 1,) if lasts is None or channel not in lasts else lasts[channel]
            for position in positions:
                last[position, channel] = True
        gaps = gaps or {}
        start = 0
        for beat in sorted(gaps):
            self._append(np.ones((beat - start, CHANNELS), dtype=bool), last[start:beat],
                         words[start:beat])
            self.idle(gaps[beat], junk=junk)
            start = beat
        self._append(np.ones((beats - start, CHANNELS), dtype=bool), last[start:], words[start:])

    def short_lines(self, count, beats=4, sync_safe_from=None):
        """Bad lines of a few beats each; the line after the 32nd of a burst is kept long
        so that no line ends next to the line count load."""
        for index in range(count):
            length = beats
            if sync_safe_from is not None and (sync_safe_from + index) % BURST_LINES == 32:
                length = max(beats, 16)
            self.line(np.zeros((CHANNELS, length), dtype=complex))

    # operations

    def ring_write(self, config, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.operations.append(Operation(cycle, RING_WRITE, data=config.bits(), config=config))
        return cycle

    def check(self, *fields, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        groups = {"config": CONFIG_MASK, "prm": PRM_MASK, "fit": FIT_MASK, "sticky": STICKY_MASK}
        mask = 0
        for name in fields:
            if name in groups:
                mask |= groups[name]
            elif name in ALL_FIELDS:
                mask |= field_mask(name)
            else:
                raise ValueError(f"unknown status field {name}")
        if mask == 0:
            raise ValueError("a check without fields")
        self.operations.append(Operation(cycle, RING_CHECK, mask=mask, fields=fields))
        return cycle

    def core_reset(self, length, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.operations.append(Operation(cycle, CORE_RESET, data=length))
        return cycle

    def ring_reset(self, length, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.operations.append(Operation(cycle, RING_RESET, data=length))
        return cycle

    def print_fit_cycles(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.operations.append(Operation(cycle, RING_PRINT))
        return cycle

    def stimulus(self):
        valid = np.concatenate([chunk[0] for chunk in self.chunks])
        last = np.concatenate([chunk[1] for chunk in self.chunks])
        data = np.concatenate([chunk[2] for chunk in self.chunks]).astype(np.int64)
        return Stimulus(valid=valid, last=last, data=data)


# signals

def band_envelope(centroid=0.1, floor=0.15):
    """Azimuth antenna pattern over the Doppler band (signed index f)."""
    position = DOPPLER / 256.0 - centroid
    return floor + (1.0 - floor) * np.cos(np.pi * position) ** 2


def imbalance(gain, phase, slope):
    """Channel response: gain, phase and slope in turns (slope per bin)."""
    return gain * np.exp(2j * np.pi * (phase + slope * DOPPLER))


def doppler_lines(rng, lines, responses, rms=400.0, noise=0.02, envelope=None,
                  phase_noise=None):
    """Lines of the four channels in time order, (4, lines, 256) complex integers.

    Every line has its own random scene spectrum shared by all channels; channel k
    is responses[k] times it, plus independent noise relative to the scene.
    phase_noise (radians, rms) is a per-bin phase error fixed over the lines."""
    envelope = band_envelope() if envelope is None else envelope
    scene = (rng.standard_normal((lines, 256)) + 1j * rng.standard_normal((lines, 256)))
    scene *= envelope[None, :] / np.sqrt(2.0)
    spectra = np.empty((CHANNELS, lines, 256), dtype=complex)
    for channel in range(CHANNELS):
        response = np.asarray(responses[channel], dtype=complex)
        if phase_noise is not None and channel in phase_noise:
            response = response * np.exp(1j * phase_noise[channel])
        thermal = noise * (rng.standard_normal((lines, 256)) + 1j * rng.standard_normal((lines, 256)))
        spectra[channel] = response[None, :] * scene + thermal / np.sqrt(2.0)
    signal = np.fft.ifft(spectra, axis=2)
    scale = rms / np.sqrt(np.mean(np.abs(signal[0]) ** 2) / 2.0)
    return quantize(signal * scale)


def tone_lines(rng, lines, responses, amplitudes):
    """Lines of a scene made of a few Doppler bins, (4, lines, 256) complex integers.

    amplitudes maps a signed index f to the amplitude of its tone in input LSB;
    every line draws a new phase per tone, shared by all channels."""
    time = np.arange(256)
    samples = np.zeros((CHANNELS, lines, 256), dtype=complex)
    for f, amplitude in amplitudes.items():
        phases = np.exp(2j * np.pi * rng.random(lines))
        tone = np.exp(2j * np.pi * (f % 256) * time / 256.0)
        for channel in range(CHANNELS):
            response = np.asarray(responses[channel], dtype=complex)[f % 256]
            samples[channel] += amplitude * response * phases[:, None] * tone[None, :]
    return quantize(samples)


def quantize(signal):
    real = np.clip(np.round(np.real(signal)), -2048, 2047)
    imag = np.clip(np.round(np.imag(signal)), -2048, 2047)
    return (real + 1j * imag).astype(complex)
