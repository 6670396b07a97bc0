#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py    Clock-tree pin slews against the SDC limit
# ============================================================================

import argparse
import re
import sys

CLOCKS = ("core_clk", "cfg_clk", "tod_clk")
KINDS = ("port", "cell_input", "cell_output", "gate_input", "gate_output", "flop", "macro")
LIMIT_LINE = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]\s*$")


def sdc_limit(path):
    limits = [float(match.group(1)) for line in open(path)
              if (match := LIMIT_LINE.match(line))]
    if len(limits) != 1:
        raise ValueError(f"{path}: expected one clock-path transition limit on all clocks, found {len(limits)}")
    return limits[0]


def read_report(path):
    corner = mode = None
    pins = []
    total = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] == "mode" and len(words) == 2:
            mode = words[1]
        elif words[0] == "pin" and len(words) == 8 and words[1] in CLOCKS and words[2] in KINDS:
            try:
                pins.append((words[1], words[2], words[3], float(words[4]), int(words[5]), float(words[6]), words[7]))
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed slew: {line.strip()}")
        elif words[0] == "pins" and len(words) == 2 and words[1].isdigit():
            total = int(words[1])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if corner is None or mode is None:
        raise ValueError(f"{path}: no corner or mode line")
    if total is None:
        raise ValueError(f"{path}: no pin count, the report is cut short")
    if total != len(pins):
        raise ValueError(f"{path}: {len(pins)} pin lines against a count of {total}")
    return corner, mode, pins


def main():
    parser = argparse.ArgumentParser(description="clock-tree slews against the SDC's clock-path limit")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failures = []
    limits = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        try:
            limits[mode] = sdc_limit(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))

    seen = {}
    for path in args.reports:
        try:
            corner, mode, pins = read_report(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if (corner, mode) in seen:
            failures.append(f"{path}: {corner} {mode} also in {seen[corner, mode][0]}")
        seen[corner, mode] = (path, pins)

    print(f"{'clock':<10} {'corner':<8} {'mode':<6} {'pins':>6} {'limit':>6} {'worst':>7}  pin")
    for corner in args.corners.split(","):
        for mode in sorted(limits):
            if (corner, mode) not in seen:
                failures.append(f"no report for {corner} {mode}")
                continue
            path, pins = seen[corner, mode]
            limit = limits[mode]
            for clock in CLOCKS:
                own = [pin for pin in pins if pin[0] == clock]
                sinks = [pin for pin in own if pin[1] in ("flop", "macro")]
                if not own or not sinks:
                    failures.append(f"{path}: no clock pins of {clock}")
                    continue
                worst = max(own, key=lambda pin: pin[3])
                print(f"{clock:<10} {corner:<8} {mode:<6} {len(own):>6} {limit:>6.1f} {worst[3]:>7.2f}  "
                      f"{worst[2]} ({worst[1]})")
                over = [pin for pin in own if pin[3] > limit]
                for pin in over[:10]:
                    failures.append(f"{corner} {mode} {clock}: {pin[2]} ({pin[1]}) {pin[3]:.2f} ps over {limit:.1f} ps")
                if len(over) > 10:
                    failures.append(f"{corner} {mode} {clock}: {len(over) - 10} more pins over {limit:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print("CLOCK SLEW PASS" if not failures else f"CLOCK SLEW FAIL ({len(failures)} findings)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
