#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from azeq.partition import HELD, PULSE, RUN, Pins, run  # noqa: E402
from azeq.stimulus import doppler_lines, imbalance, pack_words  # noqa: E402
from gen_cases import fullscale_patterns  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"
PREFIX = "chan_"

JUNK_BITS = 0xF000F000
DRAIN = 320
START_RESET = 4

# a prm_load at the pins this many cycles before the swap edge is the last that the swap uses
LOAD_LEAD = 2

# cycles from a line's first beat at the pins to the first cycle in which its first flag is
# inside stage 3's delay, which it leaves 32 slots later
STAGE3_ENTRY = 199

CASES = {}


def case(function):
    CASES[PREFIX + function.__name__] = function
    return function


class Script:
    """The partition's inputs cycle by cycle: the stream first, then events at set cycles."""

    def __init__(self, seed, tap_shift=4):
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.tdata = []
        self.tvalid = []
        self.tlast = []
        self.loads = {}
        self.syncs = {}
        self.resets = {}
        self.tap_shifts = {0: tap_shift}
        self.starts = []
        self.reset(0, START_RESET)
        self.idle(START_RESET)

    @property
    def cycle(self):
        return len(self.tdata)

    def idle(self, cycles, junk=True):
        for _ in range(cycles):
            self.tdata.append(int(self.rng.integers(0, 1 << 32)) if junk else 0)
            self.tvalid.append(0)
            self.tlast.append(int(junk and self.rng.random() < 0.2))

    def beat(self, word, last):
        self.tdata.append(int(word) | (int(self.rng.integers(0, 1 << 32)) & JUNK_BITS))
        self.tvalid.append(1)
        self.tlast.append(int(last))

    def line(self, samples, gaps=None, lasts=None):
        """samples: complex integers; gaps: beat -> idle cycles before it; lasts: beats
        with TLAST (default the final beat). Returns the cycle of the first beat."""
        words = pack_words(np.real(samples), np.imag(samples))
        lasts = (len(words) - 1,) if lasts is None else lasts
        gaps = gaps or {}
        start = None
        for index, word in enumerate(words):
            self.idle(gaps.get(index, 0))
            if start is None:
                start = self.cycle
            self.beat(word, index in lasts)
        self.starts.append(start)
        return start

    def reset(self, cycle, length):
        for offset in range(length):
            self.resets[cycle + offset] = HELD

    def pulse(self, cycle):
        self.resets[cycle] = PULSE

    def load(self, cycle, params):
        self.loads[cycle] = tuple(int(value) for value in params)

    def sync(self, cycle, count):
        self.syncs[cycle] = count

    def tap_shift(self, cycle, value):
        self.tap_shifts[cycle] = value

    def pins(self):
        """The partition's inputs. prm_* and sync_count carry random values outside
        their load cycles, and scan_in random bits throughout."""
        cycles = self.cycle
        junk = np.random.default_rng(self.seed + 1000)
        buses = junk.integers(0, 1 << 16, (cycles, 3))
        counts = junk.integers(0, 64, cycles)
        scan = junk.integers(0, 32, cycles)
        shift = self.tap_shifts[0]
        rows = []
        for cycle in range(cycles):
            shift = self.tap_shifts.get(cycle, shift)
            params = self.loads.get(cycle, tuple(int(value) for value in buses[cycle]))
            rows.append(Pins(tdata=self.tdata[cycle], tvalid=self.tvalid[cycle], tlast=self.tlast[cycle],
                             gain=params[0], phase=params[1], slope=params[2],
                             load=int(cycle in self.loads), tap_shift=shift,
                             sync_count=self.syncs.get(cycle, int(counts[cycle])),
                             sync_load=int(cycle in self.syncs), scan_in=int(scan[cycle]),
                             reset=self.resets.get(cycle, RUN)))
        return rows


def random_params(rng):
    return (int(rng.integers(0, 1 << 16)), int(rng.integers(0, 1 << 16)), int(rng.integers(0, 1 << 16)))


def scene(rng, lines, rms=400.0):
    return doppler_lines(rng, lines, [imbalance(1.0, 0.0, 0.0)] * 4, rms=rms, noise=0.05)[0]


def swaps(script):
    """Swap edges of the stream as it stands, which loads do not move."""
    _, partition = run(script.pins())
    return [edge for edge, _ in partition.swaps]


# cases

@case
def workload():
    script = Script(201, tap_shift=1)
    rng = script.rng
    samples = scene(rng, 16)
    sets = [random_params(rng), random_params(rng)]
    script.idle(20)
    for index in range(16):
        start = script.line(samples[index])
        if index == 1:
            script.sync(start + 100, 62)
            script.load(start + 50, sets[0])
        if index == 8:
            script.sync(start + 200, 61)
            script.load(start + 255, sets[1])
    script.idle(DRAIN)
    return script


