#!/usr/bin/env python3
"""Map ECO 2 (CTRL.sweep_hold) onto the spare cells of the spared 1.2 GHz top.

The change is given as logic (Plan, ECO 2). Each signal that it reads is found in the routed
netlist by its function over register outputs and ports, and the copy nearest to where it is
needed is taken. Each gate is taken from the nearest free spare of its kind, or built from
spares that exist. The result is a Tcl patch of connections for the layout tool and a report.
"""

import argparse
import gzip
import itertools
import math
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def read_netlist(path, top):
    text = read_text(path)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco2_map: no module {top} in {path}")
    body = module.group(1)
    ports = set()
    for declaration in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);", body):
        names = [name.strip() for name in declaration.group(3).split(",")]
        for name in names:
            if declaration.group(2):
                high, low = [int(value) for value in declaration.group(2)[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports


def read_placement(path):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    places = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_wiring(path):
    """the highest metal that each routed net of a DEF reaches, by its wires and vias"""
    text = read_text(path)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"eco2_map: {path} has no NETS section")
    levels = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        level = 0
        for metal in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)\b", entry):
            level = max(level, int(metal))
        for via in re.findall(r"\bVIA(\d)(\d)\b", entry):
            level = max(level, int(via[1]))
        levels[name.group(1).replace("\\", "")] = level
    return levels


class Design:
    def __init__(self, instances, ports, cells, places):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.places = places
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            info = cells.get(cell)
            for pin, net in pins.items():
                direction = info["pins"].get(pin, ("", None))[0] if info else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        cell = self.instances[name][0]
        info = self.cells.get(cell)
        return info is None or info["sequential"]

    def leaves(self, net, depth=40, seen=None):
        """register outputs and ports in the combinational fan-in of a net"""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        driver = self.driver.get(net)
        if driver is None or self.is_register(driver[0]) or depth == 0:
            return {net}
        cell, pins = self.instances[driver[0]]
        found = set()
        for pin, (direction, _) in self.cells[cell]["pins"].items():
            if direction == "input" and pin in pins:
                found |= self.leaves(pins[pin], depth - 1, seen)
        return found

    def function(self, net, variables, memo):
        """truth table of a net as an integer over the given leaf nets"""
        if net in memo:
            return memo[net]
        if net in variables:
            return variables[net]
        if net in ("1'b0", "1'h0"):
            return 0
        driver = self.driver.get(net)
        if driver is None or self.is_register(driver[0]):
            raise KeyError(net)
        cell, pins = self.instances[driver[0]]
        expression = self.cells[cell]["pins"][driver[1]][1]
        values = {}
        for pin, (direction, _) in self.cells[cell]["pins"].items():
            if direction == "input" and pin in pins:
                values[pin] = self.function(pins[pin], variables, memo)
        memo[net] = evaluate(expression, values, memo["__mask__"])
        return memo[net]

    def cone_nets(self, net, depth):
        """every net in the combinational fan-in of a net, to a depth"""
        found = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = self.driver.get(item)
                if driver is None or self.is_register(driver[0]):
                    continue
                cell, pins = self.instances[driver[0]]
                for pin, (direction, _) in self.cells[cell]["pins"].items():
                    if direction == "input" and pin in pins and pins[pin] not in found:
                        found.add(pins[pin])
                        following.append(pins[pin])
            frontier = following
        return found

    def copies(self, net):
        """the net and every copy of it behind buffers and inverter pairs"""
        found = {net}
        frontier = [(net, 0)]
        while frontier:
            item, inversions = frontier.pop()
            for name, pin in self.loads.get(item, []):
                cell, pins = self.instances[name]
                outputs = [p for p, (d, _) in self.cells.get(cell, {"pins": {}})["pins"].items() if d == "output"]
                if len(outputs) != 1 or outputs[0] not in pins or self.is_register(name):
                    continue
                function = self.cells[cell]["pins"][outputs[0]][1] or ""
                inputs = [p for p, (d, _) in self.cells[cell]["pins"].items() if d == "input"]
                if len(inputs) != 1:
                    continue
                if function.strip() == inputs[0]:
                    step = inversions
                elif function.replace(" ", "") in (f"!{inputs[0]}", f"!({inputs[0]})"):
                    step = inversions + 1
                else:
                    continue
                output = pins[outputs[0]]
                if step % 2 == 0:
                    found.add(output)
                if step < 2:
                    frontier.append((output, step))
        return found

    def place_of_net(self, net):
        points = [self.places[name] for name, _ in [self.driver.get(net)] if name in self.places] \
            if net in self.driver else []
        points += [self.places[name] for name, _ in self.loads.get(net, []) if name in self.places]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def evaluate(expression, values, mask):
    tokens = re.findall(r"\w+|[!()*+^&|]", expression)
    position = 0

    def parse_or():
        nonlocal position
        value = parse_xor()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value |= parse_xor()
        return value

    def parse_xor():
        nonlocal position
        value = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value ^= parse_and()
        return value

    def parse_and():
        nonlocal position
        value = parse_not()
        while position < len(tokens) and (tokens[position] in ("*", "&") or
                                          (tokens[position] not in ("+", "|", "^", ")"))):
            if tokens[position] in ("*", "&"):
                position += 1
            value &= parse_not()
        return value

    def parse_not():
        nonlocal position
        token = tokens[position]
        if token == "!":
            position += 1
            return mask & ~parse_not()
        if token == "(":
            position += 1
            value = parse_or()
            position += 1
            return value
        position += 1
        if token == "1":
            return mask
        if token == "0":
            return 0
        return values[token]

    return parse_or()


