#!/usr/bin/env python3
"""Functional patch of an ECO: the fan-in cones of the changed registers.

The registers named by each --group are taken from the new synthesized netlist with the gates
that feed them. A cone ends at registers, ports and macro pins, which are looked up in the routed
netlist by name and seen through buffers, so that the patch reads the registers that are already
placed. Every routed copy of such a net is listed, and the layout script connects each new pin to
the nearest one.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC_DFF")
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_[LRS]+L?$")
DRIVE = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_(L|SL|R)$")


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, top, macro_outputs):
        self.macro_outputs = macro_outputs
        text = open(path).read()
        match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise SystemExit(f"{path}: no module {top}")
        body = match.group(1)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", body, re.M):
            for name in (part.strip() for part in names.split(",")):
                if not name:
                    continue
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
        for master, name, connections in statement.findall(body):
            if master in ("input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            pins = {}
            for pin, net in connection.findall(connections):
                if net.startswith("{"):
                    bits = [part.strip() for part in net.strip("{}").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = unescape(bit)
                elif net:
                    pins[pin] = unescape(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
        if assigns:
            raise SystemExit(f"{path}: {len(assigns)} assign statements, which the patch does not follow")

    def is_output(self, master, pin):
        if master in self.macro_outputs:
            return pin in self.macro_outputs[master]
        return pin in OUTPUT_PINS

    def is_boundary_cell(self, master):
        return master.startswith(SEQUENTIAL) or not (
            master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL") or master.endswith("_ASAP7_75t_R"))


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name, netlist):
    if name in netlist.ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


class Signatures:
    """Structural keys of nets: a gate's function with its inputs' keys, through buffers."""

    def __init__(self, netlist, see_through_buffers):
        self.netlist = netlist
        self.buffers = see_through_buffers
        self.memo = {}

    def of(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        if depth > 40:
            return None
        netlist = self.netlist
        if net in netlist.ports and netlist.ports[net] == "input":
            key = ("port", net)
        elif net.startswith("1'b"):
            key = ("const", net)
        elif net not in netlist.driver:
            key = None
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            if netlist.is_boundary_cell(master):
                key = ("reg", name, pin)
            elif self.buffers and BUFFER.match(master):
                key = self.of(netlist.cells[name][1]["A"], depth + 1)
            else:
                function = DRIVE.sub("", master)
                inputs = []
                for input_pin, input_net in sorted(netlist.cells[name][1].items()):
                    if input_pin in OUTPUT_PINS:
                        continue
                    inner = self.of(input_net, depth + 1)
                    if inner is None:
                        key = None
                        break
                    inputs.append((input_pin, inner))
                else:
                    key = (function, pin, tuple(inputs))
        self.memo[net] = key
        return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--group", action="append", required=True, metavar="LABEL=REGEX",
                        help="changed registers of one group, whose cone is copied apart from the others")
    parser.add_argument("--scan-flop", required=True, help="master that replaces each new register")
    parser.add_argument("--prefix", required=True, help="prefix of new gate and net names")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros and partitions")
    parser.add_argument("--out", required=True, help="Tcl file of cells and connections")
    arguments = parser.parse_args()

    macro_outputs = lef_outputs(arguments.lef)
    new = Netlist(arguments.new, arguments.top, macro_outputs)
    routed = Netlist(arguments.routed, arguments.top, macro_outputs)
    groups = {}
    for entry in arguments.group:
        label, _, expression = entry.partition("=")
        pattern = re.compile(expression)
        members = sorted(name for name, (master, _) in new.cells.items()
                         if pattern.search(name) and master.startswith(SEQUENTIAL))
        if not label or not members:
            raise SystemExit(f"no register of {arguments.new} matches group {entry}")
        groups[label] = members
    registers = sorted(name for members in groups.values() for name in members)
    if len(set(registers)) != len(registers):
        raise SystemExit("a register lies in two groups")
    changed = [name for name in registers if name in routed.cells]
    if changed:
        raise SystemExit(f"{len(changed)} registers exist already, such as {changed[0]}: only new registers are patched")

    # structural keys of every routed net that can stand at a cone's edge
    routed_keys = Signatures(routed, see_through_buffers=True)
    by_key = defaultdict(list)
    for net in list(routed.driver) + [port for port, direction in routed.ports.items() if direction == "input"]:
        key = routed_keys.of(net)
        if key is not None:
            by_key[key].append(net)
    new_keys = Signatures(new, see_through_buffers=True)

    cells = {}
    connections = []
    edges = {}
    new_nets = {}

    def new_net(net, label=None):
        key = (label, net)
        if key not in new_nets:
            new_nets[key] = "_".join(part for part in (arguments.prefix, "net", label, net.strip("_")) if part)
        return new_nets[key]

    # Only registers, ports and macro pins are shared. A gate of the routed netlist may serve far
    # away or sit on a critical path, so gates of a cone are copied even where one exists.
    def edge_of(net):
        key = new_keys.of(net)
        if key is not None and key[0] in ("port", "reg") and key in by_key:
            nets = sorted(set(by_key[key]))
            # a port's own net is left to its port buffer where one exists
            if len(nets) > 1:
                nets = [candidate for candidate in nets if candidate not in routed.ports] or nets
            return ("old", [database_name(candidate, routed) for candidate in nets])
        return None

    # Each group's cone is copied whole, shared gates such as reset terms too, so that every
    # group's logic can be placed beside its registers.
    stack = []
    for label, members in groups.items():
        for register in members:
            master, pins = new.cells[register]
            cells[register] = arguments.scan_flop
            for pin, net in pins.items():
                if pin == "CLK":
                    continue
                if pin in OUTPUT_PINS:
                    connections.append((register, pin, ("new", new_net(net))))
                else:
                    stack.append((label, register, pin, net))

    copied = set()
    while stack:
        label, instance, pin, net = stack.pop()
        driver = new.driver.get(net)
        if driver and driver[0] in registers:
            connections.append((instance, pin, ("new", new_net(net))))
            continue
        edge = edge_of(net)
        if edge:
            connections.append((instance, pin, edge))
            edges[net] = edge
            continue
        if net in new.ports or net.startswith("1'b") or not driver:
            raise SystemExit(f"{net} at {instance}/{pin} has no counterpart in the routed netlist")
        name, output_pin = driver
        master, pins = new.cells[name]
        if new.is_boundary_cell(master):
            raise SystemExit(f"{net} comes from {name}, which the routed netlist lacks")
        connections.append((instance, pin, ("new", new_net(net, label))))
        if (label, name) in copied:
            continue
        copied.add((label, name))
        cell_name = f"{arguments.prefix}_{label}_{name.strip('_')}"
        cells[cell_name] = master
        for cell_pin, cell_net in pins.items():
            if cell_pin in OUTPUT_PINS:
                connections.append((cell_name, cell_pin, ("new", new_net(cell_net, label))))
            else:
                stack.append((label, cell_name, cell_pin, cell_net))

    def tcl_word(text):
        return "{" + text + "}"

    with open(arguments.out, "w") as stream:
        stream.write(f"# generated by scripts/eco_patch.py from {arguments.new} and {arguments.routed}\n")
        stream.write(f"# {len(registers)} registers, {len(copied)} gates, {len(edges)} nets at the edge\n")
        stream.write("set patch_cells {\n")
        for name, master in sorted(cells.items()):
            stream.write(f"  {{{tcl_word(database_name(name, new))} {master}}}\n")
        stream.write("}\n")
        stream.write("set patch_pins {\n")
        for instance, pin, (kind, target) in sorted(connections, key=lambda item: (item[0], item[1])):
            target_text = " ".join(tcl_word(net) for net in target) if kind == "old" else tcl_word(target)
            stream.write(f"  {{{tcl_word(database_name(instance, new))} {pin} {kind} {{{target_text}}}}}\n")
        stream.write("}\n")
    print(f"{arguments.out}: {len(registers)} registers, {len(copied)} gates, {len(edges)} edge nets")
    for net, (kind, targets) in sorted(edges.items()):
        print(f"  edge {net}: {len(targets)} routed nets, such as {targets[0]}")


if __name__ == "__main__":
    sys.exit(main())
