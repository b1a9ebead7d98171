#!/usr/bin/env python3

import re
import sys

STREAM_ROWS = [
    "window cycles",
    "accepted",
    "crossbar, slice granted another stream",
    "no credit, queue head write waits, first pass",
    "no credit, queue head write waits, second pass",
    "no credit, queue head slot end waits for the job",
    "no credit, write queue full, other",
    "no credit, UCI FIFO full",
    "no credit, data output full",
    "no credit, dispatch queue refill",
    "no credit, no slice hold",
    "other (reset, enable)",
]

SLICE_ROWS = [
    "cycles a head addresses it",
    "cycles two heads or more address it",
    "cycles it is granted a word",
    "cycles a head finds no credit",
    "input held, queue head write waits, first pass",
    "input held, queue head write waits, second pass",
    "input held, queue head slot end waits for the job",
    "input held, write queue full, other",
    "input held, UCI FIFO full",
    "input held, data output full",
    "input held, dispatch queue refill",
]

PREFIX = "input trace: "


def fail(message):
    print(f"input trace check: FAIL: {message}")
    sys.exit(1)


def table(lines, heading, names):
    """The rows under a heading, as {name: [eight counts]}, each row's total checked."""
    starts = [i for i, line in enumerate(lines) if re.fullmatch(rf"{PREFIX}{heading}\s+0 +1 +2 +3 +4 +5 +6 +7 +total", line)]
    if not starts:
        fail(f"no {heading} table")
    rows = {}
    for name, line in zip(names, lines[starts[-1] + 1:]):
        found = re.fullmatch(rf"{PREFIX}{re.escape(name)}((?:\s+\d+){{9}})", line)
        if not found:
            fail(f"row '{name}' of the {heading} table is missing or unparsed: {line!r}")
        counts = [int(word) for word in found[1].split()]
        if sum(counts[:8]) != counts[8]:
            fail(f"row '{name}' of the {heading} table does not add up")
        rows[name] = counts[:8]
    if len(rows) != len(names):
        fail(f"the {heading} table ends early")
    return rows


def main():
    if len(sys.argv) != 2:
        fail("usage: check_input_trace.py LOG")
    try:
        text = open(sys.argv[1], errors="replace").read()
    except OSError as error:
        fail(f"cannot read the log: {error}")
    lines = [line.rstrip() for line in text.splitlines()]

    windows = [re.fullmatch(rf"{PREFIX}test (\S+), seed (\d+), window of (\d+) cycles, (\d+) REs, ([\d.]+) REs a cycle", line)
               for line in lines]
    windows = [found for found in windows if found]
    if not windows:
        fail("no window line")
    test, seed, cycles, res, rate = windows[-1].groups()
    cycles, res = int(cycles), int(res)
    if cycles == 0:
        fail("an empty window")

    streams = table(lines, "stream", STREAM_ROWS)
    slices = table(lines, "slice", SLICE_ROWS)
    if any(count != cycles for count in streams["window cycles"]):
        fail("the window differs between streams")
    if sum(streams["accepted"]) != res:
        fail("accepted REs do not add up to the window's")
    for stream in range(8):
        held = sum(streams[name][stream] for name in STREAM_ROWS[2:])
        if held + streams["accepted"][stream] != cycles:
            fail(f"stream {stream}: accepted and held cycles do not fill the window")
    if any(granted > demand for granted, demand in zip(slices["cycles it is granted a word"], slices["cycles a head addresses it"])):
        fail("a slice is granted more often than addressed")

    checks = [line for line in lines if line.startswith(f"{PREFIX}check ")]
    if not checks or not checks[-1].startswith(f"{PREFIX}check PASS"):
        fail(checks[-1][len(PREFIX):] if checks else "no agreement line from the trace")
    if "BENCH PASS" not in lines:
        fail("the bench run did not pass")

    held = {name: sum(streams[name]) for name in STREAM_ROWS[2:]}
    total = sum(held.values())
    print(f"input trace check: PASS: {test}, seed {seed}, {res} REs in {cycles} cycles ({rate} a cycle), {total} held stream cycles")
    for name, count in held.items():
        if count:
            print(f"  {name}: {count} ({100.0 * count / total:.1f}%)")


if __name__ == "__main__":
    main()
