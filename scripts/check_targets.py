#!/usr/bin/env python3
# ============================================================================
# check_targets.py    Clock, hold, Vt and macro power targets
# ============================================================================

import argparse
import csv
import re
import sys
import tomllib

import clock_reports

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
PLAN_CORNER = "slow"


class Report:
    def __init__(self):
        self.rows = []
        self.misses = []

    def add(self, name, value, limit, met):
        self.rows.append((name, value, limit, "met" if met else "MISSED"))
        if not met:
            self.misses.append(name)

    def show(self, name, value, limit):
        self.rows.append((name, value, limit, "shown"))

    def fail(self, text):
        self.rows.append((text, "", "", "MISSED"))
        self.misses.append(text)


# ----------------------------------------------------------------------------
# Skew schedule and hold buffers of the layout
# ----------------------------------------------------------------------------

def check_schedule(path, report):
    try:
        schedule = clock_reports.read_schedule_report(path)
    except clock_reports.ReportError as error:
        report.fail(str(error))
        return

    for corner in clock_reports.CORNERS:
        insertion = schedule["insertion"][("core_clk", corner)]["latest"]
        report.add(f"core_clk insertion delay, {corner}", f"{insertion:.1f} ps",
                   f"<= {INSERTION_MAX_PS:.0f} ps", insertion <= INSERTION_MAX_PS)
        skew = schedule["unscheduled"][corner]["skew"]
        report.add(f"core_clk unscheduled skew, {corner}", f"{skew:.1f} ps",
                   f"<= {SKEW_MAX_PS:.0f} ps", skew <= SKEW_MAX_PS)
        offset = schedule["cfg"][corner]
        report.add(f"cfg_clk against core_clk, {corner}", f"{offset:.1f} ps",
                   f"within {CFG_TO_CORE_MAX_PS:.0f} ps", abs(offset) <= CFG_TO_CORE_MAX_PS)

    # The offsets are planned at the slow corner. A schedule built from tree
    # delay shrinks with the tree at the faster corners, so there the plan is
    # the slow-corner offset scaled by the ratio of the mean core_clk flop
    # latencies. The error against the unscaled offset is shown beside it.
    groups = sorted({group for group, _ in schedule["groups"]})
    plan_mean = schedule["insertion"][("core_clk", PLAN_CORNER)]["mean"]
    for group in groups:
        for corner in clock_reports.CORNERS:
            row = schedule["groups"][(group, corner)]
            name = f"group {group}, worst pin against plan, {corner}"
            if corner == PLAN_CORNER:
                report.add(name, f"{row['worst']:.1f} ps", f"within {GROUP_ERROR_MAX_PS:.0f} ps",
                           abs(row["worst"]) <= GROUP_ERROR_MAX_PS)
                continue
            scale = schedule["insertion"][("core_clk", corner)]["mean"] / plan_mean
            errors = [pin["achieved"] - pin["planned"] * scale
                      for (name_, pin_corner), pin in schedule["pins"].items()
                      if pin_corner == corner and pin["group"] == group]
            if not errors:
                report.fail(f"group {group} has no pins at the {corner} corner")
                continue
            worst = max(errors, key=abs)
            report.add(f"group {group}, worst pin against scaled plan, {corner}",
                       f"{worst:.1f} ps", f"within {GROUP_ERROR_MAX_PS:.0f} ps", abs(worst) <= GROUP_ERROR_MAX_PS)
            report.show(name, f"{row['worst']:.1f} ps", f"plan is {PLAN_CORNER}")
    worst_offset = max(abs(row["planned"]) for row in schedule["groups"].values())
    report.add("schedule, largest offset", f"{worst_offset:.1f} ps",
               f"<= {OFFSET_MAX_PS:.0f} ps", worst_offset <= OFFSET_MAX_PS)


def check_hold(path, report):
    try:
        hold = clock_reports.read_hold_report(path)
    except clock_reports.ReportError as error:
        report.fail(str(error))
        return
    report.add("hold buffers, share of standard-cell area", f"{hold['share']:.2f}% ({hold['count']})",
               f"< {HOLD_SHARE_MAX_PCT:.0f}%", hold["share"] < HOLD_SHARE_MAX_PCT)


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

def configured_macro_power(path):
    if path is None:
        return {}
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"sign-off configuration {path} cannot be read: {error}")
    return {cell: float(power) for cell, power in settings.get("power", {}).get("macro_mw", {}).items()}


# A level whose workload leaves some register files idle has the sign-off
# IR check charge each one power.macro_mw on top of its own, so that is
# what the IR analysis sees and what is held to the requirement.
def check_macro_power(path, expected, added, report):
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
        extra = added.get(row["cell"], 0.0)
        # Shown beside the figure of the requirements, which the IR analysis
        # must not undercut.
        value = f"{power:.2f} mW" if extra == 0.0 else f"{power:.2f} + {extra:.2f} mW"
        report.add(f"power of {row['instance']}", value,
                   f">= {required:.1f} mW for IR", power + extra >= required)
    if found != expected:
        report.fail(f"power report lists {found} register files, not {expected}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule-report", required=True)
    parser.add_argument("--hold-report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--macros", type=int, default=10, help="register files in the design")
    parser.add_argument("--config", help="sign-off configuration whose power.macro_mw the IR check adds")
    arguments = parser.parse_args()

    report = Report()
    check_schedule(arguments.schedule_report, report)
    check_hold(arguments.hold_report, report)
    check_slvt(arguments.def_file, report)
    check_macro_power(arguments.power, arguments.macros, configured_macro_power(arguments.config), report)

    # Failure rows carry their whole message, so they set no column width.
    width = max([len(row[0]) for row in report.rows if row[1]] or [0])
    for name, value, limit, state in report.rows:
        print(f"{name:<{width}}  {value:>24}  {limit:>18}  {state}")
    if report.misses:
        print(f"TARGETS MISSED: {len(report.misses)}")
        return 1
    print("TARGETS MET")
    return 0


if __name__ == "__main__":
    sys.exit(main())
