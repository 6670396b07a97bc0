#!/usr/bin/env python3
# ============================================================================
# spare_eco.py    Metal-only patch built from placed spare cells
# ============================================================================

import argparse
import itertools
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

# Wider signatures than the 1.1 patch, with weighted lanes (below)
base.WIDTH = 4096
base.MASK = (1 << base.WIDTH) - 1
MASK = base.MASK
LANES = 512

PATCH_SEED = "metal-patch"
CHECK_SEED = "metal-check"
NEW_NET    = "metal_net_{}"
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET    = "spare_{}_tie"
KEEP_LAST_UM = 5.0

# Spare kinds: master prefix, inputs, output and function
KINDS = {
    "inv":   ("INVx1",   ("A",),                   lambda a: MASK ^ a),
    "nand2": ("NAND2x1", ("A", "B"),               lambda a, b: MASK ^ (a & b)),
    "nor2":  ("NOR2x1",  ("A", "B"),               lambda a, b: MASK ^ (a | b)),
    "aoi21": ("AOI21x1", ("A1", "A2", "B"),        lambda a1, a2, b: MASK ^ ((a1 & a2) | b)),
    "oai21": ("OAI21x1", ("A1", "A2", "B"),        lambda a1, a2, b: MASK ^ ((a1 | a2) & b)),
    "ao22":  ("AO22x1",  ("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}
BUFFER_KIND = "buf"
SYMMETRIC = {"nand2": [(0, 1)], "nor2": [(0, 1)], "aoi21": [(0, 1)], "oai21": [(0, 1)],
             "ao22": [(0, 1), (2, 3)]}


class SpareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Weighted random values
# ----------------------------------------------------------------------------

# Eight groups of 512 lanes: ones at 1/2, 1/4, 3/4, 1/16, 15/16, 1/64, 63/64
# and 1/2 again. A word decode such as read_word == 1 is hit in about 2.7%
# of the lanes at 15/16, where uniform values would hit it once in 16,384.
WEIGHTS = [("any", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6), ("any", 1)]


def weighted_pattern(seed, key):
    words = [base.hashlib.shake_256(f"{seed}|{key}|{index}".encode()).digest(base.WIDTH // 8)
             for index in range(6)]
    words = [int.from_bytes(word, "big") for word in words]
    value = 0
    for group, (join, count) in enumerate(WEIGHTS):
        lanes = ((1 << LANES) - 1) << (group * LANES)
        part = words[0]
        for word in words[1:count]:
            part = part & word if join == "and" else part | word
        value |= part & lanes
    return value


base.pattern = weighted_pattern


# Synthesis names a register by its kind as well ($_SDFFE_PP0P_ with an
# enable, $_SDFF_PP0_ without), and the kind can change with the RTL, so
# registers are matched by the name before the suffix.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_(?=/)")
released_boundary = base.boundary
released_endpoints = base.endpoints


def register_key(key):
    return REGISTER_SUFFIX.sub("", key)


def keyed(points):
    found = {}
    for key, net in points.items():
        name = register_key(key)
        if name in found:
            raise SpareError(f"two pins read as {name} once the register kinds are taken off")
        found[name] = net
    return found


base.boundary = lambda netlist, library: keyed(released_boundary(netlist, library))
base.endpoints = lambda netlist, library: keyed(released_endpoints(netlist, library))


# ----------------------------------------------------------------------------
# Spare cells of the routed netlist
# ----------------------------------------------------------------------------


class Spare:
    def __init__(self, name, cluster, kind, master, location):
        self.name = name
        self.cluster = cluster
        self.kind = kind
        self.master = master
        self.location = location


def free_spares(old, library, cells_at):
    spares = {}
    for cell in old.cells.values():
        match = SPARE_NAME.match(cell.name)
        if not match:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        master = library[cell.master]
        tie = TIE_NET.format(cluster)
        inputs = [pin for pin in master.directions if master.directions[pin] == "input"]
        outputs = [pin for pin in master.outputs() if pin in cell.pins]
        if outputs or any(cell.pins.get(pin) != tie for pin in inputs):
            continue
        if cell.name not in cells_at:
            raise SpareError(f"spare {cell.name} has no place in the DEF")
        spares[cell.name] = Spare(cell.name, cluster, kind, cell.master, cells_at[cell.name])
    return spares


# ----------------------------------------------------------------------------
# Inputs of a changed pin
# ----------------------------------------------------------------------------


def popcount(value):
    return bin(value).count("1")


class Signatures:
    """Old nets by value, for either polarity."""

    def __init__(self, old, values, excluded):
        self.values = values
        self.by_value = {}
        for net, value in values.items():
            if net in old.drivers and net not in excluded and net not in (base.CONST0, base.CONST1):
                self.by_value.setdefault(value, []).append(net)

    def nets(self, value):
        return self.by_value.get(value, [])


def single_terms(signatures, old_value, new_value):
    """Old nets that give the new function with one AND or OR on the old one."""
    raised = new_value & ~old_value & MASK
    lowered = old_value & ~new_value & MASK
    found = []
    for value, nets in signatures.by_value.items():
        for signal in (value, MASK ^ value):
            if raised and not lowered and signal & raised == raised and signal & ~new_value & MASK == 0:
                found.extend(nets)
            if lowered and not raised and signal & new_value == new_value and signal & lowered == 0:
                found.extend(nets)
    return found


def cut_leaves(new, new_values, signatures, net, endpoint):
    """Old nets at which the new fan-in cone of a pin can be cut."""
    leaves, seen, stack = [], set(), [(net, True)]
    while stack:
        net, top = stack.pop()
        if net in seen or net in (base.CONST0, base.CONST1):
            continue
        seen.add(net)
        value = new_values[net]
        if not top and (signatures.nets(value) or signatures.nets(MASK ^ value)):
            leaves.append(net)
            continue
        owner, pin = new.drivers.get(net, (base.PORT, None))
        if owner == base.PORT or new.kinds[owner] != "gate":
            raise SpareError(f"{endpoint}: {new.reference(owner, pin)} in the new cone has no old counterpart")
        cell = new.cells[owner]
        stack.extend((input_net, False) for input_pin, input_net in cell.pins.items() if input_net != net
                     and input_pin in new_cell_inputs(cell))
    return leaves


LIBRARY = {}


def new_cell_inputs(cell):
    master = LIBRARY[cell.master]
    return [pin for pin in cell.pins if master.direction(pin) != "output"]


def gate_inputs(old, net):
    owner, pin = old.drivers.get(net, (base.PORT, None))
    if owner == base.PORT or old.kinds[owner] != "gate":
        return []
    cell = old.cells[owner]
    nets = [cell.pins[pin] for pin in new_cell_inputs(cell)]
    return [input_net for input_net in nets if input_net not in (base.CONST0, base.CONST1)]


def logic_levels(old):
    """Gates between each net and the registers, ports and macros before it."""
    levels = {}
    for name in old.order:
        cell = old.cells[name]
        master = LIBRARY[cell.master]
        depth = 1 + max([levels.get(net, 0) for pin, net in cell.pins.items()
                         if master.direction(pin) != "output"] or [0])
        for pin, net in cell.pins.items():
            if master.direction(pin) == "output":
                levels[net] = depth
    return levels


def circuit_levels(gates, levels):
    depth = []
    for kind, inputs in gates:
        depth.append(1 + max(depth[int(signal[1:])] if signal.startswith("@") else levels.get(signal, 0)
                             for signal in inputs))
    return depth[-1]


def combinations_of(variables, values):
    """Lane masks of every combination of the variables' values."""
    masks = [MASK]
    for variable in variables:
        value = values[variable]
        masks = [mask & (MASK ^ value) for mask in masks] + [mask & value for mask in masks]
    return masks


def truth_table(variables, values, target):
    """Target as a function of the variables, with the combinations never seen as don't-care."""
    table, care = 0, 0
    for index, mask in enumerate(combinations_of(variables, values)):
        if not mask:
            continue
        care |= 1 << index
        hit = target & mask
        if hit == mask:
            table |= 1 << index
        elif hit:
            return None
    return table, care


# ----------------------------------------------------------------------------
# Mapping onto spare kinds
# ----------------------------------------------------------------------------


def gate_choices(kinds, signals, needed=None):
    """Each spare gate on the given signals, one per input order up to symmetry."""
    names = list(signals)
    for kind, (_, pins, function) in kinds.items():
        for inputs in itertools.product(range(len(names)), repeat=len(pins)):
            if any(inputs[first] > inputs[second] for first, second in SYMMETRIC.get(kind, [])):
                continue
            if kind == "ao22" and inputs[:2] > inputs[2:]:
                continue
            chosen = tuple(names[index] for index in inputs)
            if needed and not all(name in chosen for name in needed):
                continue
            yield kind, chosen, function(*(signals[name] for name in chosen))


def synthesize(signals, target, care, available, full, limit=3):
    """Smallest trees of spare gates over signals that give target on the care set."""
    kinds = {kind: spec for kind, spec in KINDS.items() if available.get(kind, 0) > 0}

    def hits(value):
        return (value ^ target) & care == 0

    def local(mask_kinds):
        return {kind: spec for kind, spec in kinds.items() if kind in mask_kinds}

    # One gate
    found = [[(kind, inputs)] for kind, inputs, value in gate_choices(kinds, signals) if hits(value & full)]
    if found or limit < 2:
        return found

    # Two gates
    first = {}
    for kind, inputs, value in gate_choices(kinds, signals):
        value &= full
        if value not in first and value not in signals.values():
            first[value] = [(kind, inputs)]
    for value, circuit in first.items():
        extended = dict(signals, **{"@0": value})
        for kind, inputs, result in gate_choices(kinds, extended, needed=["@0"]):
            if hits(result & full) and fits(circuit + [(kind, inputs)], available):
                found.append(circuit + [(kind, inputs)])
    if found or limit < 3:
        return found

    # Three gates: a chain, or two first gates into the last
    second = {}
    for value, circuit in first.items():
        extended = dict(signals, **{"@0": value})
        for kind, inputs, result in gate_choices(local({"inv", "nand2", "nor2", "aoi21", "oai21"}), extended,
                                                 needed=["@0"]):
            result &= full
            if result not in second and result not in first and fits(circuit + [(kind, inputs)], available):
                second[result] = circuit + [(kind, inputs)]
    for value, circuit in second.items():
        extended = dict(signals, **{"@1": value})
        for kind, inputs, result in gate_choices(kinds, extended, needed=["@1"]):
            if hits(result & full) and fits(circuit + [(kind, inputs)], available):
                found.append(circuit + [(kind, inputs)])
    if found:
        return found
    small = {value: circuit for value, circuit in first.items() if circuit[0][0] in ("inv", "nand2", "nor2")}
    for (value_a, circuit_a), (value_b, circuit_b) in itertools.combinations(small.items(), 2):
        extended = dict(signals, **{"@0": value_a, "@1": value_b})
        for kind, inputs, result in gate_choices(kinds, extended, needed=["@0", "@1"]):
            circuit = circuit_a + circuit_b + [(kind, inputs)]
            if hits(result & full) and fits(circuit, available):
                found.append(circuit)
        if len(found) > 50:
            break
    return found


def fits(circuit, available):
    wanted = {}
    for kind, _ in circuit:
        wanted[kind] = wanted.get(kind, 0) + 1
    return all(available.get(kind, 0) >= count for kind, count in wanted.items())


# ----------------------------------------------------------------------------
# Choice of spares
# ----------------------------------------------------------------------------


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def place_gates(gates, spares, used, pin_places, load_place):
    """Free spares for the gates, least wire first, sparing a cluster's last cell of a kind."""
    options = []
    for kind, _ in gates:
        options.append([spare for spare in spares.values() if spare.kind == kind and spare.name not in used])
    if any(not choice for choice in options):
        raise SpareError("no free spare left of a kind that the patch needs")

    def left_in_cluster(spare, taken):
        return sum(1 for other in spares.values() if other.cluster == spare.cluster and other.kind == spare.kind
                   and other.name not in used and other.name not in taken)

    best = None
    for chosen in itertools.product(*options):
        names = [spare.name for spare in chosen]
        if len(set(names)) != len(names):
            continue
        wire = 0.0
        for position, (kind, inputs) in enumerate(gates):
            here = chosen[position].location
            for signal in inputs:
                if signal.startswith("@"):
                    wire += manhattan(chosen[int(signal[1:])].location, here)
                else:
                    wire += manhattan(pin_places[signal], here)
        wire += manhattan(chosen[-1].location, load_place)
        penalty = 0.0
        taken = set()
        for spare in chosen:
            if left_in_cluster(spare, taken) == 1:
                penalty += KEEP_LAST_UM
            taken.add(spare.name)
        cost = (wire + penalty, wire, names)
        if best is None or cost < best[0]:
            best = (cost, chosen)
    return best[1], best[0][1]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


class MetalPatch:
    def __init__(self):
        self.gates = []
        self.reconnect = []
        self.new_nets = []


def apply(old, patch, library):
    patched = old.copy()
    for gate in patch.gates:
        cell = patched.cells[gate["spare"]]
        pins = dict(cell.pins)
        pins.update(gate["pins"])
        patched.cells[gate["spare"]] = base.Cell(cell.name, cell.master, pins)
    for cell_name, pin, old_net, net in patch.reconnect:
        cell = patched.cells[cell_name]
        pins = dict(cell.pins)
        pins[pin] = net
        patched.cells[cell_name] = base.Cell(cell.name, cell.master, pins)
    return patched.index(library)


def write_tcl(path, patch):
    def braced(name):
        return base.braced(name)

    lines = ["# Generated by scripts/spare_eco.py; do not edit, run the script again instead", ""]
    lines.append("set metal_new_nets {")
    lines.extend(f"    {braced(net)}" for net in patch.new_nets)
    lines.append("}")
    lines.append("set metal_connect {")
    for gate in patch.gates:
        for pin, net in sorted(gate["pins"].items()):
            lines.append(f"    {{{braced(gate['spare'])} {pin} {braced(net)}}}")
    for cell_name, pin, old_net, net in patch.reconnect:
        lines.append(f"    {{{braced(cell_name)} {pin} {braced(net)}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rerouted(old, final, touched):
    nets = []
    for net in sorted(touched):
        before, after = old.pins_of(net), final.pins_of(net)
        if before == after:
            continue
        status = "new" if not before else "changed"
        nets.append({"net": net, "status": status, "added": sorted(after - before),
                     "removed": sorted(before - after)})
    return nets


def run(args):
    started = time.time()
    holds = base.parse_holds(args.hold)
    library = base.read_liberty(args.liberty)
    old = base.read_netlist(args.old, args.top)
    new = base.read_netlist(args.new, args.top)
    base.infer_macros(library, (old, new))
    old.index(library)
    new.index(library)
    cells_at, ports_at = base.read_placement(args.def_file)

    # Changed pins
    old_values = base.simulate(old, library, PATCH_SEED, holds)
    new_values = base.simulate(new, library, PATCH_SEED, holds)
    ignored = set(base.SCAN_PORTS)
    common, differing, one_sided, old_points, new_points = base.compare(old, new, old_values, new_values,
                                                                        library, ignored)
    if not differing:
        raise SpareError("no endpoint differs; there is nothing to patch")
    clocks = base.clock_nets(old, library)
    excluded = clocks | base.held_nets(old, library, holds)
    excluded |= {net for net in old.drivers if net.startswith("spare_")}
    spares = free_spares(old, library, cells_at)
    signatures = Signatures(old, old_values, excluded)
    LIBRARY.update(library)
    levels = logic_levels(old)
    old_pins = {register_key(key): key for key in released_endpoints(old, library)}

    def place_of(net):
        owner, pin = old.drivers[net]
        return ports_at.get(pin) if owner == base.PORT else cells_at.get(owner)

    patch = MetalPatch()
    used = set()
    changes = []
    touched = set()
    for key in differing:
        if key.startswith("port "):
            raise SpareError(f"output {key[5:]} changed; a port is not patched")
        cell_name, pin = old_pins[key].rsplit("/", 1)
        anchor = cells_at[cell_name]
        old_net = old_points[key]
        target = new_values[new_points[key]]

        def distance(net):
            place = place_of(net)
            return float("inf") if place is None else manhattan(place, anchor)

        # Candidate inputs: the old function, single terms that make the new
        # one with an AND or OR, and the old nets at which the new cone can
        # be cut, one net for each value
        singles = sorted(set(single_terms(signatures, old_values[old_net], target)) - {old_net}, key=distance)
        leaves = cut_leaves(new, new_values, signatures, new_points[key], key)
        candidates = [old_net] + singles[:4]
        for leaf in leaves:
            value = new_values[leaf]
            candidates.append(min(signatures.nets(value) + signatures.nets(MASK ^ value), key=distance))

        # A single term can also be rebuilt from its own inputs, one or two
        # gates back, which can give a shorter path to the pin
        for net in singles[:4]:
            frontier = [net]
            for _ in range(2):
                frontier = [input_net for late in frontier for input_net in gate_inputs(old, late)
                            if input_net in signatures.values and input_net not in excluded]
                candidates.extend(frontier)
        variables, complements, classes = [], {}, {}
        for net in candidates:
            value = old_values[net]
            if value in classes or (MASK ^ value) in classes:
                continue
            classes[value] = net
            variables.append(net)
            opposite = [other for other in signatures.nets(MASK ^ value) if distance(other) < distance(net) + 20.0]
            if net == old_net and not opposite:
                opposite = []
            if opposite:
                complements[net] = min(opposite, key=distance)

        # Smallest sets of inputs of which the new function is a function
        # Sets of inputs of which the new function is a function, from the
        # smallest up to two inputs more
        consistent = []
        smallest = None
        for size in range(1, 6):
            if smallest is not None and size > smallest + 2:
                break
            for subset in itertools.combinations(variables, size):
                table = truth_table(subset, old_values, target)
                if table is not None:
                    consistent.append((subset, table))
                    smallest = size if smallest is None else smallest
        if not consistent:
            raise SpareError(f"{key}: the new function depends on more than five of {len(variables)} inputs")

        available = {}
        for spare in spares.values():
            if spare.name not in used:
                available[spare.kind] = available.get(spare.kind, 0) + 1
        # Input sets in order of the fewest logic levels that they allow; the
        # search stops once no later set can beat the best circuit found
        solutions = []
        best_rank = None
        consistent.sort(key=lambda item: (1 + max(levels.get(net, 0) for net in item[0]), len(item[0])))
        for subset, (table, care) in consistent:
            bound = 1 + max(levels.get(net, 0) for net in subset)
            if best_rank is not None and bound > best_rank[0]:
                break
            full = (1 << (1 << len(subset))) - 1
            signals = {}
            for position, net in enumerate(subset):
                value = sum(1 << index for index in range(1 << len(subset)) if index >> position & 1)
                signals[net] = value
                if net in complements:
                    signals[complements[net]] = full ^ value
            limit = 3 if len(subset) <= 3 else 2
            for gates in synthesize(signals, table, care, available, full, limit):
                solutions.append((gates, subset, signals))
                rank = (circuit_levels(gates, levels), len(gates))
                best_rank = rank if best_rank is None else min(best_rank, rank)
        if not solutions:
            raise SpareError(f"{key}: no tree of up to three spare gates gives the new function")

        # Fewest logic levels from a register first, then fewest gates
        ranked = sorted(solutions, key=lambda item: (circuit_levels(item[0], levels), len(item[0])))
        lowest = (circuit_levels(ranked[0][0], levels), len(ranked[0][0]))
        solutions = [item for item in ranked
                     if (circuit_levels(item[0], levels), len(item[0])) == lowest][:400]
        signals = {net for _, _, named in solutions for net in named}
        pin_places = {net: place_of(net) or anchor for net in signals}

        best = None
        for gates, subset, _ in solutions:
            chosen, wire = place_gates(gates, spares, used, pin_places, anchor)
            distinct = len({signal for _, inputs in gates for signal in inputs if not signal.startswith("@")})
            rank = (len(gates), distinct, wire)
            if best is None or rank < best[0]:
                best = (rank, gates, chosen, wire, subset)
        _, gates, chosen, wire, subset = best

        outputs = []
        for position, (kind, inputs) in enumerate(gates):
            spare = chosen[position]
            used.add(spare.name)
            master = library[spare.master]
            output_pin = master.outputs()[0]
            net_name = NEW_NET.format(len(patch.new_nets) + 1)
            patch.new_nets.append(net_name)
            outputs.append(net_name)
            pins = {output_pin: net_name}
            for pin_name, signal in zip(KINDS[kind][1], inputs):
                pins[pin_name] = outputs[int(signal[1:])] if signal.startswith("@") else signal
                touched.add(pins[pin_name])
            touched.add(TIE_NET.format(spare.cluster))
            touched.add(net_name)
            patch.gates.append({"spare": spare.name, "kind": kind, "master": spare.master,
                                "cluster": spare.cluster, "location_um": list(spare.location),
                                "pins": pins, "endpoint": key})
        patch.reconnect.append((cell_name, pin, old_net, outputs[-1]))
        touched.update((old_net, outputs[-1]))
        changes.append({"endpoint": key, "old_net": old_net, "new_net": new_points[key],
                        "inputs": [{"net": net, "distance_um": round(distance(net), 2),
                                    "driver": old.reference(*old.drivers[net])} for net in subset],
                        "leaves": len(leaves), "single_terms": len(singles), "variables": len(variables),
                        "input_sets": len(consistent), "solutions": len(solutions),
                        "gates": [f"{kind}({', '.join(inputs)})" for kind, inputs in gates],
                        "spares": [spare.name for spare in chosen], "wire_um": round(wire, 2),
                        "ones_raised": popcount(target & ~old_values[old_net] & MASK),
                        "ones_lowered": popcount(old_values[old_net] & ~target & MASK)})

    # Deliberate fault, to prove the check: the last gate's inputs swapped
    # for the old function alone
    if args.damage:
        for gate in patch.gates:
            first = next(pin for pin in gate["pins"] if pin in KINDS[gate["kind"]][1])
            for pin in list(gate["pins"]):
                if pin in KINDS[gate["kind"]][1]:
                    gate["pins"][pin] = gate["pins"][first]

    # Check with fresh values
    final = apply(old, patch, library)
    final_values = base.simulate(final, library, CHECK_SEED, holds)
    check_values = base.simulate(new, library, CHECK_SEED, holds)
    checked, failures, _, _, _ = base.compare(final, new, final_values, check_values, library, ignored)
    introduced = sorted(set(final.floating) - set(old.floating))
    passed = not failures and not introduced and len(checked) == len(common)

    # Clusters after the patch
    left = {}
    for spare in spares.values():
        if spare.name not in used:
            left.setdefault(spare.cluster, {}).setdefault(spare.kind, 0)
            left[spare.cluster][spare.kind] += 1
    emptied = sorted({(gate["cluster"], gate["kind"]) for gate in patch.gates
                      if left.get(gate["cluster"], {}).get(gate["kind"], 0) == 0})

    report = {
        "old": args.old, "new": args.new, "def": args.def_file, "damaged": args.damage,
        "lanes": [f"{join} of {count}" for join, count in WEIGHTS], "width": base.WIDTH,
        "changed_endpoints": changes,
        "one_sided": one_sided,
        "spares_used": [{"name": gate["spare"], "kind": gate["kind"], "master": gate["master"],
                         "cluster": gate["cluster"], "location_um": gate["location_um"],
                         "pins": gate["pins"], "endpoint": gate["endpoint"]} for gate in patch.gates],
        "clusters_emptied": [{"cluster": cluster, "kind": kind} for cluster, kind in emptied],
        "new_nets": patch.new_nets,
        "reconnect": [{"cell": cell, "pin": pin, "old_net": old_net, "net": net}
                      for cell, pin, old_net, net in patch.reconnect],
        "reroute_nets": rerouted(old, final, touched),
        "check": {"result": "passed" if passed else "FAILED", "seed": CHECK_SEED, "compared": len(checked),
                  "differing": len(failures), "examples": failures[:10], "new_floating_nets": introduced},
        "counts": {"endpoints": len(common), "changed": len(differing), "spares_used": len(patch.gates),
                   "free_spares_before": len(spares), "cells_added": 0, "cells_removed": 0},
    }
    report["counts"]["reroute_nets"] = len(report["reroute_nets"])
    if passed and args.tcl:
        write_tcl(args.tcl, patch)
    report["seconds"] = round(time.time() - started, 1)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=2)
            handle.write("\n")
    print(summary(report))
    if not passed:
        print("error: the patched netlist does not match the new netlist; no Tcl written", file=sys.stderr)
    return 0 if passed else 1


def summary(report):
    lines = [f"old netlist       {report['old']}", f"new netlist       {report['new']}",
             f"values            {report['width']} lanes, ones weighted: {', '.join(report['lanes'])}",
             f"endpoints         {report['counts']['endpoints']} compared, {report['counts']['changed']} changed",
             f"free spares       {report['counts']['free_spares_before']} before the patch", "", "Changed endpoints"]
    for change in report["changed_endpoints"]:
        inputs = ", ".join(f"{row['net']} ({row['driver']}, {row['distance_um']} um)" for row in change["inputs"])
        lines.append(f"  {change['endpoint']}")
        lines.append(f"    old net {change['old_net']}; new function of {inputs}")
        lines.append(f"    lanes raised {change['ones_raised']}, lowered {change['ones_lowered']}; "
                     f"{change['leaves']} cut nets, {change['single_terms']} single terms, "
                     f"{change['input_sets']} input sets, {change['solutions']} circuits of the fewest gates")
        lines.append(f"    gates {' -> '.join(change['gates'])}, wire {change['wire_um']} um")
    lines += ["", "Spares used"]
    for spare in report["spares_used"]:
        pins = "  ".join(f"{pin}={net}" for pin, net in sorted(spare["pins"].items()))
        lines.append(f"  {spare['name']:<18} {spare['kind']:<6} cluster {spare['cluster']:>2}  at "
                     f"({spare['location_um'][0]:.3f}, {spare['location_um'][1]:.3f})  {pins}")
    for item in report["clusters_emptied"]:
        lines.append(f"  cluster {item['cluster']} has no {item['kind']} left")
    lines += ["", "Nets to reroute"]
    for row in report["reroute_nets"]:
        change = " ".join([f"+{pin}" for pin in row["added"]] + [f"-{pin}" for pin in row["removed"]])
        lines.append(f"  {row['net']:<20} {row['status']:<8} {change}")
    check = report["check"]
    lines.append("")
    lines.append(f"check             {check['result']}: {check['compared']} endpoints, {check['differing']} differ, "
                 f"seed {check['seed']}" + (" (damaged patch)" if report["damaged"] else ""))
    for key in check["examples"]:
        lines.append(f"  differs         {key}")
    for net in check["new_floating_nets"]:
        lines.append(f"  undriven        {net}")
    lines.append(f"run time          {report['seconds']} s")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Metal-only patch from spare cells")
    parser.add_argument("--old", required=True, help="routed netlist with spare cells")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for locations")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1")
    parser.add_argument("--top", default="mlb")
    parser.add_argument("--tcl", help="patch for the layout script")
    parser.add_argument("--json", help="report")
    parser.add_argument("--damage", action="store_true", help="corrupt the patch; the check must fail")
    args = parser.parse_args()
    try:
        return run(args)
    except (SpareError, base.PatchError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
