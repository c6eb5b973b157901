#!/usr/bin/env python3
import argparse
import copy
import itertools
import math
import random
import re
import sys
import tomllib
from collections import defaultdict

from cone_patch import CLOCK_TREE, PatchError, Simulator, compile_function, function, read_functions, read_lefs, \
    read_netlist, tcl_name, verilog_name

PASSING = ("BUF", "HB1", "HB2", "HB3", "HB4")
ASSIGNMENTS = 65536


# CHANGE
class Change:
    def __init__(self, path):
        with open(path, "rb") as file:
            spec = tomllib.load(file)
        self.top = spec["top"]
        self.prefix = spec["prefix"]
        self.logic = spec["logic"]
        self.taps = {name: int(tap["width"]) for name, tap in spec.get("taps", {}).items()}
        self.cuts = spec.get("cuts", {})
        self.registers = spec.get("registers", [])
        self.inverter = spec.get("inverter")
        self.fallbacks = spec.get("fallbacks", {})
        self.folded = spec.get("folded", [])
        for tap in list(self.cuts) + list(self.fallbacks):
            if tap not in self.taps:
                raise PatchError(f"{path}: {tap} is not a tap")
            if tap in self.cuts and tap in self.fallbacks:
                raise PatchError(f"{path}: the cut {tap} cannot fall back on new logic")
        for tap in self.folded:
            if tap not in self.cuts:
                raise PatchError(f"{path}: the folded tap {tap} is not a cut")


def bit_name(name, bit):
    return f"{name}[{bit}]"


