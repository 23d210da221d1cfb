#!/usr/bin/env python3
"""Cells and area of routed netlists by the cause that put them there, from instance names.

Usage: cell_causes.py --lib LIBERTY NAME=NETLIST [NAME=NETLIST ...] [--out FILE]

The synthesized cells keep their generated names (_123_) and registers their RTL names; the
layout's stages name what they add (clock tree, repairs, hold, port buffers, planned trees,
spares). Fill, decap and tap cells are left out. A cell whose master the library does not hold
stops the script.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
AREA = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)|^\s*area\s*:\s*([\d.]+)', re.M)
LEFT_OUT = ("sg13g2_fill", "sg13g2_decap")

# first match wins
CAUSES = [
    ("spare cells", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_balance|core_clk_root|ring_clk_root|\w+_root\d)")),
    ("planned reset tree", re.compile(r"^reset_tree_")),
    ("planned scan-enable tree", re.compile(r"^scan_tree_")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|clone|gate_clone)")),
    ("slew, load and fanout repair", re.compile(r"^(load_slew|fanout|max_cap|wire)")),
    ("hold repair", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output|scan_\w*buffer|scan_out_\w*gate)")),
    ("tie cells", re.compile(r"^(tie_group|\w*tie)")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
]


def library_areas(path):
    areas, cell = {}, None
    with open(path) as handle:
        for match in AREA.finditer(handle.read()):
            if match.group(1):
                cell = match.group(1)
            elif cell and cell not in areas:
                areas[cell] = float(match.group(2))
    return areas


def cause(name, master):
    if master.startswith("RM_"):
        return "SRAMs"
    if "$_DFF" in name or "$_SDFF" in name:
        return "scan flip-flops" if "_sdf" in master else "plain flip-flops"
    if "lgcp" in master:
        return "clock gates"
    for label, pattern in CAUSES:
        if pattern.match(name):
            return label
    if re.fullmatch(r"_\d+_", name):
        return "synthesized logic"
    return "other named cells"


def tally(path, areas):
    counts, totals = {}, {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master.startswith(LEFT_OUT) or master.startswith("RM_"):
            continue
        if master not in areas:
            sys.exit(f"{path}: {name} is a {master}, which the library does not hold")
        label = cause(name, master)
        counts[label] = counts.get(label, 0) + 1
        totals[label] = totals.get(label, 0.0) + areas[master]
    if not counts:
        sys.exit(f"{path}: no cells read")
    return counts, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out")
    parser.add_argument("netlists", nargs="+", help="NAME=NETLIST")
    args = parser.parse_args()

    areas = library_areas(args.lib)
    named = [item.split("=", 1) for item in args.netlists]
    if any(len(pair) != 2 for pair in named):
        sys.exit("netlists are given as NAME=NETLIST")
    results = [(name, tally(path, areas)) for name, path in named]

    labels = sorted({label for _, (counts, _) in results for label in counts},
                    key=lambda label: -max(totals.get(label, 0) for _, (_, totals) in results))
    header = ["cause"] + [f"{name} {kind}" for name, _ in results for kind in ("cells", "um2")]
    rows = [[label] + [value for _, (counts, totals) in results
                       for value in (f"{counts.get(label, 0):,}", f"{totals.get(label, 0.0):,.0f}")]
            for label in labels]
    rows.append(["total"] + [value for _, (counts, totals) in results
                             for value in (f"{sum(counts.values()):,}", f"{sum(totals.values()):,.0f}")])
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
