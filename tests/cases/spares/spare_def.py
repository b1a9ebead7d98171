#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import spare_list

TIE_MASTER = "TIELOx1_ASAP7_75t_L"
VICTIM_MASTER = "NAND2x1_ASAP7_75t_L"
FILLER_MASTERS = ("FILLER", "DECAP")
PIN_GROUPS = re.compile(r"^\s*(?:-\s+\S+\s+)?(?:\(\s*\S+\s+\S+\s*\)\s*)*")


class Layout:
    def __init__(self, path, lefs):
        faults = []
        self.macros = {}
        for lef in lefs:
            spare_list.read_lef(lef, self.macros, faults)
        self.design = spare_list.read_def(path, faults)
        if faults:
            sys.exit("\n".join(faults))
        with open(path) as handle:
            self.lines = handle.readlines()
        self.units = self.design.units
        self.checker = spare_list.Checker(self.design, self.macros)
        self.removed = set()
        self.placed = {}
        self.added = []
        self.touched = set()
        self.created = []

    def master(self, instance):
        return self.macros[self.design.components[instance].master]

    def disconnect(self, instance, pin):
        old = self.design.pin_net.pop((instance, pin), None)
        if old is not None:
            self.design.nets[old].remove((instance, pin))
            self.touched.add(old)

    def connect(self, instance, pin, net):
        self.disconnect(instance, pin)
        if net not in self.design.nets:
            self.design.nets[net] = []
            self.created.append(net)
        self.design.nets[net].append((instance, pin))
        self.design.pin_net[(instance, pin)] = net
        self.touched.add(net)

    def add_component(self, name, master, x, y, orientation):
        self.design.components[name] = spare_list.Component(master, "PLACED", x, y, orientation, None)
        self.added.append(name)

    def move_component(self, name, x, y):
        component = self.design.components[name]
        component.x, component.y = x, y
        self.placed[name] = component

    def component_line(self, name):
        component = self.design.components[name]
        return f"    - {name} {component.master} + {component.status} ( {component.x} {component.y} ) {component.orientation} ;\n"

    def net_line(self, name, rest):
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in self.design.nets[name])
        return f"    - {name} {pins} {rest}"

    def write(self, path):
        headers = {}
        for net in self.touched:
            if net in self.design.net_lines:
                first, last = self.design.net_lines[net]
                headers[first - 1] = (net, last - 1)
        components = {component.line - 1: name for name, component in self.placed.items() if component.line is not None}
        section = None
        skip_to = -1
        with open(path, "w") as out:
            for index, line in enumerate(self.lines):
                if index <= skip_to:
                    continue
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    line = f"COMPONENTS {int(words[1]) + len(self.added) - len(self.removed)} ;\n"
                elif words[:1] == ["NETS"]:
                    line = f"NETS {int(words[1]) + len(self.created)} ;\n"
                elif words[:2] == ["END", "COMPONENTS"]:
                    out.writelines(self.component_line(name) for name in self.added)
                elif words[:2] == ["END", "NETS"]:
                    out.writelines(self.net_line(name, "+ USE SIGNAL ;\n") for name in self.created)
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                if section == "COMPONENTS" and index + 1 in self.removed:
                    continue
                if section == "COMPONENTS" and index in components:
                    line = self.component_line(components[index])
                if section == "NETS" and index in headers:
                    net, last = headers[index]
                    rest = PIN_GROUPS.sub("", self.lines[last]) if last != index else PIN_GROUPS.sub("", line)
                    line = self.net_line(net, rest)
                    skip_to = last
                out.write(line)

    # test inputs

    def fillers(self):
        rows = {}
        for name, component in self.design.components.items():
            macro = self.macros.get(component.master)
            if component.master.startswith(FILLER_MASTERS) and component.status == "PLACED" and macro:
                width = round(macro.width * self.units)
                rows.setdefault(component.y, []).append((component.x, width, component.orientation, name))
        for row in rows.values():
            row.sort()
        return rows

    def place(self, rows, master, box):
        macro = self.macros[master]
        width, height = round(macro.width * self.units), round(macro.height * self.units)
        x0, y0, x1, y1 = (round(value * self.units) for value in box)
        middle = (y0 + y1) / 2
        for y in sorted((y for y in rows if y0 <= y and y + height <= y1), key=lambda y: abs(y - middle)):
            row = rows[y]
            start = None
            for index, (x, filler_width, _, _) in enumerate(row):
                if x < x0 or x + filler_width > x1:
                    start = None
                    continue
                if start is None or row[index - 1][0] + row[index - 1][1] != x:
                    start = index
                first, _, orientation, _ = row[start]
                if x + filler_width - first >= width:
                    self.removed.update(self.design.components[name].line for _, _, _, name in row[start:index + 1])
                    del row[start:index + 1]
                    return first, y, orientation
        sys.exit(f"no run of fillers for {master} in box {box}, so the copy needs a layout with its fillers")

    def chain_links(self):
        links = []
        for net, pins in self.design.nets.items():
            sources = [pin for pin in pins if pin[1] == "QN" and self.checker.is_master(pin[0], ("SDF",))]
            sinks = [pin for pin in pins if pin[1] == "SI" and self.checker.is_master(pin[0], ("SDF",))]
            if len(sources) == 1 and len(sinks) == 1 and not sources[0][0].startswith("spare_"):
                links.append((sources[0][0], sinks[0][0], net))
        return links

    def nearest_link(self, links, taken, x, y):
        def distance(link):
            component = self.design.components[link[1]]
            return math.hypot(component.x - x, component.y - y)
        return min((link for link in links if not taken & {link[0], link[1]}), key=distance)

    # the layout's own spares leave, and the chain closes over each of its flops
    def strip_spares(self):
        names = [name for name in self.design.components if name.startswith("spare_")]
        for name in names:
            component = self.design.components.pop(name)
            if component.master.startswith("SDFH"):
                chain_in = self.design.pin_net.get((name, "SI"))
                chain_out = self.design.pin_net.get((name, "QN"))
                if chain_in and chain_out:
                    for instance, pin in list(self.design.nets[chain_out]):
                        if (instance, pin) != (name, "QN"):
                            self.connect(instance, pin, chain_in)
            for pin in self.macros[component.master].pins:
                self.disconnect(name, pin)
            self.removed.add(component.line)
        return len(names)

    def add_spares(self, plan, boxes):
        rows = self.fillers()
        links = self.chain_links()
        taken = set()
        indices = {}
        for (region, master), (count, _) in sorted(plan.items(), key=lambda item: item[1][1]):
            box = boxes[region]
            tie_net = f"spare_low_{region}_0"
            if region not in indices:
                indices[region] = 0
                tie = f"spare_tie_{region}_0"
                self.add_component(tie, TIE_MASTER, *self.place(rows, TIE_MASTER, box))
                self.connect(tie, "L", tie_net)
            for _ in range(count):
                name = f"spare_{region}_{indices[region]}"
                indices[region] += 1
                x, y, orientation = self.place(rows, master, box)
                self.add_component(name, master, x, y, orientation)
                if not master.startswith("SDFH"):
                    for pin in self.macros[master].signal_pins("INPUT"):
                        self.connect(name, pin, tie_net)
                    continue

                source, sink, net = self.nearest_link(links, taken, x, y)
                taken.update((source, sink))
                self.connect(name, "D", tie_net)
                self.connect(name, "CLK", self.design.pin_net[(sink, "CLK")])
                self.connect(name, "SE", self.design.pin_net[(sink, "SE")])
                self.connect(name, "SI", net)
                self.connect(sink, "SI", f"spare_chain_{region}_{indices[region] - 1}")
                self.connect(name, "QN", f"spare_chain_{region}_{indices[region] - 1}")

    # faults

    def spares(self, flops):
        names = sorted(name for name in self.design.components
                       if spare_list.SPARE_NAME.match(name) and not spare_list.TIE_NAME.match(name)
                       and self.design.components[name].master.startswith("SDFH") == flops)
        if not names:
            sys.exit(f"no spare {'flop' if flops else 'gate'} in {self.design.path}")
        return names[0]

    def victim(self):
        for name in sorted(self.design.components):
            if self.design.components[name].master == VICTIM_MASTER and not name.startswith("spare_"):
                if (name, "A") in self.design.pin_net and (name, "Y") in self.design.pin_net:
                    return name
        sys.exit(f"no connected {VICTIM_MASTER} in {self.design.path}")

    def tie_net(self):
        for name in sorted(self.design.components):
            if spare_list.TIE_NAME.match(name):
                for pin in self.master(name).signal_pins("OUTPUT"):
                    if (name, pin) in self.design.pin_net:
                        return self.design.pin_net[(name, pin)]
        sys.exit(f"no spare tie net in {self.design.path}")

    def output_net(self, instance, pin):
        if (instance, pin) not in self.design.pin_net:
            self.connect(instance, pin, f"{instance}_{pin}")
        return self.design.pin_net[(instance, pin)]

    def apply(self, kind, boxes):
        victim = self.victim()
        logic_net = self.design.pin_net[(victim, "Y")]
        if kind == "load":
            gate = self.spares(flops=False)
            output = self.master(gate).signal_pins("OUTPUT")[0]
            self.connect(victim, "A", self.output_net(gate, output))
            return f"{victim}/A joined to the output {output} of {gate}"
        if kind == "untie":
            gate = self.spares(flops=False)
            pin = self.master(gate).signal_pins("INPUT")[0]
            self.connect(gate, pin, logic_net)
            return f"input {pin} of {gate} moved to {logic_net}"
        if kind == "tie":
            net = self.tie_net()
            self.connect(victim, "A", net)
            return f"{victim}/A moved to tie net {net}"
        if kind == "qn":
            flop = self.spares(flops=True)
            self.connect(victim, "A", self.output_net(flop, "QN"))
            return f"{victim}/A joined to QN of {flop}"
        if kind in ("d", "clk", "se", "si"):
            flop = self.spares(flops=True)
            self.connect(flop, kind.upper(), logic_net)
            return f"{kind.upper()} of {flop} moved to {logic_net}"
        if kind == "outside":
            gate = self.spares(flops=False)
            component = self.design.components[gate]
            region = spare_list.SPARE_NAME.match(gate).group(1)
            x = round((boxes[region][0] - 5) * self.units)
            self.move_component(gate, x, component.y)
            return f"{gate} moved to x {x / self.units:g} um, 5 um west of its box"
        if kind == "unknown":
            flop = self.spares(flops=True)
            source = self.checker.driver(self.design.pin_net[(flop, "SI")])
            component = self.design.components[source[0]]
            component.master = component.master + "_UNKNOWN"
            self.placed[source[0]] = component
            return f"{source[0]}, which drives SI of {flop}, made a {component.master}"
        sys.exit(f"unknown fault {kind}")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with spare cells added, or with a fault put into its spare cells.")
    parser.add_argument("action", choices=("add", "strip", "load", "untie", "tie", "qn", "d", "clk", "se", "si", "outside", "unknown"))
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--regions")
    args = parser.parse_args()

    faults = []
    boxes = spare_list.read_regions(args.regions, faults) if args.regions else {}
    plan = spare_list.read_plan(args.plan, faults) if args.plan else {}
    if faults:
        sys.exit("\n".join(faults))
    layout = Layout(args.def_in, args.lef)
    if args.action == "strip":
        done = f"{layout.strip_spares()} spare and tie cells taken out"
    elif args.action == "add":
        stripped = layout.strip_spares()
        layout.add_spares(plan, boxes)
        done = (f"{stripped} spare and tie cells of the layout taken out, {len(layout.added)} added "
                f"in place of {len(layout.removed) - stripped} fillers")
    else:
        done = layout.apply(args.action, boxes)
    layout.write(args.def_out)
    print(f"{args.def_out}: {done}")


if __name__ == "__main__":
    main()
