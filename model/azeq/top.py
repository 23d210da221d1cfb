from dataclasses import dataclass, field, replace

import numpy as np

from . import rules
from .acc import Bank
from .arith import BITREV8
from .chan import BURST_LINES, LINE_BEATS, Framer, line_spectra, output_words, tap_values
from .coef import IDENTITY
from .fit import fit_burst
from .params import Smoothed, compose
from .ring import CONFIG_MASK, DEFAULT_CONFIG, Config, Status
from .rules import AmbiguousStimulus

CHANNELS = 4

RING_WRITE = 1
RING_CHECK = 2
CORE_RESET = 3
RING_RESET = 4
RING_PRINT = 5


@dataclass
class Operation:
    cycle: int
    code: int
    data: int = 0
    mask: int = 0
    config: Config = None
    fields: tuple = ()


@dataclass
class Stimulus:
    valid: np.ndarray
    last: np.ndarray
    data: np.ndarray

    @property
    def cycles(self):
        return self.valid.shape[0]


@dataclass
class Window:
    low: int
    high: int

    def overlaps(self, low, high):
        return self.low <= high and self.high >= low


@dataclass
class Receipt:
    window: Window
    config: Config
    source: str


@dataclass
class Publish:
    window: Window
    sets: tuple
    source: str


@dataclass
class Burst:
    start: int
    end: int = None
    lines: list = field(default_factory=list)
    align_error: bool = False
    line_error: bool = False
    fitted: bool = False
    fit: dict = None
    tap_shift: int = None
    threshold: int = None
    shift: int = None
    published: tuple = None

    @property
    def error(self):
        return self.align_error or self.line_error


@dataclass
class StatusChange:
    window: Window
    apply: object
    reason: str


