#!/usr/bin/env python3
# ============================================================================
# corner_rules.py
# Extraction rules of one corner from the nominal rules
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Sections whose data lines carry capacitance: distance, coupling, fringe,
# resistance. RESOVER sections carry resistance alone and stay as they are.
CAPACITANCE_KINDS = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}
RESISTANCE_KINDS = {"RESOVER"}

SECTION = re.compile(r"Metal \d+ ([A-Z]+)\b")
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
DATA = re.compile(r"(%s) (%s) (%s) (%s)$" % (NUMBER, NUMBER, NUMBER, NUMBER))
OTHER = re.compile(r"(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|WIDTH Table|"
                   r"DIST count|END DIST|END DensityModel)\b")


def scale_rules(lines, factor):
    """The rules with every capacitance times factor, and the count of scaled lines."""
    kind = None
    scaled = 0
    out = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        section = SECTION.match(text)
        data = DATA.match(text)
        if not text or OTHER.match(text):
            out.append(line)
        elif section:
            kind = section.group(1)
            if kind not in CAPACITANCE_KINDS | RESISTANCE_KINDS:
                raise ValueError("line %d: unknown section %s" % (number, kind))
            out.append(line)
        elif data:
            if kind is None:
                raise ValueError("line %d: data outside a section" % number)
            if kind in CAPACITANCE_KINDS:
                distance, coupling, fringe, resistance = data.groups()
                out.append("%s %.6g %.6g %s\n" % (distance, float(coupling) * factor,
                                                  float(fringe) * factor, resistance))
                scaled += 1
            else:
                out.append(line)
        else:
            raise ValueError("line %d: unread line: %s" % (number, text))
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitance of extraction rules")
    parser.add_argument("--scale", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("rules", type=Path, help="nominal rules")
    parser.add_argument("out", type=Path, help="rules of the corner")
    args = parser.parse_args()

    try:
        out, scaled = scale_rules(args.rules.read_text().splitlines(keepends=True), args.scale)
    except (OSError, ValueError) as error:
        print("corner rules: %s: %s" % (args.rules, error), file=sys.stderr)
        return 1
    if scaled == 0:
        print("corner rules: %s: no capacitance found" % args.rules, file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(out))
    print("corner rules: %d lines of capacitance times %g in %s" % (scaled, args.scale, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