def variable_tables(leaves):
    """a truth table for each leaf net over all of them"""
    count = len(leaves)
    mask = (1 << (1 << count)) - 1
    tables = {}
    for index, leaf in enumerate(leaves):
        table = 0
        for row in range(1 << count):
            if row >> index & 1:
                table |= 1 << row
        tables[leaf] = table
    return tables, mask


def register_net(design, pattern):
    """the output net of the one register whose name matches, and whether it is inverted"""
    names = [name for name in design.instances if re.fullmatch(pattern, name) and design.is_register(name)]
    if len(names) != 1:
        sys.exit(f"eco2_map: {len(names)} registers match {pattern}")
    cell, pins = design.instances[names[0]]
    if "QN" in pins:
        return names[0], pins["QN"], True
    return names[0], pins["Q"], False


def find_by_function(design, anchor_nets, leaves_wanted, target, label, depth=10):
    """nets in the fan-in of the anchors whose function over the wanted leaves is the target"""
    leaves = sorted(leaves_wanted)
    tables, mask = variable_tables(leaves)
    found = []
    candidates = set()
    for anchor in anchor_nets:
        candidates |= design.cone_nets(anchor, depth)
    for net in sorted(candidates):
        if net in tables:
            continue
        if not design.leaves(net) <= set(leaves):
            continue
        memo = {"__mask__": mask}
        try:
            table = design.function(net, tables, memo)
        except KeyError:
            continue
        if table == target(tables, mask):
            found.append(net)
    if not found:
        sys.exit(f"eco2_map: no net computes {label}")
    return found


def copy_choice(design, nets, point, reach):
    """(distance, copy): the nearest copy whose wires stay on M1 to M4 if one lies within reach,
    else the nearest of all. A net that only gains a load keeps its wires and the edit adds a
    branch on M2 to M4, but the router may patch the net's other vias, which a net on the lower
    layers keeps below M5; a long branch, on the other hand, slows the net."""
    best = {}
    for net in nets:
        for copy in design.copies(net):
            place = design.place_of_net(copy)
            if place is None:
                continue
            distance = math.dist(place, point)
            keys = ("any", "low") if design.levels.get(copy, 0) <= LOW_METAL and distance <= reach else ("any",)
            for key in keys:
                if key not in best or distance < best[key][0]:
                    best[key] = (distance, copy)
    if not best:
        sys.exit(f"eco2_map: no placed copy of {nets[0]}")
    return best.get("low", best["any"])


def nearest_copy(design, nets, point, reach):
    return copy_choice(design, nets, point, reach)[1]


