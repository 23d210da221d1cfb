#!/usr/bin/env python3
import re
import sys

NAMES = ["STAGE", "IN_WIDTH", "OUT_WIDTH", "SHIFT", "ROTATE", "POSITION_WIDTH", "BANKS"]


def number(text):
    value = re.fullmatch(r"(?:\d*'[bdh])?([0-9a-fA-F_]+)", text.strip())
    if not value:
        sys.exit(f"stages.py: cannot read the value {text!r}")
    base = {"b": 2, "h": 16}.get(text.split("'")[1][0], 10) if "'" in text else 10
    return int(value[1].replace("_", ""), base)


# the banked stages of the FFT, one line each: instance, then the parameters in the order of NAMES
def banked_stages(text):
    found = []
    for match in re.finditer(r"\bazeq_fft_stage\s*#\s*\((.*?)\)\s*(\w+)\s*\(", text, re.S):
        parameters = {name: number(value) for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[1])}
        if parameters.get("BANKS", 1) <= 1:
            continue
        missing = [name for name in NAMES if name not in parameters]
        if missing:
            sys.exit(f"stages.py: {match[2]} does not set {', '.join(missing)}")
        found.append(" ".join([match[2]] + [str(parameters[name]) for name in NAMES]))
    if not found:
        sys.exit("stages.py: no banked stage found")
    return found


if __name__ == "__main__":
    print("\n".join(banked_stages(open(sys.argv[1]).read())))
