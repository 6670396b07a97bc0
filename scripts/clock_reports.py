#!/usr/bin/env python3
# ============================================================================
# clock_reports.py    Skew schedule and hold-buffer reports from session data
# ============================================================================

import argparse
import math
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("core_clk", "cfg_clk", "tod_clk")
RULE = "-" * 76

# Slack under which an endpoint counts as small at the global route, in ps
SMALL_SLACK_PS = 20.0
# Margin of repair_timing -hold in the clock-tree and global-route stages, in ps
HOLD_MARGIN_PS = 5.0

# Endpoint classes of the hold report, in the order of its table
HOLD_CLASSES = (
    ("input", "input ports"),
    ("data_write", "data macro write pins"),
    ("data_read", "data macro read address"),
    ("macro_other", "link and statistics macro pins"),
    ("scan", "scan inputs in shift"),
    ("sync", "synchronizers"),
    ("flop", "other flops"),
    ("other", "other endpoints"),
)
ENDPOINT_CLASSES = {key for key, _ in HOLD_CLASSES} - {"input"}


class ReportError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{what} {path} cannot be read ({error.strerror})")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{path}: not a number '{text}' in: {line}")
    if not math.isfinite(value):
        raise ReportError(f"{path}: value '{text}' is not finite in: {line}")
    return value


def whole(text, path, line):
    if not text.isdigit():
        raise ReportError(f"{path}: not a count '{text}' in: {line}")
    return int(text)


def check_logs(paths):
    for path in paths:
        for line in read_lines(path, "session log"):
            if re.search(r"\[ERROR|^Error:", line):
                raise ReportError(f"{path}: tool error: {line.strip()}")


# ----------------------------------------------------------------------------
# Session data of flow/schedule_report.tcl
# ----------------------------------------------------------------------------

def read_schedule_data(path, corner):
    lines = read_lines(path, "schedule data")
    clocks = {}
    pins = {}
    ended = False
    if not lines or lines[0] != f"corner {corner}":
        raise ReportError(f"{path}: does not start with 'corner {corner}'")
    clock_line = re.compile(r"clock (\S+) flops (\d+) mean (\S+) min (\S+) max (\S+) latest (\S+)$")
    pin_line = re.compile(r"pin (\S+) group (\S+) planned (\S+) early (\S+) late (\S+)$")
    for line in lines[1:]:
        if ended:
            raise ReportError(f"{path}: line after the end: {line}")
        if line == "end":
            ended = True
            continue
        match = clock_line.match(line)
        if match:
            clock = match.group(1)
            values = [number(text, path, line) for text in match.groups()[2:]]
            clocks[clock] = {"flops": int(match.group(2)), "mean": values[0], "min": values[1],
                             "max": values[2], "latest": values[3]}
            continue
        match = pin_line.match(line)
        if match:
            pin, group = match.group(1), match.group(2)
            planned, early, late = (number(text, path, line) for text in match.groups()[2:])
            pins[pin] = {"group": group, "planned": planned, "latency": (early + late) / 2.0}
            continue
        raise ReportError(f"{path}: line not understood: {line}")
    if not ended:
        raise ReportError(f"{path}: ends early, without its end line")
    for clock in CLOCKS:
        if clock not in clocks or clocks[clock]["flops"] == 0:
            raise ReportError(f"{path}: no flops of {clock}")
    if not pins:
        raise ReportError(f"{path}: no register file clock pin")
    return clocks, pins


# ----------------------------------------------------------------------------
# Skew schedule report
# ----------------------------------------------------------------------------

def tidy(value):
    """Rounds to the printed tenth so that no value prints as -0.0."""
    return round(value, 1) + 0.0


def section(out, title):
    out.append("")
    out.append(RULE)
    out.append(title)
    out.append(RULE)


