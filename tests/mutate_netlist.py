#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
HEADER = re.compile(r"^ (\S+) +(\\\S+ |\S+) +\(")


def connections(text):
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        opening = text.find("(", start)
        pin = text[start + 1:opening].strip()
        depth = 1
        index = opening + 1
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins.append((pin, text[opening + 1:index - 1].strip(), opening + 1, index - 1))
        position = index


def read_module(path, module):
    lines = open(path).read().split("\n")
    instances = []
    inside = False
    line_number = 0
    while line_number < len(lines):
        line = lines[line_number]
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == module
        elif line.startswith("endmodule"):
            inside = False
        if inside:
            header = HEADER.match(line)
            if header and header.group(1) not in ("wire", "input", "output", "assign", "module"):
                first = line_number
                while not lines[line_number].rstrip().endswith(");"):
                    line_number += 1
                instances.append({
                    "cell": header.group(1),
                    "name": header.group(2).strip(),
                    "first": first,
                    "last": line_number,
                    "open": header.end(),
                })
        line_number += 1
    for instance in instances:
        text = "\n".join(lines[instance["first"]:instance["last"] + 1])
        instance["pins"] = {pin: net for pin, net, _, _ in connections(text[instance["open"]:])}
    return lines, instances


def is_scan_flop(cell):
    return cell.startswith("SDF")


def drivers(instances):
    driven = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                driven[net] = (instance, pin)
    return driven


def trace_back(net, driven):
    # through buffers and inverters to the cell that drives the net
    while net in driven:
        instance, pin = driven[net]
        if instance["cell"].startswith(("BUF", "HB", "INV", "CKINV")):
            net = instance["pins"]["A"]
        else:
            return instance, pin
    return None, None


def rewire(lines, instance, pin, new_net):
    if new_net.startswith("\\"):
        new_net += " "
    first, last = instance["first"], instance["last"]
    text = "\n".join(lines[first:last + 1])
    offset = instance["open"]
    for name, _, start, end in connections(text[offset:]):
        if name == pin:
            text = text[:offset + start] + new_net + text[offset + end:]
            break
    else:
        sys.exit(f"mutate: {instance['name']} has no pin {pin}")
    lines[first:last + 1] = text.split("\n")


def skip_scan_flop(lines, instances):
    # a flop takes the scan input of the flop before it, which leaves that flop out of the chain
    driven = drivers(instances)
    flops = [instance for instance in instances if is_scan_flop(instance["cell"])]
    for candidate in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        source, pin = trace_back(candidate["pins"]["SI"], driven)
        if source is not None and is_scan_flop(source["cell"]) and pin == "QN":
            rewire(lines, candidate, "SI", source["pins"]["SI"])
            return f"{candidate['name']} takes the scan input of {source['name']}, which leaves the chain"
    sys.exit("mutate: no flop is fed by the output of another flop")


def unreset_port(lines, instances, port):
    # the flop behind the port gets an undriven data input, so no reset reaches it
    driven = drivers(instances)
    source, _ = trace_back(port, driven)
    if source is None or not source["cell"].startswith(("SDF", "DFF")):
        sys.exit(f"mutate: {port} is not driven by a flop through buffers and inverters")
    loose = "mutate_undriven_d"
    lines.insert(source["first"], f" wire {loose};")
    source["first"] += 1
    source["last"] += 1
    rewire(lines, source, "D", loose)
    return f"{source['name']} behind {port} has its D input on the undriven net {loose}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--skip-scan-flop", action="store_true")
    parser.add_argument("--unreset-port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines, instances = read_module(arguments.netlist, arguments.module)
    if not instances:
        sys.exit(f"mutate: no instances in module {arguments.module}")
    if arguments.skip_scan_flop:
        change = skip_scan_flop(lines, instances)
    elif arguments.unreset_port:
        change = unreset_port(lines, instances, arguments.unreset_port)
    else:
        sys.exit("mutate: no change asked for")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"mutate: {change}")


if __name__ == "__main__":
    main()
