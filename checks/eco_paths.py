#!/usr/bin/env python3
"""Endpoints of a metal-only change, for the timing of its paths before and after.

Usage: eco_paths.py endpoints ECO_CELLS OUT [--base]
       eco_paths.py table OUT BASE_SLOW BASE_FAST CHANGED_SLOW CHANGED_FAST

ECO_CELLS is the change's cell table (gates on spares, then the pins it moved). The endpoints
are the moved pins and the data input of every spare flop that the change used, each for setup
(max) and hold (min). The base has only the moved pins.
"""

import sys

from correlation import read_result as read


def table(out, base_slow, base_fast, slow, fast):
    before = {"slow": read(base_slow), "fast": read(base_fast)}
    after = {"slow": read(slow), "fast": read(fast)}
    rows = ["%-38s %-5s %-4s %9s %9s" % ("endpoint", "check", "corner", "before", "after")]
    for corner in ("slow", "fast"):
        for (side, pin), value in sorted(after[corner].items(), key=lambda item: (item[0][1], item[0][0])):
            old = before[corner].get((side, pin))
            rows.append("%-38s %-5s %-4s %9s %9.3f" % (pin, "setup" if side == "max" else "hold", corner,
                                                      "new" if old is None else
                                                      "constant" if old == float("inf") else "%.3f" % old,
                                                      value))
    open(out, "w").write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "table":
        return table(*sys.argv[2:])
    if len(sys.argv) not in (4, 5) or sys.argv[1] != "endpoints":
        sys.exit(__doc__)
    base = sys.argv[4:] == ["--base"]
    moved, flops = [], []
    with open(sys.argv[2]) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[0] == "connect":
                moved.append(fields[1])
            elif len(fields) >= 4 and fields[1] == "flop":
                flops.append(fields[2] + "/D")
    if not moved:
        sys.exit("no moved pins in %s" % sys.argv[1])
    with open(sys.argv[3], "w") as sink:
        for pin in moved + ([] if base else flops):
            for side in ("max", "min"):
                sink.write("%s %s\n" % (side, pin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
