"""Functional ECO patch at the smallest proved cut."""

import argparse
import collections
import itertools
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (MASK, Netlist, Signature, cell_functions, pin_directions, register_base,  # noqa: E402
                       tcl_word, unproven)

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the layout patch of a functional ECO at the smallest cut that proves.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed database that the ECO starts from")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start, for the cells' places")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for pin directions")
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty files, for the cells' functions")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets, such as a1")
    parser.add_argument("--work", required=True, help="folder for the patched netlists and their proofs")
    parser.add_argument("--prove", required=True,
                        help="proof command, with {netlist} and {work} standing for a patched netlist and its folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds after which a proof counts as undecided")
    parser.add_argument("--check-smaller", action="store_true",
                        help="prove that every cut with one group fewer than the chosen one is refused")
    parser.add_argument("--out", required=True, help="Tcl patch for the layout stage")
    return parser.parse_args()


def say(text):
    print(f"fix_patch: {text}", flush=True)


def fail(text):
    sys.exit(f"fix_patch: {text}")


def component_places(def_file):
    """Return the lower-left corner of every placed component, by plain name."""
    places = {}
    inside = False
    with open(def_file) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        fail(f"no placed component in {def_file}")
    return places


class Group:
    """Sinks of the start netlist that take one new function together."""

    def __init__(self, label, function_net, pins):
        self.label = label
        self.function_net = function_net
        self.pins = pins
        self.registers = set()
        self.cut = []
        self.covered = set()

    def size(self):
        return len(self.cut)


