"""Equivalence hints renamed to a start netlist's registers."""

import argparse
import os
import re
import shutil
import sys

REGISTER = re.compile(r"^\s*(?:SDF|DFF)\S*\s+\\?(\S+?\$_\w+_)\s*\(", re.M)
KEPT = re.compile(r"\S+\$_\w+_")


def main():
    parser = argparse.ArgumentParser(description="Copy gatesyn's hints for eqcheck, with each register named as the start netlist names it.")
    parser.add_argument("--hints", required=True, help="hints folder of the synthesis of the changed RTL")
    parser.add_argument("--netlist", required=True, help="start netlist whose registers keep their instances")
    parser.add_argument("--out", required=True, help="folder for the renamed hints")
    arguments = parser.parse_args()

    # Name each start register by its source name
    # A register whose reset or enable changed keeps its instance in the ECO, and
    # the instance name keeps the suffix of its old kind, such as $_SDFF_PP0_.
    with open(arguments.netlist) as netlist:
        start = {name.split("$", 1)[0]: name for name in REGISTER.findall(netlist.read())}
    if not start:
        sys.exit(f"start_hints: no register in {arguments.netlist}")

    # Copy the hints and rename the kept registers in the ladder
    ladder = os.path.join(arguments.hints, "ladder.txt")
    if not os.path.exists(ladder):
        sys.exit(f"start_hints: no ladder.txt in {arguments.hints}")
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    shutil.copytree(arguments.hints, arguments.out)
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(0)
        other = start.get(name.split("$", 1)[0])
        if other and other != name:
            renamed += 1
            return other
        return name

    with open(ladder) as source:
        text = KEPT.sub(rename, source.read())
    with open(os.path.join(arguments.out, "ladder.txt"), "w") as target:
        target.write(text)
    print(f"start_hints: {len(start)} start registers, {renamed} names in the ladder renamed to them")


if __name__ == "__main__":
    main()
