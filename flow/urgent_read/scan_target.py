"""The synthesized netlist of the changed RTL, given the scan chain of the routed base.

Each flop becomes its scan twin, as the floorplan stage swaps them, with SE on scan_en and SI on
the output of the flop that precedes it in the base's chain, and scan_out is driven by the last
flop of that chain. Flops that the base lacks get SE on scan_en and no SI; the layout stitches
them in at their place. A netlist change then leaves the chain as it is.

Spare cells of the base (spare_*, with their tie cells spare_tie_*) are carried over as they
are, with their tie nets and chain links, so that the change removes none and both revisions
keep them free.
"""

import argparse
import re

FLOP = re.compile(r"^(\s*)(DFF[HL]QN)x(\d)(_ASAP7_75t_\w+)(\s+)(\\\S+\s|\S+)(\s*)\(\s*$")


def key(name):
    return name.replace("\\", "")


def tcl_words(line):
    words, depth, word = [], 0, ""
    for char in line:
        if depth == 0 and char == " ":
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


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}


def read_dump(path):
    """Ports and cells of the routed base, as netlist_dump.tcl writes them."""
    netlist = Netlist()
    with open(path) as stream:
        for line in stream:
            words = tcl_words(line.rstrip("\n"))
            if words[0] == "port":
                netlist.ports[words[1]] = (words[2], words[3])
            elif words[0] == "cell":
                pins = tcl_words(words[3]) if len(words) > 3 else []
                netlist.cells[words[1]] = (words[2], dict(zip(pins[0::2], pins[1::2])))
    return netlist


def is_spare(name):
    return name.startswith("spare_")


def spare_text(base, outputs, chain):
    """Verilog of the base's spare cells: ties on their tie nets, gates with open outputs, and
    flops with D tied, clocked from clk, on scan_en and on their chain links."""
    wires = []
    cells = []
    for name, (master, pins) in sorted(base.cells.items()):
        if not is_spare(name):
            continue
        connections = []
        for pin, net in sorted(pins.items()):
            if master.startswith("SDF"):
                if pin == "CLK":
                    net = "clk"
                elif pin == "SE":
                    net = "scan_en"
                elif pin == "SI":
                    kind_of, source, inverted = chain[key(name)]
                    if inverted:
                        raise SystemExit("scan_target: the chain into spare %s passes an inverter" % name)
                    net = source if kind_of == "port" else outputs[source]
                elif pin == "QN":
                    net = outputs[key(name)]
                elif not net.startswith("spare_"):
                    raise SystemExit("scan_target: spare %s has %s on %s, not on a tie net" % (name, pin, net))
            elif not net.startswith("spare_"):
                raise SystemExit("scan_target: spare %s has %s on %s, which is no tie net" % (name, pin, net))
            if name.startswith("spare_tie_"):
                wires.append(net)
            connections.append("    .%s(%s)" % (pin, net))
        cells.append("  %s %s (\n%s\n  );" % (master, name, ",\n".join(connections)))
    text = "".join("  wire %s;\n" % wire for wire in wires)
    text += "".join("  wire %s;\n" % outputs[key(name)] for name, (master, _) in sorted(base.cells.items())
                    if is_spare(name) and master.startswith("SDF"))
    return text + "\n".join(cells) + "\n", len(cells)


