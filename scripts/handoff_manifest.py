#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the package, one subfolder a level")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off reports, one subfolder a level")
    parser.add_argument("--out", required=True)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    lines = ["Hand-off manifest", "=================", "", f"Built from commit {commit()}.", ""]
    problems = []

    # sign-off of each level, on the GDS delivered
    rule = "========== ========== ==================================================="
    lines += [rule, f"{'level':<10} {'verdict':<10} sign-off report", rule]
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
        lines.append(f"{level:<10} {report['verdict'] + release:<10} report of {report['version']}, GDS SHA-256 {judged[0][:16] if judged else '?'}")
    lines += [rule, ""]

    # files
    rows = []
    for level in args.levels:
        folder = os.path.join(args.handoff, level)
        names = sorted(os.listdir(folder))
        if not names:
            problems.append(f"{level}: the package folder is empty")
        for name in names:
            path = os.path.join(folder, name)
            rows.append((f"{level}/{name}", os.path.getsize(path), sha256(path)))
    width = max(len(row[0]) for row in rows)
    rule = "=" * width + " ============ " + "=" * 64
    lines += [rule, f"{'file':<{width}} {'bytes':>12} SHA-256", rule]
    lines += [f"{name:<{width}} {size:>12} {digest}" for name, size, digest in rows]
    lines += [rule, ""]

    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        return 1
    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
