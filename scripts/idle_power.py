#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Idle over full-load standard-cell power
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUP_ROW = re.compile(r"^(%s)\s+(%s)\s+(%s)\s+(%s)\s+(%s)\s+%s%%$" % ("|".join(GROUPS), NUMBER, NUMBER, NUMBER,
                                                                       NUMBER, NUMBER))
INSTANCE_ROW = re.compile(r"^(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\S+)$" % (NUMBER, NUMBER, NUMBER, NUMBER))
ANNOTATION_ROW = re.compile(r"^([a-z_]+)\s+(\d+)$")
PERCENT_ROW = re.compile(r"^(%s%%\s*){3}$" % NUMBER)
TITLE_ROWS = {"Group Internal Switching Leakage Total", "Power Power Power Power (Watts)",
              "Internal Switching Leakage Total", "Power Power Power Power (Watts)"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bench logs
# ----------------------------------------------------------------------------

def figures(path):
    values = {}
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            values[words[1]] = int(words[2])
    return values


def window(path, from_name, to_name):
    """Window figures of a whole run, which must have passed."""
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise CheckError(f"{path}: the run did not end with BENCH PASS")
    values = figures(path)
    for name in (from_name, to_name):
        if name not in values:
            raise CheckError(f"{path}: no FIGURE {name}")
    if values[to_name] <= values[from_name]:
        raise CheckError(f"{path}: empty window {values[from_name]} to {values[to_name]} ns")
    return values[from_name], values[to_name]


# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------

def read_power(path):
    """Annotation counts, group rows and macro rows of a power report."""
    annotation = {}
    groups = {}
    macros = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or set(line) == {"-"} or " ".join(line.split()) in TITLE_ROWS or PERCENT_ROW.match(line):
            continue
        match = GROUP_ROW.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:5]]
            continue
        match = INSTANCE_ROW.match(line)
        if match:
            macros[match.group(5)] = [float(value) for value in match.groups()[:4]]
            continue
        match = ANNOTATION_ROW.match(line)
        if match and not groups:
            annotation[match.group(1)] = int(match.group(2))
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line}")

    for name in GROUPS:
        if name not in groups:
            raise CheckError(f"{path}: no {name} row")
    if not annotation:
        raise CheckError(f"{path}: no activity annotation counts")
    return annotation, groups, macros


def standard_cell_power(path, macro_count, min_annotated_pct):
    """Internal, switching and leakage of the standard cells in W, and the share of annotated pins."""
    annotation, groups, macros = read_power(path)

    if len(macros) != macro_count:
        raise CheckError(f"{path}: {len(macros)} macro rows, {macro_count} expected")
    macro_sum = [sum(row[column] for row in macros.values()) for column in range(4)]
    macro_group = groups["Macro"]
    if abs(macro_sum[3] - macro_group[3]) > max(1e-7, 0.01 * macro_group[3]):
        raise CheckError(f"{path}: the macro rows add up to {macro_sum[3]:.4e} W and the Macro group "
                         f"holds {macro_group[3]:.4e} W")

    total = groups["Total"]
    cells = [total[column] - macro_sum[column] for column in range(3)]
    if min(cells) < 0 or sum(cells) <= 0:
        raise CheckError(f"{path}: standard-cell power is not positive")

    annotated = sum(count for origin, count in annotation.items() if origin in ("saif", "vcd"))
    pins = sum(annotation.values())
    share = 100.0 * annotated / pins if pins else 0.0
    if share < min_annotated_pct:
        raise CheckError(f"{path}: {annotated} of {pins} pins annotated ({share:.1f}%), "
                         f"at least {min_annotated_pct:.0f}% needed")
    return cells, annotated, pins


def saif_duration_ns(path):
    text = path.read_text()[:2000]
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit_ns


