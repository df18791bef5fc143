#!/usr/bin/env python3
# Change list of a metal-only ECO: the reference netlist (the patched RTL, synthesized) against
# the base's final netlist, with the new and changed logic mapped onto the base's spare cells.
#
# Change-list format, shared with the layout stage that applies it to the routed database.
# One edit a line, fields split by single spaces, applied in file order; '#' starts a comment.
#
#   create_net NET
#   disconnect INST PIN NET    PIN of INST leaves NET, the net that it is on in the base
#   connect INST PIN NET       PIN of INST joins NET, a base net or one made by create_net
#
# Names are written as the base DEF writes them (u_core\/g_tone\[0\].u_tone\/x, res_valid[0]).
# No cell is created, removed, moved or resized. A pin is always disconnected before it is
# connected again. New nets are named eco_<n>.

import argparse
import collections
import gzip
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

CLOCK_ROOTS = {
    "u_clock_reset/u_mux_smp/u_cell": "clk_smp",
    "u_clock_reset/u_gate_smp/u_icg": "clk_smp",
    "u_clock_reset/u_gate_half/u_icg": "clk_half",
    "u_clock_reset/u_gate_qtr/u_icg": "clk_qtr",
    "u_clock_reset/u_mux_hclk/u_cell": "hclk",
}
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}

# spare kinds that the remap may use, and those that stay for flip-flops, clocks and wires
LOGIC_KINDS = ["NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "AO22", "INV"]
BUFFER_KINDS = ["BUF"]


def fail(message):
    print(f"eco_changes: {message}", file=sys.stderr)
    sys.exit(1)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()
        self.width = 0.0

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        depth = 0
        cell_depth = None
        pin_stack = []
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
                if match:
                    pin_stack.append((match.group(2), match.group(1), depth))
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                    cell.sequential = True
                elif pin_stack:
                    name, kind, _ = pin_stack[-1]
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        cell.pins[name] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                    if match:
                        cell.functions[name] = match.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        cell.clock_pins.add(name)
                        cell.sequential = True
            depth += stripped.count("{") - stripped.count("}")
            while pin_stack and depth <= pin_stack[-1][2]:
                pin_stack.pop()
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "M", expression)
    return expression


def verilog_function(text, names):
    def pin(match):
        word = match.group(0)
        if word in ("0", "1"):
            return "1'b" + word
        return names[word]
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|\b[01]\b", pin, text)
    return expression.replace("*", "&").replace("+", "|").replace("!", "~")


def read_lef_widths(paths, cells):
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    if macro in cells:
                        cells[macro].width = float(words[1])


def kind_of(master):
    stem = master.split("_ASAP7")[0]
    for prefix, kind in (("BUF", "BUF"), ("HB", "HB"), ("INV", "INV"), ("TIELO", "TIELO"), ("TIEHI", "TIEHI")):
        if stem.startswith(prefix):
            return kind
    return re.match(r"(.*?)(x\d.*|xp\d.*)?$", stem).group(1)


# netlist

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.buses = {}


NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*(?:\[[^\]]*\]\s*)?\)")


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()

    def bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(text):
        text = text.strip()
        if text.startswith("{"):
            items = []
            for part in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", text[1:-1] + " "):
                items.extend(expression(part))
            return items
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-F]+)$", text)
        if match:
            number = int(match.group(3), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"1'b{(number >> index) & 1}" for index in range(int(match.group(1)) - 1, -1, -1)]
        if text.startswith("\\"):
            return [text[1:].strip()]
        match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)(?::(\d+))?\]$", text)
        if match:
            if match.group(3) is None:
                return [f"{match.group(1)}[{match.group(2)}]"]
            return bits(match.group(1), int(match.group(2)), int(match.group(3)))
        if text in netlist.buses:
            return bits(text, *netlist.buses[text])
        return [text]

    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in match.group(3).split(","):
                name = name.strip()
                if name.startswith("\\"):
                    name = name[1:]
                if match.group(1) is not None:
                    netlist.buses[name] = (int(match.group(1)), int(match.group(2)))
                if head != "wire":
                    names = bits(name, *netlist.buses[name]) if match.group(1) is not None else [name]
                    for bit in names:
                        netlist.ports[bit] = head
        elif head == "assign":
            left, right = statement[6:].split("=", 1)
            netlist.assigns.extend(zip(expression(left), expression(right)))
        elif head == "endmodule":
            break
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: unread statement {statement[:80]!r}")
            name = match.group(2).strip()
            if name.startswith("\\"):
                name = name[1:]
            instance = Instance(name, match.group(1))
            for pin, connected in PIN.findall(match.group(3) + " "):
                nets = expression(connected) if connected.strip() else []
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        instance.pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            netlist.instances[name] = instance
    return netlist


def def_name(name, plain_bits):
    if name in plain_bits:
        return name
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def read_def(path):
    places = {}
    ports = {}
    section = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                if line.startswith("END PINS"):
                    break
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)),
                                                                 match.group(2))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if match:
                    port = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and port:
                    ports[port] = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
    return places, ports


# connectivity and simulation

