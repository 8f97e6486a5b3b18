#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import sys


class DefError(Exception):
    pass


def net_statements(path):
    """Return the lines before NETS, {net: statement text} in order, and the lines from END NETS on."""
    try:
        with open(path, encoding="ascii", errors="surrogateescape") as handle:
            lines = handle.readlines()
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise DefError(f"{path}: no single NETS section")
    header = lines[starts[0]].split()
    if len(header) != 3 or not header[1].isdigit():
        raise DefError(f"{path}:{starts[0] + 1}: unparsed line {lines[starts[0]].strip()}")
    statements = {}
    current = []
    for index in range(starts[0] + 1, ends[0]):
        line = lines[index]
        if not current:
            fields = line.split()
            if len(fields) < 2 or fields[0] != "-":
                raise DefError(f"{path}:{index + 1}: unparsed net line {line.strip()[:80]}")
            name = fields[1]
        current.append(line)
        if line.rstrip().endswith(";"):
            if name in statements:
                raise DefError(f"{path}: net {name} appears twice")
            statements[name] = "".join(current)
            current = []
    if current:
        raise DefError(f"{path}: net statement without a semicolon at the end of NETS")
    if len(statements) != int(header[1]):
        raise DefError(f"{path}: NETS declares {header[1]} nets, {len(statements)} read")
    return lines[:starts[0] + 1], statements, lines[ends[0]:]


def connections(statement):
    """Return the net's pins, the text before its first option."""
    head = statement.split(" + ", 1)[0]
    return " ".join(head.split())


def main():
    parser = argparse.ArgumentParser(description="Replace the wiring of routed nets in a patched DEF")
    parser.add_argument("--patched", required=True, help="DEF of the patched design, every other net as it should stay")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the nets")
    parser.add_argument("--nets", required=True, help="file with one routed net a line, its first word the name")
    parser.add_argument("--out", required=True, help="DEF to write")
    arguments = parser.parse_args()

    try:
        with open(arguments.nets, encoding="ascii") as handle:
            names = [line.split()[0] for line in handle if line.strip()]
        if not names:
            raise DefError(f"{arguments.nets}: no net to splice")
        head, patched, tail = net_statements(arguments.patched)
        _, routed, _ = net_statements(arguments.routed)
        print(f"splice: {len(patched)} nets in {arguments.patched}, {len(routed)} in {arguments.routed}")

        # Take each routed net's statement, with the same pins as the patched one
        changed = 0
        for name in names:
            if name not in patched:
                raise DefError(f"routed net {name} is not in {arguments.patched}")
            if name not in routed:
                raise DefError(f"routed net {name} is not in {arguments.routed}")
            if connections(patched[name]) != connections(routed[name]):
                raise DefError(f"net {name} joins other pins in {arguments.routed}")
            if patched[name] != routed[name]:
                changed += 1
            patched[name] = routed[name]
    except (DefError, OSError, IndexError, ValueError) as error:
        print(f"splice: ERROR {error}")
        return 1

    with open(arguments.out, "w", encoding="ascii", errors="surrogateescape") as handle:
        handle.writelines(head)
        handle.writelines(patched.values())
        handle.writelines(tail)
    print(f"splice: {len(names)} nets routed, {changed} of them with other wiring than the patched DEF, "
          f"{len(patched) - len(names)} kept, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
