#!/usr/bin/env python3
# Scan chain tracer

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Cell roles by master name
SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")

# Spare flops by instance name
SPARE = re.compile(r"^spare_c\d+r\d+_\d+$")

# Flop output delay of the simulation models, in ns
FLOP_DELAY = "0.05"

FLAVORS = ("R", "L", "SL")


class NetlistError(Exception):
    pass


def progress(message):
    print(f"scan_chains: {message}", flush=True)


class Design:

    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.port_direction = {}
        self.alias = {}
        self.roles = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net

    def finish(self):
        connections = defaultdict(list)
        unknown = [inst for inst in self.pins if inst not in self.masters]
        if unknown:
            raise NetlistError(f"{len(unknown)} connected instances have no master, first {unknown[0]}")
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                connections[net].append((inst, pin))
        for port in self.port_direction:
            connections[self.net(port)].append((None, port))
        self.loads = connections

    def role(self, inst):
        role = self.roles.get(inst)
        if role is None:
            master = self.masters[inst]
            role = "other"
            if SCAN_FLOP.match(master):
                role = "flop"
            elif BUFFER.match(master):
                role = "buffer"
            elif INVERTER.match(master):
                role = "inverter"
            elif CLOCK_GATE.match(master):
                role = "gate"
            self.roles[inst] = role
        return role

    def pin_net(self, inst, pin):
        net = self.pins[inst].get(pin)
        if net is None:
            raise NetlistError(f"{inst} ({self.masters[inst]}) has no net on {pin}")
        return net


# Verilog netlist reader
# Only flat structural Verilog is read: port and wire declarations, named cell connections and plain assigns.
# Anything else stops the run, so that nothing is silently skipped.
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


