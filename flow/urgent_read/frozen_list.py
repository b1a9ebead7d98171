"""Cells of the routed base that the urgent-read change may disturb, predicted before its layout."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
from collections import defaultdict

from count_changes import components

WIDTH = 65536
MASK = (1 << WIDTH) - 1
SEED = "urgent-read frozen list"


def fail(message):
    raise SystemExit("frozen list: FAIL: " + message)


def plain(name):
    return name.replace("\\", "")


# cell library

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = False


LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LIBERTY_STATE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:")


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_CELL.match(line)
                if match:
                    master = masters.setdefault(match.group(1), Master(match.group(1)))
                    pin = None
                    continue
                if master is None:
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(2)
                    continue
                if LIBERTY_STATE.match(line):
                    master.state = True
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and pin:
                    side = master.outputs if match.group(1) == "output" else master.inputs
                    if pin not in side:
                        side.append(pin)
                    continue
                match = LIBERTY_FUNCTION.match(line)
                if match and pin:
                    master.functions[pin] = match.group(1)
    if not masters:
        fail("no cells in the Liberty files")
    for master in masters.values():
        for output in master.outputs:
            if master.state or output not in master.functions:
                master.state = True
                continue
            function = compile_function(master, master.functions[output])
            if function is None:
                master.state = True
            master.functions[output] = function
    return masters


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()])")


def compile_function(master, text):
    """A Liberty function as Python over bit-parallel integers, or None where it reads a state."""
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail("unread function of %s: %s" % (master.name, text))
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # precedence from low to high: + |, * & and juxtaposition, ^, ! and '
    def alternatives():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive():
        operands = [negation()]
        while peek() == "^":
            take()
            operands.append(negation())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def negation():
        if peek() == "!":
            take()
            return "(MASK ^ %s)" % negation()
        operand = primary()
        while peek() == "'":
            take()
            operand = "(MASK ^ %s)" % operand
        return operand

    def primary():
        token = take()
        if token == "(":
            inner = alternatives()
            if take() != ")":
                fail("unread function of %s: %s" % (master.name, text))
            return inner
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail("unread function of %s: %s" % (master.name, text))
        if token not in master.inputs:
            raise KeyError(token)
        return "v[%r]" % token

    try:
        source = alternatives()
    except KeyError:
        return None
    if peek() is not None:
        fail("unread function of %s: %s" % (master.name, text))
    return eval("lambda v: " + source, {"MASK": MASK})


# synthesized netlists

VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z_0-9]*)\s+(\\\S+|[A-Za-z_][A-Za-z_0-9$]*)\s*\(\s*$")
VERILOG_PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z_0-9]*)\s*\((.*)\)\s*,?\s*$")
VERILOG_DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b.*;\s*$")
VERILOG_NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*(?:\[\d+\])?")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = []


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            return None
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    nets = []
    for part in parts:
        if not VERILOG_NET.fullmatch(part):
            return None
        nets.append(plain(part))
    # bit 0 is the last of a concatenation
    return list(reversed(nets))


def read_verilog(path):
    netlist = Netlist()
    with open(path) as stream:
        lines = stream.read().split("\n")
    header = True
    cell = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if header:
            if stripped.endswith(");") and not stripped.startswith("/*"):
                header = False
            continue
        if cell is not None:
            if stripped == ");":
                cell = None
                continue
            match = VERILOG_PIN.match(line)
            nets = net_list(match.group(2)) if match else None
            if nets is None:
                fail("%s:%d: unread pin line: %s" % (path, number, stripped))
            cell[1][match.group(1)] = nets
            continue
        if not stripped or stripped == "endmodule":
            continue
        match = VERILOG_DECLARATION.match(line)
        if match:
            if match.group(1) in ("input", "output"):
                side = netlist.inputs if match.group(1) == "input" else netlist.outputs
                side.extend(declared_bits(stripped))
            continue
        match = VERILOG_CELL.match(line)
        if not match:
            fail("%s:%d: unread line: %s" % (path, number, stripped))
        cell = (match.group(1), {})
        netlist.cells[plain(match.group(2))] = cell
    if not netlist.cells:
        fail("no cells in %s" % path)
    return netlist


def declared_bits(declaration):
    match = re.match(r"^(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+);$", declaration)
    names = [plain(name.strip()) for name in match.group(3).split(",")]
    if match.group(1) is None:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    return ["%s[%d]" % (name, bit) for name in names for bit in range(min(high, low), max(high, low) + 1)]


def random_word(key):
    """The same random bits for the same name in both netlists."""
    data = b""
    counter = 0
    while len(data) * 8 < WIDTH:
        data += hashlib.blake2b(("%s/%s/%d" % (SEED, key, counter)).encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(data[:WIDTH // 8], "little")


class Simulation:
    """Every net of a netlist over random values of its ports and of the outputs of registers and macros.

    The outputs of a state cell are cut points named after the cell, so a register or macro that
    both netlists hold feeds the same values into both.
    """

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.values = {}
        for name, (master_name, pins) in netlist.cells.items():
            master = masters.get(master_name)
            if master is None:
                fail("cell %s has master %s, which no Liberty file describes" % (name, master_name))
            for pin in master.outputs:
                for bit, net in enumerate(pins.get(pin, [])):
                    if net in self.driver:
                        fail("net %s has two drivers" % net)
                    self.driver[net] = (name, pin, bit)
        for port in netlist.inputs:
            self.values[port] = random_word("port " + port)
        for net, (name, pin, bit) in self.driver.items():
            if masters[netlist.cells[name][0]].state:
                self.values[net] = random_word("cell %s/%s[%d]" % (name, pin, bit))
        for net in list(self.driver):
            self.value(net)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                fail("net %s has no driver" % top)
            name, pin, _ = self.driver[top]
            master_name, pins = self.netlist.cells[name]
            master = self.masters[master_name]
            missing = [pins[input_pin][0] for input_pin in master.inputs
                       if input_pin in pins and pins[input_pin][0] not in self.values]
            if missing:
                if len(stack) > len(self.driver):
                    fail("combinational loop through %s" % name)
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins[input_pin][0]] for input_pin in master.inputs if input_pin in pins}
            for output in master.outputs:
                for out_net in pins.get(output, []):
                    self.values[out_net] = master.functions[output](inputs)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Inputs of state cells and output ports, each with the value that reaches it."""
        points = {}
        for name, (master_name, pins) in self.netlist.cells.items():
            master = self.masters[master_name]
            if not master.state:
                continue
            for pin in master.inputs:
                for bit, net in enumerate(pins.get(pin, [])):
                    points["%s/%s[%d]" % (name, pin, bit)] = self.value(net)
        for port in self.netlist.outputs:
            points["port " + port] = self.value(port)
        return points


