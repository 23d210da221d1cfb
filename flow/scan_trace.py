import re
from collections import defaultdict, namedtuple

SCAN_IN = "scan_in["
SCAN_OUT = "scan_out["
MAX_REPEATERS = 64
# the gate that holds a scan output at 0 unless test_mode is 1
TEST_GATE = re.compile(r"sg13g2_and2_\d+")

Chain = namedtuple("Chain", "flops out inverted")


class TraceError(ValueError):
    """A chain that cannot be followed, with the flops passed before the fault."""

    def __init__(self, message, flops=()):
        super().__init__(message)
        self.flops = list(flops)


class Cell:
    """What the trace needs to know of an instance: flop, repeater, gate, clock gate or block."""

    def __init__(self, kind, inputs=(), output=None, inverting=False, clock=None, module=None):
        self.kind = kind
        self.inputs = list(inputs)
        self.output = output
        self.inverting = inverting
        self.clock = clock
        self.module = module


class Graph:
    """Connectivity of one module. Every alias must be joined before pins and ports are added."""

    def __init__(self, name):
        self.name = name
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ports = {}
        self.input_ports = {}
        self.output_ports = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def add_port(self, port, net, direction):
        root = self.find(net)
        self.ports[port] = root
        if direction == "input":
            self.input_ports[root] = port
        elif direction == "output":
            self.output_ports[root] = port

    def connect(self, instance, pin, net, direction):
        root = self.find(net)
        self.pins[(instance, pin)] = root
        if direction == "input":
            self.loads[root].append((instance, pin))
        elif direction == "output":
            self.drivers[root] = (instance, pin)


class Tracer:
    def __init__(self, graphs, test_mode_port):
        self.graphs = graphs
        self.test_mode_port = test_mode_port
        self.walks = {}
        self.sources = {}

    def from_port(self, graph, net, port):
        """Whether a net carries an input port, directly or through repeaters that do not invert it."""
        target = graph.ports.get(port)
        if target is None:
            return False
        inverted = False
        for _ in range(MAX_REPEATERS):
            if net == target:
                return not inverted
            driver = graph.drivers.get(net)
            cell = graph.cells.get(driver[0]) if driver else None
            if cell is None or cell.kind != "repeater":
                return False
            inverted ^= cell.inverting
            net = graph.pins.get((driver[0], cell.inputs[0]))
        return False

    def gate_output(self, graph, instance, pin):
        """The output net of a test gate that passes the chain on pin while test_mode is 1, or None."""
        cell = graph.cells[instance]
        others = [other for other in cell.inputs if other != pin]
        if pin not in cell.inputs or not others:
            return None
        for other in others:
            if not self.from_port(graph, graph.pins.get((instance, other)), self.test_mode_port):
                return None
        return graph.pins.get((instance, cell.output))

    def next_stop(self, graph, net):
        """The one scan input or scan output port that a chain net reaches, with the inversions on the way."""
        stops = []
        frontier = [(net, False)]
        seen = set()
        for _ in range(MAX_REPEATERS):
            following = []
            for node, inverted in frontier:
                if node in seen:
                    continue
                seen.add(node)
                port = graph.output_ports.get(node)
                if port is not None and port.startswith(SCAN_OUT):
                    stops.append(("port", port, None, inverted))
                for instance, pin in graph.loads.get(node, ()):
                    cell = graph.cells.get(instance)
                    if cell is None:
                        continue
                    if cell.kind == "block":
                        if pin.startswith(SCAN_IN):
                            stops.append(("block", instance, pin, inverted))
                    elif cell.kind == "flop":
                        if pin == cell.inputs[0]:
                            stops.append(("flop", instance, pin, inverted))
                    elif cell.kind == "gate":
                        output = self.gate_output(graph, instance, pin)
                        if output is not None:
                            following.append((output, inverted))
                    elif cell.kind == "repeater" and pin == cell.inputs[0]:
                        output = graph.pins.get((instance, cell.output))
                        if output is not None:
                            following.append((output, inverted ^ cell.inverting))
            frontier = following
            if not frontier:
                break
        if len(stops) != 1:
            names = ", ".join(stop[1] for stop in stops) or "nothing"
            raise TraceError(f"net {net} reaches {names}")
        return stops[0]

    def walk(self, module, start_port):
        """The chain from a scan input port: flops as instance paths, scan output port and parity."""
        key = (module, start_port)
        if key in self.walks:
            return self.walks[key]
        graph = self.graphs[module]
        net = graph.ports.get(start_port)
        if net is None:
            raise TraceError(f"{module} has no port {start_port}")
        flops = []
        passed = set()
        inverted = False
        while True:
            try:
                kind, name, pin, flipped = self.next_stop(graph, net)
            except TraceError as error:
                raise TraceError(str(error), flops) from None
            inverted ^= flipped
            if kind == "port":
                chain = Chain(flops, name, inverted)
                self.walks[key] = chain
                return chain
            if (name, pin) in passed:
                raise TraceError(f"chain from {start_port} reaches {name} twice", flops)
            passed.add((name, pin))
            cell = graph.cells[name]
            if kind == "flop":
                flops.append((name,))
                net = graph.pins.get((name, cell.output))
                if net is None:
                    raise TraceError(f"{name} has no {cell.output} net", flops)
            else:
                try:
                    inner = self.walk(cell.module, pin)
                except TraceError as error:
                    raise TraceError(str(error), flops + [(name,) + path for path in error.flops]) from None
                flops.extend((name,) + path for path in inner.flops)
                inverted ^= inner.inverted
                net = graph.pins.get((name, inner.out))
                if net is None:
                    raise TraceError(f"{name}.{inner.out} drives nothing", flops)

    def source(self, graph, net):
        """The input port behind a clock net through repeaters and clock gates, and its parity."""
        start = (graph.name, net)
        if start in self.sources:
            return self.sources[start]
        inverted = False
        for _ in range(MAX_REPEATERS):
            if net is None:
                raise TraceError(f"a clock pin in {graph.name} is not connected")
            port = graph.input_ports.get(net)
            if port is not None:
                self.sources[start] = (port, inverted)
                return port, inverted
            driver = graph.drivers.get(net)
            cell = graph.cells.get(driver[0]) if driver else None
            if cell is not None and cell.kind == "clock gate":
                net = graph.pins.get((driver[0], cell.clock))
            elif cell is not None and cell.kind == "repeater":
                inverted ^= cell.inverting
                net = graph.pins.get((driver[0], cell.inputs[0]))
            else:
                raise TraceError(f"clock net {net} in {graph.name} reaches no port through repeaters")
        raise TraceError(f"clock net {net} in {graph.name} passes over {MAX_REPEATERS} cells")

    def clock_of(self, module, path):
        """The clock port of a module behind the flop at an instance path, and its parity."""
        graph = self.graphs[module]
        cell = graph.cells[path[0]]
        if len(path) == 1:
            return self.source(graph, graph.pins.get((path[0], cell.clock)))
        port, inner = self.clock_of(cell.module, path[1:])
        outer, inverted = self.source(graph, graph.pins.get((path[0], port)))
        return outer, inverted ^ inner

    def gate_on(self, module, port):
        """The test gate that drives an output port through repeaters, or None."""
        graph = self.graphs[module]
        net = graph.ports.get(port)
        for _ in range(MAX_REPEATERS):
            driver = graph.drivers.get(net)
            cell = graph.cells.get(driver[0]) if driver else None
            if cell is None:
                return None
            if cell.kind == "gate":
                passed = [pin for pin in cell.inputs if self.gate_output(graph, driver[0], pin) is not None]
                return driver[0] if passed else None
            if cell.kind != "repeater":
                return None
            net = graph.pins.get((driver[0], cell.inputs[0]))
        return None


