#!/usr/bin/env python3
"""A map of a level's layout as a PNG: macros, standard cells, marked instances and the global
router's overflow.

Usage: layout_map.py DEF LEF... --out PNG [--congestion REPORT] [--mark REGEX=RRGGBB ...]
                     [--window X1 Y1 X2 Y2] [--scale UM_PER_PIXEL]

The LEFs give the macros' sizes. REPORT is the router's congestion report (one entry a gcell edge
over capacity). Each --mark draws the instances whose names match REGEX as squares of that colour,
the later marks over the earlier.
"""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (24, 24, 32)
CORE = (48, 48, 64)
MACRO = (110, 110, 130)
OUTLINE = (200, 200, 220)
STDCELL = (70, 70, 92)
# overflow of a gcell, in tracks: 1 to 2, 3 to 5, 6 to 9, 10 and more
LEVELS = ((1, (255, 230, 60)), (3, (255, 150, 30)), (6, (240, 60, 30)), (10, (255, 0, 255)))


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    units, die, macros, cells = None, None, [], []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit("no units in %s" % path)
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("no die area in %s" % path)
    die = [int(v) / units for v in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            continue
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        if fields[2] not in sizes:
            cells.append((fields[1].replace("\\", ""), fields[2], x, y))
            continue
        w, h = sizes[fields[2]]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((x, y, x + w, y + h))
    return die, macros, cells


def read_overflow(path):
    cells = {}
    box = re.compile(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")
    over = re.compile(r"congestion:(\d+)")
    count = None
    with open(path) as source:
        for line in source:
            found = over.search(line)
            if found:
                count = int(found.group(1))
                continue
            found = box.search(line)
            if found:
                if count is None:
                    sys.exit("a gcell without its overflow in %s" % path)
                key = tuple(float(v) for v in found.groups())
                cells[key] = cells.get(key, 0) + count
                count = None
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[row * width:(row + 1) * width] for v in rgb)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as sink:
        sink.write(b"\x89PNG\r\n\x1a\n")
        sink.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        sink.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        sink.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--mark", action="append", default=[])
    parser.add_argument("--cells", action="store_true", help="draw every standard cell dimly")
    parser.add_argument("--window", nargs=4, type=float)
    parser.add_argument("--scale", type=float, default=4.0)
    args = parser.parse_args()

    die, macros, placed = read_def(args.def_file, macro_sizes(args.lefs))
    cells = read_overflow(args.congestion) if args.congestion else {}
    marks = []
    for item in args.mark:
        pattern, _, color = item.rpartition("=")
        if len(color) != 6:
            sys.exit("a mark is REGEX=RRGGBB: %s" % item)
        marks.append((re.compile(pattern), tuple(int(color[i:i + 2], 16) for i in (0, 2, 4))))
    x1, y1, x2, y2 = args.window or die
    width, height = int((x2 - x1) / args.scale), int((y2 - y1) / args.scale)
    pixels = [BACKGROUND] * (width * height)

    def paint(box, color, outline=None):
        bx1 = max(0, int((box[0] - x1) / args.scale))
        bx2 = min(width, int((box[2] - x1) / args.scale) + 1)
        by1 = max(0, int((y2 - box[3]) / args.scale))
        by2 = min(height, int((y2 - box[1]) / args.scale) + 1)
        for row in range(by1, by2):
            for col in range(bx1, bx2):
                edge = row in (by1, by2 - 1) or col in (bx1, bx2 - 1)
                pixels[row * width + col] = outline if (outline and edge) else color

    paint(die, CORE)
    for box in macros:
        paint(box, MACRO, OUTLINE)
    if args.cells:
        for name, master, x, y in placed:
            paint((x, y, x, y), STDCELL)
    counts = [0] * len(marks)
    for index, (pattern, color) in enumerate(marks):
        size = 1.5 * args.scale
        for name, master, x, y in placed:
            if pattern.search(name):
                counts[index] += 1
                paint((x - size, y - size, x + size, y + size), color)
    total = 0
    for box, count in sorted(cells.items()):
        total += count
        color = None
        for floor, rgb in LEVELS:
            if count >= floor:
                color = rgb
        paint(box, color)
    write_png(args.out, width, height, pixels)
    print("layout map: %d gcells over capacity, %d tracks in all, %d macros, marks %s, %s" %
          (len(cells), total, len(macros), " ".join("%s:%d" % (m[0].pattern, c) for m, c in zip(marks, counts)) or "none",
           args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
