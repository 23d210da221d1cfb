#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DELAY = "rtl/azeq_fft_delay.sv"

# depth and banks of each banked delay: stages 3, 4 and 5
DELAYS = {32: 4, 16: 4, 8: 2}

COUNT_CLOCK = """  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;"""
GATE_ENABLE = ".enable      ((advance && count == COUNT_WIDTH'(b)) || !rst_n),"
GATE_TEST = ".test_enable (scan_en),"
BANK_RESET = """      if (!rst_n) begin
        bank[b] <= '0;"""
SELECT = "assign out_word = bank_last[count];"

# Each change is a text edit of the delay. {when} is true only in the delay (and bank) that
# the mutant hits, so the other instances run as written.
MECHANISMS = {
    "count_free": ("the count runs on the free clock, so it moves on in a stall", False, [
        (COUNT_CLOCK, """  logic count_clock;
  assign count_clock = ({when}) ? clk : stage_clk;

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;""")]),
    "select_next": ("the select reads the bank of count + 1", False, [
        (SELECT, "assign out_word = bank_last[({when}) ? COUNT_WIDTH'(count + COUNT_WIDTH'(1)) : count];")]),
    "select_previous": ("the select reads the bank of count - 1", False, [
        (SELECT, "assign out_word = bank_last[({when}) ? COUNT_WIDTH'(count - COUNT_WIDTH'(1)) : count];")]),
    "gate_rotated": ("every bank is clocked on the next bank's count", False, [
        (GATE_ENABLE, ".enable      ((advance && count == COUNT_WIDTH'(({when}) ? (b + 1) % BANKS : b)) || !rst_n),")]),
    "bank_no_reset": ("the bank keeps its words over a core reset", True, [
        (BANK_RESET, """      if (!rst_n) begin
        if (!({when}))
          bank[b] <= '0;""")]),
    "gate_shared": ("the bank is clocked on the next bank's count instead of its own", True, [
        (GATE_ENABLE, ".enable      ((advance && count == COUNT_WIDTH'(({when}) ? (b + 1) % BANKS : b)) || !rst_n),")]),
    "gate_no_advance": ("the bank's gate ignores advance, so the bank shifts in a stall at its count", True, [
        (GATE_ENABLE, ".enable      (((advance || ({when})) && count == COUNT_WIDTH'(b)) || !rst_n),")]),
    "gate_test_open": ("every bank gate is held open as in scan shift", False, [
        (GATE_TEST, ".test_enable (scan_en || ({when})),")]),
}


def mutants():
    """name, text of the delay, change"""
    original = (ROOT / DELAY).read_text()
    found = []
    for mechanism, (text, per_bank, edits) in MECHANISMS.items():
        for depth, banks in DELAYS.items():
            # with two banks, count - 1 and count + 1 are the same bank
            if mechanism == "select_previous" and banks == 2:
                continue
            for bank in range(banks) if per_bank else [None]:
                when = f"DEPTH == {depth}" + (f" && b == {bank}" if bank is not None else "")
                name = f"{mechanism}_d{depth}" + (f"_b{bank}" if bank is not None else "")
                found.append((name, edit(original, edits, when), text))
    return found


def null_mutants():
    """Each change once with {when} false: all must survive, as the unchanged delay does."""
    original = (ROOT / DELAY).read_text()
    return [(f"{mechanism}_none", edit(original, edits, "DEPTH == 0"), text)
            for mechanism, (text, _, edits) in MECHANISMS.items()]


def edit(original, edits, when):
    text = original
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"delay mutants: {DELAY} holds {text.count(old)} copies of the line to change:\n{old}")
        text = text.replace(old, new.replace("{when}", when))
    return text


def bench_setup():
    design = json.loads((ROOT / "designs" / "azeq_chan.json").read_text())
    files = design["files"]
    if DELAY not in files:
        raise SystemExit(f"delay mutants: {DELAY} is not among the partition's files")
    cases = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        if len(words) != 1 or not words[0].startswith("+case="):
            raise SystemExit(f"delay mutants: bench run '{plusargs}' is not a single +case=NAME")
        cases.append(words[0][len("+case="):])
    return files, design["bench"]["files"], cases


