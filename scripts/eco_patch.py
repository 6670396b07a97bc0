#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Functional patch from a resynthesized netlist
# ============================================================================

import argparse
import gzip
import hashlib
import json
import re
import sys
import time
from collections import defaultdict

WIDTH      = 512
MASK       = (1 << WIDTH) - 1
PATCH_SEED = "eco-patch"
CHECK_SEED = "eco-check"
CONST0     = "1'b0"
CONST1     = "1'b1"
PORT       = ""
SCAN_PINS  = {"SE", "SI"}
SCAN_PORTS = ["scan_out"]
NEW_CELL   = "eco_cell_{}"
NEW_NET    = "eco_net_{}"
TCL_UNSAFE = re.compile(r"[{}\\\s]")

TOKEN        = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT      = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}
LIBERTY_LINE = re.compile(r"\s*(cell|pin|bus|ff|latch|statetable|direction|function|clock|clock_gate_enable_pin"
                          r"|clock_gating_integrated_cell)\s*([(:])\s*(?:\"([^\"]*)\"|([^;)]*))")
LIBERTY_KEYS = ("cell", "pin", "bus", "ff", "latch", "statetable", "direction", "function", "clock")


class PatchError(Exception):
    pass


def pattern(seed, key):
    digest = hashlib.shake_256(f"{seed}|{key}".encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "big")


def base_pin(pin):
    return pin.split("[", 1)[0]


def rounded(value):
    return None if value is None else round(value, 3)


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.expressions = {}
        self.clocks = set()
        self.enables = set()
        self.sequential = False
        self.clock_gate = False
        self.kind = None
        self.functions = {}

    def direction(self, pin):
        return self.directions.get(base_pin(pin))

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