@case
def gaps():
    script = Script(202, tap_shift=3)
    rng = script.rng
    samples = scene(rng, 10, rms=600.0)
    plans = [{1: 3, 100: 17, 255: 5}, {}, {64: 1, 65: 1, 66: 2, 200: 40},
             {index: 1 for index in range(1, 256, 2)}, {128: 300}, {}, {3: 9, 250: 2}, {}, {}, {2: 30}]
    between = [0, 7, 0, 1, 33, 0, 0, 2, 0, 0]
    starts = []
    for index, plan in enumerate(plans):
        script.idle(between[index])
        starts.append(script.line(samples[index], gaps=plan))

    # a new tap shift inside gaps, between lines and inside the long stall
    for step, cycle in enumerate(range(starts[1], script.cycle, 211)):
        script.tap_shift(cycle, step % 16)
    stall = starts[4] + 128
    script.tap_shift(stall + 100, 0)
    script.tap_shift(stall + 150, 15)
    script.tap_shift(stall + 200, 2)

    # line 5 starts a burst with a set loaded in the long stall, and line 8 one whose
    # swap waits in line 9's stall for the set loaded there
    script.sync(stall + 10, 63)
    script.sync(starts[7] + 100, 63)
    script.load(stall + 250, random_params(rng))
    script.idle(DRAIN)
    edges = swaps(script)
    script.load(edges[2] - 20, random_params(rng))
    script.load(edges[2] - LOAD_LEAD, random_params(rng))
    return script


@case
def framing():
    script = Script(203, tap_shift=2)
    rng = script.rng
    samples = scene(rng, 14, rms=500.0)
    script.idle(10)
    script.line(samples[0])

    # false TLAST on beat 100, and the next beat starts a line
    script.line(samples[1][:100], lasts=(99,))
    script.line(samples[1][100:])
    script.line(samples[2])

    # a 255-beat line, then a line without TLAST on its 256th beat whose further beats
    # are dropped up to a TLAST, with gaps and a TLAST without TVALID among them
    script.line(samples[3][:255])
    script.line(np.concatenate([samples[4], samples[5][:40]]), gaps={256: 3, 270: 1, 280: 6},
                lasts=(295,))
    script.line(samples[6])

    # a 256th beat without TLAST followed at once by a TLAST beat
    script.line(np.concatenate([samples[7], samples[8][:1]]), lasts=(256,))

    # one-beat lines, then short lines
    for length in (1, 1, 2, 3, 17, 64):
        script.idle(int(rng.integers(0, 3)))
        script.line(samples[9][:length])
    script.line(samples[10])

    # a bad line of count 0, whose set swaps, then sync_load in mid-line and in the cycle
    # of a line end, where the load wins
    before = script.line(samples[11][:121], lasts=(120,))
    script.sync(before + 60, 63)
    bad = script.line(samples[11][121:])
    script.line(samples[12])
    end = script.line(samples[13])
    script.sync(end + 255, 40)
    script.sync(end + 40, 5)
    script.line(samples[0])
    script.idle(DRAIN)
    script.load(bad, random_params(rng))
    return script


@case
def resets():
    script = Script(204, tap_shift=1)
    rng = script.rng
    samples = scene(rng, 16, rms=500.0)
    script.idle(5)
    starts = [script.line(samples[index]) for index in range(3)]

    # a pulse that no edge meets, while line 1 leaves the FFT and line 2 enters
    script.pulse(starts[2] + 60)

    # held reset inside a line, then a line whose first beat is the first one taken
    cut = script.line(samples[3][:120], lasts=())
    script.reset(cut + 100, 20)
    script.line(samples[4])
    script.line(samples[5])

    # a short reset while line 5's first flag is inside stage 3's delay, and time for the
    # pipeline to drain before the next reset
    script.reset(script.starts[-1] + STAGE3_ENTRY + 10, 2)
    script.idle(300)

    # reset in the cycle that shows a line error, found from the model below
    short = script.line(samples[6][:30])
    script.idle(40)
    script.line(samples[7])

    # a reset in a stall loses the pending set, and the next line of count 0 swaps to the
    # identity
    script.idle(30)
    stalled = script.line(samples[8], gaps={200: 60})
    script.load(stalled + 10, random_params(rng))
    script.reset(stalled + 230, 1)
    script.sync(stalled + 231, 63)
    script.idle(10)
    script.line(samples[9])
    script.line(samples[10])

    # back-to-back pulses and a held reset in a stall, then the rest of the line
    start = script.line(samples[11], gaps={50: 30})
    script.pulse(start + 60)
    script.pulse(start + 61)
    script.reset(start + 62, 3)
    script.tap_shift(start + 65, 3)
    script.line(samples[12])

    # a one-cycle reset between lines, with a set loaded in the first cycle after it
    script.reset(script.cycle, 1)
    script.idle(1)
    script.load(script.cycle, random_params(rng))
    script.line(samples[13])
    script.line(samples[14])
    script.idle(DRAIN)

    ports, _ = run(script.pins())
    errors = [cycle for cycle, seen in enumerate(ports) if seen.sts_line_error]
    script.pulse(min(cycle for cycle in errors if cycle > short))
    script.reset(min(cycle for cycle in errors if cycle > stalled), 2)
    return script


