#!/usr/bin/env python3
# ============================================================================
# handoff_models.py
# Timing model arcs against the netlist's own timing
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
ARCS    = ("setup", "hold", "late", "early")

# Interfaces by port name, in the order of the integration notes
INTERFACES = (
    ("camera",  re.compile(r"^cam_")),
    ("records", re.compile(r"^rec_")),
    ("ahb",     re.compile(r"^ahb_")),
    ("scan",    re.compile(r"^scan_")),
    ("resets",  re.compile(r"^(core|pix)_rst_n$")),
)

ARC_NAMES = {
    "setup": "setup",
    "hold":  "hold",
    "late":  "clock to output, late",
    "early": "clock to output, early",
}

# Table interpolation and the driver's load on the model's pin capacitance
# move an arc by a few picoseconds
TOLERANCE = 0.025

RESULT_NAME = re.compile(r"^model_(netlist|model)_(slow|fast)\.txt$")
RESULT_LINE = re.compile(r"^(\S+)\s+(core_clk|pix_clk|hclk)\s+(setup|hold|late|early)\s+(-?\d+\.\d+)$")


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    raise ValueError("port %s belongs to no interface" % port)


def read_result(path):
    """{(port, clock, arc): ns} of one session."""
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("port"):
        raise ValueError("%s: no header line" % path)
    found = {}
    for number, line in enumerate(lines[1:], 2):
        match = RESULT_LINE.match(line.strip())
        if not match:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line))
        port, clock, arc, value = match.groups()
        found[(port, clock, arc)] = float(value)
    if not found:
        raise ValueError("%s: no figures" % path)
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def worst_of(arc, values):
    """The figure that binds: the largest requirement or delay, the earliest output."""
    return min(values) if arc == "early" else max(values)


def compare(netlist, model):
    """Rows by interface and arc, and the arcs found in one view only."""
    rows = {}
    lonely = []
    for key in sorted(set(netlist) | set(model)):
        if key not in netlist or key not in model:
            lonely.append((key, "model" if key in model else "netlist"))
            continue
        port, clock, arc = key
        entry = rows.setdefault((interface_of(port), arc), {"model": [], "block": [], "diff": []})
        entry["model"].append(model[key])
        entry["block"].append(netlist[key])
        entry["diff"].append(model[key] - netlist[key])
    table = {}
    for (interface, arc), entry in rows.items():
        table[(interface, arc)] = (worst_of(arc, entry["model"]), worst_of(arc, entry["block"]),
                                   max(entry["diff"], key=abs), len(entry["diff"]))
    return table, lonely


def write_table(out, tables, lonely, run):
    out.write("Port arcs of the timing models against the final netlist on its extraction,\n")
    out.write("run %s, with zero port delays, no uncertainty, 5%% derating of cell and net\n" % run)
    out.write("delays, sg13g2_buf_4 drivers and 10 fF loads. Setup and hold are requirements\n")
    out.write("at the port from the clock port; late and early are clock-to-output delays.\n")
    out.write("Model, block: the binding figure of the interface; diff: the largest model\n")
    out.write("minus block of any one port and clock.\n\n")
    line = "%-8s %-6s %6s %9s %9s %9s %9s %9s %9s\n"
    out.write(line % ("port", "arc", "arcs", "slow mod", "slow blk", "slow diff",
                      "fast mod", "fast blk", "fast diff"))
    for interface, _ in INTERFACES:
        for arc in ARCS:
            figures = []
            counts = set()
            for corner in CORNERS:
                entry = tables[corner].get((interface, arc))
                if entry is None:
                    figures += ["none"] * 3
                    continue
                model, block, diff, count = entry
                figures += ["%.3f" % model, "%.3f" % block, "%.3f" % diff]
                counts.add(count)
            if all(figure == "none" for figure in figures):
                continue
            out.write(line % (interface, arc, "/".join(str(count) for count in sorted(counts)), *figures))
    out.write("\nArcs in one view only: %d\n" % len(lonely))
    for (port, clock, arc), view in lonely:
        out.write("  %-18s %-9s %-6s %s only\n" % (port, clock, arc, view))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the timing models with the netlist's timing")
    parser.add_argument("results", nargs="+", type=Path, help="model_VIEW_CORNER.txt of each session")
    parser.add_argument("--run", required=True, help="run that made the layout")
    parser.add_argument("--out", type=Path, required=True, help="table to write")
    args = parser.parse_args()

    try:
        results = {}
        for path in args.results:
            match = RESULT_NAME.match(path.name)
            if not match:
                raise ValueError("%s: not a model_VIEW_CORNER.txt file" % path)
            if not path.is_file():
                raise ValueError("%s: missing" % path)
            results[match.groups()] = read_result(path)
        missing = [view + " " + corner for view in ("netlist", "model") for corner in CORNERS
                   if (view, corner) not in results]
        if missing:
            raise ValueError("no session for %s" % ", ".join(missing))
        tables = {}
        lonely = []
        for corner in CORNERS:
            tables[corner], alone = compare(results[("netlist", corner)], results[("model", corner)])
            lonely += [((port, clock, "%s %s" % (arc, corner)), view) for (port, clock, arc), view in alone]
    except ValueError as error:
        print("handoff models: FAIL %s" % error)
        return 1

    with open(args.out, "w") as out:
        write_table(out, tables, lonely, args.run)
    sys.stdout.write(args.out.read_text())

    faults = ["%s %s %s: %.3f ns" % (corner, interface, arc, entry[2])
              for corner in CORNERS for (interface, arc), entry in sorted(tables[corner].items())
              if abs(entry[2]) > TOLERANCE]
    faults += ["%s %s %s in the %s only" % (port, clock, arc, view) for (port, clock, arc), view in lonely]
    if faults:
        for fault in faults:
            print("handoff models: FAIL %s" % fault)
        print("handoff models: FAIL %d arcs apart by more than %.0f ps or missing in one view"
              % (len(faults), 1000 * TOLERANCE))
        return 1
    print("handoff models: PASS, every arc of both models within %.0f ps of the netlist"
          % (1000 * TOLERANCE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