def reach(netlist, simulation, masters, points):
    """Gates in the fan-in of the given endpoints, up to registers, macros and ports."""
    stack = []
    for point in points:
        if point.startswith("port "):
            stack.append(point[5:])
        else:
            name, pin, bit = re.fullmatch(r"(.+)/(\w+)\[(\d+)\]", point).groups()
            stack.append(netlist.cells[name][1][pin][int(bit)])
    gates = set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in simulation.driver:
            continue
        seen.add(net)
        name = simulation.driver[net][0]
        master_name, pins = netlist.cells[name]
        if masters[master_name].state:
            continue
        gates.add(name)
        for pin in masters[master_name].inputs:
            stack.extend(pins.get(pin, []))
    return gates


def compare_synthesis(base, patched, masters):
    """Endpoints whose function the patch changes, the base gates that can reach them, and new registers.

    Gates are compared by what they compute, not by name, since synthesis numbers and maps the
    netlist afresh; registers keep their names.
    """
    base_run = Simulation(base, masters)
    patched_run = Simulation(patched, masters)
    base_points = base_run.endpoints()
    patched_points = patched_run.endpoints()
    changed = [point for point, value in base_points.items() if patched_points.get(point) != value]
    reachable = reach(base, base_run, masters, changed)
    new_registers = sorted(name for name, (master_name, _) in patched.cells.items()
                           if masters[master_name].state and name not in base.cells)
    return changed, reachable, new_registers


# routed base

