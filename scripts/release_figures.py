#!/usr/bin/env python3
"""Prints the release record's table of figures from the sign-off command's reports.

usage: release_figures.py LABEL=build/signoff/NAME/report.json ...

Each column is one configuration: the verdict and whether the run had the release bars, setup
and hold at SS and FF in both modes, static IR drop per rail, placed cells, die area, power and
the mutant scores, as the report gives them. A report that lacks one of these figures or items
stops the script with an error, so that no cell of the table is left blank or guessed.
"""
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def item_text(report, check, name):
    if check not in report["checks"]:
        raise SystemExit(f"{report['name']}: the check {check} is not in the report")
    for item in report["checks"][check].get("items", []):
        if item["name"] == name:
            # the report points at its own build folder, which the record cannot name
            return re.sub(r"; see \S+", "", item["text"])
    raise SystemExit(f"{report['name']}: no item {check}/{name} in the report")


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        raise SystemExit(f"{report['name']}: no figure {name} of the check {check} in the report")


def column(report):
    rows = []
    checks = report["checks"]
    passed = sum(1 for check in checks.values() if check["status"] == "pass")
    bars = "with the release bars" if report["release"] else "without the release bars"
    if report["not_run"]:
        bars += ", not run: " + ", ".join(report["not_run"])
    rows.append(("verdict", f"{report['verdict']}, {passed} checks passed, {bars}"))
    for mode in MODES:
        for kind in ("setup", "hold"):
            values = []
            for corner in CORNERS:
                ps = figure(report, "slack", f"{kind}_slack_{mode}_{corner}_ns") * 1000.0
                values.append(f"{ps:+,.1f}")
            rows.append((f"{kind} at SS / FF, {mode} (ps)", " / ".join(values)))
    drops = []
    for rail in ("VDD", "VSS"):
        match = re.match(r"([0-9.]+) %", item_text(report, "ir", f"drop/{rail}"))
        if not match:
            raise SystemExit(f"{report['name']}: unparsed IR item of {rail}")
        drops.append(f"{rail} {float(match.group(1)):.3f}%")
    rows.append(("static IR drop", ", ".join(drops)))
    rows.append(("synthesized / placed cells",
                 f"{figure(report, 'size', 'synth_cells'):,} / {figure(report, 'placement', 'placed_cells'):,}"))
    rows.append(("die area (um2)", f"{figure(report, 'placement', 'die_area_um2'):,.0f}"))
    rows.append(("power (mW)", f"{figure(report, 'power', 'power_mw'):.1f}"))
    rows.append(("mutants, all / control",
                 item_text(report, "mutants", "all") + "; " + item_text(report, "mutants", "control")))
    return rows


def main(args):
    if not args:
        raise SystemExit(__doc__)
    labels, columns = [], []
    for arg in args:
        label, sep, path = arg.partition("=")
        if not sep:
            raise SystemExit(f"not LABEL=PATH: {arg}")
        with open(path) as stream:
            report = json.load(stream)
        labels.append(label)
        columns.append(column(report))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for label in labels:
        print(f"     - {label}")
    for index, (name, _) in enumerate(columns[0]):
        print(f"   * - {name}")
        for rows in columns:
            print(f"     - {rows[index][1]}")


if __name__ == "__main__":
    main(sys.argv[1:])
