#!/usr/bin/env python3
import argparse
import os
import sys

HEADER = ["port", "direction", "setup", "hold"]
UNTIMED = {"constant", "no check", "none"}


def read_table(path, problems):
    if not os.path.exists(path):
        problems.append(f"{path}: missing")
        return None
    rows = {}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        problems.append(f"{path}: no header line")
        return None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[0] in rows:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        for value in fields[2:]:
            if value not in UNTIMED and number_of(value) is None:
                problems.append(f"{path}:{number}: unparsed slack '{value}'")
        rows[fields[0]] = fields[1:]
    if not rows:
        problems.append(f"{path}: no ports")
    return rows


def number_of(text):
    try:
        return float(text)
    except ValueError:
        return None


def compare(case, source, standalone, problems):
    largest = 0.0
    worst = {"setup": None, "hold": None}
    counts = {"timed": 0, "constant": 0, "no check": 0}
    if set(source) != set(standalone):
        problems.append(f"{case}: the port lists differ, {len(set(source) ^ set(standalone))} ports in one table only")
    for port in sorted(set(source) & set(standalone)):
        expected, found = source[port], standalone[port]
        if expected[1] in ("constant", "no check"):
            counts[expected[1]] += 1
        else:
            counts["timed"] += 1
        for index, side in ((1, "setup"), (2, "hold")):
            first, second = number_of(expected[index]), number_of(found[index])
            if first is not None and second is not None:
                largest = max(largest, abs(first - second))
                worst[side] = second if worst[side] is None else min(worst[side], second)
            if expected[index] != found[index]:
                problems.append(f"{case}: {port} {side} slack differs, {expected[index]} with the source SDC "
                                f"and {found[index]} with the standalone SDC")
    return counts, largest, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("tables", help="folder of MODE.CORNER.source.tsv and MODE.CORNER.standalone.tsv")
    parser.add_argument("cases", nargs="+", help="MODE.CORNER")
    args = parser.parse_args()

    problems = []
    rule = "====== ====== ====== ====== ======== ======== ========== =========== =========== ========"
    lines = [f"Port slack of {args.level} with the standalone SDC against the source SDC, in ns", "", rule,
             f"{'mode':<6} {'corner':<6} {'ports':>6} {'timed':>6} {'constant':>8} {'no check':>8} "
             f"{'difference':>10} {'worst setup':>11} {'worst hold':>11} {'result':<8}", rule]
    for case in args.cases:
        mode, corner = case.split(".")
        before = len(problems)
        source = read_table(os.path.join(args.tables, f"{case}.source.tsv"), problems)
        standalone = read_table(os.path.join(args.tables, f"{case}.standalone.tsv"), problems)
        if source is None or standalone is None:
            lines.append(f"{mode:<6} {corner:<6} {'':>6} {'':>6} {'':>8} {'':>8} {'':>10} {'':>11} {'':>11} {'missing':<8}")
            continue
        counts, largest, worst = compare(case, source, standalone, problems)
        shown = {side: "none" if value is None else f"{value:.6f}" for side, value in worst.items()}
        result = "agree" if len(problems) == before else "FAIL"
        lines.append(f"{mode:<6} {corner:<6} {len(source):>6} {counts['timed']:>6} {counts['constant']:>8} "
                     f"{counts['no check']:>8} {largest:>10.6f} {shown['setup']:>11} {shown['hold']:>11} {result:<8}")
    lines += [rule, ""]
    if problems:
        lines += [f"FAIL: {problem}" for problem in problems[:50]]
        if len(problems) > 50:
            lines.append(f"FAIL: and {len(problems) - 50} more")
    else:
        lines.append("Every port agrees to the printed digits in every mode and corner.")
    print("\n".join(line.rstrip() for line in lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
