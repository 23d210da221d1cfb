#!/usr/bin/env python3
"""Routed length by layer of every clock trunk of a level, with its rule.

Usage: trunk_report.py LEVEL DEF

A trunk is a clock net that reaches no clock pin of a register or memory, or a net of a designed
reset tree above its leaves, the root's net included. Exit status 1 when a
trunk has less than the required share of its length on the upper layers, lacks a rule of at
least twice the layer's own width and spacing, or is not routed, and when the DEF cannot be read.
"""

import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

UPPER_SHARE = 0.90
RULE_FACTOR = 2.0
PASS_INPUTS = ("A", "CLK")
PASS_OUTPUTS = ("X", "Y", "GCLK")
RESET_TREE_BUFFER = re.compile(r"reset_tree_(\d+)_\d+$")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def settings(level):
    script = ("source flow/settings/kit.tcl; source flow/settings/%s.tcl; "
              "foreach name {tech_lef clock_ports clock_repeater_masters clock_gate_masters partitions trunk_layers "
              "reset_tree_fanout} "
              "{ puts \"$name=[set $name]\" }" % level)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in text.splitlines())


def layer_rules(tech_lef):
    """Default width and least spacing of each routing layer, in microns."""
    rules = {}
    text = Path(tech_lef).read_text()
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if spacing is None:
            spacing = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
        rules[name] = (width, float(spacing.group(1)))
    return rules


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if match is None:
        sys.exit("the DEF has no %s section" % name)
    return match.group(1)


def wire_lengths(routing, units, net):
    """Length by layer of the wire statements of one net, in microns, and the taper length."""
    lengths = defaultdict(float)
    taper = 0.0
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in ROUTING_LAYERS:
            raise ValueError("net %s: unknown layer %s" % (net, layer))
        points = []
        tapered = False
        index = 1
        via_seen = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if via_seen:
                    raise ValueError("net %s: wire goes on after a via in one statement" % net)
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("TAPER", "VIRTUAL"):
                tapered = tapered or token == "TAPER"
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "SHAPE":
                index += 2
            else:
                via_seen = True
                index += 1
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / units
        lengths[layer] += length
        if tapered:
            taper += length
    return lengths, taper


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, def_path = sys.argv[1], sys.argv[2]
    values = settings(level)
    ports = values["clock_ports"].split()
    passing = values["clock_repeater_masters"].split() + values["clock_gate_masters"].split()
    partitions = values["partitions"].split()
    upper = ROUTING_LAYERS[ROUTING_LAYERS.index(values["trunk_layers"].split("-")[0]):]
    defaults = layer_rules(values["tech_lef"])

    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        masters[name] = master

    ndrs = {}
    rules_text = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for name, body in re.findall(r"- (\S+)(.*?)\n\s*;", rules_text.group(1) if rules_text else "", re.S):
        ndrs[name] = {layer: (int(width) / units, int(spacing) / units) for layer, width, spacing in
                      re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}

    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        head = entry.split("+ ROUTED", 1)[0]
        nets[match.group(1)] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", head),
            "rule": (re.search(r"\+ NONDEFAULTRULE (\S+)", head) or [None, None])[1],
            "routing": entry[len(head):],
        }
    outputs = defaultdict(list)
    for name, net in nets.items():
        for component, pin in net["pins"]:
            if pin in PASS_OUTPUTS:
                outputs[component].append(name)

    # clock network from the ports through buffers, inverters and clock gates
    kinds = {}
    stack = [name for name, net in nets.items() if any(c == "PIN" and p in ports for c, p in net["pins"])]
    if not stack:
        sys.exit("no net of the clock ports %s in %s" % (" ".join(ports), def_path))
    while stack:
        name = stack.pop()
        if name in kinds:
            continue
        kind = "trunk"
        for component, pin in nets[name]["pins"]:
            master = masters.get(component, "")
            if component == "PIN" or master in partitions:
                continue
            if any(Path(master).match(pattern) for pattern in passing):
                if pin in PASS_INPUTS:
                    stack.extend(outputs[component])
                elif pin not in PASS_OUTPUTS:
                    raise SystemExit("net %s reaches %s/%s, which is no clock pin" % (name, component, pin))
                continue
            kind = "leaf"
        kinds[name] = kind

    trunks = sorted(name for name, kind in kinds.items() if kind == "trunk")
    leaves = len(kinds) - len(trunks)

    # designed reset tree: every buffer's output above the leaves, and the root buffer's input
    reset_trunks = set()
    if int(values["reset_tree_fanout"]) > 0:
        pin_nets = {(component, pin): name for name, net in nets.items() for component, pin in net["pins"]}
        levels = {}
        for component in masters:
            match = RESET_TREE_BUFFER.match(component)
            if match:
                levels[component] = int(match.group(1))
        if not levels:
            sys.exit("the level asks for a reset tree, and %s has no buffer of one" % def_path)
        top_level = max(levels.values())
        for component, level in levels.items():
            if level > 0:
                reset_trunks.add(pin_nets[(component, "X")])
            if level == top_level:
                reset_trunks.add(pin_nets[(component, "A")])
        trunks += sorted(reset_trunks - set(trunks))
    faults = 0
    lowest = 1.0
    header = "%-36s %-13s %9s %6s  %s" % ("trunk", "rule (um)", "length", "upper", "by layer (um)")
    lines = [header]
    for name in trunks:
        net = nets[name]
        try:
            lengths, taper = wire_lengths(net["routing"], units, name)
        except (ValueError, IndexError) as error:
            print("unreadable routing: %s" % error)
            return 1
        total = sum(lengths.values())
        share = sum(lengths[layer] for layer in upper) / total if total else 0.0
        lowest = min(lowest, share)
        rule = ndrs.get(net["rule"]) if net["rule"] else None
        problems = []
        if total == 0.0:
            problems.append("not routed")
        if share < UPPER_SHARE:
            problems.append("%.1f%% on %s and above" % (100 * share, upper[0]))
        if rule is None:
            problems.append("no rule")
            rule_text = "none"
        else:
            used = [layer for layer in lengths if lengths[layer] > 0.0]
            narrow = [layer for layer in used if layer not in rule or
                      rule[layer][0] < RULE_FACTOR * defaults[layer][0] - 1e-6 or
                      rule[layer][1] < RULE_FACTOR * defaults[layer][1] - 1e-6]
            if narrow:
                problems.append("rule under %gx on %s" % (RULE_FACTOR, " ".join(narrow)))
            probe = upper[0] if upper[0] in rule else next(iter(rule))
            rule_text = "%.2f/%.2f" % rule[probe]
        layers = " ".join("%s %.1f" % (layer, lengths[layer]) for layer in ROUTING_LAYERS if lengths.get(layer))
        verdict = "" if not problems else "  FAIL: " + ", ".join(problems)
        lines.append("%-36s %-13s %9.1f %5.1f%%  %s%s" % (name, rule_text, total, 100 * share, layers, verdict))
        if taper > 0.0:
            lines.append("%-36s %-13s %9.1f        tapered at pins, default width" % ("", "", taper))
        faults += bool(problems)

    for line in lines:
        print(line)
    print("rule: width/spacing on %s; upper: share of the length on %s and above" % (upper[0], upper[0]))
    print("leaf nets (not judged): %d" % leaves)
    print("trunks: %d (%d of the reset tree), lowest upper share %.1f%%, failing: %d"
          % (len(trunks), len(reset_trunks), 100 * lowest, faults))
    return 1 if faults or not trunks else 0


if __name__ == "__main__":
    sys.exit(main())
