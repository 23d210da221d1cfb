#!/usr/bin/env python3
"""Correlation of the flow's slack with sign-off's on the worst endpoints of a level.

  correlation.py endpoints TSV COUNT OUT     the COUNT worst setup-side and hold-side endpoints
  correlation.py table LEVEL CORNER TSV OUT RESULT...   one row an endpoint, one column a result
  correlation.py slews LEVEL OUT REFERENCE OTHER        transition ratio of the 20 worst pins a kind

TSV is sign-off's timing facts of one mode and corner; each RESULT file holds "side name slack"
lines from checks/correlation.tcl, labelled LABEL=FILE.
"""

import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit("unreadable slack line in %s: %s" % (path, line.strip()))
            side, check, value, name = fields[1], fields[2], float(fields[4]), fields[5]
            key = (side, name)
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, check)
    if not slacks:
        sys.exit("no slack lines in %s" % path)
    return slacks


def worst(slacks, side, count):
    named = sorted((value, name) for (s, name), (value, _) in slacks.items() if s == side)
    if len(named) < count:
        sys.exit("only %d %s endpoints" % (len(named), side))
    return [name for _, name in named[:count]]


def read_result(path):
    values = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 3:
                sys.exit("unreadable result line in %s: %s" % (path, line.strip()))
            values[(fields[0], fields[1])] = float(fields[2])
    return values


def main(argv):
    if len(argv) >= 4 and argv[0] == "endpoints":
        tsv, count, out = argv[1], int(argv[2]), argv[3]
        slacks = signoff_slacks(tsv)
        with open(out, "w") as sink:
            for side in ("max", "min"):
                for name in worst(slacks, side, count):
                    sink.write("%s %s\n" % (side, name))
        return 0
    if len(argv) >= 6 and argv[0] == "table":
        level, corner, tsv, out = argv[1:5]
        labels, results = [], []
        for item in argv[5:]:
            label, path = item.split("=", 1)
            labels.append(label)
            results.append(read_result(path))
        slacks = signoff_slacks(tsv)
        keys = list(results[0])
        for result in results[1:]:
            if set(result) != set(keys):
                sys.exit("the results name different endpoints")
        rows = []
        for side, name in keys:
            if (side, name) not in slacks:
                sys.exit("sign-off has no %s slack at %s" % (side, name))
            signoff, check = slacks[(side, name)]
            rows.append((side, check, name, signoff, [r[(side, name)] for r in results]))
        with open(out, "w") as sink:
            sink.write("%s, %s corner: slack (ns) of sign-off's 20 worst endpoints a side\n\n" % (level, corner))
            head = ["side", "check", "endpoint", "sign-off"] + ["%s" % l for l in labels] + \
                   ["%s - sign-off" % l for l in labels]
            sink.write("\t".join(head) + "\n")
            for side, check, name, signoff, values in rows:
                sink.write("\t".join([side, check, name, "%.3f" % signoff] + ["%.3f" % v for v in values] +
                                     ["%+.3f" % (v - signoff) for v in values]) + "\n")
            sink.write("\n")
            for side in ("max", "min"):
                chosen = [r for r in rows if r[0] == side]
                for index, label in enumerate(labels):
                    gaps = [r[4][index] - r[3] for r in chosen]
                    sink.write("%s %s: %s - sign-off from %+.3f to %+.3f, mean %+.3f; worst sign-off %.3f, worst %s %.3f\n" % (
                        level, side, label, min(gaps), max(gaps), sum(gaps) / len(gaps),
                        min(r[3] for r in chosen), label, min(r[4][index] for r in chosen)))
        return 0
    if len(argv) == 5 and argv[0] == "slews":
        level, out, reference, other = argv[1:5]
        slews = [read_slews(reference), read_slews(other)]
        if set(slews[0]) != set(slews[1]):
            sys.exit("the slew lists name different pins")
        with open(out, "w") as sink:
            for kind in ("clock", "data"):
                pins = sorted((v, p) for (k, p), v in slews[0].items() if k == kind)[-20:]
                if len(pins) < 20:
                    sys.exit("only %d %s pins" % (len(pins), kind))
                ratios = [v / slews[1][(kind, p)] for v, p in pins]
                sink.write("%s %s: worst pin %s %.3f ns on sign-off's RC, %.3f on the router's; "
                           "ratio over the 20 worst from %.3f to %.3f\n" % (
                               level, kind, pins[-1][1], pins[-1][0], slews[1][(kind, pins[-1][1])],
                               min(ratios), max(ratios)))
        return 0
    sys.exit(__doc__)


def read_slews(path):
    values = read_result(path)
    if not values:
        sys.exit("no slews in %s" % path)
    return values


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
