#!/usr/bin/env python3
# ============================================================================
# power_config.py    Sign-off configuration with another power workload
# ============================================================================

import argparse
import copy
import os
import re
import sys
import tomllib

POWER_KEYS = ("workload", "from_ns", "to_ns")
HEADER = re.compile(r"^\s*\[\s*power\s*\]\s*(#.*)?$")
TABLE = re.compile(r"^\s*\[")
KEY = re.compile(r"^\s*(workload|from_ns|to_ns)\s*=")


class ConfigError(Exception):
    pass


def parse(text, path):
    try:
        return tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: not read as TOML: {error}")


def toml_string(value):
    return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'


def toml_time(value):
    number = float(value)
    if number < 0:
        raise ConfigError(f"negative window time {value}")
    return repr(number)


# ----------------------------------------------------------------------------
# Rewrite of the power table
# ----------------------------------------------------------------------------

def rewrite(text, path, workload, from_ns, to_ns):
    lines = text.split("\n")
    headers = [index for index, line in enumerate(lines) if HEADER.match(line)]
    if len(headers) != 1:
        raise ConfigError(f"{path}: {len(headers)} [power] tables, expected exactly one")
    start = headers[0] + 1
    end = start
    while end < len(lines) and not TABLE.match(lines[end]):
        end += 1

    body = [line for line in lines[start:end] if not KEY.match(line)]
    entries = [("workload", toml_string(workload))]
    if from_ns is not None:
        entries.append(("from_ns", toml_time(from_ns)))
    if to_ns is not None:
        entries.append(("to_ns", toml_time(to_ns)))
    width = max(len(name) for name, _ in entries)
    for line in body:
        match = re.match(r"^\s*([A-Za-z_][\w.]*)\s*=", line)
        if match:
            width = max(width, len(match.group(1)))
    added = [f"{name.ljust(width)} = {value}" for name, value in entries]
    return "\n".join(lines[:start] + added + body + lines[end:])


def check_same(base, derived, workload, from_ns, to_ns):
    """Fails unless the two differ in the power workload and window alone."""
    if "power" not in base or "power" not in derived:
        raise ConfigError("no [power] table in the base or in the derived file")
    power = derived["power"]
    if power.get("workload") != workload:
        raise ConfigError(f"power.workload is {power.get('workload')!r}, expected {workload!r}")
    for key, value in (("from_ns", from_ns), ("to_ns", to_ns)):
        if value is None:
            if key in power:
                raise ConfigError(f"power.{key} is set, but no window was asked for")
        elif power.get(key) != float(value):
            raise ConfigError(f"power.{key} is {power.get(key)!r}, expected {float(value)}")

    left = copy.deepcopy(base)
    right = copy.deepcopy(derived)
    for key in POWER_KEYS:
        left["power"].pop(key, None)
        right["power"].pop(key, None)
    if left != right:
        keys = sorted(set(left) | set(right))
        changed = [key for key in keys if left.get(key) != right.get(key)]
        raise ConfigError(f"the derived file differs from its base in {', '.join(changed)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes a level's sign-off configuration with another power workload and window.")
    parser.add_argument("--base", required=True, help="the level's sign-off configuration")
    parser.add_argument("--workload", help="plusargs of the power run; the base's own if not given")
    parser.add_argument("--from-ns", help="start of the power window")
    parser.add_argument("--to-ns", help="end of the power window")
    parser.add_argument("--out", required=True, help="derived configuration to write")
    args = parser.parse_args()

    try:
        if (args.from_ns is None) != (args.to_ns is None):
            raise ConfigError("give both ends of the window or neither")
        if args.from_ns is not None and float(args.from_ns) >= float(args.to_ns):
            raise ConfigError(f"window {args.from_ns} to {args.to_ns} ns is empty")
        try:
            with open(args.base) as handle:
                text = handle.read()
        except OSError as error:
            raise ConfigError(f"{args.base}: {error.strerror}")
        base = parse(text, args.base)
        if args.workload is None:
            args.workload = base.get("power", {}).get("workload")
            if not isinstance(args.workload, str):
                raise ConfigError(f"{args.base}: no power.workload to keep")
        derived_text = rewrite(text, args.base, args.workload, args.from_ns, args.to_ns)
        derived = parse(derived_text, args.out)
        check_same(base, derived, args.workload, args.from_ns, args.to_ns)
    except (ConfigError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # An unchanged file keeps its time, so the power run that reads it is not repeated
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        with open(args.out) as handle:
            if handle.read() == derived_text:
                print(f"{args.out}: unchanged")
                return 0
    with open(args.out + ".new", "w") as handle:
        handle.write(derived_text)
    os.replace(args.out + ".new", args.out)
    window = f", {args.from_ns} to {args.to_ns} ns" if args.from_ns is not None else ", whole run"
    print(f"{args.out}: {args.base} with workload {args.workload}{window}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
