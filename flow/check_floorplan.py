#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DEF

The floorplan DEF and the scan swap DEF of the same folder give the regions and the
starting cell area. Exit status 1 on any violation.
"""

import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from scan_trace import Cell, Graph, Tracer, TraceError

UTILIZATION_TOLERANCE = 0.01
REPEATERS = re.compile(r"sg13g2_(buf|inv|dlygate)")
TIES = re.compile(r"sg13g2_tie(hi|lo)")
SCAN_IN_PIN = "SCD"
SCAN_OUT_PIN = "Q"


def tcl_settings(level):
    script = (
        "source flow/settings/kit.tcl; source flow/settings/%s.tcl; "
        "set out {}; foreach name [info vars] { if {[array exists $name] || $name in {out env}} continue; "
        "lappend out $name [set $name] }; puts [join $out \\x1f]" % level
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    fields = text.rstrip("\n").split("\x1f")
    settings = dict(zip(fields[0::2], fields[1::2]))
    for key, value in settings.items():
        parts = value.split()
        if len(parts) != 1:
            continue
        try:
            settings[key] = float(value)
        except ValueError:
            pass
    return settings


def tcl_list(text):
    return subprocess.run(["tclsh"], input="set value {%s}\nputs [join $value \\x1f]" % text,
                          capture_output=True, text=True, check=True).stdout.rstrip("\n").split("\x1f")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "blockages": [], "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    box = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = box

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (float(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + columns * step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pin = design["pins"].setdefault(match.group(1), {"layers": [], "points": [], "special": special,
                                                         "direction": direction.group(1).lower() if direction else None})
        if layer:
            pin["layers"].append(layer.group(1))
        if place:
            pin["points"].append((float(place.group(2)) / scale, float(place.group(3)) / scale))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1) if section else ""):
        design["regions"][match.group(1)] = [float(v) / scale for v in match.groups()[1:]]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"- PLACEMENT( \+ SOFT)?[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             section.group(1) if section else ""):
        design["blockages"].append((bool(match.group(1)), [float(v) / scale for v in match.groups()[1:]]))
    return design


def scan_graph(level, design, scan_masters, plain_masters, test_gate):
    """The DEF's connectivity as far as scan tracing needs it: flops, repeaters and test gates."""
    cells = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master in scan_masters:
            cells[name] = Cell("flop", [SCAN_IN_PIN], SCAN_OUT_PIN, clock="CLK")
        elif master in plain_masters:
            # a later stage of a shift register, whose chain runs through its data
            cells[name] = Cell("flop", ["D"], SCAN_OUT_PIN, clock="CLK")
        elif test_gate and master == test_gate:
            cells[name] = Cell("gate", ["A", "B"], "X")
        elif REPEATERS.match(master):
            inverting = master.startswith("sg13g2_inv")
            cells[name] = Cell("repeater", ["A"], "Y" if inverting else "X", inverting=inverting)
    graph = Graph(level)
    graph.cells = cells
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                graph.add_port(pin, net, design["pins"].get(pin, {}).get("direction"))
            elif instance in cells:
                graph.connect(instance, pin, net, "output" if pin == cells[instance].output else "input")
    return graph


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, def_path = sys.argv[1], Path(sys.argv[2])
    settings = tcl_settings(level)
    limits = tomllib.loads(Path("signoff/%s.limits.toml" % level).read_text())
    build = def_path.parent
    partitions = settings["partitions"].split()
    lefs = [settings["cell_lef"], settings["sram_lef"]]
    lefs += [build.parent / p / "abstract" / ("%s.lef" % p) for p in partitions]
    sizes = lef_sizes(lefs)
    sram = settings["sram_cell"]
    scan_masters = tcl_list(settings["scan_twins"])[1::2]
    plain_masters = tcl_list(settings["scan_twins"])[0::2]

    placed = read_def(def_path)
    floorplan = read_def(build / "floorplan.def")
    swapped = read_def(build / "scan_swap.def")
    check = Check()
    figures = {}

    for name, component in placed["components"].items():
        check.expect(component["status"] != "UNPLACED", "%s is not placed" % name)
    rows = floorplan["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + settings["row_height"]]
    die = placed["die"]
    macros = {n: c for n, c in placed["components"].items() if sizes.get(c["master"]) and
              (c["master"] == sram or c["master"] in partitions)}
    cells = {n: c for n, c in placed["components"].items() if n not in macros and c["x"] is not None}

    def cell_area(components):
        return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())

    # utilization of the placeable core: the core itself, or the column at the top
    if level == "azeq_top":
        soft = [box for is_soft, box in floorplan["blockages"] if is_soft]
        east = min(b[0] for b in soft if abs(b[2] - core[2]) < 1.0)
        banks = [footprint(c, sizes) for c in macros.values() if c["master"] == sram]
        column = [min(b[0] for b in banks), core[1], east, core[3]]
    else:
        column = core
    column_area = (column[2] - column[0]) * (column[3] - column[1])
    start_macros = [c for c in swapped["components"].values() if c["master"] == sram]
    start_cells = {n: c for n, c in swapped["components"].items()
                   if c["master"] != sram and c["master"] not in partitions}
    starting = (cell_area(start_cells) + sum(sizes[sram][0] * sizes[sram][1] for _ in start_macros)) / column_area
    inside_column = {n: c for n, c in cells.items() if inside((c["x"], c["y"]), column)}
    bank_area = sum(sizes[sram][0] * sizes[sram][1] for c in macros.values() if c["master"] == sram)
    placed_utilization = (cell_area(inside_column) + bank_area) / column_area
    figures["die_um"] = [round(die[2] - die[0], 2), round(die[3] - die[1], 2)]
    figures["core_um"] = [round(core[2] - core[0], 2), round(core[3] - core[1], 2)]
    figures["placeable_um"] = [round(column[2] - column[0], 2), round(column[3] - column[1], 2)]
    figures["starting_utilization"] = round(starting, 4)
    figures["placed_utilization"] = round(placed_utilization, 4)
    target = settings["target_utilization"]
    # A level may name a starting utilization that it accepts outside the tolerance, with its
    # reason; the check then reports it as a waived miss, and any other value still fails.
    waived = settings.get("utilization_waiver", "")
    if waived and abs(starting - target) > UTILIZATION_TOLERANCE:
        accepted, reason = waived.split(" ", 1)
        figures["utilization_waived"] = reason
        print("WAIVED starting utilization %.3f is not within %.2f of %.2f: %s" % (starting, UTILIZATION_TOLERANCE, target, reason))
        check.expect(abs(starting - float(accepted)) <= 0.002,
                     "starting utilization %.3f is not the waived %s" % (starting, accepted))
    else:
        check.expect(abs(starting - target) <= UTILIZATION_TOLERANCE,
                     "starting utilization %.3f is not within %.2f of %.2f" % (starting, UTILIZATION_TOLERANCE, target))
    if "aspect_ratio" in settings:
        ratio, tolerance = (float(v) for v in str(settings["aspect_ratio"]).split())
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        figures["aspect_ratio"] = round(aspect, 3)
        check.expect(abs(aspect - ratio) <= tolerance,
                     "outline is %.3f:1, not within %.2f of %.2f:1" % (aspect, tolerance, ratio))

    # region densities, the macro halos left out of each box
    halo = (settings["macro_halo_x"], settings["macro_halo_y"])
    keep_outs = {n: (lambda b: (b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]))(footprint(c, sizes))
                 for n, c in macros.items()}
    boxes = dict(floorplan["regions"])
    if level == "azeq_chan":
        east_edge = max(k[2] for k in keep_outs.values())
        boxes["east"] = [east_edge, core[1], core[2], core[3]]
    else:
        boxes["column"] = column
    limit = settings.get("max_region_density", 0.65)
    figures["regions"] = {}
    for name, box in boxes.items():
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, k) for k in keep_outs.values())
        used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                   if inside((c["x"], c["y"]), box))
        used += sum(overlap(box, footprint(macros[n], sizes)) for n in macros if macros[n]["master"] == sram
                    and level == "azeq_top")
        density = used / (free + (bank_area if level == "azeq_top" else 0.0))
        figures["regions"][name] = round(density, 4)
        check.expect(density <= limit, "region %s is %.1f%% full, over %.0f%%" % (name, 100 * density, 100 * limit))

    # keep-outs: halos, plain channels, and only repeaters outside the column (tie cells stay at the pins they tie)
    for name, component in cells.items():
        box = footprint(component, sizes)
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        for macro, keep_out in keep_outs.items():
            check.expect(not inside(centre, keep_out), "%s lies in the halo of %s" % (name, macro))
        for is_soft, blockage in placed["blockages"]:
            check.expect(is_soft or not inside(centre, blockage), "%s lies in a placement blockage" % name)
        if level == "azeq_top" and not inside((component["x"], component["y"]), column):
            check.expect(REPEATERS.match(component["master"]) or TIES.match(component["master"]),
                         "%s (%s) lies outside the column" % (name, component["master"]))

    # macro orientation and places
    if level == "azeq_chan":
        slots = tcl_list(settings["macro_slots"])
        for pattern, x in zip(slots[0::2], slots[1::2]):
            found = [n for n in macros if re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), n)]
            check.expect(len(found) == 1, "macro place %s holds %d macros" % (pattern, len(found)))
            for name in found:
                component = macros[name]
                check.expect(component["orient"] == "N", "%s is turned (%s), its pins must face south" %
                             (name, component["orient"]))
                check.expect(abs(component["x"] - float(x)) < 1.0, "%s is at x %.2f, not %s" % (name, component["x"], x))
                top = footprint(component, sizes)[3]
                check.expect(abs(top - core[3]) < 1.0, "%s is not on the north edge" % name)
    else:
        names = sorted((n for n in macros if macros[n]["master"] == sram), key=lambda n: [int(d) for d in re.findall(r"\d+", n)])
        wanted = tcl_list(settings["bank_orientations"])
        check.expect(len(names) == len(wanted), "%d banks for %d places" % (len(names), len(wanted)))
        for name, orientation in zip(names, wanted):
            orient = {"R0": "N", "MX": "FS"}[orientation]
            check.expect(macros[name]["orient"] == orient, "%s is %s, not %s" % (name, macros[name]["orient"], orient))
        chans = sorted((n for n in macros if macros[n]["master"] in partitions), key=lambda n: macros[n]["y"])
        for index, name in enumerate(chans):
            check.expect(name.endswith(str(index)), "%s is out of order from south to north" % name)
            check.expect(macros[name]["orient"] == "N", "%s is turned" % name)
            check.expect(abs(macros[name]["x"] - settings["west_margin"]) < 1.0, "%s is off the west margin" % name)

    # pin sides
    pins = {n: p for n, p in placed["pins"].items() if not p["special"]}
    for name, pin in pins.items():
        check.expect(bool(pin["points"]), "pin %s is not placed" % name)

    def side(point):
        if point[0] <= die[0] + 1.0:
            return "west"
        if point[0] >= die[2] - 1.0:
            return "east"
        if point[1] <= die[1] + 1.0:
            return "south"
        if point[1] >= die[3] - 1.0:
            return "north"
        return "inside"

    if level == "azeq_chan":
        west = tcl_list(settings["west_pins"])
        for name, pin in pins.items():
            wanted = "west" if any(re.fullmatch(w.replace("*", ".*"), name) for w in west) else "east"
            for point in pin["points"]:
                check.expect(side(point) == wanted, "pin %s is on the %s edge, not %s" % (name, side(point), wanted))
        clock_y = pins[settings["clock_port"]]["points"][0][1]
        check.expect(abs(clock_y - (die[1] + die[3]) / 2.0) < 2.0, "core_clk is not at mid-height")
    else:
        chans = {re.search(r"(\d+)$", n).group(1): footprint(c, sizes) for n, c in macros.items() if c["master"] in partitions}
        west_y = []
        for name, pin in pins.items():
            point = pin["points"][0]
            match = re.match(r"(in|out)(\d+)_", name)
            if match:
                box = chans[match.group(2)]
                wanted = "west" if match.group(1) == "in" else "east"
                check.expect(side(point) == wanted and box[1] <= point[1] <= box[3],
                             "pin %s is not on the %s edge beside its partition" % (name, wanted))
            elif name == settings["clock_port"]:
                check.expect(side(point) == "west", "core_clk is not on the west edge")
            elif name == settings["reset_port"]:
                check.expect(side(point) == "south", "core_rst_n is not on the south edge")
            else:
                check.expect(side(point) == "south" and column[0] <= point[0] <= column[2],
                             "pin %s is not on the south edge under the column" % name)
            if side(point) == "west":
                west_y.append(point[1])
        check.expect(pins[settings["clock_port"]]["points"][0][1] <= min(west_y), "core_clk is not the lowest west pin")
        south_x = [p["points"][0][0] for p in pins.values() if side(p["points"][0]) == "south"]
        check.expect(pins[settings["reset_port"]]["points"][0][0] <= min(south_x), "core_rst_n is not the west-most south pin")

    # routing layers against the limits
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        check.expect(order.index(highest) <= order.index(top_layer), "%s reach %s, over %s" % (key, highest, top_layer))
    for name, pin in pins.items():
        for layer in pin["layers"]:
            check.expect(order.index(layer) <= order.index(top_layer), "pin %s is on %s, over %s" % (name, layer, top_layer))
    supply_pins = [p for p in placed["pins"].values() if p["special"]]
    check.expect(bool(supply_pins), "no supply pins")
    for pin in supply_pins:
        for layer in pin["layers"]:
            check.expect(layer == supply_layer, "a supply pin is on %s, not %s" % (layer, supply_layer))

    # scan chains
    chains = tcl_list(settings["scan_chains"])
    ports = [p for group in chains[1::2] for p in tcl_list(group)]
    tracer = Tracer({level: scan_graph(level, placed, scan_masters, plain_masters, settings.get("scan_out_gate"))},
                    settings.get("test_mode_port"))
    first_stages = tcl_list(settings["sync_first_stages"])
    chained = set()
    figures["chains"] = {}
    for scan_in, scan_out in zip(ports[0::2], ports[1::2]):
        # a broken chain still counts the flops before the break
        try:
            traced = tracer.walk(level, scan_in)
            paths = traced.flops
            check.expect(traced.out == scan_out, "chain %s does not reach %s, it ends on %s" %
                         (scan_in, scan_out, traced.out))
        except TraceError as error:
            paths = error.flops
            check.expect(False, "chain %s does not reach %s: %s" % (scan_in, scan_out, error))
        chain = [path[0] for path in paths]
        check.expect(len(chain) <= settings["max_chain_length"],
                     "chain %s holds %d flops, over %d" % (scan_in, len(chain), settings["max_chain_length"]))
        if chain:
            check.expect(not any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), chain[-1]) for p in first_stages),
                         "chain %s ends on a synchronizer's first stage" % scan_in)
        chained.update(chain)
        figures["chains"][scan_in] = len(chain)
    flops = [n for n, c in placed["components"].items() if c["master"] in scan_masters]
    figures["scan_flops"] = len(flops)
    plain = [n for n, c in placed["components"].items() if c["master"] in plain_masters]
    figures["plain_flops"] = len(plain)
    check.expect(len(chained) == len(flops) + len(plain),
                 "%d of %d flops are in no chain" % (len(flops) + len(plain) - len(chained), len(flops) + len(plain)))

    print(json.dumps(figures, indent=1))
    for failure in check.failures[:40]:
        print("FAIL", failure)
    if check.failures:
        print("floorplan check: %d violations" % len(check.failures))
        return 1
    print("floorplan check: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
