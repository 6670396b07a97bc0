#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Floorplan and scan targets of a placed DEF
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Starting utilization and aspect of each level. The compact derivative
# replaces the six-to-one outline at 52% of the requirements by four-to-one
# at 62% (specification, Section 13). The 1.25 GHz grade keeps the outline
# of release 1.0, and its start is what its trial netlist with spare cells
# fills of that core (specification, Section 15.4). Release 1.5 keeps the
# grade's floorplan (specification, Section 16). The deep-buffer derivative
# has an outline of its own at six to one and 52%, with 19 macros, and its
# die-area goal was fixed at its RTL freeze (specification, Section 17.5).
LEVELS = {
    "mlb":         {"utilization": 0.52, "aspect": 6.0, "die_area": 18924.0, "macros": 10},
    "mlb_compact": {"utilization": 0.62, "aspect": 4.0, "die_area": 16000.0, "macros": 10},
    "mlb_fast":    {"utilization": 0.5266, "aspect": 6.0, "die_area": 18924.0, "macros": 10},
    "mlb_lp":      {"utilization": 0.5266, "aspect": 6.0, "die_area": 18924.0, "macros": 10},
    "mlb_deep":    {"utilization": 0.52, "aspect": 6.0, "die_area": 24780.0, "macros": 19},
}
UTILIZATION = None
ASPECT = None
DIE_AREA = None
MACROS = None
MIN_ROWS_BELOW_UM = 14.0
TOP_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(12)}
CHAIN_CLOCKS.update({12: "cfg_clk", 13: "cfg_clk", 14: "cfg_clk", 15: "tod_clk"})

# The floorplan sizes the core for exactly the target share of the
# synthesized cells (with every flop at its scan area), the spare cells and
# the macros. Rounding to whole rows and sites moves that by under 0.1
# point, so the design as it enters placement must lie within 0.5 point of
# the target. Later stages only add cells: repair during timing-driven
# global placement, the scan enable tree, the port buffers and the buffers
# behind tie cells. On the first placement of the RTL these came to 2.2
# points, so the placed design may lie 3 points above the target. Well taps
# are not counted.
UTILIZATION_BELOW = 0.005
UTILIZATION_ABOVE = 0.030
START_BAND = 0.005

