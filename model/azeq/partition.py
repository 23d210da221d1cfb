from collections import deque
from dataclasses import dataclass

from .arith import BITREV8, signed
from .coef import IDENTITY, cached_coefficients
from .fft import STAGE_IN, STAGE_OUT, STAGE_SHIFT, TWIDDLE, TWIDDLE_BITS, TWIDDLE_EXPONENTS

LAST_POSITION = 255

# core_rst_n in one cycle: high, low across the cycle's closing edge, or a pulse that
# falls and rises again between two edges
RUN = 0
HELD = 1
PULSE = 2

# coefficient registers after the parameter and index register
COEF_DEPTH = 12

# correction registers ahead of the output register of the correction
CORRECT_DEPTH = 3

# twiddle registers ahead of the twiddle's output register
TWIDDLE_DEPTH = 2

# good line flag, from the line end to the first bin of the same line
GOOD_DEPTH = 17

ZERO_SLOT = (0, 0, 0, 0, 0)


@dataclass
class Pins:
    """Inputs of one cycle, sampled at the cycle's closing edge."""
    tdata: int = 0
    tvalid: int = 0
    tlast: int = 0
    gain: int = IDENTITY[0]
    phase: int = 0
    slope: int = 0
    load: int = 0
    tap_shift: int = 0
    sync_count: int = 0
    sync_load: int = 0
    scan_in: int = 0
    reset: int = RUN


@dataclass(frozen=True)
class Ports:
    """Outputs seen between two edges."""
    out_tdata: int = 0
    out_tvalid: int = 0
    out_tlast: int = 0
    out_tuser: int = 0
    tap_valid: int = 0
    tap_data: int = 0
    tap_bin: int = 0
    tap_first: int = 0
    tap_last: int = 0
    tap_error: int = 0
    sts_line_error: int = 0
    line_count: int = 0
    scan_out: int = 0


def reduce(value, shift, bits):
    """sat(rnd(value, shift), bits)."""
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    high = (1 << (bits - 1)) - 1
    return high if value > high else -high - 1 if value < -high - 1 else value


