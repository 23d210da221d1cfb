#!/usr/bin/env python3
"""Apply the metal-only change, as the layout's ECO stage made it on spare cells, to the
synthesized netlist, so that equivalence compares like with like."""
import argparse
import re

from def_nets import Layout

# inputs of each spare function, in any drive strength, since the repairs may resize a spare
INPUTS = {
    "sg13g2_nand2": ["A", "B"], "sg13g2_nor2": ["A", "B"], "sg13g2_a21oi": ["A1", "A2", "B1"],
    "sg13g2_o21ai": ["A1", "A2", "B1"], "sg13g2_inv": ["A"], "sg13g2_xnor2": ["A", "B"],
    "sg13g2_xor2": ["A", "B"], "sg13g2_buf": ["A"], "sg13g2_mux2": ["A0", "A1", "S"],
    "sg13g2_sdfrbpq": ["D", "RESET_B"],
}
SCAN_FLOP = "sg13g2_sdfrbpq"
FLOP = "sg13g2_dfrbpq_1"


def spare_function(master):
    name = re.sub(r"_\d+$", "", master)
    if name not in INPUTS:
        raise SystemExit(f"no spare function for {master}")
    return name
TIE = "1'b0"


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def split_connection(text, pin):
    """Span of the expression connected to .pin( ... ) in an instance statement."""
    match = re.search(r"\.%s\s*\(" % re.escape(pin), text)
    if not match:
        return None
    depth, start = 1, match.end()
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return start, index
    raise ValueError(f"unbalanced connection of {pin}")


def concat_items(expression):
    expression = expression.strip()
    if not expression.startswith("{"):
        return None
    body = expression[1:-1]
    return [item.strip() for item in re.split(r",(?![^\[]*\])", body)]


class Netlist:
    def __init__(self, text):
        self.text = text
        self.header_end = text.index(";", text.index("module ")) + 1

    def statement(self, instance):
        pattern = re.compile(r"^\s*\S+\s+%s\s*\(" % re.escape(escape(instance)).replace("\\ ", "\\s*"), re.M)
        match = pattern.search(self.text)
        if not match:
            raise KeyError(f"no instance {instance}")
        end = self.text.index(");", match.end())
        return match.start(), end + 2

    def pin_net(self, instance, pin):
        start, end = self.statement(instance)
        body = self.text[start:end]
        bit = None
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        span = split_connection(body, pin)
        if span is None and match:
            span = split_connection(body, match.group(1))
            bit = int(match.group(2))
        if span is None:
            raise KeyError(f"no pin {instance}/{pin}")
        expression = body[span[0]:span[1]].strip()
        if bit is not None:
            items = concat_items(expression)
            if items is None:
                raise ValueError(f"{instance}/{pin}: not a concatenation")
            expression = items[len(items) - 1 - bit]
        return expression + " " if expression.startswith("\\") else expression

    def connect(self, instance, pin, net):
        start, end = self.statement(instance)
        body = self.text[start:end]
        bit = None
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        span = split_connection(body, pin)
        if span is None and match:
            span = split_connection(body, match.group(1))
            bit = int(match.group(2))
        if span is None:
            raise KeyError(f"no pin {instance}/{pin}")
        if bit is None:
            replacement = net
        else:
            items = concat_items(body[span[0]:span[1]])
            items[len(items) - 1 - bit] = net
            replacement = "{ " + ", ".join(items) + " }"
        body = body[:span[0]] + replacement + body[span[1]:]
        self.text = self.text[:start] + body + self.text[end:]

    def add(self, lines):
        end = self.text.rindex("endmodule")
        self.text = self.text[:end] + "".join(lines) + self.text[end:]

    def declare(self, nets):
        self.text = self.text[:self.header_end] + "".join(f"\n  wire {net};" for net in nets) \
            + self.text[self.header_end:]


def flop_clock(layout, instance, netlist):
    """The clock port that a spare flop's clock pin carries in the routed layout, through the tree's
    buffers, which the synthesized netlist does not have."""
    net = layout.pin_nets.get((instance, "CLK"))
    source = layout.source(net) if net else None
    if source is None or source[0] != "PIN" or source[2]:
        raise SystemExit(f"{instance}: clock pin net {net} does not carry a clock port through buffers alone")
    if not re.search(r"^\s*input\s+%s\s*;" % re.escape(source[1]), netlist.text, re.M):
        raise SystemExit(f"{instance}: clock port {source[1]} is not an input of the synthesized netlist")
    return source[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the base's synthesized netlist")
    parser.add_argument("--cells", required=True, help="the ECO stage's cell table")
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and partition LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(open(args.netlist).read())
    rows = [line.rstrip("\n").split("\t") for line in open(args.cells) if line.strip()]
    layout = Layout(args.def_path, args.lef)

    def resolve(token):
        if "/" in token:
            name, pin = token.rsplit("/", 1)
            net = netlist.pin_net(name, pin)
            if not net:
                raise ValueError(f"{token} has no net in the netlist")
            return net
        return f"eco_{token}"

    gates, moves, new_nets = [], [], set()
    for row in rows:
        if row[0] == "connect":
            moves.append((row[1], resolve(row[2])))
            continue
        name, function, instance, master, _x, _y, connections = row
        pins = dict(item.split("=", 1) for item in connections.split())
        resolved = {pin: resolve(token) for pin, token in pins.items()}
        new_nets.update(net for token, net in zip(pins.values(), resolved.values()) if "/" not in token)
        gates.append((name, instance, master, resolved))

    lines = []
    for name, instance, master, resolved in gates:
        inputs = INPUTS[spare_function(master)]
        ports = [f".{pin}({resolved.get(pin, TIE)})" for pin in inputs]
        output = [pin for pin in resolved if pin not in inputs][0]
        ports.append(f".{output}({resolved[output]})")
        cell = master
        if spare_function(master) == SCAN_FLOP:
            cell = FLOP
            ports.append(f".CLK({flop_clock(layout, instance, netlist)})")
        lines.append(f"  {cell} {escape(instance)} ( // {name}\n    " + ",\n    ".join(ports) + "\n  );\n")
    for pin, net in moves:
        name, pin_name = pin.rsplit("/", 1)
        netlist.connect(name, pin_name, net)
    netlist.declare(sorted(new_nets))
    netlist.add(lines)
    with open(args.out, "w") as output:
        output.write(netlist.text)
    print(f"{len(gates)} cells added, {len(moves)} pins moved, {len(new_nets)} nets added")


if __name__ == "__main__":
    main()
