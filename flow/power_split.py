#!/usr/bin/env python3
"""Power split of a sign-off report by group, unit and clock gate."""

import argparse
import collections
import gzip
import json
import re
import sys
from pathlib import Path

UNITS = [
    "lane receivers",
    "deskew control",
    "register files",
    "aligners",
    "reconfiguration",
    "crossbar and slots",
    "ring node and snapshot",
    "clock tree",
    "clock gates",
    "hold and repair buffers",
    "scan",
    "spares",
    "unattributed",
]

# Units by instance name, first match wins
NAMED_UNITS = [
    (r"spare_", "spares"),
    (r"(clkbuf_|clknet_|register_file_clock_buffer)", "clock tree"),
    (r"(hold\d|hold_eco|rebuffer|load_slew)", "hold and repair buffers"),
    (r"(scan_en_buffer|scan_out_|scan_lockup)", "scan"),
    (r"g_lane\[\d+\]\.u_deskew_buffer\.u_memory\.", "register files"),
    (r"g_lane\[\d+\]\.u_deskew_buffer\.", "deskew control"),
    (r"g_lane\[\d+\]\.u_lane_rx\.", "lane receivers"),
    (r"u_reconfig\.g_aligner\[\d+\]\.", "aligners"),
    (r"u_reconfig\.", "reconfiguration"),
    (r"u_crossbar\.", "crossbar and slots"),
    (r"(u_ring_node|u_snapshot|u_sync_|u_ring_reset|u_core_reset)", "ring node and snapshot"),
]

# Units of the output ports, for logic that ends at a port
PORT_UNITS = [("slot_", "crossbar and slots"), ("ring_tx_", "ring node and snapshot"), ("scan_out", "scan")]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"power split: FAIL, {message}", flush=True)
    sys.exit(1)