class System:
    def __init__(self, stimulus, operations):
        self.stimulus = stimulus
        self.operations = sorted(operations, key=lambda op: op.cycle)
        self.framers = [Framer(channel) for channel in range(CHANNELS)]
        self.bursts = []
        self.publishes = []
        self.status_changes = []
        self.outputs = [[] for _ in range(CHANNELS)]
        self.spectra = [{} for _ in range(CHANNELS)]

    def run(self):
        self._reset_windows()
        self._frame()
        self._line_timing()
        self._ring_timeline()
        self._accumulate()
        self._publish()
        self._correct()
        return self

    # core resets

    def _reset_windows(self):
        self.resets = []
        for op in self.operations:
            if op.code == CORE_RESET:
                length = op.data & 0xFFFFFFFF
                if length < 1:
                    raise ValueError("core reset of zero cycles")
                self.resets.append((op.cycle, op.cycle + length + rules.RESET_FIRST_TAKEN))

    def _last_reset_before(self, cycle):
        assertions = [start for start, _ in self.resets if start <= cycle]
        return max(assertions) if assertions else None

    # line framing

    def _frame(self):
        cycles = self.stimulus.cycles
        dropped = np.zeros(cycles, dtype=bool)
        starts = {}
        for start, first_taken in self.resets:
            dropped[start:first_taken] = True
            starts[start] = first_taken
        valid, last = self.stimulus.valid, self.stimulus.last
        self.advance = np.ones((CHANNELS, cycles), dtype=bool)
        slots = [0] * CHANNELS
        self.sync_loads = []
        line_ends = []
        for cycle in range(cycles):
            if cycle in starts:
                for framer in self.framers:
                    framer.abandon()
            if dropped[cycle]:
                for channel in range(CHANNELS):
                    slots[channel] += 1
                continue
            reference_count = self.framers[0].count
            for channel, framer in enumerate(self.framers):
                advance, ended = framer.step(cycle, bool(valid[cycle, channel]),
                                             bool(last[cycle, channel]), slots[channel])
                self.advance[channel, cycle] = advance
                slots[channel] += int(advance)
                if ended is not None:
                    line_ends.append(cycle)
            if self.framers[0].count == 32 and reference_count != 32:
                self.sync_loads.append(cycle)
                for framer in self.framers:
                    framer.count = 32
        for framer in self.framers:
            if framer.in_line:
                raise AmbiguousStimulus(f"channel {framer.channel} ends inside a line")
        ends = np.array(sorted(line_ends), dtype=np.int64)
        for load in self.sync_loads:
            inside = ends[(ends > load) & (ends <= load + rules.SYNC_WINDOW)]
            if inside.size:
                raise AmbiguousStimulus(f"line end at {inside[0]} next to the line count load after {load}")
        self.lines = [framer.lines for framer in self.framers]

    # pipeline timing

    def _slot_cycles(self, channel, needed):
        cycles = np.flatnonzero(self.advance[channel])
        if needed > cycles.size:
            extra = np.arange(needed - cycles.size) + self.stimulus.cycles
            cycles = np.concatenate([cycles, extra])
        return cycles

    def _line_timing(self):
        needed = self.stimulus.cycles + rules.OUTPUT_SLOTS + LINE_BEATS + 16
        for channel in range(CHANNELS):
            slot_cycles = self._slot_cycles(channel, needed)
            for line in self.lines[channel]:
                positions = np.arange(line.beats)
                line.tap_times = slot_cycles[line.first_slot + positions + rules.TAP_SLOTS] + 1
                line.correction = int(slot_cycles[line.first_slot + rules.CORRECTION_SLOTS])
                line.output_first = int(slot_cycles[line.first_slot + rules.OUTPUT_SLOTS]) \
                    + rules.OUTPUT_CYCLES
                line.output_last = int(slot_cycles[line.first_slot + line.beats - 1
                                                   + rules.OUTPUT_SLOTS]) + rules.OUTPUT_CYCLES
                self._reset_loss(line)

    def _reset_loss(self, line):
        margin = rules.TIMING_MARGIN
        for start, _ in self.resets:
            if line.start >= start:
                continue
            if line.end >= start:
                line.lost = True
                return
            earliest = min(int(line.tap_times[0]), line.output_first)
            latest = max(int(line.tap_times[-1]), line.output_last)
            if latest < start - margin:
                continue
            if earliest > start + margin:
                line.lost = True
                return
            raise AmbiguousStimulus(f"channel {line.channel} line {line.number} leaves the "
                                    f"pipeline across the core reset at {start}")

    # configuration as received by the core, and as held by the ring

    def _ring_timeline(self):
        self.receipts = [Receipt(Window(0, rules.CORE_RESET_RECEIPT[1]), DEFAULT_CONFIG, "start")]
        self.ring_registers = [(Window(-1, -1), DEFAULT_CONFIG)]
        ring_resets = []
        for op in self.operations:
            if op.code == RING_WRITE:
                low, high = rules.RING_WRITE_RECEIPT
                window = Window(op.cycle + low, op.cycle + high)
                self.ring_registers.append((window, op.config))
                if op.config.status_clear:
                    acknowledged = Window(window.low, window.high + rules.STATUS_CLEAR_RETURN)
                    self.ring_registers.append((acknowledged, replace(op.config, status_clear=0)))
                self.receipts.append(Receipt(window, op.config, f"ring write at {op.cycle}"))
            elif op.code == RING_RESET:
                length = op.data & 0xFFFFFFFF
                release = op.cycle + int((length + 1) * rules.RING_PERIOD_CYCLES) + 8
                self.ring_registers.append((Window(op.cycle, op.cycle + 10), DEFAULT_CONFIG))
                low, high = rules.RING_RESET_RECEIPT
                self.receipts.append(Receipt(Window(release + low, release + high),
                                             DEFAULT_CONFIG, f"ring reset at {op.cycle}"))
                ring_resets.append(op.cycle)
        for start, first_taken in self.resets:
            low, high = rules.CORE_RESET_RECEIPT
            window = Window(first_taken + low, first_taken + high)
            self.receipts.append(Receipt(window, self.ring_register(window.low, window.high),
                                         f"core reset at {start}"))
        self.receipts.sort(key=lambda receipt: receipt.window.low)
        for before, after in zip(self.receipts, self.receipts[1:]):
            if after.window.low <= before.window.high:
                raise AmbiguousStimulus(f"configurations from {before.source} and {after.source} "
                                        "may reach the core in either order")

    def ring_register(self, low, high):
        """The ring's configuration register over cycles low to high."""
        value = None
        for window, config in self.ring_registers:
            if window.high < low:
                value = config
            elif window.overlaps(low, high) and config != value:
                raise AmbiguousStimulus(f"ring configuration changes between {low} and {high}")
        return value

    def config_at(self, cycle, name, margin=rules.TIMING_MARGIN):
        """A configuration field as used by the core at a cycle."""
        events = [(receipt.window.high, 1, receipt) for receipt in self.receipts]
        events += [(start, 0, None) for start, _ in self.resets]
        value = getattr(DEFAULT_CONFIG, name)
        for time, kind, receipt in sorted(events, key=lambda event: (event[0], event[1])):
            if time >= cycle - margin:
                break
            value = getattr(DEFAULT_CONFIG, name) if kind == 0 else getattr(receipt.config, name)
        for receipt in self.receipts:
            if receipt.window.high >= cycle - margin and receipt.window.overlaps(
                    cycle - margin, cycle + margin) and getattr(receipt.config, name) != value:
                raise AmbiguousStimulus(f"{name} changes near cycle {cycle} ({receipt.source})")
        return value

    # accumulator and fit engine

    def _taps_in(self, channel, low, high):
        cycles, bins, flags = [], [], []
        for line in self.lines[channel]:
            if line.lost or line.tap_times[-1] < low or line.tap_times[0] > high:
                continue
            times = line.tap_times
            keep = (times >= low) & (times <= high)
            positions = np.flatnonzero(keep)
            cycles.append(times[keep])
            bins.append(BITREV8[positions])
            flag = np.where(positions == LINE_BEATS - 1, 2, 0) + (1 if line.first else 0) \
                + (4 if not line.good else 0)
            flags.append(flag)
        if not cycles:
            return np.zeros(0, np.int64), np.zeros(0, np.int64), np.zeros(0, np.int64)
        return np.concatenate(cycles), np.concatenate(bins), np.concatenate(flags)

    def _check_burst(self, burst):
        reference = self._taps_in(0, burst.start, burst.end)
        if np.any(reference[2] & 4):
            burst.line_error = True
        for channel in range(1, CHANNELS):
            taps = self._taps_in(channel, burst.start, burst.end)
            if np.any(taps[2] & 4):
                burst.line_error = True
            same = (taps[0].size == reference[0].size
                    and np.array_equal(taps[0], reference[0])
                    and np.array_equal(taps[1], reference[1])
                    and np.array_equal(taps[2] & 3, reference[2] & 3))
            if not same:
                burst.align_error = True

    def _engine_idle(self, cycle):
        for burst in self.bursts:
            if not burst.fitted:
                continue
            begin = burst.end + 1
            if cycle <= burst.end:
                continue
            resets = [start for start, _ in self.resets if begin < start <= cycle]
            if resets:
                continue
            if cycle <= begin + rules.FIT_MIN_CYCLES:
                return False
            if cycle <= begin + rules.FIT_MAX_CYCLES + rules.TIMING_MARGIN:
                raise AmbiguousStimulus(f"burst start at {cycle} may or may not find the fit of "
                                        f"the burst ending at {burst.end} finished")
        return True

    def _accumulate(self):
        events = []
        for line in self.lines[0]:
            if line.lost:
                continue
            if line.first:
                events.append((int(line.tap_times[0]), 0, line))
            if line.has_last:
                events.append((int(line.tap_times[-1]), 1, line))
        for start, _ in self.resets:
            events.append((start, -1, None))
        events.sort(key=lambda event: (event[0], event[1]))
        current = None
        for cycle, kind, line in events:
            if kind == -1:
                current = None
                continue
            if kind == 0:
                if current is not None:
                    current.end = cycle - 1
                    current.align_error = True
                    self._finish(current)
                    current = None
                if self._engine_idle(cycle) and self.config_at(cycle, "fit_enable"):
                    current = Burst(start=cycle)
                    self.bursts.append(current)
            if current is not None and line.channel == 0:
                if kind == 0:
                    current.lines.append(line)
                elif not any(item is line for item in current.lines):
                    current.lines.append(line)
            if kind == 1 and current is not None:
                ended = sum(1 for item in current.lines if item.has_last)
                if ended == BURST_LINES:
                    current.end = cycle
                    self._finish(current)
                    current = None
        self.bursts = [burst for burst in self.bursts if burst.end is not None]

    def _finish(self, burst):
        self._check_burst(burst)
        if burst.error:
            return
        burst.fitted = True
        margin = rules.TIMING_MARGIN
        burst.tap_shift = self.config_at(burst.start, "tap_shift")
        if self.config_at(burst.end, "tap_shift") != burst.tap_shift or any(
                receipt.window.overlaps(burst.start - margin, burst.end + margin)
                and receipt.config.tap_shift != burst.tap_shift for receipt in self.receipts):
            raise AmbiguousStimulus(f"tap shift changes inside the burst ending at {burst.end}")
        burst.threshold = self.config_at(burst.end, "power_threshold")
        burst.shift = min(self.config_at(burst.end, "smooth_shift"), 8)
        burst.fit = fit_burst(self.bank(burst), burst.threshold)

    def bank(self, burst):
        bank = Bank()
        reference = burst.lines
        partners = {}
        for channel in range(1, CHANNELS):
            candidates = [line for line in self.lines[channel]
                          if not line.lost and burst.start <= line.tap_times[0] <= burst.end]
            if len(candidates) != len(reference):
                raise AssertionError("aligned burst with unequal line counts")
            partners[channel] = candidates
        for index, line in enumerate(reference):
            taps = {0: tap_values(*self.spectrum(line), burst.tap_shift)}
            for channel in range(1, CHANNELS):
                taps[channel] = tap_values(*self.spectrum(partners[channel][index]), burst.tap_shift)
            bank.add_line(taps, first=index == 0)
        return bank

    def spectrum(self, line):
        cache = self.spectra[line.channel]
        if line.number not in cache:
            good = [item for item in self.lines[line.channel] if item.good and not item.lost]
            cache.update(line_spectra(good, self.stimulus.data[:, line.channel]))
        return cache[line.number]

    # publishes, smoothing and status

    def _publish(self):
        smoothed = {channel: Smoothed() for channel in (1, 2, 3)}
        events = []
        for receipt in self.receipts:
            events.append((receipt.window.high, 1, receipt))
        for start, _ in self.resets:
            events.append((start, 0, start))
        for burst in self.bursts:
            if burst.fitted:
                window = Window(burst.end + 1 + rules.FIT_MIN_CYCLES,
                                burst.end + 1 + rules.FIT_MAX_CYCLES)
                events.append((window.high, 2, (burst, window)))
            else:
                events.append((burst.end, 3, burst))
        for channel in range(CHANNELS):
            for line in self.lines[channel]:
                if not line.good:
                    events.append((line.end, 4, line))
        events.sort(key=lambda event: (event[0], event[1]))

        fit_windows = []
        for burst in self.bursts:
            if burst.fitted:
                window = Window(burst.end + 1, burst.end + 1 + rules.FIT_MAX_CYCLES)
                if not any(window.low < start <= window.high for start, _ in self.resets):
                    fit_windows.append(window)

        config = DEFAULT_CONFIG
        aborted = set()
        for cycle, kind, item in events:
            if kind == 0:
                for channel in smoothed:
                    smoothed[channel].reset()
                config = DEFAULT_CONFIG
                for burst in self.bursts:
                    if burst.fitted and burst.end < item <= burst.end + 1 + rules.FIT_MAX_CYCLES:
                        if item <= burst.end + 1 + rules.FIT_MIN_CYCLES:
                            aborted.add(id(burst))
                        else:
                            raise AmbiguousStimulus(f"core reset at {item} during a fit")
                # the ring keeps the snapshot from before the reset until the first one after it
                release = dict(self.resets)[item] - rules.RESET_FIRST_TAKEN
                cleared = Window(release, release + rules.RESET_FIRST_TAKEN + rules.STATUS_DELAY)
                self._status(cleared, lambda value: Status(), "core reset")
            elif kind == 1:
                receipt = item
                for window in fit_windows:
                    if window.overlaps(receipt.window.low, receipt.window.high):
                        raise AmbiguousStimulus(f"configuration from {receipt.source} arrives "
                                                "during a fit")
                config = receipt.config
                sets = compose(config, smoothed)
                self.publishes.append(Publish(receipt.window, sets, receipt.source))
                clear = bool(config.status_clear)

                def received(value, sets=sets, clear=clear):
                    if clear:
                        value = replace(value, line_error=0, align_error=0, burst_error=0)
                    return replace(value, published=sets)
                self._status(receipt.window, received, receipt.source)
            elif kind == 2:
                burst, window = item
                if id(burst) in aborted:
                    continue
                skipped = 0
                for channel, result in burst.fit.items():
                    if result.fitted:
                        smoothed[channel].update(result.relative, burst.shift)
                    else:
                        skipped |= 1 << (channel - 1)
                sets = compose(config, smoothed)
                self.publishes.append(Publish(window, sets, f"fit of burst ending at {burst.end}"))
                burst.published = sets

                def fitted(value, sets=sets, skipped=skipped):
                    return replace(value, published=sets, fit_skip=skipped,
                                   fit_count=(value.fit_count + 1) % 256,
                                   fit_cycles=rules.FIT_CYCLES)
                self._status(window, fitted, f"fit of burst ending at {burst.end}")
            elif kind == 3:
                burst = item
                align = 1 if burst.align_error else 0

                def failed(value, align=align):
                    return replace(value, burst_error=1, align_error=value.align_error | align)
                self._status(Window(burst.end, burst.end + rules.STATUS_DELAY), failed,
                             f"burst error at {burst.end}")
            elif kind == 4:
                line = item
                bit = 1 << line.channel

                def bad(value, bit=bit):
                    return replace(value, line_error=value.line_error | bit)
                self._status(Window(line.end, line.end + rules.STATUS_DELAY), bad,
                             f"bad line on channel {line.channel} at {line.end}")

    def _status(self, window, apply, reason):
        self.status_changes.append(StatusChange(window, apply, reason))

    def status_at(self, cycle, mask):
        """Status bits seen by a capture at a cycle, checked stable under the mask."""
        low = cycle + rules.CAPTURE_WINDOW[0]
        high = cycle + rules.CAPTURE_WINDOW[1]

        # A capture that meets a core reset may read the last snapshot published before it.
        for start, first_taken in self.resets:
            if start <= high and low < first_taken:
                low = min(low, start + rules.CAPTURE_WINDOW[0])

        value = Status()
        changes = sorted(self.status_changes, key=lambda change: change.window.high)
        for change in changes:
            if change.window.high < low:
                value = change.apply(value)
        settled = value.bits()
        for change in changes:
            if change.window.high >= low and change.window.low <= high:
                after = change.apply(value).bits()
                if (after ^ settled) & mask:
                    raise AmbiguousStimulus(f"status changes near the capture at {cycle} "
                                            f"({change.reason})")
        return value

    def capture(self, cycle, mask):
        config = 0
        if mask & CONFIG_MASK:
            config = self.ring_register(cycle, cycle + rules.CAPTURE_WINDOW[1]).bits()
        status = self.status_at(cycle, mask).bits() if mask & ~CONFIG_MASK else 0
        return (config | status) & mask

    # parameter swap and correction

    def active_set(self, line):
        """Parameter set active in the correction for a line."""
        last_reset = self._last_reset_before(line.start)
        swaps = [item for item in self.lines[line.channel][:line.number + 1]
                 if item.first and not item.lost
                 and (last_reset is None or item.start >= last_reset)]
        if not swaps:
            return IDENTITY
        swap = swaps[-1].correction
        margin = rules.TIMING_MARGIN
        active = IDENTITY
        publishes = [publish for publish in self.publishes
                     if last_reset is None or publish.window.low >= last_reset]
        for publish in publishes:
            if publish.window.high < swap - margin:
                active = publish.sets[line.channel]
        for publish in publishes:
            if publish.window.overlaps(swap - margin, swap + margin):
                if publish.sets[line.channel] != active:
                    raise AmbiguousStimulus(f"{publish.source} meets the burst boundary at {swap} "
                                            f"on channel {line.channel}")
        return active

    def _correct(self):
        for channel in range(CHANNELS):
            for line in self.lines[channel]:
                if not line.good or line.lost:
                    continue
                params = self.active_set(line)
                line.params = params
                self.outputs[channel].extend(output_words(*self.spectrum(line), params))


def simulate(stimulus, operations=()):
    return System(stimulus, list(operations)).run()
