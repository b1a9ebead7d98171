#!/usr/bin/env python3
import json
import math
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = (
    ("slice", "TOTAL_IR_SLICE_REPORT", "build/signoff/uci_slice/report.json", "TOTAL_IR_SLICE_NAME", "uci_slice"),
    ("top", "TOTAL_IR_TOP_REPORT", "build/signoff/uci_top/report.json", "TOTAL_IR_TOP_NAME", "uci_top"),
)
ITEM_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV at ")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def rail_drops(level, path, name):
    """{rail: (percent, millivolts)} from the ir check's items of one sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError(f"{level}: cannot read {path}: {error}")
    if report.get("name") != name:
        raise ValueError(f"{level}: {path} is the report of {report.get('name')!r}, not {name!r}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError(f"{level}: {path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = ITEM_TEXT.match(str(item.get("text", "")))
        if not match:
            raise ValueError(f"{level}: unparsable ir item {item.get('name')}: {item.get('text')!r}")
        try:
            drops[rail] = (number(match.group(1)), number(match.group(3)))
        except ValueError:
            raise ValueError(f"{level}: unparsable ir item {item.get('name')}: {item.get('text')!r}")
        print(f"{level:5} {rail:4} {drops[rail][0]:8.4f} % {drops[rail][1]:7.3f} mV  ({item.get('status')}, "
              f"level limit {match.group(2)} %)")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{level}: no ir figure for {', '.join(missing)} in {path}")

    # the report's figure is the worst rail, so it must agree with the items
    figure = report.get("figures", {}).get("ir_drop_pct")
    try:
        figure = number(figure)
    except (TypeError, ValueError):
        raise ValueError(f"{level}: figure ir_drop_pct is missing or no number in {path}: {figure!r}")
    worst = max(drops[rail][0] for rail in RAILS)
    if abs(figure - worst) > 1e-4 * max(1.0, abs(figure)):
        raise ValueError(f"{level}: figure ir_drop_pct {figure} differs from the worst rail {worst}")
    return drops


levels = {}
try:
    for level, variable, default, name_variable, name in LEVELS:
        levels[level] = rail_drops(level, os.environ.get(variable, default), os.environ.get(name_variable, name))
except ValueError as error:
    print(f"total ir check: FAIL: {error}")
    sys.exit(1)

failures = []
totals = []
for rail in RAILS:
    percent = sum(levels[level][rail][0] for level in levels)
    millivolts = sum(levels[level][rail][1] for level in levels)
    print(f"total {rail:4} {percent:8.4f} % {millivolts:7.3f} mV  (limit {LIMIT_PCT} %)")
    totals.append(f"{rail} {percent:.3f}%")
    if percent > LIMIT_PCT:
        failures.append(f"{rail} drops {percent:.3f}% in slice and top together, over {LIMIT_PCT}%")
if failures:
    print(f"total ir check: FAIL: {'; '.join(failures)}")
    sys.exit(1)
print(f"total ir check: PASS: {', '.join(totals)}, each at most {LIMIT_PCT}%")
