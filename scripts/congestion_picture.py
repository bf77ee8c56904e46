#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py
# Picture of global routing overflow over the die
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

from check_floorplan import lef_paths, read_lef_sizes

WIDTH_PX   = 1200
BACKGROUND = (255, 255, 255)
CORE       = (235, 235, 235)
MACRO      = (150, 180, 220)
OVERFLOW   = (220, 30, 30)


def read_die_and_macros(path, sizes):
    """Die box and macro boxes, in um, from a DEF."""
    die = None
    macros = []
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in values[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and "RM_IHPSG13" in line:
            words = line.split()
            master = words[2]
            place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not place or master not in sizes:
                raise ValueError("%s: unread macro line: %s" % (path, line.strip()))
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            width, height = sizes[master]
            if place.group(3) in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
    if die is None:
        raise ValueError("%s: no DIEAREA" % path)
    return die, macros


def read_overflow(path):
    """Boxes, in um, of the congested gcells in a global route report."""
    boxes = []
    for line in open(path):
        if "bbox" not in line:
            continue
        values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line.split("bbox", 1)[1])]
        if len(values) < 4:
            raise ValueError("%s: unread box: %s" % (path, line.strip()))
        boxes.append(values[:4])
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of global routing overflow")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="congestion report of the global router")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        sizes, _ = read_lef_sizes(lef_paths())
        die, macros = read_die_and_macros(args.def_file, sizes)
        boxes = read_overflow(args.report) if args.report.stat().st_size else []
    except (OSError, ValueError) as error:
        print("congestion picture: FAIL %s" % error)
        return 1

    scale = WIDTH_PX / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (WIDTH_PX * height))

    def fill(box, colour, least=1):
        left = int((box[0] - die[0]) * scale)
        right = max(left + least, int((box[2] - die[0]) * scale))
        top = height - max(int((box[1] - die[1]) * scale) + least, int((box[3] - die[1]) * scale))
        bottom = height - int((box[1] - die[1]) * scale)
        for row in range(max(top, 0), min(bottom, height)):
            start = (row * WIDTH_PX + max(left, 0)) * 3
            end = (row * WIDTH_PX + min(right, WIDTH_PX)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    fill(die, CORE)
    for box in macros:
        fill(box, MACRO)
    # Each congested gcell is drawn at least three pixels wide, to stay visible
    for box in boxes:
        fill(box, OVERFLOW, least=3)

    write_png(args.out, WIDTH_PX, height, pixels)
    print("congestion picture: %d congested gcells, %d macros, %s" % (len(boxes), len(macros), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
