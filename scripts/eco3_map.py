#!/usr/bin/env python3
"""Map ECO 3 (the reset mend, Plan, ECO 3) onto a routed top.

The change is given as gates around registers and ports that the routed netlist keeps by name.
Each reset that it reads is found by its function over its synchronizer's registers, and the
copy nearest to where it is needed is taken. With --spares each gate is taken from the nearest
free spare of its kind, or built from spares that exist, and the patch holds connections alone;
otherwise the patch also creates each gate as a new cell at the place where it is needed.
"""

import argparse
import math
import re
import sys

from eco2_map import (LOW_METAL, Design, read_liberty, read_netlist, read_placement, read_wiring,
                      register_net, scan_only, variable_tables)

# new cells by kind, the smallest drive that the flow's dont-use list leaves
MASTERS = {
    "inv": "INVx1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
}
PINS = {"inv": ["A"], "and2": ["A", "B"], "nand2": ["A", "B"], "nor2": ["A", "B"], "or2": ["A", "B"]}
OUTPUT = {"inv": "Y", "and2": "Y", "nand2": "Y", "nor2": "Y", "or2": "Y", "flop": "QN", "tie": "L"}


def fail(message):
    sys.exit(f"eco3_map: {message}")


def reset_nets(design, prefix):
    """every copy of a reset synchronizer's output, and of its complement, by their function:
    the test reset, or both stages released with scan_mode low"""
    sync = register_net(design, re.escape(prefix) + r"\.sync_stage\[1\]\$\S*")
    align = register_net(design, re.escape(prefix) + r"\.align_stage\[1\]\$\S*")
    test = design.instances.get(f"{prefix}.u_test_reset")
    if test is None:
        fail(f"no {prefix}.u_test_reset")
    test_net = test[1]["Y"]
    if not (sync[2] and align[2]):
        fail(f"the stages of {prefix} have no inverted output")
    leaves = sorted({sync[1], align[1], "scan_mode"} | design.leaves(test_net))
    tables, mask = variable_tables(leaves)
    test_table = design.function(test_net, tables, {"__mask__": mask})
    target = test_table | (mask & ~tables[sync[1]] & ~tables[align[1]] & ~tables["scan_mode"])
    frontier = [sync[1], align[1], test_net]
    seen = set(frontier)
    found = []
    complements = []
    for _ in range(6):
        following = []
        for net in frontier:
            for name, _pin in design.loads.get(net, []):
                if design.is_register(name):
                    continue
                cell, pins = design.instances[name]
                for pin, (direction, _) in design.cells[cell]["pins"].items():
                    output = pins.get(pin)
                    if direction != "output" or output is None or output in seen:
                        continue
                    seen.add(output)
                    following.append(output)
                    if not design.leaves(output) <= set(leaves):
                        continue
                    try:
                        table = design.function(output, tables, {"__mask__": mask})
                    except KeyError:
                        continue
                    if table == target:
                        found.append(output)
                    elif table == mask & ~target:
                        complements.append(output)
        frontier = following
    if not found and not complements:
        fail(f"no net computes the output of {prefix}")
    # The roots themselves stay out: they drive the trunk of the reset tree, whose timing to the
    # partitions a long branch would cost.
    copies = set()
    inverted = set()
    for net in found:
        same, other = tree_copies(design, net)
        copies |= same
        inverted |= other
    for net in complements:
        same, other = tree_copies(design, net)
        inverted |= same
        copies |= other
    roots = set(found) | set(complements)
    copies -= roots
    inverted -= roots
    if not copies and not inverted:
        copies, inverted = set(found), set(complements)
    return sorted(copies), sorted(inverted)


