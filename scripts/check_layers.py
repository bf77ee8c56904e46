#!/usr/bin/env python3
# ============================================================================
# check_layers.py
# Layers of the final GDS
# ============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# GDS numbers of the kit's layer table. TopMetal2 belongs to the chip, so a
# shape of any datatype on it fails. TopMetal1 drawing must hold shapes, so
# that a file read under the wrong numbers can't pass empty.
TOP_CELL            = "hessian_bdet"
TOP_METAL2          = 134
TOP_METAL2_PURPOSES = {0: "drawing", 1: "label", 2: "pin", 22: "filler", 25: "text"}
TOP_METAL1_DRAWING  = (126, 0)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_metals(path):
    """The GDS with only the two top metals, which takes seconds at full size."""
    import klayout.db as kdb

    layer_map = kdb.LayerMap()
    for datatype in range(256):
        layer_map.map(kdb.LayerInfo(TOP_METAL2, datatype), datatype, kdb.LayerInfo(TOP_METAL2, datatype))
    layer_map.map(kdb.LayerInfo(*TOP_METAL1_DRAWING), 256, kdb.LayerInfo(*TOP_METAL1_DRAWING))
    options = kdb.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = kdb.Layout()
    layout.read(str(path), options)
    return layout


def check(layout, path):
    failures = []
    lines = []

    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [TOP_CELL]:
        failures.append("top cells %s, %s expected" % (" ".join(tops) or "none", TOP_CELL))

    counts = defaultdict(int)
    first_cell = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            found = cell.shapes(index).size()
            if found:
                counts[key] += found
                first_cell.setdefault(key, cell.name)

    metal1 = counts.get(TOP_METAL1_DRAWING, 0)
    lines.append("%s: %d cells, %d TopMetal1 shapes" % (path, layout.cells(), metal1))
    if metal1 == 0:
        failures.append("no TopMetal1 shape, so the file's layers are not the kit's")

    metal2 = sorted((key, count) for key, count in counts.items() if key[0] == TOP_METAL2)
    for (layer, datatype), count in metal2:
        failures.append("TopMetal2 %d/%d (%s) holds %d shape%s, first in cell %s" % (
            layer, datatype, TOP_METAL2_PURPOSES.get(datatype, "other"), count, "" if count == 1 else "s",
            first_cell[(layer, datatype)]))
    if not metal2:
        lines.append("no TopMetal2 shape on any datatype of layer %d" % TOP_METAL2)
    return failures, lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layers of the final GDS")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--report", type=Path, help="also write the report to this file")
    args = parser.parse_args()

    try:
        if not args.gds.is_file():
            raise RuntimeError("%s is missing" % args.gds)
        failures, lines = check(read_metals(args.gds), args.gds)
    except (ImportError, RuntimeError) as error:
        failures, lines = ["%s" % str(error).splitlines()[0]], []

    output = "\n".join(lines + ["FAIL " + text for text in failures])
    output += "\nlayer check: %s\n" % ("FAIL" if failures else "PASS")
    sys.stdout.write(output)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(output)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
