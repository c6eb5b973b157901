#!/usr/bin/env python3
import argparse
import copy
import gzip
import random
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = set()
        self.outputs = set()
        self.clocked = False


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    if words[1] == "BLOCK":
                        master.kind = "macro"
                    elif len(words) > 2 and words[2] in ("TIEHIGH", "TIELOW"):
                        master.kind = "tie"
                    elif len(words) > 2 and words[2] != ";":
                        master.kind = "physical"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    (master.outputs if words[1] == "OUTPUT" else master.inputs).add(pin)
                elif words[0] == "USE" and pin:
                    if words[1] in ("POWER", "GROUND"):
                        master.inputs.discard(pin)
                        master.outputs.discard(pin)
                    elif words[1] == "CLOCK":
                        master.clocked = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        if master.kind == "logic" and not master.inputs and not master.outputs:
                            master.kind = "physical"
                        master = None
    for master in masters.values():
        if master.kind == "logic" and master.clocked:
            master.kind = "register"
        master.inputs = tuple(sorted(master.inputs))
        master.outputs = tuple(sorted(master.outputs))
    return masters


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{([^{}]*)", body):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions.setdefault(cell.group(1), pins)
    return functions


# Liberty's !, * and + on whole words of patterns, one bit a pattern.
def compile_function(expression):
    code = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", expression):
        if token == "!":
            code.append(" ~")
        elif token == "*":
            code.append(" & ")
        elif token == "+":
            code.append(" | ")
        elif token == "^":
            code.append(" ^ ")
        elif token in "()":
            code.append(token)
        elif token == "1":
            code.append("mask")
        elif token == "0":
            code.append("0")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            code.append(f"pins[{token!r}]")
        else:
            raise PatchError(f"cannot read the function {expression}")
    return eval(f"lambda pins, mask: ({''.join(code)}) & mask")


class Simulator:
    def __init__(self, netlist, masters, functions, leaves, width):
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.leaves = leaves
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.leaves["random"].getrandbits(self.width)
        return self.leaves[key]

    def inputs(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return []
        master_name, pins = self.netlist.cells[driver[0]]
        if self.masters[master_name].kind != "logic":
            return []
        return [pins[pin] for pin in self.masters[master_name].inputs if pin in pins]

    def evaluate(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if self.netlist.ports.get(net) != "input":
                raise PatchError(f"net {net} has no driver")
            return self.leaf(("port", net))
        cell, pin = driver
        master_name, pins = self.netlist.cells[cell]
        master = self.masters[master_name]
        if master.kind == "tie":
            return self.mask if "HI" in master_name else 0
        if master.kind != "logic":
            return self.leaf(("pin", cell, pin))
        key = (master_name, pin)
        if key not in self.compiled:
            expression = self.functions.get(master_name, {}).get(pin)
            if expression is None:
                raise PatchError(f"no function for {master_name}/{pin}")
            self.compiled[key] = compile_function(expression)
        values = {name: self.values[pins[name]] for name in master.inputs if name in pins}
        return self.compiled[key](values, self.mask)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = [name for name in self.inputs(top) if name not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.values[top] = self.evaluate(top)
        return self.values[net]


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(set)
        self.top = None


TOKEN = re.compile(r"\\\S+\s|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:].rstrip() if token.startswith("\\") else token


def split_statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def bus_bits(name, statement):
    # [msb:lsb] name, as in a port declaration
    if len(statement) > 5 and statement[1] == "[":
        msb, lsb = int(statement[2]), int(statement[4])
        step = 1 if lsb >= msb else -1
        names = statement[6:]
        return [f"{port}[{bit}]" for port in names if port != "," for bit in range(msb, lsb + step, step)]
    return [port for port in statement[1:] if port != ","]


def read_netlist(path, masters):
    with open(path) as file:
        text = file.read()
    netlist = Netlist()
    widths = {}
    statements = list(split_statements(text))
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            netlist.top = statement[1]
        if keyword in ("input", "output", "inout"):
            for bit in bus_bits(keyword, statement):
                netlist.ports[bit] = keyword
            if statement[1] == "[":
                for name in statement[6:]:
                    if name != ",":
                        widths[name] = (int(statement[2]), int(statement[4]))
    for statement in statements:
        if len(statement) < 3 or statement[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if statement[0] == "endmodule":
            continue
        if statement[0] == "assign":
            raise PatchError(f"{path}: assign statements are not read ({' '.join(statement[:6])})")
        master_name, name = statement[0], statement[1]
        if master_name not in masters:
            raise PatchError(f"{path}: cell {name} has master {master_name}, which no LEF holds")
        master = masters[master_name]
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] != ".":
                position += 1
                continue
            pin = body[position + 1]
            depth = 0
            value = []
            position += 2
            while position < len(body):
                token = body[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                value.append(token)
                position += 1
            items = [token for token in value if token not in ("{", "}")]
            nets = []
            for token in items:
                if token == ",":
                    continue
                nets.append(token)
            if len(nets) > 1 or value[:1] == ["{"]:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif nets:
                pins[pin] = nets[0]
        for pin, net in pins.items():
            if re.fullmatch(r"\d+'[bhd].*", net):
                raise PatchError(f"{path}: cell {name} pin {pin} is tied to the literal {net}")
            if pin in master.outputs:
                if net in netlist.drivers:
                    raise PatchError(f"{path}: net {net} has two drivers")
                netlist.drivers[net] = (name, pin)
            elif pin in master.inputs:
                netlist.loads[net].add((name, pin))
            else:
                raise PatchError(f"{path}: cell {name} ({master_name}) has no signal pin {pin}")
        netlist.cells[name] = (master_name, pins)
    return netlist


# FUNCTION
# Cells of one function differ in drive and threshold alone, which the name's tail gives.
def function(master_name):
    match = re.match(r"^(.+?)x(?:p?\d+)(?:p\d+)?f?_ASAP7_75t_[A-Z]+$", master_name)
    return match.group(1) if match else master_name


CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)")


class Patch:
    def __init__(self, new, base, masters, simulators, prefix, inverter):
        self.new = new
        self.base = base
        self.masters = masters
        self.new_values, self.base_values = simulators
        self.prefix = prefix
        self.inverter = inverter
        self.mapped = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.added_loads = defaultdict(set)
        self.counter = 0
        self.matched = 0
        self.inverted = 0
        self.verified = {}

    def fresh(self, kind):
        while True:
            self.counter += 1
            name = f"{self.prefix}{kind}{self.counter}"
            if name not in self.base.cells and name not in self.base.drivers and name not in self.base.loads:
                return name

    def kind(self, netlist, cell):
        return self.masters[netlist.cells[cell][0]].kind

    # A net whose patterns are nearly all one value says too little to be matched on.
    def telling(self, value):
        ones = bin(value).count("1")
        return 16 <= ones <= self.base_values.width - 16

    # BASE NETS BY VALUE
    # Of several base nets with one value, the one ahead of repair buffers is taken.
    def base_index(self):
        index = {}
        for net, (cell, pin) in self.base.drivers.items():
            kind = self.kind(self.base, cell)
            if kind not in ("logic", "register", "macro") or CLOCK_TREE.match(cell):
                continue
            value = self.base_values.value(net)
            if not self.telling(value):
                continue
            buffered = function(self.base.cells[cell][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4")
            if value not in index or index[value][0] and not buffered:
                index[value] = (buffered, net)
        for net, direction in self.base.ports.items():
            if direction == "input" and net not in self.base.drivers:
                value = self.base_values.value(net)
                if self.telling(value):
                    index[value] = (False, net)
        return {value: net for value, (_, net) in index.items()}

    # A leaf is a port, a register or a macro, and maps to the base net on the same pin.
    def leaf(self, net):
        if net not in self.new.drivers:
            if self.new.ports.get(net) != "input":
                raise PatchError(f"net {net} of the new netlist has no driver")
            if net not in self.base.ports:
                raise PatchError(f"input port {net} is not in the base")
            return net
        cell, pin = self.new.drivers[net]
        if cell not in self.base.cells:
            raise PatchError(f"leaf {self.kind(self.new, cell)} {cell} is not in the base")
        base_master, base_pins = self.base.cells[cell]
        if self.masters[base_master].kind != self.kind(self.new, cell):
            raise PatchError(f"leaf {cell} is a {self.kind(self.new, cell)} in the new netlist, not in the base")
        if pin not in base_pins:
            name = self.fresh("n")
            self.nets.append(name)
            self.connections.append((cell, pin, name))
            base_pins[pin] = name
            self.base.drivers[name] = (cell, pin)
        return base_pins[pin]

    def is_leaf(self, net):
        return net not in self.new.drivers or self.kind(self.new, self.new.drivers[net][0]) not in ("logic", "tie")

    # A new net is offered the base net of the same value on the patterns, or of the inverse value.
    def propose(self, net, index):
        value = self.new_values.value(net)
        if not self.telling(value):
            return None
        if value in index:
            return index[value], False
        inverse = value ^ self.new_values.mask
        if inverse in index:
            return index[inverse], True
        return None

    # A new net whose offer was proved takes that base net, through one new inverter where the
    # values are inverse. Only the rest of the cone is copied.
    def match(self, net):
        if net not in self.verified:
            return None
        source, inverted = self.verified[net]
        if not inverted:
            self.matched += 1
            return source
        self.inverted += 1
        return self.invert(source)

    def support(self, netlist, net):
        leaves, nets = set(), set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                leaves.add(("port", net))
                continue
            master_name, pins = netlist.cells[driver[0]]
            if self.masters[master_name].kind not in ("logic", "tie"):
                leaves.add(("pin",) + driver)
                continue
            stack.extend(pins[pin] for pin in self.masters[master_name].inputs if pin in pins)
        return leaves, nets

    def invert(self, source):
        name = self.fresh("c")
        output = self.fresh("n")
        self.cells.append((name, self.inverter))
        self.nets.append(output)
        self.connections.append((name, "A", source))
        self.connections.append((name, "Y", output))
        self.added_loads[source].add((name, "A"))
        return output

    def map_net(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            if self.is_leaf(net):
                self.mapped[net] = self.leaf(net)
                stack.pop()
                continue
            target = self.match(net)
            if target is not None:
                self.mapped[net] = target
                stack.pop()
                continue
            cell, pin = self.new.drivers[net]
            master_name, pins = self.new.cells[cell]
            master = self.masters[master_name]
            pending = [pins[p] for p in master.inputs if p in pins and pins[p] not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.copy_cell(cell)

    def copy_cell(self, cell):
        master_name, pins = self.new.cells[cell]
        master = self.masters[master_name]
        name = self.fresh("c")
        self.cells.append((name, master_name))
        for pin in sorted(master.inputs):
            if pin in pins:
                self.connections.append((name, pin, self.mapped[pins[pin]]))
                self.added_loads[self.mapped[pins[pin]]].add((name, pin))
        for pin in sorted(master.outputs):
            if pin in pins:
                net = self.fresh("n")
                self.nets.append(net)
                self.mapped[pins[pin]] = net
                self.connections.append((name, pin, net))


def data_pin(masters, master_name, pins, name):
    master = masters[master_name]
    candidates = [pin for pin in ("D",) if pin in master.inputs]
    if len(candidates) != 1 or candidates[0] not in pins:
        raise PatchError(f"register {name} ({master_name}) has no connected D pin")
    return candidates[0]


# SWEEP
# Base cells left driving nothing go, cone by cone back from the old data nets. Registers, macros,
# ties, the clock tree and ports always stay.
def sweep(base, masters, freed, added_loads):
    loads = {net: set(pins) | added_loads.get(net, set()) for net, pins in base.loads.items()}
    for net, pins in added_loads.items():
        loads.setdefault(net, set(pins))
    removed = []
    for cell, pin, net in freed:
        loads[net].discard((cell, pin))
    pending = [net for _, _, net in freed]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in base.ports or net not in base.drivers:
            continue
        cell = base.drivers[net][0]
        master_name, pins = base.cells[cell]
        master = masters[master_name]
        if master.kind != "logic" or CLOCK_TREE.match(cell) or cell in removed:
            continue
        if any(loads.get(pins[pin]) or pins[pin] in base.ports for pin in master.outputs if pin in pins):
            continue
        removed.append(cell)
        for pin in master.inputs:
            if pin in pins:
                loads[pins[pin]].discard((cell, pin))
                pending.append(pins[pin])
    emptied = set()
    for cell in removed:
        for pin, net in base.cells[cell][1].items():
            if not loads.get(net) and net not in base.ports:
                driver = base.drivers.get(net)
                if driver is None or driver[0] in removed:
                    emptied.add(net)
    return removed, sorted(emptied)


# CHECK
# The patched base is simulated again on the same patterns. Every register input, macro input and
# output port must then read as in the new netlist, and the points that do not are returned.
def check(base, new, masters, functions, leaves, width, patch, rewired, removed):
    patched = copy.deepcopy(base)
    for name in removed:
        master_name, pins = patched.cells.pop(name)
        for pin, net in pins.items():
            if patched.drivers.get(net) == (name, pin):
                del patched.drivers[net]
            patched.loads[net].discard((name, pin))
    for name, master_name in patch.cells:
        patched.cells[name] = (master_name, {})
    for cell, pin, net in patch.connections:
        master_name, pins = patched.cells[cell]
        pins[pin] = net
        if pin in masters[master_name].outputs:
            patched.drivers[net] = (cell, pin)
        else:
            patched.loads[net].add((cell, pin))
    for register, pin, old, target in rewired:
        pins = patched.cells[register][1]
        patched.loads[old].discard((register, pin))
        pins[pin] = target
        patched.loads[target].add((register, pin))
    after = Simulator(patched, masters, functions, leaves, width)
    reference = Simulator(new, masters, functions, leaves, width)

    points = []
    for name, (master_name, pins) in new.cells.items():
        master = masters[master_name]
        if master.kind not in ("register", "macro"):
            continue
        if name not in patched.cells:
            raise PatchError(f"{master.kind} {name} is not in the base")
        base_pins = patched.cells[name][1]
        for pin in sorted(master.inputs):
            if pin in pins and pin not in ("CLK", "clk", "SE") and pin in base_pins:
                points.append((f"{name}/{pin}", pins[pin], base_pins[pin]))
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points.append((port, port, port))
    wrong = {name for name, new_net, base_net in points if reference.value(new_net) != after.value(base_net)}
    if not wrong:
        print(f"cone patch: the patched base matches the new netlist at {len(points)} points on {width} patterns")
    return wrong


# PROBES
# Each offered pair of nets is led out to an output port of its own in a copy of either netlist,
# so that one equivalence check proves or refutes every offer at once.
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_netlist(netlist, masters, path, top, probes, buffer, inverter):
    buses = defaultdict(list)
    for port in netlist.ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses[name].append((bit, netlist.ports[port]))

    def reference(net):
        return net if net in netlist.ports and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", net) \
            else verilog_name(net)

    names = [verilog_name(name) for name in buses] + [f"eco_probe_{index}" for index, _, _ in probes]
    lines = [f"module {top} ({', '.join(names)});"]
    for name, bits in buses.items():
        direction = bits[0][1]
        if bits[0][0] is None:
            lines.append(f"  {direction} {verilog_name(name)};")
        else:
            indices = [bit for bit, _ in bits]
            lines.append(f"  {direction} [{max(indices)}:{min(indices)}] {verilog_name(name)};")
    for index, _, _ in probes:
        lines.append(f"  output eco_probe_{index};")
    nets = set()
    for _, pins in netlist.cells.values():
        nets.update(pins.values())
    for net in sorted(nets - set(netlist.ports)):
        lines.append(f"  wire {verilog_name(net)};")
    open_count = 0
    for name, (master_name, pins) in netlist.cells.items():
        master = masters[master_name]
        if master.kind == "physical":
            continue
        groups = defaultdict(dict)
        for pin in master.inputs + master.outputs:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                groups[match.group(1)][int(match.group(2))] = pin
            elif pin in pins:
                groups[pin][None] = pin
        connections = []
        for group, bits in groups.items():
            if None in bits:
                connections.append(f".{group}({reference(pins[bits[None]])})")
                continue
            if not any(bits[bit] in pins for bit in bits):
                continue
            items = []
            for bit in sorted(bits, reverse=True):
                if bits[bit] in pins:
                    items.append(reference(pins[bits[bit]]))
                else:
                    open_count += 1
                    lines.append(f"  wire eco_open_{open_count};")
                    items.append(f"eco_open_{open_count}")
            connections.append(f".{group}({{{', '.join(items)}}})")
        lines.append(f"  {master_name} {verilog_name(name)} ({', '.join(connections)});")
    for index, net, inverted in probes:
        cell = inverter if inverted else buffer
        lines.append(f"  {cell} eco_probe_cell_{index} (.A({reference(net)}), .Y(eco_probe_{index}));")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def tcl_name(name):
    if re.search(r"[{}\\\s]", name):
        raise PatchError(f"name {name} cannot be written as a Tcl word")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the frozen layout")
    parser.add_argument("--registers", required=True, help="changed registers, one with its pin kind a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--probes", help="folder for the offered matches and the two probe netlists")
    parser.add_argument("--matches", help="offered matches, as the probe step wrote them")
    parser.add_argument("--refuted", help="points that the check of the probes found different")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    functions = read_functions(args.liberty)
    new = read_netlist(args.new, masters)
    base = read_netlist(args.base, masters)
    for cell in (args.inverter, args.buffer):
        if cell not in masters:
            raise PatchError(f"no master {cell}")

    registers = []
    with open(args.registers) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 2:
                raise PatchError(f"{args.registers}:{number}: expected a register and a pin kind")
            if words[1] != "data":
                raise PatchError(f"{words[0]}: only data points can be patched, not {words[1]}")
            registers.append(words[0])
    if not registers:
        raise PatchError(f"{args.registers} names no register")

    # PATTERNS
    # Both netlists see the same random values on like-named ports, registers and macro pins, with
    # scan held off.
    leaves = {"random": random.Random(args.seed), ("port", "scan_en"): 0}
    simulators = [Simulator(netlist, masters, functions, leaves, args.patterns) for netlist in (new, base)]
    base_before = copy.deepcopy(base)

    # CONES
    patch = Patch(new, base, masters, simulators, args.prefix, args.inverter)
    for register in registers:
        for netlist, side in ((new, "new"), (base, "base")):
            if register not in netlist.cells or masters[netlist.cells[register][0]].kind != "register":
                raise PatchError(f"changed register {register} is not a register of the {side} netlist")

    # OFFERS
    if args.probes:
        index = patch.base_index()
        offers = []
        for register in registers:
            for net in sorted(patch.support(new, new.cells[register][1]["D"])[1]):
                if patch.is_leaf(net):
                    continue
                proposal = patch.propose(net, index)
                if proposal:
                    offers.append((len(offers), net) + proposal)
        unique = {}
        for _, net, source, inverted in offers:
            unique.setdefault(net, (source, inverted))
        offers = [(number, net, source, inverted) for number, (net, (source, inverted)) in enumerate(sorted(unique.items()))]
        with open(f"{args.probes}/matches.txt", "w") as file:
            for number, net, source, inverted in offers:
                file.write(f"{number} {net} {source} {int(inverted)}\n")
        write_netlist(new, masters, f"{args.probes}/new.v", new.top,
                      [(number, net, False) for number, net, _, _ in offers], args.buffer, args.inverter)
        write_netlist(base, masters, f"{args.probes}/base.v", base.top,
                      [(number, source, inverted) for number, _, source, inverted in offers], args.buffer, args.inverter)
        print(f"cone patch: {len(offers)} nets of the new cones offered a base net")
        return
    if not args.output:
        raise PatchError("no --output for the patch")
    if args.matches:
        refuted = set()
        if args.refuted:
            with open(args.refuted) as file:
                refuted = {line.split()[0] for line in file if line.startswith("eco_probe_")}
        with open(args.matches) as file:
            for line in file:
                number, net, source, inverted = line.split()
                if f"eco_probe_{number}" not in refuted:
                    patch.verified[net] = (source, inverted == "1")
        print(f"cone patch: {len(patch.verified)} offers proved, {len(refuted)} refuted")

    # PATCH
    rewired = []
    for register in registers:
        new_master, new_pins = new.cells[register]
        base_master, base_pins = base.cells[register]
        new_data = new_pins[data_pin(masters, new_master, new_pins, register)]
        pin = data_pin(masters, base_master, base_pins, register)
        patch.map_net(new_data)
        target = patch.mapped[new_data]
        if target != base_pins[pin]:
            rewired.append((register, pin, base_pins[pin], target))
            patch.added_loads[target].add((register, pin))
    freed = [(cell, pin, old) for cell, pin, old, _ in rewired]
    removed, emptied = sweep(base, masters, freed, patch.added_loads)
    wrong = check(base_before, new, masters, functions, leaves, args.patterns, patch, rewired, removed)
    if wrong:
        raise PatchError(f"the patched base differs from the new netlist at {len(wrong)} points, "
                         f"such as {', '.join(sorted(wrong)[:4])}")

    # TCL
    lines = [
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "",
        "proc eco_pin {inst pin} {",
        "  set cell [$::block findInst $inst]",
        "  if {$cell eq \"NULL\"} { error \"eco: no cell $inst\" }",
        "  set iterm [$cell findITerm $pin]",
        "  if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }",
        "  return $iterm",
        "}",
        "",
        "proc eco_connect {inst pin name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
        "  set iterm [eco_pin $inst $pin]",
        "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
        "  $iterm connect $net",
        "}",
        "",
        "proc eco_cell {name master} {",
        "  set cell [$::db findMaster $master]",
        "  if {$cell eq \"NULL\"} { error \"eco: no master $master\" }",
        "  odb::dbInst_create $::block $cell $name",
        "}",
        "",
        "proc eco_remove {name} {",
        "  set cell [$::block findInst $name]",
        "  if {$cell eq \"NULL\"} { error \"eco: no cell $name\" }",
        "  odb::dbInst_destroy $cell",
        "}",
        "",
        "# NEW CELLS",
    ]
    lines += [f"eco_cell {tcl_name(name)} {master}" for name, master in patch.cells]
    lines += ["", "# NEW NETS"]
    lines += [f"odb::dbNet_create $block {tcl_name(net)}" for net in patch.nets]
    lines += ["", "# CONE WIRING"]
    lines += [f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}" for cell, pin, net in patch.connections]
    lines += ["", "# DATA PINS"]
    lines += [f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}" for cell, pin, _, net in rewired]
    lines += ["", "# DEAD CELLS"]
    lines += [f"eco_remove {tcl_name(cell)}" for cell in removed]
    lines += ["", "# EMPTY NETS"]
    lines += [f"odb::dbNet_destroy [$block findNet {tcl_name(net)}]" for net in emptied]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")

    print(f"cone patch: {len(registers)} registers, {len(rewired)} data pins rewired")
    print(f"cone patch: {patch.matched} new nets taken from the base, {patch.inverted} through an inverter")
    print(f"cone patch: {len(patch.cells)} cells added, {len(removed)} cells removed, "
          f"{len(patch.nets)} nets added, {len(emptied)} nets removed")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, OSError) as error:
        print(f"cone patch: {error}")
        sys.exit(1)
