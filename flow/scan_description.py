#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from check_floorplan import tcl_list, tcl_settings  # noqa: E402
from netlist import cell_library, read_modules  # noqa: E402
from scan_trace import SCAN_IN, Tracer, TraceError, netlist_graphs  # noqa: E402

# the reset port of each clock domain; at the top each reset also clears the handshake registers
# of the other domain that receive its data
RESET_PORTS = {"core_clk": "core_rst_n", "ring_clk": "ring_rst_n"}


def shift_timing(level):
    text = (ROOT / "constraints" / f"{level}.shift.sdc").read_text()
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\S+) -period (\S+)", text, flags=re.M)}
    input_delay = max(float(value) for value in re.findall(r"^set_input_delay .*-max (\S+)", text, flags=re.M))
    output_delay = max(float(value) for value in re.findall(r"^set_output_delay .*-max (\S+)", text, flags=re.M))
    return periods, input_delay, output_delay


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def span(numbers, verb=""):
    """Chain numbers as words, with a verb that agrees (pass, passes)."""
    numbers = sorted(numbers)
    if len(numbers) == 1:
        words = f"chain {numbers[0]}"
        verb = verb + ("es" if verb.endswith("s") else "s") if verb else ""
    elif numbers == list(range(numbers[0], numbers[-1] + 1)):
        words = f"chains {numbers[0]} to {numbers[-1]}"
    else:
        words = "chains " + ", ".join(str(number) for number in numbers)
    return f"{words} {verb}".rstrip()


def flop_count(graphs, module, plain=False):
    cells = graphs[module].cells.values()
    return sum((1 if not plain or cell.inputs[0] == "D" else 0) if cell.kind == "flop"
               else flop_count(graphs, cell.module, plain) if cell.kind == "block" else 0
               for cell in cells)


def title(text, mark):
    return [text, mark * len(text), ""]


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), 100).splitlines() + [""]


