#!/usr/bin/env python3
# ============================================================================
# ir_trace.py    Worst instance of a static IR drop run, traced to its supply
# ============================================================================
#
# Reads the node voltages that the sign-off command's IR check writes for
# each supply net (<NET>.voltage.csv and <NET>.log in its ir folder) and
# the routed DEF. For each net it gives the instance terminal with the
# largest drop (the lowest voltage on a power net, the highest on a ground
# net), the followpin rail it sits on and the nearest stripe of the net on
# every layer above, with the distance to each. It judges nothing against a
# limit: the sign-off command's IR check does that.
#
# It fails on a missing file, a line it cannot read, a net without nodes or
# stripes, or a report whose supply voltage is missing.

import argparse
import csv
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Conventions
# ----------------------------------------------------------------------------

NETS          = {"VDD": "power", "VSS": "ground"}
RAIL_LAYER    = "M1"
VOLTAGE_HEAD  = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_LINE   = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V\s*$")
WORST_LINE    = re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V\s*$")
UNITS_LINE    = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
NET_START     = re.compile(r"^\s*-\s+(\S+)\s")
STRIPE        = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def fail(message):
    print(f"IR TRACE FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_supply(log_path):
    """Supply voltage and worst drop that the IR run's log gives."""
    if not os.path.isfile(log_path):
        fail(f"no log {log_path}")
    supply = worst = None
    with open(log_path) as handle:
        for line in handle:
            match = SUPPLY_LINE.match(line.strip())
            if match:
                supply = float(match.group(1))
            match = WORST_LINE.match(line.strip())
            if match:
                worst = float(match.group(1))
    if supply is None or worst is None:
        fail(f"{log_path} gives no supply voltage or no worst drop")
    return supply, worst


def read_worst_node(csv_path, kind):
    """The instance terminal with the largest drop on the net."""
    if not os.path.isfile(csv_path):
        fail(f"no node voltages {csv_path}")
    worst = None
    count = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        head = next(reader, None)
        if head != VOLTAGE_HEAD:
            fail(f"{csv_path}: header is {head}, not {VOLTAGE_HEAD}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(VOLTAGE_HEAD):
                fail(f"{csv_path} line {number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{csv_path} line {number}: cannot read {row}")
            count += 1
            key = volts if kind == "power" else -volts
            if worst is None or key < worst[0]:
                worst = (key, row[0], row[1], row[2], x, y, volts)
    if worst is None:
        fail(f"{csv_path} holds no node")
    return worst[1:], count


def read_stripes(def_path, nets):
    """Stripes of each supply net by layer: (layer, x1, y1, x2, y2, width) in um."""
    if not os.path.isfile(def_path):
        fail(f"no DEF {def_path}")
    units = None
    stripes = {net: [] for net in nets}
    inside = False
    net = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = UNITS_LINE.match(line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = NET_START.match(line)
            if match:
                net = match.group(1)
            if net not in stripes:
                continue
            for layer, width, x1, y1, x2, y2 in STRIPE.findall(line):
                if int(width) == 0:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                stripes[net].append((layer, int(x1) / units, int(y1) / units,
                                     int(x2) / units, int(y2) / units, int(width) / units))
    if units is None:
        fail(f"{def_path}: no UNITS DISTANCE MICRONS")
    for name, shapes in stripes.items():
        if not shapes:
            fail(f"{def_path}: net {name} has no stripe in SPECIALNETS")
    return stripes


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def distance(shape, x, y):
    """Distance from the point to the stripe's centre line."""
    _, x1, y1, x2, y2, _ = shape
    dx = max(min(x1, x2) - x, 0.0, x - max(x1, x2))
    dy = max(min(y1, y2) - y, 0.0, y - max(y1, y2))
    return math.hypot(dx, dy)


def layer_key(layer):
    digits = re.sub(r"\D", "", layer)
    return int(digits) if digits else 99


def trace(net, kind, node, stripes, supply, worst_log):
    """supply is the power net's voltage, against which a ground net's rise counts too."""
    name, terminal, layer, x, y, volts = node
    drop = (supply - volts) if kind == "power" else volts
    print(f"{net} ({kind}), drop taken against the {supply:.3f} V supply")
    print(f"  worst instance   {name}/{terminal} on {layer} at ({x:.3f}, {y:.3f}) um, "
          f"{volts:.6f} V, drop {drop * 1000:.2f} mV, {100.0 * drop / supply:.2f}% of the supply")
    if abs(drop - worst_log) > 5e-5:
        fail(f"{net}: the worst node gives {drop * 1000:.3f} mV, the log {worst_log * 1000:.3f} mV")
    by_layer = {}
    for shape in stripes:
        by_layer.setdefault(shape[0], []).append(shape)
    if RAIL_LAYER not in by_layer:
        fail(f"{net}: no {RAIL_LAYER} rail")
    for each in sorted(by_layer, key=layer_key):
        nearest = min(by_layer[each], key=lambda shape: distance(shape, x, y))
        _, x1, y1, x2, y2, width = nearest
        role = "rail " if each == RAIL_LAYER else "strap"
        if abs(y1 - y2) < 1e-9:
            where = f"y {y1:.3f} um, x {min(x1, x2):.3f} to {max(x1, x2):.3f} um"
        else:
            where = f"x {x1:.3f} um, y {min(y1, y2):.3f} to {max(y1, y2):.3f} um"
        print(f"  {role} {each:<4} {where}, width {width:.3f} um, "
              f"{distance(nearest, x, y):.3f} um away, {len(by_layer[each])} stripes on the layer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--ir", required=True, help="the IR check's folder")
    args = parser.parse_args()
    stripes = read_stripes(args.def_path, NETS)
    supply = None
    for net, kind in NETS.items():
        net_supply, worst_log = read_supply(os.path.join(args.ir, f"{net}.log"))
        if kind == "power":
            supply = net_supply
        if supply is None or supply <= 0.0:
            fail(f"no power net's supply voltage ahead of {net}")
        node, count = read_worst_node(os.path.join(args.ir, f"{net}.voltage.csv"), kind)
        print(f"{net}: {count} nodes read")
        trace(net, kind, node, stripes[net], supply, worst_log)
    print("IR TRACE DONE")


if __name__ == "__main__":
    main()