@case
def swap():
    script = Script(205, tap_shift=2)
    rng = script.rng
    samples = scene(rng, 18)

    # every second line has count 0; loads sit at various distances from the swap
    script.idle(8)
    for index in range(18):
        start = script.line(samples[index], gaps={30: 2} if index == 13 else None)
        if index % 2 == 0:
            script.sync(start + 128, 63)
    script.idle(DRAIN)
    edges = swaps(script)
    leads = [None, LOAD_LEAD + 1, LOAD_LEAD, LOAD_LEAD - 1, 0, -1, 40]
    for edge, lead in zip(edges[1:], leads):
        if lead is not None:
            script.load(edge - lead, random_params(rng))
    script.load(edges[7] - 200, random_params(rng))
    script.load(edges[8] - 300, (0, 32768, 32768))
    script.load(edges[9] - 100, random_params(rng))
    script.load(edges[9] - LOAD_LEAD, (65535, 0, 0))
    return script


@case
def fullscale():
    script = Script(206, tap_shift=0)
    rng = script.rng
    patterns = fullscale_patterns(rng)[:20]
    script.idle(3)
    for index, pattern in enumerate(patterns):
        start = script.line(pattern)
        if index % 3 == 0:
            script.sync(start + 17, 63)
        script.tap_shift(start + 64 * (index % 4), index % 5)
    script.idle(DRAIN)
    edges = swaps(script)
    gains = (65535, 65535, 49152, 65535, 32768, 65535, 16384)
    for edge, gain in zip(edges[1:], gains):
        script.load(edge - LOAD_LEAD - int(rng.integers(0, 200)),
                    (gain, int(rng.integers(0, 1 << 16)), int(rng.integers(0, 1 << 16))))
    return script


@case
def delay():
    script = Script(207, tap_shift=2)
    rng = script.rng
    samples = scene(rng, 18, rms=600.0)
    script.idle(6)
    script.line(samples[0])

    # Stalls of 1 to 5 cycles before four consecutive beats stop the banked delays once at
    # each count of their banks. The line before fills every stage, so the banks hold line data.
    for index, length in enumerate((1, 2, 3, 4, 5), start=1):
        first = int(rng.integers(16, 236))
        script.line(samples[index], gaps={first + beat: length for beat in range(4)})

    # A 2-cycle reset in mid-line after a full line, with the next line's first beat in the first
    # cycle after it. Each part line is one beat longer than the one before, so the last four
    # resets meet the banked delays at each count of their banks.
    for offset in range(5):
        script.line(samples[6 + 2 * offset])
        cut = script.line(samples[7 + 2 * offset][:102 + offset], lasts=())
        script.reset(cut + 100 + offset, 2)
    script.line(samples[16])
    script.idle(DRAIN)
    return script


# output

def stim_word(pins):
    word = pins.tdata & 0xFFFFFFFF
    word |= pins.tvalid << 32 | pins.tlast << 33
    word |= pins.gain << 34 | pins.phase << 50 | pins.slope << 66 | pins.load << 82
    word |= pins.tap_shift << 83 | pins.sync_count << 87 | pins.sync_load << 93
    word |= pins.scan_in << 94 | pins.reset << 99
    return word


def port_word(ports):
    word = ports.out_tdata | ports.out_tvalid << 32 | ports.out_tlast << 33 | ports.out_tuser << 34
    word |= ports.tap_valid << 42 | ports.tap_data << 43 | ports.tap_bin << 59
    word |= ports.tap_first << 67 | ports.tap_last << 68 | ports.tap_error << 69
    word |= ports.sts_line_error << 70 | ports.line_count << 71 | ports.scan_out << 77
    return word


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def build(name):
    script = CASES[name]()
    rows = script.pins()
    ports, partition = run(rows)
    return script, rows, ports, partition


def write_case(rows, ports, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "count.hex").write_text(hex_lines([len(rows)], 8))
    (folder / "stim.hex").write_text(hex_lines([stim_word(pins) for pins in rows], 26))
    (folder / "exp.hex").write_text(hex_lines([port_word(seen) for seen in ports], 21))


def main():
    parser = argparse.ArgumentParser(
        description="Write the partition testbench cases from the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    for name in names:
        _, rows, ports, partition = build(name)
        folder = arguments.out / name
        if folder.exists():
            shutil.rmtree(folder)
        write_case(rows, ports, folder)
        beats = sum(seen.out_tvalid for seen in ports)
        taps = sum(seen.tap_valid for seen in ports)
        print(f"{name}: {len(rows)} cycles, {beats} output beats, {taps} taps, "
              f"{len(partition.swaps)} swaps")


if __name__ == "__main__":
    main()