def tcl_words(line):
    words, depth, word, escaped = [], 0, "", False
    for char in line:
        if escaped:
            word += char
            escaped = False
        elif char == "\\":
            word += char
            escaped = True
        elif depth == 0 and char == " ":
            if word:
                words.append(word)
            word = ""
        elif char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        else:
            word += char
    if word:
        words.append(word)
    return words


class Layout:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.clock_nets = set()
        self.loads = defaultdict(list)
        self.changes = {"removed": set(), "resized": set(), "remade": set(), "loaded": set(), "added": {}}


def read_dump(path):
    layout = Layout()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = tcl_words(line.rstrip("\n"))
            if words and words[0] == "port" and len(words) == 4:
                layout.ports[plain(words[1])] = (words[2], plain(words[3]))
            elif words and words[0] == "cell" and len(words) in (4, 5):
                fields = tcl_words(words[4]) if len(words) == 5 else []
                if len(fields) % 3:
                    fail("%s:%d: unread pins" % (path, number))
                pins = [(fields[index], fields[index + 1], plain(fields[index + 2]))
                        for index in range(0, len(fields), 3)]
                name = plain(words[1])
                layout.cells[name] = (words[2], words[3], pins)
                for _, _, net in pins:
                    layout.loads[net].append(name)
            elif words and words[0] == "clock" and len(words) == 2:
                layout.clock_nets.add(plain(words[1]))
            elif words and words[0] in ("removed", "resized", "remade", "loaded") and len(words) == 2:
                layout.changes[words[0]].add(plain(words[1]))
            elif words and words[0] == "added" and len(words) == 3:
                layout.changes["added"][plain(words[1])] = words[2]
            else:
                fail("%s:%d: unread line" % (path, number))
    if not layout.cells:
        fail("no cells in %s" % path)
    return layout


def scan_out_path(layout):
    """Buffers between the scan-out port and the last flop of the chain."""
    drivers = {}
    for name, (_, _, pins) in layout.cells.items():
        for pin, direction, net in pins:
            if direction == "OUTPUT":
                drivers[net] = name
    path = set()
    if "scan_out" not in layout.ports:
        return path
    net = layout.ports["scan_out"][1]
    while net in drivers:
        name = drivers[net]
        master, _, pins = layout.cells[name]
        if not master.startswith("BUF"):
            break
        path.add(name)
        net = next(pin_net for pin, direction, pin_net in pins if direction == "INPUT")
    return path


def listed(name, keep_out):
    return not any(fnmatch.fnmatchcase(name, pattern) for pattern in keep_out)


def repair_cells(layout, base, gates, keep_out):
    """Cells that the base's own repair added on the nets of the given gates, through chains of them."""
    scan_path = scan_out_path(layout)

    def is_repair(name):
        master, master_type, pins = layout.cells[name]
        if name in base.cells or name in scan_path:
            return False
        if master_type != "CORE" or not listed(name, keep_out):
            return False
        return not any(net in layout.clock_nets for _, _, net in pins)

    nets = [net for gate in gates for _, _, net in layout.cells[gate][2]]
    found = set()
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net in layout.clock_nets:
            continue
        seen.add(net)
        for name in layout.loads.get(net, []):
            if name not in found and is_repair(name):
                found.add(name)
                nets.extend(pin_net for _, _, pin_net in layout.cells[name][2])
    return sorted(found)


def path_gates(layout, masters, starts, keep_out):
    """Gates of the base on register-to-register paths through the given cells.

    The search runs forward from the cells' outputs and backward from their inputs, through
    combinational cells of the core, and stops at registers, macros, ports and clock nets.
    """
    drivers = {}
    for name, (_, _, pins) in layout.cells.items():
        for _, direction, net in pins:
            if direction == "OUTPUT":
                drivers[net] = name

    def combinational(name):
        master, master_type, pins = layout.cells[name]
        if master_type != "CORE" or master not in masters or masters[master].state:
            return False
        return listed(name, keep_out) and not any(net in layout.clock_nets for _, _, net in pins)

    found = set()
    for forward in (True, False):
        queue = [(name, forward) for name in starts if name in layout.cells]
        seen = set()
        while queue:
            name, _ = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            for _, direction, net in layout.cells[name][2]:
                if net in layout.clock_nets:
                    continue
                if forward and direction == "OUTPUT":
                    neighbours = layout.loads.get(net, [])
                elif not forward and direction == "INPUT":
                    neighbours = [drivers[net]] if net in drivers else []
                else:
                    continue
                for neighbour in neighbours:
                    if neighbour not in seen and combinational(neighbour):
                        found.add(neighbour)
                        queue.append((neighbour, forward))
    return sorted(found)


