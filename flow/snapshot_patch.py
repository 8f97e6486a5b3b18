"""Metal-only snapshot fix patch."""

import argparse
import collections
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, cell_functions, pin_directions  # noqa: E402
from metal_patch import Evaluator, spare_master  # noqa: E402

SNAPSHOT_REGISTER = re.compile(r"^u_snapshot\.snap_data\[(\d+)\]")
BUFFER = re.compile(r"^BUF")
COPY = re.compile(r"^(BUF|INV)")

# Registers whose outputs the old and the new functions read, by source name
SIGNALS = {
    "seen": r"^u_snapshot\.request_seen\$",
    "snap_req": r"^u_ring_node\.snap_req\$",
    "metastable": r"^u_sync_snap_req\.metastable\$",
    "sync": r"^u_sync_snap_req\.q\$",
    "core_reset_n": r"^u_core_reset\.reset_out_n\$",
}

# The changes of the fix, each with the function that B0 holds and the new one
CHANGES = {
    "enable": {
        "what": "load enable of the snapshot register, at the root of its clock gates' enable tree",
        "old": ("(sync & ~seen) | ~core_reset_n", lambda v: (v["sync"] & ~v["seen"]) | ~v["core_reset_n"]),
        "new": ("core_reset_n & sync & ~seen", lambda v: v["core_reset_n"] & v["sync"] & ~v["seen"]),
    },
    "seen": {
        "what": "next state of request_seen, which now holds through a core reset while the request stays high",
        "register": r"^u_snapshot\.request_seen\$",
        "old": ("sync & core_reset_n", lambda v: v["sync"] & v["core_reset_n"]),
        "new": ("sync & (seen | core_reset_n)", lambda v: v["sync"] & (v["seen"] | v["core_reset_n"])),
    },
    "ack": {
        "what": "next state of snap_ack, now without reset",
        "register": r"^u_snapshot\.snap_ack\$",
        "old": ("sync & seen & core_reset_n", lambda v: v["sync"] & v["seen"] & v["core_reset_n"]),
        "new": ("sync & seen", lambda v: v["sync"] & v["seen"]),
    },
    "sync_first": {
        "what": "first flop of the core's request synchronizer, now without reset",
        "register": r"^u_sync_snap_req\.metastable\$",
        "old": ("snap_req & core_reset_n", lambda v: v["snap_req"] & v["core_reset_n"]),
        "new": ("snap_req", lambda v: v["snap_req"]),
    },
    "sync_second": {
        "what": "second flop of the core's request synchronizer, now without reset",
        "register": r"^u_sync_snap_req\.q\$",
        "old": ("metastable & core_reset_n", lambda v: v["metastable"] & v["core_reset_n"]),
        "new": ("metastable", lambda v: v["metastable"]),
    },
}

# Combinational types of a plain spare site, simplest first
FAMILIES = ("INV", "AND2", "OR2", "NAND2", "NOR2", "AND3", "OR3", "NAND3", "NOR3", "AO21", "OA21", "AOI21", "OAI21",
            "AO22", "AOI22", "XOR2")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the spare-cell patch of the snapshot fix.")
    parser.add_argument("--netlist", required=True, help="netlist of the routed start database")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for pin directions")
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty files, for the cells' functions")
    parser.add_argument("--changes", default=",".join(CHANGES),
                        help="changes to patch, comma separated (a smaller cut, to see its proof fail)")
    parser.add_argument("--out", required=True, help="Tcl patch for the layout stage")
    return parser.parse_args()


def say(text):
    print(f"snapshot_patch: {text}", flush=True)


def fail(text):
    sys.exit(f"snapshot_patch: {text}")


