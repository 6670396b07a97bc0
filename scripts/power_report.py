#!/usr/bin/env python3
# ============================================================================
# power_report.py    Power of the workloads by unit, gate and port
# ============================================================================

import argparse
import functools
import json
import math
import os
import re
import sys
from collections import defaultdict

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw", "workload_ns", "workload_energy_nj")
GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
KINDS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")

WORKLOADS = {
    "workload": "line rate",
    "idle": "idle",
    "quarter_load": "quarter load",
    "whole": "whole run",
}

# Sums that must agree with the command's total, as fractions of it
SUM_TOLERANCE = 0.001
INSTANCE_TOLERANCE = 0.005
MACRO_TOLERANCE = 0.01

BENCH_WINDOW_CYCLES = 4000

# Ports whose activity shows what the bench does in a window
REGISTER_PORTS = ("axil_awvalid", "axil_wvalid", "axil_arvalid")
WINDOW_PORTS = REGISTER_PORTS + ("mir_tvalid", "lb_tvalid")
QUARTER_DUTY = (0.20, 0.30)

# Record ops of the bench's cases: those that make a register access, and
# the one that fills each power window
REGISTER_OPS = (2, 4, 12)
CASE_STRETCH = {"idle": 3, "quarter_load": 1}
QUARTER_TOLERANCE = 0.01

# Register-file pins by port
READ_PINS = ("rclk", "ren_in", "raddr_in", "rdata_out")
WRITE_PINS = ("wclk", "wen_in", "waddr_in", "wdata_in", "wmask_in")
CLOCK_PINS = ("rclk", "wclk")

# Cells that pass a clock on unchanged, from input A to output Y
PASS_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
GATE_CELL = re.compile(r"^ICG")

# Top-level cells without a unit, by the stem of their names
TOP_GROUPS = (
    (re.compile(r"^(clkbuf|clknet|macro_clock_pin|macro_clock_tap|cfg_clk_delay|cts)"), "top: clock tree"),
    (re.compile(r"^clockgate"), "top: clock gates"),
    (re.compile(r"^hold"), "top: hold buffers"),
    (re.compile(r"^(input|output)"), "top: port buffers"),
    (re.compile(r"^(rebuffer|load_slew|remap|split|wire|max_length|fanout)"), "top: repair buffers"),
    (re.compile(r"^scan_en"), "top: scan enable tree"),
    (re.compile(r"^spare"), "top: spare cells"),
    (re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP|WELLTAP)"), "top: physical cells"),
    (re.compile(r"^_\d+_$"), "top: logic named by synthesis"),
)


class ReportError(Exception):
    pass