class Expression:
    """Liberty function text to a Python expression over the argument tuple."""

    def __init__(self, text, pins):
        self.items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", text)
        self.position = 0
        self.pins = pins
        self.used = []
        self.code = self.disjunction()
        if self.position != len(self.items):
            raise PatchError(f"cannot read function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction(self):
        terms = [self.unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", "^", ")"):
                break
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.position += 1
            return f"(MASK ^ {self.unary()})"
        term = self.primary()
        while self.peek() == "'":
            self.position += 1
            term = f"(MASK ^ {term})"
        return term

    def primary(self):
        token = self.peek()
        self.position += 1
        if token == "(":
            term = self.disjunction()
            if self.peek() != ")":
                raise PatchError("unbalanced parentheses in a function")
            self.position += 1
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if token not in self.pins:
            raise KeyError(token)
        if token not in self.used:
            self.used.append(token)
        return f"v{self.used.index(token)}"


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.lstrip()
                if not stripped.startswith(LIBERTY_KEYS):
                    continue
                match = LIBERTY_LINE.match(stripped)
                if not match:
                    continue
                key = match.group(1)
                value = (match.group(3) if match.group(3) is not None else match.group(4)).strip()
                if key == "cell":
                    master = masters[value] = Master(value)
                    pin = None
                elif master is None:
                    continue
                elif key in ("pin", "bus"):
                    pin = value
                elif key in ("ff", "latch", "statetable"):
                    master.sequential = True
                elif key == "clock_gating_integrated_cell":
                    master.clock_gate = True
                elif pin is None:
                    continue
                elif key == "direction":
                    master.directions[pin] = value
                elif key == "function":
                    master.expressions[pin] = value
                elif key == "clock" and value == "true":
                    master.clocks.add(pin)
                elif key == "clock_gate_enable_pin" and value == "true":
                    master.enables.add(pin)
    for master in masters.values():
        classify(master)
    return masters


def infer_macros(library, netlists):
    """Masters without a Liberty cell, read as macros; a pin is an input where
    any instance has it on a net that something else drives."""
    found = defaultdict(dict)
    for netlist in netlists:
        driven = {netlist.port_net[bit] for bit in netlist.inputs}
        for cell in netlist.cells.values():
            master = library.get(cell.master)
            if master:
                driven.update(net for pin, net in cell.pins.items() if master.direction(pin) == "output")
        for cell in netlist.cells.values():
            if cell.master in library:
                continue
            pins = found[cell.master]
            for pin, net in cell.pins.items():
                if net in driven or net in (CONST0, CONST1):
                    pins[base_pin(pin)] = "input"
                else:
                    pins.setdefault(base_pin(pin), "output")
    for name, pins in found.items():
        master = library[name] = Master(name)
        master.directions = pins
        master.kind = "macro"
    return sorted(found)


def classify(master):
    master.directions = {pin: direction for pin, direction in master.directions.items() if direction != "internal"}
    if master.clock_gate:
        master.kind = "clock_gate"
        return
    if master.sequential:
        master.kind = "register"
        return
    inputs = [pin for pin, direction in master.directions.items() if direction == "input"]
    try:
        for pin in master.outputs():
            expression = Expression(master.expressions[pin], inputs)
            arguments = "".join(f"v{index}, " for index in range(len(expression.used)))
            function = eval(f"lambda {arguments}MASK=MASK: {expression.code}", {"MASK": MASK})
            master.functions[pin] = (function, expression.used)
        master.kind = "gate" if master.functions else "macro"
    except KeyError:
        master.functions = {}
        master.kind = "macro"


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.pinless = 0


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    with open(path) as handle:
        items = TOKEN.findall(COMMENT.sub(" ", handle.read()))
    modules = {}
    position = 0

    def fail(message):
        context = " ".join(items[max(0, position - 8):position + 8])
        raise PatchError(f"{path}: {message} near '{context}'")

    def expect(value):
        nonlocal position
        if items[position] != value:
            fail(f"expected '{value}'")
        position += 1

    def parse_range():
        nonlocal position
        if items[position] != "[":
            return None
        high, low = int(items[position + 1]), int(items[position + 3])
        if items[position + 2] != ":" or items[position + 4] != "]":
            fail("unreadable range")
        position += 5
        return (high, low)

    def parse_expression():
        nonlocal position
        token = items[position]
        if token == "{":
            position += 1
            parts = []
            while True:
                parts.append(parse_expression())
                token = items[position]
                position += 1
                if token == "}":
                    return ("concat", parts)
                if token != ",":
                    fail(f"unexpected '{token}' in a concatenation")
        if "'" in token:
            position += 1
            return ("const", token)
        if token in (")", ","):
            return ("open",)
        name = unescape(token)
        position += 1
        if items[position] == "[":
            high = int(items[position + 1])
            if items[position + 2] == ":":
                low = int(items[position + 3])
                position += 5
                return ("part", name, high, low)
            position += 3
            return ("bit", name, high)
        return ("name", name)

    def parse_declaration(module, keyword):
        nonlocal position
        while items[position] in ("wire", "reg", "signed"):
            position += 1
        width = parse_range()
        while True:
            name = unescape(items[position])
            position += 1
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if width:
                module.ranges[name] = width
            if items[position] != ",":
                return
            position += 1
            if items[position] in DECLARATIONS:
                return

    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(unescape(items[position + 1]))
        modules[module.name] = module
        position += 2

        # Header, plain or with declarations
        if items[position] == "(":
            position += 1
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                elif items[position] in DECLARATIONS:
                    keyword = items[position]
                    position += 1
                    start = len(module.directions)
                    parse_declaration(module, keyword)
                    module.ports.extend(list(module.directions)[start:])
                else:
                    module.ports.append(unescape(items[position]))
                    position += 1
            position += 1
        expect(";")

        # Body
        while items[position] != "endmodule":
            keyword = items[position]
            if keyword in DECLARATIONS:
                position += 1
                parse_declaration(module, keyword)
                expect(";")
            elif keyword == "assign":
                position += 1
                while True:
                    left = parse_expression()
                    expect("=")
                    module.assigns.append((left, parse_expression()))
                    if items[position] != ",":
                        break
                    position += 1
                expect(";")
            else:
                master = unescape(keyword)
                position += 1
                if items[position] == "#":
                    fail(f"parameters on {master} are not read")
                while True:
                    name = unescape(items[position])
                    position += 1
                    expect("(")
                    pins = {}
                    while items[position] != ")":
                        if items[position] == ",":
                            position += 1
                            continue
                        if items[position] != ".":
                            fail(f"{name} is connected by position")
                        pin = unescape(items[position + 1])
                        position += 2
                        expect("(")
                        pins[pin] = parse_expression()
                        expect(")")
                    position += 1
                    if pins:
                        module.instances.append((master, name, pins))
                    else:
                        module.pinless += 1
                    if items[position] != ",":
                        break
                    position += 1
                expect(";")
        position += 1
    return modules


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Aliases:
    """Nets joined by assigns; a constant, then a port, then a top-level name is kept."""

    def __init__(self, ports):
        self.parent = {}
        self.ports = ports

    def find(self, net):
        parent = self.parent
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if self.preference(second) < self.preference(first):
            first, second = second, first
        self.parent[second] = first

    def preference(self, net):
        if net in (CONST0, CONST1):
            return 0
        if net in self.ports:
            return 1
        return 2 if "/" not in net else 3


def bits(expression, module, prefix):
    """Net names of an expression, most significant bit first."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(part, module, prefix)]
    if kind == "const":
        size, value = expression[1].split("'")
        value = value.lstrip("sS")
        radix, digits = value[0].lower(), value[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise PatchError(f"constant {expression[1]} holds x or z")
        number = int(digits, {"b": 2, "o": 8, "h": 16, "d": 10}[radix])
        width = int(size) if size else 32
        return [CONST1 if (number >> index) & 1 else CONST0 for index in reversed(range(width))]
    if kind == "open":
        return []
    if kind == "bit":
        return [f"{prefix}{expression[1]}[{expression[2]}]"]
    if kind == "part":
        high, low = expression[2], expression[3]
    elif expression[1] in module.ranges:
        high, low = module.ranges[expression[1]]
    else:
        return [prefix + expression[1]]
    step = -1 if high >= low else 1
    return [f"{prefix}{expression[1]}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.port_net = {}
        self.pinless = 0

    def copy(self):
        other = Netlist(self.path)
        other.cells = dict(self.cells)
        other.inputs = self.inputs
        other.outputs = self.outputs
        other.port_net = self.port_net
        other.pinless = self.pinless
        return other

    # Drivers, loads, kinds and evaluation order
    def index(self, library):
        self.drivers = {}
        self.loads = defaultdict(list)
        self.kinds = {}
        for bit in self.inputs:
            self.drivers[self.port_net[bit]] = (PORT, bit)
        for cell in self.cells.values():
            master = library.get(cell.master)
            if master is None:
                raise PatchError(f"{self.path}: no Liberty cell for {cell.master} ({cell.name}); "
                                 f"pass its library with --liberty")
            self.kinds[cell.name] = master.kind
            for pin, net in cell.pins.items():
                direction = master.direction(pin)
                if direction is None:
                    raise PatchError(f"{self.path}: {cell.master} has no pin {pin} ({cell.name})")
                if direction == "output":
                    if net in (CONST0, CONST1):
                        raise PatchError(f"{self.path}: output {cell.name}/{pin} is tied to a constant")
                    if net in self.drivers:
                        owner, other = self.drivers[net]
                        raise PatchError(f"{self.path}: net {net} is driven by {cell.name}/{pin} "
                                         f"and by {owner or 'port'}/{other}")
                    self.drivers[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))
        for bit in self.outputs:
            self.loads[self.port_net[bit]].append((PORT, bit))
        self.floating = sorted(net for net, loads in self.loads.items()
                               if net not in self.drivers and net not in (CONST0, CONST1) and loads)

        pending = {}
        ready = []
        users = defaultdict(list)
        for cell in self.cells.values():
            if self.kinds[cell.name] != "gate":
                continue
            count = 0
            for pin, net in cell.pins.items():
                if library[cell.master].directions[base_pin(pin)] == "output":
                    continue
                owner = self.drivers.get(net, (PORT, None))[0]
                if owner != PORT and self.kinds.get(owner) == "gate":
                    users[owner].append(cell.name)
                    count += 1
            pending[cell.name] = count
            if count == 0:
                ready.append(cell.name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(self.order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count > 0)
            raise PatchError(f"{self.path}: combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        return self

    def net_of(self, key):
        """Net of an endpoint or boundary key, 'CELL/PIN' or 'port NAME'."""
        if key.startswith("port "):
            return self.port_net[key[5:]]
        cell, pin = key.rsplit("/", 1)
        return self.cells[cell].pins.get(pin)

    def pins_of(self, net):
        driver = self.drivers.get(net)
        pins = {self.reference(*load) for load in self.loads.get(net, ())}
        if driver:
            pins.add(self.reference(*driver))
        return pins

    @staticmethod
    def reference(owner, pin):
        return f"port {pin}" if owner == PORT else f"{owner}/{pin}"


def read_netlist(path, top):
    modules = read_modules(path)
    if top not in modules:
        raise PatchError(f"{path}: no module {top}")
    netlist = Netlist(path)
    pending = []

    def walk(module, prefix, binding):
        def net(bit):
            if bit in (CONST0, CONST1):
                return bit
            return binding.get(bit) or prefix + bit

        netlist.pinless += module.pinless
        for left, right in module.assigns:
            for first, second in zip(bits(left, module, ""), bits(right, module, "")):
                pending.append((net(first), net(second)))
        for master, name, pins in module.instances:
            path_name = prefix + name
            if master in modules:
                child = modules[master]
                inner_binding = {}
                for pin, expression in pins.items():
                    outer = [net(bit) for bit in bits(expression, module, "")]
                    inner = bits(("name", pin), child, "")
                    for first, second in zip(reversed(outer), reversed(inner)):
                        inner_binding[second] = first
                walk(child, path_name + "/", inner_binding)
                continue
            connections = {}
            for pin, expression in pins.items():
                connected = [net(bit) for bit in bits(expression, module, "")]
                if len(connected) == 1:
                    connections[pin] = connected[0]
                else:
                    for position, bit in enumerate(reversed(connected)):
                        connections[f"{pin}[{position}]"] = bit
            if path_name in netlist.cells:
                raise PatchError(f"{path}: two instances named {path_name}")
            netlist.cells[path_name] = Cell(path_name, master, connections)

    top_module = modules[top]
    walk(top_module, "", {})
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        for bit in bits(("name", port), top_module, ""):
            if direction == "input":
                netlist.inputs.append(bit)
            elif direction == "output":
                netlist.outputs.append(bit)
            else:
                raise PatchError(f"{path}: port {port} is {direction or 'undeclared'}; only inputs and outputs are read")

    # Assigned nets merged
    aliases = Aliases(set(netlist.inputs + netlist.outputs))
    for first, second in pending:
        aliases.join(first, second)
    if pending:
        for cell in netlist.cells.values():
            cell.pins = {pin: aliases.find(net) for pin, net in cell.pins.items()}
    for bit in netlist.inputs + netlist.outputs:
        netlist.port_net[bit] = aliases.find(bit)
    return netlist


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------


def read_placement(path):
    """Cell and port locations in microns, from the COMPONENTS and PINS sections."""
    units = 1000.0
    cells, ports = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name = statement[1].replace("\\", "")
            location = None
            for position, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[position + 1] == "(":
                    location = (int(statement[position + 2]) / units, int(statement[position + 3]) / units)
            if section == "PINS" and "NET" in statement:
                name = statement[statement.index("NET") + 1].replace("\\", "")
            if location:
                (cells if section == "COMPONENTS" else ports)[name] = location
            statement = []
    return cells, ports


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------


def boundary(netlist, library):
    """Outputs of registers, clock gates and macros: 'CELL/PIN' to net."""
    points = {}
    for cell in netlist.cells.values():
        if netlist.kinds[cell.name] == "gate":
            continue
        master = library[cell.master]
        for pin, net in cell.pins.items():
            if master.direction(pin) == "output":
                points[f"{cell.name}/{pin}"] = net
    return points


def endpoints(netlist, library):
    """Register data pins, clock gate enables, macro inputs and driven output ports."""
    points = {}
    for cell in netlist.cells.values():
        kind = netlist.kinds[cell.name]
        if kind == "gate":
            continue
        master = library[cell.master]
        for pin, net in cell.pins.items():
            name = base_pin(pin)
            if master.directions[name] == "output" or name in master.clocks:
                continue
            if kind == "clock_gate" and name not in master.enables:
                continue
            if kind == "register" and name in SCAN_PINS:
                continue
            points[f"{cell.name}/{pin}"] = net
    for bit in netlist.outputs:
        net = netlist.port_net[bit]
        if net in netlist.drivers or net in (CONST0, CONST1):
            points[f"port {bit}"] = net
    return points


def simulate(netlist, library, seed, holds):
    values = {CONST0: 0, CONST1: MASK}
    for net in netlist.floating:
        values[net] = pattern(seed, f"floating {netlist.path} {net}")
    for bit in netlist.inputs:
        values[netlist.port_net[bit]] = holds.get(bit, holds.get(base_pin(bit)))
        if values[netlist.port_net[bit]] is None:
            values[netlist.port_net[bit]] = pattern(seed, f"port {bit}")
    for key, net in boundary(netlist, library).items():
        values[net] = pattern(seed, key)

    cells = netlist.cells
    for name in netlist.order:
        cell = cells[name]
        pins = cell.pins
        for pin, (function, inputs) in library[cell.master].functions.items():
            net = pins.get(pin)
            if net is None:
                continue
            arguments = []
            for used in inputs:
                source = pins.get(used)
                arguments.append(values[source] if source is not None else pattern(seed, f"open {name}/{used}"))
            values[net] = function(*arguments)
    return values


def compare(old, new, old_values, new_values, library, ignored):
    old_points = endpoints(old, library)
    new_points = endpoints(new, library)
    skipped = sorted(key for key in set(old_points) | set(new_points)
                     if key.startswith("port ") and (key[5:] in ignored or base_pin(key[5:]) in ignored))
    common = sorted(set(old_points) & set(new_points) - set(skipped))
    differing = [key for key in common if old_values[old_points[key]] != new_values[new_points[key]]]
    one_sided = {"old only": sorted(set(old_points) - set(new_points) - set(skipped)),
                 "new only": sorted(set(new_points) - set(old_points) - set(skipped)),
                 "ignored": skipped}
    return common, differing, one_sided, old_points, new_points


# ----------------------------------------------------------------------------
# Old netlist roles
# ----------------------------------------------------------------------------


def clock_nets(netlist, library):
    """Nets that reach a clock pin through combinational cells."""
    stack = []
    for cell in netlist.cells.values():
        master = library[cell.master]
        for pin, net in cell.pins.items():
            if base_pin(pin) in master.clocks:
                stack.append(net)
    found = set()
    while stack:
        net = stack.pop()
        if net in found or net in (CONST0, CONST1):
            continue
        found.add(net)
        owner, pin = netlist.drivers.get(net, (PORT, None))
        if owner != PORT and netlist.kinds[owner] == "gate":
            cell = netlist.cells[owner]
            master = library[cell.master]
            stack.extend(net for pin, net in cell.pins.items() if master.direction(pin) != "output")
    return found


def held_nets(netlist, library, holds):
    """Nets whose value depends on a held input."""
    found = {netlist.port_net[bit] for bit in netlist.inputs if bit in holds or base_pin(bit) in holds}
    for name in netlist.order:
        cell = netlist.cells[name]
        master = library[cell.master]
        if any(net in found for pin, net in cell.pins.items() if master.direction(pin) != "output"):
            found.update(net for pin, net in cell.pins.items() if master.direction(pin) == "output")
    return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


class Patch:
    def __init__(self):
        self.new_nets = []
        self.new_cells = []
        self.reconnect = []
        self.removed = []
        self.unused_nets = []
        self.reused = {}


class Builder:
    """Walks the new fan-in cone of a changed endpoint, reusing old nets of equal signature."""

    def __init__(self, old, new, library, old_values, new_values, placement, excluded):
        self.old = old
        self.new = new
        self.library = library
        self.new_values = new_values
        self.cells_at, self.ports_at = placement
        self.patch = Patch()
        self.mapped = {}
        self.copies = {}
        self.taken = set(old.cells) | set(old.drivers) | set(old.loads)
        self.by_signature = defaultdict(list)
        for net, value in old_values.items():
            if net in old.drivers and net not in excluded:
                self.by_signature[value].append(net)

    # Names left by an earlier patch are skipped
    def fresh(self, template, count):
        while template.format(count) in self.taken:
            count += 1
        self.taken.add(template.format(count))
        return template.format(count)

    def location(self, owner, pin):
        if owner == PORT:
            return self.ports_at.get(pin)
        return self.cells_at.get(owner)

    # Manhattan distance between placement origins, in microns
    def distance(self, net, anchor):
        here = self.location(*self.old.drivers[net])
        if here is None or anchor is None:
            return None
        return abs(here[0] - anchor[0]) + abs(here[1] - anchor[1])

    def resolve(self, net, anchor, endpoint):
        if net in self.mapped:
            return self.mapped[net]
        candidates = self.by_signature.get(self.new_values.get(net))
        if candidates:
            ranked = sorted(candidates, key=lambda old_net: (self.distance(old_net, anchor) is None,
                                                             self.distance(old_net, anchor) or 0.0, old_net))
            chosen = ranked[0]
            owner, pin = self.old.drivers[chosen]
            self.patch.reused[chosen] = {"net": chosen, "new_net": net, "driver": Netlist.reference(owner, pin),
                                         "driver_master": self.old.cells[owner].master if owner else "port",
                                         "endpoint": endpoint, "distance_um": rounded(self.distance(chosen, anchor)),
                                         "candidates": len(candidates)}
            self.mapped[net] = chosen
            return chosen

        owner, pin = self.new.drivers.get(net, (None, None))
        if owner is None:
            raise PatchError(f"new net {net} in the cone of {endpoint} is undriven and matches no old net")
        if owner == PORT:
            raise PatchError(f"port {pin} in the cone of {endpoint} has no old counterpart")
        kind = self.new.kinds[owner]
        if kind != "gate":
            raise PatchError(f"{kind.replace('_', ' ')} {owner}/{pin} in the cone of {endpoint} "
                             f"has no old counterpart")

        # Copy of the new cell, one per cell even when more outputs are used
        source = self.new.cells[owner]
        master = self.library[source.master]
        copy = self.copies.get(owner)
        if copy is None:
            copy = {"name": self.fresh(NEW_CELL, len(self.patch.new_cells) + 1), "master": source.master,
                    "source": owner, "pins": {}}
            self.copies[owner] = copy
            self.patch.new_cells.append(copy)
        output = self.fresh(NEW_NET, len(self.patch.new_nets) + 1)
        self.patch.new_nets.append(output)
        copy["pins"][pin] = output
        self.mapped[net] = output
        for input_pin, input_net in source.pins.items():
            if master.direction(input_pin) != "output" and input_pin not in copy["pins"]:
                copy["pins"][input_pin] = self.resolve(input_net, anchor, endpoint)
        return output


def apply(old, patch, library, sweep_only=False):
    """The old netlist with the patch's cells added, pins moved and cells removed."""
    patched = old.copy()
    for added in patch.new_cells:
        ordered = {pin: added["pins"][pin] for pin in sorted(added["pins"])}
        patched.cells[added["name"]] = Cell(added["name"], added["master"], ordered)
    for cell_name, pin, old_net, net in patch.reconnect:
        cell = patched.cells[cell_name]
        pins = dict(cell.pins)
        pins[pin] = net
        patched.cells[cell_name] = Cell(cell.name, cell.master, pins)
    if not sweep_only:
        for name in patch.removed:
            del patched.cells[name]
    return patched.index(library)


def sweep(old, patch, library, clocks):
    """Old cells left driving nothing by the moved pins, repeatedly."""
    patched = apply(old, patch, library, sweep_only=True)
    loads = {}
    frontier = [old_net for cell_name, pin, old_net, net in patch.reconnect]
    removed, unused = [], []
    while frontier:
        net = frontier.pop()
        if net not in loads:
            loads[net] = set(patched.loads.get(net, ()))
        if loads[net]:
            continue
        owner, pin = patched.drivers.get(net, (PORT, None))
        if owner == PORT or owner in removed or patched.kinds[owner] != "gate":
            continue
        cell = patched.cells[owner]
        master = library[cell.master]
        outputs = [net for pin, net in cell.pins.items() if master.direction(pin) == "output"]
        if any(net in clocks for net in outputs):
            continue
        if any(loads.get(net, patched.loads.get(net)) for net in outputs):
            continue
        removed.append(owner)
        unused.extend(outputs)
        for pin, input_net in cell.pins.items():
            if master.direction(pin) == "output" or input_net in (CONST0, CONST1):
                continue
            if input_net not in loads:
                loads[input_net] = set(patched.loads.get(input_net, ()))
            loads[input_net].discard((owner, pin))
            frontier.append(input_net)
    patch.removed = removed
    patch.unused_nets = sorted(set(unused))


def new_loads(final, patch, library):
    """Old instances that each new cell's output reaches through other new cells."""
    added = {cell["name"] for cell in patch.new_cells}
    reach = {}
    for cell in patch.new_cells:
        master = library[cell["master"]]
        stack = [net for pin, net in cell["pins"].items() if master.direction(pin) == "output"]
        seen, found = set(), []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in final.loads.get(net, ()):
                if owner in added:
                    load = final.cells[owner]
                    stack.extend(net for pin, net in load.pins.items()
                                 if library[load.master].direction(pin) == "output")
                elif owner != PORT and owner not in found:
                    found.append(owner)
        reach[cell["name"]] = sorted(found)
    return reach


def rerouted(old, final, patch):
    touched = set(patch.new_nets) | set(patch.unused_nets)
    for cell_name, pin, old_net, net in patch.reconnect:
        touched.update((old_net, net))
    for cell in patch.new_cells:
        touched.update(cell["pins"].values())
    for name in patch.removed:
        touched.update(old.cells[name].pins.values())
    nets = []
    for net in sorted(touched - {CONST0, CONST1}):
        before, after = old.pins_of(net), final.pins_of(net)
        if before == after:
            continue
        status = "new" if not before else "unused" if not after else "changed"
        nets.append({"net": net, "status": status, "added": sorted(after - before),
                     "removed": sorted(before - after)})
    return nets


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------


def braced(name):
    if TCL_UNSAFE.search(name):
        raise PatchError(f"name {name!r} cannot be braced in Tcl")
    return "{" + name + "}"


def write_tcl(path, patch, reach):
    def block(variable, rows):
        if not rows:
            return f"set {variable:<16} {{}}\n"
        body = "".join(f"    {row}\n" for row in rows)
        return f"set {variable:<16} {{\n{body}}}\n"

    cells = []
    for cell in patch.new_cells:
        pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(cell["pins"].items()))
        cells.append(f"{{{braced(cell['name'])} {cell['master']} {{{pins}}}}}")
    moves = [f"{{{braced(cell)} {pin} {braced(net)}}}" for cell, pin, old_net, net in patch.reconnect]
    loads = [f"{{{braced(name)} {' '.join(braced(load) for load in reach[name])}}}" for name in reach]
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py; do not edit, run the script again instead\n\n")
        handle.write(block("eco_new_nets", [braced(net) for net in patch.new_nets]))
        handle.write(block("eco_add_cells", cells))
        handle.write(block("eco_reconnect", moves))
        handle.write(block("eco_remove_cells", [braced(name) for name in patch.removed]))
        handle.write(block("eco_loads", loads))