def netlist_cell(master, modules, cells):
    if master in modules:
        return Cell("block", module=master)
    cell = cells.get(master)
    if cell is None:
        return None
    inputs = [pin for pin, kind in cell["directions"].items() if kind == "input"]
    outputs = [pin for pin, kind in cell["directions"].items() if kind == "output"]
    if cell["flop"]:
        # a plain flop is a later stage of a shift register, and the chain runs through its data
        return Cell("flop", ["SCD" if "SCD" in inputs else "D"], "Q", clock="CLK")
    if TEST_GATE.fullmatch(master):
        return Cell("gate", inputs, outputs[0])
    if "CLK" in inputs and len(outputs) == 1:
        return Cell("clock gate", inputs, outputs[0], clock="CLK")
    if len(inputs) == 1 and len(outputs) == 1:
        return Cell("repeater", inputs, outputs[0], inverting=cell["inverting"])
    return None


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


def netlist_graphs(modules, cells):
    """One graph for each module of a parsed netlist, with the kit's cells from their Verilog models."""
    graphs = {}
    for name, module in modules.items():
        graph = Graph(name)
        for left, right in module.assigns:
            graph.join(left, right)
        for direction in ("input", "output"):
            for bit in module.port_bits(direction):
                graph.add_port(bit, bit, direction)
        for instance in module.instances:
            cell = netlist_cell(instance.master, modules, cells)
            if cell is not None:
                graph.cells[instance.name] = cell
            for pin, nets in instance.pins.items():
                direction = pin_direction(instance.master, pin, modules, cells)
                for pin_bit, net in zip(pin_bits(instance.master, pin, nets, modules), nets):
                    graph.connect(instance.name, pin_bit, net, direction)
        graphs[name] = graph
    return graphs