# prediction

def predict(arguments):
    masters = read_liberty(arguments.liberty)
    base = read_verilog(arguments.base_synth)
    patched = read_verilog(arguments.patched_synth)
    layout = read_dump(arguments.base_cells)
    keep_out = arguments.keep_out

    changed, reachable, new_registers = compare_synthesis(base, patched, masters)
    changes = layout.changes
    taken = {kind: sorted(name for name in changes[kind] if listed(name, keep_out))
             for kind in ("removed", "resized", "remade")}
    gates = sorted(taken["removed"] + taken["resized"] + taken["remade"])

    # the netlist change must stay inside the logic that the patch reaches, and add exactly the
    # registers that the patched synthesis has beyond the base
    stray = [name for name in gates if name in base.cells and name not in reachable]
    if stray:
        fail("the netlist change takes %d gates that reach no changed endpoint, such as %s" % (len(stray), stray[:5]))
    unknown = sorted(set(changes["added"].values()) - set(masters))
    if unknown:
        fail("the netlist change adds cells of %s, which no Liberty file describes" % ", ".join(unknown))
    added_registers = sorted(name for name, master in changes["added"].items() if masters[master].state)
    if added_registers != new_registers:
        fail("the netlist change adds the registers %s, the patched synthesis %s" % (added_registers, new_registers))

    repairs = [name for name in repair_cells(layout, base, gates, keep_out) if name not in gates]
    loaded = sorted(name for name in changes["loaded"] if listed(name, keep_out) and name not in gates
                    and name not in repairs)
    named = set(gates) | set(repairs) | set(loaded)
    flavour = [name for name in path_gates(layout, masters, gates + loaded, keep_out) if name not in named]
    with open(arguments.out, "w") as stream:
        for kind in ("removed", "resized", "remade"):
            for name in taken[kind]:
                stream.write("%s %s\n" % (kind, name))
        for name in repairs:
            stream.write("repair %s\n" % name)
        for name in loaded:
            stream.write("loaded %s\n" % name)
        for name in new_registers:
            stream.write("register %s\n" % name)
        for name in flavour:
            stream.write("flavour %s\n" % name)

    print("frozen list: the synthesized netlists differ at %d endpoints, whose fan-in holds %d gates of the base"
          % (len(changed), len(reachable)))
    print("frozen list: predicted %d cells that the netlist change removes, %d that it makes anew with another "
          "cell and %d with the same, %d repair cells on their nets, %d gates that drive new cells and %d new "
          "registers, %d names in all"
          % (len(taken["removed"]), len(taken["resized"]), len(taken["remade"]), len(repairs), len(loaded),
             len(new_registers), len(gates) + len(repairs) + len(loaded) + len(new_registers)))
    print("frozen list: predicted %d gates of the base on paths through them, which may only change threshold "
          "flavour in place" % len(flavour))


def read_prediction(path):
    predicted = defaultdict(set)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("removed", "resized", "remade", "repair", "loaded", "register",
                                                   "flavour"):
                fail("%s:%d: unread line: %s" % (path, number, line.strip()))
            predicted[words[0]].add(words[1])
    if not predicted:
        fail("%s predicts nothing" % path)
    return predicted


# observed changes and the fragment

def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def same_cell(master, other, flavours):
    """Two masters that differ only in threshold flavour."""
    return master != other and re.sub(flavours, "", master) == re.sub(flavours, "", other)


