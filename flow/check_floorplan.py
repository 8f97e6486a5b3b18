#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import os
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
LANES = 12
LANE_WIDTH = 67
SLOT_WIDTH = 64
UTILIZATION_MAX = 0.60
CHAIN_BALANCE = 0.10
SIGNAL_TOP = 7
POWER_LAYERS = {"M8", "M9"}


def words(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["dbu"] = dbu
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [(int(x), int(y), int(n) * int(s)) for x, y, n, s in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient, status)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][unescape(name)] = (master, None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if "+ SPECIAL" in entry or not entry.strip().startswith("-"):
            continue
        name = unescape(entry.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(2)), int(place.group(3)))
        else:
            design["pins"][name] = (None, None, None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        tokens = words(entry)
        if not tokens or tokens[0] != "-":
            continue
        net = unescape(tokens[1])
        pins = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            pins.append((unescape(tokens[i + 1]), tokens[i + 2]))
            i += 4
        design["nets"][net] = pins
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry):
            design.setdefault("signal_layers", set()).add(layer)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", section.group(1)))
    return design


def read_macro_sizes(platform, masters):
    sizes = {}
    for lef in sorted(Path(platform, "lef").glob("*.lef")):
        text = lef.read_text(errors="ignore")
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            if name in masters:
                sizes[name] = (float(width), float(height))
    return sizes


def flow_setting(pattern, file="setup.tcl"):
    match = re.search(pattern, (FLOW / file).read_text(), re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no match for {pattern!r} in flow/{file}")
    return match.group(1)


class Check:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}")
        return condition