def split_bit(net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    return (match.group(1), int(match.group(2))) if match else (net, None)


# TAPS
# Every base net whose value on the patterns is a tap's, or its inverse, is a match. A match driven
# by a buffer or inverter from another match follows it, so only the others (the roots) need a proof.
class Taps:
    def __init__(self, base, masters, base_values, probe_values):
        self.base = base
        self.masters = masters
        self.base_values = base_values
        self.probe_values = probe_values
        self.mask = base_values.mask

    def telling(self, value):
        ones = bin(value).count("1")
        return 16 <= ones <= self.base_values.width - 16

    def index(self):
        index = defaultdict(list)
        for net, (cell, _) in self.base.drivers.items():
            if self.masters[self.base.cells[cell][0]].kind not in ("logic", "register") or CLOCK_TREE.match(cell):
                continue
            index[self.base_values.value(net)].append(net)
        for net, direction in self.base.ports.items():
            if direction == "input" and net not in self.base.drivers:
                index[self.base_values.value(net)].append(net)
        return index

    def passing(self, net):
        driver = self.base.drivers.get(net)
        if driver is None:
            return None
        master_name, pins = self.base.cells[driver[0]]
        kind = function(master_name)
        if kind not in PASSING + ("INV",) or "A" not in pins:
            return None
        return pins["A"], kind == "INV"

    def matches(self, change, index):
        found = {}
        for name, width in change.taps.items():
            for bit in range(width):
                value = self.probe_values.value(bit_name(f"eco_tap_{name}", bit))
                if not self.telling(value):
                    raise PatchError(f"tap {bit_name(name, bit)} is nearly constant on the patterns")
                nets = {net: False for net in index.get(value, [])}
                nets.update({net: True for net in index.get(value ^ self.mask, [])})
                if not nets:
                    if name in change.fallbacks:
                        found[(name, bit)] = {}
                        continue
                    raise PatchError(f"tap {bit_name(name, bit)} has no base net of its value")
                roots = {}
                for net, inverted in nets.items():
                    source = self.passing(net)
                    if source is None or source[0] not in nets:
                        roots[net] = inverted
                found[(name, bit)] = roots
        return found

    # The nets that a root reaches through buffers and inverters, with their polarity.
    def family(self, root, inverted):
        members = {root: inverted}
        pending = [root]
        while pending:
            net = pending.pop()
            for cell, pin in self.base.loads.get(net, ()):
                master_name, pins = self.base.cells[cell]
                kind = function(master_name)
                if kind not in PASSING + ("INV",) or pin != "A" or "Y" not in pins:
                    continue
                output = pins["Y"]
                if output not in members:
                    members[output] = members[net] ^ (kind == "INV")
                    pending.append(output)
        return members


# PROBE NETLISTS
# Each root is led out to a port of its own in a copy of the base, and the tap's port to the same
# port in a copy of the probe netlist. One sweep of the two then proves or refutes every root. The
# last pair is a tap against its own inverse, which the sweep must refute.
def write_probes(base, probe, masters, roots, folder, buffer, inverter):
    from cone_patch import write_netlist
    offers = []
    for (name, bit), nets in sorted(roots.items()):
        for net, inverted in sorted(nets.items()):
            offers.append((len(offers), name, bit, net, inverted))
    control = len(offers)
    first = offers[0]
    with open(f"{folder}/roots.txt", "w") as file:
        for number, name, bit, net, inverted in offers:
            file.write(f"{number} {name} {bit} {net} {int(inverted)}\n")
        file.write(f"{control} control {first[2]} {first[3]} {int(not first[4])}\n")
    base_probes = [(number, net, inverted) for number, _, _, net, inverted in offers]
    base_probes.append((control, first[3], not first[4]))
    probe_probes = [(number, bit_name(f"eco_tap_{name}", bit), False) for number, name, bit, _, _ in offers]
    probe_probes.append((control, bit_name(f"eco_tap_{first[1]}", first[2]), False))
    # The tap ports turn into plain nets, so that both copies have the same ports.
    probe_copy = copy.deepcopy(probe)
    for port in [port for port in probe_copy.ports if port.startswith("eco_tap_")]:
        del probe_copy.ports[port]
    write_netlist(base, masters, f"{folder}/base.v", base.top, base_probes, buffer, inverter)
    write_netlist(probe_copy, masters, f"{folder}/probe.v", probe.top, probe_probes, buffer, inverter)
    return len(offers)


def read_proved(folder, refuted_path):
    with open(refuted_path) as file:
        refuted = {line.split()[0] for line in file if line.startswith("eco_probe_")}
    roots = defaultdict(dict)
    control = None
    with open(f"{folder}/roots.txt") as file:
        for line in file:
            number, name, bit, net, inverted = line.split()
            if name == "control":
                control = number
            elif f"eco_probe_{number}" not in refuted:
                roots[(name, int(bit))][net] = inverted == "1"
    if control is None or f"eco_probe_{control}" not in refuted:
        raise PatchError("the sweep of the roots did not refute the control pair, so its list says nothing")
    return roots, len(refuted) - 1


# PATCH
class Patch:
    def __init__(self, change, base, new, masters, taps, roots, inverter):
        self.change = change
        self.base = base
        self.new = new
        self.masters = masters
        self.taps = taps
        self.roots = roots
        self.inverter = inverter
        self.cells = []            # (name, master)
        self.nets = []
        self.connections = []      # (cell, pin, net)
        self.moved = []            # (cell, pin, old net, new net)
        self.inverted = {}
        self.counter = 0

    def fresh(self, kind):
        while True:
            self.counter += 1
            name = f"{self.change.prefix}{kind}{self.counter}"
            if name not in self.base.cells and name not in self.base.drivers and name not in self.base.loads:
                return name

    def invert(self, net):
        if net not in self.inverted:
            cell, output = self.fresh("inv"), self.fresh("n")
            self.cells.append((cell, self.inverter))
            self.nets.append(output)
            self.connections += [(cell, "A", net), (cell, "Y", output)]
            self.inverted[net] = output
        return self.inverted[net]

    # A tap in the wanted polarity: a root, or for a tap that is not cut an inverter right behind a
    # root. Otherwise a new inverter. Nets further down a root's buffers come late.
    def source(self, name, bit, inverted):
        roots = self.roots.get((name, bit))
        if not roots:
            raise PatchError(f"tap {bit_name(name, bit)} has no proved base net")
        ranked = sorted(roots.items(), key=lambda item: (self.rank(item[0]), item[0]))
        for root, polarity in ranked:
            if polarity == inverted:
                return self.buffered(root)
        if name not in self.change.cuts:
            for root, polarity in ranked:
                for cell, pin in sorted(self.base.loads.get(root, ())):
                    master_name, pins = self.base.cells[cell]
                    if function(master_name) == "INV" and pin == "A" and "Y" in pins:
                        return pins["Y"]
        return self.invert(ranked[0][0])

    # A register's own output is weak and kept short in the base, so a tap takes the buffer behind
    # it where there is one, but not a hold buffer of a scan path. That buffer's net follows the
    # root, so a cut never takes it.
    def buffered(self, root):
        driver = self.base.drivers.get(root)
        if driver is None or self.masters[self.base.cells[driver[0]][0]].kind != "register":
            return root
        for cell, pin in sorted(self.base.loads.get(root, ())):
            master_name, pins = self.base.cells[cell]
            if function(master_name) in PASSING and pin == "A" and "Y" in pins and not cell.startswith("hold"):
                return pins["Y"]
        return root

    # Registers and ports first, since their nets carry no logic to mistake.
    def rank(self, net):
        driver = self.base.drivers.get(net)
        if driver is None:
            return 0
        return 1 if self.masters[self.base.cells[driver[0]][0]].kind == "register" else 2

    def build(self, logic):
        registers = {}
        for entry in self.change.registers:
            registers[entry["cell"]] = entry
        special = {}
        for entry in self.change.registers:
            near = self.base_register(entry["near"])
            pins = self.base.cells[near][1]
            special["clock"] = pins["CLK"]
            special["scan_en"] = pins["SE"]

        # An input that no cell of the new logic reads is left alone.
        read = {net for _, pins in logic.cells.values() for net in pins.values()}
        mapped = {}
        self.fallen = []
        for port, direction in logic.ports.items():
            if direction != "input" or port not in read:
                continue
            if port in special:
                mapped[port] = special[port]
                continue
            name, bit = split_bit(port)
            inverted = False
            if name not in self.change.taps and name.endswith("_n") and name[:-2] in self.change.taps:
                name, inverted = name[:-2], True
            if name not in self.change.taps or bit is None:
                raise PatchError(f"input {port} of the new logic is no tap bit")
            if not self.roots.get((name, bit)) and name in self.change.fallbacks:
                fallback = bit_name(self.change.fallbacks[name] + ("_n" if inverted else ""), bit)
                if fallback in logic.ports or fallback not in logic.drivers:
                    raise PatchError(f"the new logic does not build {fallback}")
                mapped[port] = self.local(fallback)
                self.fallen.append(bit_name(name, bit))
                continue
            mapped[port] = self.source(name, bit, inverted)

        outputs = {}
        names = {}
        for cell, (master_name, pins) in sorted(logic.cells.items()):
            if cell in registers:
                names[cell] = self.new_register(registers[cell]["name"])
            else:
                names[cell] = f"{self.change.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', cell)}"
            if names[cell] in self.base.cells:
                raise PatchError(f"cell {names[cell]} is already in the base")
            self.cells.append((names[cell], master_name))
        for cell, (master_name, pins) in sorted(logic.cells.items()):
            for pin, net in sorted(pins.items()):
                if net in mapped:
                    target = mapped[net]
                elif net in logic.ports and logic.ports[net] == "output":
                    target = mapped.setdefault(net, self.local(net))
                    outputs[net] = target
                else:
                    target = mapped.setdefault(net, self.local(net))
                if target not in self.nets and target.startswith(self.change.prefix) and target not in self.base.drivers \
                        and target not in self.base.loads:
                    self.nets.append(target)
                self.connections.append((names[cell], pin, target))
        self.names = names
        return outputs

    def local(self, net):
        return f"{self.change.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    def base_register(self, name):
        found = [cell for cell in self.base.cells if self.masters[self.base.cells[cell][0]].kind == "register"
                 and (cell == name or cell.startswith(name + "$"))]
        if len(found) != 1:
            raise PatchError(f"{len(found)} base registers are named {name}")
        return found[0]

    def new_register(self, name):
        found = [cell for cell in self.new.cells if self.masters[self.new.cells[cell][0]].kind == "register"
                 and (cell == name or cell.startswith(name + "$"))]
        if len(found) != 1:
            raise PatchError(f"{len(found)} registers of the new netlist are named {name}")
        return found[0]

    # Each cut root hands all its base loads to the new logic's output of its polarity.
    def cut(self, outputs):
        for tap, output in self.change.cuts.items():
            for bit in range(self.change.taps[tap]):
                roots = self.roots.get((tap, bit))
                if not roots:
                    raise PatchError(f"cut {bit_name(tap, bit)} has no proved base net")
                for root, inverted in sorted(roots.items()):
                    target = self.cut_output(outputs, tap, bit, inverted)
                    for cell, pin in sorted(self.base.loads.get(root, ())):
                        self.moved.append((cell, pin, root, target))
                    if root in self.base.ports and self.base.ports[root] == "output":
                        raise PatchError(f"cut net {root} is an output port")

    def cut_output(self, outputs, tap, bit, inverted):
        output = self.change.cuts[tap]
        wanted = bit_name(output + ("_n" if inverted else ""), bit)
        other = bit_name(output + ("" if inverted else "_n"), bit)
        if wanted in outputs:
            return outputs[wanted]
        if other in outputs:
            return self.invert(outputs[other])
        raise PatchError(f"the new logic has no output {wanted} for the cut {bit_name(tap, bit)}")

    # FOLDED LOADS
    # Synthesis may build a cut bit again inside a gate that reads it, from the inner nets of the cut's
    # own logic. Where cut bits put on those pins leave the gate's outputs as they are on the patterns,
    # the pins take the new outputs; a gate that reads the inner nets for other ends finds no such
    # assignment and stays.
    def fold(self, outputs):
        self.folds = []
        if not self.change.folded:
            return
        values = self.taps.base_values
        mask = values.mask
        kept = set()
        for nets in self.roots.values():
            for net, inverted in nets.items():
                kept.update(self.taps.family(net, inverted))
        for tap in self.change.folded:
            roots = {net: (bit, inverted) for (name, bit), nets in self.roots.items() if name == tap
                     for net, inverted in nets.items()}
            cone, cells = self.cone(roots, kept)
            inner = cone - kept - set(roots)
            reach = set()
            for net in inner:
                reach.update(member for member in self.taps.family(net, False) if member in inner or member not in cone)
            readers = defaultdict(dict)
            for net in reach:
                for cell, pin in self.base.loads.get(net, ()):
                    master_name = self.base.cells[cell][0]
                    if cell in cells or self.masters[master_name].kind != "logic" \
                            or function(master_name) in PASSING + ("INV",):
                        continue
                    readers[cell][pin] = net
            literals = []
            for root, (bit, inverted) in sorted(roots.items()):
                value = values.value(root) ^ (mask if inverted else 0)
                literals += [((bit, False), value), ((bit, True), value ^ mask)]
            for cell, pins in sorted(readers.items()):
                found = self.assignment(cell, pins, literals)
                if found is None:
                    continue
                for pin, (bit, inverted) in found:
                    target = self.cut_output(outputs, tap, bit, inverted)
                    self.moved.append((cell, pin, pins[pin], target))
                    self.folds.append((cell, pin, bit_name(tap, bit)))

    # The cut's logic, from its roots down to kept nets, registers and ports.
    def cone(self, roots, kept):
        cone, cells = set(), set()
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in cone or self.early(net):
                continue
            cell, _ = self.base.drivers[net]
            master_name, pins = self.base.cells[cell]
            cone.add(net)
            if net in kept and net not in roots:
                continue
            cells.add(cell)
            pending += [pins[pin] for pin in self.masters[master_name].inputs if pin in pins]
        return cone, cells

    # A port, a register's output or a buffer or inverter chain behind one.
    def early(self, net):
        while True:
            driver = self.base.drivers.get(net)
            if driver is None:
                return True
            if self.masters[self.base.cells[driver[0]][0]].kind != "logic":
                return True
            source = self.taps.passing(net)
            if source is None:
                return False
            net = source[0]

    # A pin may stand for a cut bit only where one of the two implies the other on the patterns. The
    # closest choices are tried first.
    def assignment(self, cell, pins, literals):
        values = self.taps.base_values
        mask = values.mask
        master_name, connections = self.base.cells[cell]
        master = self.masters[master_name]
        inputs = {pin: values.value(connections[pin]) for pin in master.inputs if pin in connections}
        outputs = [pin for pin in master.outputs if pin in connections]
        choices = []
        for pin in sorted(pins):
            value = inputs[pin]
            near = sorted((bin(value ^ literal).count("1"), key, literal) for key, literal in literals
                          if not value & ~literal & mask or not literal & ~value & mask)
            if not near:
                return None
            choices.append(near)
        if math.prod(len(choice) for choice in choices) > ASSIGNMENTS:
            return None
        for combination in sorted(itertools.product(*choices), key=lambda items: sum(item[0] for item in items)):
            trial = dict(inputs)
            for pin, (_, _, literal) in zip(sorted(pins), combination):
                trial[pin] = literal
            if all(self.evaluate(master_name, pin, trial) == values.value(connections[pin]) for pin in outputs):
                return [(pin, key) for pin, (_, key, _) in zip(sorted(pins), combination)]
        return None

    def evaluate(self, master_name, pin, inputs):
        values = self.taps.base_values
        key = (master_name, pin)
        if key not in values.compiled:
            values.compiled[key] = compile_function(values.functions[master_name][pin])
        return values.compiled[key](inputs, values.mask)

    # Logic cells whose outputs reach nothing go, so that an output of the new logic that no cut uses
    # leaves no cell behind.
    def sweep(self):
        while True:
            loads = defaultdict(int)
            for cell, pin, net in self.connections:
                master = self.masters[dict(self.cells)[cell]]
                if pin in master.inputs:
                    loads[net] += 1
            for _, _, _, net in self.moved:
                loads[net] += 1
            for _, pin, net in getattr(self, "links", []):
                loads[net] += 1
            dead = set()
            for cell, master_name in self.cells:
                master = self.masters[master_name]
                if master.kind != "logic":
                    continue
                outputs = [net for name, pin, net in self.connections if name == cell and pin in master.outputs]
                if outputs and not any(loads[net] for net in outputs):
                    dead.add(cell)
            if not dead:
                return
            gone = {net for name, pin, net in self.connections
                    if name in dead and pin in self.masters[dict(self.cells)[name]].outputs}
            self.cells = [(name, master) for name, master in self.cells if name not in dead]
            self.connections = [item for item in self.connections if item[0] not in dead]
            self.nets = [net for net in self.nets if net not in gone
                         or any(item[2] == net for item in self.connections)]

    # New registers join the chain of their near register, right after it, in the order listed.
    def stitch(self):
        self.links = []
        chains = []
        for entry in self.change.registers:
            near = self.base_register(entry["near"])
            chains.append((near, self.names[entry["cell"]]))
        after = {}
        for near, register in chains:
            after.setdefault(near, []).append(register)
        for near, registers in after.items():
            link, successor = self.scan_successor(near)
            previous = link
            for register in registers:
                self.links.append((register, "SI", previous))
                output = [net for cell, pin, net in self.connections if cell == register and pin == "QN"]
                if len(output) != 1:
                    raise PatchError(f"new register {register} has no QN net")
                previous = output[0]
            cell, pin = successor
            self.moved.append((cell, pin, link, previous))
        self.chains = after

    def scan_successor(self, register):
        pending = [self.base.cells[register][1]["QN"]]
        seen = set()
        found = []
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.base.loads.get(net, ()):
                master_name, pins = self.base.cells[cell]
                if pin == "SI":
                    found.append((net, (cell, pin)))
                elif function(master_name) in PASSING + ("INV",) and pin == "A":
                    pending.append(pins["Y"])
        if len(found) != 1:
            raise PatchError(f"register {register} leads to {len(found)} scan inputs, not one")
        return found[0]

    def chain_of(self, register):
        count = 0
        cell = register
        while True:
            net = self.base.cells[cell][1].get("SI")
            if net is None:
                raise PatchError(f"register {cell} has no scan input")
            while net in self.base.drivers and self.passing(net):
                net = self.passing(net)
            if net in self.base.ports:
                return split_bit(net)[1]
            cell, pin = self.base.drivers[net]
            if pin != "QN":
                raise PatchError(f"the scan input of {cell} comes from pin {pin}")
            count += 1
            if count > 100000:
                raise PatchError("a scan chain loops")

    def passing(self, net):
        source = self.taps.passing(net)
        return source[0] if source else None


def apply(base, masters, patch):
    patched = copy.deepcopy(base)
    for name, master_name in patch.cells:
        patched.cells[name] = (master_name, {})
    for cell, pin, net in patch.connections + patch.links:
        master_name, pins = patched.cells[cell]
        pins[pin] = net
        if pin in masters[master_name].outputs:
            patched.drivers[net] = (cell, pin)
        else:
            patched.loads[net].add((cell, pin))
    for cell, pin, old, net in patch.moved:
        pins = patched.cells[cell][1]
        patched.loads[old].discard((cell, pin))
        pins[pin] = net
        patched.loads[net].add((cell, pin))
    return patched


# CHECK
# The patched base and the new netlist on the same patterns: every register input but the clock and
# scan pins, every macro input and every output port must agree.
def check(patched, new, masters, functions, leaves, width):
    after = Simulator(patched, masters, functions, leaves, width)
    reference = Simulator(new, masters, functions, leaves, width)
    wrong = []
    points = 0
    for name, (master_name, pins) in new.cells.items():
        master = masters[master_name]
        if master.kind not in ("register", "macro"):
            continue
        if name not in patched.cells:
            raise PatchError(f"{master.kind} {name} of the new netlist is not in the patched base")
        patched_pins = patched.cells[name][1]
        for pin in sorted(master.inputs):
            if pin in pins and pin not in ("CLK", "clk", "SE", "SI") and pin in patched_pins:
                points += 1
                if reference.value(pins[pin]) != after.value(patched_pins[pin]):
                    wrong.append(f"{name}/{pin}")
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points += 1
            if reference.value(port) != after.value(port):
                wrong.append(port)
    return points, wrong


def write_tcl(path, patch):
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
        "# A port that the base leaves unread may have no net yet.",
        "proc eco_connect {inst pin name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    set port [$::block findBTerm $name]",
        "    if {$port eq \"NULL\"} { error \"eco: no net $name\" }",
        "    set net [$port getNet]",
        "    if {$net eq \"NULL\"} {",
        "      set net [odb::dbNet_create $::block $name]",
        "      $port connect $net",
        "    }",
        "  }",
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
        "# NEW CELLS",
    ]
    lines += [f"eco_cell {tcl_name(name)} {master}" for name, master in patch.cells]
    lines += ["", "# NEW NETS"]
    lines += [f"odb::dbNet_create $block {tcl_name(net)}" for net in patch.nets]
    lines += ["", "# NEW LOGIC"]
    lines += [f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}" for cell, pin, net in patch.connections]
    lines += ["", "# SCAN LINKS"]
    lines += [f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}" for cell, pin, net in patch.links]
    lines += ["", "# MOVED LOADS"]
    lines += [f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}" for cell, pin, _, net in patch.moved]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def scan_record(path, output, patch):
    with open(path) as file:
        lines = [line for line in file if line.startswith("scan: chain ")]
    added = defaultdict(int)
    for near, registers in patch.chains.items():
        added[patch.chain_of(near)] += len(registers)
    seen = set()
    result = []
    for line in lines:
        match = re.fullmatch(r"scan: chain (\d+) on (\S+), (\d+) flops\n?", line)
        if not match:
            raise PatchError(f"{path}: cannot read the scan line {line.strip()}")
        chain = int(match.group(1))
        seen.add(chain)
        result.append(f"scan: chain {chain} on {match.group(2)}, {int(match.group(3)) + added[chain]} flops\n")
    for chain in added:
        if chain not in seen:
            raise PatchError(f"{path} lists no chain {chain}")
    with open(output, "w") as file:
        file.writelines(result)
    return {chain: count for chain, count in added.items() if count}