def check(arguments):
    predicted = read_prediction(arguments.predicted)
    names = set().union(*(cells for kind, cells in predicted.items() if kind != "flavour"))
    base = components(arguments.base_def)
    revised = components(arguments.revised_def)
    flops = re.compile(arguments.flop_masters)
    fill = re.compile(arguments.fill_masters)

    changes = defaultdict(list)
    for name, (master, place) in revised.items():
        if fill.match(master):
            continue
        if name not in base:
            changes["added"].append((plain(name), master))
            continue
        if master != base[name][0]:
            changes["resized"].append((plain(name), master))
        if place != base[name][1]:
            changes["moved"].append((plain(name), master))
    for name, (master, _) in base.items():
        if name not in revised and not fill.match(master):
            changes["removed"].append((plain(name), master))

    # a new cell is not in the start layout, but a new register is a new sink of the clock tree
    # a gate on a path through the change may take another threshold flavour where it stands
    outside = []
    lowered = []
    moved = set(name for name, _ in changes["moved"])
    for kind in ("added", "removed", "resized", "moved"):
        for name, master in sorted(changes[kind]):
            if kind == "added" and not flops.match(master):
                continue
            if kind == "resized" and name not in names and name in predicted["flavour"] and name not in moved \
                    and same_cell(master, base[name][0], arguments.flavours):
                lowered.append(name)
                continue
            if name not in names:
                outside.append("%s %s (%s)" % (kind, name, master))
    registers = sorted(name for name, master in changes["added"] if flops.match(master))
    print("frozen list: observed %d cells added (%d registers), %d removed, %d resized, %d moved; %d names predicted"
          % (len(changes["added"]), len(registers), len(changes["removed"]), len(changes["resized"]),
             len(changes["moved"]), len(names)))
    touched = set(name for kind in ("removed", "resized", "moved") for name, _ in changes[kind]) | set(registers)
    print("frozen list: predicted names that changed: %s"
          % ", ".join("%s %d of %d" % (kind, len(predicted[kind] & touched), len(predicted[kind]))
                      for kind in ("removed", "resized", "remade", "repair", "loaded", "register", "flavour")))
    print("frozen list: %d gates of the base changed threshold flavour in place" % len(lowered))
    if outside:
        for entry in outside:
            print("  not predicted: " + entry)
        fail("%d changed cells are not in the predicted list" % len(outside))
    print("frozen list: PASS: every cell of the base that changed and every new register is predicted")
    if not arguments.fragment:
        return

    # The sign-off fails an exception that matches no change of a kept kind, so the table holds the
    # predicted cells that were removed or moved, and the new registers, and no others.
    excepted = sorted(set(name for name, _ in changes["removed"] + changes["moved"]) | set(registers))
    reason = ("the cells of the base that the revision removes or moves and the registers that it adds to the clock "
              "tree, each of them within the list that was predicted from the base and the netlist difference before "
              "the layout (%d cells that the netlist change removes or makes anew, %d repair cells of the base on "
              "their nets, %d gates of the base that drive new cells, %d new registers); any other change of "
              "placement or clock tree fails"
              % (len(predicted["removed"]) + len(predicted["resized"]) + len(predicted["remade"]),
                 len(predicted["repair"]), len(predicted["loaded"]), len(predicted["register"])))
    lines = ["# generated by flow/urgent_read/frozen_list.py (make %s) from %s and %s"
             % (arguments.target, ", ".join(arguments.sources[:-1]), arguments.sources[-1]),
             "[frozen]",
             "start = %s" % toml_string(arguments.base_def),
             "keep = [%s]" % ", ".join(toml_string(item) for item in arguments.keep.split(",")),
             "except = ["]
    lines += ["  %s," % toml_string(name) for name in excepted]
    lines += ["]", "reason = %s" % toml_string(reason), ""]
    with open(arguments.fragment, "w") as stream:
        stream.write("\n".join(lines))
    print("frozen list: %d exceptions written to %s" % (len(excepted), arguments.fragment))


# negative case

DEF_COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
DEF_ROW = re.compile(r"^ROW\s.*\sSTEP\s+(\d+)\s+\d+\s*;")


