#!/usr/bin/env python3
"""Changed register cones between a layout's netlist and the netlist of changed RTL, written as layout edits"""

import argparse
import glob
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIES = re.compile(r"^TIE")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_netlist(path):
    """Cells, with their pins and nets, and the ports of a flat netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(net)
        cells[clean(name)] = (master, pins)
    return cells, ports


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def read_def_nets(path):
    """Names of the signal nets of a DEF, unescaped as the netlists write them."""
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            found = re.match(r"\s*- (\S+)", line)
            if found:
                names.add(found.group(1).replace("\\", ""))
    return names


def read_functions(folder):
    """Output functions of every cell in the Liberty files of a folder, as Python expressions."""
    functions = {}
    for path in sorted(glob.glob(f"{folder}/*.lib")):
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
            found = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if found and cell:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text
    return functions


def leaf_value(leaf, width):
    """Random values of a cone leaf, a quarter of the patterns each with ones at 1/2, 1/32, 31/32 and 1/2.

    Even patterns alone rarely make two wide fields equal or a wide AND true, so two functions that differ only there
    look alike. The sparse and dense quarters reach such conditions often."""
    rng = random.Random(leaf)
    quarter = width // 4

    def biased(ands):
        bits = (1 << quarter) - 1
        for _ in range(ands):
            bits &= rng.getrandbits(quarter)
        return bits

    mask = (1 << quarter) - 1
    parts = [biased(1), biased(5), mask & ~biased(5), biased(1)]
    return sum(part << (quarter * index) for index, part in enumerate(parts))


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net == "":
                    continue
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def simulate(self, functions, width):
        """Values of every net under random leaf values that depend only on the leaf's name."""
        mask = (1 << width) - 1
        values = {}

        def value_of(net):
            if net in values:
                return values[net]
            leaf = self.leaf_name(net)
            if leaf is None:
                raise KeyError(net)
            if leaf.startswith("const") or leaf.startswith("tie:"):
                values[net] = mask if leaf.endswith("1") or "TIEHI" in leaf else 0
            else:
                values[net] = leaf_value(leaf, width)
            return values[net]

        # Evaluate the gates in an order that puts every driver first
        pending = [name for name in self.cells if not self.is_register(name)
                   and not TIES.match(self.cells[name][0])]
        while pending:
            waiting = []
            for name in pending:
                master, pins = self.cells[name]
                inputs = {}
                try:
                    for pin, net in pins.items():
                        if not is_output(master, pin):
                            inputs[pin] = value_of(net)
                except KeyError:
                    waiting.append(name)
                    continue
                for pin, net in pins.items():
                    if is_output(master, pin):
                        values[net] = eval(functions[(master, pin)], {}, inputs) & mask
            if len(waiting) == len(pending):
                raise SystemExit(f"eco_cones: FAIL combinational loop through {waiting[0]}")
            pending = waiting
        for net in list(self.driver) + list(self.loads):
            value_of(net) if net not in values else None
        return values

    def leaf_name(self, net):
        """The name of a cone leaf, or None for a net that a gate drives."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "const" + net[-1]
        if net in self.ports:
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if self.is_register(cell):
            return f"reg:{cell}/{pin}"
        if TIES.match(master):
            return "tie:" + master
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the frozen layout, as the layout writes it")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--layout-def", required=True, help="DEF of the frozen layout")
    parser.add_argument("--tcl", required=True, help="edits for the layout, as Tcl lists")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--width", type=int, default=16384, help="random patterns a net, a multiple of 4")
    parser.add_argument("--layout-ports", default="scan_out", help="prefix of the output ports that the layout drives")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    layout_nets = read_def_nets(args.layout_def)
    print(f"eco_cones: {len(functions)} cell functions, {len(layout_nets)} layout nets")
    print(f"eco_cones: reading and simulating {args.old}")
    old = Netlist(args.old)
    old_values = old.simulate(functions, args.width)
    print(f"eco_cones: reading and simulating {args.new}")
    new = Netlist(args.new)
    new_values = new.simulate(functions, args.width)

    # Index the layout's nets by their values
    # A net matches by its values on every pattern; the proof of the patched layout against the new netlist checks
    # each match.
    # A value with fewer than 64 ones or zeros says too little about the net, so such nets are copied instead.
    old_by_value = {}
    for net, value in sorted(old_values.items()):
        ones = bin(value).count("1")
        if net in layout_nets and net not in old.ports and 64 <= ones <= args.width - 64:
            old_by_value.setdefault(value, net)

    # Find the registers whose inputs changed, and the new ones
    old_registers = {name for name in old.cells if old.is_register(name)}
    changed = []
    added = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not new.is_register(name) or master.startswith("fakeram"):
            continue
        if name not in old_registers:
            added.append(name)
            continue
        old_pins = old.cells[name][1]
        for pin, net in pins.items():
            if is_output(master, pin) or pin == "CLK":
                continue
            if old_pins.get(pin) != net and old_values[old_pins[pin]] != new_values[net]:
                changed.append((name, pin))
    # The layout's own clock gate copies and scan outputs are not part of the RTL
    removed = sorted(name for name in old_registers - {name for name in new.cells if new.is_register(name)}
                     if not old.cells[name][0].startswith("ICG"))

    # Check the outputs and macro inputs, which the ECO does not edit
    other = []
    for name, (master, pins) in new.cells.items():
        if master.startswith("fakeram"):
            for pin, net in pins.items():
                if not is_output(master, pin) and pin != "clk" and old_values[old.cells[name][1][pin]] != new_values[net]:
                    other.append(f"{name}/{pin}")
    for port, direction in new.ports.items():
        if port.startswith(args.layout_ports):
            continue
        if direction == "output" and old_values.get(port) != new_values.get(port):
            other.append(port)
    print(f"eco_cones: {len(changed)} register inputs changed, {len(added)} registers added, "
          f"{len(removed)} removed, {len(other)} outputs or macro inputs changed")
    for name, pin in changed:
        print(f"eco_cones: changed {name}/{pin}")
    if removed or other:
        for name in removed + other:
            print(f"eco_cones: FAIL unsupported change at {name}")
        sys.exit(1)

    # Copy the cones down to nets that the layout already has
    roots = [new.cells[name][1][pin] for name, pin in changed]
    for name in added:
        master, pins = new.cells[name]
        roots += [net for pin, net in pins.items() if not is_output(master, pin) and pin != "CLK"]
    added_outputs = {}
    for name in added:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if is_output(master, pin):
                added_outputs[net] = name
    net_map = {}
    copied = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in net_map:
            continue
        if net in added_outputs:
            net_map[net] = ("new", f"{args.prefix}net_{len(net_map)}")
            continue
        # Only the cones' leaves, register and macro outputs and ports, are taken from the layout. Their values are
        # the same in both netlists by construction, so a match is exact. A gate's net that matched a layout net by
        # its values alone could still differ on patterns that none of them hit, as two such matches did.
        leaf = new.leaf_name(net)
        if leaf is not None and leaf.startswith("port:") and net in layout_nets:
            net_map[net] = ("old", net)
            continue
        if leaf is not None and leaf.startswith("reg:"):
            if new_values[net] not in old_by_value:
                print(f"eco_cones: FAIL cone leaf {leaf} has no net in the layout")
                sys.exit(1)
            net_map[net] = ("old", old_by_value[new_values[net]])
            continue
        if leaf is not None:
            if leaf.startswith("const") or leaf.startswith("tie:"):
                net_map[net] = ("const", "1" if new_values[net] else "0")
                continue
            print(f"eco_cones: FAIL cone leaf {leaf} has no net in the layout")
            sys.exit(1)
        net_map[net] = ("new", f"{args.prefix}net_{len(net_map)}")
        cell, _ = new.driver[net]
        if cell in seen:
            continue
        seen.add(cell)
        copied.append(cell)
        master, pins = new.cells[cell]
        for pin, input_net in pins.items():
            if not is_output(master, pin):
                stack.append(input_net)

    # Name the outputs of copied cells that no cone reads
    for cell in copied:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if is_output(master, pin) and net not in net_map:
                net_map[net] = ("new", f"{args.prefix}net_{len(net_map)}")
    for net in added_outputs:
        if net not in net_map:
            net_map[net] = ("new", f"{args.prefix}net_{len(net_map)}")

    # Write the edits
    def net_ref(net):
        kind, name = net_map[net]
        return f"{{{kind} {{{name}}}}}"

    with open(args.tcl, "w") as out:
        out.write(f"# Written by scripts/eco_cones_1_3.py from {args.old} and {args.new}\n")
        out.write("set eco_cells {\n")
        for index, cell in enumerate(sorted(copied)):
            master, pins = new.cells[cell]
            connections = " ".join(f"{pin} {net_ref(net)}" for pin, net in sorted(pins.items()) if net in net_map)
            out.write(f"    {{{args.prefix}{index} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in added:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {net_ref(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
            out.write(f"    {{{{{name}}} {master} {{{connections}}} {{{pins['CLK']}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin in changed:
            out.write(f"    {{{{{name}}} {pin} {net_ref(new.cells[name][1][pin])}}}\n")
        out.write("}\n")
    kinds = defaultdict(int)
    for kind, _ in net_map.values():
        kinds[kind] += 1
    print(f"eco_cones: {len(copied)} cells copied, {len(added)} registers added, "
          f"{len(changed)} register inputs reconnected, {kinds['old']} cone leaves on layout nets, "
          f"{kinds['const']} on constants, {kinds['new']} new nets")
    print(f"eco_cones: wrote {args.tcl}")


if __name__ == "__main__":
    main()