def verilog_tokens(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class VerilogReader:

    def __init__(self, text, top):
        self.tokens = verilog_tokens(text)
        self.position = 0
        self.top = top
        self.ranges = {}
        self.constants = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def line(self):
        return self.peek()[2]

    def identifier(self):
        kind, value, line = self.peek()
        if kind == "escaped":
            self.position += 1
            return value
        if kind == "name":
            self.position += 1
            return value
        raise NetlistError(f"line {line}: expected a name, found {value!r}")

    def read(self):
        design = Design()
        found = False
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"line {self.tokens[self.position - 1][2]}: expected module, found {keyword!r}")
            name = self.identifier()
            if name != self.top:
                raise NetlistError(f"module {name} besides {self.top}: only flat netlists are read")
            self.read_module(design)
            found = True
        if not found:
            raise NetlistError(f"no module {self.top}")
        design.finish()
        return design

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name, bit_range):
        if bit_range is None:
            return [name]
        high, low = bit_range
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_module(self, design):
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.read_declaration(design)
            elif keyword == "assign":
                self.read_assign(design)
            elif self.peek()[0] in ("name", "escaped"):
                self.read_instance(design)
            else:
                raise NetlistError(f"line {self.line()}: cannot read statement at {keyword!r}")

    def read_declaration(self, design):
        kind = self.take()
        bit_range = None
        if self.peek()[1] == "[":
            bit_range = self.read_range()
        while True:
            name = self.identifier()
            self.ranges[name] = bit_range
            if kind != "wire":
                for bit in self.bits(name, bit_range):
                    design.port_direction[bit] = kind.upper()
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def read_expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            width, _, digits = value.partition("'")
            count = int(width) if width else 1
            self.constants += 1
            return [f"<constant {value} {self.constants}.{index}>" for index in range(count)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        if name not in self.ranges:
            raise NetlistError(f"line {line}: {name} is not declared")
        return self.bits(name, self.ranges[name])

    def read_assign(self, design):
        line = self.line()
        self.take("assign")
        left = self.read_expression()
        self.take("=")
        right = self.read_expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            design.join(source, target)

    def read_instance(self, design):
        master = self.identifier()
        line = self.line()
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters on {master} are not read")
        inst = self.identifier().lstrip("\\")
        if inst in design.masters:
            raise NetlistError(f"line {line}: {inst} is instantiated twice")
        design.masters[inst] = master
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"line {self.line()}: {inst} is connected by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.read_expression()
            self.take(")")
            if len(bits) == 1:
                design.connect(inst, pin, bits[0])
            else:
                for index, bit in enumerate(bits):
                    design.connect(inst, f"{pin}[{len(bits) - 1 - index}]", bit)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")


# DEF reader
# Components give the masters, pins the port directions and nets the connections. Routing is ignored.
def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(lines, section):
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if statement:
                raise NetlistError(f"DEF {section} ends inside a statement")
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []
    raise NetlistError(f"DEF {section} has no end")


def read_def(path):
    design = Design()
    sections = set()
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            sections.add(section)
            for statement in def_statements(lines, section):
                if statement[0] != "-":
                    raise NetlistError(f"DEF {section}: cannot read {' '.join(statement[:6])}")
                if section == "COMPONENTS":
                    design.masters[def_name(statement[1])] = statement[2]
                elif section == "PINS":
                    name = def_name(statement[1])
                    if "DIRECTION" not in statement:
                        raise NetlistError(f"DEF pin {name} has no direction")
                    direction = statement[statement.index("DIRECTION") + 1]
                    if "SPECIAL" not in statement:
                        design.port_direction[name] = direction
                else:
                    read_def_net(design, statement)
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing:
        raise NetlistError(f"DEF has no {', '.join(sorted(missing))} section")
    design.finish()
    return design


def read_def_net(design, statement):
    net = def_name(statement[1])
    index = 2
    while index < len(statement) and statement[index] == "(":
        inst, pin, close = statement[index + 1:index + 4]
        if close != ")":
            raise NetlistError(f"DEF net {net}: cannot read connection {' '.join(statement[index:index + 4])}")
        if inst == "PIN":
            design.join(net, def_name(pin))
        else:
            design.connect(def_name(inst), pin, net)
        index += 4
    if statement[index] not in ("+", ";"):
        raise NetlistError(f"DEF net {net}: cannot read {statement[index]!r}")


# Chain tracing
def scan_loads(design, net):
    """Return the scan inputs and scan outputs that a net reaches through buffers and inverters,
    with the number of inverters on the way."""
    loads = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads[net]:
            if inst is None:
                if design.port_direction.get(pin) == "OUTPUT" and pin.startswith("scan_out["):
                    loads.append(("port", pin, inverters))
                continue
            role = design.role(inst)
            if role == "flop" and pin == "SI":
                loads.append(("flop", inst, inverters))
            elif role in ("buffer", "inverter") and pin == "A":
                pending.append((design.pin_net(inst, "Y"), inverters + (role == "inverter")))
    return loads


def reach(design, port):
    """Return the parity of every net driven from a port through buffers and inverters."""
    parities = defaultdict(set)
    pending = [(design.net(port), 0)]
    while pending:
        net, parity = pending.pop()
        if parity in parities[net]:
            continue
        parities[net].add(parity)
        for inst, pin in design.loads[net]:
            if inst is None:
                continue
            role = design.role(inst)
            if role in ("buffer", "inverter") and pin == "A":
                pending.append((design.pin_net(inst, "Y"), parity ^ (role == "inverter")))
    return parities


def clock_drivers(design):
    """Return the driver of every net that a buffer, an inverter, a clock gate or an input port drives."""
    drivers = {}
    for net, loads in design.loads.items():
        for inst, pin in loads:
            if inst is None:
                if design.port_direction.get(pin) == "INPUT":
                    drivers[net] = ("port", pin)
                continue
            role = design.role(inst)
            if role in ("buffer", "inverter") and pin == "Y":
                drivers[net] = (role, inst)
            elif role == "gate" and pin == "GCLK":
                drivers[net] = ("gate", inst)
    return drivers


def clock_root(design, drivers, inst):
    """Follow a flop's clock back through buffers, inverters and clock gates to an input port."""
    net = design.pin_net(inst, "CLK")
    parity = 0
    for _ in range(1000):
        if net not in drivers:
            return None
        kind, name = drivers[net]
        if kind == "port":
            return name if parity == 0 else f"~{name}"
        if kind == "inverter":
            parity ^= 1
        net = design.pin_net(name, "CLK" if kind == "gate" else "A")
    return None


def tied(design, net):
    """Return whether a net is a constant or is driven by a tie cell."""
    if net.startswith("<constant "):
        return True
    return any(inst is not None and TIE.match(design.masters[inst]) and pin in ("H", "L")
               for inst, pin in design.loads[net])


def idle_spares(design, flops):
    """Return the spare flops whose clock, scan input and scan enable are all tied, and the spares tied in part."""
    idle = []
    partial = []
    for inst in flops:
        if not SPARE.match(inst):
            continue
        pins = {pin: tied(design, design.pin_net(inst, pin)) for pin in ("CLK", "SI", "SE")}
        if all(pins.values()):
            idle.append(inst)
        elif pins["CLK"]:
            partial.append((inst, [pin for pin, value in pins.items() if not value]))
    return idle, partial


def trace(design):
    errors = []
    flops = sorted(inst for inst in design.masters if design.role(inst) == "flop")

    # Leave the idle spare flops off the chains
    # A spare flop that a change has put to use has its clock connected, and must then be on a chain.
    spares, partial = idle_spares(design, flops)
    for inst, loose in partial:
        errors.append(f"{inst}: spare flop with its clock tied but {' and '.join(loose)} untied")
    idle = set(spares)
    flops = [inst for inst in flops if inst not in idle]
    inputs = sorted((port for port in design.port_direction if re.fullmatch(r"scan_in\[\d+\]", port)),
                    key=lambda port: int(port[8:-1]))
    if not inputs:
        raise NetlistError("no scan_in port")
    if not flops:
        raise NetlistError("no scan flop")

    # Walk each chain from its scan input
    chains = []
    chained = {}
    outputs = {}
    for port in inputs:
        index = int(port[8:-1])
        net = design.net(port)
        members = []
        inverters = 0
        while True:
            loads = scan_loads(design, net)
            if len(loads) != 1:
                names = ", ".join(name for _, name, _ in loads) or "nothing"
                errors.append(f"chain {index}: net {net} after {len(members)} flops reaches {names}")
                members = None
                break
            kind, name, count = loads[0]
            inverters += count
            if kind == "port":
                break
            if name in chained:
                errors.append(f"chain {index}: {name} is already on chain {chained[name]}")
                members = None
                break
            chained[name] = index
            members.append(name)
            net = design.pin_net(name, "QN")
        if members is None:
            continue
        out = int(name[9:-1])
        if out in outputs:
            errors.append(f"chain {index}: scan_out[{out}] also ends chain {outputs[out]}")
        outputs[out] = index
        invert = (len(members) + inverters) % 2
        chains.append({"in": index, "out": out, "flops": members, "inverters": inverters, "invert": invert})

    # Every scan flop on a chain
    loose = [inst for inst in flops if inst not in chained]
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, first {', '.join(loose[:5])}")

    # Every scan enable on scan_en, not inverted
    if "scan_en" not in design.port_direction:
        raise NetlistError("no scan_en port")
    enabled = reach(design, "scan_en")
    for inst in sorted(design.masters):
        if design.role(inst) not in ("flop", "gate") or inst in idle:
            continue
        net = design.pin_net(inst, "SE")
        if enabled.get(net) != {0}:
            errors.append(f"{inst}: SE on {net}, not on scan_en")

    # One clock a chain
    drivers = clock_drivers(design)
    for chain in chains:
        roots = defaultdict(list)
        for inst in chain["flops"]:
            roots[clock_root(design, drivers, inst)].append(inst)
        if None in roots:
            errors.append(f"chain {chain['in']}: no clock port found for {', '.join(roots[None][:3])}")
        if len(roots) > 1:
            errors.append(f"chain {chain['in']}: clocks " + ", ".join(
                f"{root} ({len(members)} flops)" for root, members in roots.items()))
        chain["clock"] = "/".join(sorted(str(root) for root in roots))

    return chains, len(flops), spares, errors


# Simulation models
# The kit has Verilog for its RVT cells only, so the LVT and SLVT models are renamed copies, without the UDPs
# that the RVT file already defines. Every flop and latch output gets 50 ps, because in a zero-delay netlist a
# clock that passes more buffers or a clock gate arrives later in the same time step, and some simulators then let
# its flop take the data that an earlier flop has just shifted in (Icarus did, behind six levels).
def write_models(directory):
    source = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v"))) + [os.path.join(source, "empty.v")]
    if len(files) < 6 or not all(os.path.isfile(path) for path in files):
        raise NetlistError(f"no cell models in {source}")
    os.makedirs(directory, exist_ok=True)
    written = []
    for flavor in FLAVORS:
        parts = []
        delays = 0
        for path in files:
            with open(path) as handle:
                text = handle.read()
            text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_DELAY}) (\2, ", text, flags=re.M)
            delays += count
            if flavor != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            parts.append(f"// {os.path.basename(path)}\n{text}\n")
        if delays == 0:
            raise NetlistError(f"no flop output found in the models in {source}")
        target = os.path.join(directory, f"cells_{flavor}.v")
        with open(target, "w") as handle:
            handle.write(f"// ASAP7 {flavor} cell models for scan simulation, written by scripts/scan_chains.py\n")
            handle.write("".join(parts))
        written.append(target)
    with open(os.path.join(directory, "cells.f"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in written))
    progress(f"cell models written to {directory} ({', '.join(FLAVORS)})")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a netlist or DEF and check their structure.")
    parser.add_argument("design", nargs="?", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", default="mlse", help="top module of a Verilog netlist")
    parser.add_argument("--plusargs", help="write the chains as simulator plusargs to this file")
    parser.add_argument("--report", help="write the chain table to this file")
    parser.add_argument("--models", help="write the cell models for scan simulation to this folder")
    arguments = parser.parse_args()

    outputs = [path for path in (arguments.plusargs, arguments.report) if path]
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)

    try:
        if arguments.models:
            write_models(arguments.models)
        if arguments.design is None:
            if outputs:
                raise NetlistError("no design to trace")
            return 0

        # Read the design
        progress(f"reading {arguments.design}")
        if arguments.design.endswith(".def"):
            design = read_def(arguments.design)
        else:
            with open(arguments.design) as handle:
                design = VerilogReader(handle.read(), arguments.top).read()
        progress(f"{len(design.masters)} instances, {len(design.loads)} nets")

        # Trace and check
        chains, total, spares, errors = trace(design)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: error: {error}", file=sys.stderr)
        print("scan_chains: FAIL")
        return 1

    # Report
    lines = ["chain scan_in scan_out flops inverters invert clock first last"]
    for chain in chains:
        lines.append(" ".join(str(value) for value in (
            chain["in"], f"scan_in[{chain['in']}]", f"scan_out[{chain['out']}]", len(chain["flops"]),
            chain["inverters"], chain["invert"], chain["clock"], chain["flops"][0], chain["flops"][-1])))
    chained = sum(len(chain["flops"]) for chain in chains)
    lines.append(f"{len(chains)} chains, {chained} of {total} scan flops")
    lines.append(f"{len(spares)} idle spare flops off the chains, clock, scan input and scan enable tied")
    for line in lines:
        progress(line)
    for error in errors:
        print(f"scan_chains: error: {error}", file=sys.stderr)
    if errors:
        print(f"scan_chains: FAIL ({len(errors)} errors)")
        return 1

    for path in outputs:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+scan_chains={len(chains)}\n")
            for chain in chains:
                index = chain["in"]
                handle.write(f"+scan_out{index}={chain['out']} +scan_length{index}={len(chain['flops'])} "
                             f"+scan_invert{index}={chain['invert']}\n")
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
