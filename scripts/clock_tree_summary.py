#!/usr/bin/env python3
# ============================================================================
# clock_tree_summary.py    Levels, cells, layers and stage delays of trees
# ============================================================================

import argparse
import collections
import re
import sys

ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_pins(path):
    pins = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "pin":
            if len(words) != 8:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            clock, kind, name, slew, level, arrival, master = words[1:]
            pins.append((clock, kind, name, float(slew), int(level), float(arrival), master))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def tree_nets(pins):
    """Instance names of the tree cells of each clock"""
    cells = collections.defaultdict(set)
    for clock, kind, name, *_ in pins:
        if kind in ("cell_output", "gate_output"):
            cells[clock].add(name.rsplit("/", 1)[0].replace("\\", ""))
    return cells


def layer_lengths(def_path, drivers):
    """Routed length per layer of the nets driven by the given instances or
    named after a clock port, in um"""
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    units = None
    in_nets = False
    net = None
    clock = None
    layer = None
    last = None
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{def_path}: no units")
    units = float(match.group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    owner = {}
    for clock_name, names in drivers.items():
        for name in names:
            owner[name] = clock_name
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not head:
            continue
        net, body = head.group(1), head.group(2)
        clock = net if net in drivers else None
        if clock is None:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
                if instance.replace("\\", "") in owner and pin in ("Y", "GCLK"):
                    clock = owner[instance.replace("\\", "")]
                    break
        if clock is None:
            continue
        for segment in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            last = None
            for x, y in ROUTE_POINT.findall(segment):
                if last is not None:
                    px, py = last
                    nx = px if x == "*" else int(x)
                    ny = py if y == "*" else int(y)
                    lengths[clock][layer] += (abs(nx - px) + abs(ny - py)) / units
                    last = (nx, ny)
                else:
                    last = (int(x), int(y))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="summary of the clock trees of the final layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("report", help="clock slew report of one corner")
    args = parser.parse_args()

    try:
        pins = read_pins(args.report)
        cells = tree_nets(pins)
        lengths = layer_lengths(args.def_path, cells)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    corner = next((line.split()[1] for line in open(args.report) if line.startswith("corner ")), "?")
    print(f"Clock trees at the {corner} corner")
    for clock in ("core_clk", "cfg_clk", "tod_clk"):
        own = [pin for pin in pins if pin[0] == clock]
        sinks = [pin for pin in own if pin[1] in ("flop", "macro")]
        depth = max(pin[4] for pin in sinks)
        print()
        print(f"{clock}: {len(sinks)} sinks, {len(cells[clock])} tree cells, sink depth "
              f"{min(pin[4] for pin in sinks)} to {depth} cells")
        print(f"  {'level':>5} {'cells':>6} {'arrival':>9} {'slew':>6}  masters")
        for level in range(1, depth + 1):
            outputs = [pin for pin in own if pin[4] == level and pin[1] in ("cell_output", "gate_output")]
            if not outputs:
                continue
            masters = collections.Counter(pin[6] for pin in outputs)
            arrival = sum(pin[5] for pin in outputs) / len(outputs)
            slew = max(pin[3] for pin in outputs)
            listed = ", ".join(f"{count} {master}" for master, count in masters.most_common())
            print(f"  {level:>5} {len(outputs):>6} {arrival:>9.1f} {slew:>6.1f}  {listed}")
        for kind in ("flop", "macro"):
            group = [pin for pin in sinks if pin[1] == kind]
            if group:
                print(f"  {kind} clock pins: {len(group)}, arrival {min(p[5] for p in group):.1f} to "
                      f"{max(p[5] for p in group):.1f} ps, mean {sum(p[5] for p in group) / len(group):.1f} ps")
        total = sum(lengths[clock].values())
        layers = ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(lengths[clock].items()))
        print(f"  routed clock wire {total:.0f} um: {layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