def main():
    build = Path(os.environ.get("BUILD_DIR", "build/pnr"))
    def_path = Path(sys.argv[1]) if len(sys.argv) > 1 else build / "3_place.def"
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    if not def_path.exists():
        raise SystemExit(f"check_floorplan: {def_path} is missing")
    print(f"check_floorplan: reading {def_path}")
    design = read_def(def_path)
    check = Check()
    dbu = design["dbu"]
    die_lx, die_ly, die_ux, die_uy = design["die"]
    macro_master = flow_setting(r"^set macro_master (\S+)")
    halo = round(float(flow_setting(r"^set macro_halo (\S+)")) * dbu)

    # Core from the rows
    core_lx = min(x for x, y, w in design["rows"])
    core_ly = min(y for x, y, w in design["rows"])
    core_ux = max(x + w for x, y, w in design["rows"])
    core_uy = max(y for x, y, w in design["rows"]) + round(0.27 * dbu)
    column = (core_ux - core_lx) / LANES
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    print(f"core {(core_ux - core_lx) / dbu:.2f} x {(core_uy - core_ly) / dbu:.2f} um, column {column / dbu:.3f} um")

    # Utilization of cells, taps and macros over the core
    masters = {m for m, *_ in design["components"].values()}
    sizes = read_macro_sizes(platform, masters)
    missing = masters - set(sizes)
    check.expect(not missing, f"no LEF size for {sorted(missing)[:5]}")
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in design["components"].values()
               if m in sizes and not m.startswith(("FILLER", "DECAP")))
    utilization = area * dbu * dbu / core_area
    print(f"utilization {utilization:.1%}")
    check.expect(utilization <= UTILIZATION_MAX, f"utilization {utilization:.1%} over {UTILIZATION_MAX:.0%}")
    unplaced = [n for n, c in design["components"].items() if c[4] == "UNPLACED"]
    check.expect(not unplaced, f"{len(unplaced)} unplaced instances, e.g. {unplaced[:3]}")

    # Macros: one per column, upright, on the south core edge, at the column's east side
    macros = sorted((c[1], n, c) for n, c in design["components"].items() if c[0] == macro_master)
    check.expect(len(macros) == LANES, f"{len(macros)} {macro_master} macros, expected {LANES}")
    width, height = (round(v * dbu) for v in sizes.get(macro_master, (0, 0)))
    boxes = []
    for lane, (x, name, (master, _, y, orient, status)) in enumerate(macros):
        column_ux = core_lx + (lane + 1) * column
        check.expect(orient == "N", f"macro {name} orientation {orient}, expected N (R0)")
        check.expect(status in ("FIXED", "FIRM"), f"macro {name} is {status}, expected fixed")
        check.expect(y == core_ly, f"macro {name} at y {y / dbu}, expected the south core edge {core_ly / dbu}")
        east_gap = column_ux - (x + width)
        check.expect(abs(east_gap - halo) < round(0.054 * dbu),
                     f"macro {name} leaves {east_gap / dbu:.3f} um to its column's east edge, expected the halo {halo / dbu}")
        check.expect(x >= core_lx + lane * column, f"macro {name} is not in column {lane}")
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
        lane_pins = [design["pins"].get(f"lane_word[{LANE_WIDTH * lane}]", (None, None, None))]
        if lane_pins[0][1] is not None:
            check.expect(lane_pins[0][1] < x - halo and lane_pins[0][1] >= core_lx + lane * column - halo,
                         f"lane {lane} pins are not west of macro {name} in column {lane}")

    # Keep-outs: no standard cell inside a macro halo
    intruders = []
    for name, (master, x, y, orient, status) in design["components"].items():
        if master == macro_master or x is None:
            continue
        for macro, lx, ly, ux, uy in boxes:
            if lx < x < ux and ly <= y < uy:
                intruders.append(f"{name} in the halo of {macro}")
    check.expect(not intruders, f"{len(intruders)} cells in macro halos, e.g. {intruders[:3]}")

    # Pins: sides, columns and order
    def side(pin):
        layer, x, y = design["pins"].get(pin, (None, None, None))
        if x is None:
            return None
        if y <= die_ly + dbu:
            return "south"
        if y >= die_uy - dbu:
            return "north"
        if x <= die_lx + dbu:
            return "west"
        if x >= die_ux - dbu:
            return "east"
        return "inside"

    def ordered(pins):
        xs = [design["pins"][p][1] for p in pins if p in design["pins"]]
        return all(a < b for a, b in zip(xs, xs[1:]))

    for lane in range(LANES):
        pins = [f"lane_word[{bit}]" for bit in range(LANE_WIDTH * lane, LANE_WIDTH * (lane + 1))]
        pins.append(f"lane_valid[{lane}]")
        wrong = [p for p in pins if side(p) != "south"]
        check.expect(not wrong, f"lane {lane}: {len(wrong)} pins off the south edge, e.g. {wrong[:2]}")
        xs = [design["pins"][p][1] for p in pins if design["pins"].get(p, (0, None))[1] is not None]
        check.expect(xs and all(core_lx + lane * column - halo <= v < core_lx + (lane + 1) * column for v in xs),
                     f"lane {lane}: pins outside column {lane}")
        check.expect(ordered(pins), f"lane {lane}: pins out of bit order")
    for slot in range(LANES):
        pins = [f"slot_data[{bit}]" for bit in range(SLOT_WIDTH * slot, SLOT_WIDTH * (slot + 1))]
        pins += [f"slot_ctrl[{slot}]", f"slot_valid[{slot}]", f"slot_port[{2 * slot}]", f"slot_port[{2 * slot + 1}]"]
        wrong = [p for p in pins if side(p) != "north"]
        check.expect(not wrong, f"slot {slot}: {len(wrong)} pins off the north edge, e.g. {wrong[:2]}")
        xs = [design["pins"][p][1] for p in pins if design["pins"].get(p, (0, None))[1] is not None]
        check.expect(xs and all(core_lx + slot * column <= v < core_lx + (slot + 1) * column for v in xs),
                     f"slot {slot}: pins outside column {slot}")
        check.expect(ordered(pins), f"slot {slot}: pins out of bit order")
    for pin in ("core_clk", "core_rst_n"):
        check.expect(side(pin) == "south", f"{pin} is not on the south edge")
        x = design["pins"].get(pin, (None, 0, 0))[1]
        macro5_east = boxes[5][3] if len(boxes) > 5 else core_lx
        first_lane6 = design["pins"].get(f"lane_word[{LANE_WIDTH * 6}]", (None, 0, 0))[1]
        check.expect(x is not None and macro5_east <= x < first_lane6,
                     f"{pin} is not at the west end of lane 6's pins, clear of macro 5")
    west = [p for p in design["pins"] if p.startswith(("ring_", "scan_"))]
    wrong = [p for p in west if side(p) != "west"]
    check.expect(len(west) == 141 and not wrong, f"ring and scan pins: {len(west)} found, {len(wrong)} off the west edge")
    signal_pins = [p for p in design["pins"] if p not in ("VDD", "VSS")]
    high = [p for p in signal_pins if design["pins"][p][0] and int(design["pins"][p][0][1:]) > SIGNAL_TOP]
    check.expect(not high, f"{len(high)} signal pins above M{SIGNAL_TOP}")

    # Layers: signals M1 to M7, M8 and M9 for power only
    signal = flow_setting(r"set_routing_layers -signal M(\d)-M(\d)")
    clock = flow_setting(r"set_routing_layers .*-clock M\d-M(\d)")
    check.expect(int(signal) >= 1 and int(clock) <= SIGNAL_TOP and int(flow_setting(r"set_routing_layers -signal M\d-M(\d)")) <= SIGNAL_TOP,
                 "flow routing layers reach above M7")
    used = design.get("signal_layers", set())
    check.expect(not (used & POWER_LAYERS), f"signal wires on {sorted(used & POWER_LAYERS)}")
    check.expect(POWER_LAYERS <= design["special_layers"], f"power mesh lacks {sorted(POWER_LAYERS - design['special_layers'])}")

    # Scan chains: trace each from scan_in through SI pins to scan_out
    drivers, loads = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, ("",))[0]
            is_output = pin in ("Y", "QN", "Q") or (pin == "GCLK")
            (drivers if is_output else loads).setdefault(net, []).append((inst, pin, master))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    def next_stage(net, chain):
        # Search through buffers, inverters, lockup latches and the output gate for the next SI or the scan output
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if ("PIN", f"scan_out[{chain}]") in design["nets"].get(current, []):
                return "end"
            for inst, pin, master in loads.get(current, []):
                if master.startswith("SDFH") and pin == "SI":
                    return inst
            for inst, pin, master in loads.get(current, []):
                output = {"BUF": "Y", "HB": "Y", "INV": "Y", "DLL": "Q", "AND": "Y"}.get(re.match(r"[A-Z]*", master).group(0))
                if output and pin in ("A", "D") and (inst, output) in net_of:
                    frontier.append(net_of[(inst, output)])
        return None

    lengths = []
    for chain in range(LANES):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = 0
        visited = set()
        stage = next_stage(net, chain) if net else None
        while stage not in (None, "end") and stage not in visited:
            visited.add(stage)
            flops += 1
            net = net_of.get((stage, "QN"))
            stage = next_stage(net, chain) if net else None
        check.expect(stage == "end", f"chain {chain} does not reach scan_out[{chain}] (stopped after {flops} flops)")
        lengths.append(flops)
    scan_flops = sum(1 for m, *_ in design["components"].values() if m.startswith("SDFH"))
    plain = sum(1 for m, *_ in design["components"].values() if m.startswith("DFF"))
    print(f"chains {lengths}, {scan_flops} scan flops")
    check.expect(plain == 0, f"{plain} flops without scan")
    check.expect(sum(lengths) == scan_flops, f"chains hold {sum(lengths)} of {scan_flops} scan flops")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_BALANCE, f"chains differ by {spread:.1%}, over {CHAIN_BALANCE:.0%}")

    print(f"check_floorplan: {check.count - len(check.failures)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
