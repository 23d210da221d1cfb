#!/usr/bin/env python3
"""Workload power of one level by cell group and by unit, from sign-off's power report."""

import argparse
import fnmatch
import hashlib
import json
import math
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# cells of each group, tried in the order of group_of
FILL_CELLS = ["sg13g2_fill_*", "sg13g2_decap_*", "*antenna*", "*tap*"]
SRAM_CELLS = ["RM_IHPSG13_*"]
FLOP_CELLS = ["*df*"]
GATE_CELLS = ["*lgcp*"]
REPEATER_CELLS = ["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*"]
KIT_CELLS = ["sg13g2_*"]
CLOCK_NAMES = ["clkbuf_*", "clkload*", "clock_balance_*"]

# rows of the group table
GROUPS = [
    "flip-flops",
    "clock gates",
    "clock network",
    "SRAMs",
    "hardened partitions",
    "other buffers and inverters",
    "other logic",
    "fill and antenna",
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def flow_settings(level):
    script = ("source flow/settings/kit.tcl; source flow/settings/%s.tcl; "
              "foreach name {cell_lef clock_ports clock_repeater_masters clock_gate_masters} "
              "{ puts \"$name=[set $name]\" }" % level)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read the flow settings of {level}: {result.stderr.strip()}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines())


def read_report(path):
    if not path.is_file():
        fail(f"{path}: no such report")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: figure["value"] for name, figure in power["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power check with figures ({error})")
    if power.get("status") != "pass":
        fail(f"{path}: the power check says {power.get('status')}")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no figure {name}")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    corner = re.search(r"corner (\S+)", total)
    if corner is None:
        fail(f"{path}: the power check names no corner")
    # what sign-off says it counted for each hardened block: its own run's figure, or the
    # configuration's macro_mw, which the notes do not repeat
    counted = {}
    for note in power.get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            counted[match.group(1)] = match.group(2)
        match = re.match(r"the power of (\S+) is only what Liberty and power.macro_mw state", note)
        if match:
            counted[match.group(1)] = None
    return report, figures, corner.group(1), counted


