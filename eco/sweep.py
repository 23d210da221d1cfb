#!/usr/bin/env python3
import argparse
import bisect
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

START = 3400
BURSTS = 5
FALSE_LAST = 30
CHANNELS = (0, 2)

model = None


def load_model(folder):
    global model
    sys.path.insert(0, str(Path(folder).resolve()))
    import azeq
    import azeq.coef
    import azeq.stimulus
    model = azeq


def scene(lines):
    imbalance = model.stimulus.imbalance
    responses = [imbalance(1.0, 0, 0), imbalance(0.9, 0.1, 0.0002), imbalance(1.1, -0.3, 0),
                 imbalance(1.0, 0.45, -0.0001)]
    return model.stimulus.doppler_lines(np.random.default_rng(1), lines, responses, rms=400.0)


def damaged_run(channel, damaged_line):
    builder = model.Builder(0)
    builder.ring_write(model.Config(tap_shift=1, smooth_shift=0), cycle=64)
    builder.idle_until(START)
    samples = scene(64 * BURSTS)
    starts = []
    for index in range(64 * BURSTS):
        starts.append(builder.cycle)
        lasts = {channel: (FALSE_LAST, 255)} if index == damaged_line else None
        builder.line(samples[:, index], lasts=lasts)
    builder.idle(400)
    try:
        system = model.simulate(builder.stimulus(), builder.operations)
    except model.AmbiguousStimulus as refusal:
        return {"channel": channel, "line": damaged_line, "refused": str(refusal)}
    return summary(channel, damaged_line, system, starts)


def summary(channel, damaged_line, system, starts):
    def input_line(line):
        return bisect.bisect_right(starts, line.start) - 1

    bursts = [(input_line(burst.lines[0]), burst.fitted) for burst in system.bursts]
    first_lines = [[input_line(line) for line in system.lines[index] if line.first and not line.lost]
                   for index in range(4)]
    sets = []
    for index in range(4):
        labels = []
        for line in system.lines[index]:
            if line.params is None:
                continue
            labels.append((input_line(line), set_label(system, index, line.params, input_line)))
        sets.append(runs(labels))
    following = bursts[1] if len(bursts) > 1 else (None, False)
    return {"channel": channel, "line": damaged_line, "bursts": bursts,
            "first_lines": first_lines, "sets": sets,
            "next_start": following[0], "next_fitted": following[1]}


def set_label(system, channel, params, input_line):
    if params == model.coef.IDENTITY:
        return "I"
    for burst in system.bursts:
        if burst.published is not None and burst.published[channel] == params:
            return f"F{input_line(burst.lines[0])}"
    return "?"


def runs(labels):
    text = []
    for line, label in labels:
        if text and text[-1][2] == label and text[-1][1] == line - 1:
            text[-1][1] = line
        else:
            text.append([line, line, label])
    return ", ".join(f"{low}-{high} {label}" if high > low else f"{low} {label}"
                     for low, high, label in text)


def spans(numbers):
    groups = []
    for number in numbers:
        if groups and groups[-1][1] == number - 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    text = [f"{low}-{high}" if high > low else str(low) for low, high in groups]
    return ", ".join(text) if text else "none"


def per_channel(values):
    if all(value == values[0] for value in values):
        return f"all: {values[0]}"
    return "; ".join(f"{index}: {value}" for index, value in enumerate(values))


def row(result):
    head = f"channel {result['channel']} line {result['line']:2d}"
    if "refused" in result:
        return [head, f"  refused: {result['refused']}"]
    bursts = " ".join(f"{start}{'+' if fitted else '-'}" for start, fitted in result["bursts"])
    first_lines = per_channel([" ".join(str(line) for line in lines)
                               for lines in result["first_lines"]])
    return [f"{head}: next burst from line {result['next_start']} "
            f"{'fitted' if result['next_fitted'] else 'lost'}",
            f"  bursts {bursts}",
            f"  first lines {first_lines}",
            f"  sets {per_channel(result['sets'])}"]


def main():
    parser = argparse.ArgumentParser(description="Damage one line of a burst on one channel, "
                                     "at every line position, and summarize what the model makes of it.")
    parser.add_argument("--model", required=True, help="model folder (holds azeq/)")
    parser.add_argument("--command", default=None, help="command line to name in the output")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    load_model(arguments.model)
    work = [(channel, line) for channel in CHANNELS for line in range(64)]
    with Pool(arguments.jobs, initializer=load_model, initargs=(arguments.model,)) as pool:
        results = pool.starmap(damaged_run, work)

    command = arguments.command or " ".join(["python3"] + sys.argv)
    print(f"Generated by {command}; not edited by hand.")
    print()
    print(f"{BURSTS} bursts of 64 lines of 256 beats on all channels. Line N of the first burst")
    print(f"gets a false TLAST on beat {FALSE_LAST} on one channel. Lines are named by their")
    print("input line. bursts: channel 0's first line of each burst the model accumulates,")
    print("+ fitted, - not. first lines: input lines that carry count 0, by channel.")
    print("sets: parameter set of every output line by channel, I identity, FN the fit of")
    print("the burst from input line N.")
    print()
    for channel in CHANNELS:
        lost = [result["line"] for result in results if result["channel"] == channel
                and ("refused" in result or not result["next_fitted"])]
        print(f"channel {channel}, next burst lost after damage in lines: {spans(lost)}")
    print()
    for result in results:
        print("\n".join(row(result)))


if __name__ == "__main__":
    main()
