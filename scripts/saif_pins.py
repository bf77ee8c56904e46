#!/usr/bin/env python3
# ============================================================================
# saif_pins.py
# Net activity of a netlist run onto cell pins
# ============================================================================

"""The simulator writes backward SAIF for the nets of the block and leaves
the library cells out, while the power analysis annotates cell pins only.
Each cell pin takes the activity of the net on it, so the output holds one
INSTANCE entry per cell with its connected pins."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|[().,;]|\S")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
PUNCTUATION = {"{", "}", "(", ")", ",", ";", "."}
HEADER = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b.*$")


class FormatError(Exception):
    pass


def plain(name):
    """A Verilog name without the escape of an escaped identifier."""
    if name.startswith("\\"):
        return name[1:]
    return name


def saif_plain(name):
    return name.replace("\\", "")


def saif_escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def connection_bits(tokens, ranges):
    """Nets of one pin connection, most significant first; None if unparsed."""
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            return None
        tokens = [token for token in tokens[1:-1] if token != ","]
    bits = []
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if "'" in name or name in PUNCTUATION:
            return None
        if position + 1 < len(tokens) and tokens[position + 1].startswith("["):
            index = tokens[position + 1]
            if ":" in index:
                return None
            bits.append(plain(name) + index)
            position += 2
            continue
        name = plain(name)
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    """Cells of the top module as (cell, instance, [(pin, net)])."""
    text = path.read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise FormatError(f"{path}: no module {top}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise FormatError(f"{path}: module {top} has no end")
    tokens = TOKEN.findall(text[start.end():end])

    # skip the port list
    position = tokens.index(";") + 1
    cells = []
    ranges = {}
    declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    while position < len(tokens):
        word = tokens[position]
        if word == "assign":
            raise FormatError(f"{path}: assign statements are not expected in a routed netlist")
        if word in declarations:
            stop = tokens.index(";", position)
            declared = tokens[position + 1:stop]
            if declared and declared[0].startswith("["):
                high, low = (int(value) for value in declared[0][1:-1].split(":"))
                for name in declared[1:]:
                    if name != ",":
                        ranges[plain(name)] = (high, low)
            position = stop + 1
            continue
        cell = word
        instance = plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise FormatError(f"{path}: unparsed text after {cell} {instance}")
        position += 3
        pins = []
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise FormatError(f"{path}: unparsed connection in {instance}")
            pin = tokens[position + 1]
            position += 3
            connection = []
            while tokens[position] != ")":
                connection.append(tokens[position])
                position += 1
            position += 1
            bits = connection_bits(connection, ranges)
            if bits is None:
                raise FormatError(f"{path}: {instance}.{pin} has a connection that is not parsed: "
                                  f"{' '.join(connection)}")
            if len(bits) == 1 and connection[0] != "{":
                pins.append((pin, bits[0]))
            else:
                for index, net in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", net))
        if tokens[position + 1] != ";":
            raise FormatError(f"{path}: no ';' after {instance}")
        position += 2
        cells.append((cell, instance, pins))
    return cells


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def read_saif(path, scope):
    """Header lines, the duration and the nets of one scope."""
    header = []
    nets = {}
    stack = []
    duration = None
    in_nets = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        where = f"{path}:{number}"
        if in_nets:
            if line == ")":
                in_nets = False
                continue
            match = NET_LINE.match(line)
            if not match:
                raise FormatError(f"{where}: unparsed net line: {line}")
            if stack == scope:
                name = saif_plain(match.group(1))
                if name in nets:
                    raise FormatError(f"{where}: net {name} twice")
                nets[name] = tuple(int(value) for value in match.groups()[1:])
            continue
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1])
        elif line == "(NET":
            in_nets = True
        elif line == ")":
            if stack:
                stack.pop()
        elif HEADER.match(line):
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            if not line.startswith("(SAIFILE"):
                header.append(line)
        else:
            raise FormatError(f"{where}: unparsed line: {line}")
    if duration is None or duration <= 0:
        raise FormatError(f"{path}: no duration")
    if not nets:
        raise FormatError(f"{path}: no nets under {'/'.join(scope)}")
    return header, duration, nets


def write_saif(path, header, scope, nets, cells):
    missing = set()
    pins_written = 0
    with path.open("w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for name in scope:
            out.write(f"(INSTANCE {name}\n")

        # ports and nets of the block
        out.write("(NET\n")
        for name, values in nets.items():
            out.write("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % (saif_escaped(name), *values))
        out.write(")\n")

        # pins of each cell
        for _, instance, pins in cells:
            rows = []
            for pin, net in pins:
                if net in nets:
                    rows.append("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % (saif_escaped(pin), *nets[net]))
                else:
                    missing.add(net)
            if rows:
                out.write(f"(INSTANCE {saif_escaped(instance)}\n(NET\n")
                out.writelines(rows)
                out.write(")\n)\n")
                pins_written += len(rows)
        out.write(")\n" * (len(scope) + 1))
    return pins_written, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--saif", required=True, type=Path, help="net activity from the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the block in the SAIF, with /")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    scope = args.scope.split("/")
    try:
        cells = read_netlist(args.netlist, args.top)
        header, duration, nets = read_saif(args.saif, scope)
    except (FormatError, OSError, ValueError, IndexError) as error:
        print(f"saif_pins: {error}")
        return 1

    pins_written, missing = write_saif(args.out, header, scope, nets, cells)
    print(f"saif_pins: {len(cells)} cells, {len(nets)} nets over {duration} time units, "
          f"{pins_written} pins written, {len(missing)} nets without activity")
    for net in sorted(missing)[:10]:
        print(f"saif_pins: no activity for net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
