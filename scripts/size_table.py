#!/usr/bin/env python3
"""Cells and area of each unit, from the size run of each level, as reStructuredText tables."""

import re
import sys
from pathlib import Path

# units by level: name, instances as shown, path below the top (the first match wins)
UNITS = {
    "azeq_chan": [
        ("twiddle multipliers", "u_fft/u_twiddle1 to 3", r"u_fft/u_twiddle[1-3]"),
        ("twiddle ROMs", "u_fft/u_twiddle1 to 3/u_rom", r"u_fft/u_twiddle[1-3]/u_rom"),
        ("butterflies and delays", "u_fft, other", r"u_fft(/.*)?"),
        ("coefficient CORDIC", "u_coef", r"u_coef(/.*)?"),
        ("correction", "u_correct", r"u_correct(/.*)?"),
        ("estimation tap", "u_tap", r"u_tap"),
        ("line framing", "u_framing", r"u_framing"),
        ("pin and parameter registers", "azeq_chan", r""),
    ],
    "azeq_top": [
        ("accumulator", "u_acc", r"u_acc(/.*)?"),
        ("fit: multipliers", "u_fit/u_multiplier_0, 1", r"u_fit/u_multiplier_[01]"),
        ("fit: cross sums", "u_fit/u_cross_sum", r"u_fit/u_cross_sum(/.*)?"),
        ("fit: CORDIC", "u_fit/u_cordic", r"u_fit/u_cordic(/.*)?"),
        ("fit: moments", "u_fit/u_moments", r"u_fit/u_moments(/.*)?"),
        ("fit: multiply-accumulate", "u_fit/u_solve/u_mac", r"u_fit/u_solve/u_mac(/.*)?"),
        ("fit: divider", "u_fit/u_solve/u_divider", r"u_fit/u_solve/u_divider(/.*)?"),
        ("fit: solver sequence", "u_fit/u_solve", r"u_fit/u_solve"),
        ("fit: smoothing state", "u_fit/u_state", r"u_fit/u_state(/.*)?"),
        ("fit: composition", "u_fit/u_compose", r"u_fit/u_compose(/.*)?"),
        ("fit: control", "u_fit", r"u_fit"),
        ("register ring", "u_ring", r"u_ring(/.*)?"),
        ("configuration and status", "u_cfg_core, u_sts_core", r"u_(cfg|sts)_core(/.*)?"),
        ("output stage", "u_out0 to 3", r"u_out[0-3]"),
        ("reset synchronizers", "u_core_reset_sync, u_ring_reset_sync, u_core_reset_ring_sync, u_ring_reset_core_sync", r"u_(core|ring)_reset_(ring_|core_)?sync"),
        ("top registers", "azeq_top", r""),
    ],
}

HEADER = ["instance", "cells", "area", "macros", "macro_area", "black_boxes"]
ROW = re.compile(r"(\S+) (\d+) (\d+\.\d+) (\d+) (\d+\.\d+) (\d+)")
TOTAL = re.compile(r"^\s*(\d+)\s+(\d+\.\d+) cells$", re.MULTILINE)


def fail(message):
    sys.exit(f"size_table: {message}")


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        fail(f"{path}: no header line")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        match = ROW.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        name, cells, area, macros, macro_area, boxes = match.groups()
        rows.append((name, int(cells), float(area), int(macros), float(macro_area), int(boxes)))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_total(path):
    text = path.read_text()
    before, found, hierarchy = text.partition("=== design hierarchy ===")
    match = TOTAL.search(hierarchy)
    if not found or not match:
        fail(f"{path}: no total of the design hierarchy")
    return int(match.group(1)), float(match.group(2))


def level_table(folder):
    rows = read_instances(folder / "instances.txt")
    top = rows[0][0].split("/")[0]
    if top not in UNITS:
        fail(f"{folder}: unknown level {top}")

    units = {unit: [shown, 0, 0.0] for unit, shown, pattern in UNITS[top]}
    macros = 0
    macro_area = 0.0
    boxes = 0
    for name, cells, area, macro_count, macro_sum, box_count in rows:
        level, separator, path = name.partition("/")
        if level != top:
            fail(f"{folder}: {name} is not below {top}")
        unit = next((unit for unit, shown, pattern in UNITS[top] if re.fullmatch(pattern, path)), None)
        if unit is None:
            fail(f"{folder}: no unit takes {name}")
        units[unit][1] += cells
        units[unit][2] += area
        macros += macro_count
        macro_area += macro_sum
        boxes += box_count

    empty = [unit for unit, (shown, cells, area) in units.items() if not cells]
    if empty:
        fail(f"{folder}: no cells in {', '.join(empty)}")

    # the instances must add up to the tool's own total, which counts macros and black boxes
    cells = sum(entry[1] for entry in units.values())
    area = sum(entry[2] for entry in units.values())
    total_cells, total_area = read_total(folder / "modules.txt")
    if cells + macros + boxes != total_cells or abs(area + macro_area - total_area) > 0.001 * len(rows):
        fail(f"{folder}: instances give {cells + macros + boxes} cells and {area + macro_area:.3f} um2, "
             f"the hierarchy total {total_cells} and {total_area:.3f}")
    return top, units, cells, area, macros, macro_area


def grid(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        texts = [text.ljust(width) if column < 2 else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(texts).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        fail("usage: size_table.py SIZE_FOLDER..")
    for argument in sys.argv[1:]:
        try:
            top, units, cells, area, macros, macro_area = level_table(Path(argument))
        except OSError as error:
            fail(str(error))
        body = [[unit, shown, f"{unit_cells:,}", f"{unit_area:,.0f}", f"{100 * unit_area / area:.1f}%"]
                for unit, (shown, unit_cells, unit_area) in units.items()]
        body.append(["standard cells", "", f"{cells:,}", f"{area:,.0f}", "100.0%"])
        body.append(["SRAM macros", "", f"{macros}", f"{macro_area:,.0f}", ""])
        print(f"``{top}``\n")
        print(grid(["unit", "instances", "cells", "area (um²)", "share"], body))
        print()


if __name__ == "__main__":
    main()
