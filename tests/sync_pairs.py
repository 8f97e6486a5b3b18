#!/usr/bin/env python3
"""Synchronizer pairs in a routed netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# First and second register of each synchronizer module
SYNCHRONIZERS = {
    "sync_2ff": ("metastable", "q"),
    "reset_sync": ("metastable_n", "reset_out_n"),
}

# Output pins of flops and the pins of a cell that are not logic inputs
FLOP_OUTPUTS = ("Q", "QN")
NON_INPUTS = {"CLK", "SE", "SI", "Y", "Q", "QN", "CON", "SN", "GCLK"}

INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def rtl_instances(folder):
    """Every synchronizer instance in the RTL, with its module."""
    found = []
    for path in sorted(folder.glob("*.sv")):
        if path.stem in SYNCHRONIZERS:
            continue
        for match in re.finditer(r"^\s*(" + "|".join(SYNCHRONIZERS) + r")\b\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                                 path.read_text(), re.M | re.S):
            found.append((match.group(2), match.group(1), path.name))
    return found


def check_registers(folder):
    """Each synchronizer's second register must take the first one's value."""
    for module, (first, second) in SYNCHRONIZERS.items():
        path = folder / f"{module}.sv"
        if not path.exists():
            raise NetlistError(f"no {path}")
        if not re.search(rf"^\s*{second}\s*<=\s*{first}\s*;", path.read_text(), re.M):
            raise NetlistError(f"{path} no longer assigns {second} <= {first}")


def read_netlist(path):
    """Cells of the netlist with their pin connections."""
    cells = {}
    text = path.read_text()
    body = re.sub(r"//[^\n]*", "", text)
    for statement in body.split(";"):
        statement = statement.strip()
        match = INSTANCE_LINE.match(statement.replace("\n", " "))
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        kind, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        if pins:
            cells[name] = (kind, pins)
    if not cells:
        raise NetlistError(f"no cells read from {path}")
    return cells


def index_drivers(cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "Q", "QN", "GCLK", "H", "L"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def output_net(pins):
    for pin in FLOP_OUTPUTS:
        if pin in pins:
            return pin, pins[pin]
    return None, None


def reset_source(net, cells, drivers, reset_flops, depth=0):
    """Follow a net back through buffers and inverters, clock inverters among them, to a reset synchronizer's output."""
    if net not in drivers or depth > 40:
        return None
    name, _ = drivers[net]
    kind = cells[name][0]
    if name in reset_flops:
        return name
    if re.match(r"(BUF|INV|HB|CKINV)", kind):
        return reset_source(cells[name][1].get("A"), cells, drivers, reset_flops, depth + 1)
    return None


def judge(first_name, second_name, cells, drivers, reset_flops):
    """Return (ok, text) for one pair of flops."""
    first_kind, first_pins = cells[first_name]
    second_kind, second_pins = cells[second_name]
    pin, first_net = output_net(first_pins)
    if first_net is None:
        return False, f"{first_name} ({first_kind}) has no Q or QN"
    data = second_pins.get("D")
    if data is None:
        return False, f"{second_name} ({second_kind}) has no D"
    if data == first_net:
        return True, f"D on the first flop's {pin}"
    if data not in drivers:
        return False, f"D net {data} has no driver"
    cell, _ = drivers[data]
    kind, pins = cells[cell]
    inputs = {pin_name: net for pin_name, net in pins.items() if pin_name not in NON_INPUTS}
    if first_net not in inputs.values():
        return False, f"D driven by {cell} ({kind}), whose inputs do not take the first flop's {pin} ({first_net})"
    if re.match(r"(BUF|HB|DLY)", kind):
        return False, f"D driven by {cell} ({kind}), a buffer or delay cell"
    if re.match(r"INV", kind):
        return True, f"D through {cell} ({kind}) on the first flop's {pin}"
    others = [net for net in inputs.values() if net != first_net]
    if not others:
        return True, f"D through {cell} ({kind}) with every input on the first flop's {pin}"
    sources = {reset_source(net, cells, drivers, reset_flops) for net in others}
    if None in sources:
        return False, f"D through {cell} ({kind}), whose other inputs {others} are not the domain's reset"
    return True, f"D through {cell} ({kind}) on the first flop's {pin} and the reset of {', '.join(sorted(sources))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, required=True, help="RTL folder of the revision")
    parser.add_argument("netlist", type=Path, help="routed netlist")
    arguments = parser.parse_args()

    try:
        check_registers(arguments.rtl)
        instances = rtl_instances(arguments.rtl)
        if not instances:
            raise NetlistError(f"no synchronizer instance in {arguments.rtl}")
        print(f"sync-pairs: {len(instances)} synchronizer instances in {arguments.rtl}")
        print(f"sync-pairs: reading {arguments.netlist}")
        cells = read_netlist(arguments.netlist)
        drivers, _ = index_drivers(cells)
    except (OSError, NetlistError) as error:
        print(f"sync-pairs: FAIL, {error}")
        return 1

    # Find the second stages of the reset synchronizers, which a synchronous reset may come from
    reset_flops = {name for name in cells
                   if re.search(r"\.reset_out_n(\[\d+\])?\$", name) or re.search(r"\.reset_out_n(\[\d+\])?$", name)}

    failed = 0
    pairs = 0
    for instance, module, source in instances:
        first, second = SYNCHRONIZERS[module]
        pattern = re.compile(r"(^|\.)" + re.escape(instance) + r"\." + re.escape(first) + r"(\[\d+\])?(\$.*)?$")
        firsts = [name for name in cells if pattern.search(name)]
        if not firsts:
            print(f"sync-pairs: {instance} ({module} in {source}): no first flop in the netlist")
            failed += 1
            continue
        for first_name in sorted(firsts):
            match = pattern.search(first_name)
            prefix = first_name[:match.start() + len(match.group(1))]
            bit = match.group(2) or ""
            second_pattern = re.compile(re.escape(prefix + instance + "." + second + bit) + r"(\$.*)?$")
            seconds = [name for name in cells if second_pattern.match(name)]
            if len(seconds) != 1:
                print(f"sync-pairs: {instance}{bit}: {len(seconds)} second flops for {first_name}")
                failed += 1
                continue
            pairs += 1
            ok, text = judge(first_name, seconds[0], cells, drivers, reset_flops)
            print(f"sync-pairs: {'ok  ' if ok else 'FAIL'} {instance}{bit}: {text}")
            if not ok:
                failed += 1

    if failed:
        print(f"sync-pairs: FAIL, {failed} of {len(instances)} synchronizers with a cell between their flops or unread")
        return 1
    print(f"sync-pairs: PASS, {pairs} flop pairs of {len(instances)} synchronizers with no cell between them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
