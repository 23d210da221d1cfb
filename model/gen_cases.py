#!/usr/bin/env python3
import argparse
import math
import shutil
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from azeq import Builder, Config, simulate  # noqa: E402
from azeq.chan import BURST_LINES, LINE_BEATS  # noqa: E402
from azeq.rules import RING_PERIOD_CYCLES, RING_WRITE_RECEIPT, AmbiguousStimulus  # noqa: E402
from azeq.stimulus import doppler_lines, imbalance, quantize, tone_lines  # noqa: E402
from azeq.top import CORE_RESET, RING_CHECK, RING_RESET, RING_WRITE  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"

START = 3400
FIRST_WRITE = 64
RING_OP_CYCLES = 3200
RING_SPACING = 4000
RING_RECEIPT = (RING_WRITE_RECEIPT[0] + RING_WRITE_RECEIPT[1]) // 2
BOUNDARY_CLEARANCE = 2000
FIT_WAIT = 12700
DRAIN = 400
FULLSCALE_LINES = 24
WATCHDOG_MARGIN = 4000

# core reset after the last output of a burst and inside the first pass of its fit
ABANDON_DELAY = 340

# the last core reset of resets, with a status capture in its middle
HELD_RESET = 400

# Loud tones for the fitted burst of fullscale, in input LSB by signed Doppler index. Their
# taps stay below 24 at tap shift 5 and saturate at tap shift 1 or 2, so the fit depends on
# bit 2 of the tap shift.
LOUD_TONES = {-30: 250, -29: 300, -28: 340, -27: 340, -26: 300, -25: 250}

# the burst line of first_line_error that has no TLAST on its 256th beat
OVERLONG_LINE = 40

# These idle lengths start channel 1's first product of a fit (the first fit after
# a core reset in smoothing and resets, the second fit in skip) in the cycle in
# which a product sequencer that kept counting after its last product or after
# reset would wrap to its end count. Any other phase leaves such a fault unseen.
SOLVE_LEAD = 48
RESET_LEAD = 46
TONE_GAP = 226

# tone phases for which the gain dividend of every channel in the quiet burst of
# skip has bit 16 clear, with divisors below 2^16
QUIET_SEED = 1130

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def degrees(value):
    return value / 360.0


def radians_per_bin(value):
    return value / (2.0 * math.pi)


def begin(seed, config):
    builder = Builder(seed)
    builder.ring_write(config, cycle=FIRST_WRITE)
    builder.idle_until(START)
    return builder


def lines(builder, samples, **options):
    for index in range(samples.shape[1]):
        builder.line(samples[:, index], **options)


def finish(builder):
    last_op = max(op.cycle for op in builder.operations)
    builder.idle(DRAIN)
    builder.idle_until(max(builder.cycle, last_op + RING_OP_CYCLES + 100))


def rotate(samples, quarters):
    return quantize(samples * (1j ** quarters))


# cases

@case
def workload():
    rng = np.random.default_rng(101)
    responses = [imbalance(1.0, 0.0, 0.0),
                 imbalance(0.92, degrees(25.0), 0.0003),
                 imbalance(1.08, degrees(-95.0), -0.0005),
                 imbalance(0.85, degrees(160.0), 0.0002)]
    builder = begin(101, Config(tap_shift=1))
    for burst in range(3):
        lines(builder, doppler_lines(rng, BURST_LINES, responses, rms=400.0, noise=0.03))
        if burst == 0:
            first_end = builder.cycle
    builder.check("prm", "fit", "sticky", "config", cycle=first_end + FIT_WAIT)
    builder.print_fit_cycles(cycle=first_end + FIT_WAIT + RING_SPACING)
    finish(builder)
    return builder


