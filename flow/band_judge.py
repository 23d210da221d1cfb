#!/usr/bin/env python3
"""Judge the paired routing trial: the old floorplan must overflow global routing in the band
between its two lowest banks, and the new one nowhere.

Usage: band_judge.py OLD_LOG NEW_LOG --out REPORT

Overflow is what the router reports as gcell edges with more wires than free tracks; its
location is the tightest area that it names. The band lies between the column's west edge and the
banks' east edge, at the height of the stack.
"""

import argparse
import re
import sys

BAND_X = (2806.0, 3509.0)
BAND_Y = (560.0, 1560.0)
HARD = re.compile(r"GRT-9016\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks, "
                  r"and (\d+) have more wires than free tracks; the tightest area is near \(([\d.]+), ([\d.]+)\)")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
FINISHED = re.compile(r"GRT-0014\] Routed nets")


def read(path):
    text = open(path).read()
    if not FINISHED.search(text):
        sys.exit("%s: global routing did not finish" % path)
    totals = [int(m.group(1)) for m in (TOTAL.match(line) for line in text.splitlines()) if m]
    if not totals:
        sys.exit("%s: no congestion total" % path)
    hard = HARD.findall(text)
    last = hard[-1] if hard else None
    return totals[-1], last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines, ok = [], True
    for label, path, want in (("old floorplan", args.old, True), ("new floorplan", args.new, False)):
        total, hard = read(path)
        edges = int(hard[2]) if hard else 0
        where = (float(hard[3]), float(hard[4])) if hard else None
        in_band = where is not None and BAND_X[0] <= where[0] <= BAND_X[1] and BAND_Y[0] <= where[1] <= BAND_Y[1]
        overflows = edges > 0 and in_band
        verdict = "as expected" if overflows == want else "NOT as expected"
        ok = ok and overflows == want
        lines.append("%s: %d tracks over capacity, %d edges with more wires than free tracks%s: %s" % (
            label, total, edges, " near (%.1f, %.1f) um" % where if where else "", verdict))
    lines.append("band routing test: %s" % ("PASS" if ok else "FAIL"))
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
