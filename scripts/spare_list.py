#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict

# the detailed placer can move a spare a little way out of the box that the global placer kept it in
LEGALIZATION_UM = 2.0

REGION = r"[a-z][a-z0-9]*(?:_[a-z][a-z0-9]*)*"
SPARE_NAME = re.compile(rf"^spare_({REGION})_(\d+)$")
TIE_NAME = re.compile(rf"^spare_tie_({REGION})_(\d+)$")
TIE_MASTERS = ("TIELO", "TIEHI")
FLOP_MASTERS = ("SDFH",)
SCAN_FLOP_MASTERS = ("SDF",)
BUFFER_MASTERS = ("BUF",)
INVERTER_MASTERS = ("INV",)
CLOCK_MASTERS = ("BUF", "CKINV", "ICG")
FLOP_PINS = ("D", "SE", "SI", "CLK", "QN")
PORT = "PIN"
TRACE_LIMIT = 200


class Pin:
    def __init__(self):
        self.direction = None
        self.use = "SIGNAL"


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin.use not in ("POWER", "GROUND") and pin.direction == direction]


class Component:
    def __init__(self, master, status, x, y, orientation, line):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation
        self.line = line


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_lines = {}
        self.pin_net = {}


class Unjudged(Exception):
    pass


def listed(items, shown=3):
    more = f" and {len(items) - shown} more" if len(items) > shown else ""
    return ", ".join(items[:shown]) + more


def fail(message):
    print(f"spare check: FAIL: {message}")


def read_lef(path, macros, faults):
    macro = pin = None
    properties = False
    try:
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if properties or words[0] == "PROPERTYDEFINITIONS":
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "MACRO":
                        if len(words) < 2:
                            faults.append(f"{path}:{number}: cannot parse MACRO line")
                        else:
                            macro = Macro(words[1])
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION" and len(words) > 1:
                        macro.pins[pin].direction = words[1]
                    elif words[0] == "USE" and len(words) > 1:
                        macro.pins[pin].use = words[1]
                    elif words[0] == "END" and words[1:2] == [pin]:
                        pin = None
                    continue
                if words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = Pin()
                elif words[0] == "SIZE":
                    try:
                        macro.width, macro.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        faults.append(f"{path}:{number}: cannot parse SIZE of {macro.name}")
                elif words[0] == "END" and words[1:2] == [macro.name]:
                    macros[macro.name] = macro
                    macro = None
    except OSError as error:
        faults.append(f"cannot read LEF {path}: {error.strerror}")
        return
    if macro is not None:
        faults.append(f"{path}: MACRO {macro.name} has no END")


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError
    status = "UNPLACED"
    x = y = orientation = None
    for index, token in enumerate(tokens):
        if token == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            status = tokens[index + 1]
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise ValueError
            x, y = int(tokens[index + 3]), int(tokens[index + 4])
            orientation = tokens[index + 6]
    return tokens[1], tokens[2], status, x, y, orientation