def describe(arguments):
    level = arguments.level
    Path(arguments.out).unlink(missing_ok=True)
    settings = tcl_settings(level)
    test_mode = settings["test_mode_port"]
    scan_enable = settings["scan_enable_port"]
    listed = tcl_list(settings["scan_chains"])
    expected = {}
    for clock, group in zip(listed[0::2], listed[1::2]):
        ports = tcl_list(group)
        for scan_in, scan_out in zip(ports[0::2], ports[1::2]):
            expected[scan_in] = (scan_out, clock)

    modules = read_modules(arguments.netlist)
    if level not in modules:
        raise SystemExit(f"module {level} is not in {', '.join(arguments.netlist)}")
    tracer = Tracer(netlist_graphs(modules, cell_library(arguments.cells)), test_mode)
    graph = tracer.graphs[level]

    # trace every chain and the clock of each of its flops
    chains = []
    errors = []
    for port in modules[level].port_bits("input"):
        if not port.startswith(SCAN_IN):
            continue
        index = int(port[len(SCAN_IN):-1])
        try:
            walked = tracer.walk(level, port)
            clocks = {tracer.clock_of(level, path) for path in walked.flops}
        except TraceError as error:
            errors.append(f"chain {index}: {error}")
            continue
        if not walked.flops:
            errors.append(f"chain {index} holds no flop")
            continue
        wanted_out, wanted_clock = expected.get(port, (f"scan_out[{index}]", None))
        domains = sorted({clock for clock, _ in clocks})
        if walked.out != wanted_out:
            errors.append(f"chain {index} ends on {walked.out}, not {wanted_out}")
        if len(domains) != 1:
            errors.append(f"chain {index} is clocked from {', '.join(domains)}")
        elif wanted_clock is not None and domains[0] != wanted_clock:
            errors.append(f"chain {index} is clocked from {domains[0]}, the settings give {wanted_clock}")
        first = walked.flops[0]
        block = None
        if len(first) > 1:
            inner = graph.cells[first[0]].module
            start = next(key[1] for key, chain in tracer.walks.items()
                         if key[0] == inner and chain.flops and chain.flops[0] == first[1:])
            block = (first[0], int(start[len(SCAN_IN):-1]))
        chains.append({
            "index": index,
            "in": port,
            "out": walked.out,
            "length": len(walked.flops),
            "clock": ", ".join(domains),
            "edges": sorted({"falling" if inverted else "rising" for _, inverted in clocks}, reverse=True),
            "inverted": walked.inverted,
            "block": block,
            "gate": tracer.gate_on(level, walked.out),
        })
    for error in errors:
        print(f"{level}: {error}", file=sys.stderr)
    if errors or not chains:
        return 1
    chains.sort(key=lambda chain: chain["index"])

    periods, input_delay, output_delay = shift_timing(level)
    flops = sum(chain["length"] for chain in chains)
    every = flop_count(tracer.graphs, level)
    blocks = sorted({chain["block"][0] for chain in chains if chain["block"]})
    netlists = [level] + sorted({graph.cells[name].module for name in blocks})
    lines = title(f"Scan chains of {level}", "=")
    plain = flop_count(tracer.graphs, level, plain=True)
    intro = f"{level} contains {len(chains)} scan chains with {flops:,} flip-flops"
    if flops == every:
        intro += ", every flip-flop of the level" + (" and of its partitions" if blocks else "")
    else:
        intro += f" of the {every:,} flip-flops of the level"
    if plain:
        intro += (f". {plain:,} of them are later stages of shift registers and stay plain flip-flops: "
                  f"a chain runs through their data inputs behind the row's first stage")
    if blocks:
        through = [chain["index"] for chain in chains if chain["block"]]
        intro += f". {span(through, 'pass').capitalize()} through the partitions ({', '.join(blocks)})"
    intro += (f". Chains, lengths and clocks are traced in the routed "
              f"{'netlists' if len(netlists) > 1 else 'netlist'} of {' and '.join(netlists)}.")
    lines += paragraph(intro)

    # chains
    lines += title("Chains", "-")
    header = ["chain", "scan input", "scan output", "flip-flops", "clock", "edge"]
    if blocks:
        header.append("registers")
    rows = []
    for chain in chains:
        row = [chain["index"], chain["in"], chain["out"], chain["length"], chain["clock"], " and ".join(chain["edges"])]
        if blocks:
            row.append(f"{chain['block'][0]} chain {chain['block'][1]}" if chain["block"] else level)
        rows.append(row)
    lines += table(header, rows) + [""]
    inverting = [chain["index"] for chain in chains if chain["inverted"]]
    if inverting:
        lines += paragraph(f"{span(inverting, 'invert').capitalize()} the shifted data.")

    # shift procedure
    lines += title("Shift procedure", "-")
    domains = sorted({chain["clock"] for chain in chains})
    resets = {clock: RESET_PORTS[clock] for clock in domains if clock in RESET_PORTS}
    synchronizers = sorted({path.split(".")[0].lstrip("\\") for path in graph.cells
                            if re.match(r"\\?u_\w*reset\w*_sync\.", path) and graph.cells[path].kind == "flop"})
    held = (f"``{test_mode}`` and ``{scan_enable}`` are held at 1 for the whole shift. "
            f"``{scan_enable}`` selects the scan input of every scan flip-flop and enables every clock gate.")
    reset_names = " and ".join(f"``{reset}``" for reset in resets.values())
    if synchronizers:
        lines += paragraph(held, f"``{test_mode}`` makes the reset synchronizers ({', '.join(synchronizers)}) "
                           f"pass {reset_names} straight to the registers, so each reset clears registers "
                           f"asynchronously and must be held at 1 while shifting.")
    else:
        lines += paragraph(held, f"{reset_names} drives the asynchronous reset of every register directly (at "
                           f"the top through the reset synchronizer, which ``{test_mode}`` bypasses), so it clears "
                           f"every chain and must be held at 1 while shifting.")
    rows = [[f"``{test_mode}``", "1", ""], [f"``{scan_enable}``", "1", ""]]
    for clock in domains:
        period = periods[clock]
        rows.append([f"``{clock}``", f"{period:g} ns", f"{1000.0 / period:g} MHz, "
                     f"{span([chain['index'] for chain in chains if chain['clock'] == clock])}"])
    for clock, reset in resets.items():
        others = [other for other in resets if other != clock]
        reach = f" and handshake registers on the {' and '.join(others)} chains" if others else ""
        rows.append([f"``{reset}``", "1", f"0 clears the {clock} chains{reach}"])
    lines += table(["port", "shift", "notes"], rows) + [""]
    timing = [f"A scan input may change up to {input_delay:g} ns after a rising edge of its clock. A scan "
              f"output settles at least {output_delay:g} ns before the next rising edge and holds until that edge."]
    if len(domains) > 1:
        timing.append(f"Every chain stays in one clock domain, so {' and '.join(domains)} can be shifted "
                      f"together from one tester clock.")
    lines += paragraph(*timing)

    # scan outputs
    lines += title("Scan outputs", "-")
    gated = [chain["index"] for chain in chains if chain["gate"]]
    if gated:
        masters = {instance.name: instance.master for instance in modules[level].instances}
        masters = sorted({masters[chain["gate"]] for chain in chains if chain["gate"]})
        text = (f"{span(gated, 'leave').capitalize()} through an AND gate ({', '.join(masters)}) with ``{test_mode}``, "
                f"so their scan outputs stay at 0 while ``{test_mode}`` is 0.")
        through = [chain["index"] for chain in chains if chain["gate"] and chain["block"]]
        if through:
            text += (f" The gates of {span(through)} are placed in the top on the partitions' scan outputs, "
                     f"which are not gated inside the partition.")
        lines += paragraph(text)
    ungated = [chain["index"] for chain in chains if not chain["gate"]]
    if ungated:
        text = (f"The scan outputs of {span(ungated)} are not gated in {level} and show the last flip-flop "
                f"of the chain in function mode.")
        if not settings["partitions"]:
            text += f" The top gates them with ``{test_mode}``."
        lines += paragraph(text)

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines).rstrip("\n") + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="describe the scan chains of a level from its routed netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist", nargs="+")
    return describe(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
