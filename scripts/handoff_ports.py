#!/usr/bin/env python3
# ============================================================================
# handoff_ports.py
# Port slacks of the stand-alone against the block's constraints
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INTERFACES = ("camera", "records", "ahb", "scan", "resets")
MODES      = ("func", "shift")
CORNERS    = ("slow", "fast")
CHECKS     = ("setup", "hold")
TOLERANCE  = 0.001

RESULT_NAME = re.compile(r"^ports_(block|alone)_(func|shift)_(slow|fast)\.txt$")
RESULT_LINE = re.compile(r"^(\w+)\s+(input|output)\s+(setup|hold)\s+(-?\d+\.\d+|none)$")


def read_result(path):
    """{(interface, side, check): slack or None} of one timing session."""
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("interface"):
        raise ValueError("%s: no header line" % path)
    found = {}
    for number, line in enumerate(lines[1:], 2):
        match = RESULT_LINE.match(line.strip())
        if not match or match.group(1) not in INTERFACES:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line))
        interface, side, check, slack = match.groups()
        found[(interface, side, check)] = None if slack == "none" else float(slack)
    missing = [name for name in INTERFACES if not any(key[0] == name for key in found)]
    if missing:
        raise ValueError("%s: no line for %s" % (path, ", ".join(missing)))
    return found


def worst(values):
    numbers = [value for value in values if value is not None]
    return min(numbers) if numbers else None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(results):
    """Rows of the short table and the list of differences over the tolerance."""
    rows = []
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            block = results[("block", mode, corner)]
            alone = results[("alone", mode, corner)]
            if set(block) != set(alone):
                faults.append("%s %s: the two files time different port sets" % (mode, corner))
            for key in sorted(set(block) | set(alone)):
                own, other = block.get(key), alone.get(key)
                if (own is None) != (other is None):
                    faults.append("%s %s %s: %s against %s" % (mode, corner, " ".join(key), own, other))
                elif own is not None and abs(own - other) > TOLERANCE:
                    faults.append("%s %s %s: %.6f against %.6f ns, %.1f ps apart" % (
                        mode, corner, " ".join(key), own, other, 1000 * abs(own - other)))
            for interface in INTERFACES:
                row = [mode, interface, corner]
                largest = 0.0
                for check in CHECKS:
                    keys = [key for key in block if key[0] == interface and key[2] == check]
                    own = worst(block.get(key) for key in keys)
                    other = worst(alone.get(key) for key in keys)
                    row += [own, other]
                    if own is not None and other is not None:
                        largest = max(largest, abs(own - other))
                row.append(largest)
                rows.append(row)
    return rows, faults


def write_table(out, rows, run):
    out.write("Worst port slack by interface, constraints/MODE.sdc (own) against the\n")
    out.write("stand-alone hessian_bdet_MODE_CORNER.sdc (alone), on the final netlist and\n")
    out.write("SPEF of run %s, one timing session for each file, mode and corner\n\n" % run)
    line = "%-6s %-8s %-6s %10s %10s %10s %10s %9s\n"
    out.write(line % ("mode", "port", "corner", "setup own", "setup alone", "hold own", "hold alone",
                      "diff ps"))
    for mode, interface, corner, setup_own, setup_alone, hold_own, hold_alone, largest in rows:
        figures = ["%.3f" % value if value is not None else "none"
                   for value in (setup_own, setup_alone, hold_own, hold_alone)]
        out.write(line % (mode, interface, corner, *figures, "%.2f" % (1000 * largest)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare port slacks under the two constraint sets")
    parser.add_argument("results", nargs="+", type=Path, help="ports_KIND_MODE_CORNER.txt of each session")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("--out", type=Path, required=True, help="short table to write")
    args = parser.parse_args()

    try:
        results = {}
        for path in args.results:
            match = RESULT_NAME.match(path.name)
            if not match:
                raise ValueError("%s: not a ports_KIND_MODE_CORNER.txt file" % path)
            if not path.is_file():
                raise ValueError("%s: missing" % path)
            results[match.groups()] = read_result(path)
        needed = [(kind, mode, corner) for kind in ("block", "alone") for mode in MODES for corner in CORNERS]
        missing = [" ".join(key) for key in needed if key not in results]
        if missing:
            raise ValueError("no session for %s" % ", ".join(missing))
        rows, faults = compare(results)
    except ValueError as error:
        print("handoff ports: FAIL %s" % error)
        return 1

    with open(args.out, "w") as out:
        write_table(out, rows, args.run)
    sys.stdout.write(args.out.read_text())

    if faults:
        for fault in faults:
            print("handoff ports: FAIL %s" % fault)
        print("handoff ports: FAIL %d differences over %.0f ps" % (len(faults), 1000 * TOLERANCE))
        return 1
    print("handoff ports: PASS, every interface within %.0f ps in both modes at both corners"
          % (1000 * TOLERANCE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
