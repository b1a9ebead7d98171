#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

LIMIT_CYCLES = 15
USER_LINE = re.compile(r"^\[\d+\] user (\d+): result moved at edge (\d+), "
                       r"first CSI part-2 word at edge (\d+), (-?\d+) cycles$")
FIGURE_LINE = re.compile(r"^FIGURE part2_latency_cycles (\S+)$")


def verdict(failures, summary):
    if failures:
        print(f"latency check: FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print(f"latency check: PASS: {summary}")


parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("command", nargs=argparse.REMAINDER,
                    help="after --, the latency run, whose output goes to the log")
options = parser.parse_args()
failures = []

# the run itself, unless only a log is given
command = options.command[1:] if options.command[:1] == ["--"] else options.command
if command:
    with open(options.log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out after 600 s"
        except OSError as error:
            status = str(error)
    if status != 0:
        failures.append(f"the simulator ended with {status}, see {options.log}")

try:
    with open(options.log, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
except OSError as error:
    verdict([f"cannot read the log: {error}"], "")

# latency of each user, which must agree with its two edges
latencies = {}
figure = None
for line in lines:
    match = USER_LINE.match(line)
    if match:
        user, moved, first, cycles = (int(value) for value in match.groups())
        if first - moved != cycles:
            failures.append(f"user {user}: edges {moved} and {first} are not {cycles} cycles apart")
        latencies[user] = max(cycles, latencies.get(user, cycles))
        print(f"user {user}: {cycles} cycles")
        continue
    match = FIGURE_LINE.match(line)
    if match:
        try:
            figure = int(match.group(1))
        except ValueError:
            failures.append(f"unparsable figure line '{line}'")

if not latencies:
    verdict(failures + [f"no latency line in {options.log}"], "")
worst = max(latencies.values())
if figure is None:
    failures.append("no FIGURE part2_latency_cycles line")
elif figure != worst:
    failures.append(f"the figure {figure} differs from the worst user line {worst}")
if "BENCH PASS" not in lines:
    failures.append("the run did not end with BENCH PASS")
print(f"worst part-2 latency {worst} cycles over {len(latencies)} users (limit {LIMIT_CYCLES})")
if worst > LIMIT_CYCLES:
    failures.append(f"worst part-2 latency {worst} cycles, over {LIMIT_CYCLES}")
verdict(failures, f"worst part-2 latency {worst} cycles, at most {LIMIT_CYCLES}")
