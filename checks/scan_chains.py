#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import cell_library, read_modules  # noqa: E402

MAX_CHAIN_LENGTH = 1000
MAX_BUFFERS = 64
# the gate that holds each scan output at 0 unless test_mode is 1
TEST_GATE = r"sg13g2_and2_\d+"
TEST_MODE_PORT = "test_mode"


class Connectivity:
    def __init__(self, module, modules, cells):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                for pin_bit, net in zip(pin_bits(instance.master, pin, nets, modules), nets):
                    direction = pin_direction(instance.master, pin, modules, cells)
                    root = self.find(net)
                    if direction == "input":
                        self.loads.setdefault(root, []).append((instance, pin_bit))
                    elif direction == "output":
                        self.outputs[(instance.name, pin_bit)] = root
                        self.drivers[root] = instance
        self.output_ports = {self.find(bit): bit for bit in module.port_bits("output")}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)


def pin_bits(master, pin, nets, modules):
    if master in modules:
        bits = modules[master].bits(pin)
        if len(bits) != len(nets):
            raise ValueError(f"{master}.{pin} has {len(bits)} bits, connected to {len(nets)}")
        return bits
    if len(nets) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in reversed(range(len(nets)))]


def pin_direction(master, pin, modules, cells):
    if master in modules:
        return modules[master].directions.get(pin)
    if master in cells:
        return cells[master]["directions"].get(pin)
    return None


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.connectivity = {}
        self.walks = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.cells)
        return self.connectivity[name]

    def repeater(self, master):
        cell = self.cells.get(master)
        if cell is None or cell["flop"]:
            return False
        kinds = list(cell["directions"].values())
        return kinds.count("input") == 1 and kinds.count("output") == 1

    def from_port(self, graph, net, port):
        """Whether a net is the input port, directly or through repeaters."""
        target = graph.find(port)
        for _ in range(MAX_BUFFERS):
            if net == target:
                return True
            driver = graph.drivers.get(net)
            if driver is None or not self.repeater(driver.master):
                return False
            pin = [name for name, kind in self.cells[driver.master]["directions"].items() if kind == "input"][0]
            net = graph.find(driver.pins[pin][0])
        return False

    def test_gate(self, graph, instance, pin):
        """The output net of an AND gate that passes a chain while test_mode is 1, or None."""
        if not re.fullmatch(TEST_GATE, instance.master):
            return None
        other = "B" if pin == "A" else "A"
        if other not in instance.pins or not self.from_port(graph, graph.find(instance.pins[other][0]), TEST_MODE_PORT):
            return None
        return graph.outputs.get((instance.name, "X"))

    def next_stop(self, graph, net):
        """The one scan input that a chain net reaches through repeaters, with the inversions on the way."""
        stops = []
        frontier = [(net, False)]
        seen = set()
        for _ in range(MAX_BUFFERS):
            following = []
            for node, inverted in frontier:
                if node in seen:
                    continue
                seen.add(node)
                port = graph.output_ports.get(node)
                if port is not None and port.startswith("scan_out["):
                    stops.append(("port", port, inverted))
                for instance, pin in graph.loads.get(node, []):
                    if instance.master in self.modules:
                        if pin.startswith("scan_in["):
                            stops.append(("block", instance, pin, inverted))
                    elif self.cells.get(instance.master, {}).get("flop") and pin == "SCD":
                        stops.append(("flop", instance, inverted))
                    elif self.test_gate(graph, instance, pin) is not None:
                        following.append((self.test_gate(graph, instance, pin), inverted))
                    elif self.repeater(instance.master):
                        output = [name for name, kind in self.cells[instance.master]["directions"].items() if kind == "output"][0]
                        target = graph.outputs.get((instance.name, output))
                        if target is not None:
                            following.append((target, inverted ^ self.cells[instance.master]["inverting"]))
            frontier = following
            if not frontier:
                break
        if len(stops) != 1:
            names = ", ".join(stop[1] if stop[0] == "port" else stop[1].name for stop in stops) or "nothing"
            raise ValueError(f"net {net} reaches {names}")
        return stops[0]

    def walk(self, module_name, start_port):
        key = (module_name, start_port)
        if key in self.walks:
            return self.walks[key]
        graph = self.of(module_name)
        net = graph.find(start_port)
        flops = []
        inverted = False
        for _ in range(100000):
            stop = self.next_stop(graph, net)
            inverted ^= stop[-1]
            if stop[0] == "port":
                result = {"flops": flops, "out": stop[1], "inverted": inverted}
                self.walks[key] = result
                return result
            instance = stop[1]
            if stop[0] == "flop":
                flops.append(instance.name)
                net = graph.outputs.get((instance.name, "Q"))
                if net is None:
                    raise ValueError(f"{instance.name} has no Q net")
            else:
                inner = self.walk(instance.master, stop[2])
                flops.extend(f"{instance.name}/{name}" for name in inner["flops"])
                inverted ^= inner["inverted"]
                net = graph.outputs.get((instance.name, inner["out"]))
                if net is None:
                    raise ValueError(f"{instance.name}.{inner['out']} drives nothing")
        raise ValueError(f"chain from {start_port} does not end")


