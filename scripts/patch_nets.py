#!/usr/bin/env python3
# ============================================================================
# patch_nets.py    Routed length, layers and slack of patch nets
# ============================================================================

import argparse
import collections
import json
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)")


def routed_nets(path, wanted=None):
    """Wire length per layer of each net in the NETS section, in um."""
    lengths = {}
    units = 1000.0
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                if words and words[0] == "NETS":
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1].replace("\\", "")
            if wanted is not None and name not in wanted:
                continue
            layers = collections.Counter()
            for part in re.split(r"(?=\bNEW\b)", text):
                layer = LAYER.search(part)
                if not layer:
                    continue
                points = POINT.findall(part[layer.end():])
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        layers[layer.group(1)] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
            lengths[name] = layers
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Routed length, layers and slack of the nets of a metal patch")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True, help="patch report of spare_eco.py")
    parser.add_argument("--slack", required=True, help="net, corner, side and slack in ps, one a line")
    parser.add_argument("--base-def", help="DEF before the patch, for total wire length")
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    nets = [row["net"] for row in patch["reroute_nets"]]
    lengths = routed_nets(args.def_file)
    slack = collections.defaultdict(dict)
    with open(args.slack) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                print(f"unread line in {args.slack}: {line.rstrip()}", file=sys.stderr)
                return 1
            slack[words[0]][words[1], words[2]] = None if words[3] == "unloaded" else float(words[3])

    faults = 0
    print(f"{'net':<16} {'status':<8} {'length um':>10}  {'layers (um)':<40} {'setup SS':>9} {'hold FF':>9}")
    for row in patch["reroute_nets"]:
        net = row["net"]
        if net not in lengths:
            print(f"{net}: not in {args.def_file}")
            faults += 1
            continue
        layers = lengths[net]
        total = sum(layers.values())
        shown = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items()))
        times = slack.get(net, {})
        if net.startswith("spare_"):
            setup = hold = "tie"
        elif times.get(("slow", "max"), 0.0) is None and not any(pin for pin in row["added"]) and row["removed"]:
            setup = hold = "unloaded"
        elif ("slow", "max") in times and ("fast", "min") in times and None not in times.values():
            setup, hold = f"{times['slow', 'max']:+.1f}", f"{times['fast', 'min']:+.1f}"
        else:
            print(f"{net}: no slack in {args.slack}")
            faults += 1
            continue
        print(f"{net:<16} {row['status']:<8} {total:10.1f}  {shown:<40} {setup:>9} {hold:>9}")
    print(f"nets              {len(nets)}")
    if args.base_def:
        before = sum(sum(layers.values()) for layers in routed_nets(args.base_def).values())
        after = sum(sum(layers.values()) for layers in lengths.values())
        print(f"signal wire       {before:.1f} um before, {after:.1f} um after, {after - before:+.1f} um")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
