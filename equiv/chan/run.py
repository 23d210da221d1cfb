#!/usr/bin/env python3
"""Prove rewritten units of the partition that keep their registers equal to the RTL of an
earlier commit, unit by unit."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNITS = Path(__file__).resolve().parent / "units.json"


def checker():
    # the checker of the installed tools, the only unit_chan_check.sh under tools/
    found = sorted(ROOT.glob("tools/*/unit_chan_check.sh"))
    if len(found) != 1:
        sys.exit(f"run.py: expected one tools/*/unit_chan_check.sh, found {len(found)}")
    return found[0]


def file_list(side, folder, source):
    lines = [f"-G {name}={value}" for name, value in side["parameters"].items()]
    for name in side["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(source(name))
        lines.append(str(target))
    return "\n".join(lines) + "\n"


def run_unit(name, unit, work, candidate_root):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)

    baseline = unit["golden"]["commit"]

    def from_baseline(path):
        return subprocess.run(["git", "-C", str(ROOT), "show", f"{baseline}:{path}"],
                              check=True, capture_output=True).stdout

    # A unit whose ports changed later is proved at the commit of the change.
    candidate_commit = unit["candidate"].get("commit")

    def from_candidate(path):
        if candidate_commit:
            return subprocess.run(["git", "-C", str(ROOT), "show", f"{candidate_commit}:{path}"],
                                  check=True, capture_output=True).stdout
        return (candidate_root / path).read_bytes()

    (folder / "golden.f").write_text(file_list(unit["golden"], folder / "golden", from_baseline))
    (folder / "candidate.f").write_text(file_list(unit["candidate"], folder / "candidate", from_candidate))
    command = [str(checker()), str(folder), unit["clock"], unit["golden"]["top"], unit["candidate"]["top"]]
    where = f" of {candidate_commit}" if candidate_commit else ""
    print(f"== {name}: {unit['golden']['top']} of {baseline} against {unit['candidate']['top']}{where}", flush=True)
    return subprocess.run(command, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", help="units to check (default: all)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "equiv" / "units")
    parser.add_argument("--candidate", type=Path, default=ROOT,
                        help="folder that holds the candidate sources (default: the checkout)")
    arguments = parser.parse_args()

    units = json.loads(UNITS.read_text())
    names = arguments.units or list(units)
    failed = []
    for name in names:
        status = run_unit(name, units[name], arguments.work.resolve(), arguments.candidate.resolve())
        print(f"{name}: {'equal' if status == 0 else f'not proved (exit {status})'}")
        if status:
            failed.append(name)
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
