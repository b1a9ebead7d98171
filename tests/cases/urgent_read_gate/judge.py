#!/usr/bin/env python3
import argparse
import re
import sys

# the bench prints no more than this many errors
PRINTED_ERRORS = 30

SPANS = {
    "urgent read alone": "alone",
    "urgent read against two writers": "two writers",
    "urgent read against one writer with gaps": "one writer with gaps",
    "plain read against two writers": "plain read",
}
SPAN_LINE = re.compile(r"^\[\d+\] (.+): the job's words left over (\d+) cycles$")
ERROR_LINE = re.compile(r"^ERROR at cycle \d+: (.*)$")
URGENT_ERROR = re.compile(r"^urgent read: words spread over \d+ and \d+ cycles against writes, \d+ alone$")


def count(errors):
    return f"{len(errors)} error" + ("" if len(errors) == 1 else "s")


def judge(lines, status, expect):
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    errors = [match.group(0) for match in map(ERROR_LINE.match, lines) if match]
    spans = {}
    for match in filter(None, map(SPAN_LINE.match, lines)):
        if match.group(1) in SPANS:
            spans[SPANS[match.group(1)]] = int(match.group(2))
    span_text = ", ".join(f"{name} {spans[name]}" for name in SPANS.values() if name in spans)

    if status != 0:
        return False, f"the simulator exited with status {status}"
    if not verdicts:
        return False, "the run gave no verdict"
    if not any(line.endswith("] case urgent_read") for line in lines) or len(spans) != len(SPANS):
        return False, f"{verdicts[-1]} before the urgent-read case ended (spans: {span_text or 'none'})"

    if expect == "pass":
        if verdicts[-1] == "BENCH PASS" and not errors:
            return True, f"BENCH PASS, spans in cycles: {span_text}"
        first = errors[0] if errors else "no error printed"
        return False, f"{verdicts[-1]} with {count(errors)}, the first: {first}"

    # the base must fail the urgent-read span check and nothing else
    if verdicts[-1] != "BENCH FAIL":
        return False, f"{verdicts[-1]}, where the urgent-read span check must fail (spans: {span_text})"
    others = [error for error in errors if not URGENT_ERROR.match(ERROR_LINE.match(error).group(1))]
    if others:
        return False, f"BENCH FAIL with {count(others)} of other checks, the first: {others[0]}"
    if not errors:
        return False, "BENCH FAIL with no error printed"
    if len(errors) >= PRINTED_ERRORS:
        return False, f"BENCH FAIL with {count(errors)} printed, so some may be unseen"
    return True, f"rejected at the ports as expected, {errors[0]} (spans: {span_text})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--expect", required=True, choices=("pass", "urgent-fail"))
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"{args.name}: FAIL: no log ({error.strerror})")
        sys.exit(1)
    passed, text = judge(lines, args.status, args.expect)
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
