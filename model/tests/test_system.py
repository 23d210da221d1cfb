import numpy as np
import pytest

from azeq import AmbiguousStimulus, Builder, Config, simulate
from azeq.chan import output_words
from azeq.coef import IDENTITY
from azeq.ring import CONFIG_MASK, DEFAULT_CONFIG, FIT_MASK, PRM_MASK, STICKY_MASK, Status
from azeq.stimulus import doppler_lines, imbalance

from support import spectrum

START = 3400
RESPONSES = [imbalance(1.0, 0, 0), imbalance(0.9, 0.1, 0.0002), imbalance(1.1, -0.3, 0),
             imbalance(1.0, 0.45, -0.0001)]


def signal(lines, seed=1):
    return doppler_lines(np.random.default_rng(seed), lines, RESPONSES, rms=400.0)


def begin(config=Config(tap_shift=1, smooth_shift=0), seed=0):
    builder = Builder(seed)
    builder.ring_write(config, cycle=64)
    builder.idle_until(START)
    return builder


def expected_words(line, params=IDENTITY):
    x_real, x_imag = spectrum(line[None, :])
    return output_words(x_real[0], x_imag[0], params)


def run(builder):
    builder.idle(400)
    return simulate(builder.stimulus(), builder.operations)


def test_good_lines_after_bad_lines_are_exact():
    samples = signal(8)
    builder = begin()
    builder.line(samples[:, 0])
    builder.line(samples[:, 1, :255])
    builder.line(samples[:, 2])
    builder.line(np.concatenate([samples[:, 3], samples[:, 4, :1]], axis=1))
    builder.line(samples[:, 4])
    builder.line(samples[:, 5, :7])
    builder.line(samples[:, 6], lasts={1: (49, 255)})
    builder.line(samples[:, 7])
    system = run(builder)
    for channel in range(4):
        lines = system.lines[channel]
        kept = (0, 2, 4, 6, 7) if channel != 1 else (0, 2, 4, 7)
        expected = []
        for index in kept:
            expected.extend(expected_words(samples[channel, index]))
        assert system.outputs[channel] == expected
        assert [line.beats for line in lines][:6] == [256, 255, 256, 256, 256, 7]
        assert [line.good for line in lines][:6] == [True, False, True, False, True, False]
    assert [line.beats for line in system.lines[1][6:]] == [50, 206, 256]
    assert [line.count for line in system.lines[1]] == list(range(9))
    assert system.capture(builder.cycle, STICKY_MASK) >> 227 & 0xF == 0xF


def test_gaps_and_ignored_bits_do_not_change_outputs():
    samples = signal(4)
    plain = begin()
    gapped = begin()
    for index in range(4):
        plain.line(samples[:, index])
        gapped.idle(index * 7, junk=True)
        gapped.line(samples[:, index], gaps={1: 2, 128: 300, 255: 1}, junk=True)
    assert run(plain).outputs == run(gapped).outputs


def bursts(builder, count, seed=2):
    samples = signal(64 * count, seed)
    for index in range(64 * count):
        builder.line(samples[:, index])
    return samples


def test_bursts_alternate_and_a_fit_is_active_two_bursts_later():
    builder = begin()
    bursts(builder, 4)
    system = run(builder)
    fitted = [burst.fitted for burst in system.bursts]
    assert fitted == [True, True]
    assert system.bursts[1].start > system.bursts[0].end + 16000
    params = [line.params for line in system.lines[1]]
    published = system.bursts[0].published[1]
    assert params[:128] == [IDENTITY] * 128
    assert params[128:192] == [published] * 64
    assert published != IDENTITY


def test_burst_start_during_a_fit_is_not_accumulated():
    builder = begin()
    bursts(builder, 1)
    builder.short_lines(128, beats=2, sync_safe_from=0)
    builder.line(signal(1)[:, 0])
    bursts(builder, 1, seed=3)
    system = run(builder)
    assert [burst.fitted for burst in system.bursts] == [True]
    assert system.bursts[0].start < START + 300


def test_short_first_line_loses_its_burst_only():
    builder = begin()
    samples = signal(128)
    builder.line(samples[:, 0, :100])
    for index in range(1, 128):
        builder.line(samples[:, index])
    builder.line(samples[:, 0])
    system = run(builder)
    first, second = system.bursts
    assert first.line_error and first.align_error and not first.fitted
    assert second.fitted and second.start == first.end + 1


@pytest.mark.parametrize("damaged_line, lost_bursts", [(10, 1), (40, 2)])
def test_false_tlast_on_one_channel_is_realigned(damaged_line, lost_bursts):
    builder = begin()
    samples = signal(64 * 4)
    for index in range(64 * 4):
        lasts = {3: (30, 255)} if index == damaged_line else None
        builder.line(samples[:, index], lasts=lasts)
    system = run(builder)
    outcome = [burst.fitted for burst in system.bursts]
    assert outcome[:lost_bursts] == [False] * lost_bursts
    assert outcome[lost_bursts] is True
    counts = [line.count for line in system.lines[3]]
    assert counts[-64:] == list(range(64))