def summary(report):
    lines = []
    counts = report["counts"]
    lines.append(f"old netlist       {report['old']}  ({counts['old_cells']} cells with pins)")
    lines.append(f"new netlist       {report['new']}  ({counts['new_cells']} cells with pins)")
    if report["macros_without_liberty"]:
        lines.append(f"macros            {', '.join(report['macros_without_liberty'])} "
                     f"(no Liberty cell; pin directions from the netlists)")
    lines.append(f"endpoints         {counts['endpoints']} compared, {counts['changed']} changed")
    for side, keys in report["one_sided"].items():
        if keys:
            shown = ", ".join(keys[:6]) + (" ..." if len(keys) > 6 else "")
            lines.append(f"  {side:<15} {len(keys)}: {shown}")
    lines.append("")
    lines.append("Changed endpoints")
    for row in report["changed_endpoints"]:
        lines.append(f"  {row['endpoint']:<48} old net {row['old_net']:<14} new net {row['new_net']:<14} "
                     f"-> {row['patched_net']}")
    lines.append("")
    lines.append("New cells")
    for cell in report["new_cells"]:
        pins = "  ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {cell['name']:<12} {cell['master']:<22} {pins}   (as {cell['source']} in the new netlist)")
    if not report["new_cells"]:
        lines.append("  none")
    lines.append("")
    lines.append("Reused nets")
    for row in report["reused_nets"]:
        distance = "unplaced" if row["distance_um"] is None else f"{row['distance_um']:.2f} um"
        lines.append(f"  {row['net']:<14} driver {row['driver']:<40} {row['driver_master']:<22} "
                     f"{distance:>10}  ({row['candidates']} candidates)")
    if not report["reused_nets"]:
        lines.append("  none")
    lines.append("")
    lines.append("Removed cells")
    for row in report["removed_cells"]:
        lines.append(f"  {row['name']:<14} {row['master']}")
    if not report["removed_cells"]:
        lines.append("  none")
    lines.append("")
    lines.append("Nets to reroute")
    for row in report["reroute_nets"]:
        change = " ".join([f"+{pin}" for pin in row["added"]] + [f"-{pin}" for pin in row["removed"]])
        lines.append(f"  {row['net']:<14} {row['status']:<8} {change}")
    lines.append("")
    check = report["check"]
    lines.append(f"check             {check['result']}: {check['compared']} endpoints, "
                 f"{check['differing']} differ, seed {check['seed']}"
                 + (" (damaged patch)" if report["damaged"] else ""))
    for key in check["examples"]:
        lines.append(f"  differs         {key}")
    for net in check["new_floating_nets"]:
        lines.append(f"  undriven        {net}")
    lines.append(f"run time          {report['seconds']:.1f} s")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def parse_holds(texts):
    holds = {}
    for text in texts:
        name, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise PatchError(f"--hold {text}: give PORT=0 or PORT=1")
        holds[name] = MASK if value == "1" else 0
    return holds