def chain_of(base):
    """For each scan flop of the base, the flop or port that feeds its SI, through buffers."""
    driver = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "L", "H") or pin.startswith("rd_out"):
                driver[net] = (name, master, pins)
    ports = {net: port for port, (direction, net) in base.ports.items() if direction == "INPUT"}
    chain = {}
    last = None
    for name, (master, pins) in base.cells.items():
        if not master.startswith("SDF"):
            continue
        net = pins["SI"]
        inverted = False
        while True:
            if net in ports:
                chain[key(name)] = ("port", ports[net], inverted)
                break
            cell, cell_master, cell_pins = driver[net]
            if cell_master.startswith("SDF"):
                chain[key(name)] = ("flop", key(cell), inverted)
                break
            if cell_master.startswith("INV") or cell_master.startswith("CKINV"):
                inverted = not inverted
            elif not cell_master.startswith("BUF") and not cell_master.startswith("HB"):
                raise SystemExit("scan_target: the chain into %s passes %s (%s)" % (name, cell, cell_master))
            net = cell_pins["A"]
    out_net = base.ports["scan_out"][1]
    net = out_net
    while True:
        cell, cell_master, cell_pins = driver[net]
        if cell_master.startswith("SDF"):
            last = key(cell)
            break
        if not cell_master.startswith("BUF"):
            raise SystemExit("scan_target: scan_out is driven by %s (%s)" % (cell, cell_master))
        net = cell_pins["A"]
    return chain, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="dump of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = read_dump(arguments.base)
    chain, last = chain_of(base)

    with open(arguments.new) as stream:
        lines = stream.read().split("\n")

    # flops and the text of their QN nets
    outputs = {}
    flops = {}
    for index, line in enumerate(lines):
        match = FLOP.match(line)
        if not match:
            continue
        name = match.group(6).strip()
        flops[key(name)] = index
        end = index + 1
        while not lines[end].strip().startswith(");"):
            pin = re.match(r"\s*\.QN\((.*)\),?\s*$", lines[end])
            if pin:
                outputs[key(name)] = pin.group(1)
            end += 1
    # spare flops give their chain link a net of their own
    for name, (master, pins) in base.cells.items():
        if is_spare(name) and master.startswith("SDF"):
            outputs[key(name)] = "%s_qn" % name

    missing = sorted(name for name in set(chain) - set(flops) if not is_spare(name))
    if missing:
        raise SystemExit("scan_target: %d scan flops of the base are not in the new netlist, such as %s"
                         % (len(missing), missing[:3]))
    for source in [last] + [entry[1] for entry in chain.values() if entry[0] == "flop"]:
        if source not in outputs:
            raise SystemExit("scan_target: flop %s has no QN net in the new netlist" % source)

    added = []
    inverters = []
    for name, index in sorted(flops.items(), key=lambda item: -item[1]):
        match = FLOP.match(lines[index])
        indent, kind, drive, suffix, space, raw, gap = match.groups()
        twin = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}[kind]
        lines[index] = "%s%sx%s%s%s%s%s(" % (indent, twin, drive, suffix, space, raw, gap)
        pins = ["%s  .SE(scan_en)," % indent]
        if name in chain:
            kind_of, source, inverted = chain[name]
            source = source if kind_of == "port" else outputs[source]
            # an odd number of inverters on the base's link is kept as one
            if inverted:
                wire = "scan_link_%d" % len(inverters)
                inverters.append("  wire %s;\n  INVx1_ASAP7_75t_L %s_inv (\n    .A(%s),\n    .Y(%s)\n  );" % (wire, wire, source, wire))
                source = wire
            pins.append("%s  .SI(%s)," % (indent, source))
        else:
            added.append(name)
        lines[index + 1:index + 1] = pins

    # scan_out from the chain's last flop
    text = "\n".join(lines)
    spares, spare_count = spare_text(base, outputs, chain)
    end = text.rindex("endmodule")
    text = text[:end] + spares + text[end:]
    if inverters:
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(inverters) + "\n" + text[end:]
    text, count = re.subn(r"(\.Y\(scan_out\),\s*\.A\()([^)]*)(\))", lambda m: m.group(1) + outputs[last] + m.group(3), text)
    if count != 1:
        raise SystemExit("scan_target: no single buffer drives scan_out in the new netlist")
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print("scan_target: %d flops as scan twins, chain of the base kept, %d spare cells carried, %d new flops to stitch: %s"
          % (len(flops), spare_count, len(added), " ".join(added)))


if __name__ == "__main__":
    main()
