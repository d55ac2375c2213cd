#!/usr/bin/env python3
# =============================================================================
# sdf_netlist.py : simulation netlist and SDF parts for Icarus
# =============================================================================
#
# Icarus finds every SDF cell and port by a linear search of its scope, which
# takes hours on the flat final netlist, and it splits instance names at each
# dot. This writes the same netlist regrouped into part modules of a few
# hundred cells, with dots in instance names replaced by '~', and one SDF file
# per part holding its cells' delays, to be annotated in that part's scope.
# Interconnect delays cannot be annotated across a module boundary, so each
# load pin gets its wire delay from a continuous assignment in its part. Such
# an assignment is inertial, so a pulse shorter than the wire's delay does not
# reach the load.

import argparse
import collections
import pathlib
import re
import sys

# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, simple, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif simple is not None:
            yield ("id", simple)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("op", other)


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None or (kind and item[0] != kind) or (value and item[1] != value):
            sys.exit(f"sdf_netlist: netlist parse error near token {self.at}: {item}, expected {kind} {value}")
        self.at += 1
        return item[1]


def net_ref(stream):
    """A scalar net: ('id', name) or ('bit', name, index)."""
    kind, value = stream.peek()
    if kind == "const":
        stream.take()
        return ("const", value)
    name = stream.take("id")
    if stream.peek() == ("op", "["):
        stream.take()
        index = int(stream.take("num"))
        stream.take("op", "]")
        return ("bit", name, index)
    return ("id", name)


def connection(stream):
    """A list of scalar nets, most significant first."""
    if stream.peek() == ("op", ")"):
        return []
    if stream.peek() == ("op", "{"):
        stream.take()
        nets = [net_ref(stream)]
        while stream.peek() == ("op", ","):
            stream.take()
            nets.append(net_ref(stream))
        stream.take("op", "}")
        return nets
    return [net_ref(stream)]


def parse_netlist(path):
    stream = Stream(path.read_text())
    ports = []
    widths = {}
    directions = {}
    assigns = []
    instances = []
    stream.take("id", "module")
    top = stream.take("id")
    stream.take("op", "(")
    while stream.peek() != ("op", ")"):
        item = stream.take()
        if item != ",":
            ports.append(item)
    stream.take("op", ")")
    stream.take("op", ";")
    while True:
        kind, value = stream.peek()
        if value == "endmodule":
            break
        if value in ("input", "output", "wire"):
            stream.take()
            msb = lsb = None
            if stream.peek() == ("op", "["):
                stream.take()
                msb = int(stream.take("num"))
                stream.take("op", ":")
                lsb = int(stream.take("num"))
                stream.take("op", "]")
            name = stream.take("id")
            stream.take("op", ";")
            if value != "wire":
                directions[name] = value
                widths[name] = (msb, lsb)
            continue
        if value == "assign":
            stream.take()
            left = net_ref(stream)
            stream.take("op", "=")
            right = net_ref(stream)
            stream.take("op", ";")
            assigns.append((left, right))
            continue
        cell = stream.take("id")
        name = stream.take("id")
        stream.take("op", "(")
        pins = []
        while stream.peek() != ("op", ")"):
            stream.take("op", ".")
            pin = stream.take("id")
            stream.take("op", "(")
            pins.append((pin, connection(stream)))
            stream.take("op", ")")
            if stream.peek() == ("op", ","):
                stream.take()
        stream.take("op", ")")
        stream.take("op", ";")
        instances.append((cell, name, pins))
    return top, ports, directions, widths, assigns, instances


def pin_directions(model_paths):
    """Pin directions of every cell model: {cell: {pin: 'input'|'output'|'inout'}}."""
    result = collections.defaultdict(dict)
    module = None
    for path in model_paths:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*module\s+(\S+)", line)
            if match:
                module = match.group(1).rstrip("(")
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", line)
            if match and module:
                for pin in match.group(3).split(","):
                    pin = pin.strip()
                    if pin:
                        result[module].setdefault(pin, match.group(1))
            if re.match(r"\s*endmodule", line):
                module = None
    return result


# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------

