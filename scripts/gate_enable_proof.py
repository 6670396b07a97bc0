#!/usr/bin/env python3
# ============================================================================
# gate_enable_proof.py    Register-file port enables against their clock gates
# ============================================================================

import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys
import time

PORTS = (("read", "rclk", "ren_in"), ("write", "wclk", "wen_in"))
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
BUFFERS = {"$buf", "$pos", "$_BUF_"}
CHECKS = {"$check", "$assert", "$assume", "$cover", "$live", "$fair"}


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Status of a command, or None at the time limit. The command gets its own
# process group, so a time-out stops the solvers it started as well.
def run(command, folder, log, limit):
    with open(os.path.join(folder, log), "w") as out:
        process = subprocess.Popen(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def width(bits):
    return format(len(bits), "032b")


def is_state(kind):
    if kind.startswith("$_"):
        return any(part in kind for part in ("DFF", "DLATCH", "SR_", "FF_"))
    return kind in {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
                    "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}


# Flattened top module and the driver of each bit
class Netlist:

    def __init__(self, path, top):
        self.design = json.load(open(path))
        self.modules = self.design["modules"]
        self.top = self.modules[top]
        self.cells = self.top["cells"]
        self.blackboxes = {name for name, module in self.modules.items()
                           if int(str(module.get("attributes", {}).get("blackbox", "0")), 2)}
        self.ports = {bit: name for name, port in self.top["ports"].items()
                      if port["direction"] == "input" for bit in port["bits"]}
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = (name, pin)
        used = [bit for cell in self.cells.values() for bits in cell["connections"].values()
                for bit in bits if isinstance(bit, int)]
        used += [bit for net in self.top["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.next_cell = 0

    # Driving cell and pin, through plain buffers
    def source(self, bit):
        seen = set()
        while bit in self.drivers and bit not in seen:
            seen.add(bit)
            name, pin = self.drivers[bit]
            cell = self.cells[name]
            if cell["type"] not in BUFFERS:
                return name, pin
            bit = cell["connections"]["A"][0]
        if bit in self.ports:
            return None, self.ports[bit]
        return None, None

    def bit(self, name=None):
        new = self.next_bit
        self.next_bit += 1
        if name:
            self.top["netnames"][name] = {"hide_name": 0, "bits": [new], "attributes": {}}
        return new

    def add(self, kind, connections, outputs, parameters=None, name=None):
        self.next_cell += 1
        directions = {pin: ("output" if pin in outputs else "input") for pin in connections}
        self.cells[name or f"$gate_proof${self.next_cell}"] = {
            "hide_name": 0 if name else 1, "type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": directions, "connections": connections}

    def gate(self, kind, *inputs):
        out = self.bit()
        pins = dict(zip("AB", [[bit] for bit in inputs]))
        pins["Y"] = [out]
        self.add(kind, pins, {"Y"})
        return out

    # Free values in place of a cell
    def cut(self, name, pins):
        cell = self.cells.pop(name)
        for pin in pins:
            bits = cell["connections"][pin]
            self.add("$anyseq", {"Y": bits}, {"Y"}, {"WIDTH": width(bits)})

    def outputs(self, name):
        cell = self.cells[name]
        if cell["type"] in self.blackboxes:
            module = self.modules[cell["type"]]
            return [pin for pin, port in module["ports"].items() if port["direction"] != "input"]
        return [pin for pin, direction in cell.get("port_directions", {}).items() if direction == "output"]

    def write(self, path):
        with open(path, "w") as out:
            json.dump(self.design, out)


# ----------------------------------------------------------------------------
# Elaboration and tracing
# ----------------------------------------------------------------------------

# The reader takes no concurrent assertions, and the design's own checks
# are no part of this proof, so a copy of the RTL is read without them.
def strip_assertions(rtl, folder):
    os.makedirs(folder, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    if not sources:
        raise SystemExit(f"FAIL: no .sv files in {rtl}")
    for path in sources:
        text = open(path).read()
        text = re.sub(r"\n[ \t]*\w+\s*:\s*assert property \(.*?\);[ \t]*(?=\n)", "\n", text, flags=re.S)
        if "assert property" in text:
            raise SystemExit(f"FAIL: an assertion in {os.path.basename(path)} was not removed")
        with open(os.path.join(folder, os.path.basename(path)), "w") as out:
            out.write(text)
    return [os.path.join("rtl", os.path.basename(path)) for path in sources]


def elaborate(sources, platform, top, folder, limit):
    libraries = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib")))
    libraries += sorted(glob.glob(os.path.join(platform, "lib/NLDM/fakeregfile_*.lib")))
    if not libraries:
        raise SystemExit(f"FAIL: no cell or register-file Liberty under {platform}")
    script = f"""read_liberty -lib {' '.join(libraries)}
read_slang {' '.join(sources)} --top {top}
hierarchy -top {top}
proc
flatten
opt_clean
write_json flat.json
async2sync
dffunmap
opt_clean
write_json flat_ff.json
"""
    with open(os.path.join(folder, "elaborate.ys"), "w") as out:
        out.write(script)
    status = run(["yosys", "-q", "-l", "elaborate.yosys.log", "-s", "elaborate.ys"], folder, "elaborate.log", limit)
    if status != 0:
        raise SystemExit(f"FAIL: elaboration {'timed out' if status is None else 'failed'} (elaborate.yosys.log)")


# A register-file port is any black-box pin pair of PORTS. Its gate is the
# cell with the pins of GATE_PINS whose GCLK reaches the clock pin through
# buffers alone, whatever the cell is called.
def trace(netlist):
    ports = []
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        pins = cell["connections"]
        if cell["type"] not in netlist.blackboxes:
            continue
        for port, clock, enable in PORTS:
            if clock not in pins or enable not in pins:
                continue
            entry = {"instance": name, "port": port, "enable_pin": enable, "enable": pins[enable][0],
                     "gate": None, "clock_root": None}
            driver, pin = netlist.source(pins[clock][0])
            gate = netlist.cells.get(driver)
            if gate is None or pin != "GCLK" or not GATE_PINS <= set(gate["connections"]):
                where = f"{driver}.{pin}" if driver else (f"input {pin}" if pin else "nothing")
                entry["error"] = f"trace: {clock} is driven by {where}, not by a clock gate"
            else:
                root, root_pin = netlist.source(gate["connections"]["CLK"][0])
                entry.update(gate=driver, gate_enable=gate["connections"]["ENA"][0],
                             clock_root=root_pin if root is None else None)
            ports.append(entry)
    return ports


# ----------------------------------------------------------------------------
# Proof copies
# ----------------------------------------------------------------------------

# Port enable implies gate enable
def implication(netlist, entry, index):
    netlist.top["netnames"][f"gate_proof_port_enable_{index}"] = {
        "hide_name": 0, "bits": [entry["enable"]], "attributes": {}}
    netlist.top["netnames"][f"gate_proof_gate_enable_{index}"] = {
        "hide_name": 0, "bits": [entry["gate_enable"]], "attributes": {}}
    idle = netlist.gate("$_NOT_", entry["enable"])
    holds = netlist.bit(f"gate_proof_holds_{index}")
    netlist.add("$_OR_", {"A": [idle], "B": [entry["gate_enable"]], "Y": [holds]}, {"Y"})
    return holds


def remove_checks(netlist):
    for name in [name for name, cell in netlist.cells.items() if cell["type"] in CHECKS]:
        del netlist.cells[name]


# Registers, memories and black boxes cut
def every_state_copy(netlist, ports):
    remove_checks(netlist)
    for name in list(netlist.cells):
        kind = netlist.cells[name]["type"]
        if is_state(kind) or kind.startswith("$mem") or kind in netlist.blackboxes:
            netlist.cut(name, netlist.outputs(name))
    return [implication(netlist, entry, index) for index, entry in enumerate(ports)]


# The gates' clock domain for k-induction. A register behind a clock gate on
# that clock takes the gate's enable instead. Every other register, memory
# and black box is cut, which only adds behaviour, so a pass holds for the
# design while a counterexample may need a look at its trace.
def induction_copy(netlist, entry, index, clock, reset):
    remove_checks(netlist)
    clock_bit = netlist.top["ports"][clock]["bits"][0]

    # Registers
    counts = [0, 0, 0]
    for name in list(netlist.cells):
        cell = netlist.cells[name]
        if not is_state(cell["type"]):
            continue
        bits = len(cell["connections"].get("Q", []))
        register_clock = cell["connections"].get("CLK", [None])[0]
        rising = cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") == "1"
        if cell["type"] == "$dff" and rising and register_clock == clock_bit:
            counts[0] += bits
            continue
        driver, pin = netlist.source(register_clock)
        gate = netlist.cells.get(driver)
        if cell["type"] != "$dff" or not rising or gate is None or pin != "GCLK" \
                or not GATE_PINS <= set(gate["connections"]) or gate["connections"]["CLK"][0] != clock_bit:
            counts[2] += bits
            netlist.cut(name, netlist.outputs(name))
            continue
        pins = gate["connections"]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = [clock_bit]
        cell["connections"]["EN"] = [netlist.gate("$_OR_", pins["ENA"][0], pins["SE"][0])]
        cell["port_directions"]["EN"] = "input"
        counts[1] += bits

    # Black boxes and memories
    for name in list(netlist.cells):
        kind = netlist.cells[name]["type"]
        if kind in netlist.blackboxes or kind.startswith("$mem"):
            netlist.cut(name, netlist.outputs(name))

    # Reset in the first step, checked from the second
    first = netlist.bit("gate_proof_first_step")
    netlist.add("$initstate", {"Y": [first]}, {"Y"})
    later = netlist.gate("$_NOT_", first)
    if reset not in netlist.top["ports"]:
        raise SystemExit(f"FAIL: no reset input {reset}")
    reset_bit = netlist.top["ports"][reset]["bits"][0]
    released = netlist.gate("$_NOT_", reset_bit)
    netlist.add("$assume", {"A": [netlist.gate("$_OR_", later, released)], "EN": ["1"]}, set())
    netlist.add("$assert", {"A": [implication(netlist, entry, index)], "EN": [later]}, set(),
                name=f"gate_proof_check_{index}")
    return counts


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def prove_every_state(folder, top, count, limit):
    script = ["read_json every_state.json", f"hierarchy -top {top}"]
    for index in range(count):
        script.append(f"tee -q -o every_state_{index}.log sat -prove gate_proof_holds_{index} 1 "
                      f"-show gate_proof_port_enable_{index},gate_proof_gate_enable_{index} -timeout {limit}")
    with open(os.path.join(folder, "every_state.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", "every_state.yosys.log", "-s", "every_state.ys"], folder, "every_state.log",
        limit * count + 300)
    results = []
    for index in range(count):
        path = os.path.join(folder, f"every_state_{index}.log")
        text = open(path).read() if os.path.exists(path) else ""
        if "no model found: SUCCESS!" in text:
            results.append(("PASS", "combinational"))
        elif "model found: FAIL!" in text:
            results.append(("FAIL", f"combinational: counterexample (every_state_{index}.log)"))
        else:
            results.append(("FAIL", f"combinational: no answer (every_state_{index}.log)"))
    return results


def prove_by_induction(folder, top, index, depth, limit):
    work = f"induction_{index}"
    with open(os.path.join(folder, f"{work}.sby"), "w") as out:
        out.write(f"[options]\nmode prove\ndepth {depth}\n\n[engines]\nsmtbmc yices\n\n[script]\n"
                  f"read_json {work}.json\nhierarchy -top {top}\ndelete -output {top}/o:*\n"
                  f"prep -top {top}\n\n[files]\n{work}.json\n")
    status = run(["sby", "-f", f"{work}.sby"], folder, f"{work}.log", limit)
    text = open(os.path.join(folder, f"{work}.log")).read()
    if status is None:
        return "FAIL", f"k-induction: no answer within {limit} s ({work}.log)"
    if status == 0 and "DONE (PASS" in text:
        return "PASS", f"k-induction, depth {depth}"
    if "DONE (FAIL" in text:
        step = re.search(r"failed assertion \S+ at +step (\d+)", text)
        where = f" at step {step.group(1)}" if step else ""
        return "FAIL", f"k-induction: counterexample{where} ({work}/engine_0)"
    if "DONE (UNKNOWN" in text:
        return "FAIL", f"k-induction: undecided, no counterexample in {depth} steps and no proof ({work}.log)"
    return "FAIL", f"k-induction: no result ({work}.log)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", default="mlb")
    parser.add_argument("--reset", default="core_rst_n", help="active-low reset of the gates' clock domain")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--ports", type=int, default=20, help="register-file ports expected")
    # Intake waits for the 64 cycles of statistics clearing after reset, so
    # a packet reaches the register-file reads only some 70 steps in.
    parser.add_argument("--depth", type=int, default=100, help="k-induction depth")
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds for each solver run")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    sources = strip_assertions(args.rtl, os.path.join(args.out, "rtl"))
    elaborate(sources, args.platform, args.top, args.out, args.time_limit)

    # Ports and their gates
    netlist = Netlist(os.path.join(args.out, "flat.json"), args.top)
    ports = trace(netlist)
    ports_ff = trace(Netlist(os.path.join(args.out, "flat_ff.json"), args.top))
    key = lambda entry: (entry["instance"], entry["port"], entry["gate"])
    if list(map(key, ports)) != list(map(key, ports_ff)):
        raise SystemExit("FAIL: the ports traced before and after register mapping differ")
    errors = []
    if len(ports) != args.ports:
        errors.append(f"FAIL: {len(ports)} register-file ports found, {args.ports} expected")
    gated = [index for index, entry in enumerate(ports) if entry["gate"]]
    clocks = {ports[index]["clock_root"] for index in gated}
    if len(clocks) > 1 or None in clocks:
        errors.append(f"FAIL: the gates are not all clocked from one input ({', '.join(map(str, clocks))})")
    clock = next(iter(clocks), None)

    # Every state first, k-induction where that fails
    results = {index: ("FAIL", entry["error"]) for index, entry in enumerate(ports) if not entry["gate"]}
    every_state_copy(netlist, [ports[index] for index in gated])
    netlist.write(os.path.join(args.out, "every_state.json"))
    for index, result in zip(gated, prove_every_state(args.out, args.top, len(gated), args.time_limit)):
        results[index] = result
    for check, index in enumerate(gated):
        if results[index][0] == "PASS" or len(clocks) != 1 or None in clocks:
            continue
        entry = ports[index]
        model = Netlist(os.path.join(args.out, "flat_ff.json"), args.top)
        kept, behind_gates, cut = induction_copy(model, ports_ff[index], check, clock, args.reset)
        print(f"k-induction model for {entry['instance']} {entry['port']}: {kept} register bits on {clock}, "
              f"{behind_gates} behind its clock gates, {cut} cut")
        model.write(os.path.join(args.out, f"induction_{check}.json"))
        status, method = prove_by_induction(args.out, args.top, check, args.depth, args.time_limit)
        results[index] = (status, f"{method}; {results[index][1]}" if status == "FAIL" else method)

    # Report
    name_width = max([len(entry["instance"]) for entry in ports] + [8])
    for index, entry in enumerate(ports):
        status, method = results[index]
        pins = f"  ({entry['enable_pin']} -> {entry['gate']}.ENA)" if entry["gate"] else ""
        print(f"{status}  {entry['instance']:<{name_width}}  {entry['port']:<5}  {method}{pins}")
    for line in errors:
        print(line)
    passed = sum(status == "PASS" for status, _ in results.values())
    induction = sum(status == "PASS" and method.startswith("k-induction") for status, method in results.values())
    failed = bool(errors) or passed != len(ports)
    print(f"GATE ENABLE PROOF {'FAIL' if failed else 'PASS'}: {passed} of {args.ports} ports proven, "
          f"{passed - induction} combinational, {induction} by k-induction, {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
