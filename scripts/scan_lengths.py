#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py
# Chain lengths from the placement report
# ============================================================================

import argparse
import os
import re
import sys

CHAIN_COUNT = 32
CHAIN_LINE  = re.compile(r"^scan chain\s+(\d+):\s+(\S+)\s+(\d+) flops, last (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths for the shift simulation")
    parser.add_argument("--report", required=True, help="floorplan and scan report of the placement")
    parser.add_argument("--netlist", required=True, help="netlist that the report belongs to")
    parser.add_argument("--out", required=True, help="lengths, one hex value a line")
    args = parser.parse_args()

    for path in (args.report, args.netlist):
        if not os.path.isfile(path):
            sys.exit("scan lengths: %s is missing" % path)

    # The report is written after the netlist in the same stage, so an older
    # report belongs to an earlier run.
    if os.path.getmtime(args.report) < os.path.getmtime(args.netlist):
        sys.exit("scan lengths: %s is older than %s" % (args.report, args.netlist))

    chains = {}
    for line in open(args.report):
        line = line.strip()
        if not line.startswith("scan chain "):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit("scan lengths: unparsed line in %s: %s" % (args.report, line))
        chain, clock, length, last = match.groups()
        chain = int(chain)
        if chain in chains:
            sys.exit("scan lengths: chain %d listed twice" % chain)
        chains[chain] = (clock, int(length))

    missing = [chain for chain in range(CHAIN_COUNT) if chain not in chains]
    extra = [chain for chain in chains if not 0 <= chain < CHAIN_COUNT]
    if missing or extra:
        sys.exit("scan lengths: %s lists chains %s, missing %s" % (
            args.report, sorted(chains), missing))
    if any(length <= 0 for clock, length in chains.values()):
        sys.exit("scan lengths: a chain of no flops in %s" % args.report)

    with open(args.out, "w") as out:
        for chain in range(CHAIN_COUNT):
            out.write("%x\n" % chains[chain][1])

    total = sum(length for clock, length in chains.values())
    print("scan lengths: %d chains, %d flops, %d to %d a chain, from %s" % (
        CHAIN_COUNT, total, min(length for clock, length in chains.values()),
        max(length for clock, length in chains.values()), args.report))


if __name__ == "__main__":
    main()