def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """inst/pin[3] from an SDF name, at the last unescaped divider."""
    cut = None
    index = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "/":
            cut = index
        index += 1
    if cut is None:
        instance, pin = None, text
    else:
        instance, pin = unescape(text[:cut]), text[cut + 1:]
    pin = unescape(pin)
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if match:
        return instance, match.group(1), int(match.group(2))
    return instance, pin, None


TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def typical(triples):
    values = []
    for triple in TRIPLE.findall(triples):
        chosen = triple[1] or triple[2] or triple[0]
        values.append(float(chosen))
    if len(values) == 1:
        values *= 2
    return values[:2]


def parse_sdf(path):
    header = []
    interconnect = []
    cells = []
    lines = path.read_text().splitlines()
    block = None
    depth = 0
    for line in lines:
        if block is None and line == " (CELL":
            block = [line]
            depth = 1
            continue
        if block is not None:
            block.append(line)
            depth += line.count("(") - line.count(")") - line.count("\\(") + line.count("\\)")
            if depth == 0:
                cells.append(block)
                block = None
            continue
        if not cells:
            header.append(line)
    for block in cells:
        text = "\n".join(block)
        if '(CELLTYPE "mondego_dec")' in text:
            for line in block:
                match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$", line)
                if match:
                    interconnect.append((match.group(1), match.group(2), typical(match.group(3))))
    cells = [block for block in cells if '(CELLTYPE "mondego_dec")' not in "\n".join(block)]
    return header, interconnect, cells


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " "


def sdf_escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def local_name(net):
    if net[0] == "bit":
        return f"{net[1]}[{net[2]}]"
    return net[1]