def run(args):
    started = time.time()
    holds = parse_holds(args.hold)
    library = read_liberty(args.liberty)
    old = read_netlist(args.old, args.top)
    new = read_netlist(args.new, args.top)
    inferred = infer_macros(library, (old, new))
    old.index(library)
    new.index(library)
    for bit in holds:
        if not any(bit in (port, base_pin(port)) for port in old.inputs):
            raise PatchError(f"--hold {bit}: no such input port in {args.old}")
    for bit in args.ignore_port or []:
        if not any(bit in (port, base_pin(port)) for port in old.outputs + new.outputs):
            raise PatchError(f"--ignore-port {bit}: no such output port")
    placement = read_placement(args.def_file)

    # Signatures and changed endpoints
    old_values = simulate(old, library, PATCH_SEED, holds)
    new_values = simulate(new, library, PATCH_SEED, holds)
    ignored = set(SCAN_PORTS if args.ignore_port is None else args.ignore_port)
    common, differing, one_sided, old_points, new_points = compare(old, new, old_values, new_values,
                                                                   library, ignored)
    if not differing:
        raise PatchError("no endpoint differs; there is nothing to patch")

    # Cones of the changed endpoints
    # Nets fed by a held input are never reused: a buffered scan_en reads as a
    # constant 0 here but toggles in test mode. Clock nets are kept out as well.
    clocks = clock_nets(old, library)
    excluded = clocks | held_nets(old, library, holds)
    builder = Builder(old, new, library, old_values, new_values, placement, excluded)
    changed = []
    for key in differing:
        if key.startswith("port "):
            raise PatchError(f"output {key[5:]} changed; a port is not patched (give --ignore-port "
                             f"{base_pin(key[5:])} if it serves test alone)")
        cell_name, pin = key.rsplit("/", 1)
        anchor = placement[0].get(cell_name)
        net = builder.resolve(new_points[key], anchor, key)
        builder.patch.reconnect.append((cell_name, pin, old_points[key], net))
        changed.append({"endpoint": key, "old_net": old_points[key], "new_net": new_points[key], "patched_net": net})
    patch = builder.patch
    sweep(old, patch, library, clocks)

    # Deliberate fault, to prove the check
    # The swept cells stay too, so the damaged netlist is whole and only its function is wrong.
    if args.damage:
        patch.reconnect = [(cell_name, pin, old_net, old_net) for cell_name, pin, old_net, net in patch.reconnect]
        patch.removed, patch.unused_nets = [], []

    # Check with fresh values
    final = apply(old, patch, library)
    final_values = simulate(final, library, CHECK_SEED, holds)
    check_values = simulate(new, library, CHECK_SEED, holds)
    checked, failures, _, _, _ = compare(final, new, final_values, check_values, library, ignored)
    introduced = sorted(set(final.floating) - set(old.floating))
    passed = not failures and not introduced and len(checked) == len(common)

    reach = new_loads(final, patch, library)
    report = {
        "old": args.old,
        "new": args.new,
        "damaged": args.damage,
        "held": sorted(args.hold),
        "ignored_ports": sorted(ignored),
        "macros_without_liberty": inferred,
        "changed_endpoints": changed,
        "one_sided": one_sided,
        "new_cells": [{**cell, "loads": reach[cell["name"]]} for cell in patch.new_cells],
        "new_nets": patch.new_nets,
        "reconnect": [{"cell": cell, "pin": pin, "old_net": old_net, "net": net}
                      for cell, pin, old_net, net in patch.reconnect],
        "reused_nets": list(patch.reused.values()),
        "removed_cells": [{"name": name, "master": old.cells[name].master} for name in patch.removed],
        "unused_nets": patch.unused_nets,
        "reroute_nets": rerouted(old, final, patch),
        "check": {"result": "passed" if passed else "FAILED", "seed": CHECK_SEED, "compared": len(checked),
                  "differing": len(failures), "examples": failures[:10], "new_floating_nets": introduced},
        "counts": {"old_cells": len(old.cells), "new_cells": len(new.cells), "endpoints": len(common),
                   "changed": len(differing), "added_cells": len(patch.new_cells),
                   "reused_nets": len(patch.reused), "removed_cells": len(patch.removed),
                   "reroute_nets": 0},
    }
    report["counts"]["reroute_nets"] = len(report["reroute_nets"])

    # Files; a failed patch leaves no Tcl behind for the router
    if passed and args.tcl:
        write_tcl(args.tcl, patch, reach)
    report["seconds"] = time.time() - started
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=2)
            handle.write("\n")
    print(summary(report))
    if not passed:
        print("error: the patched netlist does not match the new netlist; no Tcl written", file=sys.stderr)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Functional patch from a resynthesized netlist to the routed one")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for locations")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True,
                        help="Liberty files of the cells; macros without one are read from the netlists")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1", help="input held constant")
    parser.add_argument("--ignore-port", action="append", metavar="PORT",
                        help="output left out of the comparison; scan_out unless given")
    parser.add_argument("--top", default="mlb")
    parser.add_argument("--tcl", help="patch for the layout script")
    parser.add_argument("--json", help="report")
    parser.add_argument("--damage", action="store_true", help="corrupt the patch; the check must fail")
    args = parser.parse_args()
    try:
        return run(args)
    except PatchError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