def write_schedule_report(data, layout, parasitics, path):
    pin_names = sorted(data["slow"][1])
    for corner in CORNERS:
        if sorted(data[corner][1]) != pin_names:
            raise ReportError(f"the {corner} corner lists other register file pins than the slow corner")
        for name in pin_names:
            if data[corner][1][name]["group"] != data["slow"][1][name]["group"]:
                raise ReportError(f"{name} changes group between corners")
    groups = []
    for name in pin_names:
        group = data["slow"][1][name]["group"]
        if group != "none" and group not in groups:
            groups.append(group)
    loose = [name for name in pin_names if data["slow"][1][name]["group"] == "none"]

    out = [
        "# Skew schedule of mlb on the final layout, one router session per corner",
        f"# Layout        {layout}",
        f"# Parasitics    {parasitics}",
        "# Generated by scripts/clock_reports.py from the data of flow/schedule_report.tcl",
        "# Latencies are midway between early and late arrival of the rising edge, in ps,",
        "# and latest is the late arrival of the last flop. Offsets are planned against",
        "# the mean core_clk flop latency at the slow corner, where the group target applies.",
    ]

    section(out, "Insertion delay")
    out.append(f"{'clock':<10} {'corner':<8} {'flops':>6} {'mean':>8} {'min':>8} {'max':>8} {'skew':>8} {'latest':>8}")
    for clock in CLOCKS:
        for corner in CORNERS:
            row = data[corner][0][clock]
            out.append(f"{clock:<10} {corner:<8} {row['flops']:>6d} {row['mean']:>8.1f} {row['min']:>8.1f} "
                       f"{row['max']:>8.1f} {row['max'] - row['min']:>8.1f} {row['latest']:>8.1f}")

    section(out, "Unscheduled core_clk sinks")
    out.append("# The core_clk flops together with the register file pins in no group.")
    out.append(f"{'corner':<8} {'flops':>6} {'pins':>5} {'min':>8} {'max':>8} {'skew':>8}")
    for corner in CORNERS:
        core = data[corner][0]["core_clk"]
        latencies = [data[corner][1][name]["latency"] for name in loose]
        low = min([core["min"]] + latencies)
        high = max([core["max"]] + latencies)
        out.append(f"{corner:<8} {core['flops']:>6d} {len(loose):>5d} {low:>8.1f} {high:>8.1f} {high - low:>8.1f}")

    section(out, "Pins in no group")
    out.append("# These pins aim at the flop mean and count with the flops in the skew above.")
    out.append("pin")
    out.extend(loose)

    section(out, "cfg_clk against core_clk")
    out.append(f"{'corner':<8} {'cfg_clk':>8} {'core_clk':>8} {'difference':>10}")
    for corner in CORNERS:
        cfg = data[corner][0]["cfg_clk"]["mean"]
        core = data[corner][0]["core_clk"]["mean"]
        out.append(f"{corner:<8} {cfg:>8.1f} {core:>8.1f} {tidy(cfg - core):>10.1f}")

    section(out, "Groups")
    out.append("# Achieved is the mean of the group's pins; worst is the error of its farthest pin.")
    out.append(f"{'group':<12} {'corner':<8} {'pins':>5} {'planned':>8} {'achieved':>9} {'worst':>8}")
    for group in groups:
        members = [name for name in pin_names if data["slow"][1][name]["group"] == group]
        planned = data["slow"][1][members[0]]["planned"]
        if any(data["slow"][1][name]["planned"] != planned for name in members):
            raise ReportError(f"group {group} has pins with different offsets")
        for corner in CORNERS:
            mean = data[corner][0]["core_clk"]["mean"]
            errors = [data[corner][1][name]["latency"] - mean - planned for name in members]
            achieved = sum(data[corner][1][name]["latency"] - mean for name in members) / len(members)
            worst = max(errors, key=abs)
            out.append(f"{group:<12} {corner:<8} {len(members):>5d} {planned:>8.1f} {tidy(achieved):>9.1f} "
                       f"{tidy(worst):>8.1f}")

    section(out, "Register file clock pins")
    width = max(len(name) for name in pin_names)
    out.append(f"{'pin':<{width}} {'group':<12} {'corner':<8} {'planned':>8} {'achieved':>9} {'error':>8}")
    for group in groups + ["none"]:
        for name in [name for name in pin_names if data["slow"][1][name]["group"] == group]:
            for corner in CORNERS:
                pin = data[corner][1][name]
                achieved = pin["latency"] - data[corner][0]["core_clk"]["mean"]
                out.append(f"{name:<{width}} {group:<12} {corner:<8} {pin['planned']:>8.1f} {tidy(achieved):>9.1f} "
                           f"{tidy(achieved - pin['planned']):>8.1f}")

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def split_sections(path, lines, titles):
    """Returns {title: [(line, words)]} for the rows under each ruled title."""
    sections = {}
    current = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line == RULE:
            if index + 2 >= len(lines) or lines[index + 2] != RULE:
                raise ReportError(f"{path}: a rule without a title at line {index + 1}")
            current = lines[index + 1]
            if current not in titles:
                raise ReportError(f"{path}: unknown section '{current}'")
            if current in sections:
                raise ReportError(f"{path}: section '{current}' twice")
            sections[current] = []
            index += 3
            continue
        index += 1
        if not line.strip() or line.startswith("#"):
            continue
        if current is None:
            raise ReportError(f"{path}: line before the first section: {line}")
        sections[current].append((line, line.split()))
    for title in titles:
        if title not in sections:
            raise ReportError(f"{path}: no section '{title}'")
    return sections