def top_ref(net, top_ports):
    if net[0] == "const":
        return net[1]
    if net[0] == "bit":
        return f"{net[1]}[{net[2]}]"
    if net[1] in top_ports:
        return net[1]
    return escaped(net[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--sdf", required=True, type=pathlib.Path)
    parser.add_argument("--models", required=True, type=pathlib.Path, nargs="+")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--part-size", type=int, default=400)
    parser.add_argument("--model-timed", nargs="*", default=[], help="cells whose model carries its own delays")
    parser.add_argument("--probe", action="append", default=[], help="NAME=INSTANCE/PIN, a pin for the testbench")
    parser.add_argument("--extra-delay", action="append", default=[], help="INSTANCE/PIN=NS added to a pin's wire delay")
    args = parser.parse_args()

    top, ports, port_dirs, widths, assigns, instances = parse_netlist(args.netlist)
    directions = pin_directions(args.models)
    header, interconnect, cell_blocks = parse_sdf(args.sdf)
    args.out.mkdir(parents=True, exist_ok=True)

    # Instance names without dots
    renamed = {}
    for cell, name, pins in instances:
        new = name.replace(".", "~")
        if new in renamed.values():
            sys.exit(f"sdf_netlist: renamed instance {new} is not unique")
        renamed[name] = new

    # Parts in netlist order, which keeps each unit's cells together
    part_of = {}
    for number, (cell, name, pins) in enumerate(instances):
        part_of[name] = number // args.part_size
    part_count = (len(instances) + args.part_size - 1) // args.part_size

    # Driver of every scalar net
    driver = {}
    pin_net = {}
    for cell, name, pins in instances:
        if cell not in directions:
            sys.exit(f"sdf_netlist: no model for cell {cell}")
        for pin, nets in pins:
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"sdf_netlist: cell {cell} has no pin {pin}")
            width = len(nets)
            for position, net in enumerate(nets):
                bit = width - 1 - position if width > 1 else None
                pin_net[(name, pin, bit)] = net
                if net[0] == "const":
                    continue
                if direction == "output":
                    if net in driver:
                        sys.exit(f"sdf_netlist: net {local_name(net)} has two drivers")
                    driver[net] = (name, pin, bit)

    # Wire delays of each load pin, and of each output port
    wire_delay = {}
    port_delay = {}
    dropped = collections.Counter()
    for source, target, delays in interconnect:
        instance, pin, bit = split_pin(target)
        if instance is None:
            key = ("bit", pin, bit) if bit is not None else ("id", pin)
            port_delay[key] = delays
            continue
        if instance not in renamed:
            # The flow's diodes (ANTENNA_N) and the ECO round's (eco_diode_R_N)
            if re.match(r"(ANTENNA_\d+|eco_diode_\d+_\d+)$", instance) and pin == "DIODE":
                dropped["interconnect delays to antenna diodes (no model in the netlist)"] += 1
                continue
            sys.exit(f"sdf_netlist: interconnect target {target} is not in the netlist")
        if (instance, pin, bit) not in pin_net:
            sys.exit(f"sdf_netlist: interconnect target {target} names no connected pin")
        wire_delay[(instance, pin, bit)] = delays

    # Extra delays stand for a slow path that the check must catch
    for entry in args.extra_delay:
        target, extra = entry.split("=", 1)
        instance, pin = target.rsplit("/", 1)
        key = (instance, pin, None)
        if key not in pin_net:
            sys.exit(f"sdf_netlist: extra delay on {target}, which is no connected pin")
        rise, fall = wire_delay.get(key, [0.0, 0.0])
        wire_delay[key] = [rise + float(extra), fall + float(extra)]
        print(f"sdf_netlist: {target} wire delay {rise:.4f}/{fall:.4f} ns raised by {float(extra):.3f} ns")

    # Top-level users of nets: output ports and assignments
    top_ports = set(ports)
    top_users = set()
    for left, right in assigns:
        top_users.add(right)
    for name in ports:
        if port_dirs[name] == "output":
            msb, lsb = widths[name]
            if msb is None:
                top_users.add(("id", name))
            else:
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    top_users.add(("bit", name, index))

    # An output port with a wire delay is driven from a renamed source net
    source_net = {}
    assigned = {left: right for left, right in assigns}
    for net in port_delay:
        if net in assigned:
            continue
        if net not in driver:
            sys.exit(f"sdf_netlist: output port {local_name(net)} has a wire delay but no cell driver")
        source_net[net] = ("id", local_name(net) + "$port")

    def part_net(net):
        return source_net.get(net, net)

    # Nets that each part uses and drives
    uses = collections.defaultdict(set)
    drives = collections.defaultdict(set)
    for cell, name, pins in instances:
        part = part_of[name]
        for pin, nets in pins:
            for net in nets:
                if net[0] == "const":
                    continue
                if directions[cell][pin] == "output":
                    drives[part].add(part_net(net))
                else:
                    uses[part].add(part_net(net))
    used_by = collections.defaultdict(set)
    for part in range(part_count):
        for net in uses[part]:
            used_by[net].add(part)
    top_needs = {part_net(net) for net in top_users}

    def part_ports(part):
        inputs = sorted(uses[part] - drives[part], key=local_name)
        outputs = sorted((net for net in drives[part] if used_by[net] - {part} or net in top_needs), key=local_name)
        return inputs, outputs

    # Part modules
    top_wires = set()
    delayed_total = 0
    for part in range(part_count):
        inputs, outputs = part_ports(part)
        local = sorted((uses[part] | drives[part]) - set(inputs) - set(outputs), key=local_name)
        top_wires.update(inputs + outputs)
        with open(args.out / f"part{part}.v", "w") as handle:
            handle.write(f"// Written by sdf_netlist.py from {args.netlist} and {args.sdf}\n")
            handle.write(f"module {top}_part{part} (\n")
            handle.write(",\n".join("    " + escaped(local_name(net)) for net in inputs + outputs))
            handle.write(");\n")
            for net in inputs:
                handle.write(f"  input  {escaped(local_name(net))};\n")
            for net in outputs:
                handle.write(f"  output {escaped(local_name(net))};\n")
            for net in local:
                handle.write(f"  wire   {escaped(local_name(net))};\n")
            delayed = 0
            for cell, name, pins in instances[part * args.part_size:(part + 1) * args.part_size]:
                connections = []
                for pin, nets in pins:
                    refs = []
                    width = len(nets)
                    for position, net in enumerate(nets):
                        bit = width - 1 - position if width > 1 else None
                        if net[0] == "const":
                            refs.append(net[1])
                            continue
                        net = part_net(net)
                        delays = wire_delay.get((name, pin, bit))
                        if delays and directions[cell][pin] != "output":
                            wire = escaped(f"{local_name(net)}$wire{delayed}")
                            handle.write(f"  wire   {wire};\n")
                            handle.write(f"  assign #({delays[0]:.4f}, {delays[1]:.4f}) {wire} = {escaped(local_name(net))};\n")
                            delayed += 1
                            refs.append(wire)
                        else:
                            refs.append(escaped(local_name(net)))
                    if width > 1:
                        connections.append(f".{pin}({{{', '.join(refs)}}})")
                    else:
                        connections.append(f".{pin}({refs[0] if refs else ''})")
                handle.write(f"  {cell} {escaped(renamed[name])} ({', '.join(connections)});\n")
            handle.write("endmodule\n")
            delayed_total += delayed

    # Top module with the original ports
    with open(args.out / f"{top}.v", "w") as handle:
        handle.write(f"// Written by sdf_netlist.py from {args.netlist} and {args.sdf}\n")
        handle.write(f"module {top} ({', '.join(ports)});\n")
        for name in ports:
            msb, lsb = widths[name]
            vector = f"[{msb}:{lsb}] " if msb is not None else ""
            handle.write(f"  {port_dirs[name]} {vector}{name};\n")
        for net in sorted(top_wires, key=local_name):
            if net[0] == "id" and net[1] in top_ports:
                continue
            if net[0] == "bit" and net[1] in top_ports:
                continue
            handle.write(f"  wire {escaped(local_name(net))};\n")
        for left, right in assigns:
            delays = port_delay.get(left)
            delay = f"#({delays[0]:.4f}, {delays[1]:.4f}) " if delays else ""
            handle.write(f"  assign {delay}{top_ref(left, top_ports)} = {top_ref(right, top_ports)};\n")
        for net, delays in sorted(port_delay.items(), key=lambda item: local_name(item[0])):
            if net in assigned:
                continue
            handle.write(f"  assign #({delays[0]:.4f}, {delays[1]:.4f}) {top_ref(net, top_ports)} = {escaped(local_name(source_net[net]))};\n")
        for part in range(part_count):
            inputs, outputs = part_ports(part)
            refs = [top_ref(net, top_ports) for net in inputs + outputs]
            handle.write(f"  {top}_part{part} part{part} ({', '.join(refs)});\n")
        handle.write("endmodule\n")

    # SDF parts, one per part module, annotated in its scope
    keep = [line for line in header if not re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", line)]
    part_blocks = collections.defaultdict(list)
    for block in cell_blocks:
        celltype = re.match(r'\s*\(CELLTYPE "([^"]*)"\)', block[1]).group(1)
        if celltype in args.model_timed:
            dropped[f"cell {celltype} (timed by its own model)"] += 1
            continue
        match = re.match(r"\s*\(INSTANCE (.*)\)\s*$", block[2])
        if not match:
            sys.exit(f"sdf_netlist: cell block without an instance: {block[:3]}")
        name = unescape(match.group(1))
        if name not in renamed:
            sys.exit(f"sdf_netlist: SDF cell {name} is not in the netlist")
        block = list(block)
        block[2] = f"  (INSTANCE {sdf_escaped(renamed[name])})"
        part_blocks[part_of[name]].append(block)
    with open(args.out / "annotate.vh", "w") as handle:
        for part in range(part_count):
            path = args.out / f"part{part}.sdf"
            with open(path, "w") as sdf:
                sdf.write("\n".join(keep) + "\n")
                for block in part_blocks[part]:
                    sdf.write("\n".join(block) + "\n")
                sdf.write(")\n")
            handle.write(f'$sdf_annotate("{path}", dut.part{part});\n')

    # Probed pins by hierarchical name
    with open(args.out / "sinks.vh", "w") as handle:
        for entry in args.probe:
            name, sink = entry.split("=", 1)
            instance, pin = sink.rsplit("/", 1)
            if instance not in renamed:
                sys.exit(f"sdf_netlist: probed instance {instance} is not in the netlist")
            handle.write(f"`define {name} dut.part{part_of[instance]}.{escaped(renamed[instance])}.{pin}\n")
            handle.write(f'`define {name}_NAME "{sink}"\n')

    applied = delayed_total + len(port_delay)
    print(f"sdf_netlist: {len(instances)} cells in {part_count} parts, {len(cell_blocks)} SDF cells, "
          f"{applied} of {len(interconnect)} interconnect delays as wire assignments")
    for reason, count in dropped.items():
        print(f"sdf_netlist: {count} dropped: {reason}")


if __name__ == "__main__":
    main()