# pins of a net statement, or None while its pin list goes on in the next line
def parse_net_header(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError
    pins = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            return pins
        if token != "(":
            raise ValueError
        try:
            close = tokens.index(")", index)
        except ValueError:
            return None
        if close - index < 3 or (close - index > 3 and tokens[index + 3] != "+"):
            raise ValueError
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return None


def read_def(path, faults):
    design = Design(path)
    declared = {}
    counted = defaultdict(int)
    section = None
    tokens = []
    start = 0
    in_header = False
    seen = set()

    def parse_error(what):
        text = " ".join(tokens)
        faults.append(f"{path}:{start}: cannot parse {what}: {text[:120]}")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if ";" in line:
                line = line.replace(";", " ; ")
            words = line.split()
            if not words:
                continue

            # header and section starts
            if section is None:
                if words[0] == "UNITS":
                    try:
                        design.units = int(words[3])
                    except (IndexError, ValueError):
                        faults.append(f"{path}:{number}: cannot parse UNITS line")
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    seen.add(section)
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        faults.append(f"{path}:{number}: cannot parse {section} line")
                continue

            if words[0] == "END" and words[1:2] == [section]:
                if tokens and (section != "NETS" or in_header):
                    parse_error(f"the last statement of {section}")
                section = None
                tokens = []
                in_header = False
                continue

            # nets: only the pin list ahead of the first option counts
            if section == "NETS":
                if words[0] == "-":
                    if in_header:
                        parse_error("net")
                    tokens = words
                    start = number
                    in_header = True
                elif in_header:
                    tokens.extend(words)
                else:
                    continue
                try:
                    pins = parse_net_header(tokens)
                except ValueError:
                    parse_error("net")
                    in_header = False
                    continue
                if pins is None:
                    continue
                name = tokens[1]
                in_header = False
                counted[section] += 1
                design.nets[name] = pins
                design.net_lines[name] = (start, number)
                for pin in pins:
                    design.pin_net[pin] = name
                continue

            # components and ports: whole statements
            if words[0] == "-":
                if tokens:
                    parse_error(section.lower()[:-1])
                tokens = []
                start = number
            elif not tokens:
                tokens = ["?"]
                start = number
            tokens.extend(words)
            if tokens[-1] != ";":
                continue
            counted[section] += 1
            if section == "COMPONENTS":
                try:
                    name, master, status, x, y, orientation = parse_component(tokens)
                    design.components[name] = Component(master, status, x, y, orientation, start)
                except (ValueError, IndexError):
                    parse_error("component")
            else:
                if tokens[0] != "-" or len(tokens) < 3:
                    parse_error("pin")
                else:
                    direction = None
                    for index, token in enumerate(tokens[:-1]):
                        if token == "DIRECTION":
                            direction = tokens[index + 1]
                    design.ports[tokens[1]] = direction
            tokens = []

    if design.units is None:
        faults.append(f"{path}: no UNITS DISTANCE MICRONS line")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            faults.append(f"{path}: no {section} section")
        elif section in declared and counted[section] != declared[section]:
            faults.append(f"{path}: {section} declares {declared[section]} statements, {counted[section]} were read")
    return design


def read_table(path, fields, faults):
    rows = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != len(fields):
            faults.append(f"{path}:{number}: cannot parse line, expected {' '.join(fields)}: {line.strip()}")
            continue
        rows.append((number, words))
    return rows


def read_regions(path, faults):
    boxes = {}
    rows = read_table(path, ("<region>", "<x0>", "<y0>", "<x1>", "<y1>"), faults)
    for number, words in rows or []:
        try:
            box = tuple(float(word) for word in words[1:])
        except ValueError:
            faults.append(f"{path}:{number}: cannot parse box of region {words[0]}")
            continue
        if box[0] >= box[2] or box[1] >= box[3]:
            faults.append(f"{path}:{number}: box of region {words[0]} is empty")
        elif words[0] in boxes:
            faults.append(f"{path}:{number}: region {words[0]} has a second box")
        else:
            boxes[words[0]] = box
    return boxes if rows is not None else None


def read_plan(path, faults):
    plan = {}
    rows = read_table(path, ("<region>", "<master>", "<count>"), faults)
    for number, (region, master, count) in rows or []:
        if not count.isdigit():
            faults.append(f"{path}:{number}: cannot parse count {count}")
        elif (region, master) in plan:
            faults.append(f"{path}:{number}: {master} in region {region} is planned a second time")
        else:
            plan[(region, master)] = (int(count), number)
    return plan if rows is not None else None


class Checker:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.spares = {}
        self.ties = {}
        self.tie_nets = {}

    def master(self, instance):
        return self.macros.get(self.design.components[instance].master)

    def describe(self, instance, pin):
        if instance == PORT:
            return f"port {pin}"
        component = self.design.components.get(instance)
        return f"{instance}/{pin} ({component.master if component else 'no component'})"

    # an input port drives its net
    def direction(self, instance, pin):
        if instance == PORT:
            direction = self.design.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        component = self.design.components.get(instance)
        if component is None:
            raise Unjudged(f"net pin {instance}/{pin} names no component")
        macro = self.macros.get(component.master)
        if macro is None:
            raise Unjudged(f"{instance} is a {component.master}, which no LEF file read defines")
        if pin not in macro.pins or macro.pins[pin].direction is None:
            raise Unjudged(f"{component.master} has no direction for pin {pin} in the LEF files read")
        return macro.pins[pin].direction

    def is_master(self, instance, prefixes):
        return instance != PORT and self.design.components[instance].master.startswith(prefixes)

    def driver(self, net):
        drivers = [pin for pin in self.design.nets[net] if self.direction(*pin) in ("OUTPUT", "INOUT")]
        if len(drivers) != 1:
            return None
        return drivers[0]

    def single_input(self, instance):
        inputs = self.master(instance).signal_pins("INPUT")
        if len(inputs) != 1:
            raise Unjudged(f"{instance} ({self.design.components[instance].master}) has {len(inputs)} inputs")
        return inputs[0]

    def trace_back(self, net):
        inverters = 0
        for _ in range(TRACE_LIMIT):
            source = self.driver(net)
            if source is None or not self.is_master(source[0], BUFFER_MASTERS + INVERTER_MASTERS):
                return source, inverters
            inverters += self.is_master(source[0], INVERTER_MASTERS)
            net = self.design.pin_net.get((source[0], self.single_input(source[0])))
            if net is None:
                return None, inverters
        raise Unjudged(f"no source after {TRACE_LIMIT} cells back from {net}")

    def chain_loads(self, net, flop, source, depth=0):
        if depth > TRACE_LIMIT:
            raise Unjudged(f"loop through buffers at {net}")
        bad = []
        links = False
        for instance, pin in self.design.nets[net]:
            if (instance, pin) == source:
                continue
            if self.direction(instance, pin) != "INPUT":
                bad.append(self.describe(instance, pin))
            elif instance == PORT:
                if pin == "scan_out":
                    links = True
                else:
                    bad.append(self.describe(instance, pin))
            elif pin == "SI" and self.is_master(instance, SCAN_FLOP_MASTERS) and instance != flop:
                links = True
            elif pin == "scan_in" and not self.is_master(instance, SCAN_FLOP_MASTERS):
                links = True
            elif self.is_master(instance, BUFFER_MASTERS + INVERTER_MASTERS):
                outputs = self.master(instance).signal_pins("OUTPUT")
                nets = [self.design.pin_net.get((instance, output)) for output in outputs]
                if not any(nets):
                    bad.append(f"{self.describe(instance, pin)} with an open output")
                for output, next_net in zip(outputs, nets):
                    if next_net is not None:
                        more, linked = self.chain_loads(next_net, flop, (instance, output), depth + 1)
                        bad.extend(more)
                        links = links or linked
            else:
                bad.append(self.describe(instance, pin))
        return bad, links

    def is_tie_net(self, net):
        return net is not None and net in self.tie_nets

    def input_reason(self, instance, pin):
        net = self.design.pin_net.get((instance, pin))
        if net is None:
            return f"{pin} is unconnected"
        if not self.is_tie_net(net):
            return f"{pin} is on {net}, not on a spare tie net"
        return None

    def gate_reasons(self, instance, macro, faults):
        reasons = []
        for pin in macro.signal_pins("INPUT"):
            reason = self.input_reason(instance, pin)
            if reason:
                reasons.append(reason)
        for pin in macro.signal_pins("OUTPUT") + macro.signal_pins("INOUT"):
            net = self.design.pin_net.get((instance, pin))
            if net is None:
                continue
            others = [self.describe(*other) for other in self.design.nets[net] if other != (instance, pin)]
            if others:
                reasons.append(f"{pin} drives {listed(others)}")
        return reasons

    def flop_reasons(self, instance, macro, faults):
        missing = [pin for pin in FLOP_PINS if pin not in macro.pins]
        if missing:
            faults.append(f"{instance} is a {macro.name}, which has no pin {', '.join(missing)}")
            return []
        reasons = []
        nets = {pin: self.design.pin_net.get((instance, pin)) for pin in FLOP_PINS}
        for pin in FLOP_PINS:
            if nets[pin] is None and pin != "D":
                reasons.append(f"{pin} is unconnected")

        reason = self.input_reason(instance, "D")
        if reason:
            reasons.append(reason)

        checks = (
            ("CLK", self.clock_reason),
            ("SE", self.scan_enable_reason),
            ("SI", self.scan_in_reason),
            ("QN", self.scan_out_reason),
        )
        for pin, check in checks:
            if nets[pin] is None:
                continue
            try:
                reason = check(instance, nets[pin])
            except Unjudged as error:
                faults.append(f"{instance}: cannot judge {pin} on {nets[pin]}: {error}")
                continue
            if reason:
                reasons.append(reason)
        return reasons

    def clock_reason(self, instance, net):
        source = self.driver(net)
        if source is None:
            return f"CLK is on {net}, which has no single driver"
        if source == (PORT, "clk") or self.is_master(source[0], CLOCK_MASTERS):
            return None
        return f"CLK is on {net}, driven by {self.describe(*source)}, not by a clock buffer or port clk"

    def scan_enable_reason(self, instance, net):
        source, inverters = self.trace_back(net)
        if source == (PORT, "scan_en") and inverters % 2 == 0:
            return None
        if source == (PORT, "scan_en"):
            return f"SE is on {net}, which port scan_en reaches through {inverters} inverters"
        found = self.describe(*source) if source else "no single driver"
        return f"SE is on {net}, which leads back to {found}, not to port scan_en"

    def scan_in_reason(self, instance, net):
        source, _ = self.trace_back(net)
        if source == (PORT, "scan_in"):
            return None
        if source and source[0] != PORT and source[0] != instance:
            if source[1] == "QN" and self.is_master(source[0], SCAN_FLOP_MASTERS):
                return None
            if source[1] == "scan_out" and not self.is_master(source[0], SCAN_FLOP_MASTERS):
                return None
        found = self.describe(*source) if source else "no single driver"
        return f"SI is on {net}, which leads back to {found}, not to a scan chain link"

    def scan_out_reason(self, instance, net):
        bad, links = self.chain_loads(net, instance, (instance, "QN"))
        if bad:
            return f"QN reaches logic outside the scan chain: {listed(bad)}"
        if not links:
            return "QN drives no scan chain link"
        return None

    def find_spares(self, faults):
        for name in sorted(self.design.components):
            if not name.startswith("spare_"):
                continue
            tie = TIE_NAME.match(name)
            spare = SPARE_NAME.match(name)
            if tie:
                self.ties[name] = tie.group(1)
            elif spare:
                self.spares[name] = (spare.group(1), int(spare.group(2)))
            else:
                faults.append(f"instance {name} starts with spare_ but follows neither spare_<region>_<index> nor spare_tie_<region>_<index>")

        for name in self.ties:
            master = self.design.components[name].master
            macro = self.macros.get(master)
            if not master.startswith(TIE_MASTERS) or macro is None:
                faults.append(f"{name} is a {master}, not a tie cell of the LEF files read")
                continue
            for pin in macro.signal_pins("OUTPUT"):
                net = self.design.pin_net.get((name, pin))
                if net is not None:
                    self.tie_nets[net] = name

    def check_ties(self, faults):
        for net, tie in sorted(self.tie_nets.items()):
            for instance, pin in self.design.nets[net]:
                if instance == tie:
                    continue
                try:
                    direction = self.direction(instance, pin)
                except Unjudged as error:
                    faults.append(f"tie net {net} of {tie}: cannot judge {instance}/{pin}: {error}")
                    continue
                if instance not in self.spares or direction != "INPUT":
                    faults.append(f"tie net {net} of {tie} reaches {self.describe(instance, pin)}, which is not a spare input")


def outline(component, macro, units):
    width, height = macro.width, macro.height
    if component.orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = component.x / units, component.y / units
    return x0, y0, x0 + width, y0 + height


def inside(box, region, margin):
    return (box[0] >= region[0] - margin and box[1] >= region[1] - margin
            and box[2] <= region[2] + margin and box[3] <= region[3] + margin)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def write_list(path, design, digest, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# spare list written by {sys.argv[0]} from {design.path} (sha256 {digest[:16]})\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("instance", "cell", "x_um", "y_um", "orientation", "region", "state", "reason"))
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a routed DEF and check that they are free and placed as planned.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, given once for each file")
    parser.add_argument("--plan", required=True, help="lines <region> <master> <count>")
    parser.add_argument("--regions", required=True, help="lines <region> <x0> <y0> <x1> <y1> in microns")
    parser.add_argument("--csv", required=True, help="spare list to write")
    parser.add_argument("--allow-used", action="store_true",
                        help="list used spares apart instead of failing on them; the plan then counts every placed spare")
    args = parser.parse_args()

    faults = []
    macros = {}
    for lef in args.lef:
        read_lef(lef, macros, faults)
    boxes = read_regions(args.regions, faults)
    plan = read_plan(args.plan, faults)
    try:
        digest = sha256(args.def_file)
        design = read_def(args.def_file, faults)
    except OSError as error:
        faults.append(f"cannot read DEF {args.def_file}: {error.strerror}")
        design = None
    if design is None or design.units is None or boxes is None or plan is None:
        for fault in faults:
            fail(fault)
        return 1

    checker = Checker(design, macros)
    checker.find_spares(faults)
    if not checker.spares:
        faults.append(f"no spare instance (spare_<region>_<index>) in {args.def_file}")

    # state of each spare
    rows = []
    used = []
    gates = flops = 0
    placed = defaultdict(int)
    free = defaultdict(int)
    order = sorted(checker.spares.items(), key=lambda item: (item[1][0], item[1][1]))
    for name, (region, _) in order:
        component = design.components[name]
        macro = macros.get(component.master)
        if macro is None:
            faults.append(f"{name} is a {component.master}, which no LEF file read defines")
            continue
        if component.master.startswith(FLOP_MASTERS):
            flops += 1
            reasons = checker.flop_reasons(name, macro, faults)
        else:
            gates += 1
            reasons = checker.gate_reasons(name, macro, faults)
        placed[(region, component.master)] += 1
        if reasons:
            used.append((name, component.master, region, "; ".join(reasons)))
        else:
            free[(region, component.master)] += 1

        # place against the region's box
        if component.status not in ("PLACED", "FIXED"):
            faults.append(f"{name} is not placed")
            x = y = ""
        else:
            x, y = f"{component.x / design.units:.3f}", f"{component.y / design.units:.3f}"
            if region not in boxes:
                faults.append(f"{name} is in region {region}, which has no box in {args.regions}")
            elif macro.width is None:
                faults.append(f"{component.master} has no SIZE in the LEF files read")
            else:
                cell = outline(component, macro, design.units)
                if not inside(cell, boxes[region], LEGALIZATION_UM):
                    box = " ".join(f"{value:g}" for value in boxes[region])
                    faults.append(f"{name} at ({x}, {y}) um lies outside the {region} box ({box}) by more than "
                                  f"the {LEGALIZATION_UM:g} um allowed for legalization")
        state = "used" if reasons else "free"
        rows.append((name, component.master, x, y, component.orientation or "", region, state, "; ".join(reasons)))

    checker.check_ties(faults)

    # counts against the plan
    counted = placed if args.allow_used else free
    kind = "placed" if args.allow_used else "free"
    for (region, master), (count, number) in sorted(plan.items(), key=lambda item: item[1][1]):
        if region not in boxes:
            faults.append(f"{args.plan}:{number}: region {region} has no box in {args.regions}")
        if counted[(region, master)] < count:
            faults.append(f"region {region} has {counted[(region, master)]} {kind} {master}, the plan asks for {count}")

    try:
        write_list(args.csv, design, digest, rows)
    except OSError as error:
        faults.append(f"cannot write {args.csv}: {error.strerror}")

    if used and not args.allow_used:
        faults = [f"{name} ({master}) in {region} is used: {reason}" for name, master, region, reason in used] + faults
    elif used:
        for name, master, region, reason in used:
            print(f"spare check: used: {name} ({master}) in {region}: {reason}")
    for fault in faults:
        fail(fault)
    if faults:
        return 1

    regions = len({region for region, _ in checker.spares.values()})
    total = len(checker.spares)
    state = f"{len(used)} used as allowed, {total - len(used)} free" if used else "all free"
    print(f"spare check: PASS: {total} spares (gates {gates}, flops {flops}) in {regions} regions, {state}; "
          f"{len(plan)} plan lines met by {kind} spares, every spare inside its box with {LEGALIZATION_UM:g} um "
          f"allowed for legalization, {len(checker.tie_nets)} tie nets reach spare inputs only; list in {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
