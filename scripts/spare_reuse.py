#!/usr/bin/env python3
"""Spares that a metal-only change took, against their use in the layout that the change started from."""
import argparse
import sys

from def_nets import Layout
from spare_list import spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the change's start layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and partition LEF")
    parser.add_argument("--cells", required=True, help="the change's cell table")
    parser.add_argument("--stage-used", help="the stage's own list of the spares used at its start")
    args = parser.parse_args()

    uses = spares(Layout(args.def_path, args.lef))
    used = {name for name, text in uses.items() if text}
    failures = 0

    if args.stage_used:
        stage = {line.split("\t")[0] for line in open(args.stage_used) if line.strip()}
        for name in sorted(stage ^ used):
            print(f"FAIL: {name} is {'used' if name in stage else 'free'} to the stage and "
                  f"{'used' if name in used else 'free'} by the DEF")
            failures += 1
        print(f"the stage and the DEF agree on {len(stage & used)} used spares" if not stage ^ used else
              "the stage and the DEF disagree on the used spares")

    taken = 0
    for line in open(args.cells):
        fields = line.rstrip("\n").split("\t")
        if not line.strip() or fields[0] == "connect":
            continue
        if len(fields) != 7:
            raise SystemExit(f"unreadable line in {args.cells}: {line.rstrip()}")
        gate, function, instance = fields[:3]
        taken += 1
        if instance not in uses:
            print(f"FAIL: {gate} ({function}) is on {instance}, which is no spare of the start layout")
            failures += 1
        elif uses[instance]:
            print(f"FAIL: {gate} ({function}) took {instance}, used at the start ({uses[instance]})")
            failures += 1
        else:
            print(f"free: {gate} ({function}) took {instance}")
    if taken == 0:
        raise SystemExit(f"no gate in {args.cells}")
    print(f"{taken} gates, {len(used)} spares used at the start, {failures} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