def verdict(output, case):
    """pass, killed or error, and the first failure line, from what the bench printed."""
    lines = output.splitlines()
    started = any(line.startswith(f"bench: case {case}, ") and "cycles, core_clk" in line for line in lines)
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if not started:
        return "error", "the bench did not start"
    if failures:
        return "killed", failures[0]
    if lines and lines[-1].strip() == "BENCH PASS":
        return "pass", ""
    return "error", "neither BENCH PASS nor BENCH FAIL at the end"


def run_case(template, sources, case, log_path, timeout):
    command = template.replace("@SOURCES@", " ".join(sources)).replace("@CASE@", case)
    try:
        result = subprocess.run(shlex.split(command), cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log_path.write_text(f"time-out after {timeout} s\n")
        return "error", f"time-out after {timeout} s"
    except OSError as error:
        log_path.write_text(f"{error}\n")
        return "error", str(error)
    log_path.write_text(result.stdout + result.stderr)
    status = result.returncode
    outcome, line = verdict(result.stdout, case)
    if outcome == "pass" and status != 0:
        return "error", f"BENCH PASS, but the simulator exited {status}"
    return outcome, line


def main():
    parser = argparse.ArgumentParser(description="Run the partition bench on hand-made mutants of the banked delay.")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with @SOURCES@ and @CASE@ in place of the sources and the case")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--null", action="store_true",
                        help="run each change on no delay instead; every one must then survive")
    parser.add_argument("--only", nargs="*", default=[], help="mutants to run (default: all)")
    arguments = parser.parse_args()

    files, bench_files, cases = bench_setup()
    chosen = null_mutants() if arguments.null else mutants()
    if arguments.only:
        unknown = set(arguments.only) - {name for name, _, _ in chosen}
        if unknown:
            parser.error(f"unknown mutants: {' '.join(sorted(unknown))}")
        chosen = [mutant for mutant in chosen if mutant[0] in arguments.only]
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # the unchanged design first, then each mutant on every case
    jobs = [("original", case, [str(ROOT / name) for name in files + bench_files]) for case in cases]
    for name, text, _ in chosen:
        folder = out / name
        folder.mkdir(exist_ok=True)
        (folder / "azeq_fft_delay.sv").write_text(text)
        sources = [str(folder / "azeq_fft_delay.sv") if file == DELAY else str(ROOT / file) for file in files]
        jobs += [(name, case, sources + [str(ROOT / file) for file in bench_files]) for case in cases]
    (out / "original").mkdir(exist_ok=True)

    def work(job):
        name, case, sources = job
        return job, run_case(arguments.simulate, sources, case, out / name / f"{case}.log", arguments.timeout)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(work, jobs))
    outcome = {(name, case): result for (name, case, _), result in results}

    report = []
    problems = 0
    for case in cases:
        state, line = outcome[("original", case)]
        if state != "pass":
            report.append(f"ERROR original {case}: {state} {line}")
            problems += 1
    report.append(f"{'mutant':28} {'verdict':9} killed by")
    survivors = 0
    killed = 0
    for name, _, text in chosen:
        states = [(case, *outcome[(name, case)]) for case in cases]
        errors = [f"{case}: {line}" for case, state, line in states if state == "error"]
        killers = [case for case, state, _ in states if state == "killed"]
        if errors:
            state = "ERROR"
            problems += 1
        elif killers:
            state = "killed"
            killed += 1
        else:
            state = "SURVIVED"
            survivors += 1
        report.append(f"{name:28} {state:9} {' '.join(killers) if killers else '-'}")
        for error in errors:
            report.append(f"    error in {error}")
    for name, _, text in chosen:
        first = [f"{case}: {line}" for case in cases
                 for state, line in [outcome[(name, case)]] if state == "killed"]
        report.append(f"{name}: {text}")
        for line in first:
            report.append(f"    {line}")
    report.append(f"delay mutants: {killed} killed, {survivors} survived, {problems} could not be judged, "
                  f"{len(cases)} cases")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if survivors or problems else 0


if __name__ == "__main__":
    sys.exit(main())