def tree_copies(design, root):
    """every net behind buffers and inverters from a root, as copies and inverted copies"""
    parity = {root: 0}
    frontier = [root]
    while frontier:
        net = frontier.pop()
        for name, _pin in design.loads.get(net, []):
            cell, pins = design.instances[name]
            info = design.cells.get(cell)
            if info is None or design.is_register(name):
                continue
            inputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "output"]
            if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in pins:
                continue
            function = (info["pins"][outputs[0]][1] or "").replace(" ", "")
            if function == inputs[0]:
                step = 0
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                step = 1
            else:
                continue
            output = pins[outputs[0]]
            if output not in parity:
                parity[output] = parity[net] ^ step
                frontier.append(output)
    return ({net for net, value in parity.items() if value == 0},
            {net for net, value in parity.items() if value == 1})


def port_path(design, port):
    """the nets from the port's register to the port, register side first"""
    nets = [port]
    net = port
    for _ in range(12):
        driver = design.driver.get(net)
        if driver is None:
            fail(f"{net} on the path of {port} has no driver")
        if design.is_register(driver[0]):
            return driver[0], list(reversed(nets))
        cell, pins = design.instances[driver[0]]
        inputs = [pin for pin, (direction, _) in design.cells[cell]["pins"].items()
                  if direction == "input" and pin in pins]
        if len(inputs) != 1:
            fail(f"{driver[0]} on the path of {port} is not a buffer or inverter")
        net = pins[inputs[0]]
        nets.append(net)
    fail(f"no register drives {port} within 12 cells")


