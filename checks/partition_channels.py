#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def macro_sizes(lef_path):
    text = Path(lef_path).read_text()
    sizes = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_blocks(def_path, sizes):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{def_path} gives no distance units")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError(f"{def_path} has no components")
    blocks = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match or match.group(2) not in sizes:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise ValueError(f"{match.group(1)} is not placed")
        width, height = sizes[match.group(2)]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        blocks[match.group(1)] = (x, y, x + width, y + height)
    return blocks


def main():
    parser = argparse.ArgumentParser(description="widths of the plain channels between stacked partitions")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--limit", type=float, required=True, help="widest channel allowed, um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    if not sizes:
        sys.exit(f"no macro size in {arguments.lef}")
    blocks = placed_blocks(arguments.def_path, sizes)
    faults = []
    if len(blocks) < 2:
        faults.append(f"{len(blocks)} partitions placed, no channel to measure")

    lines = [f"plain channels between partitions, {arguments.def_path}", ""]
    lines.append(f"{'south':<10} {'north':<10} {'channel um':>10} {'overlap um':>10}")
    ordered = sorted(blocks.items(), key=lambda item: (item[1][1], item[1][0]))
    for (south, lower), (north, upper) in zip(ordered, ordered[1:]):
        channel = upper[1] - lower[3]
        overlap = min(lower[2], upper[2]) - max(lower[0], upper[0])
        lines.append(f"{south:<10} {north:<10} {channel:>10.2f} {overlap:>10.2f}")
        if overlap <= 0:
            faults.append(f"channel {south} to {north}: the partitions are not stacked")
        elif channel < 0:
            faults.append(f"channel {south} to {north}: the partitions overlap by {-channel:.2f} um")
        elif channel > arguments.limit + 1e-6:
            faults.append(f"channel {south} to {north}: {channel:.2f} um, over {arguments.limit:.1f} um")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append(f"partition channels: {'FAIL' if faults else 'PASS'}")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
