#!/usr/bin/env python3
"""Group the worst setup endpoints by launching and capturing unit.

Reads the TSV of scripts/path_table.tcl and prints an RST table: for each
pair of units, the endpoints, the failing ones and the worst slack; the
means of the clock skew (launch clock's late less capture clock's early
arrival), the data path's wire and cell delay and its cell stages, and of
the rest of the check (uncertainty and setup time less the common path's
pessimism); and the worst endpoint's slack without its skew and without
its wire delay.

Usage: path_table.py TSV [TSV ...]   (one table each, in order, of the
200 worst endpoints)
"""
import csv
import re
import sys


def unit(name):
    """Unit of an instance: u_labeler's sub-unit, or the top-level unit."""
    parts = re.sub(r"/[^/]*$", "", name).split(".")
    if parts[0] == "u_labeler" and len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) == 1:
        return "(top)"
    return parts[0]


def table(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no paths")
    rows.sort(key=lambda r: float(r["slack"]))
    rows = rows[:COUNT]
    groups = {}
    for row in rows:
        for key in ("slack", "launch", "cell", "wire"):
            row[key] = float(row[key])
        if row["capture"] == "NA":
            sys.exit(f"{path}: endpoint {row['end']} has no capture clock pin")
        row["capture"] = float(row["capture"])
        row["cells"] = int(row["cells"])
        row["period"] = float(row["period"])
        key = (unit(row["start"]), unit(row["end"]))
        groups.setdefault(key, []).append(row)

    head = ["Launch unit", "Capture unit", "Ends", "Failing", "Worst (ns)", "Skew (ns)",
            "Wire (ns)", "Cells (ns)", "Stages", "Other (ns)", "No skew (ns)", "No wire (ns)"]
    lines = []
    for (start, end), members in sorted(groups.items(), key=lambda g: min(r["slack"] for r in g[1])):
        n = len(members)
        mean = lambda k: sum(r[k] for r in members) / n
        skew = sum(r["launch"] - r["capture"] for r in members) / n
        other = sum(r["period"] + r["capture"] - r["launch"] - r["cell"] - r["wire"] - r["slack"]
                    for r in members) / n
        worst = min(members, key=lambda r: r["slack"])
        lines.append([start, end, str(n), str(sum(r["slack"] < 0 for r in members)), f"{worst['slack']:+.3f}",
                      f"{skew:+.3f}", f"{mean('wire'):.3f}", f"{mean('cell'):.3f}", f"{mean('cells'):.1f}",
                      f"{other:.3f}",
                      f"{worst['slack'] + max(worst['launch'] - worst['capture'], 0):+.3f}",
                      f"{worst['slack'] + worst['wire']:+.3f}"])
    widths = [max(len(h), *(len(l[i]) for l in lines)) for i, h in enumerate(head)]
    rule = lambda c: "+" + "+".join(c * (w + 2) for w in widths) + "+"
    fmt = lambda cells: "| " + " | ".join(c.ljust(w) for c, w in zip(cells, widths)) + " |"
    out = [rule("-"), fmt(head), rule("=")]
    for l in lines:
        out += [fmt(l), rule("-")]
    print(f"{path}: {len(rows)} endpoints of core_clk, worst {min(r['slack'] for r in rows):+.3f} ns")
    print()
    print("\n".join(out))
    print()


# The worst endpoints over all of core_clk's path groups
COUNT = 200

for path in sys.argv[1:]:
    table(path)