# Pin edges by interface; the middle of the south edge holds the clocks.
WEST_PORTS = ("axil_", "tod_load_", "scan_", "tod_clk", "cfg_rst_n", "tod_rst_n")
MIDDLE_PORTS = ("core_clk", "cfg_clk")
MIDDLE_SPAN_UM = 2.0


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(platform):
    """Size and class of every cell in the platform's LEF files."""
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["width"] = float(words[1])
                    sizes[name]["height"] = float(words[3])
                elif name and words[:1] == ["CLASS"]:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise SystemExit(f"no LEF files under {platform}/lef")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the checks need."""
    design = {
        "units": None, "die": None, "rows": [], "components": {}, "pins": {},
        "blockages": [], "special_layers": set(), "nets": {}, "net_layers": set(),
    }
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if words[0] == "END" and len(words) == 2 and words[1] in (
                    "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                    statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                parse_component(text, design)
            elif section == "PINS":
                parse_pin(text, design)
            elif section == "BLOCKAGES":
                numbers = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
                design["blockages"].append({"soft": "SOFT" in text.split(), "box": numbers[:4],
                                            "placement": "PLACEMENT" in text.split()})
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"\b(M\d|Pad)\b", text))
            elif section == "NETS":
                parse_net(text, design)
    if design["units"] is None or design["die"] is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return design


def parse_component(text, design):
    words = text.split()
    name, master = unescape(words[1]), words[2]
    match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    if match:
        entry.update(status=match.group(1), x=int(match.group(2)), y=int(match.group(3)), orient=match.group(4))
    design["components"][name] = entry


def parse_pin(text, design):
    words = text.split()
    name = unescape(words[1])
    layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    design["pins"].setdefault(name, []).append({
        "layer": layer.group(1) if layer else None,
        "x": int(place.group(2)) if place else None,
        "y": int(place.group(3)) if place else None,
        "use": use.group(1) if use else "SIGNAL",
    })


def parse_net(text, design):
    body = text[1:].strip()
    name = unescape(body.split()[0])
    connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                   if not re.fullmatch(r"-?\d+", inst)]
    design["nets"][name] = connections
    design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", body))


def read_settings(flow_dir, level):
    """Values of the level's settings and of the flow scripts, by name, and
    the routing layers that the scripts set."""
    settings = {}
    routing = []
    level_file = os.path.join(flow_dir, "levels", f"{level}.tcl")
    if not os.path.isfile(level_file):
        raise SystemExit(f"no settings file {level_file}")
    for path in [level_file] + sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    settings.setdefault(match.group(1), match.group(2))
                match = re.match(r"\s*set_routing_layers\s+(.*)$", line)
                if match:
                    routing.append((os.path.basename(path), match.group(1)))
    return settings, routing


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def percent(fraction):
    return f"{100 * fraction:.2f}".rstrip("0").rstrip(".")


def check_settings(settings, routing, faults):
    expected = {"utilization": UTILIZATION, "aspect": ASPECT, "min_rows_below": MIN_ROWS_BELOW_UM}
    for name, value in expected.items():
        if name not in settings:
            faults.add(f"flow setting {name} is missing")
        elif abs(float(settings[name]) - value) > 1e-9:
            faults.add(f"flow setting {name} is {settings[name]}, not {value}")
    if not routing:
        faults.add("the flow sets no routing layers")
    for script, words in routing:
        for low, high in re.findall(r"-(?:signal|clock)\s+(M\d)-(M\d)", words):
            if LAYER_ORDER.index(high) > LAYER_ORDER.index(TOP_LAYER):
                faults.add(f"{script}: routing up to {high}, above {TOP_LAYER}")
        if not re.search(r"-signal\s+M\d-M\d", words):
            faults.add(f"{script}: set_routing_layers without a signal range")


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                     if b[1] != a[1])
    y1 = max(row[1] for row in rows) + row_height
    return x0, y0, x1, y1


def layout_utilization(design, sizes, core, faults):
    """Cell and macro area of a DEF over its core area, taps left out."""
    unit = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit / unit
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = sizes.get(component["master"])
        if master is None:
            faults.add(f"{name}: cell {component['master']} is in no LEF")
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        else:
            cell_area += area
    return core_area, cell_area, macro_area


def check_start(path, sizes, faults, report):
    """Starting utilization of the design as it enters placement."""
    design = read_def(path)
    core = core_box(design)
    if core is None:
        faults.add(f"{path} has no rows")
        return
    core_area, cell_area, macro_area = layout_utilization(design, sizes, core, faults)
    utilization = (cell_area + macro_area) / core_area
    report.append(f"start          {100 * utilization:.2f}% before placement (target {percent(UTILIZATION)}%, "
                  f"within {100 * START_BAND:.1f} point), cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    if abs(utilization - UTILIZATION) > START_BAND + 1e-9:
        faults.add(f"starting utilization {100 * utilization:.2f}% is not within {100 * START_BAND:.1f} point of "
                   f"{percent(UTILIZATION)}%")


def check_outline(design, sizes, core, faults, report):
    unit = design["units"]
    die = design["die"]
    die_width = (die[2] - die[0]) / unit
    die_height = (die[3] - die[1]) / unit
    aspect = die_width / die_height
    report.append(f"die            {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > 0.01:
        faults.add(f"die aspect {aspect:.3f}, not {ASPECT}")
    report.append(f"die area       {die_width * die_height:.1f} um2 (at most {DIE_AREA:.0f})")
    if die_width * die_height > DIE_AREA:
        faults.add(f"die area {die_width * die_height:.1f} um2 is over {DIE_AREA:.0f} um2")

    core_area, cell_area, macro_area = layout_utilization(design, sizes, core, faults)
    utilization = (cell_area + macro_area) / core_area
    report.append(f"core           {core_area:.1f} um2, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    report.append(f"placed         {100 * utilization:.2f}% (target {percent(UTILIZATION)}%, "
                  f"{100 * (UTILIZATION - UTILIZATION_BELOW):.1f} to {100 * (UTILIZATION + UTILIZATION_ABOVE):.1f} allowed)")
    if not UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION + UTILIZATION_ABOVE:
        faults.add(f"utilization {100 * utilization:.2f}% is outside the allowed band")


def columns(core, unit, control_share):
    width = (core[2] - core[0]) / unit / (8 + control_share)
    left = core[0] / unit
    spans = {}
    for column in range(8):
        start = left + column * width if column < 4 else left + (control_share + column) * width
        spans[column] = (start, start + width)
    spans["control"] = (left + 4 * width, left + (4 + control_share) * width)
    return spans


def check_macros(design, sizes, core, spans, settings, faults, report):
    unit = design["units"]
    halo = float(settings.get("row_halo", "nan"))
    soft_width = float(settings.get("pin_soft_width", "nan"))
    macros = {name: component for name, component in design["components"].items()
              if sizes.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    if len(macros) != MACROS:
        faults.add(f"{len(macros)} macros, not {MACROS}")
    boxes = {}
    for name, macro in sorted(macros.items()):
        size = sizes[macro["master"]]
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.add(f"{name} is not fixed")
            continue
        x0, y0 = macro["x"] / unit, macro["y"] / unit
        x1, y1 = x0 + size["width"], y0 + size["height"]
        boxes[name] = (x0, y0, x1, y1)
        if macro["orient"] not in ("N", "FN"):
            faults.add(f"{name} is {macro['orient']}, not upright (N or FN)")
            continue
        if abs(y1 - core[3] / unit) > 0.05:
            faults.add(f"{name} top at {y1:.3f} um, not against the north core edge at {core[3] / unit:.3f}")
        if y0 - core[1] / unit < MIN_ROWS_BELOW_UM:
            faults.add(f"{name} leaves {y0 - core[1] / unit:.2f} um of rows below it")
        if x0 < core[0] / unit or x1 > core[2] / unit:
            faults.add(f"{name} lies outside the core")

        # Pins are on the west edge at N and on the east edge at FN. A low
        # and a high macro of one slice, or the two link macros, stand west
        # and east of each other with their pins facing.
        pins_east = macro["orient"] == "FN"
        slice_match = re.search(r"u_data_ram\[(\d)\]", name)
        half_match = re.search(r"u_data_ram_(low|high)\[(\d)\]", name)
        link_match = re.search(r"u_link_ram_(low|high)", name)
        if slice_match:
            column = int(slice_match.group(1))
            want_east = column < 4
        elif half_match:
            column = int(half_match.group(2))
            want_east = half_match.group(1) == "low"
        elif link_match:
            column, want_east = "control", link_match.group(1) == "low"
        elif "u_link_ram" in name:
            column, want_east = "control", True
        elif "u_stats_ram" in name:
            column, want_east = "control", False
        else:
            faults.add(f"{name} is no known macro")
            continue
        start, end = spans[column]
        if x0 < start - 1e-6 or x1 > end + 1e-6:
            faults.add(f"{name} at {x0:.2f}-{x1:.2f} um is outside column {column} ({start:.2f}-{end:.2f})")
        if pins_east != want_east:
            faults.add(f"{name} pins face {'east' if pins_east else 'west'}, away from its own logic")

        # Soft keep-out on the pin edge, beyond the row halo
        edge = x1 + halo if pins_east else x0 - halo
        found = False
        for blockage in design["blockages"]:
            bx0, by0, bx1, by1 = (value / unit for value in blockage["box"])
            touches = abs(bx0 - edge) < 0.01 if pins_east else abs(bx1 - edge) < 0.01
            if blockage["soft"] and touches and abs((bx1 - bx0) - soft_width) < 0.01 and by0 <= y0 and by1 >= min(y1, core[3] / unit) - 0.01:
                found = True
        if not found:
            faults.add(f"{name} has no soft keep-out of {soft_width} um on its pin edge")
        report.append(f"macro          {name:34s} {macro['orient']:2s} x {x0:8.3f} y {y0:7.3f}")

    for low in [name for name in boxes if re.search(r"u_(data|link)_ram_low", name)]:
        high = low.replace("_low", "_high", 1)
        if high not in boxes:
            faults.add(f"{low} has no {high}")
        elif boxes[low][2] >= boxes[high][0]:
            faults.add(f"{low} and {high} do not face each other (west {boxes[low][0]:.2f}, east {boxes[high][0]:.2f} um)")
        else:
            report.append(f"pair           {low:34s} pin edges {boxes[high][0] - boxes[low][2]:6.2f} um apart")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.add(f"{first} and {second} overlap")

    # No standard cell inside a macro or its halo
    inside = 0
    for name, component in design["components"].items():
        size = sizes.get(component["master"])
        if not size or size["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cx = component["x"] / unit + size["width"] / 2
        cy = component["y"] / unit + size["height"] / 2
        for x0, y0, x1, y1 in boxes.values():
            if x0 - halo < cx < x1 + halo and y0 - halo < cy < y1 + halo:
                inside += 1
                if inside <= 5:
                    faults.add(f"{name} lies inside a macro halo")
    if inside > 5:
        faults.add(f"{inside} cells lie inside macro halos in all")


def pin_edge(pin, die, unit):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, spans, faults, report):
    unit = design["units"]
    die = design["die"]
    middle = (die[0] + die[2]) / 2 / unit
    counts = collections.Counter()
    for name, shapes in sorted(design["pins"].items()):
        pin = shapes[0]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.add(f"pin {name} is not placed")
            continue
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(TOP_LAYER):
            faults.add(f"pin {name} on {pin['layer']}, above {TOP_LAYER}")
        edge = pin_edge(pin, die, unit)
        x = pin["x"] / unit
        if name.startswith("mir_") or name == "core_rst_n":
            want = "south"
        elif name.startswith("lb_"):
            want = "north"
        elif name.startswith(MIDDLE_PORTS):
            want = "south"
            if abs(x - middle) > MIDDLE_SPAN_UM:
                faults.add(f"pin {name} at x {x:.2f} um is not at the middle of the south edge ({middle:.2f})")
        elif name.startswith(WEST_PORTS):
            want = "west"
        else:
            faults.add(f"pin {name} belongs to no interface")
            continue
        counts[(name.split("[")[0], edge)] += 1
        if edge != want:
            faults.add(f"pin {name} on the {edge} edge, not {want}")

        # Data pins in slice order: input slice (k - 2) mod 8 under column k
        bit = re.fullmatch(r"(mir_tdata|mir_tkeep|lb_tdata|lb_tkeep)\[(\d+)\]", name)
        if bit:
            width = 64 if bit.group(1).endswith("tdata") else 8
            data_slice = int(bit.group(2)) // width
            column = (data_slice + 2) % 8 if name.startswith("mir_") else data_slice
            start, end = spans[column]
            if not start <= x <= end:
                faults.add(f"pin {name} at x {x:.2f} um is outside column {column} ({start:.2f}-{end:.2f})")
        elif name.startswith(("mir_", "lb_")) or name == "core_rst_n":
            start, end = spans["control"]
            if not start <= x <= end:
                faults.add(f"pin {name} at x {x:.2f} um is outside the control column")
    for (bus, edge), count in sorted(counts.items()):
        report.append(f"pins           {bus:16s} {edge:5s} {count:4d}")


def check_layers(design, faults):
    for layer in sorted(design["special_layers"] | design["net_layers"]):
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            faults.add(f"wiring on {layer}, above {TOP_LAYER}")


def clock_domains(design):
    """The clock that reaches each flop, traced through clock gates and buffers."""
    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net
    domains = {}
    for clock in set(CHAIN_CLOCKS.values()):
        queue, seen = [clock], {clock}
        while queue:
            net = queue.pop()
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    continue
                master = design["components"].get(inst, {}).get("master", "")
                outputs = []
                if master.startswith("ICG") and pin == "CLK":
                    outputs = [pins_of[inst].get("GCLK")]
                elif master.startswith(("BUF", "CKINV", "INV", "HB")) and pin == "A":
                    outputs = [pins_of[inst].get("Y")]
                elif pin == "CLK":
                    domains.setdefault(inst, set()).add(clock)
                for output in outputs:
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
    return domains


def check_chains(design, faults, report):
    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
    domains = clock_domains(design)

    def is_buffer(inst):
        return design["components"].get(inst, {}).get("master", "").startswith("BUF")

    def root(net, depth=0):
        """The net behind any buffers that repair or port buffering added."""
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and pin == "Y" and is_buffer(inst) and depth < 32:
                return root(pins_of[inst].get("A"), depth + 1)
        return net

    scan_inputs = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin == "SI":
                scan_inputs[root(net)].append(inst)

    lengths = {}
    # Spare flops wait, tied off, for a change in metal and stay off the chains
    spares = [inst for inst, component in design["components"].items()
              if component["master"].startswith("SDF") and re.fullmatch(r"spare_\d+_flop_\d+", inst)]
    all_scan = [inst for inst, component in design["components"].items()
                if component["master"].startswith("SDF") and inst not in spares]
    if spares:
        report.append(f"spare flops    {len(spares)}, off the chains")
    visited = set()
    for chain in range(16):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            faults.add(f"chain {chain}: scan_in or scan_out has no net")
            continue
        end = root(end)
        net, length, last = root(start), 0, None
        while net != end:
            loads = scan_inputs.get(net, [])
            if len(loads) != 1:
                if len(loads) > 1:
                    faults.add(f"chain {chain}: net {net} feeds {len(loads)} scan inputs")
                break
            inst = loads[0]
            if inst in visited:
                faults.add(f"chain {chain}: {inst} is reached twice")
                break
            visited.add(inst)
            master = design["components"][inst]["master"]
            if not master.startswith("SDF"):
                faults.add(f"chain {chain}: {inst} ({master}) is no scan flop")
            clocks = domains.get(inst, set())
            if clocks != {CHAIN_CLOCKS[chain]}:
                faults.add(f"chain {chain}: {inst} is clocked by {sorted(clocks) or 'nothing'}, not {CHAIN_CLOCKS[chain]}")
            length += 1
            last = inst
            net = pins_of[inst].get("QN")
        if last is None or net != end:
            faults.add(f"chain {chain}: does not reach scan_out[{chain}] ({length} flops traced)")
        lengths[chain] = length
        report.append(f"chain          {chain:2d} {CHAIN_CLOCKS[chain]:9s} {length:6d} flops")

    unchained = [inst for inst in all_scan if inst not in visited]
    if unchained:
        faults.add(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    for clock in sorted(set(CHAIN_CLOCKS.values())):
        sizes = [lengths[chain] for chain, owner in CHAIN_CLOCKS.items() if owner == clock and chain in lengths]
        if sizes and max(sizes) - min(sizes) > 1:
            faults.add(f"{clock} chains are unbalanced: {min(sizes)} to {max(sizes)} flops")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder with lef/")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--level", default="mlb", choices=sorted(LEVELS), help="level whose targets apply")
    parser.add_argument("--start-def", required=True, help="DEF of the design as it enters placement")
    args = parser.parse_args()

    global UTILIZATION, ASPECT, DIE_AREA, MACROS
    UTILIZATION = LEVELS[args.level]["utilization"]
    ASPECT = LEVELS[args.level]["aspect"]
    DIE_AREA = LEVELS[args.level]["die_area"]
    MACROS = LEVELS[args.level]["macros"]

    faults = Faults()
    report = [f"level          {args.level}: aspect {ASPECT}, starting utilization {percent(UTILIZATION)}%"]
    sizes = read_lef_sizes(args.platform)
    settings, routing = read_settings(args.flow, args.level)
    design = read_def(args.def_file)
    check_settings(settings, routing, faults)
    check_start(args.start_def, sizes, faults, report)

    core = core_box(design)
    if core is None:
        faults.add("the DEF has no rows")
    else:
        control_share = float(settings.get("control_share", "nan"))
        spans = columns(core, design["units"], control_share)
        check_outline(design, sizes, core, faults, report)
        check_macros(design, sizes, core, spans, settings, faults, report)
        check_pins(design, spans, faults, report)
    check_layers(design, faults)
    check_chains(design, faults, report)

    for line in report:
        print(line)
    for fault in faults.items:
        print(f"FAULT {fault}")
    if faults.items:
        print(f"check_floorplan: {len(faults.items)} faults in {args.def_file}")
        return 1
    print(f"check_floorplan: {args.def_file} meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
