"""Cells of a revised layout against its base, from the COMPONENTS of both DEF files.

Added, removed, resized (same name, other master) and moved (same name, other place or
orientation) cells are counted; fill and decap cells, which are laid anew around any change, are
counted apart and not against the limit. The check fails above the limit.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(DECAP|FILLER)")


def components(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if not match:
                raise SystemExit("count_changes: unread component line in %s: %s" % (path, line.strip()))
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        raise SystemExit("count_changes: no components in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--list", help="file for the names of the changed cells")
    arguments = parser.parse_args()

    base = components(arguments.base)
    revised = components(arguments.revised)

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    fill = {"added": 0, "removed": 0}
    for name, (master, place) in revised.items():
        if name not in base:
            if FILL.match(master):
                fill["added"] += 1
            else:
                changes["added"].append(name)
            continue
        base_master, base_place = base[name]
        if FILL.match(master):
            continue
        if master != base_master:
            changes["resized"].append(name)
        if place != base_place:
            changes["moved"].append(name)
    for name, (master, place) in base.items():
        if name not in revised:
            if FILL.match(master):
                fill["removed"] += 1
            else:
                changes["removed"].append(name)

    total = sum(len(names) for names in changes.values())
    if arguments.list:
        with open(arguments.list, "w") as stream:
            for kind, names in changes.items():
                for name in sorted(names):
                    stream.write("%s %s\n" % (kind, name))
    print("cells added %d, removed %d, resized %d, moved %d, total %d (limit %d); fill and decap added %d, removed %d"
          % (len(changes["added"]), len(changes["removed"]), len(changes["resized"]), len(changes["moved"]),
             total, arguments.limit, fill["added"], fill["removed"]))
    if total > arguments.limit:
        print("change check: FAIL: %d cells changed, over the limit of %d" % (total, arguments.limit))
        sys.exit(1)
    print("change check: PASS")


if __name__ == "__main__":
    main()