@case
def gaps():
    rng = np.random.default_rng(102)
    config = Config(fit_enable=0, manual_enable=0xF,
                    manual=((15000, 3000, 40), (20000, 50000, 65500),
                            (9000, 12000, 7), (30000, 33000, 300)))
    builder = begin(102, config)
    responses = [imbalance(1.0, 0.0, 0.0)] * 4
    samples = doppler_lines(rng, 10, responses, rms=600.0, noise=0.2)
    plans = [
        {1: 3, 100: 17, 255: 5},
        {},
        {128: 400},
        {beat: 1 for beat in range(1, 256, 2)},
        {},
        {10: 30, 11: 2},
        {beat: int(rng.integers(1, 6)) for beat in sorted(rng.choice(np.arange(1, 256), 40, replace=False))},
        {64: 64, 192: 3},
        {},
        {255: 300},
    ]
    between = [0, 37, 0, 5, 0, 0, 120, 1, 0, 0]
    for index, plan in enumerate(plans):
        builder.idle(between[index], junk=True)
        builder.line(samples[:, index], gaps=plan, junk=True)
    builder.check("prm", "config", cycle=RING_SPACING + 100)

    # fitting switched on while the burst is filled up, channel 2 stays manual
    responses = [imbalance(1.0, 0.0, 0.0),
                 imbalance(0.9, degrees(35.0), 0.0002),
                 imbalance(1.15, degrees(-70.0), -0.0001),
                 imbalance(1.05, degrees(140.0), 0.0)]
    samples = doppler_lines(rng, 2 * BURST_LINES - 10, responses, rms=500.0)
    fitting = Config(tap_shift=2, smooth_shift=0, manual_enable=0b0100, manual=config.manual)
    builder.ring_write(fitting, cycle=2 * RING_SPACING + 200)
    for index in range(BURST_LINES - 10):
        builder.idle(int(rng.integers(0, 4)) * 9, junk=True)
        builder.line(samples[:, index], junk=True)

    # the fitted burst has gaps between and inside its lines
    for index in range(BURST_LINES):
        line = samples[:, BURST_LINES - 10 + index]
        builder.idle(int(rng.choice([0, 0, 1, 3, 17, 60])), junk=True)
        plan = {}
        if index % 5 == 2:
            plan = {int(rng.integers(1, 256)): int(rng.integers(1, 40))}
        builder.line(line, gaps=plan, junk=True)
    fit_check = builder.check("prm", "fit", "sticky", "config", cycle=builder.cycle + FIT_WAIT)

    # manual mode off: channel 2 now publishes what it was fitted to
    released = replace(fitting, manual_enable=0)
    write_at = builder.ring_write(released, cycle=fit_check + RING_SPACING)
    builder.check("prm", "config", cycle=write_at + RING_SPACING)
    finish(builder)
    return builder


@case
def framing():
    rng = np.random.default_rng(103)
    responses = [imbalance(1.0, 0.0, 0.0),
                 imbalance(1.1, degrees(40.0), 0.0001),
                 imbalance(0.9, degrees(-60.0), -0.0002),
                 imbalance(1.0, degrees(120.0), 0.0)]
    builder = begin(103, Config(tap_shift=1, smooth_shift=0))
    samples = doppler_lines(rng, 17, responses, rms=400.0)
    for index in range(16):
        line = samples[:, index]
        if index == 1:
            builder.line(line, lasts={2: (99, 255)})
        elif index == 8:
            builder.line(line[:, :255])
        elif index == 11:
            builder.line(np.concatenate([line, samples[:, 16, :1]], axis=1))
        else:
            builder.line(line)
        if index == 1:
            false_last = builder.cycle
    builder.short_lines(BURST_LINES - 16, sync_safe_from=16)
    builder.check("line_error", "burst_error", "fit", cycle=max(false_last + 300, RING_SPACING + 100))
    second_start = builder.cycle
    for pattern in fullscale_patterns(rng):
        builder.line(np.stack([rotate(pattern, channel) for channel in range(4)]))
    builder.check("sticky", "fit", cycle=max(second_start + 1200, RING_SPACING * 2 + 200))
    builder.idle_until(builder.cycle + FIT_WAIT)
    fit_check = builder.check("sticky", "fit", "prm")

    # status_clear lands while a new burst streams in
    clearing = Config(tap_shift=1, smooth_shift=0, status_clear=1)
    write_at = builder.ring_write(clearing, cycle=fit_check + RING_SPACING)
    builder.idle_until(write_at + 500)
    lines(builder, doppler_lines(rng, 16, responses, rms=400.0))
    builder.check("sticky", "fit", "config", cycle=max(builder.cycle, write_at + RING_SPACING))
    finish(builder)
    return builder


