#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import gzip
import json
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CONSTANT = re.compile(r"^\d+'[bh][01]+$")


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise SystemExit(f"eco_patch: unbalanced function {text}")
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"eco_patch: cannot read function {text}")
    return tree


def read_library(paths):
    directions = {}
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\].]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(found.group(1))
    return directions, functions


class Equivalence:
    """Structural hashing of both netlists, with a SAT miter where the structure differs"""

    def __init__(self, functions):
        from pysat.solvers import Solver
        self.functions = functions
        self.solver = Solver(name="cd19")
        self.variables = 0
        self.nodes = {}
        self.node_keys = []
        self.node_literal = {}
        self.net_node = {}
        self.true = self.new_variable()
        self.solver.add_clause([self.true])

    def new_variable(self):
        self.variables += 1
        return self.variables

    def intern(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.node_keys)
            self.node_keys.append(key)
        return self.nodes[key]

    def node(self, netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.net_node:
                stack.pop()
                continue
            if CONSTANT.match(current):
                key = ("CONSTANT", int(current[-1]))
            elif current in netlist.driver:
                name, pin = netlist.driver[current]
                if netlist.is_sequential(name):
                    key = ("SOURCE", name, pin)
                else:
                    inputs = netlist.inputs(name)
                    missing = [n for _, n in inputs if (tag, n) not in self.net_node]
                    if missing:
                        stack.extend(missing)
                        continue
                    key = ("CELL", netlist.cells[name][0], pin,
                           tuple((p, self.net_node[(tag, n)]) for p, n in inputs))
            elif netlist.ports.get(current) == "input":
                key = ("PORT", current)
            else:
                key = ("UNDRIVEN", tag, current)
            self.net_node[(tag, current)] = self.intern(key)
            stack.pop()
        return self.net_node[(tag, net)]

    def literal(self, node):
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.node_literal:
                stack.pop()
                continue
            key = self.node_keys[current]
            if key[0] == "CONSTANT":
                self.node_literal[current] = self.true if key[1] else -self.true
            elif key[0] != "CELL":
                self.node_literal[current] = self.new_variable()
            else:
                missing = [n for _, n in key[3] if n not in self.node_literal]
                if missing:
                    stack.extend(missing)
                    continue
                pins = {p: self.node_literal[n] for p, n in key[3]}
                tree = self.functions.get(key[1], {}).get(key[2])
                if tree is None:
                    raise SystemExit(f"eco_patch: no function for {key[1]}/{key[2]}")
                self.node_literal[current] = self.encode(tree, pins)
            stack.pop()
        return self.node_literal[node]

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.encode(tree[1], pins)
        a = self.encode(tree[1], pins)
        b = self.encode(tree[2], pins)
        out = self.new_variable()
        add = self.solver.add_clause
        if kind == "and":
            add([-out, a]); add([-out, b]); add([out, -a, -b])
        elif kind == "or":
            add([out, -a]); add([out, -b]); add([-out, a, b])
        else:
            add([-out, a, b]); add([-out, -a, -b]); add([out, -a, b]); add([out, a, -b])
        return out

    def equal(self, first, second):
        if first == second:
            return True
        a = self.literal(first)
        b = self.literal(second)
        if a == b:
            return True
        differ = self.new_variable()
        add = self.solver.add_clause
        add([-differ, a, b]); add([-differ, -a, -b]); add([differ, -a, b]); add([differ, a, -b])
        if self.solver.solve(assumptions=[differ]):
            return False
        add([-a, b]); add([a, -b])
        return True


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in directions:
            raise SystemExit(f"eco_patch: no Liberty pin directions for {master} ({name})")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                    directions[master].setdefault(f"{pin}[{index}]", directions[master].get(pin))
                continue
            net = unescape(net)
            if net:
                pins[pin] = net
        cells[unescape(name)] = (master, pins)
    if "assign" in re.findall(r"\b(assign)\b", text):
        raise SystemExit(f"eco_patch: {path} has assign statements, which this reader does not follow")
    return ports, cells


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path, directions)
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)

    def is_sequential(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "input")

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin, net in self.inputs(name):
                if pin in ("CLK", "clk"):
                    continue
                found[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[("PORT", port)] = port
        return found

    def cone(self, nets):
        cells = []
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.match(net):
                raise SystemExit(f"eco_patch: constant {net} in a cone; synthesis should give tie cells")
            if net not in self.driver:
                leaves.add(net)
                continue
            name, _ = self.driver[net]
            if self.is_sequential(name):
                leaves.add(net)
                continue
            if name in cells:
                continue
            cells.append(name)
            for _, input_net in self.inputs(name):
                stack.append(input_net)
        return cells, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="patch to write, as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    print("eco_patch: reading Liberty pin directions and functions")
    directions, functions = read_library(args.lib)
    print(f"eco_patch: reading {args.old}")
    old = Netlist(args.old, directions)
    print(f"eco_patch: reading {args.new}")
    new = Netlist(args.new, directions)
    if old.ports != new.ports:
        raise SystemExit("eco_patch: the ports differ, which a functional patch cannot change")

    # Compare every endpoint by the structure of its cone
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    removed_registers = sorted({name for name, _ in removed if name != "PORT"})
    added = sorted(set(new_endpoints) - set(old_endpoints))
    equivalence = Equivalence(functions)
    changed = []
    common = sorted(set(new_endpoints) & set(old_endpoints))
    for index, key in enumerate(common):
        first = equivalence.node(old, "old", old_endpoints[key])
        second = equivalence.node(new, "new", new_endpoints[key])
        if not equivalence.equal(first, second):
            changed.append(key)
        if index % 2000 == 1999:
            print(f"eco_patch: {index + 1} of {len(common)} endpoints compared, {len(changed)} changed")
    print(f"eco_patch: {len(new_endpoints)} endpoints, {len(changed)} changed, {len(added)} added, "
          f"{len(removed)} removed")
    if removed_registers:
        raise SystemExit(f"eco_patch: registers removed: {removed_registers[:10]}")

    # New registers keep their names and take their cells from the new netlist
    new_registers = sorted({name for name, _ in added if name != "PORT"})
    for name in new_registers:
        if not new.is_sequential(name):
            raise SystemExit(f"eco_patch: added endpoint on {name}, which is not a register")

    # Collect the cones of the changed and added endpoints, cut at registers and ports
    targets = changed + added
    cone_cells, leaves = new.cone([new_endpoints[key] for key in targets])
    for net in leaves:
        if net in new.driver:
            name, pin = new.driver[net]
            if name not in old.cells and name not in new_registers:
                raise SystemExit(f"eco_patch: cone leaf {net} comes from {name}, which is neither old nor added")
        elif new.ports.get(net) != "input":
            raise SystemExit(f"eco_patch: cone leaf {net} has no driver")

    # Name the patch's cells and nets
    cell_names = {name: f"{args.prefix}cell_{index}" for index, name in enumerate(cone_cells)}
    internal = {}
    for name in cone_cells:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                internal[net] = f"{args.prefix}net_{len(internal)}"
    for name in new_registers:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                internal[net] = f"{args.prefix}q_{len(internal)}"

    # Refer to each net as the database knows it
    def reference(net):
        if net in internal:
            return ["new", internal[net]]
        if net in new.driver:
            name, pin = new.driver[net]
            return ["pin", name, pin]
        return ["port", net]

    lines = ["# Functional patch, written by scripts/eco_patch.py from two synthesized netlists", ""]
    lines.append(f"set eco_prefix {args.prefix}")
    lines.append("set eco_nets {" + " ".join(sorted(set(internal.values()))) + "}")
    lines.append("set eco_registers {")
    for name in new_registers:
        master, pins = new.cells[name]
        connections = [[pin, *reference(net)] for pin, net in sorted(pins.items())
                       if directions[master].get(pin) == "input" or True]
        lines.append("  {" + tcl_list([name, master, connections]) + "}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in cone_cells:
        master, pins = new.cells[name]
        connections = [[pin, *reference(net)] for pin, net in sorted(pins.items())]
        lines.append("  {" + tcl_list([cell_names[name], master, connections]) + "}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        name, pin = key
        lines.append("  {" + tcl_list([name, pin, *reference(new_endpoints[key])]) + "}")
    lines.append("}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Report what changed
    masters = {}
    for name in cone_cells:
        masters[new.cells[name][0]] = masters.get(new.cells[name][0], 0) + 1
    report = {
        "changed_endpoints": [list(key) for key in changed],
        "added_registers": new_registers,
        "cone_cells": len(cone_cells),
        "cone_masters": dict(sorted(masters.items())),
        "leaves": len(leaves),
        "patch_cells": len(cone_cells) + len(new_registers),
    }
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=2)
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(cone_cells)} cone cells, {len(leaves)} cone inputs")
    for key in changed:
        print(f"eco_patch: changed {key[0]}/{key[1]}")


def tcl_list(items):
    def word(item):
        if isinstance(item, list):
            return "{" + " ".join(word(part) for part in item) + "}"
        text = str(item)
        if re.search(r"[\s{}\[\]$\\\"]", text):
            return "{" + text + "}"
        return text
    return " ".join(word(item) for item in items)


if __name__ == "__main__":
    main()
