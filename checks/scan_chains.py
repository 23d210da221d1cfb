#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from netlist import cell_library, read_modules  # noqa: E402
from scan_trace import Tracer, TraceError, netlist_graphs  # noqa: E402

MAX_CHAIN_LENGTH = 1000
TEST_MODE_PORT = "test_mode"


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
    tracer = Tracer(netlist_graphs(modules, cells), TEST_MODE_PORT)
    result = {"level": arguments.top, "netlists": arguments.netlist, "chains": {}, "errors": []}
    on_chains = set()
    for port in modules[arguments.top].port_bits("input"):
        if not port.startswith("scan_in["):
            continue
        index = int(port[8:-1])
        try:
            walked = tracer.walk(arguments.top, port)
        except TraceError as error:
            result["errors"].append(f"chain {index}: {error}")
            continue
        flops = ["/".join(path) for path in walked.flops]
        result["chains"][index] = {
            "length": len(flops),
            "out": walked.out,
            "inverted": walked.inverted,
            "last": flops[-1] if flops else "",
        }
        on_chains.update(flops)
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