LOW_METAL = 4
# the longest branch for which a copy on M1 to M4 is preferred to a nearer one above, twice the
# reach of a spare: on top1200-13 a 172 um branch of the CTRL decode broke the slew limit by
# 0.1 ps at its new load (eco2-04)
BRANCH_REACH = 120.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", default="hagg")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="farthest a spare may stand from where its gate is needed, in um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    instances, ports = read_netlist(args.netlist, args.top)
    places = read_placement(args.def_file)
    design = Design(instances, ports, cells, places)
    design.levels = read_wiring(args.def_file)
    report = []

    # registers and ports that the change reads
    enable, enable_qn, _ = register_net(design, r"u_csr\.enable\$\S*")
    acknowledge, acknowledge_qn, _ = register_net(design, r"u_csr\.acknowledge\$\S*")
    request_sync, request_sync_qn, _ = register_net(design, r"u_csr\.u_request_sync\.q\$\S*")
    write, write_qn, _ = register_net(design, r"u_reg_port\.request_write\$\S*")
    wdata2, wdata2_qn, _ = register_net(design, r"u_reg_port\.request_wdata\[2\]\$\S*")
    address = [register_net(design, rf"u_reg_port\.request_addr\[{bit}\]\$\S*")[1] for bit in range(8)]
    holding2, _, _ = register_net(design, r"u_csr\.holding\[2\]\$\S*")
    triggers = [register_net(design, rf"u_sweep\.over_watermark\[{index}\]\$\S*") for index in range(4)]
    triggers.append(register_net(design, r"u_sweep\.interval_due\$\S*"))
    for name in (enable, acknowledge, request_sync, write, wdata2, holding2):
        if name not in places:
            sys.exit(f"eco2_map: {name} is not placed")

    # write_hit_ctrl: the synchronized request not yet acknowledged, a write, at address 0x00
    def write_hit(tables, mask):
        value = (mask & ~tables[request_sync_qn]) & tables[acknowledge_qn] & (mask & ~tables[write_qn])
        for net in address:
            value &= tables[net]
        return value
    enable_d = design.instances[enable][1]["D"]
    write_hits = find_by_function(design, [enable_d], [request_sync_qn, acknowledge_qn, write_qn] + address,
                                  write_hit, "write_hit_ctrl")

    # the address decode of CTRL alone, or two nets whose AND it is, from the read mux
    def ctrl_select(tables, mask):
        value = mask
        for net in address:
            value &= tables[net]
        return value
    holding_d = design.instances[holding2][1]["D"]
    holding0 = register_net(design, r"u_csr\.holding\[0\]\$\S*")[0]
    read_anchors = [holding_d, design.instances[holding0][1]["D"]]
    select_pair = None
    try:
        selects = find_by_function(design, read_anchors, address, ctrl_select, "the CTRL select")
    except SystemExit:
        selects = []
        tables, mask = variable_tables(sorted(address))
        partial = {}
        for anchor in read_anchors:
            for net in design.cone_nets(anchor, 10):
                if net in tables or not design.leaves(net) <= set(address):
                    continue
                try:
                    partial[net] = design.function(net, tables, {"__mask__": mask})
                except KeyError:
                    pass
        target = ctrl_select(tables, mask)
        # of every pair whose AND is the decode, the one whose copies lie nearest the holding
        # register, on M1 to M4 where they can
        read_point = places[register_net(design, r"u_csr\.holding\[2\]\$\S*")[0]]
        best_pair = None
        for first, second in itertools.combinations(sorted(partial), 2):
            if partial[first] & partial[second] == target:
                choices = [copy_choice(design, [net], read_point, BRANCH_REACH) for net in (first, second)]
                high = sum(design.levels.get(copy, 0) > LOW_METAL for _, copy in choices)
                cost = (high, sum(distance for distance, _ in choices))
                if best_pair is None or cost < best_pair[0]:
                    best_pair = (cost, tuple(copy for _, copy in choices))
        if best_pair is not None:
            select_pair = best_pair[1]
        if select_pair is None:
            sys.exit("eco2_map: no net or pair of nets decodes CTRL for the read mux")

    # the core reset as the CSR's registers see it: acknowledge loads request_sync under it
    acknowledge_d = design.instances[acknowledge][1]["D"]
    reset_leaves = sorted(design.leaves(acknowledge_d) - {request_sync_qn})
    tables, mask = variable_tables(sorted(reset_leaves + [request_sync_qn]))
    full = design.function(acknowledge_d, tables, {"__mask__": mask})
    resets = []
    for net in sorted(design.cone_nets(acknowledge_d, 20)):
        if net in tables or request_sync_qn in design.leaves(net) or not design.leaves(net) <= set(tables):
            continue
        try:
            table = design.function(net, tables, {"__mask__": mask})
        except KeyError:
            continue
        if table & (mask & ~tables[request_sync_qn]) == full:
            resets.append(net)
    if not resets:
        sys.exit("eco2_map: no reset net found at the acknowledge register")

    # spares
    spares = {}
    for name, (cell, pins) in instances.items():
        match = re.fullmatch(r"spare_c(\d+)_(\w+?)_(\d+)", name)
        if match and match.group(2) != "tie":
            spares.setdefault(match.group(2), []).append(name)
    taken = set()

    def low_outputs(name):
        return all(design.levels.get(net, 0) <= LOW_METAL for pin, net in instances[name][1].items()
                   if pin in ("Y", "QN"))

    def take(role, point, label):
        choices = sorted(spares.get(role, []), key=lambda name: math.dist(places[name], point))
        for name in choices:
            if name not in taken and low_outputs(name):
                distance = math.dist(places[name], point)
                if distance > args.max_distance:
                    return None
                taken.add(name)
                report.append(f"  {label:34s} {role:6s} {name:24s} {distance:6.1f} um from its place")
                return name
        return None

    connections = []
    new_nets = []

    def new_net(label):
        name = f"eco2_{label}"
        new_nets.append(name)
        return name

    def connect(instance, pin, net):
        connections.append((instance, pin, net))

    def gate(role, inputs, output, point, label):
        """a gate of one kind, or the same function built from spares that exist"""
        pins = {"inv": ["A"], "or2": ["A", "B"], "nor2": ["A", "B"], "nand2": ["A", "B"],
                "and2": ["A", "B"], "oai22": ["A1", "A2", "B1", "B2"]}[role]
        name = take(role, point, label)
        if name is not None:
            for pin, net in zip(pins, inputs):
                connect(name, pin, net)
            connect(name, "Y", output)
            return
        fallbacks = {"or2": ("nor2", "inv"), "and2": ("nand2", "inv")}
        if role in fallbacks:
            first, second = fallbacks[role]
            middle = new_net(f"{label}_n")
            gate(first, inputs, middle, point, f"{label} ({first})")
            gate(second, [middle], output, point, f"{label} ({second})")
            return
        if role == "inv":
            name = take("nand2", point, label)
            if name is not None:
                connect(name, "A", inputs[0])
                connect(name, "B", inputs[0])
                connect(name, "Y", output)
                return
        sys.exit(f"eco2_map: no spare within {args.max_distance} um builds {label} ({role})")

    # the sweep_hold register, on the spare flop nearest the CSR's own
    csr_point = places[enable]
    flop = take("flop", csr_point, "sweep_hold register")
    if flop is None:
        sys.exit("eco2_map: no spare flop near the CSR")
    flop_point = places[flop]
    hold_qn = instances[flop][1].get("QN")
    if not hold_qn:
        sys.exit(f"eco2_map: {flop} has no QN net")
    write_net = nearest_copy(design, write_hits, flop_point, BRANCH_REACH)
    reset_net = nearest_copy(design, resets, flop_point, BRANCH_REACH)
    report.append(f"  write_hit_ctrl {write_net}, core reset {reset_net}, request_wdata[2] inverted {wdata2_qn}")

    # next = rst_n & (write_hit_ctrl ? request_wdata[2] : sweep_hold), from inverted outputs:
    # OAI22(!w, !wdata2, w, !hold) is the mux
    write_n = new_net("write_n")
    gate("inv", [write_net], write_n, flop_point, "write_hit_ctrl inverted")
    loaded = new_net("hold_load")
    gate("oai22", [write_n, wdata2_qn, write_net, hold_qn], loaded, flop_point, "next value mux")
    hold_d = new_net("hold_d")
    gate("and2", [loaded, reset_net], hold_d, flop_point, "core reset term")
    connect(flop, "D", hold_d)

    # the hold itself, for the trigger masks beside the sweep control's registers
    trigger_point = tuple(sum(places[name][axis] for name, _, _ in triggers) / len(triggers) for axis in (0, 1))
    hold = new_net("hold")
    gate("inv", [hold_qn], hold, trigger_point, "sweep_hold")

    # each trigger register's functional loads read its output ORed with the hold: its inverted
    # output, so OR2(!trigger, hold) is !(trigger & !hold); scan links keep the register
    moved = []
    masked_nets = []
    for name, net, inverted in triggers:
        if not inverted:
            sys.exit(f"eco2_map: {name} has no inverted output")
        masked = new_net(f"masked_{len(masked_nets)}")
        masked_nets.append(masked)
        gate("or2", [net, hold], masked, places[name], f"mask of {name.split('$')[0]}")
        for load, pin in design.loads.get(net, []):
            if pin == "SI" or scan_only(design, load):
                continue
            connect(load, pin, masked)
            moved.append(f"{load}/{pin}")
    report.append(f"  loads moved to the masked triggers: {len(moved)}")

    # read back: holding[2] loads its old value ORed with (address == CTRL) & sweep_hold
    read_point = places[holding2]
    select_n = new_net("select_n")
    if selects:
        select_net = nearest_copy(design, selects, read_point, BRANCH_REACH)
        gate("inv", [select_net], select_n, read_point, "CTRL select inverted")
        report.append(f"  CTRL select {select_net}")
    else:
        gate("nand2", list(select_pair), select_n, read_point, "CTRL select inverted")
        report.append(f"  CTRL select from {select_pair[0]} and {select_pair[1]}")
    readback = new_net("readback")
    gate("nor2", [select_n, hold_qn], readback, read_point, "CTRL bit 2")
    holding_new = new_net("holding_d")
    gate("or2", [holding_d, readback], holding_new, read_point, "read mux bit 2")
    connect(holding2, "D", holding_new)

    # An existing net that loses a pin is routed again whole on M2 to M4, so none may reach
    # higher; one that only gains pins keeps its wires and gets a branch on M2 to M4.
    losing = set()
    gaining = set()
    for instance, pin, net in connections:
        gaining.add(net)
        old = instances[instance][1].get(pin)
        if old:
            losing.add(old)
    losing = sorted(net for net in losing if net not in new_nets)
    gaining = sorted(net for net in gaining if net not in new_nets and net not in losing)
    high = [f"{net} (M{design.levels[net]})" for net in losing if design.levels.get(net, 0) > LOW_METAL]
    report.append(f"  existing nets that lose a pin: {len(losing)}, every one on M1 to M{LOW_METAL}"
                  if not high else f"  existing nets that lose a pin above M{LOW_METAL}: {', '.join(high)}")
    for net in losing:
        report.append(f"    {net}: up to M{design.levels.get(net, 0)}")
    report.append(f"  existing nets that only gain a pin, wires kept: {len(gaining)}")
    for net in gaining:
        report.append(f"    {net}: up to M{design.levels.get(net, 0)}")
    if high:
        print("\n".join(report))
        sys.exit(f"eco2_map: nets above M{LOW_METAL} would be routed again: {', '.join(high)}")

    with open(args.tcl, "w") as stream:
        stream.write("# generated by scripts/eco2_map.py\n")
        for net in new_nets:
            stream.write(f"eco_net {net}\n")
        for instance, pin, net in connections:
            stream.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
    with open(args.report, "w") as stream:
        stream.write("ECO 2 on the spares\n")
        stream.write("\n".join(report) + "\n")
        stream.write(f"  spares taken: {len(taken)}, new nets: {len(new_nets)}, connections: {len(connections)}\n")
    print("\n".join(report))
    print(f"eco2_map: {len(taken)} spares, {len(new_nets)} new nets, {len(connections)} connections")


def scan_only(design, name):
    """a buffer whose output reaches only scan inputs"""
    cell, pins = design.instances[name]
    outputs = [p for p, (d, _) in design.cells.get(cell, {"pins": {}})["pins"].items() if d == "output"]
    if design.is_register(name) or len(outputs) != 1 or outputs[0] not in pins:
        return False
    loads = design.loads.get(pins[outputs[0]], [])
    return bool(loads) and all(pin == "SI" or scan_only(design, load) for load, pin in loads)


if __name__ == "__main__":
    main()