def read_instances(path):
    if not path.is_file():
        fail(f"{path}: no such instance report")
    rows = []
    with path.open() as lines:
        if next(lines, "").rstrip("\n").split("\t") != HEADER:
            fail(f"{path}: no header line")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: {fields[0]} has a total that is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def clock_network(def_path, settings, report):
    """Buffers and inverters between the clock ports and the clock pins, traced through clock gates."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from def_nets import Layout

    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    recorded = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if recorded and digest not in recorded:
        fail(f"{def_path} is not the layout that the report was made on")
    layout = Layout(def_path, [settings["cell_lef"]])
    port_nets = {pin: net for net, connections in layout.nets.items()
                 for instance, pin in connections if instance == "PIN"}
    repeaters = settings["clock_repeater_masters"].split()
    gates = settings["clock_gate_masters"].split()

    stack = []
    for port in settings["clock_ports"].split():
        if port not in port_nets:
            fail(f"{def_path}: no net on the clock port {port}")
        stack.append(port_nets[port])
    seen = set()
    found = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, ()):
            if instance == "PIN" or layout.direction(instance, pin) != "input":
                continue
            master = layout.masters.get(instance, "")
            if matches(master, repeaters):
                found.add(instance)
            elif not matches(master, gates):
                continue
            for output in layout.pins(instance, "output"):
                following = layout.pin_nets.get((instance, output))
                if following:
                    stack.append(following)
    if not found:
        fail(f"{def_path}: no clock buffer found from the ports {settings['clock_ports']}")
    return found


def group_of(name, cell, blocks, clock):
    if matches(cell, FILL_CELLS):
        return "fill and antenna"
    if cell in blocks:
        return "hardened partitions"
    if matches(cell, SRAM_CELLS):
        return "SRAMs"
    if not matches(cell, KIT_CELLS):
        fail(f"{name} is a {cell}, which is no kit cell, SRAM or partition given with --block")
    if matches(cell, FLOP_CELLS):
        return "flip-flops"
    if matches(cell, GATE_CELLS):
        return "clock gates"
    if matches(cell, REPEATER_CELLS):
        if name in clock or matches(name, CLOCK_NAMES):
            return "clock network"
        return "other buffers and inverters"
    return "other logic"


def unit_of(name, group, level, depth):
    """Hierarchical prefix of an instance name, counting module instances but not generate scopes."""
    if group == "fill and antenna":
        return "(fill and antenna cells)"
    if name.startswith("spare_"):
        return "(spare cells)"
    if group == "hardened partitions":
        return name
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        if group == "clock network":
            return "(clock network)"
        if group in ("flip-flops", "clock gates"):
            return level
        return "(no hierarchy)"
    kept = []
    count = 0
    for part in parts[:-1]:
        if count == depth:
            break
        kept.append(re.sub(r"\[\d+\]", "[*]", part))
        if not part.startswith("g_"):
            count += 1
    return ".".join(kept)


def add(totals, key, row):
    entry = totals.setdefault(key, [0, 0, [], [], [], []])
    entry[0] += 1
    if matches(row[1], FLOP_CELLS):
        entry[1] += 1
    for index in range(4):
        entry[2 + index].append(row[2 + index])


def table(title, first, totals, order, power_mw):
    header = [first, "cells", "flops", "internal mW", "switching mW", "leakage uW", "total mW", "share %"]
    lines = []
    for key in order:
        cells, flops, internal, switching, leakage, total = totals[key]
        total_mw = math.fsum(total) * 1e3
        figures = [math.fsum(internal) * 1e3, math.fsum(switching) * 1e3, math.fsum(leakage) * 1e6, total_mw,
                   100 * total_mw / power_mw]
        # a sum of rounding residues would print as -0.000
        lines.append([key, str(cells), str(flops)] + ["%.*f" % (places, round(value, places) + 0.0)
                      for places, value in zip((3, 3, 2, 3, 1), figures)])
    every = [sum(totals[key][0] for key in order), sum(totals[key][1] for key in order)] + \
        [math.fsum(value for key in order for value in totals[key][index]) for index in range(2, 6)]
    every_mw = every[5] * 1e3
    lines.append(["total", str(every[0]), str(every[1]), "%.3f" % (every[2] * 1e3), "%.3f" % (every[3] * 1e3),
                  "%.2f" % (every[4] * 1e6), "%.3f" % every_mw, "%.1f" % (100 * every_mw / power_mw)])
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [title, "", rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append(" ".join([line[0].ljust(widths[0])] +
                             [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]))
    text += [rule, ""]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", help="azeq_chan or azeq_top")
    parser.add_argument("reports", type=Path, help="the sign-off run's output folder")
    parser.add_argument("--report", type=Path, help="report.json, if not in the folder")
    parser.add_argument("--instances", type=Path, help="instances.tsv, if not in the folder's power/")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="the routed DEF, to find the clock network by its nets")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the report.json of its own run at the same corner")
    parser.add_argument("--depth", type=int, default=3, help="module levels of a unit (default 3)")
    parser.add_argument("--out", type=Path, help="write the tables to this file too")
    options = parser.parse_args()

    report_path = options.report or options.reports / "report.json"
    instances_path = options.instances or options.reports / "power" / "instances.tsv"
    report, figures, corner, counted = read_report(report_path)
    rows = read_instances(instances_path)
    power_mw = figures["power_mw"]

    blocks = {}
    for entry in options.block:
        cell, _, path = entry.partition("=")
        _, block_figures, block_corner, _ = read_report(Path(path))
        if block_corner != corner:
            fail(f"{path} is at the corner {block_corner}, the level's report at {corner}")
        if cell not in counted:
            fail(f"{report_path} does not say how it counts {cell}")
        printed = counted[cell]
        if printed is not None:
            places = len(printed.partition(".")[2])
            if abs(block_figures["power_mw"] - float(printed)) > 0.5 * 10 ** -places + 1e-9:
                fail(f"sign-off counted each {cell} at {printed} mW, and {path} gives "
                     f"{block_figures['power_mw']:.3f} mW")
        blocks[cell] = [block_figures[name] * 1e-3 for name in
                        ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
    for cell in counted:
        if cell not in blocks:
            fail(f"{report_path} counts {cell} with a run of its own: give that run with --block")

    settings = {}
    clock = set()
    if options.def_path:
        settings = flow_settings(options.level)
        clock = clock_network(options.def_path, settings, report)

    groups = {}
    units = {}
    parts = [[], [], []]
    for row in rows:
        name, cell = row[0], row[1]
        group = group_of(name, cell, blocks, clock)
        if group == "hardened partitions":
            if row[5] != 0.0:
                fail(f"{name} carries power of its own in the report, besides its run's")
            row = (name, cell, *blocks[cell])
        else:
            for index in range(3):
                parts[index].append(row[2 + index])
        add(groups, group, row)
        add(units, unit_of(name, group, options.level, options.depth), row)

    # the groups must give sign-off's own figures
    summed = math.fsum(math.fsum(entry[5]) for entry in groups.values()) * 1e3
    checks = [("power_mw", summed)]
    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        checks.append((name, math.fsum(parts[index]) * 1e3))
    for name, value in checks:
        if abs(value - figures[name]) > TOLERANCE_MW:
            fail(f"the instances add up to {value:.4f} mW of {name}, the report gives {figures[name]:.4f} mW")

    group_order = [group for group in GROUPS if group in groups]
    hierarchical = sorted(key for key in units if not key.startswith("(") and key != options.level)
    unit_order = ([options.level] if options.level in units else []) + hierarchical + \
        [key for key in ("(no hierarchy)", "(clock network)", "(spare cells)", "(fill and antenna cells)")
         if key in units]

    named = {name for name, cell, *_ in rows if matches(name, CLOCK_NAMES) and matches(cell, REPEATER_CELLS)}
    text = [f"{options.level}: {power_mw:.3f} mW at the corner {corner} (run {report.get('name', '?')}, "
            f"{len(rows)} instances).", ""]
    if options.def_path:
        line = (f"Clock network: {len(clock)} buffers and inverters traced from {settings['clock_ports']} "
                f"in {options.def_path.name}, {len(named)} named as clock buffers, {len(named - clock)} "
                "of those not traced.")
        if clock - named:
            line += " Traced but not named as a clock buffer: " + ", ".join(sorted(clock - named)) + "."
    else:
        line = (f"Clock network: {len(named)} buffers and inverters named as clock buffers, "
                "none traced since no DEF was given.")
    text += [line, ""]
    for cell, value in blocks.items():
        text += [f"Each {cell} counts with the {value[3] * 1e3:.3f} mW of its own run at {corner}, "
                 f"of which {value[2] * 1e6:.2f} uW is leakage.", ""]
    text += [f"The sums agree with the report's figures within {TOLERANCE_MW} mW.", ""]
    text += table("By group", "group", groups, group_order, power_mw)
    text += table("By unit", "unit", units, unit_order, power_mw)
    output = "\n".join(text)
    print(output)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(output + "\n")


if __name__ == "__main__":
    main()
