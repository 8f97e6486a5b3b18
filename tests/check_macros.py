#!/usr/bin/env python3
# Macro place comparison

import argparse
import re
import sys

MASTER = "fakeregfile_64x64"

# One component statement, which may span lines, up to its semicolon
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")


class DefError(Exception):
    pass


def read_macros(path):
    """Return {instance: (status, x, y, orientation)} for every macro in the DEF's COMPONENTS."""
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")

    macros = {}
    units = None
    declared = None
    counted = 0
    state = "header"
    statement = ""
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "header":
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS"):
                    fields = text.rstrip(";").split()
                    if len(fields) != 2 or not fields[1].isdigit():
                        raise DefError(f"{path}:{number}: unparsed COMPONENTS line: {text}")
                    declared = int(fields[1])
                    state = "components"
                continue
            if state == "components":
                if text.startswith("END COMPONENTS"):
                    if statement:
                        raise DefError(f"{path}:{number}: component statement without a semicolon")
                    state = "done"
                    break
                if not text:
                    continue
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise DefError(f"{path}:{number}: unparsed component: {statement[:80]}")
                counted += 1
                instance, master, rest = match.groups()
                statement = ""
                if master != MASTER:
                    continue
                placement = PLACEMENT.search(rest)
                if placement:
                    status, x, y, orientation = placement.groups()
                    macros[instance] = (status, int(x), int(y), orientation)
                elif UNPLACED.search(rest):
                    macros[instance] = ("UNPLACED", None, None, None)
                else:
                    raise DefError(f"{path}:{number}: macro {instance} has no placement")

    if state == "header":
        raise DefError(f"{path}: no COMPONENTS section")
    if state != "done":
        raise DefError(f"{path}: COMPONENTS section has no END COMPONENTS")
    if counted != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} components, {counted} read")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    return macros, units


def describe(place, units):
    status, x, y, orientation = place
    if x is None:
        return status
    return f"{status} ({x / units:.3f} {y / units:.3f}) {orientation}"


def main():
    parser = argparse.ArgumentParser(description=f"Compare the {MASTER} macros of two DEF files")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    arguments = parser.parse_args()

    # Read both layouts
    try:
        start, start_units = read_macros(arguments.start)
        print(f"macro-places: {len(start)} macros in {arguments.start}")
        final, final_units = read_macros(arguments.final)
        print(f"macro-places: {len(final)} macros in {arguments.final}")
    except DefError as error:
        print(f"macro-places: ERROR {error}")
        print("macro-places: FAIL")
        return 1

    failures = 0
    if not start:
        print(f"macro-places: no {MASTER} in the start DEF")
        failures += 1
    if start_units != final_units:
        print(f"macro-places: units differ, {start_units} and {final_units} per micron")
        failures += 1

    # Compare each macro by name
    for instance in sorted(set(start) | set(final)):
        if instance not in final:
            print(f"  REMOVED {instance}: {describe(start[instance], start_units)}")
            failures += 1
        elif instance not in start:
            print(f"  ADDED   {instance}: {describe(final[instance], final_units)}")
            failures += 1
        elif start[instance] != final[instance]:
            print(f"  CHANGED {instance}: {describe(start[instance], start_units)} -> "
                  f"{describe(final[instance], final_units)}")
            failures += 1
        else:
            print(f"  same    {instance}: {describe(final[instance], final_units)}")

    if failures:
        print(f"macro-places: FAIL, {failures} of the checks differ")
        return 1
    print(f"macro-places: PASS, {len(start)} macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