def test_line_end_next_to_the_count_load_is_refused():
    builder = begin()
    builder.short_lines(33, beats=3)
    with pytest.raises(AmbiguousStimulus):
        run(builder)


def test_core_reset_takes_the_beat_two_cycles_after_release():
    samples = signal(3)
    hold = 10
    for taken, good in ((41, True), (40, False)):
        builder = begin()
        builder.line(samples[:, 0])
        builder.idle(400)
        start = builder.cycle
        builder.line(samples[:, 1, :taken], lasts={channel: () for channel in range(4)})
        builder.core_reset(hold, cycle=start + 29)
        builder.line(samples[:, 2])
        system = run(builder)
        lines = system.lines[0]
        assert [line.count for line in lines] == [0, 0]
        assert lines[1].good is good
        assert lines[1].beats == (256 if good else 255)


def test_core_reset_returns_smoothing_and_parameters_to_identity():
    builder = begin()
    bursts(builder, 1)
    builder.idle(12700)
    check_fit = builder.check("prm", "fit")
    builder.idle(300)
    builder.core_reset(5)
    builder.idle(4000)
    check_reset = builder.check("prm", "fit", "sticky")
    builder.idle(3500)
    system = run(builder)
    fitted = system.status_at(check_fit, PRM_MASK | FIT_MASK)
    assert fitted.fit_count == 1 and fitted.fit_cycles == 10975
    after = system.status_at(check_reset, PRM_MASK | FIT_MASK | STICKY_MASK)
    assert after.fit_count == 0 and after.fit_cycles == 0 and after.published == (IDENTITY,) * 4


def test_ring_write_is_active_from_the_next_burst():
    builder = begin(Config(fit_enable=0))
    manual = Config(fit_enable=0).with_manual(2, (20000, 100, 3))
    samples = signal(130)
    for index in range(130):
        if index == 8:
            builder.ring_write(manual)
        builder.line(samples[:, index])
    system = run(builder)
    params = [line.params for line in system.lines[2]]
    assert params[:64] == [IDENTITY] * 64
    assert params[64:] == [(20000, 100, 3)] * 66


def test_ring_write_at_a_burst_boundary_is_refused():
    builder = begin(Config(fit_enable=0))
    samples = signal(70)
    for index in range(70):
        if index == 52:
            builder.ring_write(Config(fit_enable=0).with_manual(2, (20000, 100, 3)))
        builder.line(samples[:, index])
    with pytest.raises(AmbiguousStimulus):
        run(builder)


def test_ring_reset_returns_the_defaults():
    builder = begin(Config(fit_enable=0, tap_shift=7).with_manual(1, (1, 2, 3)))
    builder.idle(5000)
    builder.ring_reset(3)
    builder.idle(200)
    check = builder.check("config")
    builder.idle(3500)
    system = run(builder)
    assert system.capture(check, CONFIG_MASK) == DEFAULT_CONFIG.bits()


def test_status_clear_clears_sticky_bits_only():
    builder = begin(Config(fit_enable=0))
    builder.line(signal(1)[:, 0, :20])
    builder.idle(4000)
    builder.ring_write(Config(fit_enable=0, status_clear=1))
    builder.idle(4000)
    check = builder.check("sticky")
    builder.idle(3500)
    system = run(builder)
    assert system.capture(START + 1000, STICKY_MASK) != 0
    assert system.capture(check, STICKY_MASK) == 0
    assert system.capture(check, CONFIG_MASK) == Config(fit_enable=0).bits()


def test_capture_in_a_long_core_reset_reads_the_status_before_it():
    builder = begin()
    bursts(builder, 1)
    builder.idle(12700)
    check_fit = builder.check("prm", "fit")
    builder.idle(4000)
    start = builder.core_reset(400)
    builder.idle(4000)
    check_after = builder.check("prm", "fit")
    builder.idle(3500)
    system = run(builder)
    mask = PRM_MASK | FIT_MASK
    fitted = system.status_at(check_fit, mask)
    assert fitted.fit_count == 1
    assert system.status_at(start + 200, mask) == fitted
    assert system.status_at(check_after, mask) == Status()

    # the first snapshot after the release may or may not have reached the ring
    with pytest.raises(AmbiguousStimulus):
        system.status_at(start + 400 + 30, mask)


def test_error_just_before_a_core_reset_may_miss_the_held_snapshot():
    builder = begin(Config(fit_enable=0))
    builder.idle(4000)
    builder.line(signal(1)[:, 0, :20])
    start = builder.core_reset(400, cycle=builder.cycle + 50)
    builder.idle(4000)
    system = run(builder)
    assert system.status_at(start - 200, STICKY_MASK).line_error == 0
    with pytest.raises(AmbiguousStimulus):
        system.status_at(start + 200, STICKY_MASK)
