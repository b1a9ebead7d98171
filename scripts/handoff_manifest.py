#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lef_pins(path):
    pins = {}
    macro = None
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            pins[macro] = set()
        elif words[:1] == ["PIN"] and macro:
            current = words[1]
            pins[macro].add(current)
        elif words[:1] == ["USE"] and current and words[1] in ("POWER", "GROUND"):
            pins[macro].discard(current)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
            current = None
    return pins


def liberty_pins(path):
    text = path.read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    return cells[0], set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))


parser = argparse.ArgumentParser()
parser.add_argument("out", type=Path)
parser.add_argument("files", nargs="+", metavar="NAME=SOURCE")
args = parser.parse_args()

pairs = []
for item in args.files:
    name, _, source = item.partition("=")
    if not name or not source:
        fail(f"'{item}' is not NAME=SOURCE")
    pairs.append((name, Path(source)))

missing = [f"{source} ({name})" for name, source in pairs if not source.is_file() or source.stat().st_size == 0]
if missing:
    fail("missing or empty: " + ", ".join(missing))

# copy
args.out.mkdir(parents=True, exist_ok=True)
for name, source in pairs:
    shutil.copyfile(source, args.out / name)

# every timing model has exactly the signal pins of its abstract
macros = {}
for name, _ in pairs:
    if name.endswith(".lef"):
        macros.update(lef_pins(args.out / name))
for name, _ in pairs:
    if not name.endswith(".lib"):
        continue
    cell, pins = liberty_pins(args.out / name)
    if cell not in macros:
        fail(f"{name}: no LEF of {cell} in the hand-off")
    if not pins:
        fail(f"{name}: no pins found")
    if pins != macros[cell]:
        absent = sorted(macros[cell] - pins)[:5]
        extra = sorted(pins - macros[cell])[:5]
        fail(f"{name}: pins differ from the LEF of {cell} (missing {absent}, extra {extra})")
    print(f"handoff: {name}: {len(pins)} pins, as in the LEF of {cell}")

# manifest
with open(args.out / "manifest.tsv", "w") as manifest:
    manifest.write("file\tbytes\tsha256\tsource\n")
    for name, source in pairs:
        copy = args.out / name
        manifest.write(f"{name}\t{copy.stat().st_size}\t{sha256(copy)}\t{source}\n")
print(f"handoff: {len(pairs)} files in {args.out}, listed in {args.out / 'manifest.tsv'}")
