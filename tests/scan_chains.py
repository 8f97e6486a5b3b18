#!/usr/bin/env python3
"""Chain list reader for the scan shift test."""

import argparse
import sys

CHAINS = 12


def fail(message):
    print(f"scan chains: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or fields[2] not in ("flop", "lockup"):
            fail(f"{path}:{number}: expected 'chain position flop|lockup name', got '{line}'")
        try:
            chain = int(fields[0])
            position = int(fields[1])
        except ValueError:
            fail(f"{path}:{number}: chain and position must be numbers")
        stages = chains.setdefault(chain, [])
        if position != len(stages):
            fail(f"{path}:{number}: chain {chain} position {position}, expected {len(stages)}")
        stages.append((fields[2], fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list written by the layout")
    parser.add_argument("include", help="SystemVerilog include to write")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    flops = [sum(1 for kind, _ in chains[c] if kind == "flop") for c in range(CHAINS)]
    lockups = [sum(1 for kind, _ in chains[c] if kind == "lockup") for c in range(CHAINS)]
    for c in range(CHAINS):
        if flops[c] == 0:
            fail(f"chain {c} has no flop")
        if chains[c][-1][0] != "flop":
            fail(f"chain {c} ends on a lockup")
        print(f"scan chains: chain {c}: {flops[c]} flops, {lockups[c]} lockups")

    # Write the lengths and one probe a flop
    with open(arguments.include, "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write(f"localparam int MAX_FLOPS = {max(flops)};\n")
        out.write(f"localparam int TOTAL_FLOPS = {sum(flops)};\n")
        out.write("localparam int LIST_FLOPS [CHAINS] = '{" + ", ".join(map(str, flops)) + "};\n")
        out.write("localparam int LIST_LOCKUPS [CHAINS] = '{" + ", ".join(map(str, lockups)) + "};\n")
        out.write("task automatic check_positions();\n")
        for c in range(CHAINS):
            index = 0
            for kind, name in chains[c]:
                if kind != "flop":
                    continue
                index += 1
                out.write(f'  check_flop({c}, {index}, dut.{escaped(name)}.QN, "{name}");\n')
        out.write("endtask\n")
    print(f"scan chains: wrote {sum(flops)} flop probes to {arguments.include}")


if __name__ == "__main__":
    main()