# BASE WITH THE NEW REGISTERS
# The register-paired comparisons with the base need a partner for every new register. This copy
# of the base holds each one under its new name, on its near register's clock, holding its own
# value, so that only its own data point can differ.
def write_base_plus(path, change, base, new, masters, logic, buffer, inverter):
    from cone_patch import write_netlist
    plus = copy.deepcopy(base)
    helper = Patch(change, base, new, masters, None, {}, inverter)
    for entry in change.registers:
        name = helper.new_register(entry["name"])
        near = helper.base_register(entry["near"])
        master_name = logic.cells[entry["cell"]][0]
        output = f"{change.prefix}hold_{len(plus.cells)}"
        near_pins = base.cells[near][1]
        pins = {"CLK": near_pins["CLK"], "SE": near_pins["SE"], "D": output, "SI": output, "QN": output}
        plus.cells[name] = (master_name, pins)
        plus.drivers[output] = (name, "QN")
    write_netlist(plus, masters, path, base.top, [], buffer, inverter)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--base", required=True, help="netlist of the frozen layout")
    parser.add_argument("--probe", required=True, help="netlist synthesized from the frozen RTL with the taps led out")
    parser.add_argument("--new", help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--roots", help="folder for the roots and the two probe netlists")
    parser.add_argument("--refuted", help="points that the sweep of the roots found different")
    parser.add_argument("--scan-record", help="the base's scan log")
    parser.add_argument("--base-plus", help="netlist of the base with the new registers added")
    parser.add_argument("--output", help="folder for the patch, its scan record and its figures")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    change = Change(args.change)
    masters = read_lefs(args.lef)
    functions = read_functions(args.liberty)
    base = read_netlist(args.base, masters)
    probe = read_netlist(args.probe, masters)
    leaves = {"random": random.Random(args.seed), ("port", "scan_en"): 0}
    base_values = Simulator(base, masters, functions, leaves, args.patterns)
    probe_values = Simulator(probe, masters, functions, leaves, args.patterns)
    taps = Taps(base, masters, base_values, probe_values)

    if args.base_plus:
        if not args.new:
            raise PatchError("the base with the new registers needs --new")
        write_base_plus(args.base_plus, change, base, read_netlist(args.new, masters), masters,
                        read_netlist(change.logic, masters), args.buffer, args.inverter)
        print(f"tap patch: {len(change.registers)} new registers added to a copy of the base")
        return

    if args.roots:
        roots = taps.matches(change, taps.index())
        count = write_probes(base, probe, masters, roots, args.roots, args.buffer, args.inverter)
        print(f"tap patch: {sum(change.taps.values())} tap bits, {count} root nets offered")
        return

    if not (args.output and args.refuted and args.new):
        raise PatchError("a patch needs --output, --refuted and --new")
    folder = args.refuted.rsplit("/", 1)[0] if "/" in args.refuted else "."
    roots, refuted = read_proved(folder, args.refuted)
    print(f"tap patch: {sum(len(nets) for nets in roots.values())} roots proved, {refuted} refuted")
    new = read_netlist(args.new, masters)
    logic = read_netlist(change.logic, masters)
    patch = Patch(change, base, new, masters, taps, roots, change.inverter or args.inverter)
    outputs = patch.build(logic)
    patch.cut(outputs)
    patch.fold(outputs)
    patch.stitch()
    patch.sweep()
    patched = apply(base, masters, patch)
    points, wrong = check(patched, new, masters, functions, leaves, args.patterns)
    if wrong:
        raise PatchError(f"the patched base differs from the new netlist at {len(wrong)} of {points} points, "
                         f"such as {', '.join(sorted(wrong)[:4])}")
    print(f"tap patch: the patched base matches the new netlist at {points} points on {args.patterns} patterns")

    write_tcl(f"{args.output}/patch.tcl.new", patch)
    added = {}
    if patch.chains:
        if not args.scan_record:
            raise PatchError("new registers join a chain, but no --scan-record was given")
        added = scan_record(args.scan_record, f"{args.output}/scan.log", patch)
    cut_nets = len({old for _, _, old, _ in patch.moved})
    if patch.folds:
        cells = len({cell for cell, _, _ in patch.folds})
        bits = sorted({bit for _, _, bit in patch.folds})
        print(f"tap patch: {len(patch.folds)} pins of {cells} base cells read {', '.join(bits)} past the cut nets, "
              f"and take the new outputs")
    if patch.fallen:
        print(f"tap patch: {len(patch.fallen)} tap bits built by the new logic: {', '.join(patch.fallen)}")
    print(f"tap patch: {len(patch.cells)} cells added, {len(patch.nets)} nets added, "
          f"{len(patch.moved)} base pins moved from {cut_nets} nets")
    for chain, count in sorted(item for item in added.items() if item[1]):
        print(f"tap patch: chain {chain} takes {count} new registers")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, OSError, KeyError) as error:
        print(f"tap patch: {error!r}" if isinstance(error, KeyError) else f"tap patch: {error}")
        sys.exit(1)