def table(path, title, rows, header, columns):
    """Checks a section's header and returns its rows, each with columns words."""
    if not rows or rows[0][1] != header.split():
        raise ReportError(f"{path}: section '{title}' lacks its header '{header}'")
    result = []
    for line, words in rows[1:]:
        if len(words) != columns:
            raise ReportError(f"{path}: line not understood in '{title}': {line}")
        result.append((line, words))
    return result


def near(first, second):
    return abs(first - second) <= 0.11


def read_schedule_report(path):
    """Parses a skew schedule report; any gap or unknown line raises ReportError."""
    lines = read_lines(path, "skew schedule report")
    titles = ("Insertion delay", "Unscheduled core_clk sinks", "Pins in no group", "cfg_clk against core_clk",
              "Groups", "Register file clock pins")
    sections = split_sections(path, lines, titles)
    report = {"insertion": {}, "unscheduled": {}, "loose": [], "cfg": {}, "groups": {}, "pins": {}}

    def key_once(store, key, line):
        if key in store:
            raise ReportError(f"{path}: repeated row: {line}")

    for line, words in table(path, "Insertion delay", sections["Insertion delay"],
                             "clock corner flops mean min max skew latest", 8):
        clock, corner = words[0], words[1]
        if clock not in CLOCKS or corner not in CORNERS:
            raise ReportError(f"{path}: unknown clock or corner: {line}")
        mean, low, high, skew, latest = (number(word, path, line) for word in words[3:])
        if not near(skew, high - low):
            raise ReportError(f"{path}: skew is not max less min: {line}")
        key_once(report["insertion"], (clock, corner), line)
        report["insertion"][(clock, corner)] = {"flops": whole(words[2], path, line), "mean": mean,
                                                "skew": skew, "latest": latest}

    for line, words in table(path, "Unscheduled core_clk sinks", sections["Unscheduled core_clk sinks"],
                             "corner flops pins min max skew", 6):
        corner = words[0]
        if corner not in CORNERS:
            raise ReportError(f"{path}: unknown corner: {line}")
        low, high, skew = (number(word, path, line) for word in words[3:])
        if not near(skew, high - low):
            raise ReportError(f"{path}: skew is not max less min: {line}")
        key_once(report["unscheduled"], corner, line)
        report["unscheduled"][corner] = {"flops": whole(words[1], path, line),
                                       "pins": whole(words[2], path, line), "skew": skew}

    for line, words in table(path, "Pins in no group", sections["Pins in no group"], "pin", 1):
        report["loose"].append(words[0])

    for line, words in table(path, "cfg_clk against core_clk", sections["cfg_clk against core_clk"],
                             "corner cfg_clk core_clk difference", 4):
        corner = words[0]
        if corner not in CORNERS:
            raise ReportError(f"{path}: unknown corner: {line}")
        cfg, core, difference = (number(word, path, line) for word in words[1:])
        if not near(difference, cfg - core):
            raise ReportError(f"{path}: difference is not cfg_clk less core_clk: {line}")
        key_once(report["cfg"], corner, line)
        report["cfg"][corner] = difference

    for line, words in table(path, "Groups", sections["Groups"], "group corner pins planned achieved worst", 6):
        group, corner = words[0], words[1]
        if corner not in CORNERS:
            raise ReportError(f"{path}: unknown corner: {line}")
        planned, achieved, worst = (number(word, path, line) for word in words[3:])
        key_once(report["groups"], (group, corner), line)
        report["groups"][(group, corner)] = {"pins": whole(words[2], path, line), "planned": planned,
                                             "achieved": achieved, "worst": worst}

    for line, words in table(path, "Register file clock pins", sections["Register file clock pins"],
                             "pin group corner planned achieved error", 6):
        pin, group, corner = words[0], words[1], words[2]
        if corner not in CORNERS:
            raise ReportError(f"{path}: unknown corner: {line}")
        planned, achieved, error = (number(word, path, line) for word in words[3:])
        if not near(error, achieved - planned):
            raise ReportError(f"{path}: error is not achieved less planned: {line}")
        key_once(report["pins"], (pin, corner), line)
        report["pins"][(pin, corner)] = {"group": group, "planned": planned, "achieved": achieved, "error": error}

    # Completeness across corners
    for corner in CORNERS:
        for clock in CLOCKS:
            if (clock, corner) not in report["insertion"]:
                raise ReportError(f"{path}: no insertion delay of {clock} at the {corner} corner")
        for name, store in (("unscheduled sinks", report["unscheduled"]), ("cfg_clk against core_clk", report["cfg"])):
            if corner not in store:
                raise ReportError(f"{path}: no {name} row for the {corner} corner")
    pins = sorted({pin for pin, _ in report["pins"]})
    groups = sorted({group for group, _ in report["groups"]})
    if not pins or not groups:
        raise ReportError(f"{path}: no register file pin or no group")
    for corner in CORNERS:
        for pin in pins:
            if (pin, corner) not in report["pins"]:
                raise ReportError(f"{path}: {pin} has no row for the {corner} corner")
        for group in groups:
            if (group, corner) not in report["groups"]:
                raise ReportError(f"{path}: group {group} has no row for the {corner} corner")
    for group in groups:
        members = [pin for pin in pins if report["pins"][(pin, "slow")]["group"] == group]
        for corner in CORNERS:
            row = report["groups"][(group, corner)]
            if row["pins"] != len(members):
                raise ReportError(f"{path}: group {group} counts {row['pins']} pins but lists {len(members)}")
            errors = [report["pins"][(pin, corner)]["error"] for pin in members]
            if not near(abs(row["worst"]), max(abs(error) for error in errors)):
                raise ReportError(f"{path}: group {group}, {corner}: worst error is not its pins' worst")
    loose = sorted(pin for pin in pins if report["pins"][(pin, "slow")]["group"] == "none")
    if loose != sorted(report["loose"]):
        raise ReportError(f"{path}: the pins in no group differ from the pin rows of group none")
    for corner in CORNERS:
        if report["unscheduled"][corner]["pins"] != len(loose):
            raise ReportError(f"{path}: the unscheduled sinks at {corner} count other pins than the list")
    return report


