#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist-module", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    defined = {}
    texts = {}
    for path in args.files:
        with open(path) as handle:
            texts[path] = strip_comments(handle.read())
        for name in MODULE.findall(texts[path]):
            if name in defined:
                sys.exit(f"top files: module {name} is defined in {defined[name]} and {path}")
            defined[name] = path
    if args.top not in defined:
        sys.exit(f"top files: no module {args.top}")

    # module bodies, so that an instance is charged to the module that holds it
    bodies = {}
    for path, text in texts.items():
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            bodies[match.group(1)] = match.group(2)

    # walk down from the top and stop at the module that the netlist provides
    needed = []
    reached_netlist = False
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        for child in INSTANCE.findall(bodies[name]):
            if child == args.netlist_module:
                reached_netlist = True
            elif child in defined and child not in needed:
                pending.append(child)
    if not reached_netlist:
        sys.exit(f"top files: {args.top} holds no instance of {args.netlist_module}")

    # packages and other files without modules stay, in the order given
    files = {defined[name] for name in needed}
    for path in args.files:
        if path in files or not MODULE.search(texts[path]):
            print(path)


if __name__ == "__main__":
    main()