def open_text(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def named_unit(name):
    for pattern, unit in NAMED_UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Pin directions and macros from LEF
def read_lef(paths):
    directions = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
    return directions, blocks


# Sequential cells, clock pins and clock-pin energy from Liberty
def read_liberty(paths):
    sequential = set()
    gates = set()
    clock_pins = collections.defaultdict(set)
    clock_energy = collections.defaultdict(dict)
    token = re.compile(r'(\bcell|\bpin|\bbus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|\b(ff|latch)\s*\(|'
                       r'\b(clock_gating_integrated_cell)\b|\bclock\s*:\s*"?true|'
                       r'\b(rise_power|fall_power)\b|\bvalues\s*\(\s*"([^"]*)"|([{}])')
    for path in paths:
        with open_text(path) as liberty:
            text = liberty.read()
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        power_kind = None
        for match in token.finditer(text):
            group, name, storage, gating, power, values, brace = match.groups()
            if brace == "{":
                depth += 1
            elif brace == "}":
                depth -= 1
                if depth < pin_depth:
                    pin, pin_depth = None, -1
                if depth < cell_depth:
                    cell, cell_depth = None, -1
            elif group == "cell":
                depth += 1
                cell, cell_depth = name, depth
            elif group in ("pin", "bus"):
                depth += 1
                if pin is None:
                    pin, pin_depth = name, depth
            elif storage and cell:
                sequential.add(cell)
            elif gating and cell:
                sequential.add(cell)
                gates.add(cell)
            elif power:
                power_kind = power
            elif values is not None and cell and pin and power_kind:
                if pin in clock_pins[cell]:
                    numbers = [float(value) for value in values.replace(",", " ").split()]
                    clock_energy[cell].setdefault(pin, []).append(sum(numbers) / len(numbers))
                power_kind = None
            elif cell and pin and match.group(0).startswith("clock"):
                clock_pins[cell].add(pin)
    energy = {cell: {pin: sum(values) / len(values) for pin, values in pins.items()}
              for cell, pins in clock_energy.items()}
    return sequential, gates, clock_pins, energy


# Flat netlist: ports, instances and nets
def read_netlist(path):
    ports = {}
    instances = {}
    aliases = []
    with open_text(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not found:
                fail(f"cannot read port statement '{statement[:80]}'")
            high, low, name = found.group(3), found.group(4), found.group(5)
            if high is None:
                ports[name] = keyword
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = keyword
        elif keyword in ("wire", "endmodule") or keyword.startswith("module"):
            continue
        elif keyword == "assign":
            found = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not found:
                fail(f"cannot read '{statement[:80]}'")
            aliases.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
        else:
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not found:
                fail(f"cannot read '{statement[:80]}'")
            cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
            pins = {}
            for pin, expression in connection.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [net.strip().lstrip("\\") for net in expression[1:-1].split(",")]
                else:
                    nets = [expression.lstrip("\\")] if expression else []
                pins[pin] = [net for net in nets if net and "'" not in net]
            instances[name] = (cell, pins)
    return ports, instances, aliases


def build_nets(ports, instances, aliases, directions):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            if PHYSICAL.match(cell):
                continue
            fail(f"no LEF for cell {cell} of {name}")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"no pin {pin} on cell {cell} of {name}")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("<port>", port)
        else:
            loads[port].append(("<port>", port))
    for left, right in aliases:
        if ports.get(left) == "output":
            loads[right].append(("<port>", left))
    return drivers, loads


def read_activity(path):
    activity = {}
    line_format = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The file ends with the loop that applies the values, which is not read
    with open_text(path) as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            found = line_format.match(line.strip())
            if not found:
                fail(f"cannot read activity line '{line.strip()[:80]}'")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    table = {}
    with open_text(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"line {number} of {path} has {len(fields)} fields")
            table[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    return table


class Design:
    def __init__(self, report_dir, netlist, lef, liberty, macro_each):
        self.macro_each = macro_each
        report_dir = Path(report_dir)
        print(f"power split: reading {report_dir}", flush=True)
        report = json.loads(open_text(report_dir / "report.json").read())
        self.figures = report.get("figures", {})
        for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                       "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            if figure not in self.figures:
                fail(f"{report_dir}/report.json has no figure {figure}")
        self.table = read_instances(report_dir / "power" / "instances.tsv")
        self.activity = read_activity(report_dir / "activity" / "activity.tcl")
        self.directions, self.blocks = lef
        self.sequential, self.gates, self.clock_pins, self.clock_energy = liberty
        print(f"power split: reading {netlist}", flush=True)
        ports, self.instances, aliases = read_netlist(netlist)
        self.drivers, self.loads = build_nets(ports, self.instances, aliases, self.directions)
        self.check_table()
        self.trace_clocks()
        self.attribute()

    # Every instance is in both the table and the netlist, and the table adds up to the report
    def check_table(self):
        missing = [name for name, row in self.table.items()
                   if name not in self.instances and not PHYSICAL.match(row[0])]
        if missing:
            fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
        missing = [name for name, (cell, pins) in self.instances.items()
                   if name not in self.table and not PHYSICAL.match(cell)]
        if missing:
            fail(f"{len(missing)} instances of the netlist are not in the power table, first {missing[0]}")
        self.table_mw = sum(row[4] for row in self.table.values()) * 1e3
        macros = sum(1 for cell, pins in self.instances.values() if cell in self.blocks)
        self.macro_mw = macros * self.macro_each
        total = self.table_mw + self.macro_mw
        if abs(total - self.figures["power_mw"]) > 0.01:
            fail(f"the table ({self.table_mw:.3f} mW) and {macros} macros at {self.macro_each} mW "
                 f"do not add up to power_mw {self.figures['power_mw']:.3f}")
        print(f"power split: table {self.table_mw:.3f} mW plus {macros} macros at {self.macro_each} mW gives "
              f"power_mw {self.figures['power_mw']:.3f}", flush=True)

    def is_sequential(self, name):
        return self.instances[name][0] in self.sequential

    def is_gate(self, name):
        return self.instances[name][0] in self.gates

    def is_macro(self, name):
        return self.instances[name][0] in self.blocks

    def is_clock_pin(self, name, pin):
        cell = self.instances[name][0]
        return pin in self.clock_pins.get(cell, ()) or pin == "CLK"

    def input_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.directions[cell].get(pin) != "output" for net in nets]

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.directions[cell].get(pin) == "output" for net in nets]

    # Nearest clock gate or root port behind every clock pin
    def trace_clocks(self):
        print("power split: tracing clock pins", flush=True)
        source_of_net = {}

        def source(net):
            path = []
            while net not in source_of_net:
                path.append(net)
                driver = self.drivers.get(net)
                if driver is None:
                    found = ("none", net)
                    break
                name, pin = driver
                if name == "<port>":
                    found = ("port", pin)
                    break
                if self.is_gate(name):
                    found = ("gate", name)
                    break
                inputs = self.input_nets(name)
                if self.is_sequential(name) or len(inputs) != 1:
                    found = ("cell", name)
                    break
                net = inputs[0]
            else:
                found = source_of_net[net]
            for step in path:
                source_of_net[step] = found
            return found

        self.clock_source = {}
        for name, (cell, pins) in self.instances.items():
            if cell in self.sequential or cell in self.blocks:
                for pin, nets in pins.items():
                    if self.is_clock_pin(name, pin) and nets:
                        self.clock_source[(name, pin)] = source(nets[0])

    def unit_of_register(self, name):
        unit = named_unit(name)
        if unit == "register files":
            return "deskew control"
        return unit

    # Units of every instance, logic by the registers that it drives
    def attribute(self):
        print("power split: attributing logic to the registers it drives", flush=True)
        self.unit = {}
        gate_flops = collections.defaultdict(collections.Counter)
        for (name, pin), (kind, where) in self.clock_source.items():
            if kind == "gate" and self.is_sequential(name) and not self.is_gate(name):
                gate_flops[where][self.unit_of_register(name) or "unattributed"] += 1
        self.gate_flops = gate_flops

        def endpoint_unit(name, pin):
            if name == "<port>":
                for prefix, unit in PORT_UNITS:
                    if pin.startswith(prefix):
                        return unit
                return "unattributed"
            if self.is_clock_pin(name, pin) or (self.is_macro(name) and pin in ("rclk", "wclk")):
                return "clock tree"
            if self.is_gate(name):
                unit = named_unit(name)
                if unit is None and gate_flops.get(name):
                    unit = gate_flops[name].most_common(1)[0][0]
                return unit or "unattributed"
            return self.unit_of_register(name) or "unattributed"

        nearest = {}

        def reach(start):
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in nearest:
                    continue
                children = [(load, pin) for net in self.output_nets(name) for load, pin in self.loads.get(net, ())]
                if not expanded:
                    stack.append((name, True))
                    for load, pin in children:
                        if load != "<port>" and load not in nearest and not self.is_sequential(load) \
                                and not self.is_macro(load):
                            stack.append((load, False))
                    continue
                best, units = None, collections.Counter()
                for load, pin in children:
                    if load == "<port>" or self.is_sequential(load) or self.is_macro(load):
                        distance, found = 0, collections.Counter([endpoint_unit(load, pin)])
                    else:
                        distance, found = nearest.get(load, (None, None))
                        if distance is None:
                            continue
                        distance += 1
                    if best is None or distance < best:
                        best, units = distance, collections.Counter(found)
                    elif distance == best:
                        units.update(found)
                nearest[name] = (best, units) if best is not None else (None, None)

        self.mixed = 0
        for name, (cell, pins) in self.instances.items():
            if PHYSICAL.match(cell):
                continue
            unit = named_unit(name)
            if unit is None and cell in self.gates:
                unit = "clock gates"
            if unit is None and cell not in self.sequential and cell not in self.blocks:
                reach(name)
                distance, units = nearest[name]
                if units:
                    unit = units.most_common(1)[0][0]
                    self.mixed += len(units) > 1
            if cell in self.gates:
                unit = "clock gates"
            self.unit[name] = unit or "unattributed"

    # Sums by unit
    def units(self):
        sums = {unit: [0, 0.0, 0.0, 0.0, 0.0] for unit in UNITS}
        for name, row in self.table.items():
            if PHYSICAL.match(row[0]):
                continue
            entry = sums[self.unit[name]]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += row[index + 1] * 1e3
        return sums

    # Flops behind a gate and not, by unit
    def gating(self):
        sums = collections.defaultdict(lambda: [0, 0.0])
        for (name, pin), (kind, where) in self.clock_source.items():
            if not self.is_sequential(name) or self.is_gate(name):
                continue
            state = "gated" if kind == "gate" else "free"
            entry = sums[(self.unit_of_register(name) or "unattributed", state)]
            entry[0] += 1
            entry[1] += self.table.get(name, (None, 0, 0, 0, 0))[4] * 1e3
        return sums

    def gate_rows(self):
        rows = []
        for name, (cell, pins) in self.instances.items():
            if cell not in self.gates:
                continue
            density, duty = self.activity.get(f"{name}.ENA", (None, None))
            if duty is None:
                fail(f"no activity for the enable of {name}")
            flops = self.gate_flops.get(name, collections.Counter())
            unit = flops.most_common(1)[0][0] if flops else named_unit(name) or "unattributed"
            upstream = self.clock_source.get((name, "CLK"), ("none", ""))
            rows.append((name, unit, sum(flops.values()), duty, density, self.table.get(name, (0, 0, 0, 0, 0))[4] * 1e3,
                         upstream[1] if upstream[0] == "gate" else ""))
        return rows

    # Register file enables and the clock energy that gating by them would save
    def register_files(self):
        rows = []
        for name, (cell, pins) in sorted(self.instances.items()):
            if cell not in self.blocks:
                continue
            energy = self.clock_energy.get(cell, {})
            row = [name]
            for clock, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
                density, _ = self.activity.get(f"{name}.{clock}", (None, None))
                _, duty = self.activity.get(f"{name}.{enable}", (None, None))
                if density is None or duty is None or clock not in energy:
                    fail(f"no activity or clock energy for {name}.{clock} and {enable}")
                row += [duty, energy[clock] * 1e-12 * density * 1e3, energy[clock] * 1e-12 * density * (1 - duty) * 1e3]
            row.append(self.table[name][4] * 1e3)
            rows.append(row)
        return rows

    # Flops or input ports that match a pattern, and the logic that they reach before the next register
    # The exclusive part is the logic that takes no input from anywhere else.
    def cone(self, pattern):
        sources = [name for name in self.instances if re.search(pattern, name) and self.is_sequential(name)]
        starts = [net for name in sources for net in self.output_nets(name)]
        ports = [net for net, (name, pin) in self.drivers.items() if name == "<port>" and re.search(pattern, pin)]
        seen, stack = set(), starts + ports
        while stack:
            net = stack.pop()
            for load, pin in self.loads.get(net, ()):
                if load == "<port>" or load in seen or self.is_sequential(load) or self.is_macro(load):
                    continue
                seen.add(load)
                stack.extend(self.output_nets(load))
        inside = set(sources)
        exclusive = set()
        grown = True
        while grown:
            grown = False
            for cell in seen - exclusive:
                drivers = [self.drivers.get(net, ("<none>", "")) for net in self.input_nets(cell)]
                if all(name in inside or name in exclusive or (name == "<port>" and net in ports)
                       for (name, net) in drivers):
                    exclusive.add(cell)
                    grown = True
        hold = [name for name in seen if self.unit.get(name) == "hold and repair buffers"]
        return (len(sources) + len(ports), self.power(sources), len(seen), self.power(seen), len(exclusive),
                self.power(exclusive), len(hold), self.power(hold))

    def power(self, names):
        return sum(self.table.get(name, (0, 0, 0, 0, 0))[4] for name in names) * 1e3

    # Internal power of the most common flop against its output transitions per cycle, with a running clock
    def flop_fit(self, clock_rate):
        cells = collections.Counter(cell for cell, pins in self.instances.values()
                                    if cell in self.sequential and cell not in self.gates)
        cell = cells.most_common(1)[0][0]
        points = []
        for name, (master, pins) in self.instances.items():
            if master != cell or self.activity.get(f"{name}.CLK", (0, 0))[0] < 0.99 * clock_rate:
                continue
            outputs = [self.activity.get(f"{name}.{pin}", (0, 0))[0] for pin, nets in pins.items()
                       if nets and self.directions[master].get(pin) == "output"]
            if outputs:
                points.append((2 * outputs[0] / clock_rate, self.table[name][1] * 1e6))
        count = len(points)
        if count < 2:
            fail(f"too few flops of {cell} with a running clock to fit")
        mean_x = sum(x for x, y in points) / count
        mean_y = sum(y for x, y in points) / count
        spread = sum((x - mean_x) ** 2 for x, y in points)
        if spread == 0:
            fail(f"the flops of {cell} all toggle alike, so their power cannot be fitted")
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
        return cell, count, mean_y - slope * mean_x, slope

    # Flops by the share of their root clock's cycles in which their own clock pin toggles
    def duty_bins(self):
        def root(kind, where):
            while kind == "gate":
                kind, where = self.clock_source.get((where, "CLK"), ("none", where))
            return where if kind == "port" else None

        bins = collections.OrderedDict((label, [0, 0.0]) for label in
                                       ("free clock", "gated, open 99% or more", "gated, open 50% to 99%",
                                        "gated, open 10% to 50%", "gated, open under 10%"))
        for (name, pin), (kind, where) in self.clock_source.items():
            if not self.is_sequential(name) or self.is_gate(name):
                continue
            if kind != "gate":
                label = "free clock"
            else:
                port = root(kind, where)
                if port is None or not self.activity.get(port, (0, 0))[0]:
                    fail(f"no clock port with activity behind {name}")
                value = self.activity.get(f"{name}.{pin}", (0, 0))[0] / self.activity[port][0]
                label = ("gated, open 99% or more" if value >= 0.99 else "gated, open 50% to 99%" if value >= 0.5
                         else "gated, open 10% to 50%" if value >= 0.1 else "gated, open under 10%")
            bins[label][0] += 1
            bins[label][1] += self.table[name][4] * 1e3
        return bins


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def write_tsv(path, header, rows):
    with open(path, "w") as output:
        output.write("\t".join(header) + "\n")
        for row in rows:
            output.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="sign-off run folder with report.json, power/ and activity/")
    parser.add_argument("--netlist", required=True, help="routed netlist of the run")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the sequential cells and macros")
    parser.add_argument("--macro-mw", type=float, required=True, help="power that the configuration adds to each macro")
    parser.add_argument("--before", help="another run folder, shown beside this one")
    parser.add_argument("--before-netlist", help="routed netlist of the other run")
    parser.add_argument("--cone", action="append", default=[],
                        help="regular expression of flops or input ports whose logic is summed")
    parser.add_argument("--out", help="folder for the tables as TSV")
    arguments = parser.parse_args()
    if not arguments.lef or not arguments.lib:
        fail("give the cells' LEF and Liberty")
    if bool(arguments.before) != bool(arguments.before_netlist):
        fail("--before needs --before-netlist")

    lef = read_lef(arguments.lef)
    liberty = read_liberty(arguments.lib)
    if not liberty[2]:
        fail("no clock pin in the Liberty given")
    design = Design(arguments.report, arguments.netlist, lef, liberty, arguments.macro_mw)
    before = Design(arguments.before, arguments.before_netlist, lef, liberty, arguments.macro_mw) if arguments.before else None
    out = Path(arguments.out) if arguments.out else None
    if out:
        out.mkdir(parents=True, exist_ok=True)

    # Sign-off groups
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    rows = [[name, f"{design.figures[name]:.3f}"] + ([f"{before.figures[name]:.3f}",
            f"{design.figures[name] - before.figures[name]:+.3f}"] if before else []) for name in names]
    rows.append(["macro power added by the configuration", f"{design.macro_mw:.3f}"] +
                ([f"{before.macro_mw:.3f}", f"{design.macro_mw - before.macro_mw:+.3f}"] if before else []))
    header = ["figure", "mW"] + (["before, mW", "change, mW"] if before else [])
    print_table("Sign-off groups", header, rows)

    # Units
    units = design.units()
    units_before = before.units() if before else None
    rows = []
    for unit in UNITS:
        count, internal, switching, leakage, total = units[unit]
        row = [unit, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}",
               f"{100 * total / design.table_mw:.1f}"]
        if before:
            row += [f"{units_before[unit][4]:.3f}", f"{total - units_before[unit][4]:+.3f}"]
        rows.append(row)
    rows.append(["total of the table", sum(units[unit][0] for unit in UNITS), "", "", "",
                 f"{design.table_mw:.3f}", "100.0"] + ([f"{before.table_mw:.3f}",
                 f"{design.table_mw - before.table_mw:+.3f}"] if before else []))
    header = ["unit", "cells", "internal", "switching", "leakage", "total, mW", "%"] + \
        (["before, mW", "change, mW"] if before else [])
    print_table("Units, from the instance table", header, rows)
    print(f"logic cells whose nearest registers lie in more than one unit: {design.mixed}, "
          "each given to the unit with most of them")
    if out:
        write_tsv(out / "units.tsv", header, rows)

    # Clock gating
    gating = design.gating()
    rows = []
    for unit in UNITS:
        gated, free = gating.get((unit, "gated"), [0, 0.0]), gating.get((unit, "free"), [0, 0.0])
        if gated[0] or free[0]:
            rows.append([unit, gated[0], f"{gated[1]:.3f}", free[0], f"{free[1]:.3f}"])
    rows.append(["all", sum(value[0] for key, value in gating.items() if key[1] == "gated"),
                 f"{sum(value[1] for key, value in gating.items() if key[1] == 'gated'):.3f}",
                 sum(value[0] for key, value in gating.items() if key[1] == "free"),
                 f"{sum(value[1] for key, value in gating.items() if key[1] == 'free'):.3f}"])
    header = ["unit", "flops behind a gate", "mW", "flops on the free clock", "mW"]
    print_table("Flops and latches behind a clock gate", header, rows)
    if out:
        write_tsv(out / "gating.tsv", header, rows)

    # Gates by unit, with their enable duty weighted by the flops behind them
    gates = design.gate_rows()
    summary = collections.defaultdict(lambda: [0, 0, 0.0, 1.0, 0.0, 0.0])
    for name, unit, flops, duty, density, power, upstream in gates:
        entry = summary[unit]
        entry[0] += 1
        entry[1] += flops
        entry[2] += duty * flops
        entry[3] = min(entry[3], duty)
        entry[4] = max(entry[4], duty)
        entry[5] += power
    rows = [[unit, entry[0], entry[1], f"{entry[2] / entry[1]:.3f}" if entry[1] else "-", f"{entry[3]:.3f}",
             f"{entry[4]:.3f}", f"{entry[5]:.3f}"] for unit, entry in sorted(summary.items())]
    header = ["unit", "gates", "flops", "enable duty, flop-weighted", "lowest", "highest", "gate power, mW"]
    print_table("Clock gates by the unit of their flops", header, rows)
    if out:
        write_tsv(out / "gates.tsv", ["gate", "unit", "flops", "enable_duty", "enable_transitions_per_s",
                                      "gate_mw", "gated_by"],
                  [[name, unit, flops, f"{duty:.4f}", f"{density:.4g}", f"{power:.4f}", upstream]
                   for name, unit, flops, duty, density, power, upstream in sorted(gates)])

    # Register files
    files = design.register_files()
    rows = [[name, f"{read:.3f}", f"{read_mw:.3f}", f"{read_saved:.3f}", f"{write:.3f}", f"{write_mw:.3f}",
             f"{write_saved:.3f}", f"{total:.3f}"]
            for name, read, read_mw, read_saved, write, write_mw, write_saved, total in files]
    rows.append(["all", "", f"{sum(row[2] for row in files):.3f}", f"{sum(row[3] for row in files):.3f}", "",
                 f"{sum(row[5] for row in files):.3f}", f"{sum(row[6] for row in files):.3f}",
                 f"{sum(row[7] for row in files):.3f}"])
    header = ["register file", "ren duty", "rclk mW", "saved by gating rclk", "wen duty", "wclk mW",
              "saved by gating wclk", "table mW"]
    print_table("Register file enables and clock power (Liberty view typical only, estimates)", header, rows)
    if out:
        write_tsv(out / "register_files.tsv", header, rows)

    # Flops by how often their clock runs
    rows = [[label, count, f"{power:.3f}"] for label, (count, power) in design.duty_bins().items()]
    print_table("Flops and latches by the share of the workload in which their clock runs",
                ["clock", "flops", "mW"], rows)

    # Flop power against activity, in cycles of the fastest clock port
    clock_rate = max(density for name, (density, duty) in design.activity.items() if "." not in name)
    cell, count, clock_uw, toggle_uw = design.flop_fit(clock_rate)
    print(f"\n{cell}, fitted over {count} flops with a running clock: {clock_uw:.3f} uW with the output still, "
          f"and {toggle_uw:.3f} uW more for each output transition per cycle (internal power)")

    # Cones of chosen registers and inputs
    rows = []
    for pattern in arguments.cone:
        sources, source_mw, cells, cell_mw, exclusive, exclusive_mw, hold, hold_mw = design.cone(pattern)
        if sources == 0:
            fail(f"no flop or input port matches {pattern}")
        rows.append([pattern, sources, f"{source_mw:.3f}", cells, f"{cell_mw:.3f}", exclusive, f"{exclusive_mw:.3f}",
                     hold, f"{hold_mw:.3f}"])
    if rows:
        print_table("Flops or input ports and the logic they reach before the next register",
                    ["flops or ports", "count", "mW", "logic cells", "mW", "driven by them alone", "mW",
                     "hold and repair buffers", "mW"], rows)

    print(f"\npower split: PASS, {len(design.table)} instances, {design.table_mw:.3f} mW in the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