def fail_unless(condition, message):
    if not condition:
        raise ReportError(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def mw(watts):
    return watts * 1000.0


# ----------------------------------------------------------------------------
# One sign-off power run
# ----------------------------------------------------------------------------

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON: {error}")
    power = report.get("checks", {}).get("power")
    fail_unless(isinstance(power, dict), f"{path}: no power check")
    fail_unless(power.get("status") == "pass", f"{path}: power check is {power.get('status')!r}, not pass")
    figures = {}
    for name in FIGURES:
        entry = power.get("figures", {}).get(name)
        fail_unless(isinstance(entry, dict) and isinstance(entry.get("value"), (int, float)),
                    f"{path}: no figure {name}")
        figures[name] = float(entry["value"])
    total = figures["power_mw"]
    fail_unless(total > 0, f"{path}: power_mw is {total}")
    for names in (GROUPS, KINDS):
        parts = sum(figures[name] for name in names)
        fail_unless(abs(parts - total) <= SUM_TOLERANCE * total,
                    f"{path}: {' + '.join(names)} = {parts:.4f} mW, against power_mw {total:.4f}")
    annotated = [item for item in power.get("items", []) if item.get("name") == "annotated"]
    fail_unless(annotated and annotated[0].get("status") == "pass", f"{path}: activity annotation did not pass")
    return report.get("name", "?"), figures, annotated[0].get("text", "")


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    lines = read_text(path).split("\n")
    fail_unless(lines and lines[0] == "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
                f"{path}: unexpected header {lines[0] if lines else ''!r}")
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        fail_unless(len(fields) == 6, f"{path} line {number}: {len(fields)} fields: {line[:80]!r}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise ReportError(f"{path} line {number}: not a number: {line[:80]!r}")
        fail_unless(all(math.isfinite(value) for value in values), f"{path} line {number}: not finite")
        fail_unless(fields[0] not in rows, f"{path} line {number}: {fields[0]} twice")
        rows[fields[0]] = (fields[1], *values)
    fail_unless(rows, f"{path}: no instances")
    return rows


def read_plusargs(folder):
    path = os.path.join(folder, "activity", "run.log.cmd")
    words = read_text(path).split()
    plusargs = {}
    for word in words:
        if word.startswith("+") and "=" in word:
            key, value = word[1:].split("=", 1)
            plusargs[key] = value
    fail_unless("period_ns" in plusargs, f"{path}: no +period_ns")
    return plusargs


def read_bench_log(folder):
    path = os.path.join(folder, "activity", "run.log")
    text = read_text(path)
    fail_unless(re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"BENCH FAIL", text),
                f"{path}: the activity run did not pass")
    windows = {}
    for match in re.finditer(r"^case (\S+): (\d+) beats in and (\d+) beats out in (\d+) cycles from cycle (\d+)",
                             text, re.M):
        windows[match.group(1)] = (int(match.group(4)), int(match.group(5)))
    clocks = {}
    for match in re.finditer(r"^SIGNOFF clock (\S+) ([0-9.]+) (\d+)$", text, re.M):
        clocks[match.group(1)] = float(match.group(2))
    fail_unless(clocks, f"{path}: no SIGNOFF clock lines")
    trace = {
        "records": [(int(cycle), int(index), int(op)) for cycle, index, op in
                    re.findall(r"^trace (\d+): record (\d+) op (\d+) ", text, re.M)],
        "copies": [int(cycle) for cycle in re.findall(r"^trace (\d+): copy \S+ taken on mir_", text, re.M)],
        "beats": [int(beats) for beats in re.findall(r"^run \S*: \d+ cycles, (\d+) beats in", text, re.M)],
    }
    return windows, clocks, trace


def read_activity(folder, instances):
    """Density and duty of each register-file pin, from the annotation script."""
    path = os.path.join(folder, "activity", "activity.tcl")
    wanted = tuple(name.replace("/", ".") + "." for name in instances)
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = read_text(path).split("\n")
    for number, line in enumerate(lines, start=1):
        if not line or line.startswith("#"):
            continue
        if line.startswith("foreach "):
            # the loop that applies the values closes the script
            break
        match = pattern.match(line)
        fail_unless(match, f"{path} line {number}: not read: {line[:80]!r}")
        name = match.group(1).replace("\\", "")
        if name.startswith(wanted) or name in WINDOW_PORTS:
            activity[name] = (float(match.group(2)), float(match.group(3)))
    else:
        raise ReportError(f"{path}: cut short, no closing loop")
    return activity


# ----------------------------------------------------------------------------
# Register-file Liberty
# ----------------------------------------------------------------------------

def read_macro_liberty(path):
    """Energy per transition of each pin, and leakage, of one register file."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    fail_unless(cell, f"{path}: no cell")
    leakage = re.search(r"(?<!_)cell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
    fail_unless(leakage, f"{path}: no cell_leakage_power")
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    fail_unless(unit and unit.group(1) in ("uW", "nW", "mW", "pW"), f"{path}: leakage unit not read")
    scale = {"mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}[unit.group(1)]
    energy_unit = re.search(r'time_unit\s*:\s*"1ns"', text) and re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    fail_unless(energy_unit, f"{path}: time and load units are not ns and pF, so energies are not in pJ")

    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        name = match.group(2)
        start = match.end()
        depth = 1
        index = start
        while depth:
            fail_unless(index < len(text), f"{path}: pin {name} not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index - 1]
        energies = []
        for power in re.finditer(r"\b(rise_power|fall_power)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', power.group(2))
            fail_unless(values, f"{path}: {name}: {power.group(1)} not read")
            numbers = {float(value) for value in values.group(1).split(",")}
            fail_unless(len(numbers) == 1, f"{path}: {name}: {power.group(1)} depends on slew")
            energies.append(numbers.pop())
        if energies:
            fail_unless(len(set(energies)) == 1, f"{path}: {name}: energies differ between its conditions")
        pins[name] = energies[0] if energies else 0.0
    for pin in READ_PINS + WRITE_PINS:
        fail_unless(pin in pins, f"{path}: no pin {pin}")
    return cell.group(1), {"pins": pins, "leakage_w": float(leakage.group(1)) * scale}


# ----------------------------------------------------------------------------
# Netlist and clock gates
# ----------------------------------------------------------------------------

DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "endmodule"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Instances with their pin nets, and net aliases from assign statements."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    instances = {}
    aliases = []
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for piece in text.split(";"):
        piece = piece.strip()
        if not piece or piece.split(None, 1)[0] in DECLARATIONS:
            continue
        if piece.startswith("assign"):
            left, _, right = piece[len("assign"):].partition("=")
            aliases.append((clean(left), clean(right)))
            continue
        match = statement.match(piece)
        fail_unless(match, f"{path}: statement not read: {piece[:80]!r}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in connection.finditer(body):
            value = pin.group(2)
            if value.startswith("{"):
                continue
            if value:
                pins[pin.group(1)] = clean(value)
        instances[name] = (cell, pins)
    fail_unless(instances, f"{path}: no instances")
    return instances, aliases


class ClockNetwork:
    """Clock sinks of every gate, and those of each clock port without a gate."""

    def __init__(self, instances, aliases, clocks):
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.alias = defaultdict(list)
        for left, right in aliases:
            self.alias[right].append(left)
            self.alias[left].append(right)
        self.clocks = clocks
        self.gates = sorted(name for name, (cell, _) in instances.items() if GATE_CELL.match(cell))

    def _walk(self, net, source):
        """Sinks and buffers reached from net, stopping at gates."""
        sinks, buffers, gates = [], [], []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(self.alias.get(net, []))
            for name, pin in self.loads.get(net, []):
                if name == source:
                    continue
                cell, pins = self.instances[name]
                if PASS_CELL.match(cell) and pin == "A" and "Y" in pins:
                    buffers.append(name)
                    pending.append(pins["Y"])
                elif GATE_CELL.match(cell):
                    if pin == "CLK":
                        gates.append(name)
                elif pin not in ("Y", "Q", "QN", "GCLK"):
                    sinks.append((name, pin))
        return sinks, buffers, gates

    def gate_tree(self, gate):
        cell, pins = self.instances[gate]
        fail_unless("GCLK" in pins, f"clock gate {gate} has no GCLK net")
        return self._walk(pins["GCLK"], gate)

    def clock_tree(self, clock):
        return self._walk(clock, None)


# ----------------------------------------------------------------------------
# Figures of one run
# ----------------------------------------------------------------------------

def unit_of(name):
    match = re.match(r"^([^./]+)[./]", name)
    if match and match.group(1).startswith("u_"):
        return match.group(1)
    for pattern, group in TOP_GROUPS:
        if pattern.match(name):
            return group
    return "top: other"


class Run:
    def __init__(self, release, workload, folder):
        self.release = release
        self.workload = workload
        self.folder = folder
        self.config_name, self.figures, self.annotated = read_figures(folder)
        self.rows = read_instances(folder)
        self.plusargs = read_plusargs(folder)
        self.bench_windows, self.clocks, self.trace = read_bench_log(folder)
        self.period_ns = float(self.plusargs["period_ns"])
        self.check_window()
        self.check_instance_sum()

        self.libraries = {}
        for entry in sorted(os.listdir(os.path.join(folder, "power"))):
            if re.match(r"macro\d+\.lib$", entry):
                cell, data = read_macro_liberty(os.path.join(folder, "power", entry))
                self.libraries[cell] = data
        fail_unless(self.libraries, f"{folder}/power: no register-file Liberty")
        self.macros = sorted(name for name, row in self.rows.items() if row[0] in self.libraries)
        fail_unless(self.macros, f"{folder}: no register-file instance in instances.tsv")
        gates = [name for name, row in self.rows.items() if GATE_CELL.match(row[0])]
        self.activity = read_activity(folder, self.macros + gates)
        self.check_window_activity()

        instances, aliases = read_netlist(os.path.join(folder, "layout", "final.v"))
        missing = [name for name in instances if name not in self.rows]
        fail_unless(not missing, f"{folder}: {len(missing)} netlist instances without power, such as {missing[:3]}")
        self.network = ClockNetwork(instances, aliases, sorted(self.clocks))

    # Window ------------------------------------------------------------------

    def check_window(self):
        start = self.plusargs.get("so_from_ns")
        end = self.plusargs.get("so_to_ns")
        if self.workload == "whole":
            fail_unless(start is None and end is None, f"{self.folder}: the whole run has a window")
            self.window = None
            self.window_source = "whole run"
            return
        fail_unless(start is not None and end is not None, f"{self.folder}: no power window in the activity run")
        self.window = (float(start), float(end))
        span = self.window[1] - self.window[0]
        fail_unless(abs(self.figures["workload_ns"] - span) <= 0.01,
                    f"{self.folder}: workload_ns {self.figures['workload_ns']} against a window of {span} ns")
        first_edge = self.period_ns / 2
        cycles = span / self.period_ns
        first = (self.window[0] - first_edge) / self.period_ns
        fail_unless(abs(cycles - round(cycles)) < 1e-6 and abs(first - round(first)) < 1e-6,
                    f"{self.folder}: window {self.window} does not start and end on core_clk rising edges")
        self.window_cycles = (int(round(first)), int(round(cycles)))
        self.window_source = "from the case and the bench"
        if self.workload == "workload":
            fail_unless("workload" in self.bench_windows,
                        f"{self.folder}: the activity run printed no steady window of the case workload")
            length, cycle = self.bench_windows["workload"]
            fail_unless(length == BENCH_WINDOW_CYCLES and self.window_cycles == (cycle, length),
                        f"{self.folder}: power window cycles {self.window_cycles[0]} to "
                        f"{sum(self.window_cycles) - 1}, the bench's steady window cycles {cycle} to {cycle + length - 1}")
            self.window_source = f"the bench's steady window, from cycle {cycle}"
        elif self.workload in CASE_STRETCH:
            self.check_case_window()

    def check_case_window(self):
        """The window is the stretch of the case's records that follow its configuration."""
        records = self.trace["records"]
        fail_unless(records, f"{self.folder}: the activity run has no trace of the case's records")
        op = CASE_STRETCH[self.workload]
        first = next((number for number, record in enumerate(records) if record[2] == op), None)
        fail_unless(first is not None, f"{self.folder}: no record of op {op} in the case")
        fail_unless(not any(record[2] in (1, 3) for record in records[:first]),
                    f"{self.folder}: a copy or an idle record comes before the configuration ends")
        accesses = [record for record in records[:first] if record[2] in REGISTER_OPS]
        fail_unless(accesses, f"{self.folder}: no configuration access before the window")
        last = first
        while last + 1 < len(records) and records[last + 1][2] == op:
            last += 1
        fail_unless(last + 1 < len(records), f"{self.folder}: no record after the stretch of op {op}")
        start, end = records[first][0], records[last + 1][0]
        fail_unless(self.window_cycles == (start, end - start),
                    f"{self.folder}: power window cycles {self.window_cycles[0]} to {sum(self.window_cycles) - 1}, "
                    f"the case's records {records[first][1]} to {records[last][1]} cycles {start} to {end - 1}")
        copies = [cycle for cycle in self.trace["copies"] if start <= cycle < end]
        fail_unless(self.trace["beats"] and self.trace["beats"][-1] == len(self.trace["copies"]),
                    f"{self.folder}: {len(self.trace['copies'])} copies traced against "
                    f"{self.trace['beats'][-1] if self.trace['beats'] else 'no'} beats in, so a copy is not one beat")
        cycles = end - start
        if self.workload == "idle":
            fail_unless(not copies, f"{self.folder}: {len(copies)} beats in the idle window")
        else:
            fail_unless(abs(4 * len(copies) - cycles) <= QUARTER_TOLERANCE * cycles,
                        f"{self.folder}: {len(copies)} beats in {cycles} cycles, not one in four within 1%")
        self.window_beats = len(copies)
        self.window_source = (f"records {records[first][1]} to {records[last][1]}, after the configuration "
                              f"access of cycle {accesses[-1][0]}, {len(copies)} beats")

    def check_window_activity(self):
        """The idle and quarter-load windows hold no register access, and idle no copy."""
        for port in WINDOW_PORTS:
            fail_unless(port in self.activity, f"{self.folder}: no activity for the port {port}")
        self.port_duty = {port: self.activity[port][1] for port in ("mir_tvalid", "lb_tvalid")}
        if self.workload not in ("idle", "quarter_load"):
            return
        for port in REGISTER_PORTS:
            fail_unless(self.activity[port][0] == 0 and self.activity[port][1] == 0,
                        f"{self.folder}: {port} moves in the {self.workload} window")
        if self.workload == "idle":
            for port in ("mir_tvalid", "lb_tvalid"):
                fail_unless(self.activity[port] == (0.0, 0.0), f"{self.folder}: {port} moves in the idle window")
        else:
            duty = self.port_duty["mir_tvalid"]
            fail_unless(QUARTER_DUTY[0] <= duty <= QUARTER_DUTY[1],
                        f"{self.folder}: mir_tvalid is high {duty:.3f} of the quarter-load window")

    def check_instance_sum(self):
        total = mw(sum(row[4] for row in self.rows.values()))
        reference = self.figures["power_mw"]
        fail_unless(abs(total - reference) <= INSTANCE_TOLERANCE * reference,
                    f"{self.folder}: instances add up to {total:.4f} mW, against power_mw {reference:.4f}")

    # Units ---------------------------------------------------------------------

    @functools.cache
    def units(self):
        table = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage, total) in self.rows.items():
            entry = table[unit_of(name)]
            entry[0] += 1
            entry[1] += mw(internal)
            entry[2] += mw(switching)
            entry[3] += mw(leakage)
            entry[4] += mw(total)
        return dict(table)

    # Clock gates -------------------------------------------------------------

    @functools.cache
    def gates(self):
        result = []
        for gate in self.network.gates:
            sinks, buffers, children = self.network.gate_tree(gate)
            clocked = sorted({name for name, _ in sinks})
            behind = mw(sum(self.rows[name][4] for name in clocked))
            tree = mw(sum(self.rows[name][4] for name in buffers))
            units = defaultdict(int)
            for name in clocked:
                units[unit_of(name)] += 1
            unit = max(units, key=units.get) if units else unit_of(gate)
            macro_pins = [f"{name}.{pin}" for name, pin in sinks if name in self.macros]
            enable = self.pin_duty(gate, "ENA")
            result.append({
                "gate": gate, "cell": self.rows[gate][0], "own": mw(self.rows[gate][4]),
                "sinks": len(clocked), "behind": behind, "tree": tree, "children": len(children),
                "unit": unit, "macro_pins": macro_pins, "enable_duty": enable,
                "clocked_names": clocked, "buffer_names": sorted(buffers),
            })
        return result

    @functools.cache
    def ungated(self):
        result = {}
        for clock in sorted(self.clocks):
            sinks, buffers, gates = self.network.clock_tree(clock)
            clocked = sorted({name for name, _ in sinks})
            result[clock] = {
                "sinks": len(clocked), "power": mw(sum(self.rows[name][4] for name in clocked)),
                "tree": mw(sum(self.rows[name][4] for name in buffers)), "gates": len(gates),
                "macro_pins": [f"{name}.{pin}" for name, pin in sinks if name in self.macros],
            }
        return result

    def pin_duty(self, instance, pin):
        key = f"{instance}.{pin}".replace("/", ".")
        fail_unless(key in self.activity, f"{self.folder}: no activity for {key}")
        return self.activity[key][1]

    # Register-file ports -----------------------------------------------------

    @functools.cache
    def macro_ports(self):
        """Clock power of each register-file port from Liberty, the rest of its internal power beside it."""
        ports = []
        for name in self.macros:
            cell, internal, switching, leakage, total = self.rows[name]
            library = self.libraries[cell]
            entry = {"macro": name, "cell": cell, "read_data": mw(switching), "leakage": mw(leakage),
                     "total": mw(total), "enables": {}, "clock_ghz": {}, "bus_pins": 0.0}
            for pin_name, energy in library["pins"].items():
                keys = [key for key in self.activity if key == f"{name}.{pin_name}"
                        or key.startswith(f"{name}.{pin_name}[")]
                fail_unless(keys, f"{self.folder}: no activity for {name}.{pin_name}")
                density = sum(self.activity[key][0] for key in keys)
                if pin_name in CLOCK_PINS:
                    side = "read" if pin_name in READ_PINS else "write"
                    entry[f"{side}_clock"] = mw(energy * 1e-12 * density)
                    entry["clock_ghz"][pin_name] = density / 2 / 1e9
                elif len(keys) > 1 or keys[0] != f"{name}.{pin_name}":
                    entry["bus_pins"] += mw(energy * 1e-12 * density)
            for pin_name in ("ren_in", "wen_in"):
                entry["enables"][pin_name] = self.activity[f"{name}.{pin_name}"][1]
            entry["other_pins"] = mw(internal) - entry["read_clock"] - entry["write_clock"]
            fail_unless(entry["other_pins"] >= -MACRO_TOLERANCE * mw(internal) - 1e-6,
                        f"{self.folder}: {name}: clock pins give {entry['read_clock'] + entry['write_clock']:.4f} mW "
                        f"from Liberty, more than the power run's internal {mw(internal):.4f} mW")
            fail_unless(abs(library["leakage_w"] - leakage) <= 0.01 * library["leakage_w"],
                        f"{self.folder}: {name}: leakage {mw(leakage):.4f} mW against Liberty "
                        f"{mw(library['leakage_w']):.4f} mW")
            ports.append(entry)
        return ports


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def f3(value):
    return f"{value:.3f}"


