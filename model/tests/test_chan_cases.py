import filecmp
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_chan_cases  # noqa: E402
from azeq.chan import output_words, tap_values, unpack_samples  # noqa: E402
from azeq.coef import IDENTITY  # noqa: E402
from azeq.fft import fft_bins  # noqa: E402
from azeq.partition import HELD, RUN, Ports  # noqa: E402

FILES = ["count.hex", "stim.hex", "exp.hex"]
WIDTHS = {"count.hex": 8, "stim.hex": 26, "exp.hex": 21}

# cycles from a beat at the pins to its tap and to its output beat, and from a line's
# first beat to the swap edge, without gaps
TAP_CYCLES = 274
OUTPUT_CYCLES = 278
SWAP_CYCLES = 260


@pytest.fixture(scope="module")
def built():
    return {name: gen_chan_cases.build(name) for name in gen_chan_cases.CASES}


def test_case_list():
    assert len(gen_chan_cases.CASES) <= 12
    assert all(name.startswith("chan_") for name in gen_chan_cases.CASES)


def test_written_format(tmp_path, built):
    _, rows, ports, _ = built["chan_gaps"]
    gen_chan_cases.write_case(rows, ports, tmp_path)
    lines = {name: (tmp_path / name).read_text().splitlines() for name in FILES}
    for name, text in lines.items():
        assert text and all(len(line) == WIDTHS[name] for line in text)
    assert [int(line, 16) for line in lines["count.hex"]] == [len(rows)]
    assert len(lines["stim.hex"]) == len(lines["exp.hex"]) == len(rows)
    assert all(int(line, 16) >> 101 == 0 for line in lines["stim.hex"])
    assert all(int(line, 16) >> 82 == 0 for line in lines["exp.hex"])


def test_outputs_in_reset_are_zero(built):
    for script, rows, ports, _ in built.values():
        held = [cycle for cycle, pins in enumerate(rows) if pins.reset != RUN]
        assert held and all(ports[cycle] == Ports() for cycle in held)
        assert all(rows[cycle].reset == HELD for cycle in range(gen_chan_cases.START_RESET))


def line_words(rows, start):
    return np.array([rows[start + beat].tdata for beat in range(256)])


def test_workload_against_line_model(built):
    """Valid beats and taps of the cycle model equal the line model's, at the stated latency."""
    script, rows, ports, partition = built["chan_workload"]
    loads = [script.loads[cycle] for cycle in sorted(script.loads)]
    params = {0: IDENTITY, 3: loads[0], 11: loads[1]}
    beats = [cycle for cycle, seen in enumerate(ports) if seen.out_tvalid]
    taps = [cycle for cycle, seen in enumerate(ports) if seen.tap_valid]
    assert len(beats) == len(taps) == 256 * len(script.starts)
    assert [edge for edge, _ in partition.swaps] == [script.starts[line] + SWAP_CYCLES for line in params]
    active = IDENTITY
    for line, start in enumerate(script.starts):
        active = params.get(line, active)
        real, imag = unpack_samples(line_words(rows, start))
        x_real, x_imag = fft_bins(real[None, :], imag[None, :])
        expected = output_words(x_real[0], x_imag[0], active)
        tap_real, tap_imag = tap_values(x_real[0], x_imag[0], 1)
        for position in range(256):
            cycle = beats[256 * line + position]
            seen = ports[cycle]
            assert cycle == start + position + OUTPUT_CYCLES
            assert (seen.out_tlast << 40 | seen.out_tuser << 32 | seen.out_tdata) == expected[position]
            cycle = taps[256 * line + position]
            seen = ports[cycle]
            assert cycle == start + position + TAP_CYCLES
            bin_index = seen.tap_bin
            assert seen.tap_data == (int(tap_imag[bin_index]) & 0xFF) << 8 | int(tap_real[bin_index]) & 0xFF
            assert seen.tap_first == (line in params) and not seen.tap_error
            assert seen.tap_last == (position == 255)


def test_load_lead(built):
    """Each swap takes the last set loaded since the last reset and at least two cycles
    before the swap edge, or the identity."""
    for script, rows, _, partition in built.values():
        for edge, taken in partition.swaps:
            last_reset = max(cycle for cycle, pins in enumerate(rows[:edge]) if pins.reset != RUN)
            loads = [cycle for cycle in script.loads
                     if last_reset < cycle <= edge - gen_chan_cases.LOAD_LEAD]
            assert taken == (script.loads[max(loads)] if loads else IDENTITY)
    script, _, _, partition = built["chan_swap"]
    late = [cycle for cycle in script.loads
            if any(edge - gen_chan_cases.LOAD_LEAD < cycle <= edge + 1 for edge, _ in partition.swaps)]
    assert len(late) == 3


def test_committed_cases_are_current(tmp_path, built):
    committed = gen_chan_cases.CASES_DIR
    for name, (_, rows, ports, _) in built.items():
        folder = tmp_path / name
        gen_chan_cases.write_case(rows, ports, folder)
        for file_name in FILES:
            assert (committed / name / file_name).is_file(), f"{name}/{file_name} is missing"
            assert filecmp.cmp(folder / file_name, committed / name / file_name, shallow=False), \
                f"{name}/{file_name} differs from the generator"
