import filecmp
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_cases  # noqa: E402
from azeq.chan import tap_values  # noqa: E402
from azeq.fit import fit_burst  # noqa: E402
from azeq.ring import get  # noqa: E402
from azeq.top import RING_CHECK  # noqa: E402

FILES = ["count.hex", "stim.hex", "ops.hex"] + [f"exp_out{channel}.hex" for channel in range(4)]
WIDTHS = {"count.hex": 8, "stim.hex": 34, "ops.hex": 236, "exp_out0.hex": 11,
          "exp_out1.hex": 11, "exp_out2.hex": 11, "exp_out3.hex": 11}


@pytest.fixture(scope="module")
def built():
    return {name: gen_cases.build(name) for name in gen_cases.CASES}


def checks(builder):
    return [op for op in builder.operations if op.code == RING_CHECK]


def test_case_list():
    assert len(gen_cases.CASES) <= 12
    assert {"workload", "gaps", "fullscale", "framing", "resets"} <= set(gen_cases.CASES)


def test_written_format(tmp_path, built):
    builder, system = built["gaps"]
    gen_cases.write_case("gaps", builder, system, tmp_path)
    lines = {name: (tmp_path / name).read_text().splitlines() for name in FILES}
    for name, text in lines.items():
        assert text and all(len(line) == WIDTHS[name] for line in text)
        assert all(int(line, 16) >= 0 for line in text)
    counts = [int(line, 16) for line in lines["count.hex"]]
    assert len(counts) == 8
    assert counts[0] == len(lines["stim.hex"]) == builder.cycle
    assert counts[1] == len(lines["ops.hex"])
    assert counts[2:6] == [len(lines[f"exp_out{channel}.hex"]) for channel in range(4)]
    assert counts[6] == len(checks(builder))
    assert counts[7] > counts[0]
    cycles = [int(line, 16) >> 912 for line in lines["ops.hex"]]
    assert cycles == sorted(cycles)


def test_workload_is_sustained(built):
    builder, system = built["workload"]
    assert len(system.outputs[0]) >= 3 * 64 * 256
    assert [burst.fitted for burst in system.bursts] == [True, True]
    starts = [line.start for line in system.lines[0]]
    assert all(later - earlier == 256 for earlier, later in zip(starts, starts[1:]))
    assert any(op.code == 5 for op in builder.operations)


def status(builder, index, name):
    op = checks(builder)[index]
    return get(op.data, name)


def test_case_outcomes(built):
    builder, system = built["framing"]
    assert [burst.fitted for burst in system.bursts] == [False, True]
    assert status(builder, 0, "line_error") == 0b0100
    assert status(builder, 2, "fit_count") == 1

    builder, system = built["fit_during"]
    assert [burst.fitted for burst in system.bursts] == [True]
    assert status(builder, 0, "burst_error") == 0

    builder, _ = built["skip"]
    assert [status(builder, index, "fit_skip") for index in range(2)] == [0b011, 0b111]

    builder, system = built["first_line_error"]
    assert [burst.fitted for burst in system.bursts] == [False, True, False]
    assert status(builder, 1, "fit_skip") == 0b111

    builder, system = built["resets"]
    assert status(builder, 2, "prm_gain_2") == 10000
    assert len(system.resets) == 5

    builder, _ = built["manual0"]
    phases = [[status(builder, index, f"prm_phase_{channel}") for channel in range(4)]
              for index in range(2)]
    assert all(after - before == 13107 for before, after in zip(*phases))


def test_fit_cycles_are_compared(built):
    builder, _ = built["workload"]
    assert status(builder, 0, "fit_cycles") == 10975
    builder, _ = built["framing"]
    assert [status(builder, index, "fit_cycles") for index in range(4)] == [0, 0, 10975, 10975]


def test_fitted_burst_with_gaps(built):
    builder, system = built["gaps"]
    burst, = system.bursts
    assert burst.fitted
    lines = burst.lines
    between = [later.start - earlier.end - 1 for earlier, later in zip(lines, lines[1:])]
    inside = [line.end - line.start + 1 - line.beats for line in lines]
    assert sum(1 for gap in between if gap > 0) >= 20 and sum(1 for gap in inside if gap > 0) >= 10
    assert status(builder, 1, "fit_count") == 1 and status(builder, 1, "burst_error") == 0
    manual = (status(builder, 1, "prm_gain_2"), status(builder, 1, "prm_phase_2"))
    released = (status(builder, 2, "prm_gain_2"), status(builder, 2, "prm_phase_2"))
    assert manual == (9000, 12000)
    assert released == burst.fit[2].relative[:2]