def flops_of(modules, cells, name, prefix=""):
    found = []
    for instance in modules[name].instances:
        if instance.master in modules:
            found.extend(flops_of(modules, cells, instance.master, f"{prefix}{instance.name}/"))
        elif cells.get(instance.master, {}).get("flop"):
            found.append(prefix + instance.name)
    return found


def trace(arguments):
    cells = cell_library(arguments.cells)
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"module {arguments.top} is not in {', '.join(arguments.netlist)}")
    tracer = Tracer(modules, cells)
    result = {"level": arguments.top, "netlists": arguments.netlist, "chains": {}, "errors": []}
    on_chains = set()
    for port in modules[arguments.top].port_bits("input"):
        if not port.startswith("scan_in["):
            continue
        index = int(port[8:-1])
        try:
            walked = tracer.walk(arguments.top, port)
        except ValueError as error:
            result["errors"].append(f"chain {index}: {error}")
            continue
        result["chains"][index] = {
            "length": len(walked["flops"]),
            "out": walked["out"],
            "inverted": walked["inverted"],
            "last": walked["flops"][-1] if walked["flops"] else "",
        }
        on_chains.update(walked["flops"])
    every = flops_of(modules, cells, arguments.top)
    missing = sorted(set(every) - on_chains)
    result["flops"] = len(every)
    result["flops_on_chains"] = len(on_chains)
    result["flops_off_chains"] = missing[:20]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"{arguments.top}: {len(result['chains'])} chains traced, {len(on_chains)} of {len(every)} flops on them")
    for error in result["errors"]:
        print(f"  {error}")


def judge(arguments):
    faults = []
    traced = json.loads(Path(arguments.trace).read_text())
    chains = {int(index): chain for index, chain in traced["chains"].items()}
    faults.extend(traced["errors"])
    if not chains:
        faults.append("no chain was traced")
    if traced["flops"] != traced["flops_on_chains"]:
        faults.append(f"{traced['flops'] - traced['flops_on_chains']} flops are on no chain, "
                      f"first {', '.join(traced['flops_off_chains'][:5])}")

    log_path = Path(arguments.log)
    log = log_path.read_text(errors="replace") if log_path.exists() else ""
    if not log:
        faults.append(f"simulation log {log_path} is missing or empty")
    status_path = Path(arguments.status)
    status = status_path.read_text().strip() if status_path.exists() else ""
    if status != "0":
        faults.append(f"simulator exit status '{status or 'missing'}'")
    measured = {}
    for line in log.splitlines():
        match = re.match(r"\s*scan chain (\d+) length (\d+)\s*$", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
        elif re.search(r"\b(error|fatal)\b", line, flags=re.I):
            faults.append(f"simulation: {line.strip()}")
    if not re.search(r"^scan shift done", log, flags=re.M):
        faults.append("the simulation did not reach its end")

    rows = []
    for index in sorted(set(chains) | set(measured)):
        chain = chains.get(index)
        length = measured.get(index)
        expected = chain["length"] if chain else None
        verdict = "ok"
        if chain is None:
            verdict = "not traced"
        elif length is None:
            verdict = "no simulated length"
        elif length != expected:
            verdict = "length differs"
        elif chain["out"] != f"scan_out[{index}]":
            verdict = f"ends on {chain['out']}"
        elif chain["inverted"]:
            verdict = "inverted"
        elif expected > MAX_CHAIN_LENGTH:
            verdict = f"over {MAX_CHAIN_LENGTH} flops"
        if verdict != "ok":
            faults.append(f"chain {index}: {verdict}")
        rows.append((index, expected, length, chain["last"] if chain else "", verdict))

    lines = [f"scan shift, {traced['level']}", ""]
    lines.append(f"netlists: {', '.join(traced['netlists'])}")
    lines.append(f"flops: {traced['flops']}, on chains: {traced['flops_on_chains']}")
    lines.append("")
    lines.append(f"{'chain':>5} {'traced':>7} {'shifted':>8}  {'verdict':<20} last flop")
    for index, expected, length, last, verdict in rows:
        lines.append(f"{index:>5} {expected if expected is not None else '-':>7} "
                     f"{length if length is not None else '-':>8}  {verdict:<20} {last}")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append(f"scan shift {traced['level']}: {'FAIL' if faults else 'PASS'}")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="trace scan chains in a netlist and judge a shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    tracing.add_argument("--out", required=True)
    tracing.add_argument("netlist", nargs="+")
    judging = commands.add_parser("judge")
    judging.add_argument("--trace", required=True)
    judging.add_argument("--log", required=True)
    judging.add_argument("--status", required=True)
    judging.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