def shift(arguments):
    predicted = read_prediction(arguments.predicted)
    names = set().union(*(cells for kind, cells in predicted.items() if kind != "flavour"))
    with open(arguments.def_file) as stream:
        lines = stream.read().split("\n")
    steps = [int(match.group(1)) for match in map(DEF_ROW.match, lines) if match]
    if not steps:
        fail("%s has no rows" % arguments.def_file)
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = DEF_COMPONENT.match(line) if inside else None
        if not match:
            continue
        name = plain(match.group(2))
        if name in names or not fnmatch.fnmatchcase(name, arguments.cell) or not re.match(arguments.gate_masters, match.group(4)):
            continue
        x = int(match.group(6)) + arguments.sites * steps[0]
        lines[index] = "".join(match.group(1, 2, 3, 4, 5)) + str(x) + match.group(7)
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines))
        with open(arguments.out + ".cell", "w") as stream:
            stream.write(name + "\n")
        print("frozen list: %s (%s) moved by %d sites in %s" % (name, match.group(4), arguments.sites, arguments.out))
        return
    fail("no cell of %s outside the prediction in %s" % (arguments.cell, arguments.def_file))


def lower(arguments):
    """A copy of the revision with one gate of the base outside every predicted class given its other flavour."""
    names = set().union(*read_prediction(arguments.predicted).values())
    base = components(arguments.base_def)
    with open(arguments.def_file) as stream:
        lines = stream.read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = DEF_COMPONENT.match(line) if inside else None
        if not match:
            continue
        name = plain(match.group(2))
        master = match.group(4)
        if name in names or not fnmatch.fnmatchcase(name, arguments.cell) or not re.match(arguments.gate_masters, master) \
                or not master.endswith(arguments.from_suffix) or base.get(match.group(2), (None,))[0] != master:
            continue
        twin = master[:-len(arguments.from_suffix)] + arguments.to_suffix
        lines[index] = "".join(match.group(1, 2, 3)) + twin + "".join(match.group(5, 6, 7))
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines))
        with open(arguments.out + ".cell", "w") as stream:
            stream.write(name + "\n")
        print("frozen list: %s (%s) given %s in %s" % (name, master, twin, arguments.out))
        return
    fail("no gate of %s outside the prediction in %s" % (arguments.cell, arguments.def_file))


def verdict(arguments):
    """The sign-off's frozen check must have failed, and its placement item must name the cell."""
    with open(arguments.report) as stream:
        report = json.load(stream)
    frozen = report.get("checks", {}).get("frozen")
    if not frozen:
        fail("%s has no frozen check" % arguments.report)
    items = {item["name"]: item for item in frozen.get("items", [])}
    placement = items.get("placement")
    if frozen.get("status") != "fail" or not placement or placement.get("status") != "fail":
        fail("the sign-off's frozen placement item did not fail on the moved copy")
    if arguments.cell not in placement.get("text", ""):
        fail("the sign-off's frozen placement item does not name %s: %s" % (arguments.cell, placement.get("text")))
    print("frozen list: PASS: the sign-off fails the moved copy: %s" % placement["text"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("predict")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--base-synth", required=True)
    command.add_argument("--patched-synth", required=True)
    command.add_argument("--base-cells", required=True, help="dump of the routed base and its netlist change")
    command.add_argument("--keep-out", nargs="*", default=[], help="name patterns that are never listed")
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--predicted", required=True)
    command.add_argument("--base-def", required=True)
    command.add_argument("--revised-def", required=True)
    command.add_argument("--flop-masters", required=True)
    command.add_argument("--fill-masters", required=True)
    command.add_argument("--flavours", required=True, help="master name suffix of the threshold flavour")
    command.add_argument("--fragment", help="the [frozen] table to write when the check passes")
    command.add_argument("--keep")
    command.add_argument("--target", help="make target named in the fragment")
    command.add_argument("--sources", nargs="+", help="inputs named in the fragment")

    command = commands.add_parser("shift")
    command.add_argument("--predicted", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--gate-masters", required=True)
    command.add_argument("--sites", type=int, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("lower")
    command.add_argument("--predicted", required=True)
    command.add_argument("--base-def", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--gate-masters", required=True)
    command.add_argument("--from-suffix", required=True)
    command.add_argument("--to-suffix", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--report", required=True)
    command.add_argument("--cell", required=True)

    arguments = parser.parse_args()
    if arguments.command == "check" and arguments.fragment and not (arguments.keep and arguments.target and arguments.sources):
        parser.error("--fragment needs --keep, --target and --sources")
    {"predict": predict, "check": check, "shift": shift, "lower": lower, "verdict": verdict}[arguments.command](arguments)


if __name__ == "__main__":
    main()
