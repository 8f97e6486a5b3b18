#!/usr/bin/env python3
"""Vt mix, utilization and chain balance."""

import argparse
import re
import sys
from pathlib import Path

SLVT_SHARE_MAX = 0.25
UTILIZATION_MAX = 0.60
CHAIN_SPREAD_MAX = 0.10
CHAINS = 12
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text(errors="ignore")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path} has no UNITS")
    rows = [(int(x), int(y), int(n) * int(step))
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        raise Unreadable(f"{path} has no ROW")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section(text, "COMPONENTS", path), re.M)
    if not masters:
        raise Unreadable(f"{path} has no components")
    return int(units.group(1)), rows, masters


def read_sizes(lef_files, masters):
    sizes = {}
    for path in lef_files:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", read(path), re.M | re.S):
            if name in masters:
                sizes[name] = float(width) * float(height)
    return sizes


def read_netlist_cells(path):
    text = read(path)
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R|SRAM))\s+\S", text, re.M)
    if not cells:
        raise Unreadable(f"{path} has no kit cells")
    return cells


def read_chains(path):
    lengths = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit():
            raise Unreadable(f"{path}:{number}: not 'chain position kind name'")
        if fields[2] == "flop":
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    if sorted(lengths) != list(range(CHAINS)):
        raise Unreadable(f"{path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization-max", type=float, default=UTILIZATION_MAX)
    arguments = parser.parse_args()

    results = []

    def judge(name, value, limit, text):
        passed = value <= limit
        results.append(passed)
        print(f"FIGURE {name} {value:.4f}")
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    try:
        # Vt mix of the logic cells
        print(f"targets: reading {arguments.netlist}")
        cells = [cell for cell in read_netlist_cells(arguments.netlist) if not cell.startswith(PHYSICAL)]
        slvt = sum(1 for cell in cells if cell.endswith("_SL"))
        share = slvt / len(cells)
        judge("slvt_share", share, SLVT_SHARE_MAX,
              f"{slvt} SLVT of {len(cells)} cells, {share:.1%} against {SLVT_SHARE_MAX:.0%}")

        # Utilization of cells, taps and macros over the core
        print(f"targets: reading {arguments.def_file}")
        units, rows, masters = read_def(arguments.def_file)
        placed = [master for master in masters if not master.startswith(("FILLER", "DECAP"))]
        sizes = read_sizes(arguments.lef, set(placed))
        missing = sorted(set(placed) - set(sizes))
        if missing:
            raise Unreadable(f"no LEF size for {', '.join(missing[:5])}")
        row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1]) if len(rows) > 1 else 0
        core_width = (max(x + width for x, y, width in rows) - min(x for x, y, width in rows)) / units
        core_height = (max(y for x, y, width in rows) + row_height - min(y for x, y, width in rows)) / units
        area = sum(sizes[master] for master in placed)
        utilization = area / (core_width * core_height)
        judge("utilization", utilization, arguments.utilization_max,
              f"{area:.1f} um2 of cells and macros in a {core_width:.2f} x {core_height:.2f} um core, "
              f"{utilization:.1%} against {arguments.utilization_max:.0%}")
        logic_in_def = sum(1 for master in masters if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL))
        if logic_in_def != len(cells):
            print(f"targets: note that the DEF holds {logic_in_def} logic cells and the netlist {len(cells)}")

        # Chain balance
        print(f"targets: reading {arguments.chains}")
        lengths = read_chains(arguments.chains)
        spread = (max(lengths) - min(lengths)) / max(lengths)
        judge("chain_spread", spread, CHAIN_SPREAD_MAX,
              f"chains of {min(lengths)} to {max(lengths)} flops, {spread:.1%} apart against {CHAIN_SPREAD_MAX:.0%}")
    except (Unreadable, ValueError) as error:
        print(f"FAIL targets: {error}")
        return 2

    print(f"targets: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
