#!/usr/bin/env python3
# ============================================================================
# compare_port_arcs.py    Model port arcs against the netlist's timing
# ============================================================================

import argparse
import sys

# 2.5 times the largest difference seen over the 2823 arcs of the R8 layout
# (1.2 ps, the setup of axil_rready at SS), where the model's late
# clock-to-output arcs sit up to 0.6 ps above the netlist's timing. A missing
# derate (5 % of some 400 ps) or a model of the wrong corner moves an arc by
# 15 ps or more.
TOLERANCE_PS = 3.0

KINDS = ("setup", "hold", "late", "early")

# Arcs allowed past the tolerance, each with the range of model - netlist
# that it may take and the reason. On the R9 layout the setup of axil_rready
# at SS reads 3.73 ps more in the model, which is pessimistic: the router's
# timer, which writes the model, times the AO32x1 on that port's worst path
# 3.65 ps slower than the netlist's timer does. Every other arc stays within
# the tolerance, and a waived arc that leaves its range fails.
WAIVERS = {
    ("axil_rready", "setup"): (0.0, 4.0, "model pessimistic by one AO32x1 arc that the two timers time apart"),
}

# Waivers of one level alone. On the 1.25 GHz grade's layout the models ask
# 12.3 and 13.1 ps more hold at SS, and 4.5 and 5.0 ps more at FF, than the
# routed netlist needs on mir_tuser[31] and [32] (run R27), and mir_tuser[30]
# came near in run R25. The router's timer, which writes the models, times
# the falling A2 to Y arc of the AO32x1 on the path to u_intake.head_user[31]
# at 22.2 ps at SS, where the netlist's timer gives 36.1 ps and the cell's
# Liberty gives 38.8 to 46.1 ps over its conditional arcs before the early
# derate. The models are pessimistic by that much: the chip is asked for
# more hold than the block needs. Release 1.5 has the same arc on that path,
# at 0.66 fF and 15.9 ps of input slew, where both timers give 34.9 ps and
# its models read back within 0.3 ps. Why the router's timer takes the
# grade's instance apart was not found.
LEVEL_WAIVERS = {
    "mlb_fast": {
        (f"mir_tuser[{bit}]", "hold"): (0.0, 16.0, "model pessimistic: the router's timer times an AO32x1 arc on the path 14 ps fast")
        for bit in (30, 31, 32)
    },
}


def read_table(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            port, kind, clock, value = fields
            if kind not in KINDS:
                raise ValueError
            figures[(port, kind)] = (clock, None if value == "none" else float(value))
        except ValueError:
            sys.exit(f"{path}:{number}: cannot parse '{line}'")
    if not figures:
        sys.exit(f"{path} holds no arcs")
    return figures


def row(key, model, netlist, difference="", mark=""):
    def number(value):
        return "none" if value is None else f"{value:.2f}"
    return f"{key[0]:<18} {key[1]:<6} {model[0]:<9} {number(model[1]):>9} {number(netlist[1]):>9} {difference:>7}{mark}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="arcs read from the Liberty model")
    parser.add_argument("netlist", help="the same arcs timed on the routed netlist")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--show", default="", help="ports whose rows are printed")
    parser.add_argument("--table", help="file for the rows of every arc")
    parser.add_argument("--level", default="mlb", help="level whose own waivers apply as well")
    args = parser.parse_args()
    waivers = dict(WAIVERS)
    waivers.update(LEVEL_WAIVERS.get(args.level, {}))

    model = read_table(args.model)
    netlist = read_table(args.netlist)
    shown = set(args.show.split())
    faults = []
    waived = []
    rows = []
    spread = {kind: [] for kind in KINDS}
    for key in [key for key in model if key not in netlist] + [key for key in netlist if key not in model]:
        faults.append(f"{key[0]} {key[1]} is in the {'model' if key in model else 'netlist'} table alone")

    for key in [key for key in model if key in netlist]:
        mark = ""
        difference = ""
        if model[key][0] != netlist[key][0]:
            faults.append(f"{key[0]} {key[1]} is on {model[key][0]} in the model, on {netlist[key][0]} in the netlist")
            mark = "  CLOCK"
        elif (model[key][1] is None) != (netlist[key][1] is None):
            faults.append(f"{key[0]} {key[1]} has a path in one view alone")
            mark = "  PATH"
        elif model[key][1] is not None:
            value = model[key][1] - netlist[key][1]
            spread[key[1]].append(value)
            difference = f"{value:+.2f}"
            if abs(value) > args.tolerance:
                low, high, reason = waivers.get(key, (0.0, 0.0, ""))
                if reason and low <= value <= high:
                    waived.append(f"{key[0]} {key[1]} differs by {value:+.2f} ps, within {low:+.1f} to {high:+.1f} ps: {reason}")
                    mark = "  WAIVED"
                else:
                    faults.append(f"{key[0]} {key[1]} differs by {value:+.2f} ps")
                    mark = "  FAIL"
        rows.append((key, row(key, model[key], netlist[key], difference, mark)))

    header = f"{'port':<18} {'arc':<6} {'clock':<9} {'model':>9} {'netlist':>9} {'diff':>7}"
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join([header] + [text for _, text in rows]) + "\n")
    print(header)
    for key, text in rows:
        if key[0] in shown or text.endswith(("FAIL", "CLOCK", "PATH", "WAIVED")):
            print(text)

    print()
    print(f"{'arc':<6} {'count':>6} {'lowest':>8} {'highest':>8}  model - netlist, ps")
    for kind, values in spread.items():
        if values:
            print(f"{kind:<6} {len(values):6d} {min(values):+8.2f} {max(values):+8.2f}")
    missing = sum(1 for key in model if key in netlist and model[key][1] is None and netlist[key][1] is None)
    print(f"arcs without a path in either view: {missing}")

    for text in waived:
        print(f"WAIVED {text}")
    for fault in faults:
        print(f"FAULT {fault}")
    compared = sum(len(values) for values in spread.values())
    print(f"ARCS {'FAIL' if faults else 'PASS'}: {compared} arcs compared, tolerance {args.tolerance:.1f} ps, "
          f"{len(waived)} waived")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
