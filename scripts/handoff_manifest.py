#!/usr/bin/env python3
import argparse
import hashlib
import io
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


def table(header, rows, right=()):
    """A simple table, each column as wide as its widest entry."""
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(text.rjust(width) if column in right else text.ljust(width)
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def markup_problems(text, source):
    """The warnings and errors that docutils reports on a reStructuredText document, such as a
    malformed table. Without docutils nothing can be checked, and that is a problem as well."""
    try:
        import docutils.core
    except ImportError:
        return [f"{source}: docutils is not installed, so the markup cannot be checked"]
    stream = io.StringIO()
    docutils.core.publish_doctree(text, source_path=source, settings_overrides={
        "report_level": 2, "halt_level": 5, "warning_stream": stream,
        "file_insertion_enabled": False, "raw_enabled": False})
    report = stream.getvalue()
    messages = re.findall(r"^.*:\d+: \((?:WARNING|ERROR|SEVERE)/\d\) .*$", report, re.M)
    if report.strip() and not messages:
        messages = [f"{source}: unread docutils report: {report.strip().splitlines()[0]}"]
    return messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", help="folder of the package, one subfolder a level")
    parser.add_argument("--signoff", help="folder of the sign-off reports, one subfolder a level")
    parser.add_argument("--out")
    parser.add_argument("--check", nargs="+", metavar="RST", help="only check the markup of these documents")
    parser.add_argument("levels", nargs="*")
    args = parser.parse_args()

    if args.check:
        problems = [problem for path in args.check for problem in markup_problems(open(path).read(), path)]
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        print(f"{len(args.check)} documents, {len(problems)} markup problems")
        return 1 if problems else 0
    if not (args.handoff and args.signoff and args.out and args.levels):
        parser.error("--handoff, --signoff, --out and the levels are needed")

    lines = ["Hand-off manifest", "=================", "", f"Built from commit {commit()}.", ""]
    problems = []

    # sign-off of each level, on the GDS delivered
    rows = []
    for level in args.levels:
        report_path = os.path.join(args.signoff, level, "report.json")
        gds = os.path.join(args.handoff, level, f"{level}.gds")
        if not os.path.exists(report_path):
            problems.append(f"{level}: no sign-off report at {report_path}")
            continue
        report = json.load(open(report_path))
        judged = [value for key, value in report.get("inputs", {}).items() if key.endswith(f"{level}/final.gds")]
        if not judged:
            problems.append(f"{level}: the sign-off report names no GDS")
        elif judged[0] != sha256(gds):
            problems.append(f"{level}: the sign-off report judged another GDS than the one delivered")
        release = ", release" if report.get("release") else ""
        rows.append((level, report["verdict"] + release,
                     f"report of {report['version']}, GDS SHA-256 {judged[0][:16] if judged else '?'}"))
    lines += table(("level", "verdict", "sign-off report"), rows)

    # files
    rows = []
    package = []
    for level in args.levels:
        folder = os.path.join(args.handoff, level)
        names = sorted(os.listdir(folder))
        if not names:
            problems.append(f"{level}: the package folder is empty")
        for name in names:
            path = os.path.join(folder, name)
            rows.append((f"{level}/{name}", str(os.path.getsize(path)), sha256(path)))
            if name.endswith(".rst"):
                package.append(path)
    lines += table(("file", "bytes", "SHA-256"), rows, right=(1,))

    # the manifest and the package's documents must read as reStructuredText
    problems += markup_problems("\n".join(lines), args.out)
    for path in package:
        problems += markup_problems(open(path).read(), path)

    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        return 1
    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