# ----------------------------------------------------------------------------
# Session data of flow/hold_report.tcl
# ----------------------------------------------------------------------------

def read_hold_data(path, mode, buffers):
    lines = read_lines(path, "hold data")
    endpoints = {}
    records = []
    totals = None
    ended = False
    if not lines or lines[0] != f"mode {mode}":
        raise ReportError(f"{path}: does not start with 'mode {mode}'")
    endpoint_line = re.compile(r"endpoint (\S+) (\S+) (\S+)$")
    buffer_line = re.compile(r"buffer (\S+) area (\S+) source (\S+) start (\S+) worst (\S+) (\S+) reaches ?(.*)$")
    totals_line = re.compile(r"buffers (\d+) area (\S+) share (\S+)$")
    for line in lines[1:]:
        if ended:
            raise ReportError(f"{path}: line after the end: {line}")
        if line == "end":
            ended = True
            continue
        match = endpoint_line.match(line)
        if match:
            name, kind = match.group(1), match.group(2)
            if kind not in ENDPOINT_CLASSES:
                raise ReportError(f"{path}: unknown endpoint class: {line}")
            endpoints[name] = (kind, number(match.group(3), path, line))
            continue
        match = buffer_line.match(line)
        if match and buffers:
            records.append({"name": match.group(1), "area": number(match.group(2), path, line),
                            "source": match.group(3), "start": match.group(4), "worst": match.group(5),
                            "worst_slack": number(match.group(6), path, line),
                            "reaches": match.group(7).split()})
            continue
        match = totals_line.match(line)
        if match and buffers:
            totals = (int(match.group(1)), number(match.group(2), path, line), number(match.group(3), path, line))
            continue
        raise ReportError(f"{path}: line not understood: {line}")
    if not ended:
        raise ReportError(f"{path}: ends early, without its end line")
    if not endpoints:
        raise ReportError(f"{path}: no endpoint")
    if buffers:
        if totals is None:
            raise ReportError(f"{path}: no hold-buffer totals")
        if totals[0] != len(records):
            raise ReportError(f"{path}: {len(records)} buffers traced of {totals[0]}")
    return endpoints, records, totals


