#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ARRIVAL_CALL = re.compile(r"\[at_mean_arrival\s+([^\s\]]+)\s*\]")
verdict = "handoff sdc"


def fail(message):
    print(f"{verdict}: FAIL: {message}")
    sys.exit(1)


def read_references(path):
    references = {}
    if not path.is_file():
        fail(f"missing {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(" ", 1)
        if len(words) != 2 or not words[1]:
            fail(f"{path}:{number}: unparsed line: {line}")
        references.setdefault(words[0], []).append(words[1])
    return references


def write(arguments):
    project = Path(arguments.project)
    references = read_references(Path(arguments.references))
    lines = []
    calls = 0
    for number, line in enumerate(project.read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.match(r"\s*source\s", code):
            if not re.match(r"\s*source\s+\S*/sdc\.tcl\s*$", code):
                fail(f"{project}:{number}: sources a file other than the sign-off command's sdc.tcl: {line}")
            continue
        if "mean_clock_arrival" in code:
            fail(f"{project}:{number}: a bare mean arrival has no reference pin to resolve: {line}")
        for clock in ARRIVAL_CALL.findall(code):
            pins = references.get(clock, [])
            if len(pins) != 1:
                fail(f"{project}:{number}: clock {clock} has {len(pins)} reference pins in {arguments.references}")
            calls += 1
            if "{" in pins[0] or "}" in pins[0]:
                fail(f"reference pin {pins[0]} holds a brace")
            lines.append(f"# register nearest the mean arrival of {clock} at {arguments.corner}, on {arguments.layout}")
        line = ARRIVAL_CALL.sub(lambda match: f"[list -clock {match.group(1)} -reference_pin [get_pins {{{references[match.group(1)][0]}}}]]", line)
        if "at_mean_arrival" in line:
            fail(f"{project}:{number}: at_mean_arrival left unresolved: {line}")
        lines.append(line)
    if not calls:
        fail(f"{project} asks for no reference")
    text = "\n".join(lines) + "\n"
    header = f"# written by scripts/handoff_sdc.py from {project}, for the {arguments.corner} corner only\n"
    Path(arguments.out).write_text(header + text)


def read_slacks(path):
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            fail(f"{path}:{number}: unparsed line: {line}")
        values = []
        for word in words[1:]:
            try:
                value = None if word == "-" else float(word)
            except ValueError:
                fail(f"{path}:{number}: unparsed slack: {line}")
            if value is not None and not math.isfinite(value):
                fail(f"{path}:{number}: unparsed slack: {line}")
            values.append(value)
        if words[0] in slacks:
            fail(f"{path}:{number}: port {words[0]} listed twice")
        slacks[words[0]] = values
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


def held_constraints(path):
    if not path.is_file():
        fail(f"missing {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{path} holds no constraint")
    return lines


def difference(project, handoff):
    if project is None and handoff is None:
        return 0.0
    if project is None or handoff is None:
        return math.inf
    return abs(project - handoff)


def compare(arguments):
    global verdict
    verdict = "handoff sdc check"
    rows = []
    worst = 0.0
    failures = []
    for case in arguments.cases:
        label, project, handoff = case.split(":")
        project_slacks = read_slacks(Path(project + ".slacks"))
        handoff_slacks = read_slacks(Path(handoff + ".slacks"))
        if set(project_slacks) != set(handoff_slacks):
            missing = sorted(set(project_slacks) ^ set(handoff_slacks))
            fail(f"{label}: the port lists differ ({', '.join(missing[:3])})")
        timed = sum(1 for values in project_slacks.values() if any(value is not None for value in values))
        if not timed:
            fail(f"{label}: no port starts or ends a timed path")
        gaps = []
        for index, check in enumerate(("setup", "hold")):
            port = max(project_slacks, key=lambda name: difference(project_slacks[name][index], handoff_slacks[name][index]))
            gaps.append((difference(project_slacks[port][index], handoff_slacks[port][index]), port))
        project_held = held_constraints(Path(project + ".sdc"))
        handoff_held = held_constraints(Path(handoff + ".sdc"))
        differing = sum(1 for first, second in zip(project_held, handoff_held) if first != second) + abs(len(project_held) - len(handoff_held))
        timed_slacks = [[value for value in values if value is not None] for values in zip(*project_slacks.values())]
        worst_slacks = [min(values) if values else math.nan for values in timed_slacks]
        rows.append((label, len(project_slacks), timed, gaps, differing, worst_slacks))
        case_worst = max(gap for gap, _ in gaps)
        worst = max(worst, case_worst)
        if case_worst > arguments.tolerance:
            check, (gap, port) = max(zip(("setup", "hold"), gaps), key=lambda item: item[1][0])
            failures.append(f"{label}: {check} slack of {port} differs by {gap:.3f} ps")
        if differing:
            failures.append(f"{label}: {differing} lines of the constraints as held differ")

    lines = [f"{'case':<22} {'ports':>6} {'timed':>6} {'setup':>9} {'hold':>9} {'setup gap':>10} {'hold gap':>9} {'held':>6}  ports of the largest gaps"]
    for label, ports, timed, gaps, differing, worst_slacks in rows:
        largest = " / ".join(port if gap else "-" for gap, port in gaps)
        lines.append(f"{label:<22} {ports:>6} {timed:>6} {worst_slacks[0]:>9.1f} {worst_slacks[1]:>9.1f} {gaps[0][0]:>10.3f} {gaps[1][0]:>9.3f} "
                     f"{'same' if not differing else differing:>6}  {largest}")
    lines.append("setup and hold: worst port slack with the project's constraints; gaps: largest difference of a port's slack between the two sets; all in ps")
    lines.append(f"worst difference: {worst:.3f} ps over {len(rows)} sessions of each constraint set, tolerance {arguments.tolerance:g} ps")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")
    if failures:
        for failure in failures:
            print(f"{verdict}: FAIL: {failure}")
        sys.exit(1)
    print(f"{verdict}: PASS: worst difference {worst:.3f} ps")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write")
writer.add_argument("--project", required=True)
writer.add_argument("--references", required=True)
writer.add_argument("--corner", required=True)
writer.add_argument("--layout", required=True)
writer.add_argument("--out", required=True)
checker = commands.add_parser("compare")
checker.add_argument("--tolerance", type=float, default=1.0)
checker.add_argument("--report")
checker.add_argument("cases", nargs="+", help="label:project_prefix:handoff_prefix")
arguments = parser.parse_args()
{"write": write, "compare": compare}[arguments.command](arguments)
