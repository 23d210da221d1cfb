#!/usr/bin/env python3
"""Compare the results of two builds of the same sources, byte for byte.

Usage: compare_builds.py BUILD_A BUILD_B --out REPORT

Each file named below must exist in both folders and be equal; the report lists the SHA-256 of
every file in both builds, and the script exits non-zero on any missing or differing file.
"""

import argparse
import hashlib
import sys
from pathlib import Path

FILES = [
    "azeq_chan/synth/netlist.v",
    "azeq_chan/final.def",
    "azeq_chan/final.v",
    "azeq_chan/final.gds",
    "azeq_top/synth/netlist.v",
    "azeq_top/final.def",
    "azeq_top/final.v",
    "azeq_top/final.gds",
    "eco/azeq_top/synth/netlist.v",
    "eco/azeq_top/final.def",
    "eco/azeq_top/final.v",
    "eco/azeq_top/final.gds",
]


def digest(path):
    if not path.is_file():
        return None
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    first, second = Path(args.first), Path(args.second)
    lines, faults = [], 0
    for name in FILES:
        a, b = digest(first / name), digest(second / name)
        if a is None or b is None:
            verdict = "MISSING in %s" % (first if a is None else second)
            faults += 1
        elif a != b:
            verdict = "DIFFERENT"
            faults += 1
        else:
            verdict = "same"
        lines.append("%-30s %-9s %s %s" % (name, verdict if verdict == "same" else verdict.split()[0],
                                          a or "-", b or "-"))
        if verdict.startswith("MISSING"):
            lines[-1] += "  (%s)" % verdict
    head = ["builds compared: %s and %s" % (first.resolve(), second.resolve()),
            "%-30s %-9s %s" % ("file", "verdict", "SHA-256 of the first build, then of the second"), ""]
    tail = ["", "repeatability: %s (%d of %d files differ or are missing)" %
            ("PASS" if faults == 0 else "FAIL", faults, len(FILES))]
    text = "\n".join(head + lines + tail) + "\n"
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