@case
def fullscale():
    rng = np.random.default_rng(109)
    config = Config(fit_enable=0, manual_enable=0xF,
                    manual=((16384, 8192, 0), (65535, 8192, 0), (65535, 20000, 300),
                            (65535, 12345, 77)))
    builder = begin(109, config)
    for pattern in fullscale_patterns(rng)[:FULLSCALE_LINES]:
        builder.line(np.stack([rotate(pattern, channel) for channel in range(4)]))
    manual_check = builder.check("prm", "config", cycle=max(builder.cycle, RING_SPACING + 100))

    # fitting at tap shift 5 on a burst of loud tones
    builder.short_lines(BURST_LINES - FULLSCALE_LINES, sync_safe_from=FULLSCALE_LINES)
    loud = Config(tap_shift=5, smooth_shift=0)
    write_at = builder.ring_write(loud, cycle=manual_check + RING_SPACING)
    builder.idle_until(write_at + RING_RECEIPT + BOUNDARY_CLEARANCE)
    responses = [imbalance(1.0, 0.0, 0.0), imbalance(0.85, degrees(-40.0), 0.0004),
                 imbalance(1.1, degrees(75.0), -0.0003), imbalance(0.95, degrees(-150.0), 0.0)]
    tones = tone_lines(rng, BURST_LINES + 2, responses, LOUD_TONES)
    lines(builder, tones[:, :BURST_LINES])
    builder.idle_until(builder.cycle + FIT_WAIT)
    builder.check("prm", "fit", "sticky", "config")
    builder.idle(100)
    lines(builder, tones[:, BURST_LINES:])
    finish(builder)
    return builder


def fullscale_patterns(rng):
    top = 2047
    corner = top + 1j * top
    index = np.arange(LINE_BEATS)
    patterns = [np.full(LINE_BEATS, corner), np.full(LINE_BEATS, -2048 - 2048j),
                np.full(LINE_BEATS, top - 2048j), np.full(LINE_BEATS, -2048 + 1j * top)]

    # drives the stage 2 outputs to 8188(1+j) ahead of the 45 degree twiddle
    worst = np.zeros(LINE_BEATS, dtype=complex)
    worst[0:64] = corner
    worst[64:128] = 1j * corner
    worst[128:192] = -corner
    worst[192:256] = -1j * corner
    patterns += [quantize(worst), quantize(-worst), quantize(np.conj(worst))]

    alternate = np.where(index % 2 == 0, 1, -1)
    patterns.append(quantize(corner * alternate))
    impulse = np.zeros(LINE_BEATS, dtype=complex)
    impulse[0] = corner
    patterns.append(impulse)
    for bin_index in (1, 3, 37, 64, 100, 127, 128, 200, 255):
        phase = 2 * np.pi * bin_index * index / 256
        square = np.where(np.cos(phase) >= 0, top, -2048) + 1j * np.where(np.sin(phase) >= 0, top, -2048)
        patterns.append(square.astype(complex))
    while len(patterns) < BURST_LINES:
        real = np.where(rng.random(LINE_BEATS) < 0.5, top, -2048)
        imag = np.where(rng.random(LINE_BEATS) < 0.5, top, -2048)
        patterns.append((real + 1j * imag).astype(complex))
    return patterns