def measure(folder, from_name, macro_count, min_annotated_pct):
    """Power of one run folder, after checking that its activity covers its window."""
    words = (folder / "window.txt").read_text().split()
    if len(words) != 2:
        raise CheckError(f"{folder}/window.txt: two times expected")
    start, end = (int(word) for word in words)

    activity_log = folder / "activity.log"
    values = figures(activity_log)
    if values.get(from_name) != start:
        raise CheckError(f"{activity_log}: FIGURE {from_name} is {values.get(from_name)}, the whole run gave {start}")
    if f"WINDOW END {end}" not in activity_log.read_text(errors="replace"):
        raise CheckError(f"{activity_log}: the run did not reach the window's end at {end} ns")
    duration = saif_duration_ns(folder / "pins.saif")
    if abs(duration - (end - start)) > 1.0:
        raise CheckError(f"{folder}/pins.saif: activity over {duration:.0f} ns, the window is {end - start} ns")

    cells, annotated, pins = standard_cell_power(folder / "power.txt", macro_count, min_annotated_pct)
    return {"from": start, "to": end, "cells": cells, "annotated": annotated, "pins": pins}


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_window(args):
    start, end = window(args.log, args.from_name, args.to_name)
    print(start, end)


def command_check(args):
    idle = measure(args.idle, args.idle_from, args.macros, args.min_annotated)
    load = measure(args.load, args.load_from, args.macros, args.min_annotated)
    ratio = 100.0 * sum(idle["cells"]) / sum(load["cells"])

    print("Standard-cell power at the typical corner, %d macros excluded (mW)" % args.macros)
    print()
    print("%-10s %-18s %10s %10s %10s %10s %18s" % ("run", "window (ns)", "internal", "switching", "leakage",
                                                  "total", "annotated pins"))
    for name, run in (("idle", idle), ("workload", load)):
        internal, switching, leakage = (1e3 * value for value in run["cells"])
        print("%-10s %-18s %10.3f %10.3f %10.4f %10.3f %9d of %6d" % (
            name, "%d-%d" % (run["from"], run["to"]), internal, switching, leakage,
            internal + switching + leakage, run["annotated"], run["pins"]))
    print()
    print("idle over full load: %.2f%% (limit %g%%)" % (ratio, args.limit))

    if args.out:
        with args.out.open("w") as out:
            out.write("%-24s %.2f\n" % ("idle_power_pct", ratio))
            for name, run in (("idle", idle), ("load", load)):
                for part, value in zip(("internal", "switching", "leakage"), run["cells"]):
                    out.write("%-24s %.4f\n" % (f"{name}_{part}_mw", 1e3 * value))
                out.write("%-24s %.4f\n" % (f"{name}_mw", 1e3 * sum(run["cells"])))
                out.write("%-24s %.2f\n" % (f"{name}_annotated_pct", 100.0 * run["annotated"] / run["pins"]))

    if ratio > args.limit:
        raise CheckError("idle power is %.2f%% of full load, over the limit of %g%%" % (ratio, args.limit))


def main():
    parser = argparse.ArgumentParser(description="Idle over full-load standard-cell power")
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("window", help="window figures of a passing run")
    window_parser.add_argument("log", type=Path)
    window_parser.add_argument("from_name")
    window_parser.add_argument("to_name")

    check_parser = commands.add_parser("check", help="power of both runs and their ratio")
    check_parser.add_argument("--idle", required=True, type=Path, help="folder of the idle run")
    check_parser.add_argument("--load", required=True, type=Path, help="folder of the full-load run")
    check_parser.add_argument("--idle-from", default="idle_from_ns")
    check_parser.add_argument("--load-from", default="load_from_ns")
    check_parser.add_argument("--limit", type=float, default=15.0, help="percent")
    check_parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    check_parser.add_argument("--macros", type=int, default=15)
    check_parser.add_argument("--out", type=Path, help="figures, one a line")

    args = parser.parse_args()
    try:
        if args.command == "window":
            command_window(args)
        else:
            command_check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"idle-power: {error}")
        if args.command == "check":
            print("IDLE POWER FAIL")
        return 1
    if args.command == "check":
        print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
