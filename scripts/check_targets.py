#!/usr/bin/env python3
# ============================================================================
# check_targets.py    Clock, hold, Vt and macro power targets
# ============================================================================

import argparse
import csv
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
CFG_TO_CORE_MAX_PS = 30.0
GROUP_ERROR_MAX_PS = 15.0
OFFSET_MAX_PS = 120.0
HOLD_SHARE_MAX_PCT = 8.0
SLVT_SHARE_MAX_PCT = 35.0
MACRO_MW = {"fakeregfile_128x64": 3.0, "fakeregfile_64x64": 1.5}
CORNERS = ("slow", "fast")


class Report:
    def __init__(self):
        self.rows = []
        self.misses = []

    def add(self, name, value, limit, met):
        self.rows.append((name, value, limit, "met" if met else "MISSED"))
        if not met:
            self.misses.append(name)

    def fail(self, text):
        self.rows.append((text, "", "", "MISSED"))
        self.misses.append(text)


# ----------------------------------------------------------------------------
# Clock report of the layout
# ----------------------------------------------------------------------------

def check_clocks(path, report):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report.fail(f"clock report {path} cannot be read ({error.strerror})")
        return

    clocks = {}
    offsets = {}
    groups = []
    hold = None
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and words[1] == "corner":
            section = "clocks"
            continue
        if words[0] == "pin" and words[1] == "group":
            section = "groups"
            continue
        match = re.match(r"cfg_clk mean less core_clk mean, (\w+): (-?[0-9.]+) ps$", line)
        if match:
            offsets[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"hold buffers (\d+), ([0-9.]+) um2, ([0-9.]+)% of standard-cell area$", line)
        if match:
            hold = float(match.group(3))
            continue
        if section == "clocks" and len(words) == 8:
            clock, corner = words[0], words[1]
            mean, low, high, skew, insertion = (float(word) for word in words[3:8])
            clocks[(clock, corner)] = (skew, insertion)
            continue
        if section == "groups" and len(words) == 5:
            pin, group = words[0], words[1]
            planned, achieved, error = (float(word) for word in words[2:5])
            groups.append((pin, group, planned, achieved, error))
            continue
        report.fail(f"clock report line not understood: {line.strip()}")

    for corner in CORNERS:
        if ("core_clk", corner) not in clocks:
            report.fail(f"clock report has no core_clk line for the {corner} corner")
            continue
        skew, insertion = clocks[("core_clk", corner)]
        report.add(f"core_clk insertion delay, {corner}", f"{insertion:.1f} ps",
                   f"<= {INSERTION_MAX_PS:.0f} ps", insertion <= INSERTION_MAX_PS)
        report.add(f"core_clk flop skew, {corner}", f"{skew:.1f} ps",
                   f"<= {SKEW_MAX_PS:.0f} ps", skew <= SKEW_MAX_PS)
        if corner not in offsets:
            report.fail(f"clock report has no cfg_clk against core_clk line for the {corner} corner")
            continue
        offset = offsets[corner]
        report.add(f"cfg_clk against core_clk, {corner}", f"{offset:.1f} ps",
                   f"within {CFG_TO_CORE_MAX_PS:.0f} ps", abs(offset) <= CFG_TO_CORE_MAX_PS)

    scheduled = [row for row in groups if row[1] != "none"]
    if not scheduled:
        report.fail("clock report lists no scheduled macro clock pin")
    worst_error = max((abs(row[4]) for row in scheduled), default=0.0)
    worst_offset = max((abs(row[2]) for row in scheduled), default=0.0)
    report.add("scheduled groups, worst pin against plan", f"{worst_error:.1f} ps",
               f"within {GROUP_ERROR_MAX_PS:.0f} ps", worst_error <= GROUP_ERROR_MAX_PS)
    report.add("schedule, largest offset", f"{worst_offset:.1f} ps",
               f"<= {OFFSET_MAX_PS:.0f} ps", worst_offset <= OFFSET_MAX_PS)

    if hold is None:
        report.fail("clock report has no hold-buffer line")
    else:
        report.add("hold buffers, share of standard-cell area", f"{hold:.2f}%",
                   f"< {HOLD_SHARE_MAX_PCT:.0f}%", hold < HOLD_SHARE_MAX_PCT)


# ----------------------------------------------------------------------------
# Vt share of the placed cells
# ----------------------------------------------------------------------------

def check_slvt(path, report):
    try:
        text = open(path).read()
    except OSError as error:
        report.fail(f"DEF {path} cannot be read ({error.strerror})")
        return
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        report.fail(f"DEF {path} has no COMPONENTS section")
        return
    cells = 0
    slvt = 0
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        master = match.group(1)
        if master.startswith("fakeregfile") or "TAPCELL" in master or master.startswith(("FILLER", "DECAP")):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        report.fail(f"DEF {path} holds no standard cell")
        return
    share = 100.0 * slvt / cells
    report.add("SLVT share of cells", f"{share:.1f}% ({slvt} of {cells})",
               f"<= {SLVT_SHARE_MAX_PCT:.0f}%", share <= SLVT_SHARE_MAX_PCT)


# ----------------------------------------------------------------------------
# Macro power beside the figures for the IR analysis
# ----------------------------------------------------------------------------

def check_macro_power(path, report):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        report.fail(f"power report {path} cannot be read ({error.strerror})")
        return
    if not rows:
        report.fail(f"power report {path} is empty")
        return
    columns = rows[0].keys()
    if not {"instance", "cell", "total_w"} <= set(columns):
        report.fail(f"power report {path} has no instance, cell or total_w column: {sorted(columns)}")
        return
    found = 0
    for row in rows:
        required = MACRO_MW.get(row["cell"])
        if required is None:
            continue
        found += 1
        power = 1000.0 * float(row["total_w"])
        # Shown beside the figure of the requirements, which the IR analysis
        # must not undercut.
        report.add(f"power of {row['instance']}", f"{power:.2f} mW",
                   f">= {required:.1f} mW for IR", power >= required)
    if found != 10:
        report.fail(f"power report lists {found} register files, not 10")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True)
    arguments = parser.parse_args()

    report = Report()
    check_clocks(arguments.clock_report, report)
    check_slvt(arguments.def_file, report)
    check_macro_power(arguments.power, report)

    width = max(len(row[0]) for row in report.rows)
    for name, value, limit, state in report.rows:
        print(f"{name:<{width}}  {value:>24}  {limit:>18}  {state}")
    if report.misses:
        print(f"TARGETS MISSED: {len(report.misses)}")
        return 1
    print("TARGETS MET")
    return 0


if __name__ == "__main__":
    sys.exit(main())
