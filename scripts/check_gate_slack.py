#!/usr/bin/env python3
# ============================================================================
# check_gate_slack.py    Enable slack of the register-file clock gates
# ============================================================================
import argparse
import re
import sys

PORTS = 20

LINE = re.compile(r"^gate (\S+) pin (\S+) master (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$")


def read_report(path):
    rows = []
    corner = None
    ended = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("corner "):
                corner = line.split()[1]
            elif line == "end":
                ended = True
            elif (match := LINE.match(line)):
                rows.append(match.groups())
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if corner is None or not ended:
        raise ValueError(f"{path} has no corner line or is cut short")
    return corner, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--gates", type=int, default=PORTS, help="register-file gates in the design")
    args = parser.parse_args()
    faults = []
    for path in args.reports:
        try:
            corner, rows = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAULT {error}")
            faults.append(str(error))
            continue
        pins = {row[1] for row in rows}
        if len(rows) != args.gates or len(pins) != args.gates:
            faults.append(f"{path}: {len(rows)} gates on {len(pins)} pins, not {args.gates}")
            print(f"FAULT {faults[-1]}")
        worst_setup = min(float(row[3]) for row in rows) if rows else None
        worst_hold = min(float(row[4]) for row in rows) if rows else None
        for gate, pin, master, setup, hold in rows:
            for kind, value in (("setup", float(setup)), ("hold", float(hold))):
                if value < 0.0:
                    faults.append(f"{corner}: {gate} enable {kind} slack {value:.1f} ps")
                    print(f"FAULT {faults[-1]}")
        if rows:
            print(f"{corner}: {len(rows)} gates, worst enable setup slack {worst_setup:.1f} ps, "
                  f"worst enable hold slack {worst_hold:.1f} ps")
    if faults:
        print(f"FAIL {len(faults)} faults")
        return 1
    print("PASS every register-file gate enable meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