def tap_component(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    value = 127 if value > 127 else -127 if value < -127 else value
    return value & 0xFF


class Stage:
    """One SDF stage: a feedback delay of D words and the butterfly output register.

    The delay is zero after reset, and a memory-held delay reads as zero until it
    has been written once, so both kinds behave alike."""

    def __init__(self, stage):
        self.depth = 1 << (8 - stage)
        self.in_bits = STAGE_IN[stage - 1]
        self.out_bits = STAGE_OUT[stage - 1]
        self.shift = STAGE_SHIFT[stage - 1]
        self.rotate = stage % 2 == 0
        self.second_bit = 8 - stage
        self.reset()

    def reset(self):
        self.delay = deque([ZERO_SLOT] * self.depth)
        self.out = ZERO_SLOT
        self.position = 0

    def clock(self, slot, position):
        real, imag, valid, first, burst = slot
        held_real, held_imag, held_valid, held_first, held_burst = self.delay.popleft()
        if position >> self.second_bit & 1:
            if self.rotate and position >> (self.second_bit + 1) & 1:
                real, imag = imag, -real
            # the delay holds the raw first half, read at the input width
            a_real = signed(held_real, self.in_bits)
            a_imag = signed(held_imag, self.in_bits)
            out_real = reduce(a_real + real, self.shift, self.out_bits)
            out_imag = reduce(a_imag + imag, self.shift, self.out_bits)
            store_real = reduce(a_real - real, self.shift, self.out_bits)
            store_imag = reduce(a_imag - imag, self.shift, self.out_bits)
        else:
            out_real = signed(held_real, self.out_bits)
            out_imag = signed(held_imag, self.out_bits)
            store_real, store_imag = real, imag
        self.delay.append((store_real, store_imag, valid, first, burst))
        self.out = (out_real, out_imag, held_valid, held_first, held_burst)
        self.position = 0 if held_first else (self.position + 1) & 0xFF


class Twiddle:
    """Twiddle multiplier of one stage pair, three registers deep."""

    def __init__(self, pair, bits):
        self.exponents = TWIDDLE_EXPONENTS[pair]
        self.bits = bits + 1
        self.reset()

    def reset(self):
        self.pipe = deque([ZERO_SLOT] * TWIDDLE_DEPTH)
        self.out = ZERO_SLOT
        self.position = 0

    def clock(self, slot, position):
        real, imag, valid, first, burst = slot
        w_real, w_imag = TWIDDLE[self.exponents[position]]
        w_real = int(w_real)
        w_imag = int(w_imag)
        product = (reduce(real * w_real - imag * w_imag, TWIDDLE_BITS, self.bits),
                   reduce(real * w_imag + imag * w_real, TWIDDLE_BITS, self.bits),
                   valid, first, burst)
        self.out = self.pipe.popleft()
        self.pipe.append(product)
        self.position = 0 if self.out[3] else (self.position + 1) & 0xFF


class Partition:
    """Cycle-accurate ports of one azeq_chan.

    Every pipeline register, feedback delay and counter is zero after reset, except
    the active and pending parameter sets (the identity) and the framing's last
    position (255), so the ports follow from the inputs since the last reset alone.
    Register levels that still hold their reset value carry zero data and a zero
    coefficient."""

    def __init__(self):
        self.swaps = []
        self.cycle = 0
        self.reset()

    def reset(self):
        # west and east pin registers
        self.beat = (0, 0, 0, 0)
        self.east = (0, 0, 0, 0, 0, 0, 0)
        self.pending = IDENTITY

        # framing
        self.in_line = 0
        self.dropping = 0
        self.burst_line = 0
        self.last_position = LAST_POSITION
        self.line_count = 0

        # FFT
        self.stages = {stage: Stage(stage) for stage in range(1, 9)}
        self.twiddles = {pair: Twiddle(pair, STAGE_OUT[2 * pair - 1]) for pair in (1, 2, 3)}
        self.good_delay = deque([0] * GOOD_DEPTH)
        self.line_good = 0

        # coefficient and correction
        self.params = IDENTITY
        self.index = 0
        self.coefficients = deque([(0, 0)] * COEF_DEPTH)
        self.correct_pipe = deque([(0, 0, 0, 0)] * CORRECT_DEPTH)
        self.corrected = (0, 0, 0)
        self.corrected_position = 0

        self.ports = Ports()

    def _framing(self):
        real, imag, valid, last = self.beat
        advance = (not self.in_line) or valid
        sample_valid = valid and not self.dropping
        sample_first = sample_valid and not self.in_line
        position = 0 if sample_first else (self.last_position + 1) & 0xFF
        if sample_first:
            burst = self.line_count == 0
        else:
            burst = sample_valid and self.burst_line
        line_end = sample_valid and (last or position == LAST_POSITION)
        good_end = sample_valid and last and position == LAST_POSITION
        slot = (real, imag, 1, 1, int(burst)) if sample_first else \
            (real, imag, 1, 0, int(burst)) if sample_valid else ZERO_SLOT
        return (bool(advance), bool(sample_valid), bool(sample_first), position, slot,
                bool(line_end), bool(good_end))

    def _coefficient(self):
        gain, phase, slope = self.params
        c_real, c_imag = cached_coefficients((gain, phase, slope))
        return int(c_real[self.index]), int(c_imag[self.index])

    def clock(self, pins):
        """One closing edge with the inputs of this cycle; returns the ports seen in it."""
        if pins.reset != RUN:
            self.reset()
        seen = self.ports
        if pins.reset == HELD:
            self.cycle += 1
            return seen

        advance, sample_valid, sample_first, position, slot, line_end, good_end = self._framing()
        bad_end = line_end and not good_end
        stages = self.stages
        twiddles = self.twiddles

        # FFT output and tap
        fft = stages[8].out
        fft_position = stages[8].position
        fft_valid = fft[2]
        good = self.good_delay[0] if fft[3] else self.line_good
        taken = advance and fft_valid
        tap_shift = self.east[4]
        tap_data = (tap_component(fft[1], tap_shift) << 8) | tap_component(fft[0], tap_shift)

        # corrected output
        corrected_real, corrected_imag, corrected_beat = self.corrected
        beat = advance and corrected_beat
        ports = dict(
            out_tdata=((corrected_imag & 0xFFFF) << 16) | (corrected_real & 0xFFFF),
            out_tvalid=int(beat),
            out_tlast=int(beat and self.corrected_position == LAST_POSITION),
            out_tuser=int(BITREV8[self.corrected_position]),
            tap_valid=int(taken),
            tap_data=tap_data,
            tap_bin=int(BITREV8[fft_position]),
            tap_first=int(taken and fft[4]),
            tap_last=int(taken and fft_position == LAST_POSITION),
            tap_error=int(taken and not good),
            sts_line_error=int(advance and bad_end),
        )

        if advance:
            # correction, four registers
            c_real, c_imag = self.coefficients[-1]
            x_real, x_imag = fft[0], fft[1]
            product = ((x_real * c_real - x_imag * c_imag + 8192) >> 14,
                       (x_real * c_imag + x_imag * c_real + 8192) >> 14,
                       int(fft_valid and good), fft[3])
            out_real, out_imag, out_beat, out_first = self.correct_pipe.popleft()
            self.correct_pipe.append(product)
            self.corrected = (max(-32767, min(32767, out_real)), max(-32767, min(32767, out_imag)),
                              out_beat)
            self.corrected_position = 0 if out_first else (self.corrected_position + 1) & 0xFF

            # coefficient, thirteen registers from the position at stage 5
            self.coefficients.pop()
            self.coefficients.appendleft(self._coefficient())
            ahead = stages[5].out
            if ahead[3] and ahead[4]:
                self.params = self.pending
                self.swaps.append((self.cycle, self.params))
            self.index = int(BITREV8[stages[5].position])

            # good flag of the line leaving the FFT
            self.line_good = good
            self.good_delay.popleft()
            self.good_delay.append(int(good_end))

            # stages from the output back, each from its input's present value
            stages[8].clock(stages[7].out, stages[7].position)
            stages[7].clock(twiddles[3].out, twiddles[3].position)
            twiddles[3].clock(stages[6].out, stages[6].position)
            stages[6].clock(stages[5].out, stages[5].position)
            stages[5].clock(twiddles[2].out, twiddles[2].position)
            twiddles[2].clock(stages[4].out, stages[4].position)
            stages[4].clock(stages[3].out, stages[3].position)
            stages[3].clock(twiddles[1].out, twiddles[1].position)
            twiddles[1].clock(stages[2].out, stages[2].position)
            stages[2].clock(stages[1].out, stages[1].position)
            stages[1].clock(slot, position)

        # framing
        _, _, valid, last = self.beat
        if sample_valid:
            self.in_line = 0 if line_end else 1
        if self.dropping:
            self.dropping = 0 if (valid and last) else 1
        else:
            self.dropping = int(sample_valid and position == LAST_POSITION and not last)
        if sample_first:
            self.burst_line = int(self.line_count == 0)
        if advance:
            self.last_position = position
        load_count, load = self.east[5], self.east[6]
        if load:
            self.line_count = load_count
        elif line_end:
            self.line_count = (self.line_count + 1) % 64

        self.ports = Ports(line_count=self.line_count, **ports)

        # pending set on the free clock
        if self.east[3]:
            self.pending = self.east[:3]

        # pin registers
        self.beat = (signed(pins.tdata & 0xFFF, 12), signed(pins.tdata >> 16 & 0xFFF, 12),
                     int(bool(pins.tvalid)), int(bool(pins.tlast)))
        self.east = (pins.gain & 0xFFFF, pins.phase & 0xFFFF, pins.slope & 0xFFFF,
                     int(bool(pins.load)), pins.tap_shift & 0xF, pins.sync_count & 0x3F,
                     int(bool(pins.sync_load)))
        self.cycle += 1
        return seen


def run(rows):
    """Ports seen in every cycle of a list of Pins, and the partition after the last."""
    partition = Partition()
    return [partition.clock(pins) for pins in rows], partition