def write_report(runs, releases, workloads, allowance_mw, idle_ratio, quarter_ratio, baseline, top):
    lines = []
    title = "MLB power of releases " + " and ".join(releases)
    lines += ["=" * len(title), title, "=" * len(title), ""]

    # Runs and windows
    lines += heading("1 Runs and windows", "=")
    lines += ["Each run is the power check of the sign-off command on the release's final layout, with the "
              "plusargs and window below. Cycle N begins at the core_clk rising edge at "
              "period/2 + N periods. The line-rate window must be the bench's steady window, and the "
              "idle and quarter-load windows the case's records that follow its configuration, which the "
              "traced run gives. Neither of these windows may hold a register access, idle no beat and "
              "quarter load one beat in four within 1%. The share of each window in which mir_tvalid and "
              "lb_tvalid are high is taken from the run's activity.", ""]
    rows = []
    for release in releases:
        for workload in workloads:
            run = runs[(release, workload)]
            plus = " ".join(f"+{key}={value}" for key, value in run.plusargs.items()
                            if key in ("test", "case"))
            if run.window:
                window = f"{run.window[0]:.1f} to {run.window[1]:.1f}"
                cycles = f"{run.window_cycles[0]} to {sum(run.window_cycles) - 1}"
            else:
                window = f"0 to {run.figures['workload_ns']:.1f}"
                cycles = "all"
            rows.append([release, WORKLOADS[workload], plus, window, cycles,
                         f"{run.port_duty['mir_tvalid']:.3f}", f"{run.port_duty['lb_tvalid']:.3f}", run.window_source])
    lines += table(["Release", "Workload", "Run", "Window (ns)", "Cycles", "mir_tvalid", "lb_tvalid", "Window from"],
                   rows) + [""]

    # Totals
    lines += heading("2 Totals and breakdown", "=")
    lines += ["The table below gives the command's figures in mW over each window.", ""]
    rows = []
    for workload in workloads:
        for release in releases:
            figures = runs[(release, workload)].figures
            rows.append([WORKLOADS[workload], release, f3(figures["power_mw"])]
                        + [f3(figures[name]) for name in GROUPS[:4]]
                        + [f3(figures[name]) for name in KINDS]
                        + [f"{figures['workload_energy_nj']:.2f}"])
    lines += table(["Workload", "Release", "Total", "Clock", "Seq.", "Comb.", "Macro",
                    "Internal", "Switching", "Leakage", "Energy (nJ)"], rows) + [""]

    # Units
    lines += heading("3 Largest consumers by unit", "=")
    lines += [f"Each table below lists the {top} largest units of a workload in mW. Cells outside a unit "
              "are grouped by their kind.", ""]
    for number, workload in enumerate(workloads, start=1):
        lines += heading(f"3.{number} {WORKLOADS[workload].capitalize()}", "-")
        by_release = {release: runs[(release, workload)].units() for release in releases}
        order = sorted(by_release[releases[-1]], key=lambda unit: -by_release[releases[-1]][unit][4])
        rows = []
        for unit in order[:top]:
            row = [unit, str(by_release[releases[-1]][unit][0])]
            for release in releases:
                entry = by_release[release].get(unit)
                row.append(f3(entry[4]) if entry else "-")
            if len(releases) == 2:
                old_entry = by_release[releases[0]].get(unit)
                change = by_release[releases[1]][unit][4] - (old_entry[4] if old_entry else 0.0)
                row.append(f"{change:+.3f}")
            rows.append(row)
        header = ["Unit", "Cells"] + [f"{release} (mW)" for release in releases]
        lines += table(header + (["Change (mW)"] if len(releases) == 2 else []), rows) + [""]

    # Clock gates
    lines += heading("4 Largest consumers by clock gate", "=")
    lines += ["Each clock gate is given with the power of the instances that it clocks (through clock "
              "buffers, up to the next gate), of the buffers between, and its own. The sinks of each clock "
              "with no gate between are given last.", ""]
    number = 0
    for release in releases:
        for workload in workloads:
            if workload == "whole":
                continue
            number += 1
            run = runs[(release, workload)]
            gates = sorted(run.gates(), key=lambda gate: -(gate["behind"] + gate["tree"] + gate["own"]))
            lines += heading(f"4.{number} Release {release}, {WORKLOADS[workload]}", "-")
            own = sum(gate["own"] for gate in gates)
            # A register file behind both of its gates counts once here
            clocked = set().union(*(gate["clocked_names"] for gate in gates), *(gate["buffer_names"] for gate in gates))
            behind = mw(sum(run.rows[name][4] for name in clocked))
            lines += [f"The {len(gates)} gates take {own:.3f} mW themselves and clock {behind:.3f} mW, each "
                      "instance counted once. A register file behind a read and a write gate is listed under each.", ""]
            rows = []
            for gate in gates[:top]:
                rows.append([gate["gate"], gate["cell"], gate["unit"], str(gate["sinks"]), f3(gate["behind"]),
                             f3(gate["tree"]), f3(gate["own"])])
            lines += table(["Gate", "Cell", "Unit", "Sinks", "Clocked (mW)", "Buffers (mW)", "Own (mW)"], rows)
            lines += [""]
            rows = []
            for clock, entry in run.ungated().items():
                rows.append([clock, str(entry["sinks"]), str(len(entry["macro_pins"])), str(entry["gates"]),
                             f3(entry["power"]), f3(entry["tree"])])
            lines += ["The sinks of each clock without a gate are given below.", ""]
            lines += table(["Clock", "Sinks", "Macro pins", "Gates", "Clocked (mW)", "Buffers (mW)"], rows) + [""]

    # Register-file ports
    lines += heading("5 Register-file ports", "=")
    lines += ["The clock power of each register-file port is its clock pin's energy in the macro Liberty "
              "times the pin's activity, and must not exceed the power run's internal power of the macro. "
              "Other pins is the rest of that internal power. Read data is the switching of the nets that "
              "the macro drives. The power run leaves out the internal energy that the Liberty gives the "
              "address, data and mask buses, which is given in the last column and is not in the total. "
              "Each figure is in mW.", ""]
    rows = []
    keys = ("read_clock", "write_clock", "other_pins", "read_data", "leakage", "total", "bus_pins")
    for workload in workloads:
        for release in releases:
            total = defaultdict(float)
            for port in runs[(release, workload)].macro_ports():
                for key in keys:
                    total[key] += port[key]
            rows.append([WORKLOADS[workload], release] + [f3(total[key]) for key in keys])
    lines += table(["Workload", "Release", "Read clock", "Write clock", "Other pins", "Read data", "Leakage",
                    "Total", "Bus pins left out"], rows) + [""]
    for workload in workloads:
        if workload == "whole":
            continue
        for release in releases:
            run = runs[(release, workload)]
            gate_of = {}
            for gate in run.gates():
                for pin in gate["macro_pins"]:
                    gate_of[pin] = gate
            lines += [f"Release {release}, {WORKLOADS[workload]}: each port's clock rate in GHz (from the "
                      "clock pin's activity), its enable duty and clock power, and its gate's own power.", ""]
            rows = []
            for port in run.macro_ports():
                for side, clock, enable in (("read", "rclk", "ren_in"), ("write", "wclk", "wen_in")):
                    gate = gate_of.get(f"{port['macro']}.{clock}")
                    rows.append([port["macro"], side, f"{port['clock_ghz'][clock]:.4f}",
                                 f"{port['enables'][enable]:.4f}", f3(port[f"{side}_clock"]),
                                 gate["gate"] if gate else "none",
                                 f"{gate['enable_duty']:.4f}" if gate else "-",
                                 f"{gate['own']:.4f}" if gate else "-"])
            lines += table(["Macro", "Port", "Clock (GHz)", "Enable duty", "Clock (mW)", "Gate", "Gate enable duty",
                            "Gate (mW)"], rows)
            lines += [""]

    # Targets
    lines += heading("6 Targets of release 1.5", "=")
    verdicts = []
    if baseline:
        lines += ["The limits that follow from release 1.4 are given below. Release 1.5 is not judged in this "
                  "report.", ""]
        rows = []
        for workload, rule, limit in target_limits(runs, allowance_mw, idle_ratio, quarter_ratio):
            rows.append([WORKLOADS[workload], rule, f3(limit)])
        lines += table(["Workload", "Rule", "Limit (mW)"], rows) + [""]
    else:
        macro_gates = [gate for gate in runs[("1.5", "workload")].gates() if gate["macro_pins"]]
        measured = sum(gate["own"] for gate in macro_gates)
        lines += [f"The line-rate allowance is the register-file gates' own clock power, {allowance_mw:.3f} mW, "
                  f"from their Liberty. In the line-rate run of release 1.5 the {len(macro_gates)} gates that "
                  f"clock register-file pins take {measured:.3f} mW themselves, with the switching of the "
                  "macro pins that they drive.", ""]
        rows = []
        for workload, rule, limit in target_limits(runs, allowance_mw, idle_ratio, quarter_ratio):
            figure = runs[("1.5", workload)].figures["power_mw"]
            verdict = "PASS" if figure <= limit else "FAIL"
            verdicts.append((workload, verdict, figure, limit))
            rows.append([WORKLOADS[workload], rule, f3(limit), f3(figure), verdict])
        lines += table(["Workload", "Rule", "Limit (mW)", "1.5 (mW)", "Verdict"], rows) + [""]
    return "\n".join(lines) + "\n", verdicts