def test_fit_abandoned_by_a_core_reset(built):
    builder, system = built["resets"]
    abandoned, fitted = system.bursts[-2:]
    resets = [start for start, _ in system.resets]
    assert any(abandoned.end < start <= abandoned.end + 500 for start in resets)
    assert status(builder, 3, "fit_count") == 1
    assert abandoned.published is None
    assert status(builder, 3, "prm_gain_1") == fitted.published[1][0] != 16384


def test_status_clear_during_traffic(built):
    builder, system = built["framing"]
    assert status(builder, 2, "line_error") == 0b1111
    assert [status(builder, 3, name) for name in ("line_error", "align_error", "burst_error")] == [0, 0, 0]
    assert status(builder, 3, "status_clear") == 0 and status(builder, 3, "fit_count") == 1


def test_line_error_alone_stops_a_fit(built):
    builder, system = built["first_line_error"]
    burst = system.bursts[-1]
    assert burst.line_error and not burst.align_error
    for channel in range(4):
        bad = [line for line in system.lines[channel] if burst.start <= line.tap_times[0] <= burst.end
               and not line.good]
        assert [(line.beats, line.has_last) for line in bad] == [(256, True)]
    assert [status(builder, 2, name) for name in ("line_error", "align_error", "burst_error")] == [0b1111, 0, 1]
    assert status(builder, 2, "fit_count") == status(builder, 1, "fit_count") == 1


def test_quiet_burst_divisions(built):
    builder, system = built["skip"]
    burst = system.bursts[-1]
    bank = system.bank(burst)
    assert burst.threshold == 400
    assert any(32 <= power < 400 for power in bank.power)
    assert status(builder, 2, "fit_skip") == 0 and status(builder, 2, "fit_count") == 3
    for result in burst.fit.values():
        dividend = result.power_sum * 107922 + 2 * result.magnitude_sum
        assert 4 * result.magnitude_sum < 1 << 16
        assert dividend >> 16 & 1 == 0


def test_committed_cases_are_current(tmp_path, built):
    committed = gen_cases.CASES_DIR
    for name, (builder, system) in built.items():
        folder = tmp_path / name
        gen_cases.write_case(name, builder, system, folder)
        for file_name in FILES:
            assert (committed / name / file_name).is_file(), f"{name}/{file_name} is missing"
            assert filecmp.cmp(folder / file_name, committed / name / file_name, shallow=False), \
                f"{name}/{file_name} differs from the generator"


def test_loud_burst_needs_bit_2_of_the_tap_shift(built):
    builder, system = built["fullscale"]
    burst, = system.bursts
    assert burst.fitted and burst.tap_shift == 5
    for line in burst.lines:
        real, imag = tap_values(*system.spectrum(line), burst.tap_shift)
        assert max(abs(real).max(), abs(imag).max()) < 127
    assert status(builder, 1, "fit_count") == 1 and status(builder, 1, "fit_skip") == 0
    fitted = [burst.fit[channel].relative for channel in (1, 2, 3)]
    assert [status(builder, 1, f"prm_gain_{channel}") for channel in (1, 2, 3)] == [gain for gain, _, _ in fitted]

    # without bit 2 the taps saturate and every channel's set changes
    narrow = fit_burst(system.bank(replace(burst, tap_shift=1)), burst.threshold)
    assert all(narrow[channel].relative != fitted[channel - 1] for channel in (1, 2, 3))


def test_long_core_reset_holds_the_status(built):
    builder, system = built["resets"]
    start, first_taken = system.resets[-1]
    fit_check, held, after = checks(builder)[-3:]
    assert start + 100 <= held.cycle <= first_taken - 100
    assert held.data == fit_check.data and held.mask == fit_check.mask
    assert status(builder, 4, "fit_count") == 1 and status(builder, 4, "fit_cycles") == 10975
    assert [status(builder, 5, name) for name in ("fit_count", "fit_cycles", "prm_gain_1")] == [0, 0, 16384]
