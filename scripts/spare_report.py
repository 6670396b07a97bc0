#!/usr/bin/env python3
# ============================================================================
# spare_report.py    Spare-cell clusters of a placed or routed DEF
# ============================================================================

import argparse
import json
import collections
import glob
import math
import os
import re
import sys

import numpy

# ----------------------------------------------------------------------------
# Conventions
# ----------------------------------------------------------------------------

DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
MAX_DISTANCE_UM  = 20.0
GRID_STEP_UM     = 0.25
GRID_BLOCK       = 2_000_000      # grid points handled at once

SPARE_PREFIX = "spare_"
SPARE_NAME   = re.compile(r"spare_(\d+)_([A-Za-z0-9]+)_(\d+)")
TIE_NET      = "spare_{}_tie"
TIE_KIND     = "tie"
FLOP_KIND    = "flop"
TIE_MASTER   = re.compile(r"TIELOx1_ASAP7_75t_(R|L|SL)")
TIE_PIN      = "L"
CLOCK_PIN    = "CLK"
UNCOUNTED    = ("TAPCELL", "FILLER", "DECAP")
ROTATED      = ("E", "W", "FE", "FW")

# Sections whose items are statements that begin with "-" and end with ";"
LIST_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
                 "GROUPS", "SCANCHAINS", "NONDEFAULTRULES", "FILLS", "STYLES", "PINPROPERTIES", "SLOTS")
SECTION_START = re.compile(r"\s*(" + "|".join(LIST_SECTIONS) + r")\s+(\d+)\s*;\s*$")
COUNT_LINE    = re.compile(r"^(\s*(?:COMPONENTS|NETS)\s+)(\d+)(\s*;.*)$", re.S)
PLACEMENT     = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_GROUP     = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)\s*")


