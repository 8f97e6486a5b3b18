"""ECO netlist patch."""

import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

BITS = 512
MASK = (1 << BITS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the layout patch that turns a routed netlist into a resynthesized one.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed database that the ECO starts from")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for pin directions")
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty files, for the cells' functions")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets, such as eco1")
    parser.add_argument("--out", required=True, help="Tcl patch for the layout stage")
    return parser.parse_args()


def pin_directions(lef_files):
    directions = {}
    for lef_file in lef_files:
        master = None
        pin = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def cell_functions(liberty_files):
    """Return each cell's output functions, compiled over its input pins."""
    functions = collections.defaultdict(dict)
    for liberty_file in liberty_files:
        opener = gzip.open if liberty_file.endswith(".gz") else open
        cell = None
        pin = None
        with opener(liberty_file, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


def plain(name):
    """Return a Verilog name without its escape."""
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    """Return a register's source name, without the suffix that synthesis gives its kind."""
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.parse(directions)

    def parse(self, directions):
        with open(self.path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare_ports(keyword, statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                target, source = [plain(part.strip()) for part in statement[len("assign"):].split("=")]
                self.add_instance(f"assign {target}", "assign", {"A": source, "Y": target}, {"A": "INPUT", "Y": "OUTPUT"})
            else:
                self.add_cell(statement, directions)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def declare_ports(self, direction, statement):
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(2) is None:
                self.ports[name] = direction
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def add_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_patch: cannot read '{statement[:80]}' in {self.path}")
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", pins):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [plain(bit.strip()) for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = plain(value)
        if master not in directions:
            sys.exit(f"eco_patch: no LEF names the pins of {master}")
        self.add_instance(name, master, connections, directions[master])

    def add_instance(self, name, master, connections, directions):
        pins = {}
        for pin, net in connections.items():
            direction = directions.get(pin)
            if direction is None:
                sys.exit(f"eco_patch: {master} has no pin {pin} ({name})")
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                sys.exit(f"eco_patch: {name}/{pin} is tied to a constant, which the patch cannot copy")
            pins[pin] = (net, direction)
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        self.instances[name] = (master, pins)

    def is_boundary(self, name):
        master = self.instances[name][0]
        return master != "assign" and (SEQUENTIAL.match(master) or master.startswith("fakeregfile"))

    def inputs(self, name):
        return [net for net, direction in self.instances[name][1].values() if direction != "OUTPUT"]

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if FLOP.match(master)}

    def clock_gates(self):
        return {name for name, (master, _) in self.instances.items() if CLOCK_GATE.match(master)}

    def net_of(self, name, pin):
        entry = self.instances[name][1].get(pin)
        return entry[0] if entry else None

    def clock_source(self, net):
        """Return the nearest clock gate or clock port behind a clock net, through buffers and inverters."""
        while True:
            name, pin = self.driver[net]
            if name == "port":
                return ("port", pin)
            master = self.instances[name][0]
            if CLOCK_GATE.match(master):
                return ("gate", name)
            if not re.match(r"^(BUF|INV)", master):
                sys.exit(f"eco_patch: clock net {net} is driven by {name} ({master})")
            net = self.inputs(name)[0]

    def clock_chain(self, register):
        """Return the clock gates from a register up to its clock port, nearest first, and the port."""
        chain = []
        source = self.clock_source(self.net_of(register, "CLK"))
        while source[0] == "gate":
            chain.append(source[1])
            source = self.clock_source(self.net_of(source[1], "CLK"))
        return chain, source[1]


def source_key(netlist, net):
    """Name what drives a boundary net: a register, a port, or a pin of a clock gate or macro."""
    name, pin = netlist.driver[net]
    if name == "port":
        return ("port", pin)
    master = netlist.instances[name][0]
    if FLOP.match(master):
        return ("register", register_base(name))
    return ("pin", name, pin)


class Support:
    """Boundary points that each net's combinational fan-in reaches."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                self.memo[current] = frozenset([("undriven", current)])
                stack.pop()
                continue
            name, _ = netlist.driver[current]
            if name == "port" or netlist.is_boundary(name):
                self.memo[current] = frozenset([source_key(netlist, current)])
                stack.pop()
                continue
            pending = [net for net in netlist.inputs(name) if net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            support = set()
            for input_net in netlist.inputs(name):
                support |= self.memo[input_net]
            self.memo[current] = frozenset(support)
            stack.pop()
        return self.memo[net]


class Signature:
    """Values that each net takes over random values of the boundary points, many at once as bits."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = {cell: {pin: compile(re.sub(r"\b1\b", "MASK", expression), f"{cell}/{pin}", "eval")
                                 for pin, expression in pins.items()}
                          for cell, pins in functions.items()}
        self.memo = {}

    @staticmethod
    def random_value(key):
        return int.from_bytes(hashlib.sha512(repr(key).encode()).digest(), "big") & MASK

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            if name == "port" or netlist.is_boundary(name):
                self.memo[current] = self.random_value(source_key(netlist, current))
                stack.pop()
                continue
            pending = [net for net in netlist.inputs(name) if net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master, pins = netlist.instances[name]
            values = {input_pin: self.memo[input_net] for input_pin, (input_net, direction) in pins.items() if direction != "OUTPUT"}
            if master == "assign":
                value = values["A"]
            else:
                if pin not in self.functions.get(master, {}):
                    sys.exit(f"eco_patch: no Liberty function for {master}/{pin}")
                value = eval(self.functions[master][pin], {"MASK": MASK}, values) & MASK
            self.memo[current] = value
            stack.pop()
        return self.memo[net]


def cone_module(netlist, functions, module, expressions, key_index):
    """Write the combinational cones of some nets as a module of assignments over the boundary points."""
    wires = {}
    lines = []
    emitted = set()

    def wire(net):
        if net not in wires:
            wires[net] = f"w{len(wires)}"
            stack.append(net)
        return wires[net]

    stack = []
    outputs = []
    for index, expression in enumerate(expressions):
        if expression[0] == "net":
            outputs.append(f"  assign s[{index}] = {wire(expression[1])};")
        else:
            _, data, enables, held = expression
            enable = " & ".join(wire(net) for net in enables) or "1'b1"
            outputs.append(f"  assign s[{index}] = (({enable}) & {wire(data)}) | (~({enable}) & ~{wire(held)});")
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            lines.append(f"  assign {wires[net]} = 1'b0;")
            continue
        name, _ = netlist.driver[net]
        if name == "port" or netlist.is_boundary(name):
            index = key_index.setdefault(source_key(netlist, net), len(key_index))
            lines.append(f"  assign {wires[net]} = b[{index}];")
            continue
        if name in emitted:
            continue
        emitted.add(name)
        master, pins = netlist.instances[name]
        if master == "assign":
            lines.append(f"  assign {wire(pins['Y'][0])} = {wire(pins['A'][0])};")
            continue
        inputs = {pin: wire(pin_net) for pin, (pin_net, direction) in pins.items() if direction != "OUTPUT"}
        for pin, (pin_net, direction) in sorted(pins.items()):
            if direction == "OUTPUT":
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: inputs[match.group(1)], functions[master][pin])
                expression = re.sub(r"\b([01])\b", r"1'b\1", expression)
                lines.append(f"  assign {wire(pin_net)} = {expression};")
    declarations = [f"  wire {name};" for name in wires.values()]
    return module, declarations + lines + outputs