def find_register(netlist, pattern):
    names = [name for name in netlist.instances if re.match(pattern, name)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {pattern}")
    name = names[0]
    if "QN" not in netlist.instances[name][1]:
        fail(f"{name} has no QN")
    return name


def enable_root(netlist):
    """Return the root of the snapshot register's enable tree, the gates it feeds and the register count."""
    registers = [name for name in netlist.instances if SNAPSHOT_REGISTER.match(name)]
    if not registers:
        fail("no snapshot register found")
    gates = set()
    for register in registers:
        chain, _ = netlist.clock_chain(register)
        if not chain:
            fail(f"{register} has no clock gate")
        gates.add(chain[0])
    roots = set()
    for gate in gates:
        net = netlist.net_of(gate, "ENA")
        while True:
            name, _ = netlist.driver[net]
            if name == "port" or not BUFFER.match(netlist.instances[name][0]):
                break
            net = netlist.inputs(name)[0]
        roots.add(net)
    if len(roots) != 1:
        fail(f"the snapshot clock gates' enables come from {len(roots)} nets: {sorted(roots)[:4]}")
    root = roots.pop()

    # Every load behind the root must be a buffer of the tree or one of these gates' enables
    stack = [root]
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads[net]:
            if name == "port":
                fail(f"the enable tree from {root} reaches port {pin}")
            master = netlist.instances[name][0]
            if BUFFER.match(master):
                stack.extend(output for output, direction in netlist.instances[name][1].values()
                             if direction == "OUTPUT")
            elif not (name in gates and pin == "ENA"):
                fail(f"the enable tree from {root} also reaches {name}/{pin} ({master})")
    return root, sorted(gates), len(registers)


def support(netlist, evaluator, net):
    """Return every boundary net behind a net."""
    boundary = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "port" or evaluator.is_boundary(driver[0]):
            boundary.add(current)
            continue
        stack.extend(netlist.inputs(driver[0]))
    return boundary


def variable_patterns(names):
    """Return one bit pattern for each variable over every assignment, and the mask."""
    count = 1 << len(names)
    patterns = {name: sum(1 << index for index in range(count) if index >> position & 1)
                for position, name in enumerate(names)}
    return patterns, (1 << count) - 1


def copies(netlist, net, inverted):
    """Return the nets that carry a register output through buffers and inverters, with their polarity."""
    found = {net: inverted}
    queue = collections.deque([net])
    while queue:
        current = queue.popleft()
        for name, _ in netlist.loads[current]:
            if name == "port" or not COPY.match(netlist.instances[name][0]):
                continue
            for output, direction in netlist.instances[name][1].values():
                if direction == "OUTPUT" and output not in found:
                    found[output] = found[current] ^ netlist.instances[name][0].startswith("INV")
                    queue.append(output)
    return found


def map_function(functions, variables, wanted, literal_nets, preferred):
    """Find one spare gate whose inputs, taken from existing nets, give the wanted function.

    A literal is a variable and a polarity, and each has the nets that carry it. Among the gates with the fewest
    inputs, the one that takes the most of them from the old drivers' own inputs, and then from the nets of the
    old cones, is chosen, because those nets already reach the place of the change. Returns (family, {pin: net})
    or None.
    """
    patterns, mask = variable_patterns(variables)
    literals = [(name, inverted) for name in variables for inverted in (False, True) if literal_nets[(name, inverted)]]
    best = None
    for family in FAMILIES:
        master = spare_master(functions, family)
        expression = re.sub(r"\b1\b", "(-1)", functions[master]["Y"])
        pins = sorted(set(re.findall(r"\b[A-Z]\d?\b", expression)))
        code = compile(expression, master, "eval")
        for choice in itertools.product(literals, repeat=len(pins)):
            if len(set(choice)) != len(pins) or len({name for name, _ in choice}) != len(variables):
                continue
            values = {pin: (mask ^ patterns[name]) if inverted else patterns[name]
                      for pin, (name, inverted) in zip(pins, choice)}
            if eval(code, {}, values) & mask != wanted:
                continue
            nets = {pin: min(literal_nets[literal], key=lambda net: (-preferred.get(net, 0), net))
                    for pin, literal in zip(pins, choice)}
            score = (-len(pins), sum(preferred.get(net, 0) for net in nets.values()))
            if best is None or score > best[0]:
                best = (score, family, nets)
    return None if best is None else (best[1], best[2])


def main():
    arguments = parse_arguments()
    wanted_changes = [name for name in arguments.changes.split(",") if name]
    unknown = [name for name in wanted_changes if name not in CHANGES]
    if unknown or not wanted_changes:
        fail(f"unknown or no changes: {arguments.changes}")
    functions = cell_functions(arguments.lib)
    if not functions:
        fail("no cell functions were read")
    netlist = Netlist(arguments.netlist, pin_directions(arguments.lef))
    evaluator = Evaluator(netlist, functions)
    say(f"read {len(netlist.instances)} cells of {arguments.netlist}")

    # Find the registers that the functions read
    registers = {name: find_register(netlist, pattern) for name, pattern in SIGNALS.items()}
    leaves = {netlist.net_of(register, "QN"): name for name, register in registers.items()}
    for name, register in registers.items():
        say(f"signal {name}: {register} ({netlist.instances[register][0]}), output {netlist.net_of(register, 'QN')}")

    # Find the cut of each change
    cuts = {}
    root, gates, count = enable_root(netlist)
    loads = netlist.loads[root]
    say(f"enable: {count} snapshot registers behind {len(gates)} clock gates, whose enable tree starts at {root} "
        f"({netlist.driver[root][0]}, {netlist.instances[netlist.driver[root][0]][0]}), {len(loads)} loads")
    cuts["enable"] = (root, list(loads))
    for name in [change for change in CHANGES if "register" in CHANGES[change]]:
        register = find_register(netlist, CHANGES[name]["register"])
        net = netlist.net_of(register, "D")
        moved = [(register, "D")]

        # Cut ahead of a chain of hold buffers that serves the input alone, so that the chain stays
        while len(netlist.loads[net]) == 1 and BUFFER.match(netlist.instances[netlist.driver[net][0]][0]):
            moved = [(netlist.driver[net][0], "A")]
            net = netlist.inputs(netlist.driver[net][0])[0]
        if len(netlist.loads[net]) == 1:
            moved = list(netlist.loads[net])
        driver = netlist.driver[net][0]
        say(f"{name}: {register}/D from {net} ({driver}, {netlist.instances[driver][0]}) through "
            f"{moved[0][0]}/{moved[0][1]}, {len(netlist.loads[net]) - 1} other loads keep the old function")
        cuts[name] = (net, moved)

    # Check the old function of each cut and map the new one
    cone_nets = set()
    for net, _ in cuts.values():
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone_nets:
                continue
            cone_nets.add(current)
            driver = netlist.driver.get(current)
            if driver and driver[0] != "port" and not evaluator.is_boundary(driver[0]):
                stack.extend(netlist.inputs(driver[0]))
    preferred = {candidate: 1 for candidate in cone_nets}
    for net, _ in cuts.values():
        preferred.update({candidate: 2 for candidate in netlist.inputs(netlist.driver[net][0])})
    literal_nets = collections.defaultdict(list)
    for net, name in leaves.items():
        for copy, inverted in copies(netlist, net, True).items():
            literal_nets[(name, inverted)].append(copy)

    patch = []
    constants = 0
    for change in wanted_changes:
        net, moved = cuts[change]
        old_text, old_function = CHANGES[change]["old"]
        new_text, new_function = CHANGES[change]["new"]
        boundary = support(netlist, evaluator, net)
        strangers = sorted(boundary - set(leaves))
        if strangers:
            fail(f"{change}: {net} also depends on {strangers[:4]}")
        variables = sorted(set(leaves[leaf] for leaf in boundary) | set(re.findall(r"[a-z_]+", old_text)))
        patterns, mask = variable_patterns(variables)
        values = {leaf: mask ^ patterns[name] for leaf, name in leaves.items() if name in variables}
        held = evaluator.evaluate(net, values, mask)
        if held != old_function(patterns) & mask:
            fail(f"{change}: {net} does not hold {old_text}, so the start is not the expected one")
        variables = sorted(set(re.findall(r"[a-z_]+", new_text)))
        patterns, mask = variable_patterns(variables)
        wanted = new_function(patterns) & mask

        mapping = map_function(functions, variables, wanted, literal_nets, preferred)
        if mapping is None:
            fail(f"{change}: no single spare gate gives {new_text} from existing nets")
        family, pins = mapping
        gate = f"b2_{change}"
        say(f"{change}: {CHANGES[change]['what']}")
        say(f"{change}: cut {net} holds {old_text}; new {new_text} by {family} "
            + " ".join(f"{pin}={pin_net}" for pin, pin_net in sorted(pins.items()))
            + f", {len(moved)} load pins moved, no constant")
        pin_text = " ".join(f"{pin} {{net {pin_net}}}" for pin, pin_net in sorted(pins.items()))
        load_text = " ".join(f"{{{{{name}}} {pin}}}" for name, pin in moved)
        patch.append(f"  {{change {change} cut {net} loads {{{load_text}}} result {{gate {gate}}} gates {{")
        patch.append(f"      {{{gate} {family} {{{pin_text}}}}}")
        patch.append("  }}")

    # Check that the data inputs keep their reset term, which the new enable makes redundant
    reset_leaf = netlist.net_of(registers["core_reset_n"], "QN")
    data_with_reset = sum(1 for name in netlist.instances if SNAPSHOT_REGISTER.match(name)
                          and reset_leaf in support(netlist, evaluator, netlist.net_of(name, "D")))
    say(f"data inputs: {data_with_reset} of {count} snapshot registers read the core reset, left as they are")

    with open(arguments.out, "w") as out:
        out.write("# Metal-only snapshot patch, written by flow/snapshot_patch.py\n")
        out.write(f"set snapshot_changes {{{' '.join(wanted_changes)}}}\n")
        out.write(f"set snapshot_constants {constants}\n")
        out.write("set metal_cuts {\n" + "\n".join(patch) + "\n}\n")
    say(f"{len(wanted_changes)} changes, {len(wanted_changes)} spares, {constants} constants; wrote {arguments.out}")


if __name__ == "__main__":
    main()