class DefError(Exception):
    """A fault that stops the check: an input that cannot be read."""


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(platform):
    """Size, class and signal pins (with directions) of every master, and the sites."""
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        raise DefError(f"no LEF files in {platform}/lef")
    masters = {}
    sites = {}
    for path in paths:
        master = site = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = {"name": words[1], "width": None, "height": None, "class": "", "pins": {}}
                    masters.setdefault(words[1], master)
                    pin = None
                elif words[0] == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif site and words[0] == "SIZE" and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words == ["END", site]:
                    site = None
                elif master is None:
                    continue
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = {"direction": None, "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                    pin_name = words[1]
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE" and len(words) >= 2:
                    pin["use"] = words[1]
                elif pin and words == ["END", pin_name]:
                    pin = None
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    master["width"], master["height"] = float(words[1]), float(words[3])
                elif pin is None and words[0] == "CLASS":
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words == ["END", master["name"]]:
                    master = pin = None
    return masters, sites


def signal_pins(master):
    """Signal pins of a master by direction: INPUT, or OUTPUT for outputs and inouts."""
    pins = {}
    for name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pins[name] = "OUTPUT" if pin["direction"] in ("OUTPUT", "INOUT") else "INPUT"
    return pins


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_items(path):
    """Items of a DEF in order: ("line", section, text) for a line outside
    any statement and ("statement", section, lines) for a statement of a
    list section, gathered over all its lines."""
    section = None
    statement = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if statement is not None:
                statement.append(line)
                if stripped.endswith(";"):
                    yield "statement", section, statement
                    statement = None
                continue
            if section is None:
                match = SECTION_START.match(line)
                if match:
                    section = match.group(1)
                yield "line", None, line
                continue
            if stripped == f"END {section}":
                section = None
                yield "line", None, line
            elif stripped.startswith("-"):
                statement = [line]
                if stripped.endswith(";"):
                    yield "statement", section, statement
                    statement = None
            elif not stripped or stripped.startswith("#"):
                yield "line", section, line
            else:
                raise DefError(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
    if statement is not None:
        raise DefError(f"{path}: the last statement of {section} has no closing ';'")
    if section is not None:
        raise DefError(f"{path}: section {section} has no END {section}")


def header_end(text):
    """Position of the first '+' or ';' outside parentheses, where a net's connections end."""
    depth = 0
    for match in re.finditer(r"\S+", text):
        word = match.group(0)
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth == 0 and word in ("+", ";"):
            return match.start()
    return len(text)


def net_connections(text, where):
    """Name and (instance, pin) pairs of a NETS or SPECIALNETS statement."""
    words = text[:header_end(text)].split()
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: unparsed net statement: {text.strip()[:80]}")
    connections = []
    index = 2
    while index < len(words):
        if words[index] != "(" or ")" not in words[index:]:
            raise DefError(f"{where}: unparsed connection in net {words[1]}: {' '.join(words[index:index + 4])}")
        end = words.index(")", index)
        group = words[index + 1:end]
        if len(group) < 2:
            raise DefError(f"{where}: unparsed connection in net {words[1]}: {' '.join(words[index:end + 1])}")
        connections.append((unescape(group[0]), group[1]))
        index = end + 1
    return unescape(words[1]), connections


def parse_row(line, where):
    words = line.split()
    try:
        row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
               "columns": 1, "rows": 1, "step_x": 0, "step_y": 0}
        if len(words) > 7 and words[6] == "DO":
            row["columns"], row["rows"] = int(words[7]), int(words[9])
            if len(words) > 11 and words[10] == "STEP":
                row["step_x"], row["step_y"] = int(words[11]), int(words[12])
    except (IndexError, ValueError):
        raise DefError(f"{where}: unparsed ROW: {line.strip()[:80]}")
    return row


def read_def(path):
    """Units, rows, components and net connections of a DEF."""
    design = {"design": None, "units": None, "rows": [], "components": {}, "nets": {},
              "declared": {}, "found": collections.Counter()}
    for kind, section, item in def_items(path):
        if kind == "line":
            words = item.split()
            if section is not None or not words:
                continue
            match = SECTION_START.match(item)
            if match:
                design["declared"][match.group(1)] = int(match.group(2))
            elif words[0] == "DESIGN" and len(words) >= 2:
                design["design"] = words[1]
            elif words[0] == "UNITS" and len(words) >= 4:
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append(parse_row(item, path))
            continue

        design["found"][section] += 1
        if section == "COMPONENTS":
            text = "".join(item)
            words = text.split()
            if len(words) < 4 or words[0] != "-" or words[-1] != ";":
                raise DefError(f"{path}: unparsed component: {text.strip()[:80]}")
            name = unescape(words[1])
            if name in design["components"]:
                raise DefError(f"{path}: component {name} appears twice")
            component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            placement = PLACEMENT.search(text)
            if placement:
                component.update(status=placement.group(1), x=int(placement.group(2)),
                                 y=int(placement.group(3)), orient=placement.group(4))
            elif "UNPLACED" in words:
                component["status"] = "UNPLACED"
            design["components"][name] = component
        elif section == "NETS":
            name, connections = net_connections("".join(item), path)
            if name in design["nets"]:
                raise DefError(f"{path}: net {name} appears twice")
            design["nets"][name] = connections

    if design["units"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS statement")
    for section in ("COMPONENTS", "NETS"):
        if section not in design["declared"]:
            raise DefError(f"{path}: no {section} section")
    for section, declared in design["declared"].items():
        if design["found"][section] != declared:
            raise DefError(f"{path}: {section} declares {declared} statements and holds {design['found'][section]}")
    return design


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def find_spares(design, faults):
    """Spare cells by name, with cluster, kind and index."""
    spares = {}
    for name, component in design["components"].items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            faults.add(f"{name}: spare cell name is not spare_<cluster>_<kind>_<index>")
            spares[name] = {"cluster": None, "kind": "?", "index": None, "component": component}
            continue
        spares[name] = {"cluster": int(match.group(1)), "kind": match.group(2),
                        "index": int(match.group(3)), "component": component}
    return spares


def spare_order(item):
    name, spare = item
    return (spare["cluster"] is None, spare["cluster"] or 0, spare["kind"], spare["index"] or 0, name)


def cell_box(component, master, unit):
    """Placed rectangle of a component in um, or None when it has no placement."""
    if component["x"] is None or master is None or master["width"] is None:
        return None
    width, height = master["width"], master["height"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"] / unit, component["y"] / unit
    return (x, y, x + width, y + height)


def core_box(design, sites, faults):
    """Extent of the rows in um, or None when it cannot be found."""
    unit = design["units"]
    rows = design["rows"]
    if not rows:
        faults.add("the DEF has no ROW statements, so the core and the distance check are unknown")
        return None
    missing = sorted({row["site"] for row in rows if row["site"] not in sites})
    if missing:
        faults.add(f"row site {', '.join(missing)} is in no LEF, so the row height is unknown")
        return None
    x0 = min(row["x"] for row in rows) / unit
    y0 = min(row["y"] for row in rows) / unit
    x1 = max(row["x"] + (row["columns"] * row["step_x"] if row["step_x"] else
                         round(sites[row["site"]][0] * unit)) for row in rows) / unit
    y1 = max(row["y"] / unit + (row["rows"] - 1) * row["step_y"] / unit + sites[row["site"]][1] for row in rows)
    return x0, y0, x1, y1


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def check_used(design, masters, spares, used, faults, report):
    """Spare cells that a metal change connected: every input off the tie
    net and on a signal net, the output driving at least one pin."""
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in used:
                net_of[inst, pin] = net
    report.append("")
    report.append(f"{'used spare':<20} {'kind':<6} {'cluster':>7}  output net")
    for name in sorted(used, key=lambda item: spare_order((item, spares.get(item, {"cluster": None}))) if item in spares else (0, item)):
        spare = spares.get(name)
        if spare is None:
            faults.add(f"{name}: listed as used but no such spare cell in the DEF")
            continue
        master = masters.get(spare["component"]["master"])
        if master is None:
            continue
        tie_net = TIE_NET.format(spare["cluster"])
        output = None
        for pin, direction in sorted(signal_pins(master).items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                if net is None or net == tie_net or net.startswith("spare_"):
                    faults.add(f"{name}: used spare input {pin} is on {describe(net)}, not on a signal net")
            else:
                others = [item for item in nets.get(net, []) if item != (name, pin)] if net else []
                if not others:
                    faults.add(f"{name}: used spare output {pin} drives {describe(net)} with no load")
                output = net
        report.append(f"{name:<20} {spare['kind']:<6} {spare['cluster']:>7}  {output}")


def check_structure(design, masters, spares, faults):
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in spares:
                net_of[inst, pin] = net

    input_nets = set()
    clusters = collections.defaultdict(collections.Counter)
    for name, spare in sorted(spares.items(), key=spare_order):
        component = spare["component"]
        if component["status"] != "FIXED":
            faults.add(f"{name}: placement status {component['status'] or 'none'}, not FIXED")
        if spare["cluster"] is None:
            continue
        kind, cluster = spare["kind"], spare["cluster"]
        clusters[cluster][kind] += 1
        master = masters.get(component["master"])
        if master is None:
            continue
        tie_net = TIE_NET.format(cluster)
        pins = signal_pins(master)

        # Tie cell: its output L drives the cluster's tie net
        if kind == TIE_KIND:
            if not TIE_MASTER.fullmatch(master["name"]):
                faults.add(f"{name}: tie cell is a {master['name']}, not a TIELOx1")
            if TIE_PIN not in pins:
                faults.add(f"{name}: tie cell {master['name']} has no pin {TIE_PIN}")
            elif net_of.get((name, TIE_PIN)) != tie_net:
                faults.add(f"{name}: tie output {TIE_PIN} is on {describe(net_of.get((name, TIE_PIN)))}, not on {tie_net}")
            for pin in sorted(pins):
                if pin != TIE_PIN and net_of.get((name, pin)) is not None:
                    faults.add(f"{name}: tie cell pin {pin} is on net {net_of[name, pin]}")
            continue

        if kind == FLOP_KIND and pins.get(CLOCK_PIN) != "INPUT":
            faults.add(f"{name}: spare flop {master['name']} has no clock input {CLOCK_PIN}")

        # Inputs on the tie net, outputs open
        for pin, direction in sorted(pins.items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                if net is not None:
                    input_nets.add(net)
                if net == tie_net:
                    continue
                if kind == FLOP_KIND and pin == CLOCK_PIN:
                    faults.add(f"{name}: spare flop clock {CLOCK_PIN} is not tied, it is on {describe(net)}")
                else:
                    faults.add(f"{name}: input {pin} is on {describe(net)}, not on {tie_net}")
            elif net is not None:
                others = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                if others:
                    faults.add(f"{name}: output {pin} is on net {net} with {len(others)} other pins, such as {others[0]}")

    # Nets of spare inputs carry no pin of a non-spare instance or port
    for net in sorted(input_nets):
        outsiders = [f"{inst}/{pin}" for inst, pin in nets[net] if inst not in spares]
        if outsiders:
            faults.add(f"net {net} of spare inputs also connects {len(outsiders)} non-spare pins, such as {outsiders[0]}")

    for cluster, kinds in sorted(clusters.items()):
        if kinds[TIE_KIND] != 1:
            faults.add(f"cluster {cluster}: {kinds[TIE_KIND]} tie cells, not exactly one")
        if kinds[FLOP_KIND] == 0:
            faults.add(f"cluster {cluster}: no spare flop")


def describe(net):
    return "no net" if net is None else f"net {net}"


# ----------------------------------------------------------------------------
# Distance to the nearest spare cell
# ----------------------------------------------------------------------------

def distance_map(core, boxes, owners, step):
    """Largest distance from the core to a spare cell on a grid, with its
    point and nearest cluster, and for each cluster the largest distance
    that would be left without it. boxes are rectangles in um, owners the
    cluster of each."""
    x0, y0, x1, y1 = core
    columns = max(2, math.ceil((x1 - x0) / step - 1e-9) + 1)
    rows = max(2, math.ceil((y1 - y0) / step - 1e-9) + 1)
    xs = numpy.linspace(x0, x1, columns)
    ys = numpy.linspace(y0, y1, rows)
    clusters = sorted(set(owners))

    # Squared distance along each axis to every box, computed once
    box_array = numpy.array(boxes, dtype=float)
    dx2 = numpy.maximum(numpy.maximum(box_array[:, 0:1] - xs, xs - box_array[:, 2:3]), 0.0) ** 2
    dy2 = numpy.maximum(numpy.maximum(box_array[:, 1:2] - ys, ys - box_array[:, 3:4]), 0.0) ** 2
    box_index = {cluster: [index for index, owner in enumerate(owners) if owner == cluster] for cluster in clusters}

    worst = (-1.0, None, None, None)
    owned_worst = numpy.zeros(len(clusters))         # largest nearest distance where the cluster is nearest
    without_worst = numpy.zeros(len(clusters))       # largest next distance where the cluster is nearest
    block_rows = max(1, GRID_BLOCK // columns)
    for start in range(0, rows, block_rows):
        stop = min(rows, start + block_rows)
        nearest = numpy.full((stop - start, columns), numpy.inf)
        second = numpy.full((stop - start, columns), numpy.inf)
        owner = numpy.full((stop - start, columns), -1, dtype=numpy.int32)
        for position, cluster in enumerate(clusters):
            own = numpy.full((stop - start, columns), numpy.inf)
            for index in box_index[cluster]:
                numpy.minimum(own, dy2[index, start:stop, None] + dx2[index, None, :], out=own)
            closer = own < nearest
            second = numpy.where(closer, nearest, numpy.minimum(second, own))
            owner[closer] = position
            numpy.minimum(nearest, own, out=nearest)
        flat = int(numpy.argmax(nearest))
        row, column = divmod(flat, columns)
        if nearest[row, column] > worst[0]:
            worst = (float(nearest[row, column]), float(xs[column]), float(ys[start + row]), clusters[owner[row, column]])
        numpy.maximum.at(owned_worst, owner.ravel(), nearest.ravel())
        numpy.maximum.at(without_worst, owner.ravel(), second.ravel())

    # Without one cluster: the next distance where it was nearest, the
    # nearest distance elsewhere
    order = numpy.argsort(owned_worst)[::-1]
    left = {}
    for position, cluster in enumerate(clusters):
        elsewhere = owned_worst[order[0]] if order[0] != position else (owned_worst[order[1]] if len(order) > 1 else 0.0)
        left[cluster] = math.sqrt(max(without_worst[position], elsewhere))
    distance, x, y, cluster = worst
    grid = (columns, rows, (x1 - x0) / (columns - 1), (y1 - y0) / (rows - 1))
    return (math.sqrt(distance), x, y, cluster), left, grid


def spare_boxes(design, masters, spares):
    boxes, owners = [], []
    for name, spare in sorted(spares.items(), key=spare_order):
        box = cell_box(spare["component"], masters.get(spare["component"]["master"]), design["units"])
        if box is not None and spare["cluster"] is not None:
            boxes.append(box)
            owners.append(spare["cluster"])
    return boxes, owners


# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

def write_damaged(path, out_path, design, spares, cluster):
    """Copy of the DEF without the cells of one cluster, their pins and the
    nets that only they used (the tie net among them)."""
    removed = {name for name, spare in spares.items() if spare["cluster"] == cluster}
    dropped = {net for net, connections in design["nets"].items()
               if net == TIE_NET.format(cluster) or (connections and all(inst in removed for inst, _ in connections))}
    with open(out_path, "w") as out:
        for kind, section, item in def_items(path):
            if kind == "line":
                match = COUNT_LINE.match(item) if section is None else None
                if match and match.group(1).split()[0] == "COMPONENTS":
                    item = f"{match.group(1)}{int(match.group(2)) - len(removed)}{match.group(3)}"
                elif match:
                    item = f"{match.group(1)}{int(match.group(2)) - len(dropped)}{match.group(3)}"
                out.write(item)
                continue
            text = "".join(item)
            if section == "COMPONENTS" and unescape(text.split()[1]) in removed:
                continue
            if section in ("NETS", "SPECIALNETS"):
                name, connections = net_connections(text, path)
                if section == "NETS" and name in dropped:
                    continue
                if any(inst in removed for inst, _ in connections):
                    end = header_end(text)
                    head = PIN_GROUP.sub(lambda group: "" if unescape(group.group(1)) in removed else group.group(0),
                                         text[:end])
                    text = head + text[end:]
            elif section not in ("COMPONENTS", "NETS", "SPECIALNETS"):
                named = removed.intersection(unescape(word) for word in text.split())
                if named:
                    raise DefError(f"{path}: {sorted(named)[0]} is named in {section}, which the damage does not edit")
            out.write(text)

    # The copy must read back without the cluster
    damaged = read_def(out_path)
    left = [name for name in damaged["components"] if name in removed]
    left += [f"{inst}/{pin}" for connections in damaged["nets"].values() for inst, pin in connections if inst in removed]
    if left or len(damaged["components"]) != len(design["components"]) - len(removed):
        raise DefError(f"{out_path}: the damaged copy still holds cluster {cluster}, such as {left[:1]}")
    return len(removed), len(dropped)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def report_cells(design, masters, spares, report):
    table = collections.defaultdict(lambda: [set(), 0, 0.0])
    for name, spare in spares.items():
        master_name = spare["component"]["master"]
        master = masters.get(master_name)
        area = master["width"] * master["height"] if master and master["width"] is not None else 0.0
        entry = table[master_name]
        entry[0].add(spare["kind"])
        entry[1] += 1
        entry[2] += area

    report.append(f"{'master':<26} {'kind':<12} {'count':>6} {'area um2':>10}")
    for master_name, (kinds, count, area) in sorted(table.items(), key=lambda item: (sorted(item[1][0]), item[0])):
        report.append(f"{master_name:<26} {','.join(sorted(kinds)):<12} {count:6d} {area:10.3f}")
    total_area = sum(entry[2] for entry in table.values())
    report.append(f"{'total':<26} {'':<12} {len(spares):6d} {total_area:10.3f}")

    numbers = sorted({spare["cluster"] for spare in spares.values() if spare["cluster"] is not None})
    sizes = collections.Counter(spare["cluster"] for spare in spares.values() if spare["cluster"] is not None)
    if numbers:
        gaps = len(set(range(numbers[0], numbers[-1] + 1)) - set(numbers))
        smallest, largest = min(sizes.values()), max(sizes.values())
        report.append(f"clusters       {len(numbers)}, numbered {numbers[0]} to {numbers[-1]}"
                      f"{f' ({gaps} unused)' if gaps else ''}, "
                      f"{smallest if smallest == largest else f'{smallest} to {largest}'} cells each")

    uncounted = collections.Counter()
    for component in design["components"].values():
        for prefix in UNCOUNTED:
            if component["master"].startswith(prefix):
                uncounted[prefix] += 1
    placed = len(design["components"]) - sum(uncounted.values())
    share = 100.0 * len(spares) / placed if placed else 0.0
    report.append(f"placed cells   {placed} ({len(design['components'])} components less "
                  f"{', '.join(f'{uncounted[prefix]} {prefix}*' for prefix in UNCOUNTED)})")
    report.append(f"spare share    {share:.2f}% of the placed cells")


def finish(report, faults):
    for line in report:
        print(line)
    for fault in faults.items:
        print(f"FAULT {fault}")
    if faults.items:
        print(f"SPARE CELLS FAIL ({len(faults.items)} faults)")
        return 1
    print("SPARE CELLS PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Report and check of the spare-cell clusters of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=DEFAULT_PLATFORM, help="platform folder with lef/*.lef")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE_UM,
                        help="largest allowed distance from the core to a spare cell, um")
    parser.add_argument("--used", metavar="JSON",
                        help="patch report whose spares_used a metal change connected; they are checked as used "
                             "and left out of the distance")
    parser.add_argument("--damage", nargs=2, metavar=("K", "OUT_DEF"),
                        help="write a copy without cluster K (or 'auto': the one whose loss is worst) and stop")
    args = parser.parse_args()
    if args.damage and args.damage[0] != "auto" and not args.damage[0].isdigit():
        parser.error("--damage takes a cluster number or 'auto'")

    faults = Faults()
    report = [f"spare cells of {args.def_file}"]
    try:
        masters, sites = read_lef(args.platform)
        design = read_def(args.def_file)
    except (OSError, DefError) as error:
        faults.add(str(error))
        return finish(report, faults)

    # Masters
    missing = collections.defaultdict(list)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["width"] is None:
            missing[component["master"]].append(name)
    for master_name, names in sorted(missing.items()):
        faults.add(f"master {master_name} of {len(names)} components (such as {names[0]}) is in no LEF")

    spares = find_spares(design, faults)
    core = core_box(design, sites, faults)
    if core:
        report.append(f"core           {core[0]:.3f} {core[1]:.3f} to {core[2]:.3f} {core[3]:.3f} um "
                      f"({core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um)")
    if not spares:
        faults.add("the DEF has no spare cell (no component named spare_*)")
        return finish(report, faults)

    # Damaged copy for the self-test
    if args.damage:
        target, out_path = args.damage
        clusters = sorted({spare["cluster"] for spare in spares.values() if spare["cluster"] is not None})
        left = None
        if target == "auto":
            boxes, owners = spare_boxes(design, masters, spares)
            if core is None or not boxes:
                print("spare_report: no core or no placed spare cell, so no cluster can be picked")
                return 1
            _, left, _ = distance_map(core, boxes, owners, GRID_STEP_UM)
            cluster = max(sorted(left), key=lambda number: left[number])
        else:
            cluster = int(target)
        if cluster not in clusters:
            print(f"spare_report: the DEF has no cluster {cluster}")
            return 1
        try:
            cells, nets = write_damaged(args.def_file, out_path, design, spares, cluster)
        except (OSError, DefError) as error:
            print(f"spare_report: {error}")
            return 1
        print(f"damaged copy {out_path}: cluster {cluster} removed ({cells} cells, {nets} nets)")
        if left is not None:
            print(f"largest distance to a spare cell without it {left[cluster]:.3f} um (limit {args.max_distance} um)")
            if left[cluster] <= args.max_distance:
                print("the clusters are dense enough that the loss of any one meets the limit")
        return 0

    report.append("")
    report_cells(design, masters, spares, report)
    used = {}
    if args.used:
        try:
            with open(args.used) as handle:
                used = {row["name"]: row for row in json.load(handle)["spares_used"]}
        except (OSError, ValueError, KeyError) as error:
            faults.add(f"{args.used}: no list of used spares ({error})")
            return finish(report, faults)
        check_used(design, masters, spares, used, faults, report)
    check_structure(design, masters, {name: spare for name, spare in spares.items() if name not in used}, faults)
    spares = {name: spare for name, spare in spares.items() if name not in used}
    if used:
        report.append(f"free spares    {len(spares)} of {len(spares) + len(used)}, the distance below counts them alone")

    # Distance
    boxes, owners = spare_boxes(design, masters, spares)
    if core is not None and boxes:
        (distance, x, y, cluster), _, (columns, rows, step_x, step_y) = distance_map(core, boxes, owners, GRID_STEP_UM)
        report.append(f"distance       largest {distance:.3f} um at ({x:.3f}, {y:.3f}) um, nearest cluster {cluster}, "
                      f"limit {args.max_distance} um")
        report.append(f"               grid of {columns} x {rows} points, {step_x:.4f} x {step_y:.4f} um apart")
        if distance > args.max_distance:
            faults.add(f"distance {distance:.3f} um from ({x:.3f}, {y:.3f}) um to the nearest spare cell "
                       f"(cluster {cluster}) is over the limit of {args.max_distance} um")
    elif core is not None:
        faults.add("no spare cell has a placement, so the distance check cannot run")
    report.append("")
    return finish(report, faults)


if __name__ == "__main__":
    sys.exit(main())