def inverting(design, name):
    cell = design.instances[name][0]
    pins = design.cells[cell]["pins"]
    output = [pin for pin, (direction, _) in pins.items() if direction == "output"][0]
    return (pins[output][1] or "").strip().startswith("!")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", default="hagg")
    parser.add_argument("--spares", action="store_true", help="take every gate from the spare cells")
    parser.add_argument("--max-distance", type=float, default=60.0,
                        help="farthest a spare may stand from where its gate is needed, in um")
    parser.add_argument("--max-layer", type=int, default=LOW_METAL,
                        help="highest metal that a net losing a pin may reach, with --spares")
    parser.add_argument("--exclude", nargs="*", default=[], help="spares that the router cannot reach")
    parser.add_argument("--chains", help="scan chain report of the start (new cells only)")
    parser.add_argument("--chains-out", help="scan chain report after the edit (new cells only)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    instances, ports = read_netlist(args.netlist, args.top)
    places = read_placement(args.def_file)
    design = Design(instances, ports, cells, places)
    design.levels = read_wiring(args.def_file)
    report = []

    # registers that the change reads
    ready = register_net(design, r"u_input\.u_ingress\.in_ready\$\S*")
    acknowledge = register_net(design, r"u_csr\.acknowledge\$\S*")
    request_sync = register_net(design, r"u_csr\.u_request_sync\.q\$\S*")
    request = register_net(design, r"u_reg_port\.request\$\S*")
    intact = register_net(design, r"u_reg_port\.request_intact\$\S*")
    for item in (ready, acknowledge, request_sync, request, intact):
        if not item[2]:
            fail(f"{item[0]} has no inverted output")
        if item[0] not in places:
            fail(f"{item[0]} is not placed")

    core_reset = ("core_reset", *reset_nets(design, "u_core_reset"))
    cfg_reset = ("cfg_reset", *reset_nets(design, "u_cfg_reset"))
    core_alive = ("core_alive", *reset_nets(design, "u_core_reset_cfg"))
    for label, copies, inverted in (core_reset, cfg_reset, core_alive):
        report.append(f"  {label}: {len(copies)} copies, {len(inverted)} inverted")

    # spares: a kind is free while every input pin is on a spare's tie net
    ties = {}
    spares = {}
    for name, (cell, pins) in instances.items():
        match = re.fullmatch(r"spare_c(\d+)_(\w+?)_(\d+)", name)
        if match and match.group(2) == "tie":
            ties[pins.get("L")] = name
    for name, (cell, pins) in instances.items():
        match = re.fullmatch(r"spare_c(\d+)_(\w+?)_(\d+)", name)
        if not match or match.group(2) == "tie" or name in args.exclude:
            continue
        inputs = ["D"] if match.group(2) == "flop" else PINS.get(match.group(2), [])
        if inputs and all(pins.get(pin) in ties for pin in inputs):
            spares.setdefault(match.group(2), []).append(name)
    if args.spares and not spares:
        fail("no free spare in the netlist")
    taken = set()
    new_cells = []
    connections = []
    new_nets = []

    def new_net(label):
        name = f"eco3_net_{label}"
        new_nets.append(name)
        return name

    def connect(instance, pin, net):
        connections.append((instance, pin, net))

    def take(role, point, label):
        if not args.spares:
            name = f"eco3_{label.replace(' ', '_')}"
            new_cells.append((name, MASTERS[role], point))
            report.append(f"  {label:34s} {role:6s} {name:30s} new, at ({point[0]:.1f}, {point[1]:.1f})")
            return name
        choices = sorted(spares.get(role, []), key=lambda name: math.dist(places[name], point))
        for name in choices:
            if name in taken:
                continue
            distance = math.dist(places[name], point)
            if distance > args.max_distance:
                return None
            taken.add(name)
            report.append(f"  {label:34s} {role:6s} {name:30s} {distance:6.1f} um from its place")
            return name
        return None

    def gate(role, inputs, output, point, label):
        """a gate of one kind, or the same function built from spares that exist"""
        name = take(role, point, label)
        if name is not None:
            for pin, net in zip(PINS[role], inputs):
                connect(name, pin, net)
            connect(name, OUTPUT[role], output)
            return
        fallbacks = {"or2": ("nor2", "inv"), "and2": ("nand2", "inv")}
        if role in fallbacks:
            first, second = fallbacks[role]
            middle = new_net(f"{label.replace(' ', '_')}_n")
            gate(first, inputs, middle, point, f"{label} {first}")
            gate(second, [middle], output, point, f"{label} {second}")
            return
        if role == "inv":
            name = take("nand2", point, label)
            if name is not None:
                connect(name, "A", inputs[0])
                connect(name, "B", inputs[0])
                connect(name, "Y", output)
                return
        fail(f"no spare within {args.max_distance} um builds {label} ({role})")

    def nearest(nets, point):
        """the copy driven nearest to the point"""
        placed = [net for net in nets if design.driver.get(net) and design.driver[net][0] in places]
        if not placed:
            fail(f"no placed driver of {nets[0]}")
        return min(placed, key=lambda net: math.dist(places[design.driver[net][0]], point))

    # Each gate takes the copy of the reset driven nearest to it within a spare's reach, or an
    # inverter on the nearest inverted copy.
    made = {}

    def reset_at(reset, point):
        label, copies, inverted = reset
        net = nearest(copies + inverted, point)
        if copies:
            same = nearest(copies, point)
            if math.dist(places[design.driver[same][0]], point) <= args.max_distance:
                net = same
        if net in copies:
            return net
        if net not in made:
            made[net] = new_net(f"{label}_{len(made)}")
            gate("inv", [net], made[net], point, f"{label} {len(made)} value")
        return made[net]

    # ports closed by the asserted reset of their domain: the gate goes in ahead of the port's
    # buffer alone, since the net before it may also reach the logic behind the port
    def close_port(port, resets, label):
        register, path = port_path(design, port)
        index = len(path) - 2
        net = path[index]
        load = design.driver[path[index + 1]][0]
        load_pin = [pin for pin, value in instances[load][1].items() if value == net][0]
        point = places.get(load) or design.place_of_net(net)
        inversions = sum(inverting(design, design.driver[path[k]][0]) for k in range(1, index + 1))
        true_polarity = inversions % 2 == 1
        reset_copies = [reset_at(reset, point) for reset in resets]
        closed = new_net(f"{label}_closed")
        if true_polarity and len(reset_copies) == 1:
            gate("and2", [net, reset_copies[0]], closed, point, f"{label} close")
        elif true_polarity:
            # q and both resets: NOR2 of the value inverted and NAND2 of the resets
            both_n = new_net(f"{label}_resets_n")
            gate("nand2", reset_copies, both_n, point, f"{label} resets")
            value_n = new_net(f"{label}_value_n")
            gate("inv", [net], value_n, point, f"{label} value")
            gate("nor2", [value_n, both_n], closed, point, f"{label} close")
        else:
            # the net carries the value inverted, and so must the gate's output
            value = new_net(f"{label}_value")
            gate("inv", [net], value, point, f"{label} value")
            if len(reset_copies) == 1:
                gate("nand2", [value, reset_copies[0]], closed, point, f"{label} close")
            else:
                opened = new_net(f"{label}_open")
                gate("and2", [value] + reset_copies[:1], opened, point, f"{label} core")
                gate("nand2", [opened, reset_copies[1]], closed, point, f"{label} close")
        connect(load, load_pin, closed)
        report.append(f"  {port}: from {register}, gated at {net} (M{design.levels.get(net, 0)}) "
                      f"before {load}/{load_pin}, resets {', '.join(reset_copies)}")

    close_port("in_ready", [core_reset], "in_ready")
    close_port("out_valid[0]", [core_reset], "out_valid_0")
    close_port("out_valid[1]", [core_reset], "out_valid_1")
    close_port("reg_ack", [cfg_reset, core_alive], "reg_ack")

    # the request: dropped while the core is in reset, and so taken only while it is out
    request_point = places[request[0]]
    request_d = instances[request[0]][1]["D"]
    alive = reset_at(core_alive, request_point)
    dropped = new_net("request_d")
    gate("and2", [request_d, alive], dropped, request_point, "request drop")
    connect(request[0], "D", dropped)
    report.append(f"  request: next state ANDed with {alive}")

    # The drop replaces the restart path: request_intact is held at 1 for its functional loads.
    # Its inverted output becomes a tie low, and the register stays on its chain.
    intact_loads = [(name, pin) for name, pin in design.loads.get(intact[1], [])
                    if pin != "SI" and not scan_only(design, name)]
    intact_point = places[intact[0]]
    if args.spares:
        tie_net = min((net for net in ties if ties[net] in places),
                      key=lambda net: math.dist(places[ties[net]], intact_point))
        report.append(f"  request_intact loads tied low by {ties[tie_net]}")
    else:
        tie_net = new_net("intact_tie")
        take("tie", intact_point, "intact tie")
        connect("eco3_intact_tie", "L", tie_net)
    for name, pin in intact_loads:
        connect(name, pin, tie_net)
    report.append(f"  request_intact: {len(intact_loads)} loads tied")

    # armed: set once the synchronized request is seen low after a core reset; every functional
    # load of the synchronized request then reads it ANDed with armed
    csr_point = places[acknowledge[0]]
    armed = take("flop", csr_point, "armed")
    if armed is None:
        fail("no spare flop near the CSR")
    armed_n = instances[armed][1].get("QN") if args.spares else new_net("armed_n")
    if not armed_n:
        fail(f"{armed} has no inverted output net")
    if not args.spares:
        connect(armed, "QN", armed_n)
        for pin in ("CLK", "SE"):
            connect(armed, pin, instances[acknowledge[0]][1][pin])
        # the chain passes through the new flop just ahead of the acknowledge register
        connect(armed, "SI", instances[acknowledge[0]][1]["SI"])
        connect(acknowledge[0], "SI", armed_n)
    # A buffer that reaches only scan inputs is a link of the chain and keeps the register's output.
    request_loads = [(name, pin) for name, pin in design.loads.get(request_sync[1], [])
                     if pin != "SI" and not scan_only(design, name)]
    armed_request_n = new_net("request_armed_n")
    gate("or2", [request_sync[1], armed_n], armed_request_n, csr_point, "request armed")
    for name, pin in request_loads:
        connect(name, pin, armed_request_n)
    armed_value = new_net("armed")
    gate("inv", [armed_n], armed_value, csr_point, "armed value")
    armed_hold = new_net("armed_hold")
    gate("or2", [armed_value, request_sync[1]], armed_hold, csr_point, "armed next")
    armed_d = new_net("armed_d")
    reset = reset_at(core_reset, csr_point)
    gate("and2", [armed_hold, reset], armed_d, csr_point, "armed reset")
    connect(armed, "D", armed_d)
    report.append(f"  armed: {armed}, core reset {reset}, {len(request_loads)} loads of the synchronized "
                  f"request moved")

    # nets that lose a pin are routed again whole
    losing = set()
    gaining = set()
    for instance, pin, net in connections:
        gaining.add(net)
        old = instances.get(instance, (None, {}))[1].get(pin)
        if old:
            losing.add(old)
    losing = sorted(net for net in losing if net not in new_nets)
    gaining = sorted(net for net in gaining if net not in new_nets and net not in losing)
    high = [f"{net} (M{design.levels[net]})" for net in losing if design.levels.get(net, 0) > args.max_layer]
    report.append(f"  existing nets that lose a pin: {len(losing)}")
    for net in losing:
        report.append(f"    {net}: up to M{design.levels.get(net, 0)}")
    report.append(f"  existing nets that only gain a pin: {len(gaining)}")
    for net in gaining:
        report.append(f"    {net}: up to M{design.levels.get(net, 0)}")
    if args.spares and high:
        print("\n".join(report))
        fail(f"nets above M{args.max_layer} would be routed again: {', '.join(high)}")

    with open(args.tcl, "w") as stream:
        stream.write("# generated by scripts/eco3_map.py\n")
        for name, master, point in new_cells:
            stream.write(f"eco_cell {{{name}}} {master} {point[0]:.3f} {point[1]:.3f}\n")
        for net in new_nets:
            stream.write(f"eco_net {net}\n")
        # a spare's tie net is dont_touch, kept from repair, and gains its pins only here
        held = sorted({net for _, _, net in connections if net in ties})
        for net in held:
            stream.write(f"[$block findNet {{{net}}}] setDoNotTouch 0\n")
        for instance, pin, net in connections:
            stream.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        for net in held:
            stream.write(f"[$block findNet {{{net}}}] setDoNotTouch 1\n")
    with open(args.report, "w") as stream:
        stream.write("ECO 3\n")
        stream.write("\n".join(report) + "\n")
        stream.write(f"  spares taken: {len(taken)}, new cells: {len(new_cells)}, new nets: {len(new_nets)}, "
                     f"connections: {len(connections)}\n")
    print("\n".join(report))
    print(f"eco3_map: {len(taken)} spares, {len(new_cells)} new cells, {len(new_nets)} new nets, "
          f"{len(connections)} connections")

    if args.chains_out:
        write_chains(design, args.chains, args.chains_out, acknowledge[0], "eco3_armed")


def write_chains(design, start_report, out, after, added):
    """the start's chain report with the new flop counted on the chain that holds the register
    that it stands ahead of"""
    with open(start_report) as stream:
        lines = stream.read().strip().split("\n")
    escaped = after.replace("[", "\\[").replace("]", "\\]")
    rows = [lines[0]]
    found = 0
    for line in lines[1:]:
        index, clock, length, first, last = line.split()
        if chain_holds(design, int(index), after):
            found += 1
            length = str(int(length) + 1)
            if first == escaped:
                first = added
        rows.append("  ".join([index, clock, length, first, last]))
    if found != 1:
        fail(f"{after} lies on {found} chains")
    with open(out, "w") as stream:
        stream.write("\n".join(rows) + "\n")


def chain_holds(design, index, register):
    """whether a chain, traced from its scan input through buffers and inverters, holds a register"""
    net = f"scan_in[{index}]"
    for _ in range(5000):
        following = None
        front = [net]
        for _depth in range(32):
            step = []
            for item in front:
                for name, pin in design.loads.get(item, []):
                    if pin == "SI":
                        following = name
                    elif design.instances[name][0].startswith(("BUF", "INV")):
                        step.append(design.instances[name][1]["Y"])
            if following or not step:
                break
            front = step
        if following is None:
            return False
        if following == register:
            return True
        net = design.instances[following][1]["QN"]
    fail(f"chain {index} does not end")


if __name__ == "__main__":
    main()
