#!/usr/bin/env python3
"""Runs of the snapshot reset sweep, one line each: name, then plusargs."""

import argparse
import sys

# Kinds that sweep a reset placement, and the bench's name for each
PLACED = {"core": "core", "ring": "ring", "overlap": "overlap", "twice": "twice", "workaround": "core"}


class CaseError(Exception):
    pass


def numbers(text, name):
    try:
        parts = [int(part) for part in text.split(":")]
    except ValueError:
        raise CaseError(f"{name} '{text}' is not a number or FIRST:STEP:LAST")
    if len(parts) == 1:
        return parts
    if len(parts) != 3 or parts[1] <= 0 or parts[2] < parts[0]:
        raise CaseError(f"{name} '{text}' is not FIRST:STEP:LAST")
    return list(range(parts[0], parts[2] + 1, parts[1]))


def phases(text):
    try:
        values = [float(part) for part in text.split(",")]
    except ValueError:
        raise CaseError(f"phases '{text}' are not numbers")
    if any(value <= 0 or value >= 8 for value in values):
        raise CaseError(f"phases '{text}' are not within a ring period")
    return text.split(",")


def expand(fields):
    kind = fields[0]
    if kind in PLACED:
        if len(fields) != 4:
            raise CaseError("a placed reset takes LENGTH PHASES FIRST:STEP:LAST")
        lengths = fields[1].split("/")
        if len(lengths) != (2 if kind in ("overlap", "twice") else 1):
            raise CaseError(f"{kind} takes {'two lengths A/B' if kind in ('overlap', 'twice') else 'one length'}")
        first = numbers(lengths[0], "length")
        second = numbers(lengths[1], "second length") if len(lengths) == 2 else [0]
        if len(first) != 1 or len(second) != 1 or first[0] < 3:
            raise CaseError("a reset length is one number of at least 3")
        if kind == "overlap" and second[0] < 3 or kind == "twice" and second[0] < 1:
            raise CaseError("a ring reset lasts at least 3 ring cycles, and a gap at least 1 core cycle")
        for phase in phases(fields[2]):
            for delay in numbers(fields[3], "delay"):
                name = f"{kind}-{fields[1].replace('/', '-')}-{phase}+{delay}"
                plusargs = (f"+sweep={PLACED[kind]} +sweep_length={first[0]} +sweep_second={second[0]} "
                            f"+ring_phase_ns={phase} +reset_delay={delay}")
                if kind != "workaround":
                    yield name, plusargs
                    continue
                # Start the workaround's groups of three reads at each slot in turn
                for offset in range(3):
                    yield f"{name}.{offset}", f"{plusargs} +workaround +group_offset={offset}"
    elif kind == "power":
        if len(fields) != 4:
            raise CaseError("power takes CORE RING PHASES")
        for phase in phases(fields[3]):
            for core in numbers(fields[1], "core release"):
                for ring in numbers(fields[2], "ring release"):
                    yield (f"power-{core}-{ring}-{phase}",
                           f"+sweep_power_on +core_release={core} +ring_release={ring} +ring_phase_ns={phase}")
    else:
        raise CaseError(f"unknown kind '{kind}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="case list")
    arguments = parser.parse_args()
    runs = []
    try:
        with open(arguments.cases) as cases:
            for number, line in enumerate(cases, 1):
                fields = line.split("#", 1)[0].split()
                if not fields:
                    continue
                try:
                    runs += list(expand(fields))
                except CaseError as error:
                    raise CaseError(f"line {number}: {error}")
    except (OSError, CaseError) as error:
        print(f"snapshot cases: FAIL, {arguments.cases}: {error}", file=sys.stderr)
        return 1
    if not runs:
        print(f"snapshot cases: FAIL, no run in {arguments.cases}", file=sys.stderr)
        return 1
    for name, plusargs in runs:
        print(name, plusargs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