def target_limits(runs, allowance_mw, idle_ratio, quarter_ratio):
    line = runs[("1.4", "workload")].figures["power_mw"]
    idle = runs[("1.4", "idle")].figures["power_mw"]
    quarter = runs[("1.4", "quarter_load")].figures["power_mw"]
    return [
        ("workload", f"1.4 + {allowance_mw:.3f} mW", line + allowance_mw),
        ("idle", f"{idle_ratio * 100:.0f}% of 1.4", idle * idle_ratio),
        ("quarter_load", f"{quarter_ratio * 100:.0f}% of 1.4", quarter * quarter_ratio),
    ]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the power report of the power runs and judges the targets.")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("RELEASE", "WORKLOAD", "FOLDER"),
                        help="one power run's output folder")
    parser.add_argument("--allowance-mw", type=float, required=True, help="gates' own clock power at line rate")
    parser.add_argument("--idle-ratio", type=float, default=0.25)
    parser.add_argument("--quarter-ratio", type=float, default=0.50)
    parser.add_argument("--baseline", action="store_true", help="release 1.4 alone, limits without verdicts")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    releases = ["1.4"] if args.baseline else ["1.4", "1.5"]
    workloads = list(WORKLOADS)
    try:
        given = {}
        for release, workload, folder in args.run:
            fail_unless(release in releases, f"release {release} is not reported here")
            fail_unless(workload in WORKLOADS, f"unknown workload {workload}")
            fail_unless((release, workload) not in given, f"two runs for {release} {workload}")
            given[(release, workload)] = folder
        missing = [f"{release} {workload}" for release in releases for workload in workloads
                   if (release, workload) not in given]
        fail_unless(not missing, f"no run for {', '.join(missing)}")
        runs = {key: Run(*key, folder) for key, folder in given.items()}
        for release in releases:
            names = {runs[(release, workload)].config_name for workload in workloads}
            fail_unless(len(names) == 1, f"release {release} runs come from configurations {sorted(names)}")
        text, verdicts = write_report(runs, releases, workloads, args.allowance_mw, args.idle_ratio,
                                      args.quarter_ratio, args.baseline, args.top)
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out} written")
    failed = False
    for workload, verdict, figure, limit in verdicts:
        print(f"{verdict}: {WORKLOADS[workload]} {figure:.3f} mW, limit {limit:.3f} mW")
        failed |= verdict == "FAIL"
    if args.baseline:
        print("release 1.4 alone: the targets are not judged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