# ----------------------------------------------------------------------------
# Hold-buffer report
# ----------------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def classify_buffers(func, shift, records):
    def slack(name):
        kind, value = func[name]
        if kind == "scan":
            if name not in shift:
                raise ReportError(f"scan input {name} has no hold slack in shift")
            return shift[name][1]
        return value

    for record in records:
        ends = record["reaches"] or [record["worst"]]
        for name in ends:
            if name not in func:
                raise ReportError(f"buffer {record['name']} reaches {name}, which has no hold slack")
        deciding = min(ends, key=slack)
        record["ends"] = ends
        record["deciding"] = deciding
        from_port = record["source"] != "-" or record["start"] != "-"
        record["class"] = "input" if from_port else func[deciding][0]
    return slack


def write_hold_report(func, shift, estimate, records, totals, sources, path):
    slack = classify_buffers(func, shift, records)
    count, hold_area, share = totals
    cell_area = 100.0 * hold_area / share

    out = [
        "# Hold buffers of mlb on the final layout, fast corner",
        f"# Layout        {sources['layout']}",
        f"# Parasitics    {sources['parasitics']}",
        f"# Estimate      {sources['estimate']}, global-route parasitics",
        "# Generated by scripts/clock_reports.py from the data of flow/hold_report.tcl",
        "# Slacks are FF hold slacks in ps, in func mode and, for scan inputs, in shift mode.",
    ]

    section(out, "Hold buffers")
    out.append(f"{'buffers':<34} {count:>10d}")
    out.append(f"{'hold-buffer area, um2':<34} {hold_area:>10.1f}")
    out.append(f"{'standard-cell area, um2':<34} {cell_area:>10.1f}")
    out.append(f"{'share of standard-cell area, %':<34} {share:>10.2f}")

    section(out, "Buffers by endpoint class")
    out.append("# A buffer counts with the input ports when its input traces back through")
    out.append("# buffers and inverters to an input port, or when the worst func hold path")
    out.append("# through it starts at one. Any other buffer is traced forward through buffers")
    out.append("# and inverters to the endpoints it drives, so a buffer in a chain counts once,")
    out.append("# by the endpoints at the chain's end. A buffer that reaches endpoints of several")
    out.append("# classes takes the class of the one with the least hold slack, and one that")
    out.append("# reaches only logic takes the endpoint of the worst hold path through it.")
    out.append(f"{'class':<32} {'buffers':>8} {'area':>8} {'share':>7} {'endpoints':>10} {'worst':>8}")
    label = dict(HOLD_CLASSES)
    for key, _ in HOLD_CLASSES:
        members = [record for record in records if record["class"] == key]
        area = sum(record["area"] for record in members)
        ends = {name for record in members for name in record["ends"]}
        worst = f"{min(slack(name) for name in ends):8.1f}" if ends else f"{'-':>8}"
        out.append(f"{label[key]:<32} {len(members):>8d} {area:>8.1f} {100.0 * area / hold_area:>7.1f} "
                   f"{len(ends):>10d} {worst}")
    ends = {name for record in records for name in record["ends"]}
    out.append(f"{'total':<32} {len(records):>8d} {sum(r['area'] for r in records):>8.1f} {100.0:>7.1f} "
               f"{len(ends):>10d} {min(slack(name) for name in ends):8.1f}")
    out.append("# Area in um2, share in percent of the hold-buffer area, worst slack over the")
    out.append("# endpoints that the class's buffers reach.")

    section(out, "Scan chains and write data")
    out.append("# The two hold risks of the fast corner named in the block's requirements.")
    out.append(f"{'path':<32} {'buffers':>8} {'area':>8} {'share':>7} {'endpoints':>10} {'worst':>8}")
    groups = (
        ("scan chains", lambda record: record["class"] == "scan"),
        ("512-bit write data", lambda record: record["class"] == "data_write"
         and "/wdata_in[" in record["deciding"]),
    )
    for name, chosen in groups:
        members = [record for record in records if chosen(record)]
        area = sum(record["area"] for record in members)
        member_ends = {end for record in members for end in record["ends"]}
        worst = f"{min(slack(end) for end in member_ends):8.1f}" if member_ends else f"{'-':>8}"
        out.append(f"{name:<32} {len(members):>8d} {area:>8.1f} {100.0 * area / hold_area:>7.1f} "
                   f"{len(member_ends):>10d} {worst}")

    section(out, "Hold slack change, global route to extraction")
    out.append("# Func mode at FF. The change is the extracted slack less the global-route")
    out.append(f"# estimate, over endpoints under {SMALL_SLACK_PS:.0f} ps in the estimate, and a loss is a")
    out.append("# negative change.")
    out.append("# The 95th percentile is the nearest-rank loss that 95% of them do not pass.")
    common = sorted(set(func) & set(estimate))
    if not common:
        raise ReportError("no endpoint is timed in both the estimate and the extraction")
    small = [name for name in common if estimate[name][1] < SMALL_SLACK_PS]
    if not small:
        raise ReportError(f"no endpoint under {SMALL_SLACK_PS} ps in the estimate")
    changes = [func[name][1] - estimate[name][1] for name in small]
    losses = [-change for change in changes]
    worst_estimate = min(value for _, value in estimate.values())
    worst_final = min(value for _, value in func.values())
    worst_shift = min(value for _, value in shift.values())
    rows = (
        ("endpoints timed in both", f"{len(common):d}"),
        ("worst slack, global route, ps", f"{worst_estimate:.1f}"),
        ("worst slack, extraction, ps", f"{worst_final:.1f}"),
        ("change of worst slack, ps", f"{tidy(worst_final - worst_estimate):.1f}"),
        ("worst slack, extraction, shift, ps", f"{worst_shift:.1f}"),
        ("endpoints with small slack", f"{len(small):d}"),
        ("mean change, ps", f"{tidy(sum(changes) / len(changes)):.1f}"),
        ("95th percentile loss, ps", f"{tidy(percentile(losses, 0.95)):.1f}"),
        ("worst change, ps", f"{tidy(min(changes)):.1f}"),
        (f"losses over {HOLD_MARGIN_PS:.0f} ps", f"{sum(loss > HOLD_MARGIN_PS for loss in losses):d}"),
    )
    for name, value in rows:
        out.append(f"{name:<34} {value:>10}")

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def read_hold_report(path):
    """Parses a hold-buffer report; any gap or unknown line raises ReportError."""
    lines = read_lines(path, "hold-buffer report")
    titles = ("Hold buffers", "Buffers by endpoint class", "Scan chains and write data",
              "Hold slack change, global route to extraction")
    sections = split_sections(path, lines, titles)
    report = {}

    def key_values(title, names):
        found = {}
        for line, _ in sections[title]:
            match = re.match(r"(\S.*?)\s{2,}(-?[0-9.]+)$", line)
            if not match or match.group(1) not in names or match.group(1) in found:
                raise ReportError(f"{path}: line not understood in '{title}': {line}")
            found[match.group(1)] = number(match.group(2), path, line)
        for name in names:
            if name not in found:
                raise ReportError(f"{path}: '{title}' has no line '{name}'")
        return found

    totals = key_values("Hold buffers", ("buffers", "hold-buffer area, um2", "standard-cell area, um2",
                                         "share of standard-cell area, %"))
    report["count"] = int(totals["buffers"])
    report["area"] = totals["hold-buffer area, um2"]
    report["share"] = totals["share of standard-cell area, %"]
    if not near(report["share"], 100.0 * report["area"] / totals["standard-cell area, um2"]):
        raise ReportError(f"{path}: the share is not the hold-buffer area over the standard-cell area")

    def class_rows(title, header, labels):
        rows = sections[title]
        if not rows or rows[0][1] != header.split():
            raise ReportError(f"{path}: section '{title}' lacks its header '{header}'")
        found = {}
        for line, _ in rows[1:]:
            match = re.match(r"(\S.*?)\s{2,}(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(\d+)\s+(-?[0-9.]+|-)$", line)
            if not match or match.group(1) not in labels or match.group(1) in found:
                raise ReportError(f"{path}: line not understood in '{title}': {line}")
            worst = None if match.group(6) == "-" else number(match.group(6), path, line)
            found[match.group(1)] = {"buffers": int(match.group(2)), "area": number(match.group(3), path, line),
                                     "endpoints": int(match.group(5)), "worst": worst}
        for name in labels:
            if name not in found:
                raise ReportError(f"{path}: '{title}' has no row '{name}'")
        return found

    labels = [label for _, label in HOLD_CLASSES]
    report["classes"] = class_rows("Buffers by endpoint class", "class buffers area share endpoints worst",
                                   labels + ["total"])
    if sum(report["classes"][label]["buffers"] for label in labels) != report["count"]:
        raise ReportError(f"{path}: the classes do not add up to {report['count']} buffers")
    if report["classes"]["total"]["buffers"] != report["count"]:
        raise ReportError(f"{path}: the total row does not hold {report['count']} buffers")
    report["risks"] = class_rows("Scan chains and write data", "path buffers area share endpoints worst",
                                 ["scan chains", "512-bit write data"])
    report["change"] = key_values("Hold slack change, global route to extraction", (
        "endpoints timed in both", "worst slack, global route, ps", "worst slack, extraction, ps",
        "change of worst slack, ps", "worst slack, extraction, shift, ps", "endpoints with small slack",
        "mean change, ps", "95th percentile loss, ps", "worst change, ps", f"losses over {HOLD_MARGIN_PS:.0f} ps"))
    return report


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    schedule = commands.add_parser("schedule")
    schedule.add_argument("--data", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    schedule.add_argument("--logs", nargs="+", required=True)
    schedule.add_argument("--layout", required=True)
    schedule.add_argument("--parasitics", required=True)
    schedule.add_argument("--out", required=True)
    hold = commands.add_parser("hold")
    hold.add_argument("--func", required=True)
    hold.add_argument("--shift", required=True)
    hold.add_argument("--estimate", required=True)
    hold.add_argument("--logs", nargs="+", required=True)
    hold.add_argument("--layout", required=True)
    hold.add_argument("--parasitics", required=True)
    hold.add_argument("--estimate-layout", required=True)
    hold.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        check_logs(arguments.logs)
        if arguments.command == "schedule":
            data = {corner: read_schedule_data(path, corner) for corner, path in zip(CORNERS, arguments.data)}
            write_schedule_report(data, arguments.layout, arguments.parasitics, arguments.out)
            read_schedule_report(arguments.out)
        else:
            func, records, totals = read_hold_data(arguments.func, "func", True)
            shift, _, _ = read_hold_data(arguments.shift, "shift", False)
            estimate, _, _ = read_hold_data(arguments.estimate, "func", False)
            sources = {"layout": arguments.layout, "parasitics": arguments.parasitics,
                       "estimate": arguments.estimate_layout}
            write_hold_report(func, shift, estimate, records, totals, sources, arguments.out)
            read_hold_report(arguments.out)
    except ReportError as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"REPORT FAILED: {error}")
        return 1
    with open(arguments.out) as handle:
        print(handle.read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