@case
def resets():
    rng = np.random.default_rng(104)
    responses = [imbalance(1.0, 0.0, 0.0), imbalance(0.9, degrees(30.0), 0.0),
                 imbalance(1.1, degrees(-45.0), 0.0001), imbalance(1.0, degrees(90.0), 0.0)]
    samples = doppler_lines(rng, 24, responses, rms=500.0)
    inert = Config(fit_enable=0, tap_shift=2, smooth_shift=5).with_manual(3, (12000, 9000, 300),
                                                                          enable=False)
    builder = begin(104, inert)
    for index in range(3):
        builder.line(samples[:, index])

    # core reset in the middle of a line, next line on the first beat taken
    builder.idle(400)
    hold = 20
    reset_at = builder.cycle + 100
    builder.line(samples[:, 3, :100 + hold + 2], lasts={channel: () for channel in range(4)})
    builder.core_reset(hold, cycle=reset_at)
    for index in range(4, 8):
        builder.line(samples[:, index])
    builder.check("prm", "fit", "sticky", "config", cycle=reset_at + 700)

    # ring reset in traffic, capture on the first ring cycle after it
    builder.idle_until(reset_at + 700 + RING_SPACING - 500)
    ring_reset_at = builder.cycle + 500
    for index in range(8, 12):
        builder.line(samples[:, index])
    builder.ring_reset(3, cycle=ring_reset_at)
    builder.check("config", cycle=ring_reset_at + 1)

    # manual set on channel 2, then a one-cycle core reset between lines
    manual = Config(fit_enable=0).with_manual(2, (10000, 40000, 65000))
    write_at = builder.ring_write(manual, cycle=ring_reset_at + 1 + RING_SPACING)
    for index in range(12, 14):
        builder.line(samples[:, index])
    builder.idle_until(write_at + RING_WRITE_RECEIPT[1] + 400)
    builder.core_reset(1)
    builder.idle(1000)
    for index in range(14, 18):
        builder.line(samples[:, index])
    manual_check = builder.check("prm", "fit", "sticky", "config",
                                 cycle=max(builder.cycle, write_at + RING_SPACING))

    # core reset early in a fit, which is abandoned, then a burst that is fitted
    fitting = Config(tap_shift=2, smooth_shift=0)
    write_at = builder.ring_write(fitting, cycle=manual_check + RING_SPACING)
    builder.idle_until(write_at + RING_WRITE_RECEIPT[1] + 400)
    builder.core_reset(3)
    builder.idle(400)
    samples = doppler_lines(rng, 2 * BURST_LINES, responses, rms=500.0)
    lines(builder, samples[:, :BURST_LINES])
    builder.core_reset(4, cycle=builder.cycle + ABANDON_DELAY)
    builder.idle(ABANDON_DELAY + 400 + RESET_LEAD)
    lines(builder, samples[:, BURST_LINES:])
    fit_check = builder.check("prm", "fit", "sticky", "config", cycle=builder.cycle + FIT_WAIT)

    # a capture in a long core reset reads the fitted status, and one after it the cleared status
    held_at = fit_check + RING_SPACING
    builder.core_reset(HELD_RESET, cycle=held_at - HELD_RESET // 2)
    builder.check("prm", "fit", "sticky", "config", cycle=held_at)
    builder.check("prm", "fit", "sticky", "config", cycle=held_at + RING_SPACING)
    finish(builder)
    return builder


def fitted_case(seed, config, responses, phase_noise=None, after_lines=2, rms=400.0, lead=0):
    rng = np.random.default_rng(seed)
    builder = begin(seed, config)
    builder.idle(lead)
    lines(builder, doppler_lines(rng, BURST_LINES, responses, rms=rms, phase_noise=phase_noise))
    builder.idle_until(builder.cycle + FIT_WAIT)
    builder.check("prm", "fit", "sticky", "config")
    builder.idle(100)
    lines(builder, doppler_lines(rng, after_lines, responses, rms=rms, phase_noise=phase_noise))
    finish(builder)
    return builder


@case
def phase178():
    noise = np.random.default_rng(1050)
    responses = [imbalance(1.0, 0.0, 0.0),
                 imbalance(1.0, degrees(178.0), 0.0),
                 imbalance(0.95, degrees(20.0), radians_per_bin(0.0025)),
                 imbalance(1.0, degrees(175.0), 0.0)]
    phase_noise = {1: np.radians(5.0) * noise.standard_normal(256),
                   3: np.radians(5.0) * noise.standard_normal(256)}
    return fitted_case(105, Config(tap_shift=1, smooth_shift=0), responses, phase_noise)


@case
def smoothing():
    responses = [imbalance(1.0, 0.0, 0.0),
                 imbalance(1.0, 200 / 65536, 0.0),
                 imbalance(16384 / 16584, 0.0, 0.0),
                 imbalance(1.0, 0.0, -20 / 65536)]
    return fitted_case(106, Config(tap_shift=1, smooth_shift=6), responses, lead=SOLVE_LEAD)


@case
def manual0():
    rng = np.random.default_rng(107)
    responses = [imbalance(1.0, 0.0, 0.0)] * 4
    first = Config(tap_shift=1, smooth_shift=0).with_manual(0, (8192, 6554, 0))
    builder = begin(107, first)
    builder.check("prm", "config", cycle=RING_SPACING + 100)
    second = first.with_manual(0, (8192, 6554 + 13107, 0))
    builder.ring_write(second, cycle=2 * RING_SPACING + 200)
    builder.check("prm", "config", cycle=3 * RING_SPACING + 300)
    lines(builder, doppler_lines(rng, BURST_LINES, responses, rms=400.0, noise=0.05))
    builder.idle_until(builder.cycle + FIT_WAIT)
    builder.check("prm", "fit", "sticky", "config")
    builder.idle(100)
    lines(builder, doppler_lines(rng, 2, responses, rms=400.0, noise=0.05))
    finish(builder)
    return builder


@case
def fit_during():
    rng = np.random.default_rng(108)
    responses = [imbalance(1.0, 0.0, 0.0),
                 imbalance(1.2, degrees(-30.0), 0.0002),
                 imbalance(0.8, degrees(100.0), -0.0001),
                 imbalance(1.05, degrees(-150.0), 0.0)]
    builder = begin(108, Config(tap_shift=1, smooth_shift=0))
    lines(builder, doppler_lines(rng, BURST_LINES, responses, rms=400.0))
    end = builder.cycle

    # two short bursts and the first line of a third, all while the fit runs
    builder.short_lines(2 * BURST_LINES, beats=2, sync_safe_from=0)
    lines(builder, doppler_lines(rng, 1, responses, rms=400.0))
    builder.idle_until(end + FIT_WAIT)
    builder.check("prm", "fit", "sticky")
    finish(builder)
    return builder


@case
def skip():
    rng = np.random.default_rng(110)
    builder = begin(110, Config(tap_shift=2, smooth_shift=0, power_threshold=0))

    # dead channel 1, channel 2 at a fifth of the amplitude, channel 3 fitted
    responses = [imbalance(1.0, 0.0, 0.0), imbalance(1.0, 0.0, 0.0),
                 imbalance(0.2, degrees(10.0), 0.0), imbalance(0.9, degrees(50.0), 0.0001)]
    samples = doppler_lines(rng, BURST_LINES, responses, rms=400.0)
    samples[1] = 0
    lines(builder, samples)
    builder.idle_until(builder.cycle + FIT_WAIT)
    builder.check("prm", "fit", "sticky")

    # one tone on every channel: a single usable bin
    index = np.arange(LINE_BEATS)
    tone = 1500.0 * np.exp(2j * np.pi * 40 * index / 256)
    gains = (1.0, 0.8 * np.exp(1j), 1.1 * np.exp(-2j), 0.95 * np.exp(0.5j))
    tones = np.stack([quantize(gain * tone) for gain in gains])
    builder.idle(TONE_GAP)
    for _ in range(BURST_LINES):
        builder.line(tones)
    builder.idle_until(builder.cycle + FIT_WAIT)
    tone_check = builder.check("prm", "fit", "sticky")

    # a quiet scene of six adjacent bins, plus three weak bins that only the threshold removes
    quiet = Config(tap_shift=2, smooth_shift=0, power_threshold=400)
    write_at = builder.ring_write(quiet, cycle=tone_check + RING_SPACING)
    builder.idle_until(write_at + RING_RECEIPT + BOUNDARY_CLEARANCE)
    responses = [imbalance(1.0, 0.0, 0.0), imbalance(0.8, degrees(30.0), 0.002),
                 imbalance(1.2, degrees(-100.0), -0.001), imbalance(0.95, degrees(170.0), 0.0)]
    amplitudes = {18: 7.0, 19: 9.0, 20: 8.0, 21: 10.0, 22: 7.5, 23: 8.5, -40: 2.5, -39: 2.5, 90: 3.0}
    tones = tone_lines(np.random.default_rng(QUIET_SEED), BURST_LINES, responses, amplitudes)
    lines(builder, tones)
    builder.idle_until(builder.cycle + FIT_WAIT)
    builder.check("prm", "fit", "sticky", "config")
    finish(builder)
    return builder


@case
def first_line_error():
    rng = np.random.default_rng(111)
    responses = [imbalance(1.0, 0.0, 0.0),
                 imbalance(0.9, degrees(60.0), 0.0),
                 imbalance(1.1, degrees(-20.0), 0.0),
                 imbalance(1.0, degrees(150.0), 0.0)]
    builder = begin(111, Config(tap_shift=1, smooth_shift=0))
    samples = doppler_lines(rng, BURST_LINES, responses, rms=400.0)
    builder.line(samples[:, 0, :100])
    for index in range(1, BURST_LINES):
        builder.line(samples[:, index])

    # the next burst is accumulated at once; it is silent and every channel is skipped
    builder.check("sticky", "fit", cycle=builder.cycle + 600)
    silence = np.zeros((4, LINE_BEATS), dtype=complex)
    for _ in range(BURST_LINES):
        builder.line(silence)
    builder.idle_until(builder.cycle + FIT_WAIT)
    silent_check = builder.check("sticky", "fit", "prm")

    # One line of the next burst runs past beat 256 without TLAST on every channel and a
    # beat with TLAST ends the drop. Its taps stay aligned and only tap_error marks it, so
    # the burst must not be fitted although no alignment error is raised.
    clearing = Config(tap_shift=1, smooth_shift=0, status_clear=1)
    write_at = builder.ring_write(clearing, cycle=silent_check + RING_SPACING)
    builder.idle_until(write_at + RING_RECEIPT + BOUNDARY_CLEARANCE)
    samples = doppler_lines(rng, BURST_LINES, responses, rms=400.0)
    for index in range(BURST_LINES):
        line = samples[:, index]
        if index == OVERLONG_LINE:
            line = np.concatenate([line, samples[:, index, :1]], axis=1)
        builder.line(line)
    builder.idle_until(builder.cycle + FIT_WAIT)
    builder.check("sticky", "fit", "prm")
    finish(builder)
    return builder


@case
def gap_prm():
    rng = np.random.default_rng(112)
    responses = [imbalance(1.0, 0.0, 0.0), imbalance(0.9, degrees(30.0), 0.0),
                 imbalance(1.0, degrees(-60.0), 0.0), imbalance(1.1, degrees(120.0), 0.0)]
    samples = doppler_lines(rng, 6, responses, rms=500.0)
    first = Config(fit_enable=0).with_manual(1, (20000, 1000, 10))
    builder = begin(112, first)
    builder.short_lines(BURST_LINES - 4, beats=4, sync_safe_from=0)

    # the publish of the second write lands in a long stall inside line 62
    stall = 800
    builder.idle_until(RING_SPACING + RING_RECEIPT - stall // 2 - 2 * LINE_BEATS + 200)
    builder.line(samples[:, 0], gaps={250: 3})
    builder.line(samples[:, 1], gaps={5: 7})
    stall_start = builder.cycle + 100
    builder.line(samples[:, 2], gaps={100: stall})
    second = first.with_manual(1, (12000, 30000, 65530)).with_manual(3, (25000, 16000, 100))
    write_at = builder.ring_write(second, cycle=stall_start + stall // 2 - RING_RECEIPT)
    builder.line(samples[:, 3])
    builder.idle(1100)
    builder.line(samples[:, 4])
    builder.line(samples[:, 5])
    builder.check("prm", "config", cycle=max(builder.cycle, write_at + RING_SPACING))
    finish(builder)
    return builder


# checks and output

def ring_ops(builder):
    return sorted((op for op in builder.operations if op.code != CORE_RESET), key=lambda op: op.cycle)


def verify(name, builder, system):
    ops = ring_ops(builder)
    for before, after in zip(ops, ops[1:]):
        follows_reset = before.code == RING_RESET and after.cycle == before.cycle + 1
        if after.cycle - before.cycle < RING_SPACING and not follows_reset:
            raise AmbiguousStimulus(f"{name}: ring operations at {before.cycle} and {after.cycle}")
    boundaries = [line.correction for channel in system.lines for line in channel
                  if line.first and not line.lost]
    traffic = min((line.start for line in system.lines[0]), default=0)
    for op in builder.operations:
        if op.code == RING_WRITE and op.cycle + RING_RECEIPT > traffic:
            receipt = op.cycle + RING_RECEIPT
            near = [cycle for cycle in boundaries if abs(cycle - receipt) < BOUNDARY_CLEARANCE
                    and not any(receipt < start < cycle for start, _ in system.resets)]
            if near:
                raise AmbiguousStimulus(f"{name}: ring write at {op.cycle} lands near the burst "
                                        f"boundary at {near[0]}")
    if builder.cycle < max(op.cycle for op in builder.operations) + RING_OP_CYCLES:
        raise AmbiguousStimulus(f"{name}: stimulus ends before the last operation")


def fill_checks(builder, system):
    resets = {op.cycle: op.data for op in builder.operations if op.code == RING_RESET}
    for op in builder.operations:
        if op.code != RING_CHECK:
            continue
        cycle = op.cycle
        if cycle - 1 in resets:
            cycle += int((resets[cycle - 1] + 3) * RING_PERIOD_CYCLES) + 20
        op.data = system.capture(cycle, op.mask)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(name, builder, system, folder):
    stimulus = builder.stimulus()
    folder.mkdir(parents=True, exist_ok=True)
    valid = stimulus.valid.astype(np.uint64)
    last = stimulus.last.astype(np.uint64)
    data = stimulus.data.astype(np.uint64)
    words = []
    for cycle in range(stimulus.cycles):
        word = 0
        for channel in range(4):
            lane = (int(last[cycle, channel]) << 33) | (int(valid[cycle, channel]) << 32) \
                | int(data[cycle, channel])
            word |= lane << (34 * channel)
        words.append(word)
    (folder / "stim.hex").write_text(hex_lines(words, 34))

    operations = sorted(builder.operations, key=lambda op: op.cycle)
    op_words = [(op.cycle << 912) | (op.code << 908) | (op.data << 456) | (op.mask << 4)
                for op in operations]
    (folder / "ops.hex").write_text(hex_lines(op_words, 236))

    for channel in range(4):
        (folder / f"exp_out{channel}.hex").write_text(hex_lines(system.outputs[channel], 11))

    checks = sum(1 for op in operations if op.code == RING_CHECK)
    counts = [stimulus.cycles, len(operations)] + [len(system.outputs[channel]) for channel in range(4)] \
        + [checks, stimulus.cycles + WATCHDOG_MARGIN]
    (folder / "count.hex").write_text(hex_lines(counts, 8))


def build(name):
    builder = CASES[name]()
    system = simulate(builder.stimulus(), builder.operations)
    verify(name, builder, system)
    fill_checks(builder, system)
    return builder, system


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    for name in names:
        builder, system = build(name)
        folder = arguments.out / name
        if folder.exists():
            shutil.rmtree(folder)
        write_case(name, builder, system, folder)
        size = sum(path.stat().st_size for path in folder.iterdir())
        print(f"{name}: {builder.cycle} cycles, {len(system.outputs[0])} beats a channel, "
              f"{len(builder.operations)} operations, {size / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
