#!/usr/bin/env python3
# ============================================================================
# check_clocks.py
# Clock tree figures against the clock targets
# ============================================================================

import argparse
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CORE_REGIONS       = ["morph", "label", "accum", "control"]
GATED_REGIONS      = ["morph", "label", "accum"]
OTHER_CLOCKS       = ["pix_clk", "hclk"]

CORE_INSERTION_NS  = 3.0
CORE_REGION_SKEW   = 0.6
CORE_DOMAIN_SKEW   = 0.8
OTHER_INSERTION_NS = 2.7
OTHER_SKEW_NS      = 0.5
GATE_BUFFERS       = 2
GATED_SHARE_PCT    = 90.0
MACRO_COUNT        = 14


def read_report(path):
    """Rows by region and the macro leads of a cts_clocks.txt report."""
    regions = {}
    leads = {}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "region":
            section = "regions"
            continue
        if words[:2] == ["macro", "clock"]:
            section = "macros"
            continue
        try:
            if section == "regions" and len(words) == 7:
                flops, macros, low, high, skew, buffers = words[1:]
                regions[words[0]] = {
                    "flops": int(flops), "macros": int(macros), "min": float(low),
                    "max": float(high), "skew": float(skew), "buffers": int(buffers),
                }
                continue
            if section == "macros" and len(words) == 4:
                leads[words[0]] = float(words[3])
                continue
        except ValueError:
            pass
        raise ValueError("%s:%d: unread line: %s" % (path, number, line))
    return regions, leads


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(regions, leads):
    failures = []
    lines = []

    def judge(name, value, limit, text, least=False):
        bad = value < limit if least else value > limit
        lines.append("%-4s %-44s %8.3f %s %8.3f" % ("FAIL" if bad else "pass", name, value,
                                                     ">=" if least else "<=", limit))
        if bad:
            failures.append(text)

    missing = [name for name in CORE_REGIONS + OTHER_CLOCKS if name not in regions]
    if missing:
        return ["no row for %s" % ", ".join(missing)], lines

    for name in CORE_REGIONS:
        row = regions[name]
        judge("%s insertion ns" % name, row["max"], CORE_INSERTION_NS, "%s insertion" % name)
        judge("%s skew ns" % name, row["skew"], CORE_REGION_SKEW, "%s skew" % name)
    domain = max(regions[name]["max"] for name in CORE_REGIONS) - \
        min(regions[name]["min"] for name in CORE_REGIONS)
    judge("core_clk domain skew ns", domain, CORE_DOMAIN_SKEW, "core_clk domain skew")

    for name in OTHER_CLOCKS:
        row = regions[name]
        judge("%s insertion ns" % name, row["max"], OTHER_INSERTION_NS, "%s insertion" % name)
        judge("%s skew ns" % name, row["skew"], OTHER_SKEW_NS, "%s skew" % name)

    for name in GATED_REGIONS:
        judge("%s gate buffers" % name, regions[name]["buffers"], GATE_BUFFERS, "%s gate depth" % name)

    gated = sum(regions[name]["flops"] for name in GATED_REGIONS)
    total = sum(regions[name]["flops"] for name in CORE_REGIONS)
    judge("core_clk gated flops pct", 100.0 * gated / total, GATED_SHARE_PCT, "gated share", least=True)

    # Each macro is clocked ahead of its capture flops
    if len(leads) != MACRO_COUNT:
        failures.append("macro leads: %d found, %d expected" % (len(leads), MACRO_COUNT))
    for name, lead in sorted(leads.items()):
        judge("%s lead ns" % name.replace(".u_macro/", " "), lead, 0.0, "%s lead" % name, least=True)
    return failures, lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock tree figures against the clock targets")
    parser.add_argument("report", type=Path, help="cts_clocks.txt of the clock tree stage")
    args = parser.parse_args()

    try:
        if not args.report.is_file():
            raise ValueError("%s: no report" % args.report)
        regions, leads = read_report(args.report)
    except ValueError as error:
        print("FAIL %s" % error)
        print("clock check: FAIL")
        return 1

    failures, lines = check(regions, leads)
    for line in lines:
        print(line)
    for text in failures:
        print("FAIL %s" % text)
    print("clock check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