def unproven(new, start, points, functions):
    """Return the points whose new and start cones a SAT sweep cannot show equal."""
    key_index = {}
    modules = [cone_module(new, functions, "new_cones", [point[1] for point in points], key_index),
               cone_module(start, functions, "start_cones", [point[2] for point in points], key_index)]
    last = len(points) - 1
    with tempfile.TemporaryDirectory(prefix="eco_patch_", dir="/tmp") as folder:
        with open(os.path.join(folder, "miter.v"), "w") as miter:
            for module, body in modules:
                miter.write(f"module {module}(input [{len(key_index) - 1}:0] b, output [{last}:0] s);\n")
                miter.write("\n".join(body) + "\nendmodule\n")
            miter.write(f"module miter(input [{len(key_index) - 1}:0] b, output [{last}:0] x);\n"
                        f"  wire [{last}:0] new_value, start_value;\n"
                        "  new_cones new_cones(.b(b), .s(new_value));\n"
                        "  start_cones start_cones(.b(b), .s(start_value));\n"
                        "  assign x = new_value ^ start_value;\nendmodule\n")
        commands = {
            "yosys": ["yosys", "-q", "-p", f"read_verilog {folder}/miter.v; hierarchy -top miter; flatten; aigmap; "
                      f"write_aiger {folder}/miter.aig"],
            "abc": ["yosys-abc", "-c", f"&r {folder}/miter.aig; &fraig -x; &sat -a -z -C 1000; &w {folder}/swept.aig"],
        }
        for tool, command in commands.items():
            result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
            if result.returncode != 0:
                sys.exit(f"eco_patch: the {tool} step of the proof failed: {(result.stderr or result.stdout)[-2000:]}")

        # Read the output literals of the swept miter
        # They follow the header and the latch lines as text, also in binary
        # AIGER. A literal of 0 is an output proved constant false.
        with open(os.path.join(folder, "swept.aig"), "rb") as swept:
            header = swept.readline().split()
            latches, outputs = int(header[3]), int(header[4])
            for _ in range(latches):
                swept.readline()
            literals = [int(swept.readline()) for _ in range(outputs)]
    if len(literals) != len(points):
        sys.exit(f"eco_patch: the proof returned {len(literals)} outputs for {len(points)} points")
    return {points[index][0] for index, literal in enumerate(literals) if literal != 0}


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def main():
    arguments = parse_arguments()
    directions = pin_directions(arguments.lef)
    directions["assign"] = {"A": "INPUT", "Y": "OUTPUT"}

    # Read both netlists
    new = Netlist(arguments.new, directions)
    start = Netlist(arguments.start, directions)
    print(f"eco_patch: {arguments.new} has {len(new.instances)} cells, {arguments.start} has {len(start.instances)}")
    new_support = Support(new)
    start_support = Support(start)
    functions = cell_functions(arguments.lib)
    new_signature = Signature(new, functions)
    start_signature = Signature(start, functions)

    # Pair the registers by source name
    start_register = {register_base(name): name for name in start.registers()}
    new_register = {register_base(name): name for name in new.registers()}
    added = sorted(base for base in new_register if base not in start_register)
    dropped = sorted(base for base in start_register if base not in new_register)
    print(f"eco_patch: {len(added)} new registers, {len(dropped)} registers gone")
    if dropped:
        sys.exit(f"eco_patch: registers that the new netlist lacks: {' '.join(dropped[:10])}")

    # Pair the clock gates
    # Instantiated gates keep their names. Inferred gates are numbered anew in
    # each synthesis, so a pair is two gates that clock mostly the same
    # registers, each the other's best match.
    start_chain = {base: start.clock_chain(name) for base, name in start_register.items()}
    new_chain = {base: new.clock_chain(name) for base, name in new_register.items()}

    def direct_registers(chains):
        direct = collections.defaultdict(set)
        for base, (chain, root) in chains.items():
            direct[chain[0] if chain else root].add(base)
        return direct

    start_direct = direct_registers(start_chain)
    new_direct = direct_registers(new_chain)

    def best_match(registers, chains):
        votes = collections.Counter(chains[base][0][0] for base in registers if base in chains and chains[base][0])
        return votes.most_common(1)[0][0] if votes else None

    inferred = re.compile(r"clockgate\$_\d+$")
    gate_pair = {root: root for root in ("core_clk", "ring_clk")}
    for gate in sorted(new.clock_gates()):
        if not inferred.match(gate):
            if gate not in start.instances:
                sys.exit(f"eco_patch: instantiated clock gate {gate} is not in the start netlist")
            gate_pair[gate] = gate
            continue
        match = best_match(new_direct[gate], start_chain)
        if match and inferred.match(match) and best_match(start_direct[match], new_chain) == gate:
            gate_pair[gate] = match
    unpaired = sorted(gate for gate in new.clock_gates() if gate not in gate_pair)
    print(f"eco_patch: paired {len(gate_pair) - 2} of {len(new.clock_gates())} clock gates, "
          f"{len(unpaired)} gates clock registers that the start netlist gates otherwise")

    def output_net_name(base):
        return f"{arguments.prefix}_" + re.sub(r"\W+", "_", base).strip("_") + "_qn"

    # Map each boundary point of the new netlist to a net reference in the start database
    # New registers keep their source names, and their outputs are new nets.
    # An input port's logic hangs on its port buffer.
    def start_reference(key):
        if key[0] == "register":
            if key[1] in start_register:
                return ["pin", start_register[key[1]], "QN"]
            return ["new", output_net_name(key[1])]
        if key[0] == "port":
            loads = start.loads.get(key[1], [])
            if len(loads) == 1 and loads[0][0] != "port" and start.instances[loads[0][0]][0].startswith("BUF"):
                return ["pin", loads[0][0], "Y"]
            return ["port", key[1]]
        name = gate_pair.get(key[1], key[1])
        if name not in start.instances:
            sys.exit(f"eco_patch: boundary pin {name}/{key[2]} is not in the start netlist")
        return ["pin", name, key[2]]

    # List the points to compare
    # The next state of a register depends on its D and on the enables of the
    # gates on its clock. Synthesis may move an enable between the two, so a
    # register has changed only when the next state that both give together
    # differs. Its D and the enables are compared too, to find what to copy.
    def next_state(netlist, name, chain):
        return ("next", netlist.net_of(name, "D"), [netlist.net_of(gate, "ENA") for gate in chain], netlist.net_of(name, "QN"))

    points = []
    for base in sorted(set(new_register) & set(start_register)):
        new_name, start_name = new_register[base], start_register[base]
        points.append((("next", base), next_state(new, new_name, new_chain[base][0]),
                       next_state(start, start_name, start_chain[base][0])))
        points.append((("D", base), ("net", new.net_of(new_name, "D")), ("net", start.net_of(start_name, "D"))))
    for gate, start_gate in sorted(gate_pair.items()):
        if gate in new.instances:
            points.append((("ENA", gate), ("net", new.net_of(gate, "ENA")), ("net", start.net_of(start_gate, "ENA"))))
    for name, (master, pins) in sorted(new.instances.items()):
        if master.startswith("fakeregfile"):
            for pin, (net, direction) in sorted(pins.items()):
                if direction == "INPUT" and "clk" not in pin:
                    points.append((("pin", name, pin), ("net", net), ("net", start.net_of(name, pin))))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            points.append((("port", port), ("net", port), ("net", port)))

    # Compare each point by its boundary points, by random values, and by a proof
    # Random values show most changes at once. A change that only a rare
    # combination of inputs shows, such as a new command code, is left to a
    # SAT sweep of both cones, which runs on the points that look unchanged.
    # A point that the sweep cannot decide counts as changed, and copying its
    # cone is always safe.
    def support_and_value(netlist, support, signature, expression):
        if expression[0] == "net":
            return support.of(expression[1]), signature.of(expression[1])
        _, data, enables, held = expression
        points = set(support.of(data))
        enable = MASK
        for net in enables:
            points |= support.of(net)
            enable &= signature.of(net)
        value = (enable & signature.of(data)) | (~enable & ~signature.of(held) & MASK)
        return points, value

    changed_points = set()
    look_alike = []
    for point in points:
        if (support_and_value(new, new_support, new_signature, point[1])
                != support_and_value(start, start_support, start_signature, point[2])):
            changed_points.add(point[0])
        else:
            look_alike.append(point)
    proved_changed = unproven(new, start, look_alike, functions)
    changed_points |= proved_changed
    print(f"eco_patch: {len(changed_points)} of {len(points)} points changed, {len(proved_changed)} of them found by the proof")

    # Find the changed sinks
    changed = []
    changed_gates = set()
    faults = []
    for base in sorted(new_register):
        chain, root = new_chain[base]
        mapped = [gate_pair.get(gate) for gate in chain] + [root]
        if base in start_register:
            if ("next", base) not in changed_points:
                continue
            if mapped != start_chain[base][0] + [start_chain[base][1]]:
                faults.append(f"{base} is clocked through {chain} in the new netlist and {start_chain[base][0]} in the start netlist")
                continue
            if ("D", base) in changed_points:
                changed.append((("pin", start_register[base], "D"), new.net_of(new_register[base], "D")))
        elif None in mapped:
            faults.append(f"new register {base} is clocked through {chain}, a gate that the start netlist lacks")
            continue
        for gate in chain:
            if ("ENA", gate) not in changed_points:
                continue
            if new_direct[gate] - set(added) != start_direct[gate_pair[gate]]:
                faults.append(f"gate {gate} has a new enable but clocks other registers than {gate_pair[gate]}")
            changed_gates.add(gate)
    for gate in sorted(changed_gates):
        changed.append((("pin", gate_pair[gate], "ENA"), new.net_of(gate, "ENA")))
    if faults:
        for fault in faults[:20]:
            print(f"eco_patch: {fault}")
        sys.exit(f"eco_patch: {len(faults)} changed registers cannot take their new logic on the start netlist's clocks")

    # Move changed macro inputs and output ports
    # A changed output keeps its port buffer, whose input takes the new logic.
    for label in sorted(point for point in changed_points if point[0] == "pin"):
        changed.append((label, new.net_of(label[1], label[2])))
    for label in sorted(point for point in changed_points if point[0] == "port"):
        port = label[1]
        buffer, _ = start.driver[port]
        if buffer != "port" and start.instances[buffer][0].startswith("BUF") and len(start.loads[port]) == 1:
            changed.append((("pin", buffer, "A"), port))
        else:
            changed.append((("port", port), port))
    print(f"eco_patch: {len(changed)} sinks changed their fan-in")
    kinds = collections.Counter(register_base(sink[1]).rsplit(".", 1)[-1].split("[")[0] if sink[0] == "pin" else sink[0] for sink, _ in changed)
    for kind, count in sorted(kinds.items()):
        print(f"eco_patch:   {count:4d} {kind}")

    # Copy the fan-in cones of the changed sinks and the new registers
    # Each gate of the new netlist is copied once, so cones share their gates
    # as in synthesis.
    reference_of_net = {}
    cells = []
    new_nets = set()

    def copy_cone(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reference_of_net:
                stack.pop()
                continue
            name, _ = new.driver[current]
            if name == "port" or new.is_boundary(name):
                reference_of_net[current] = start_reference(source_key(new, current))
                stack.pop()
                continue
            pending = [net for net in new.inputs(name) if net not in reference_of_net]
            if pending:
                stack.extend(pending)
                continue
            master, pins = new.instances[name]
            connections = []
            for pin, (pin_net, direction) in sorted(pins.items()):
                if direction == "OUTPUT":
                    net_name = f"{arguments.prefix}_n{len(new_nets)}"
                    new_nets.add(net_name)
                    reference_of_net[pin_net] = ["new", net_name]
                    connections.append((pin, ["new", net_name]))
                else:
                    connections.append((pin, reference_of_net[pin_net]))
            cells.append((f"{arguments.prefix}_c{len(cells)}", master, connections))
            stack.pop()

    for sink, net in changed:
        copy_cone(net)
    flops = []
    for base in added:
        name = new_register[base]
        master, pins = new.instances[name]
        data = new.net_of(name, "D")
        copy_cone(data)

        # Name the registers that share the new one's clock
        # Those with the longest common source path are its siblings.
        chain, root = new_chain[base]
        others = start_direct[gate_pair[chain[0]] if chain else root]
        if not others:
            sys.exit(f"eco_patch: new register {name} shares its clock with no register of the start netlist")
        common = {other: len(os.path.commonprefix([other, base])) for other in others}
        longest = max(common.values())
        siblings = sorted(start_register[other] for other in others if common[other] == longest)
        flops.append((name, master, reference_of_net[data], ["new", output_net_name(base)], root, siblings))

    # Write the patch
    def reference_words(reference):
        return "{" + " ".join(tcl_word(word) for word in reference) + "}"

    print(f"eco_patch: {len(cells)} cells copied, {len(flops)} new flops")
    with open(arguments.out, "w") as patch:
        patch.write(f"# Patch from {os.path.basename(arguments.start)} to {os.path.basename(arguments.new)}\n\n")
        patch.write("set patch_cells {\n")
        for name, master, connections in cells:
            words = " ".join(f"{pin} {reference_words(reference)}" for pin, reference in connections)
            patch.write(f"  {{{name} {master} {{{words}}}}}\n")
        patch.write("}\n\nset patch_flops {\n")
        for name, master, data, output, root, siblings in flops:
            words = " ".join(tcl_word(sibling) for sibling in siblings)
            patch.write(f"  {{{tcl_word(name)} {master} {reference_words(data)} {reference_words(output)} {root} {{{words}}}}}\n")
        patch.write("}\n\nset patch_sinks {\n")
        for sink, net in changed:
            patch.write(f"  {{{reference_words(list(sink))} {reference_words(reference_of_net[net])}}}\n")
        patch.write("}\n")
    print(f"eco_patch: wrote {arguments.out}")


if __name__ == "__main__":
    main()