def main():
    arguments = parse_arguments()
    started = time.time()
    directions = pin_directions(arguments.lef)
    directions["assign"] = {"A": "INPUT", "Y": "OUTPUT"}
    functions = cell_functions(arguments.lib)

    # Read both netlists and the start's placement
    new = Netlist(arguments.new, directions)
    start = Netlist(arguments.start, directions)
    places = component_places(arguments.def_file)
    say(f"{arguments.new} has {len(new.instances)} cells, {arguments.start} has {len(start.instances)}")
    new_signature = Signature(new, functions)
    start_signature = Signature(start, functions)

    # Pair the registers by source name
    # The fix adds and removes no register, so the two netlists must hold the same ones.
    start_register = {register_base(name): name for name in start.registers()}
    new_register = {register_base(name): name for name in new.registers()}
    added = sorted(set(new_register) - set(start_register))
    dropped = sorted(set(start_register) - set(new_register))
    if added or dropped:
        fail(f"the netlists differ in their registers: new {' '.join(added[:5]) or 'none'}, "
             f"gone {' '.join(dropped[:5]) or 'none'}")
    say(f"{len(new_register)} registers paired by name")

    # Find the registers whose next state changed
    # The next state is the data input under the product of the enables of the
    # gates on the register's clock. Random values find most changes, and a SAT
    # sweep looks at those that look unchanged.
    new_chain = {base: new.clock_chain(name)[0] for base, name in new_register.items()}
    start_chain = {base: start.clock_chain(name)[0] for base, name in start_register.items()}

    def next_state(netlist, name, chain):
        return ("next", netlist.net_of(name, "D"), [netlist.net_of(gate, "ENA") for gate in chain], netlist.net_of(name, "QN"))

    def next_value(netlist, signature, expression):
        _, data, enables, held = expression
        enable = MASK
        for net in enables:
            enable &= signature.of(net)
        return (enable & signature.of(data)) | (~enable & ~signature.of(held) & MASK)

    def enable_value(netlist, signature, chain):
        enable = MASK
        for gate in chain:
            enable &= signature.of(netlist.net_of(gate, "ENA"))
        return enable

    points = []
    for base in sorted(new_register):
        points.append((("next", base), next_state(new, new_register[base], new_chain[base]),
                       next_state(start, start_register[base], start_chain[base])))
    changed = set()
    look_alike = []
    for point in points:
        if next_value(new, new_signature, point[1]) != next_value(start, start_signature, point[2]):
            changed.add(point[0][1])
        else:
            look_alike.append(point)
    changed |= {label[1] for label in unproven(new, start, look_alike, functions)}
    say(f"{len(changed)} registers change their next state")

    # Refuse a change that reaches an output or a macro
    outputs = []
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            outputs.append((("port", port), ("net", port), ("net", port)))
    for name, (master, pins) in sorted(new.instances.items()):
        if master.startswith("fakeregfile"):
            for pin, (net, direction) in sorted(pins.items()):
                if direction == "INPUT" and "clk" not in pin:
                    outputs.append((("pin", name, pin), ("net", net), ("net", start.net_of(name, pin))))
    moved = [label for label, new_net, start_net in outputs
             if new_signature.of(new_net[1]) != start_signature.of(start_net[1])]
    moved += sorted(unproven(new, start, [point for point in outputs if point[0] not in moved], functions))
    if moved:
        fail(f"{len(moved)} outputs or macro pins change, such as {moved[0]}, which this stage does not patch")

    # Sort each changed register into its enable and data groups
    # A start clock gate takes the new enable when every register it clocks
    # changed and has the same new enable. A register's data input takes the
    # new data input when its enable is unchanged, and the new next state when
    # it has no gate.
    groups = {}
    gate_registers = collections.defaultdict(set)
    for base, chain in start_chain.items():
        if chain:
            gate_registers[chain[0]].add(base)
    for base in sorted(changed):
        chain = start_chain[base]
        new_enable = enable_value(new, new_signature, new_chain[base])
        old_enable = enable_value(start, start_signature, chain)
        if new_enable != old_enable:
            if len(chain) != 1 or len(new_chain[base]) != 1:
                fail(f"{base} changes its enable through {len(chain)} start gates and {len(new_chain[base])} new ones")
            gate = chain[0]
            others = gate_registers[gate] - changed
            if others:
                fail(f"gate {gate} clocks {base} and also {sorted(others)[0]}, whose enable must not change")
            function_net = new.net_of(new_chain[base][0], "ENA")
            key = ("enable", new_signature.of(function_net))
            label = "enable of " + re.sub(r"\[\d+\]$", "", base)
            groups.setdefault(key, Group(label, function_net, set()))
            groups[key].pins.add((gate, "ENA"))
            groups[key].registers.add(base)
        if new_signature.of(new.net_of(new_register[base], "D")) != start_signature.of(start.net_of(start_register[base], "D")):
            if chain and new_enable != old_enable:
                key = ("data", re.sub(r"\[\d+\]$", "", base))
                label = f"data inputs of {key[1]}"
                groups.setdefault(key, Group(label, None, set()))
                groups[key].pins.add((start_register[base], "D"))
                groups[key].registers.add(base)
                groups[key].function_net = groups[key].function_net or {}
                groups[key].function_net[(start_register[base], "D")] = new.net_of(new_register[base], "D")
            else:
                key = ("data", base)
                groups[key] = Group(f"data input of {base}", {(start_register[base], "D"): new.net_of(new_register[base], "D")},
                                    {(start_register[base], "D")})
                groups[key].registers.add(base)
    for group in groups.values():
        if not isinstance(group.function_net, dict):
            group.function_net = {pin: group.function_net for pin in group.pins}

    # Move each group's cut back through the buffers and inverters that feed only its sinks
    # A net whose every load is covered hands the cover to its driver's input,
    # so a buffer tree is re-driven at its root and not at each leaf.
    for group in groups.values():
        covered_pins = {pin: (group.function_net[pin], False) for pin in group.pins}
        absorbed = set()
        progress = True
        while progress:
            progress = False
            for net in sorted({start.net_of(*pin) for pin in covered_pins if pin not in absorbed}):
                loads = set(start.loads[net])
                if not loads <= set(covered_pins) or loads & absorbed or len({covered_pins[pin] for pin in loads}) != 1:
                    continue
                driver = start.driver.get(net)
                if not driver or driver[0] == "port" or not PASS_THROUGH.match(start.instances[driver[0]][0]):
                    continue
                master, pins = start.instances[driver[0]]
                input_pin = next(pin for pin, (_, direction) in pins.items() if direction != "OUTPUT")
                function_net, inverted = covered_pins[next(iter(loads))]
                covered_pins[(driver[0], input_pin)] = (function_net, inverted ^ bool(INVERTER.match(master)))
                absorbed |= loads
                group.covered.add(net)
                progress = True
        group.cut = sorted((pin, function_net, inverted) for pin, (function_net, inverted) in covered_pins.items()
                           if pin not in absorbed)
        say(f"group '{group.label}': {len(group.pins)} sinks, cut at {group.size()} pins "
            f"behind {len(group.covered)} buffered nets")

    # Index the start nets by their values, away from every group's covered nets
    covered = set().union(*(group.covered for group in groups.values())) if groups else set()
    cut_nets = {start.net_of(*pin) for group in groups.values() for pin, _, _ in group.cut}
    by_value = collections.defaultdict(list)
    for net, driver in start.driver.items():
        if net in covered or net in cut_nets or driver[0].startswith("assign "):
            continue
        by_value[start_signature.of(net)].append(net)
    say(f"{len(by_value)} distinct values over {sum(len(nets) for nets in by_value.values())} start nets")

    def centre(name):
        x, y = places.get(name, (0, 0))
        return (x, y)

    def net_place(net):
        driver = start.driver[net]
        if driver[0] == "port":
            return None
        return centre(driver[0])

    # Build a new function from start nets, copying only the gates above the nets that the start already has
    class Builder:
        def __init__(self, prefix):
            self.prefix = prefix
            self.cells = []
            self.nets = 0
            self.memo = {}

        def new_net(self):
            self.nets += 1
            return ["new", f"{self.prefix}_n{self.nets - 1}"]

        def nearest(self, candidates, place):
            def gap(net):
                point = net_place(net)
                if point is None:
                    return 1 << 40
                return abs(point[0] - place[0]) + abs(point[1] - place[1])
            return min(candidates, key=lambda net: (gap(net), net))

        def reference(self, start_net):
            driver = start.driver[start_net]
            if driver[0] == "port":
                return ["port", start_net]
            return ["pin", driver[0], driver[1]]

        def build(self, net, place, inverted=False):
            key = (net, inverted)
            if key in self.memo:
                return self.memo[key]
            value = new_signature.of(net)
            wanted = (~value & MASK) if inverted else value
            if wanted in by_value:
                result = self.reference(self.nearest(by_value[wanted], place))
            elif (~wanted & MASK) in by_value:
                result = self.new_net()
                source = self.reference(self.nearest(by_value[~wanted & MASK], place))
                self.cells.append((f"{self.prefix}_c{len(self.cells)}", "INVx1_ASAP7_75t_L", [("A", source), ("Y", result)]))
            else:
                name, pin = new.driver[net]
                if name == "port" or new.is_boundary(name):
                    fail(f"boundary net {net} of the new netlist has no net of the same value in the start netlist")
                master, pins = new.instances[name]
                if PASS_THROUGH.match(master) and master != "assign":
                    input_net = next(pin_net for pin_net, direction in pins.values() if direction != "OUTPUT")
                    result = self.build(input_net, place, inverted ^ bool(INVERTER.match(master)))
                elif master == "assign":
                    result = self.build(pins["A"][0], place, inverted)
                else:
                    connections = []
                    for input_pin, (input_net, direction) in sorted(pins.items()):
                        if direction != "OUTPUT":
                            connections.append((input_pin, self.build(input_net, place)))
                    output = self.new_net()
                    output_pin = next(pin_name for pin_name, (_, direction) in pins.items() if direction == "OUTPUT")
                    connections.append((output_pin, output))
                    self.cells.append((f"{self.prefix}_c{len(self.cells)}", master, sorted(connections)))
                    result = output
                    if inverted:
                        inverse = self.new_net()
                        self.cells.append((f"{self.prefix}_c{len(self.cells)}", "INVx1_ASAP7_75t_L",
                                           [("A", output), ("Y", inverse)]))
                        result = inverse
            self.memo[key] = result
            return result

    def build_cut(chosen):
        builder = Builder(arguments.prefix)
        sinks = []
        for group in chosen:
            for pin, function_net, inverted in sorted(group.cut):
                place = centre(pin[0])
                sinks.append((pin, builder.build(function_net, place, inverted)))
        return builder.cells, sinks

    # Write a patched copy of the start netlist
    start_text = open(arguments.start).read()
    instance_statement = re.compile(r"(\n\s*\S+\s+)(\\\S+|\S+)(\s*\()")

    def patched_netlist(cells, sinks, path):
        targets = collections.defaultdict(dict)
        for (name, pin), reference in sinks:
            targets[name][pin] = reference
        pieces = []
        position = 0
        found = set()
        for match in instance_statement.finditer(start_text):
            name = match.group(2).lstrip("\\")
            if name not in targets:
                continue
            end = start_text.index(";", match.end())
            statement = start_text[match.end():end]
            for pin, reference in targets[name].items():
                statement, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*\)", f".{pin}({net_text(reference)})", statement)
                if count != 1:
                    fail(f"pin {name}/{pin} is not found once in {arguments.start}")
            pieces.append(start_text[position:match.end()])
            pieces.append(statement)
            position = end
            found.add(name)
        if found != set(targets):
            fail(f"instances {sorted(set(targets) - found)[:3]} are not in {arguments.start}")
        pieces.append(start_text[position:])
        text = "".join(pieces)
        header = text.index(";") + 1
        wires = sorted({reference[1] for _, _, connections in cells for _, reference in connections if reference[0] == "new"})
        text = text[:header] + "".join(f"\n wire {net};" for net in wires) + text[header:]
        closing = text.rindex("endmodule")
        added = []
        for name, master, connections in cells:
            ports = ", ".join(f".{pin}({net_text(reference)})" for pin, reference in connections)
            added.append(f" {master} {name} ({ports});")
        with open(path, "w") as netlist:
            netlist.write(text[:closing] + "\n".join(added) + "\n" + text[closing:])

    def net_text(reference):
        if reference[0] == "new":
            return reference[1]
        if reference[0] == "port":
            return reference[1]
        net = start.net_of(reference[1], reference[2])
        return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else f"\\{net} "

    # List the cuts that give every changed register a new input
    # A cut is a set of groups, and its size counts the pins that it re-drives
    # and then the cells that it adds. A cut that leaves a changed register on
    # its start logic is not tried here, but each such cut one group short of
    # the chosen one is proved below.
    if not groups:
        fail("no register changes, so there is nothing to patch")
    for base in sorted(changed):
        if not any(base in group.registers for group in groups.values()):
            fail(f"{base} changes its next state, but neither its enable nor its data input differs by value")
    ordered = sorted(groups.values(), key=lambda group: (group.size(), group.label))
    candidates = []
    short = 0
    for count in range(1, len(ordered) + 1):
        for chosen in itertools.combinations(ordered, count):
            if set().union(*(group.registers for group in chosen)) != changed:
                short += 1
                continue
            cells, sinks = build_cut(chosen)
            candidates.append((len(sinks), len(cells), chosen, cells, sinks))
    candidates.sort(key=lambda candidate: (candidate[0], candidate[1], [group.label for group in candidate[2]]))
    say(f"{len(candidates)} cuts give every changed register a new input, {short} leave one on its start logic")

    # Prove a patched copy of the start netlist
    # A proof that runs past its time is stopped with every process that it
    # started, and counts as no answer.
    os.makedirs(arguments.work, exist_ok=True)
    answers = []

    def prove(chosen, cells, sinks, role):
        index = len(answers)
        labels = ", ".join(group.label for group in chosen)
        folder = os.path.join(os.path.abspath(arguments.work), f"cut{index}")
        netlist = os.path.join(os.path.abspath(arguments.work), f"cut{index}.v")
        patched_netlist(cells, sinks, netlist)
        command = arguments.prove.replace("{netlist}", shlex.quote(netlist)).replace("{work}", shlex.quote(folder))
        say(f"cut {index} ({role}): {len(sinks)} pins and {len(cells)} cells ({labels}), proving")
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        begun = time.time()
        try:
            output, _ = process.communicate(timeout=arguments.timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            output, _ = process.communicate()
            code = None
        log = os.path.join(folder, "eqcheck.log")
        with open(os.path.join(os.path.abspath(arguments.work), f"cut{index}.out"), "w") as saved:
            saved.write(output)
        verdicts = re.findall(r"Verdict: ([^\n]*)", output + (open(log).read() if os.path.exists(log) else ""))
        if code is None:
            answer = f"no answer, stopped after {arguments.timeout} s"
        else:
            answer = verdicts[-1] if verdicts else f"no verdict, exit {code}"
        equal = code == 0 and bool(verdicts) and verdicts[-1].startswith("EQUIVALENT")
        refused = code == 1 and bool(verdicts) and not verdicts[-1].startswith("EQUIVALENT")
        answers.append((index, role, len(sinks), len(cells), labels, code, f"{time.time() - begun:.0f} s", answer))
        say(f"cut {index}: exit {code} after {time.time() - begun:.0f} s, {answer[:200]}")
        if os.path.exists(netlist) and not equal:
            os.remove(netlist)
        return "equal" if equal else "refused" if refused else "undecided"

    def write_answers():
        with open(os.path.join(arguments.work, "proofs.txt"), "w") as table:
            for index, role, pins, cell_count, labels, code, seconds, answer in answers:
                table.write(f"cut{index}\t{role}\t{pins} pins\t{cell_count} cells\t{labels}\texit {code}\t{seconds}\t{answer}\n")

    # Take the smallest cut that proves
    proved = None
    for pins, cell_count, chosen, cells, sinks in candidates:
        if prove(chosen, cells, sinks, "candidate") == "equal":
            proved = (pins, cell_count, chosen, cells, sinks)
            break
    if proved is None:
        write_answers()
        fail(f"none of the {len(candidates)} cuts proves, see {arguments.work}/proofs.txt")

    # Prove every cut with one group fewer
    # Each must be refused. One that proves is smaller and takes the place of
    # the chosen cut. One without an answer leaves the cut unshown to be the
    # smallest, which stops the generator once the others are proved.
    if arguments.check_smaller:
        smaller = True
        while smaller:
            smaller = False
            undecided = []
            chosen = proved[2]
            for group in chosen:
                rest = tuple(other for other in chosen if other is not group)
                if not rest:
                    continue
                cells, sinks = build_cut(rest)
                verdict = prove(rest, cells, sinks, "one group fewer")
                if verdict == "undecided":
                    undecided.append(group.label)
                if verdict == "equal":
                    say(f"the cut without the group '{group.label}' proves and is taken instead")
                    proved = (len(sinks), len(cells), rest, cells, sinks)
                    smaller = True
                    break
        if undecided:
            write_answers()
            fail(f"{len(undecided)} cuts with one group fewer have no answer, without the groups "
                 f"'{', '.join(undecided)}', see {arguments.work}/proofs.txt")
        say("every cut with one group fewer than the chosen one is refused by the proof")
    write_answers()

    # Write the patch
    pins, cell_count, chosen, cells, sinks = proved
    say(f"smallest proved cut: {pins} pins, {cell_count} cells")
    for (name, pin), reference in sinks:
        say(f"  re-drive {name}/{pin} (net {start.net_of(name, pin)}) from {' '.join(reference)}")
    for name, master, connections in cells:
        say(f"  add {name} {master} " + " ".join(f"{pin}={'/'.join(reference[1:])}" for pin, reference in connections))

    def reference_words(reference):
        return "{" + " ".join(tcl_word(word) for word in reference) + "}"

    with open(arguments.out, "w") as patch:
        patch.write(f"# Patch of {os.path.basename(arguments.start)} at the smallest proved cut, written by flow/fix_patch.py\n\n")
        patch.write("set patch_cells {\n")
        for name, master, connections in cells:
            words = " ".join(f"{pin} {reference_words(reference)}" for pin, reference in connections)
            patch.write(f"  {{{name} {master} {{{words}}}}}\n")
        patch.write("}\n\nset patch_flops {}\n\nset patch_sinks {\n")
        for (name, pin), reference in sinks:
            patch.write(f"  {{{reference_words(['pin', name, pin])} {reference_words(reference)}}}\n")
        patch.write("}\n")
    say(f"wrote {arguments.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
