#!/usr/bin/env python3
# ============================================================================
# check_pending.py
# Flow figures against the pending list
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Slack may not be negative; the counts must be zero
SLACK_ITEM = re.compile(r"(setup|hold)_\w+$")
COUNT_ITEMS = {
    "unconstrained_endpoints",
    "illegal_macros",
    "unconnected_supply_pins",
    "overflow",
    "antenna_violations",
    "unrouted_nets",
    "router_violations",
}

# Rows for the flow's own figures: flow:STAGE:ITEM, then the figure and reason
ROW_KEY = re.compile(r"flow:[a-z_]+:[\w*]+$")


def read_figures(path):
    """Stage name and the misses of one figures file."""
    stage = path.name.split("_figures")[0]
    if not path.is_file():
        raise ValueError("%s: no figures file" % path)
    misses = []
    items = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError("%s:%d: unread line: %s" % (path, number, line))
        item, value = words
        items += 1
        if SLACK_ITEM.match(item):
            try:
                slack = float(value)
            except ValueError:
                raise ValueError("%s:%d: %s has no slack (%s)" % (path, number, item, value))
            if slack < 0:
                misses.append((item, "%s ns" % value))
        elif item in COUNT_ITEMS:
            if not value.isdigit():
                raise ValueError("%s:%d: %s is no count (%s)" % (path, number, item, value))
            if int(value) > 0:
                misses.append((item, value))
        else:
            raise ValueError("%s:%d: unknown figure %s" % (path, number, item))
    if not items:
        raise ValueError("%s: no figures" % path)
    return stage, misses


def read_pending(path):
    rows = []
    if not path.is_file():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if key.startswith("flow:") or key.startswith("flow-"):
            if not ROW_KEY.match(key):
                raise ValueError("%s:%d: %s is not of the form flow:STAGE:ITEM" % (path, number, key))
            if not reason.strip():
                raise ValueError("%s:%d: %s has no figure and reason" % (path, number, key))
            rows.append((key, reason.strip()))
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flow figures against the pending list")
    parser.add_argument("figures", nargs="+", type=Path, help="STAGE_figures.txt files of the flow")
    parser.add_argument("--pending", type=Path, default=ROOT / "tb" / "pending")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
        stages = [read_figures(path) for path in args.figures]
    except ValueError as error:
        print("FAIL %s" % error)
        print("pending check: FAIL")
        return 1

    unlisted = 0
    used = set()
    for stage, misses in stages:
        for item, figure in misses:
            key = "flow:%s:%s" % (stage, item)
            listed = [row for row, reason in rows if fnmatch.fnmatchcase(key, row)]
            used.update(listed)
            if listed:
                print("pending %-36s %s" % (key, figure))
            else:
                print("FAIL    %-36s %s, not in %s" % (key, figure, args.pending.name))
                unlisted += 1
        if not misses:
            print("pass    flow:%s" % stage)

    for row, reason in rows:
        if row not in used:
            print("note: %s lists nothing that misses now, so it can go" % row)

    print("pending check: %s" % ("FAIL" if unlisted else "PASS"))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
