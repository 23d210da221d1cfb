#!/usr/bin/env python3
"""Spares that a metal-only change took, against their use in the layout that the change started from."""
import argparse
import sys

from def_nets import Layout
from spare_list import placed_cell, spares


def write_probes(layout, uses, folder):
    """Two changes of one flop each on the first free spare flop that the repairs resized: one
    placed at its data pin and one pinned to it. Each keeps the spare's own reset."""
    resized = sorted(name for name, text in uses.items() if not text and "SCD" in layout.pins(name, "input")
                     and placed_cell(name, layout.masters[name]) not in (None, layout.masters[name]))
    if not resized:
        raise SystemExit("no free spare flop of the start layout was resized, so there is nothing to probe")
    spare = resized[0]
    for kind, place in (("near", f"near={spare}/D"), ("pinned", f"spare={spare}")):
        with open(f"{folder}/{kind}.eco", "w") as output:
            output.write(f"resized_{kind} flop resized_{kind} resized_{kind}_d {spare}/RESET_B {place}\n")
    with open(f"{folder}/spare.txt", "w") as output:
        output.write(spare + "\n")
    print(f"probe spare {spare}: placed as {placed_cell(spare, layout.masters[spare])}, now {layout.masters[spare]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the change's start layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and partition LEF")
    parser.add_argument("--cells", help="the change's cell table")
    parser.add_argument("--stage-used", help="the stage's own list of the spares used at its start")
    parser.add_argument("--expect", action="append", default=[], metavar="GATE=INSTANCE",
                        help="a gate that must be on that spare")
    parser.add_argument("--probes", metavar="FOLDER", help="write changes on a resized spare flop, and stop")
    args = parser.parse_args()

    layout = Layout(args.def_path, args.lef)
    uses = spares(layout)
    if args.probes:
        write_probes(layout, uses, args.probes)
        return
    if not args.cells:
        parser.error("--cells is needed unless --probes is given")
    used = {name for name, text in uses.items() if text}
    expected = dict(item.split("=", 1) for item in args.expect)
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
        gate, function, instance, master = fields[:4]
        taken += 1
        if instance not in uses:
            print(f"FAIL: {gate} ({function}) is on {instance}, which is no spare of the start layout")
            failures += 1
        elif uses[instance]:
            print(f"FAIL: {gate} ({function}) took {instance}, used at the start ({uses[instance]})")
            failures += 1
        elif master != layout.masters[instance]:
            print(f"FAIL: {gate} ({function}) took {instance} as {master}, a {layout.masters[instance]} at the start")
            failures += 1
        else:
            print(f"free: {gate} ({function}) took {instance} ({master})")
        wanted = expected.pop(gate, instance)
        if wanted != instance:
            print(f"FAIL: {gate} ({function}) took {instance}, not {wanted}")
            failures += 1
    if taken == 0:
        raise SystemExit(f"no gate in {args.cells}")
    for gate, instance in expected.items():
        print(f"FAIL: no gate {gate} in {args.cells}, which should be on {instance}")
        failures += 1
    print(f"{taken} gates, {len(used)} spares used at the start, {failures} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
