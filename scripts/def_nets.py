"""Connectivity of a routed DEF, with pin directions from the cell LEF."""
import re
from collections import defaultdict
from pathlib import Path

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
MAX_DEPTH = 64


def read_lef(path):
    """Pin directions of every macro in a LEF (input, output or inout), and the macros of class BLOCK."""
    directions = defaultdict(dict)
    blocks = set()
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "BLOCK"] and macro and pin is None:
            blocks.add(macro)
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and macro and pin:
            directions[macro][pin] = words[1].rstrip(";").lower()
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    if not directions:
        raise SystemExit(f"no pin directions in {path}")
    return directions, blocks


class Layout:
    def __init__(self, def_path, lef_paths):
        text = Path(def_path).read_text()
        self.directions = {}
        self.blocks = set()
        for path in lef_paths:
            directions, blocks = read_lef(path)
            self.directions.update(directions)
            self.blocks |= blocks
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        self.masters = {}
        self.places = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"no components in {def_path}")
        for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section.group(1), re.M):
            name, master, rest = match.groups()
            self.masters[name] = master
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                self.places[name] = (int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                                     place.group(3))

        self.ports = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        for entry in (section.group(1) if section else "").split(";\n"):
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            if match:
                self.ports[match.group(1)] = direction.group(1).lower() if direction else None

        self.nets = {}
        self.pin_nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"no nets in {def_path}")
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            head = re.split(r"\+ (?:ROUTED|USE|SOURCE|NONDEFAULTRULE)", entry, maxsplit=1)[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[match.group(1)] = connections
            for instance, pin in connections:
                self.pin_nets[(instance, pin)] = match.group(1)

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin)
        return self.directions.get(self.masters.get(instance), {}).get(pin)

    def pins(self, instance, direction):
        return [pin for pin, kind in self.directions.get(self.masters[instance], {}).items() if kind == direction]

    def driver(self, net):
        """The instance pin or input port that drives a net, as (instance, pin), or None."""
        for instance, pin in self.nets.get(net, ()):
            if instance == "PIN" and self.ports.get(pin) == "input":
                return instance, pin
            if instance != "PIN" and self.direction(instance, pin) == "output":
                return instance, pin
        return None

    def loads(self, net):
        """Output ports and the input pins of cells with an output (so no antenna diode) on a net."""
        found = []
        for instance, pin in self.nets.get(net, ()):
            if instance == "PIN" and self.ports.get(pin) == "output":
                found.append((instance, pin))
            elif instance != "PIN" and self.direction(instance, pin) == "input" and self.pins(instance, "output"):
                found.append((instance, pin))
        return found

    def repeater(self, instance):
        return instance != "PIN" and REPEATER.match(self.masters.get(instance, "")) is not None

    def output_net(self, instance):
        outputs = self.pins(instance, "output")
        return self.pin_nets.get((instance, outputs[0])) if len(outputs) == 1 else None

    def source(self, net):
        """What drives a net behind buffers and inverters: (instance, pin, inverted), with PIN for a port."""
        inverted = False
        for _ in range(MAX_DEPTH):
            driver = self.driver(net)
            if driver is None:
                return None
            instance, pin = driver
            if not self.repeater(instance):
                return instance, pin, inverted
            inverted ^= INVERTER.match(self.masters[instance]) is not None
            inputs = self.pins(instance, "input")
            net = self.pin_nets.get((instance, inputs[0])) if len(inputs) == 1 else None
        raise SystemExit(f"net {net} passes over {MAX_DEPTH} repeaters")

    def ends(self, net):
        """The loads that a net reaches through buffers, inverters and delay cells."""
        found = []
        frontier = [net]
        seen = set()
        for _ in range(MAX_DEPTH):
            following = []
            for node in frontier:
                if node is None or node in seen:
                    continue
                seen.add(node)
                for instance, pin in self.loads(node):
                    if self.repeater(instance):
                        following.append(self.output_net(instance))
                    else:
                        found.append((instance, pin))
            frontier = following
            if not frontier:
                return found
        raise SystemExit(f"net {net} passes over {MAX_DEPTH} repeaters")
