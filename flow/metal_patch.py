"""Metal-only threshold patch."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, cell_functions, pin_directions  # noqa: E402

COUNT_REGISTER = re.compile(r"^g_lane\[(\d+)\]\.u_deskew_buffer\.st_count\[(\d+)\]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
COUNT_BITS = 7
VALUES = 1 << COUNT_BITS
OTHER_INPUT_LIMIT = 10
INVERTED = {"AND2": "NAND2", "OR2": "NOR2", "AND3": "NAND3", "OR3": "NOR3", "AO21": "AOI21", "OA21": "OAI21"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the spare-cell patch that moves the high-water threshold.")
    parser.add_argument("--netlist", required=True, help="netlist of the routed start database")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for pin directions")
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty files, for the cells' functions")
    parser.add_argument("--threshold", type=int, required=True, help="new threshold: the flag sets above it")
    parser.add_argument("--start-threshold", type=int, default=48, help="threshold that the start database holds")
    parser.add_argument("--out", help="Tcl patch for the layout stage")
    parser.add_argument("--sweep", help="Tcl patches of every threshold from 1 to 63, for the spare assignment")
    parser.add_argument("--demand", help="table of the spare types that every threshold takes")
    return parser.parse_args()


def say(text):
    print(f"metal_patch: {text}", flush=True)


def fail(text):
    sys.exit(f"metal_patch: {text}")


class Evaluator:
    """Values of nets over many input assignments at once, one bit an assignment."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.code = {}
        self.combinational = set(functions)
        for cell, pins in functions.items():
            for pin, expression in pins.items():
                expression = re.sub(r"\b1\b", "(-1)", expression)
                self.code[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")

    def cone(self, net, leaves):
        """Return the boundary nets behind a net other than the leaves, or None past the limit."""
        others = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in leaves:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "port" or self.is_boundary(driver[0]):
                others.add(current)
                if len(others) > OTHER_INPUT_LIMIT:
                    return None
                continue
            stack.extend(self.netlist.inputs(driver[0]))
        return sorted(others)

    def is_boundary(self, name):
        master = self.netlist.instances[name][0]
        return master != "assign" and (SEQUENTIAL.match(master) is not None or master not in self.combinational)

    def evaluate(self, net, values, mask):
        memo = dict(values)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            pending = [input_net for input_net in self.netlist.inputs(name) if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            master, pins = self.netlist.instances[name]
            inputs = {input_pin: memo[input_net] for input_pin, (input_net, direction) in pins.items()
                      if direction != "OUTPUT"}
            if master == "assign":
                memo[current] = inputs["A"]
            else:
                memo[current] = eval(self.code[(master, pin)], {}, inputs) & mask
            stack.pop()
        return memo[net]


def count_patterns(others):
    """Return the bit patterns of the count value and of each other input over every assignment."""
    width = VALUES << len(others)
    mask = (1 << width) - 1
    bits = []
    for k in range(COUNT_BITS):
        block = sum(1 << value for value in range(VALUES) if value >> k & 1)
        bits.append(sum(block << (VALUES * index) for index in range(1 << len(others))))
    other_patterns = []
    for position in range(len(others)):
        pattern = 0
        for index in range(1 << len(others)):
            if index >> position & 1:
                pattern |= ((1 << VALUES) - 1) << (VALUES * index)
        other_patterns.append(pattern)
    return bits, other_patterns, mask


def above(threshold):
    """Return the 128-bit pattern of count > threshold."""
    return sum(1 << value for value in range(VALUES) if value > threshold)


def classify(table, others, threshold):
    """Return how a net's table depends on the count: 'above', 'not above', 'other' or 'none'.

    The table is proved a function of (count > threshold) alone when, for every assignment of the other
    inputs, its 128 values equal one of the patterns constant, above, or not above. Anything else is 'other'.
    """
    compare = above(threshold)
    full = (1 << VALUES) - 1
    kinds = set()
    for index in range(1 << len(others)):
        block = table >> (VALUES * index) & full
        if block in (0, full):
            kinds.add("constant")
        elif block == compare:
            kinds.add("above")
        elif block == full ^ compare:
            kinds.add("not above")
        else:
            return "other"
    if kinds == {"above"}:
        return "above"
    if kinds == {"not above"}:
        return "not above"
    if kinds == {"constant"}:
        return "none"
    return "merged"


def find_cut(netlist, evaluator, lane, leaves, threshold):
    """Find the nets nearest the count registers that carry the old compare alone, by proof."""
    leaf_bit = {net: k for k, net in enumerate(leaves)}
    cut = {}
    merged = []
    wide = 0
    seen = set(leaves)
    queue = collections.deque(leaves)
    while queue:
        net = queue.popleft()
        for name, _ in netlist.loads[net]:
            if name == "port" or evaluator.is_boundary(name):
                continue
            for output, direction in netlist.instances[name][1].values():
                if direction != "OUTPUT" or output in seen:
                    continue
                seen.add(output)
                others = evaluator.cone(output, set(leaves))
                if others is None:
                    wide += 1
                    continue
                bits, other_patterns, mask = count_patterns(others)
                values = {leaf: mask ^ bits[leaf_bit[leaf]] for leaf in leaves}
                values.update(zip(others, other_patterns))
                kind = classify(evaluator.evaluate(output, values, mask), others, threshold)
                if kind in ("above", "not above"):
                    cut[output] = kind
                elif kind == "merged":
                    merged.append(output)
                else:
                    queue.append(output)
    if merged:
        fail(f"lane {lane}: {' '.join(merged)} merge the compare with other inputs, which the patch cannot rebuild")
    if not cut:
        fail(f"lane {lane}: no net carries the compare above {threshold} alone")
    return cut, wide


def forward_registers(netlist, evaluator, starts, stops):
    """Return the sequential cells and ports reached from some nets without passing a stop net."""
    reached = set()
    seen = set(starts)
    stack = list(starts)
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads[net]:
            if name == "port":
                reached.add(("port", pin))
                continue
            if evaluator.is_boundary(name):
                reached.add(("cell", name))
                continue
            for output, direction in netlist.instances[name][1].values():
                if direction == "OUTPUT" and output not in seen and output not in stops:
                    seen.add(output)
                    stack.append(output)
    return reached


def map_compare(threshold, inverted_output):
    """Map count > threshold onto spare types, from the inverted count bits.

    Returns gates as (type, {pin: operand}), where an operand is ('bit', k) or ('gate', index), and the
    last gate drives the cut. With no gate the cut is the inverted bit itself, ('bit', k).
    """
    least = threshold + 1
    low = (least & -least).bit_length() - 1
    # Below the lowest one bit of the limit nothing counts. Each higher bit k extends the "not above" chain
    # over the inverted bits: an OR where the limit has a one, an AND where it has a zero.
    operations = [(k, "OR" if least >> k & 1 else "AND") for k in range(low + 1, COUNT_BITS)]

    # Fewest gates over the chain
    best = {len(operations): []}
    for start in range(len(operations) - 1, -1, -1):
        choices = []
        k, operation = operations[start]
        choices.append((1, [(f"{operation}2", "pair", [k])]))
        if start + 1 < len(operations):
            next_k, next_operation = operations[start + 1]
            if next_operation == operation:
                choices.append((2, [(f"{operation}3", "triple", [k, next_k])]))
            else:
                family = "AO21" if operation == "AND" else "OA21"
                choices.append((2, [(family, "compound", [k, next_k])]))
        options = [steps + best[start + used] for used, steps in choices if start + used in best]
        best[start] = min(options, key=len)
    plan = best[0]

    gates = []
    chain = ("bit", low)
    for family, shape, bits in plan:
        if shape == "pair":
            pins = {"A": ("bit", bits[0]), "B": chain}
        elif shape == "triple":
            pins = {"A": ("bit", bits[0]), "B": ("bit", bits[1]), "C": chain}
        else:
            pins = {"A1": ("bit", bits[0]), "A2": chain, "B": ("bit", bits[1])}
        gates.append([family, pins])
        chain = ("gate", len(gates) - 1)
    if inverted_output:
        if gates:
            gates[-1][0] = INVERTED[gates[-1][0]]
        else:
            gates.append(["INV", {"A": chain}])
            chain = ("gate", 0)
    return [tuple(gate) for gate in gates], chain


def spare_master(functions, family):
    masters = sorted(cell for cell in functions if re.fullmatch(rf"{family}x\d+(p\d+)?_ASAP7_75t_L", cell))
    if not masters:
        fail(f"no LVT master of type {family} in the Liberty files")
    return masters[0]


def prove_mapping(functions, gates, result, threshold, inverted_output):
    """Evaluate the mapped gates over all 128 count values against the new compare."""
    full = (1 << VALUES) - 1
    bits = [sum(1 << value for value in range(VALUES) if value >> k & 1) for k in range(COUNT_BITS)]
    outputs = []

    def value(operand):
        kind, index = operand
        return full ^ bits[index] if kind == "bit" else outputs[index]

    for family, pins in gates:
        master = spare_master(functions, family)
        expression = re.sub(r"\b1\b", "(-1)", functions[master]["Y"])
        outputs.append(eval(expression, {}, {pin: value(operand) for pin, operand in pins.items()}) & full)
    wanted = above(threshold) if inverted_output else full ^ above(threshold)
    if value(result) != wanted:
        fail(f"the mapping of count > {threshold} fails its proof")


def lane_patch(lane, cut, functions, threshold, leaves):
    """Return the Tcl lines of one lane at one threshold."""
    lines = []
    for index, (net, kind) in enumerate(sorted(cut.items())):
        inverted_output = kind == "above"
        gates, result = map_compare(threshold, inverted_output)
        prove_mapping(functions, gates, result, threshold, inverted_output)
        prefix = f"eco3_l{lane}" + (f"_{index}" if len(cut) > 1 else "")

        def reference(operand):
            kind_, number = operand
            return f"{{net {leaves[number]}}}" if kind_ == "bit" else f"{{gate {prefix}_g{number}}}"

        gate_lines = []
        for number, (family, pins) in enumerate(gates):
            pin_text = " ".join(f"{pin} {reference(operand)}" for pin, operand in sorted(pins.items()))
            gate_lines.append(f"      {{{prefix}_g{number} {family} {{{pin_text}}}}}")
        lines.append(f"  {{lane {lane} cut {net} carries {{{kind}}} result {reference(result)} gates {{")
        lines.extend(gate_lines)
        lines.append("  }}")
    return lines


def main():
    arguments = parse_arguments()
    if not 0 < arguments.threshold < VALUES // 2:
        fail(f"threshold {arguments.threshold} is outside 1 to 63")
    functions = cell_functions(arguments.lib)
    if not functions:
        fail("no cell functions were read")
    netlist = Netlist(arguments.netlist, pin_directions(arguments.lef))
    evaluator = Evaluator(netlist, functions)
    say(f"read {len(netlist.instances)} cells of {arguments.netlist}")

    # Count registers by lane
    registers = collections.defaultdict(dict)
    for name, (master, pins) in netlist.instances.items():
        match = COUNT_REGISTER.match(name)
        if match and SEQUENTIAL.match(master):
            if "QN" not in pins:
                fail(f"{name} ({master}) has no QN")
            registers[int(match.group(1))][int(match.group(2))] = pins["QN"][0]
    if not registers:
        fail("no count registers found")
    for lane, bits in sorted(registers.items()):
        if sorted(bits) != list(range(COUNT_BITS)):
            fail(f"lane {lane} has count bits {sorted(bits)}")

    # Find and check each lane's cut
    cuts = {}
    for lane, bits in sorted(registers.items()):
        leaves = [bits[k] for k in range(COUNT_BITS)]
        cut, wide = find_cut(netlist, evaluator, lane, leaves, arguments.start_threshold)
        flags = forward_registers(netlist, evaluator, list(cut), set())
        leaks = forward_registers(netlist, evaluator, leaves, set(cut)) & flags
        if leaks:
            fail(f"lane {lane}: the count reaches {sorted(leaks)[:3]} past the cut")
        drivers = [netlist.driver[net][0] for net in cut]
        loads = sum(len(netlist.loads[net]) for net in cut)
        for net, kind in sorted(cut.items()):
            say(f"lane {lane}: cut {net} carries '{kind}' count > {arguments.start_threshold}, "
                f"driven by {netlist.driver[net][0]} ({netlist.instances[netlist.driver[net][0]][0]}), "
                f"{len(netlist.loads[net])} loads")
        say(f"lane {lane}: {len(cut)} cut nets, {loads} loads, {len(flags)} registers behind them, "
            f"{wide} wider branches left as other uses of the count")
        cuts[lane] = (cut, leaves, drivers)

    # Write the patch of the threshold
    def patch_text(threshold):
        lines = []
        for lane, (cut, leaves, _) in sorted(cuts.items()):
            lines.extend(lane_patch(lane, cut, functions, threshold, leaves))
        return lines

    def demand(threshold):
        types = collections.Counter()
        for lane, (cut, _, _) in cuts.items():
            for kind in cut.values():
                gates, result = map_compare(threshold, kind == "above")
                prove_mapping(functions, gates, result, threshold, kind == "above")
                types.update(family for family, _ in gates)
        return types

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("# Metal-only patch, written by flow/metal_patch.py\n")
            out.write(f"set metal_threshold {arguments.threshold}\n")
            out.write(f"set metal_start_threshold {arguments.start_threshold}\n")
            out.write("set metal_cuts {\n" + "\n".join(patch_text(arguments.threshold)) + "\n}\n")
        types = demand(arguments.threshold)
        say(f"threshold {arguments.threshold}: {sum(types.values())} spares, "
            + ", ".join(f"{count} {family}" for family, count in sorted(types.items())))
        say(f"wrote {arguments.out}")

    if arguments.sweep or arguments.demand:
        table = {threshold: demand(threshold) for threshold in range(1, VALUES // 2)}
        if arguments.sweep:
            with open(arguments.sweep, "w") as out:
                out.write("# Metal-only patches of every threshold, written by flow/metal_patch.py --sweep\n")
                out.write(f"set metal_start_threshold {arguments.start_threshold}\n")
                for threshold in range(1, VALUES // 2):
                    out.write(f"dict set metal_sweep {threshold} {{\n" + "\n".join(patch_text(threshold)) + "\n}\n")
            say(f"wrote {arguments.sweep}")
        if arguments.demand:
            families = sorted(set().union(*table.values()))
            worst = {family: max(types[family] for types in table.values()) for family in families}
            with open(arguments.demand, "w") as out:
                out.write("# Spares that each threshold takes, over all lanes, written by flow/metal_patch.py "
                          f"--demand from {os.path.basename(arguments.netlist)} at a start threshold of "
                          f"{arguments.start_threshold}\n")
                out.write("threshold total " + " ".join(families) + "\n")
                for threshold, types in table.items():
                    out.write(f"{threshold} {sum(types.values())} " + " ".join(str(types[family]) for family in families)
                              + "\n")
                out.write("worst " + str(max(sum(types.values()) for types in table.values())) + " "
                          + " ".join(str(worst[family]) for family in families) + "\n")
            say("worst case over thresholds 1 to 63: " + ", ".join(f"{worst[family]} {family}" for family in families))
            say(f"wrote {arguments.demand}")


if __name__ == "__main__":
    main()