def random_signature(key):
    generator = random.Random(hashlib.blake2b(key.encode(), digest_size=16).digest())
    words = [generator.getrandbits(WIDTH) for _ in range(3)]
    # half the patterns at even odds, a quarter mostly 0 and a quarter mostly 1, so that wide
    # compares and long AND terms also switch
    half = (1 << (WIDTH // 2)) - 1
    quarter = ((1 << (WIDTH // 4)) - 1) << (WIDTH // 2)
    rest = MASK ^ half ^ quarter
    return (words[0] & half) | (words[0] & words[1] & words[2] & quarter) | ((words[0] | words[1] | words[2]) & rest)


class Design:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.signature = {}
        self.functions = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                fail(f"{label}: no library cell {instance.master}")
            for pin, net in instance.pins.items():
                base_pin = pin.split("[")[0]
                direction = cell.pins.get(pin, cell.pins.get(base_pin))
                if direction == "output":
                    if net in self.driver:
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = ("cell", instance.name, pin)
                elif direction is not None:
                    self.loads[net].append(("cell", instance.name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
            else:
                self.loads[port].append(("port", port, None))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right, None)
            self.loads[right].append(("assign", left, None))

    def is_combinational(self, instance):
        cell = self.cells[instance.master]
        return not cell.sequential and all(pin in cell.functions for pin in cell.outputs()) and cell.outputs()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            names = sorted(cell.inputs(), key=len, reverse=True)
            expression = python_function(cell.functions[pin])
            self.functions[key] = (eval(f"lambda M, {', '.join(cell.inputs()) or 'unused=0'}: ({expression}) & M"),
                                   cell.inputs())
        return self.functions[key]

    def source(self, net):
        # value of a net that no logic of this netlist computes
        kind, name, pin = self.driver.get(net, (None, None, None))
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        if kind is None:
            return random_signature("undriven " + net)
        if kind == "port":
            if name in HELD_INPUTS:
                return MASK if HELD_INPUTS[name] else 0
            return random_signature("port " + name)
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        function = cell.functions.get(pin, "")
        if "IQN" in function and "IQ" not in function.replace("IQN", ""):
            return MASK ^ random_signature("state " + instance.name)
        if function.strip() == "IQ":
            return random_signature("state " + instance.name)
        return random_signature("output " + instance.name + " " + pin)

    def evaluate(self, net, overrides=None, memo=None):
        memo = self.signature if memo is None else memo
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if overrides is not None and current in overrides:
                memo[current] = overrides[current]
                stack.pop()
                continue
            kind, name, pin = self.driver.get(current, (None, None, None))
            if kind == "assign":
                if name in memo:
                    memo[current] = memo[name]
                    stack.pop()
                else:
                    stack.append(name)
                continue
            instance = self.netlist.instances[name] if kind == "cell" else None
            if instance is None or not self.is_combinational(instance):
                memo[current] = self.source(current)
                stack.pop()
                continue
            evaluator, inputs = self.function(instance.master, pin)
            missing = [instance.pins.get(pin, "1'b0") for pin in inputs if instance.pins.get(pin, "1'b0") not in memo]
            if missing:
                stack.extend(missing)
                if len(stack) > 10_000_000:
                    fail(f"{self.label}: combinational loop near {current}")
                continue
            values = [memo[instance.pins.get(pin, "1'b0")] for pin in inputs]
            memo[current] = evaluator(MASK, *values)
            stack.pop()
        return memo[net]

    def evaluate_all(self):
        for net in list(self.driver) + list(self.loads):
            self.evaluate(net)

    def fanin_gate(self, net):
        kind, name, pin = self.driver.get(net, (None, None, None))
        if kind in (None, "port"):
            return None
        if kind == "assign":
            return ("assign", name)
        instance = self.netlist.instances[name]
        return instance if self.is_combinational(instance) else None

    def clock_source(self, net):
        # through buffers and inverters of the tree to a clock gate, a clock root or a port
        for _ in range(100):
            kind, name, pin = self.driver.get(net, (None, None, None))
            if kind is None:
                return ("undriven", net)
            if kind == "port":
                return ("port", name)
            if kind == "assign":
                net = name
                continue
            if name in CLOCK_ROOTS:
                return ("root", CLOCK_ROOTS[name])
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            if cell.clock_gate:
                return ("gate", name)
            if kind_of(instance.master) in ("BUF", "INV", "HB") and "A" in instance.pins:
                net = instance.pins["A"]
                continue
            return ("cell", name)
        fail(f"{self.label}: clock trace does not end at {net}")

    def domain(self, net):
        source = self.clock_source(net)
        while source[0] == "gate":
            source = self.clock_source(self.netlist.instances[source[1]].pins["CLK"])
        return source[1] if source[0] == "root" else None


# what changed

def data_pins(design, instance):
    cell = design.cells[instance.master]
    pins = []
    for pin in instance.pins:
        base_pin = pin.split("[")[0]
        if cell.pins.get(pin, cell.pins.get(base_pin)) != "input" or base_pin in cell.clock_pins:
            continue
        if base_pin in ("SE", "SI") and (cell.clock_gate or "D" in cell.pins):
            continue
        pins.append(pin)
    return sorted(pins)


def compare(reference, base):
    changed = []
    new_registers = []
    clock_changes = []
    for instance in reference.netlist.instances.values():
        cell = reference.cells[instance.master]
        if not cell.sequential:
            continue
        other = base.netlist.instances.get(instance.name)
        if other is None:
            new_registers.append(instance.name)
            continue
        for pin in data_pins(reference, instance):
            if pin not in other.pins:
                fail(f"{instance.name}/{pin} is missing in the base")
            if reference.evaluate(instance.pins[pin]) != base.evaluate(other.pins[pin]):
                changed.append((instance.name, pin))
        for pin in cell.clock_pins:
            if pin in instance.pins:
                mine = reference.clock_source(instance.pins[pin])
                theirs = base.clock_source(other.pins[pin])
                if mine != theirs:
                    clock_changes.append((instance.name, pin, mine, theirs))
    for port, direction in reference.netlist.ports.items():
        if direction != "output" or port not in base.netlist.ports:
            continue
        if reference.evaluate(port) != base.evaluate(port):
            changed.append(("port", port))
    removed = [name for name, instance in base.netlist.instances.items()
               if base.cells[instance.master].sequential and name not in reference.netlist.instances
               and not name.startswith("spare_")]
    return changed, new_registers, clock_changes, removed


# the base's spare cells

class Spare:
    def __init__(self, name, master, kind, cluster, place):
        self.name = name
        self.master = master
        self.kind = kind
        self.cluster = cluster
        self.place = place
        self.used = False


def read_spares(base, places, cells):
    spares = {}
    clusters = collections.defaultdict(list)
    for name, instance in base.netlist.instances.items():
        match = re.match(r"(spare_\d+_\d+)_", name)
        if not match:
            continue
        if name not in places:
            fail(f"spare {name} has no place in the base DEF")
        spare = Spare(name, instance.master, kind_of(instance.master), match.group(1), center(places[name], cells))
        spares[name] = spare
        clusters[spare.cluster].append(spare)
    info = {}
    for cluster, members in clusters.items():
        gates = [spare for spare in members if spare.kind == "ICG"]
        lows = [spare for spare in members if spare.kind == "TIELO"]
        highs = [spare for spare in members if spare.kind == "TIEHI"]
        if len(gates) != 1 or not lows or not highs:
            fail(f"cluster {cluster} needs one clock gate and a tie cell of each level")
        gate = base.netlist.instances[gates[0].name]
        low = base.netlist.instances[lows[0].name]
        high = base.netlist.instances[highs[0].name]
        info[cluster] = {
            "gate": gate.name,
            "domain": base.domain(gate.pins["CLK"]),
            "low": list(low.pins.values())[0],
            "high": list(high.pins.values())[0],
            "place": gates[0].place,
        }
    return spares, info


def center(place, cells):
    x, y, master = place
    width = cells[master].width if master in cells else 0.0
    return (x / 1000.0 + width / 2, y / 1000.0 + 0.135)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# the new logic between signals that the base has

def degenerate(signature):
    ones = bin(signature).count("1")
    return ones < 24 or ones > WIDTH - 24


class Planner:
    def __init__(self, reference, base, places, port_places, cells, spares, clusters, ignored_ports):
        self.ref = reference
        self.base = base
        self.places = places
        self.port_places = port_places
        self.cells = cells
        self.spares = spares
        self.clusters = clusters
        self.ignored_ports = ignored_ports
        self.alternate = True
        self.notes = []
        reference.evaluate_all()
        base.evaluate_all()

        # base nets by signature, without spare nets and clocks
        spare_nets = set()
        for name in spares:
            spare_nets.update(base.netlist.instances[name].pins.values())
        clocks = {base.evaluate(port) for port in ("clk_smp", "hclk", "scan_clk") if port in base.driver}
        self.by_signature = collections.defaultdict(list)
        for net, signature in base.signature.items():
            if net in spare_nets or signature in clocks or net in ("1'b0", "1'b1"):
                continue
            self.by_signature[signature].append(net)

    # a base net that carries the value of a reference net
    def available(self, net, overrides=None):
        overrides = overrides or {}
        if net in self.new_sources or self.tainted.get(net, frozenset()) - set(overrides):
            return None
        touched = bool(overrides) and bool(self.reached.get(net, frozenset()) & set(overrides))
        held = overrides if touched else {}
        signature = self.evaluate_local(net, held) if held else self.ref.evaluate(net)
        kind, name, pin = self.ref.driver.get(net, (None, None, None))
        if net in ("1'b0", "1'b1") or (kind == "cell" and self.ref.cells[self.ref.netlist.instances[name].master].functions.get(pin, "x") in ("0", "1")):
            return ("const", 1 if signature else 0)
        if held and signature in (0, MASK):
            level = 1 if signature else 0
            if self.solver.never([(self.ref, net, held)], lambda a: f"(distinct {a} {'true' if level else 'false'})"):
                return ("const", level)
        for inverted, wanted in ((False, signature), (True, MASK ^ signature)):
            candidates = [other for other in self.by_signature.get(wanted, []) if other not in self.excluded]
            if not candidates:
                continue
            if degenerate(signature):
                candidates = [other for other in candidates if held or self.alike(net, other)]
                if not candidates:
                    continue
            candidates = sorted(candidates, key=lambda other: (other != net, self.is_buffered(other), other))
            for other in candidates[:4]:
                if self.same(net, other, inverted, held):
                    return ("base", other, inverted)
        return None

    def same(self, net, other, inverted, held=None):
        key = (net, other, inverted, tuple(sorted((held or {}).items())))
        if key not in self.proofs:
            verdict = self.solver.never([(self.ref, net, held), (self.base, other, None)],
                                        (lambda a, b: f"(= {a} {b})") if inverted else (lambda a, b: f"(distinct {a} {b})"))
            if verdict is None:
                self.notes.append(f"{net} is taken as base net {other} on random values alone")
            self.proofs[key] = verdict is not False
        return self.proofs[key]

    def is_buffered(self, net):
        kind, name, pin = self.base.driver.get(net, (None, None, None))
        return kind == "cell" and kind_of(self.base.netlist.instances[name].master) in ("BUF", "HB")

    def alike(self, net, other):
        # rare values are trusted only where both drivers read the same signals
        def inputs(design, net):
            for _ in range(20):
                kind, name, pin = design.driver.get(net, (None, None, None))
                if kind != "cell":
                    return None
                instance = design.netlist.instances[name]
                if kind_of(instance.master) in ("BUF", "HB") and design is self.base:
                    net = instance.pins["A"]
                    continue
                if not design.is_combinational(instance):
                    return None
                return sorted(design.evaluate(instance.pins[pin]) for pin in design.cells[instance.master].inputs())
            return None
        mine = inputs(self.ref, net)
        return mine is not None and mine == inputs(self.base, other) and not any(degenerate(value) for value in mine)

    # nets that read a new register, which the base can never give
    def find_changes(self):
        changed, new_registers, clock_changes, removed = compare(self.ref, self.base)
        self.new_registers = new_registers
        self.removed = removed
        if clock_changes:
            for name, pin, mine, theirs in clock_changes:
                print(f"clock of {name}/{pin}: {mine} in the reference, {theirs} in the base", file=sys.stderr)
            fail("a changed clock of an existing register is not handled by a metal change here")
        self.new_sources = {}
        for name in new_registers:
            instance = self.ref.netlist.instances[name]
            cell = self.ref.cells[instance.master]
            if cell.clock_gate or not cell.functions:
                continue
            for pin in cell.outputs():
                if pin in instance.pins:
                    self.new_sources[instance.pins[pin]] = (name, pin)
        self.tainted = self.forward(self.new_sources)
        self.reached = {}
        points = set(changed)
        for instance in self.ref.netlist.instances.values():
            if instance.name in new_registers or not self.ref.cells[instance.master].sequential:
                continue
            for pin in data_pins(self.ref, instance):
                if instance.pins[pin] in self.tainted:
                    points.add((instance.name, pin))
        for port, direction in self.ref.netlist.ports.items():
            if direction == "output" and port in self.tainted:
                points.add(("port", port))
        self.points = sorted(point for point in points
                             if not (point[0] == "port" and any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), point[1])
                                                                for pattern in self.ignored_ports)))

    # for each net downstream of the given ones, which of them it reads
    def forward(self, starts):
        reads = collections.defaultdict(set)
        for start in starts:
            reads[start].add(start)
            frontier = [start]
            while frontier:
                net = frontier.pop()
                for kind, name, pin in self.ref.loads.get(net, []):
                    if kind != "cell":
                        continue
                    instance = self.ref.netlist.instances[name]
                    if not self.ref.is_combinational(instance):
                        continue
                    for output in self.ref.cells[instance.master].outputs():
                        out = instance.pins.get(output)
                        if out and start not in reads[out]:
                            reads[out].add(start)
                            frontier.append(out)
        return {net: frozenset(value) for net, value in reads.items() if net not in starts}

    # the reference's logic of a net down to base signals, with some nets held at a value
    def cone(self, root, overrides=None):
        overrides = overrides or {}
        order = []
        seen = set()
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            if net in overrides or net in self.new_sources:
                continue
            gate = self.ref.fanin_gate(net)
            if gate is None:
                continue
            for pin in self.ref.cells[gate.master].inputs():
                stack.append((gate.pins.get(pin, "1'b0"), False))
        affected = set(overrides)
        for net in order:
            gate = self.ref.fanin_gate(net)
            if gate is not None and net not in overrides:
                hit = [self.reached.get(gate.pins.get(pin), set()) | ({gate.pins.get(pin)} & set(overrides))
                       for pin in self.ref.cells[gate.master].inputs()]
                reached = frozenset().union(*hit) & set(overrides) if hit else frozenset()
                if reached:
                    affected.add(net)
                    self.reached[net] = frozenset(self.reached.get(net, frozenset()) | reached)
        gates = {}
        leaves = {}
        stack = [root]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in overrides:
                leaves[net] = ("const", 1 if overrides[net] else 0)
                continue
            if net in self.new_sources:
                leaves[net] = ("new",) + self.new_sources[net]
                continue
            found = self.available(net, {key: value for key, value in overrides.items()} if net in affected else None)
            if found is not None:
                leaves[net] = found
                continue
            gate = self.ref.fanin_gate(net)
            if gate is None:
                fail(f"no base signal gives {net}, and the reference computes it in no gate")
            gates[net] = gate
            for pin in self.ref.cells[gate.master].inputs():
                stack.append(gate.pins.get(pin, "1'b0"))
        return {"root": root, "overrides": dict(overrides), "affected": affected & set(gates),
                "gates": gates, "leaves": leaves}

    def evaluate_with(self, net, overrides):
        if not overrides:
            return self.ref.evaluate(net)
        return self.ref.evaluate(net, overrides, self.override_memo(overrides))

    # the same within the logic of one net, which is quicker for small cones
    def evaluate_local(self, root, overrides):
        nets = self.cone_nets(root) | {root}
        affected = {}

        def is_affected(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in affected:
                    stack.pop()
                    continue
                if current in overrides:
                    affected[current] = True
                    stack.pop()
                    continue
                gate = self.ref.fanin_gate(current) if current in nets and current not in self.new_sources else None
                if gate is None:
                    affected[current] = False
                    stack.pop()
                    continue
                children = [gate.pins.get(pin, "1'b0") for pin in self.ref.cells[gate.master].inputs()]
                pending = [child for child in children if child not in affected]
                if pending:
                    stack.extend(pending)
                    continue
                affected[current] = any(affected[child] for child in children)
                stack.pop()
            return affected[net]

        is_affected(root)
        memo = {net: self.ref.signature[net] for net, flag in affected.items() if not flag and net in self.ref.signature}
        memo.update(overrides)
        return self.ref.evaluate(root, overrides, memo)

    def override_memo(self, overrides):
        # signatures of the reference with some nets held, computed again only downstream of them
        key = tuple(sorted(overrides.items()))
        if key not in self.memos:
            held = set(overrides)
            frontier = list(overrides)
            while frontier:
                net = frontier.pop()
                for kind, name, pin in self.ref.loads.get(net, []):
                    if kind != "cell":
                        continue
                    instance = self.ref.netlist.instances[name]
                    if not self.ref.is_combinational(instance):
                        continue
                    for output in self.ref.cells[instance.master].outputs():
                        out = instance.pins.get(output)
                        if out and out not in held:
                            held.add(out)
                            frontier.append(out)
            memo = {net: value for net, value in self.ref.signature.items() if net not in held}
            memo.update(overrides)
            self.memos[key] = memo
        return self.memos[key]

    # the enable of a new flip-flop: the clock gate of its cluster takes it, so its data needs
    # no hold path
    def choose_enable(self, name):
        instance = self.ref.netlist.instances[name]
        data = instance.pins["D"]
        output = instance.pins.get("QN") or instance.pins.get("Q")
        state = self.ref.evaluate(output)
        if "QN" in instance.pins:
            state ^= MASK
        source = self.ref.clock_source(instance.pins["CLK"])
        flop = {"name": name, "data": data, "output": output, "state": state, "value": self.ref.evaluate(data),
                "gated": source[0] == "gate", "inverted_output": "QN" not in instance.pins}
        candidates = []
        if flop["gated"]:
            gate = self.ref.netlist.instances[source[1]]
            candidates.append(("net", gate.pins["ENA"], 1))
            flop["domain"] = self.ref.domain(gate.pins["CLK"])
        else:
            flop["domain"] = source[1] if source[0] == "root" else None
            near = self.nearby(data, 4)
            for net in near:
                candidates.append(("net", net, 1))
                candidates.append(("net", net, 0))
            close = self.nearby(data, 3)
            singles = [(net, level) for net in close for level in (1, 0)]
            for first_index, first in enumerate(singles):
                for second in singles[first_index + 2 - first_index % 2:]:
                    candidates.append(("or", first, second))
            candidates.append(("one",))
        if flop["domain"] is None:
            fail(f"{name} has no clock domain")
        flop["options"] = [option for option in map(lambda candidate: self.option(flop, candidate), candidates) if option]
        return flop

    # a net held at a value, with its copies and complements in the same logic
    def held(self, root, net, level):
        signature = self.ref.evaluate(net)
        result = {net: level}
        for other in self.cone_nets(root):
            value = self.ref.evaluate(other)
            if value == signature:
                result[other] = level
            elif value == MASK ^ signature:
                result[other] = MASK ^ level
        return result

    def enable_signature(self, candidate):
        if candidate[0] == "one":
            return MASK
        if candidate[0] == "or":
            return self.enable_signature(("net",) + candidate[1]) | self.enable_signature(("net",) + candidate[2])
        signature = self.ref.evaluate(candidate[1])
        return signature if candidate[2] else MASK ^ signature

    def option(self, flop, candidate):
        enable = self.enable_signature(candidate)
        data = flop["data"]
        if not flop["gated"]:
            # an enable must hold the flip-flop whatever the other inputs are, so it is taken
            # only from the data's own logic and held off there, which also tries values
            # that random inputs hardly reach
            if (flop["value"] ^ flop["state"]) & ~enable & MASK:
                return None
            terms = [candidate[1:]] if candidate[0] == "net" else list(candidate[1:])
            if any(net not in self.cone_nets(data) for net, _ in terms):
                return None
            off = {}
            for net, level in terms:
                off.update(self.held(data, net, 0 if level else MASK))
            if off and self.evaluate_local(data, off) != flop["state"]:
                return None
        overrides = {}
        if candidate[0] == "net" and candidate[1] in self.cone_nets(data):
            overrides = self.held(data, candidate[1], MASK if candidate[2] else 0)
        # the flip-flop's own output is not needed where the enable takes the data
        for level in (0, MASK):
            trial = dict(overrides)
            trial[flop["output"]] = level
            if not (self.evaluate_local(data, trial) ^ flop["value"]) & enable:
                overrides = trial
                break
        cost = self.cost(self.cone(data, overrides))
        if candidate[0] == "net":
            enable_cost = self.cost(self.cone(candidate[1])) + (0 if candidate[2] else 0.5)
        elif candidate[0] == "or":
            enable_cost = 1 + sum(self.cost(self.cone(net)) + (0 if level else 0.5) for net, level in candidate[1:])
        else:
            # a free-running spare flip-flop needs its hold path in logic and switches every cycle
            enable_cost = 1.0
        return {"enable": candidate, "enable_signature": enable, "overrides": overrides,
                "cost": cost, "enable_cost": enable_cost}

    # gates that stay once the held nets are folded away
    def cost(self, cone):
        total = 0.0
        for net, gate in cone["gates"].items():
            if net in cone["affected"] and degenerate(self.evaluate_with(net, cone["overrides"])):
                continue
            total += 0.5 if kind_of(gate.master) in ("INV", "BUF") else 1.0
        return total

    # one enable for each new flip-flop, shared where it can be, since every enable takes a
    # cluster of its own
    def choose_enables(self, flops):
        cluster_cost = 3.0
        capacity = 4
        for flop in flops:
            if flop["gated"]:
                continue
            known = {option["enable_signature"] for option in flop["options"]}
            for other in flops:
                if other["domain"] != flop["domain"] or other["gated"]:
                    continue
                for option in other["options"]:
                    if option["enable_signature"] not in known:
                        known.add(option["enable_signature"])
                        found = self.option(flop, option["enable"])
                        if found:
                            flop["options"].append(found)
        sharing = collections.Counter()
        for flop in flops:
            for signature in {option["enable_signature"] for option in flop["options"]}:
                sharing[(flop["domain"], signature)] += 1
        for flop in flops:
            def score(option):
                shared = sharing[(flop["domain"], option["enable_signature"])]
                return option["cost"] + option["enable_cost"] / shared + cluster_cost / min(shared, capacity)
            for option in sorted(flop["options"], key=score):
                if self.verify(flop, option):
                    break
            else:
                fail(f"no enable of {flop['name']} holds in the solver, not even a free clock")
            flop.update(option)
            flop["score"] = score(option)
            if option["enable"][0] != "one":
                candidate = option["enable"]
                nets = self.enable_nets(candidate)
                flop["overrides"] = self.simplify(
                    flop["data"], flop["overrides"], [(self.ref, net, None) for net in nets],
                    lambda terms, candidate=candidate: self.enable_term(candidate, terms), option["enable_signature"])

    # nets of a cone held at a value wherever that changes nothing that is read, each step
    # proved by the solver, so that synthesis gets the smaller logic
    def simplify(self, root, overrides, care_parts, care_term, care_signature):
        current = dict(overrides)
        value = self.evaluate_local(root, current)
        best = self.cost(self.cone(root, current))
        improved = True
        while improved and best > 0:
            improved = False
            for net in self.nearby(root, 3):
                if net in current or net in self.new_sources:
                    continue
                for level in (0, MASK):
                    trial = dict(current)
                    trial[net] = level
                    if (self.evaluate_local(root, trial) ^ value) & care_signature:
                        continue
                    cost = self.cost(self.cone(root, trial))
                    if cost >= best:
                        continue
                    if self.solver.never([(self.ref, root, trial), (self.ref, root, current)] + care_parts,
                                         lambda new, old, *terms: f"(and {care_term(terms)} (distinct {new} {old}))"):
                        current = trial
                        value = self.evaluate_local(root, current)
                        best = cost
                        improved = True
                        break
                if improved:
                    break
        return current

    def enable_term(self, candidate, terms):
        if candidate[0] == "one":
            return "true"
        if candidate[0] == "net":
            return terms[0] if candidate[2] else f"(not {terms[0]})"
        return "(or " + " ".join(term if level else f"(not {term})" for term, (_, level) in zip(terms, candidate[1:])) + ")"

    def enable_nets(self, candidate):
        if candidate[0] == "one":
            return []
        if candidate[0] == "net":
            return [candidate[1]]
        return [net for net, _ in candidate[1:]]

    # the enable holds the flip-flop wherever it is off, and the data is right wherever it is on
    def verify(self, flop, option):
        candidate = option["enable"]
        nets = self.enable_nets(candidate)
        parts = [(self.ref, flop["data"], None), (self.ref, flop["output"], None)] + [(self.ref, net, None) for net in nets]
        state = (lambda output: output) if flop["inverted_output"] else (lambda output: f"(not {output})")
        if not flop["gated"] and candidate[0] != "one":
            held = self.solver.never(parts, lambda data, output, *terms:
                                     f"(and (not {self.enable_term(candidate, terms)}) (distinct {data} {state(output)}))")
            if not held:
                return False
        if option["overrides"]:
            right = self.solver.never([(self.ref, flop["data"], option["overrides"])] + parts, lambda changed, data, output, *terms:
                                      f"(and {self.enable_term(candidate, terms)} (distinct {changed} {data}))")
            if not right:
                return False
        return True


    def nearby(self, net, depth):
        found = []
        level = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in level:
                gate = self.ref.fanin_gate(current)
                if gate is None or current in self.new_sources:
                    continue
                for pin in self.ref.cells[gate.master].inputs():
                    child = gate.pins.get(pin, "1'b0")
                    if child not in seen and child not in ("1'b0", "1'b1"):
                        seen.add(child)
                        following.append(child)
                        found.append(child)
            level = following
        return [net for net in found if net not in self.new_sources]

    def cone_nets(self, net):
        if net not in self.cone_cache:
            self.cone_cache[net] = set(self.nearby(net, 1000))
        return self.cone_cache[net]

    # where a changed input of the base is rewired: past buffers that serve only it
    def target(self, point):
        if point[0] == "port":
            net = point[1]
            for kind, name, pin in self.base.loads.get(net, []):
                if kind == "assign":
                    fail(f"port {net} is an alias in the base netlist")
            current = ("port", net, None)
        else:
            instance = self.base.netlist.instances[point[0]]
            net = instance.pins[point[1]]
            current = ("cell", point[0], point[1])
        for _ in range(50):
            kind, name, pin = self.base.driver.get(net, (None, None, None))
            if kind != "cell" or name in self.spares:
                break
            driver = self.base.netlist.instances[name]
            if kind_of(driver.master) not in ("BUF", "HB") or len(self.base.loads[net]) != 1:
                break
            current = ("cell", name, "A")
            net = driver.pins["A"]
        if current[0] == "port":
            kind, name, pin = self.base.driver.get(net, (None, None, None))
            if kind != "cell":
                fail(f"port {net} has no driving cell in the base")
            return {"mode": "drive", "instance": name, "pin": pin, "net": net,
                    "place": self.port_places.get(point[1]) or self.instance_place(name)}
        return {"mode": "load", "instance": current[1], "pin": current[2], "net": net,
                "place": self.instance_place(current[1])}

    def instance_place(self, name):
        if name not in self.places:
            fail(f"{name} has no place in the base DEF")
        return center(self.places[name], self.cells)

    def net_place(self, net):
        kind, name, pin = self.base.driver.get(net, (None, None, None))
        if kind == "cell":
            return self.instance_place(name)
        if kind == "port":
            return self.port_places.get(name)
        return None

    def plan(self):
        self.memos = {}
        self.cone_cache = {}
        self.proofs = {}
        self.solver = Solver()
        self.find_changes()
        self.targets = {point: self.target(point) for point in self.points}
        self.excluded = set()
        for target in self.targets.values():
            if target["mode"] == "drive":
                self.excluded.add(target["net"])
            else:
                self.excluded |= self.base_fanout(target["instance"])
        flops = []
        for name in self.new_registers:
            instance = self.ref.netlist.instances[name]
            cell = self.ref.cells[instance.master]
            if cell.clock_gate:
                continue
            if "D" not in instance.pins or not cell.functions:
                fail(f"new register {name} ({instance.master}) is no flip-flop that a spare can take")
            flops.append(self.choose_enable(name))
        self.choose_enables(flops)
        for name in self.new_registers:
            instance = self.ref.netlist.instances[name]
            if self.ref.cells[instance.master].clock_gate:
                users = [flop for flop in flops if flop["enable"][0] == "net"
                         and flop["enable"][1] == instance.pins["ENA"]]
                self.notes.append(f"new clock gate {name} is taken by the spare gates of {len(users)} flip-flops")

        # outputs of the new logic
        self.outputs = []
        for point in self.points:
            net = self.ref.netlist.instances[point[0]].pins[point[1]] if point[0] != "port" else point[1]
            self.outputs.append({"role": "point", "point": point, "expression": self.point_expression(net),
                                 "target": self.targets[point]})
        for flop in flops:
            flop["output_index"] = len(self.outputs)
            self.outputs.append({"role": "data", "flop": flop["name"],
                                 "expression": ("cone", self.cone(flop["data"], flop["overrides"]))})

        # flip-flops that share an enable share clusters
        groups = collections.OrderedDict()
        for flop in flops:
            key = (flop["domain"], flop["enable_signature"])
            groups.setdefault(key, {"domain": flop["domain"], "enable": flop["enable"], "flops": []})
            groups[key]["flops"].append(flop)
        self.groups = list(groups.values())
        for group_index, group in enumerate(self.groups):
            enable = group["enable"]
            if enable[0] == "one":
                group["enable_expression"] = ("const", 1)
            elif enable[0] == "net":
                expression = ("cone", self.cone(enable[1]))
                group["enable_expression"] = expression if enable[2] else ("not", expression)
            else:
                terms = [("cone", self.cone(net)) if level else ("not", ("cone", self.cone(net))) for net, level in enable[1:]]
                group["enable_expression"] = ("or",) + tuple(terms)
            group["output_index"] = len(self.outputs)
            self.outputs.append({"role": "enable", "group": group_index, "expression": group["enable_expression"]})

        self.flops = {flop["name"]: flop for flop in flops}
        self.choose_polarity()
        self.place_flops()

    # nets of the base that a rewired pin feeds, which can no longer stand for old values
    def base_fanout(self, name):
        found = set()
        frontier = [name]
        while frontier:
            instance = self.base.netlist.instances[frontier.pop()]
            if not self.base.is_combinational(instance):
                continue
            for pin in self.base.cells[instance.master].outputs():
                net = instance.pins.get(pin)
                if net and net not in found:
                    found.add(net)
                    frontier.extend(load[1] for load in self.base.loads.get(net, []) if load[0] == "cell")
        return found

    # a changed input that reads few new flip-flops is split on them, so that the old value,
    # which the base still has, serves where they are at rest
    def point_expression(self, net, overrides=None):
        overrides = overrides or {}
        plain = ("cone", self.cone(net, overrides))
        sources = sorted(self.tainted.get(net, frozenset()) - set(overrides))
        if not sources or len(sources) > 2:
            return plain
        source = sources[0]
        select = ("leaf", ("new",) + self.new_sources[source])
        low_overrides = dict(overrides, **{source: 0})
        high_overrides = dict(overrides, **{source: MASK})
        low = self.point_expression(net, low_overrides)
        high = self.point_expression(net, high_overrides)
        best = plain
        split = ("mux", select, high, low)
        if self.expression_cost(split) < self.expression_cost(best):
            best = split

        # where one side only adds ones to the other, the other side (often the old value, which
        # the base has) is kept and only the added term is built
        for keep, keep_overrides, grow_overrides, level in ((low, low_overrides, high_overrides, 1),
                                                           (high, high_overrides, low_overrides, 0)):
            kept = self.evaluate_local(net, keep_overrides)
            grown = self.evaluate_local(net, grow_overrides)
            if kept & ~grown & MASK:
                continue
            extra = self.simplify(net, grow_overrides, [(self.ref, net, keep_overrides)],
                                  lambda terms: f"(not {terms[0]})", MASK ^ kept)
            term = ("cone", self.cone(net, extra))
            literal = select if level else ("not", select)
            candidate = ("or", keep, ("and", literal, term))
            if self.expression_cost(candidate) < self.expression_cost(best):
                best = candidate
        return best

    def expression_cost(self, expression):
        if expression[0] == "cone":
            return self.cost(expression[1])
        if expression[0] in ("const", "leaf"):
            return 0
        if expression[0] == "mux":
            return 1.5 + sum(self.expression_cost(part) for part in expression[2:])
        return (0.5 if expression[0] == "not" else 1) + sum(self.expression_cost(part) for part in expression[1:])

    # A spare flip-flop has only QN, so a chain of new flip-flops would need an inverter at every
    # stage. A flip-flop whose data is another new flip-flop's output holds the complement
    # instead, so the chain alternates and needs no inverter.
    def choose_polarity(self):
        for flop in self.flops.values():
            flop["invert"] = 0
        if not self.alternate:
            return
        by_output = {flop["output"]: flop for flop in self.flops.values()}
        for _ in range(len(self.flops) + 1):
            changed = False
            for flop in self.flops.values():
                expression = self.outputs[flop["output_index"]]["expression"]
                if expression[0] != "cone":
                    continue
                sources = [leaf for leaf in expression[1]["leaves"].values() if leaf[0] == "new"]
                if len(sources) != 1:
                    continue
                other = self.flops[sources[0][1]]
                data = self.evaluate_local(flop["data"], flop["overrides"])
                output = self.ref.evaluate(other["output"])
                if data not in (output, MASK ^ output):
                    continue
                # data equal to the other output's complement is that flip-flop's state
                value = int(data == MASK ^ output) ^ int(other["inverted_output"]) ^ other["invert"]
                if flop["invert"] != value:
                    flop["invert"] = value
                    changed = True
            if not changed:
                break

    def leaves(self, expression):
        if expression[0] == "cone":
            return list(expression[1]["leaves"].values())
        if expression[0] == "const":
            return []
        if expression[0] == "leaf":
            return [expression[1]]
        return [leaf for part in expression[1:] for leaf in self.leaves(part)]

    def leaf_places(self, expression):
        places = []
        for leaf in self.leaves(expression):
            if leaf[0] == "base":
                place = self.net_place(leaf[1])
                if place:
                    places.append(place)
        return places

    def place_flops(self):
        readers = collections.defaultdict(list)
        for output in self.outputs:
            for leaf in self.leaves(output["expression"]):
                if leaf[0] == "new":
                    readers[leaf[1]].append(output)
        fixed = {}
        linked = collections.defaultdict(set)
        for flop in self.flops.values():
            expression = self.outputs[flop["output_index"]]["expression"]
            anchors = self.leaf_places(expression)
            for leaf in self.leaves(expression):
                if leaf[0] == "new":
                    linked[flop["name"]].add(leaf[1])
                    linked[leaf[1]].add(flop["name"])
            for output in readers[flop["name"]]:
                if output["role"] == "point":
                    anchors.append(output["target"]["place"])
                elif output["role"] == "enable":
                    anchors.extend(self.leaf_places(output["expression"]))
            # the clock gate of the cluster reads the enable, so its driver pulls too
            for group in self.groups:
                if flop in group["flops"]:
                    anchors.extend(self.leaf_places(group["enable_expression"]))
            fixed[flop["name"]] = anchors
        # flip-flops that only meet other new flip-flops sit between them
        places = {}
        for _ in range(30):
            for name, anchors in fixed.items():
                points = anchors + [places[other] for other in linked[name] if other in places]
                if points:
                    places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for flop in self.flops.values():
            if flop["name"] not in places:
                fail(f"new flip-flop {flop['name']} touches no placed base signal")
            flop["place"] = places[flop["name"]]

        free = {cluster: [spare for spare in self.spares.values() if spare.cluster == cluster and spare.kind == "SDFH"]
                for cluster in self.clusters}
        for cluster in free:
            free[cluster].sort(key=lambda spare: spare.name)
        for index, group in enumerate(self.groups):
            waiting = list(group["flops"])
            group["clusters"] = []
            while waiting:
                centre = (sum(flop["place"][0] for flop in waiting) / len(waiting),
                          sum(flop["place"][1] for flop in waiting) / len(waiting))
                options = [cluster for cluster, info in self.clusters.items()
                           if info["domain"] == group["domain"] and free[cluster] and not info.get("taken")]
                if not options:
                    fail(f"no free cluster of {group['domain']} is left for the flip-flops of enable group {index}")
                cluster = min(options, key=lambda cluster: distance(self.clusters[cluster]["place"], centre))
                self.clusters[cluster]["taken"] = index
                place = self.clusters[cluster]["place"]
                waiting.sort(key=lambda flop: distance(flop["place"], place))
                for flop in waiting[:len(free[cluster])]:
                    spare = free[cluster].pop(0)
                    spare.used = True
                    flop["spare"] = spare.name
                    flop["cluster"] = cluster
                    flop["spare_output"] = self.base.netlist.instances[spare.name].pins.get("QN")
                    if not flop["spare_output"]:
                        fail(f"spare {spare.name} has no net on QN")
                waiting = [flop for flop in waiting if "spare" not in flop]
                group["clusters"].append(cluster)
                self.spares[self.clusters[cluster]["gate"]].used = True

    # the new logic as one module of plain expressions, for synthesis onto the spare kinds
    def write_cone(self, path):
        self.inputs = collections.OrderedDict()
        numbers = {}
        wires = collections.OrderedDict()

        def input_name(net):
            if net not in self.inputs:
                self.inputs[net] = f"in_{len(self.inputs)}"
            return self.inputs[net]

        def leaf_text(leaf):
            if leaf[0] == "const":
                return f"1'b{leaf[1]}"
            if leaf[0] == "base":
                return ("~" if leaf[2] else "") + input_name(leaf[1])
            flop = self.flops[leaf[1]]
            inverted = (leaf[2] == "Q") != bool(flop["invert"])
            return ("~" if inverted else "") + input_name(flop["spare_output"])

        def net_text(net, cone, index):
            if net in cone["leaves"]:
                return leaf_text(cone["leaves"][net])
            stack = [net]
            while stack:
                current = stack[-1]
                name = wire_name(current, cone, index)
                if name in wires:
                    stack.pop()
                    continue
                gate = cone["gates"][current]
                cell = self.ref.cells[gate.master]
                pending = [gate.pins.get(pin, "1'b0") for pin in cell.inputs()
                           if gate.pins.get(pin, "1'b0") in cone["gates"]
                           and wire_name(gate.pins.get(pin, "1'b0"), cone, index) not in wires]
                if pending:
                    stack.extend(pending)
                    continue
                names = {}
                for pin in cell.inputs():
                    child = gate.pins.get(pin, "1'b0")
                    if child in cone["leaves"]:
                        names[pin] = "(" + leaf_text(cone["leaves"][child]) + ")"
                    elif child in cone["gates"]:
                        names[pin] = wire_name(child, cone, index)
                    else:
                        names[pin] = child
                wires[name] = verilog_function(cell.functions[self.ref.driver[current][2]], names)
                stack.pop()
            return wire_name(net, cone, index)

        def wire_name(net, cone, index):
            number = numbers.setdefault(net, len(numbers))
            return f"w_{number}_{index}" if net in cone["affected"] else f"w_{number}"

        def text(expression, index):
            if expression[0] == "const":
                return f"1'b{expression[1]}"
            if expression[0] == "not":
                return "~(" + text(expression[1], index) + ")"
            if expression[0] == "or":
                return "(" + ") | (".join(text(part, index) for part in expression[1:]) + ")"
            if expression[0] == "and":
                return "(" + ") & (".join(text(part, index) for part in expression[1:]) + ")"
            if expression[0] == "leaf":
                return leaf_text(expression[1])
            if expression[0] == "mux":
                select = text(expression[1], index)
                return f"(({select}) & ({text(expression[2], index)})) | (~({select}) & ({text(expression[3], index)}))"
            return net_text(expression[1]["root"], expression[1], index)

        results = []
        for index, output in enumerate(self.outputs):
            result = text(output["expression"], index)
            if output["role"] == "data" and self.flops[output["flop"]]["invert"]:
                result = f"~({result})"
            results.append(result)

        # outputs that are an input as it stands need no cell
        self.aliases = {}
        for index, result in enumerate(results):
            bare = result.strip("() ")
            if re.fullmatch(r"in_\d+|1'b[01]", bare):
                self.aliases[index] = bare
        kept = [index for index in range(len(results)) if index not in self.aliases]
        ports = list(self.inputs.values()) + [f"out_{index}" for index in kept]
        with open(path, "w") as handle:
            handle.write(f"module eco_cone ({', '.join(ports)});\n")
            for name in self.inputs.values():
                handle.write(f"  input {name};\n")
            for index in kept:
                handle.write(f"  output out_{index};\n")
            for name in wires:
                handle.write(f"  wire {name};\n")
            for name, expression in wires.items():
                handle.write(f"  assign {name} = {expression};\n")
            for index in kept:
                handle.write(f"  assign out_{index} = {results[index]};\n")
            handle.write("endmodule\n")
        return len(wires)


# exact checks by a solver, where random values can miss a rare case

def liberty_terms(text):
    position = 0
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(items) and items[position] in ("+", "^"):
            operator = items[position]
            position += 1
            right = product()
            terms = [("or" if operator == "+" else "xor", terms[0] if len(terms) == 1 else terms, right)]
        return terms[0]

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(items) and (items[position] == "*" or items[position] not in ("+", "^", ")")):
            if items[position] == "*":
                position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and",) + tuple(factors)

    def factor():
        nonlocal position
        item = items[position]
        position += 1
        if item == "!":
            return ("not", factor())
        if item == "(":
            inner = expression()
            position += 1
            return inner
        if item in ("0", "1"):
            return ("const", item == "1")
        return ("pin", item)

    return expression()


class Solver:
    def __init__(self, limit=40000):
        self.limit = limit
        self.calls = 0
        self.undecided = 0

    def source_key(self, design, net):
        kind, name, pin = design.driver.get(net, (None, None, None))
        if net in ("1'b0", "1'b1"):
            return ("const", net == "1'b1")
        if kind is None:
            return ("var", "undriven " + net, False)
        if kind == "port":
            if name in HELD_INPUTS:
                return ("const", bool(HELD_INPUTS[name]))
            return ("var", "port " + name, False)
        instance = design.netlist.instances[name]
        function = design.cells[instance.master].functions.get(pin, "")
        if "IQN" in function and "IQ" not in function.replace("IQN", ""):
            return ("var", "state " + instance.name, True)
        if function.strip() == "IQ":
            return ("var", "state " + instance.name, False)
        return ("var", "output " + instance.name + " " + pin, False)

    # one side of a check: the SMT definitions of a net, with nets held at a value
    def encode(self, design, net, overrides, prefix, lines, variables):
        names = {}
        stack = [net]
        count = 0
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            if current in overrides:
                names[current] = "true" if overrides[current] else "false"
                stack.pop()
                continue
            kind, name, pin = design.driver.get(current, (None, None, None))
            if kind == "assign":
                if name in names:
                    names[current] = names[name]
                    stack.pop()
                else:
                    stack.append(name)
                continue
            instance = design.netlist.instances[name] if kind == "cell" else None
            if instance is None or not design.is_combinational(instance):
                key = self.source_key(design, current)
                if key[0] == "const":
                    names[current] = "true" if key[1] else "false"
                else:
                    variable = "v" + hashlib.md5(key[1].encode()).hexdigest()[:16]
                    variables.add(variable)
                    names[current] = f"(not {variable})" if key[2] else variable
                stack.pop()
                continue
            cell = design.cells[instance.master]
            children = [instance.pins.get(input_pin, "1'b0") for input_pin in cell.inputs()]
            pending = [child for child in children if child not in names]
            if pending:
                stack.extend(pending)
                continue
            count += 1
            if count > self.limit:
                return None
            pins = dict(zip(cell.inputs(), (names[child] for child in children)))

            def smt(term):
                if term[0] == "pin":
                    return pins[term[1]]
                if term[0] == "const":
                    return "true" if term[1] else "false"
                if term[0] == "not":
                    return f"(not {smt(term[1])})"
                if term[0] == "xor":
                    return f"(xor {smt(term[1])} {smt(term[2])})"
                return f"({term[0]} {' '.join(smt(part) for part in term[1:])})"

            label = f"{prefix}{len(lines)}"
            lines.append(f"(define-fun {label} () Bool {smt(liberty_terms(cell.functions[pin]))})")
            names[current] = label
            stack.pop()
        return names[net]

    # True when the claim can never fail, False when it can, None when it is too large to judge
    def never(self, parts, claim):
        lines = []
        variables = set()
        terms = []
        for index, (design, net, overrides) in enumerate(parts):
            term = self.encode(design, net, overrides or {}, f"d{index}_", lines, variables)
            if term is None:
                self.undecided += 1
                return None
            terms.append(term)
        text = "".join(f"(declare-const {variable} Bool)\n" for variable in sorted(variables))
        text += "\n".join(lines) + "\n"
        text += f"(assert {claim(*terms)})\n(check-sat)\n"
        self.calls += 1
        result = subprocess.run(["z3", "-in", "-T:60"], input=text, capture_output=True, text=True)
        answer = result.stdout.strip().split("\n")[0] if result.stdout else ""
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        self.undecided += 1
        return None


# the synthesized new logic onto named spare cells, and the edits that connect it

class Assignment:
    def __init__(self, planner, mapped, buffer_limit):
        self.planner = planner
        self.base = planner.base
        self.mapped = mapped
        self.buffer_limit = buffer_limit
        self.edits = []
        self.created = []
        self.rows = []
        self.net_count = 0

    def new_net(self):
        name = f"eco_{self.net_count}"
        self.net_count += 1
        self.created.append(name)
        return name

    def spare_place(self, name):
        return self.planner.spares[name].place

    def nearest_spare(self, kind, place, domain=None):
        choices = [spare for spare in self.planner.spares.values()
                   if spare.kind == kind and not spare.used
                   and (domain is None or self.planner.clusters[spare.cluster]["domain"] == domain)]
        if not choices:
            fail(f"no spare {kind} is left")
        return min(choices, key=lambda spare: (distance(spare.place, place), spare.name))

    def run(self):
        planner = self.planner
        cells = planner.cells
        instances = list(self.mapped.instances.values())

        # buffers of the synthesized logic are wires here
        alias = {}
        for instance in instances:
            if kind_of(instance.master) in ("BUF", "HB"):
                alias[instance.pins["Y"]] = instance.pins["A"]
            elif kind_of(instance.master) in ("TIELO", "TIEHI"):
                alias[list(instance.pins.values())[0]] = "1'b1" if kind_of(instance.master) == "TIEHI" else "1'b0"
        for left, right in self.mapped.assigns:
            alias[left] = right

        def resolve(net):
            for _ in range(100):
                if net not in alias:
                    return net
                net = alias[net]
            fail(f"loop of buffers at {net} in the synthesized logic")

        logic = [instance for instance in instances if kind_of(instance.master) not in ("BUF", "HB", "TIELO", "TIEHI")]
        inputs = {name: net for net, name in planner.inputs.items()}

        # what each output feeds
        consumers = collections.defaultdict(list)
        for index, output in enumerate(planner.outputs):
            name = f"out_{index}"
            if index in planner.aliases:
                source = planner.aliases[index]
            else:
                source = resolve(name)
            output["source"] = source
            if output["role"] == "point":
                target = output["target"]
                consumers[source].append(("point", target))
            elif output["role"] == "data":
                flop = planner.flops[output["flop"]]
                consumers[source].append(("pin", flop["spare"], "D", self.spare_place(flop["spare"])))
            else:
                group = planner.groups[output["group"]]
                for cluster in group["clusters"]:
                    gate = planner.clusters[cluster]["gate"]
                    consumers[source].append(("pin", gate, "ENA", self.spare_place(gate)))

        # nets of the new logic: base nets for inputs, new nets for cell outputs, except an output
        # that drives a port net in place of the old driver
        net_of = {}
        for name, net in inputs.items():
            net_of[name] = net
        drivers = {}
        for instance in logic:
            cell = cells[instance.master]
            for pin in cell.outputs():
                drivers[resolve(instance.pins[pin])] = (instance, pin)
        for source, users in consumers.items():
            drive = [user for user in users if user[0] == "point" and user[1]["mode"] == "drive"]
            if drive:
                if source not in drivers or len(drive) > 1:
                    fail(f"port net {drive[0][1]['net']} needs a cell of its own in the new logic")
                net_of[source] = drive[0][1]["net"]

        # places: inputs at their drivers, outputs at their users, cells between them
        anchor = {}
        for name, net in inputs.items():
            place = planner.net_place(net)
            if place is None and net in [flop["spare_output"] for flop in planner.flops.values()]:
                place = self.spare_place([flop["spare"] for flop in planner.flops.values() if flop["spare_output"] == net][0])
            if place:
                anchor[name] = place
        users_of = collections.defaultdict(list)
        for source, users in consumers.items():
            for user in users:
                users_of[source].append(user[1]["place"] if user[0] == "point" else user[3])
        neighbours = collections.defaultdict(set)
        on_net = collections.defaultdict(set)
        for instance in logic:
            for pin, net in instance.pins.items():
                neighbours[instance.name].add(resolve(net))
                on_net[resolve(net)].add(instance.name)
        position = {}
        for _ in range(40):
            for instance in logic:
                points = []
                for net in neighbours[instance.name]:
                    if net in anchor:
                        points.append(anchor[net])
                    points.extend(users_of.get(net, []))
                    points.extend(position[other] for other in on_net[net] if other != instance.name and other in position)
                if points:
                    position[instance.name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # each cell onto the nearest free spare of its kind, inputs first
        order = sorted(logic, key=lambda instance: (-len([net for net in neighbours[instance.name] if net in anchor]), instance.name))
        self.spare_of = {}
        for instance in order:
            place = position.get(instance.name)
            if place is None:
                fail(f"cell {instance.name} of the new logic touches nothing placed")
            spare = self.nearest_spare(kind_of(instance.master), place)
            spare.used = True
            self.spare_of[instance.name] = spare
        for instance in logic:
            for pin in cells[instance.master].outputs():
                net = resolve(instance.pins[pin])
                if net not in net_of:
                    net_of[net] = self.new_net()

        def actual(net):
            net = resolve(net)
            if net in ("1'b0", "1'b1"):
                return net
            if net not in net_of:
                fail(f"net {net} of the new logic has no driver")
            return net_of[net]

        self.connections = collections.defaultdict(list)
        tie = {}

        def tie_net(level, place):
            cluster = min(planner.clusters, key=lambda name: distance(planner.clusters[name]["place"], place))
            return planner.clusters[cluster]["high" if level == "1'b1" else "low"]

        def connect(instance, pin, net, place):
            old = self.base.netlist.instances[instance].pins.get(pin) if instance in self.base.netlist.instances else None
            if net in ("1'b0", "1'b1"):
                net = tie_net(net, place)
            if old == net:
                return
            if old:
                self.edits.append(("disconnect", instance, pin, old))
            self.edits.append(("connect", instance, pin, net))
            self.connections[net].append((instance, pin, place))

        # spare cells of the logic
        for instance in logic:
            spare = self.spare_of[instance.name]
            for pin in cells[instance.master].inputs():
                connect(spare.name, pin, actual(instance.pins[pin]), spare.place)
            for pin in cells[instance.master].outputs():
                connect(spare.name, pin, actual(instance.pins[pin]), spare.place)

        # outputs into the base, the spare flip-flops and their clock gates
        for source, users in consumers.items():
            net = actual(source)
            for user in users:
                if user[0] == "point":
                    target = user[1]
                    if target["mode"] == "drive":
                        self.edits.append(("disconnect", target["instance"], target["pin"], target["net"]))
                    else:
                        connect(target["instance"], target["pin"], net, target["place"])
                else:
                    connect(user[1], user[2], net, user[3])

        self.buffer_long_nets()
        self.write_rows()
        self.find_unread()

    # base cells whose outputs nothing reads once the list is applied
    def find_unread(self):
        loads = {net: set((entry[1], entry[2]) for entry in entries)
                 for net, entries in self.base.loads.items()}
        for edit in self.edits:
            if edit[0] == "disconnect" and not self.is_driver(edit[1], edit[2]):
                loads.get(edit[3], set()).discard((edit[1], edit[2]))
            elif edit[0] == "connect" and not self.is_driver(edit[1], edit[2]):
                loads.setdefault(edit[3], set()).add((edit[1], edit[2]))
        self.unread = []
        frontier = [edit[3] for edit in self.edits if edit[0] == "disconnect"]
        gone = set()
        while frontier:
            net = frontier.pop()
            kind, name, pin = self.base.driver.get(net, (None, None, None))
            if kind != "cell" or name in gone or name in self.planner.spares or loads.get(net):
                continue
            instance = self.base.netlist.instances[name]
            cell = self.base.cells[instance.master]
            if cell.sequential or any(loads.get(instance.pins.get(output)) for output in cell.outputs()):
                continue
            gone.add(name)
            self.unread.append(name)
            for input_pin in cell.inputs():
                net = instance.pins.get(input_pin)
                if net:
                    loads.get(net, set()).discard((name, input_pin))
                    frontier.append(net)

    # spare buffers on new loads far from their driver, where a free buffer shortens the longest
    # stretch of wire by a quarter or more
    def buffer_long_nets(self):
        planner = self.planner
        self.buffers = []
        for net in list(self.connections):
            loads = [(instance, pin, place) for instance, pin, place in self.connections[net] if not self.is_driver(instance, pin)]
            source = self.driver_place(net)
            if source is None or not loads:
                continue
            far = [load for load in loads if distance(load[2], source) > self.buffer_limit]
            if not far:
                continue
            longest = max(distance(load[2], source) for load in far)
            free = [spare for spare in planner.spares.values() if spare.kind == "BUF" and not spare.used]
            if not free:
                planner.notes.append(f"no spare buffer is left for net {net}")
                continue
            strength = max(self.drive_of(spare.master) for spare in free)

            def stretch(spare):
                return max([distance(source, spare.place)] + [distance(spare.place, load[2]) for load in far])

            buffer = min((spare for spare in free if self.drive_of(spare.master) == strength),
                         key=lambda spare: (stretch(spare), spare.name))
            if stretch(buffer) > 0.75 * longest:
                planner.notes.append(f"net {net} runs {longest:.0f} um to a new load, and no free buffer shortens it")
                continue
            buffer.used = True
            output = self.new_net()
            instance = self.base.netlist.instances[buffer.name]
            old = instance.pins.get("A")
            if old:
                self.edits.append(("disconnect", buffer.name, "A", old))
            self.edits.append(("connect", buffer.name, "A", net))
            self.edits.append(("connect", buffer.name, "Y", output))
            self.connections[net] = [entry for entry in self.connections[net] if entry not in far]
            self.connections[net].append((buffer.name, "A", buffer.place))
            self.connections[output].append((buffer.name, "Y", buffer.place))
            for instance_name, pin, place in far:
                self.edits = [edit for edit in self.edits if not (edit[0] == "connect" and edit[1] == instance_name and edit[2] == pin)]
                self.edits.append(("connect", instance_name, pin, output))
                self.connections[output].append((instance_name, pin, place))
            self.buffers.append((buffer.name, net, output))

    def drive_of(self, master):
        match = re.search(r"x(\d+)", master)
        return int(match.group(1)) if match else 0

    def is_driver(self, instance, pin):
        master = self.base.netlist.instances[instance].master
        return self.base.cells[master].pins.get(pin) == "output"

    def driver_place(self, net):
        for instance, pin, place in self.connections.get(net, []):
            if self.is_driver(instance, pin):
                return place
        return self.planner.net_place(net)

    # every pin of the net and where it stands, the new ones and those already on it
    def pins_of(self, net):
        pins = {(instance, pin): place for instance, pin, place in self.connections.get(net, [])}
        if not net.startswith("eco_"):
            removed = {(edit[1], edit[2]) for edit in self.edits if edit[0] == "disconnect" and edit[3] == net}
            for kind, name, pin in self.base.driver.get(net, (None, None, None)), *self.base.loads.get(net, []):
                if kind == "cell" and (name, pin) not in removed and name in self.planner.places:
                    pins.setdefault((name, pin), self.planner.instance_place(name))
                elif kind == "port" and name in self.planner.port_places:
                    pins.setdefault(("port", name), self.planner.port_places[name])
        return pins

    def write_rows(self):
        planner = self.planner
        roles = {}
        for name, spare in self.spare_of.items():
            roles[spare.name] = "logic"
        for flop in planner.flops.values():
            roles[flop["spare"]] = flop["name"]
        for group in planner.groups:
            for cluster in group["clusters"]:
                roles[planner.clusters[cluster]["gate"]] = "enable of " + ", ".join(flop["name"] for flop in group["flops"] if flop["cluster"] == cluster)
        for buffer, net, output in self.buffers:
            roles[buffer] = f"buffer of {net}"
        nets = collections.defaultdict(set)
        for edit in self.edits:
            if edit[0] == "connect":
                nets[edit[1]].add(edit[3])
        for name in sorted(roles):
            spare = planner.spares[name]
            place = spare.place
            farthest = 0.0
            touched = set(nets[name])
            instance = self.base.netlist.instances[name]
            if spare.kind == "SDFH":
                touched.add(instance.pins.get("QN"))
            for net in touched:
                own = [pin for pin, value in instance.pins.items() if value == net] + \
                      [edit[2] for edit in self.edits if edit[0] == "connect" and edit[1] == name and edit[3] == net]
                driving = any(self.base.cells[instance.master].pins.get(pin) == "output" for pin in own)
                if driving:
                    # the new loads of what it drives
                    for other, pin, where in self.connections.get(net, []):
                        if other != name:
                            farthest = max(farthest, distance(place, where))
                else:
                    where = self.driver_place(net)
                    if where:
                        farthest = max(farthest, distance(place, where))
            self.rows.append((name, spare.kind, spare.cluster, planner.clusters[spare.cluster]["domain"],
                              round(farthest, 1), roles[name]))


# change list and record

def write_changes(path, assignment, planner, plain_bits):
    def name(text):
        return def_name(text, plain_bits)

    with open(path, "w") as handle:
        handle.write(f"# {len(assignment.created)} new nets, {sum(1 for edit in assignment.edits if edit[0] == 'connect')} connections, "
                     f"{len(assignment.rows)} spare cells\n")
        for net in assignment.created:
            handle.write(f"create_net {net}\n")
        for edit in assignment.edits:
            handle.write(" ".join([edit[0], name(edit[1]), edit[2], name(edit[3])]) + "\n")


def write_table(path, assignment):
    with open(path, "w") as handle:
        handle.write("instance\tkind\tcluster\tdomain\tdistance_um\tfor\n")
        for row in assignment.rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


# the netlist edit

def read_changes(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(" ")
            if words[0] == "create_net" and len(words) == 2:
                edits.append(("create_net", words[1].replace("\\", "")))
            elif words[0] in ("connect", "disconnect") and len(words) == 4:
                edits.append((words[0], words[1].replace("\\", ""), words[2], words[3].replace("\\", "")))
            else:
                fail(f"{path}:{number}: unread line {line!r}")
    return edits


def verilog_name(name, buses):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def apply_changes(netlist_path, changes_path, output_path):
    netlist = read_verilog(netlist_path)
    edits = read_changes(changes_path)
    pins = {name: dict(instance.pins) for name, instance in netlist.instances.items()}
    created = []
    known = set()
    for instance in netlist.instances.values():
        known.update(instance.pins.values())
    known.update(netlist.ports)
    for edit in edits:
        if edit[0] == "create_net":
            if edit[1] in known:
                fail(f"net {edit[1]} exists already")
            known.add(edit[1])
            created.append(edit[1])
            continue
        action, instance, pin, net = edit
        if instance not in pins:
            fail(f"no instance {instance}")
        if action == "disconnect":
            if pins[instance].get(pin) != net:
                fail(f"{instance}/{pin} is on {pins[instance].get(pin)}, not {net}")
            pins[instance][pin] = None
        else:
            if pins[instance].get(pin) is not None:
                fail(f"{instance}/{pin} is still on {pins[instance][pin]}")
            if net not in known:
                fail(f"no net {net}")
            pins[instance][pin] = net
    changed = {name for name, connections in pins.items() if connections != netlist.instances[name].pins}

    # the rest of the file stays as written; changed instances are written again
    with open(netlist_path) as handle:
        text = handle.read()
    output = []
    position = 0
    pattern = re.compile(r"^ *([A-Za-z_][A-Za-z0-9_]*) +(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) *\(", re.M)
    for match in pattern.finditer(text):
        name = match.group(2).strip()
        if name.startswith("\\"):
            name = name[1:]
        if name not in changed:
            continue
        end = text.index(";", match.end())
        output.append(text[position:match.start()])
        connections = []
        for pin, net in pins[name].items():
            if net is None:
                continue
            bus = re.fullmatch(r"(.*)\[(\d+)\]", pin)
            if bus and any(other.startswith(bus.group(1) + "[") for other in pins[name] if other != pin):
                fail(f"bus pin {name}/{pin} cannot be rewired here")
            connections.append(f".{pin}({verilog_name(net, netlist.buses)})")
        output.append(f" {netlist.instances[name].master} {verilog_name(name, {}).strip()} ({', '.join(connections)});")
        position = end + 1
    output.append(text[position:])
    result = "".join(output)
    declarations = "".join(f" wire {net};\n" for net in created)
    first = result.index("\n", result.index(" wire ")) + 1 if " wire " in result else result.index(";") + 2
    result = result[:first] + declarations + result[first:]
    with open(output_path, "w") as handle:
        handle.write(result)
    print(f"{len(changed)} instances rewired, {len(created)} nets added")


def rename_registers(netlist_path, registers_path, output_path):
    names = {}
    with open(registers_path) as handle:
        for line in handle.readlines()[1:]:
            register, spare, _ = line.rstrip("\n").split("\t")
            names["\\" + register + " "] = spare + " "
    with open(netlist_path) as handle:
        text = handle.read()
    found = 0
    for old, new in names.items():
        count = text.count(" " + old + " (")
        if count != 1:
            fail(f"register {old.strip()} is written {count} times in {netlist_path}")
        text = text.replace(" " + old + " (", " " + new + " (")
        found += count
    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"{found} registers named as their spares")


# command line

def libraries(args):
    paths = []
    for item in args.lib:
        paths.extend(item.split(","))
    return paths


def main():
    parser = argparse.ArgumentParser(description="change list of a metal-only ECO onto spare cells")
    commands = parser.add_subparsers(dest="command", required=True)
    derive = commands.add_parser("derive")
    derive.add_argument("--reference", required=True, help="netlist of the patched RTL")
    derive.add_argument("--base", required=True, help="final netlist of the base")
    derive.add_argument("--def", dest="def_file", required=True, help="final DEF of the base")
    derive.add_argument("--lib", action="append", required=True)
    derive.add_argument("--lef", action="append", default=[])
    derive.add_argument("--out", required=True, help="folder for the cone, the change list and the table")
    derive.add_argument("--remap", required=True,
                        help="command that synthesizes CONE.v onto the masters given: it gets the cone, "
                             "the netlist to write and the masters joined by commas")
    derive.add_argument("--ignore-port", action="append", default=[])
    derive.add_argument("--buffer-limit", type=float, default=60.0, help="um from a driver to a new load")
    derive.add_argument("--same-polarity", action="store_true")
    rename = commands.add_parser("rename", help="the reference netlist with its new registers named as their spares")
    rename.add_argument("--netlist", required=True)
    rename.add_argument("--registers", required=True)
    rename.add_argument("--out", required=True)
    apply = commands.add_parser("apply")
    apply.add_argument("--netlist", required=True)
    apply.add_argument("--changes", required=True)
    apply.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "apply":
        apply_changes(args.netlist, args.changes, args.out)
        return
    if args.command == "rename":
        rename_registers(args.netlist, args.registers, args.out)
        return

    os.makedirs(args.out, exist_ok=True)
    cells = read_liberty(libraries(args))
    read_lef_widths(args.lef, cells)
    reference = Design(read_verilog(args.reference), cells, "reference")
    base_netlist = read_verilog(args.base)
    base = Design(base_netlist, cells, "base")
    places, port_places = read_def(args.def_file)
    spares, clusters = read_spares(base, places, cells)
    print(f"base: {len(spares)} spare cells in {len(clusters)} clusters "
          + ", ".join(f"{domain} {count}" for domain, count in sorted(collections.Counter(info['domain'] for info in clusters.values()).items(), key=str)))
    planner = Planner(reference, base, places, port_places, cells, spares, clusters, args.ignore_port)
    planner.alternate = not args.same_polarity
    planner.plan()
    print(f"changed inputs of base cells and ports: {len(planner.points)}; new flip-flops: {len(planner.flops)} "
          f"in {len(planner.groups)} enable groups; registers gone: {len(planner.removed)}")
    cone = os.path.join(args.out, "cone.v")
    mapped = os.path.join(args.out, "cone_mapped.v")
    planner.write_cone(cone)
    masters = sorted({spare.master for spare in spares.values()
                      if spare.kind in LOGIC_KINDS + BUFFER_KINDS + ["TIELO", "TIEHI"]})
    status = subprocess.run(args.remap.split() + [cone, mapped, ",".join(masters)]).returncode
    if status != 0 or not os.path.exists(mapped):
        fail("synthesis of the new logic failed")
    assignment = Assignment(planner, read_verilog(mapped), args.buffer_limit)
    assignment.run()
    plain_bits = set(base_netlist.ports)
    for instance in base_netlist.instances.values():
        plain_bits.update(net for net in instance.pins.values() if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", net)
                          and net.split("[")[0] in base_netlist.buses)
    write_changes(os.path.join(args.out, "changes.txt"), assignment, planner, plain_bits)
    write_table(os.path.join(args.out, "spares.tsv"), assignment)
    with open(os.path.join(args.out, "registers.tsv"), "w") as handle:
        handle.write("register\tspare\tcomplement\n")
        for flop in planner.flops.values():
            handle.write(f"{flop['name']}\t{flop['spare']}\t{flop['invert']}\n")
    with open(os.path.join(args.out, "unread.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in assignment.unread))
    print(f"base cells left unread by the change: {len(assignment.unread)}")
    kinds = collections.Counter(row[1] for row in assignment.rows)
    print("spares used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if assignment.rows:
        print(f"farthest pin of a used spare: {max(row[4] for row in assignment.rows)} um")
    print(f"solver checks: {planner.solver.calls}, undecided: {planner.solver.undecided}")
    for note in planner.notes:
        print("note: " + note)


if __name__ == "__main__":
    main()
