#!/usr/bin/env python3
# Mask layers changed against a start layout

import argparse
import collections
import re
import sys


WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class DefError(Exception):
    pass


class Lines:
    """Lines of a file with their numbers."""

    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        for line in self.handle:
            self.number += 1
            yield line


def read_tech_vias(path):
    """Return {via: set of layers} for every VIA of a technology LEF."""
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")
    vias = {}
    current = None
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "VIA" and len(fields) >= 2:
                current = fields[1]
                vias[current] = set()
            elif current and fields[0] == "END" and len(fields) >= 2 and fields[1] == current:
                current = None
            elif current and fields[0] == "LAYER" and len(fields) >= 2:
                vias[current].add(fields[1].rstrip(";"))
    if not vias:
        raise DefError(f"{path}: no VIA definitions")
    return vias


def statements(lines, path):
    """Yield (line number, token list) for each statement up to the section's END line."""
    tokens = []
    start = None
    for line in lines:
        text = line.strip()
        if not tokens and text.startswith("END "):
            return
        if not text:
            continue
        if start is None:
            start = lines.number
        tokens.extend(text.split())
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
            start = None
    raise DefError(f"{path}: section has no END line")


def section_count(fields, path, number):
    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
        raise DefError(f"{path}:{number}: unparsed section line: {' '.join(fields)}")
    return int(fields[1])


def point(tokens, index, last, path, number):
    """Read '( x y [ext] )' at index and return (x, y, extension, next index)."""
    if tokens[index] != "(":
        raise DefError(f"{path}:{number}: expected a point at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{path}:{number}: unparsed point {' '.join(tokens[index:end + 1])}")
    coordinates = []
    for position, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise DefError(f"{path}:{number}: '*' in the first point of a path")
            coordinates.append(last[position])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return coordinates[0], coordinates[1], extension, end + 1


def wiring_shapes(tokens, path, number, via_layers, special):
    """Return the shapes of a net's routing as a list of (layer, shape) pairs.

    A via counts on its cut layer and on both metal layers that it joins.
    """
    shapes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            index += 1
            continue
        if token in WIRING:
            index += 1
            continue
        layer = token
        index += 1
        width = None
        if special:
            width = tokens[index]
            index += 1
        attributes = []
        while index < len(tokens) and tokens[index] == "+":
            attributes.append(" ".join(tokens[index + 1:index + 3]))
            index += 3
        if index < len(tokens) and tokens[index] == "TAPER":
            attributes.append("TAPER")
            index += 1
        if index < len(tokens) and tokens[index] == "TAPERRULE":
            attributes.append(" ".join(tokens[index:index + 2]))
            index += 2
        if index < len(tokens) and tokens[index] == "MASK":
            attributes.append(" ".join(tokens[index:index + 2]))
            index += 2
        last = None
        kind = " ".join([layer, width or ""] + attributes)
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                x, y, extension, index = point(tokens, index, last, path, number)
                if last is not None:
                    shapes.append((layer, ("wire", kind, last, (x, y), extension)))
                last = (x, y)
                if extension is not None:
                    shapes.append((layer, ("end", kind, last, extension)))
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{path}:{number}: unparsed RECT")
                box = tuple(int(value) for value in tokens[index + 2:index + 6])
                shapes.append((layer, ("rect", kind, last, box)))
                index += 7
            elif token == "VIRTUAL":
                x, y, extension, index = point(tokens, index + 1, last, path, number)
                last = (x, y)
            elif token == "MASK":
                index += 2
            else:
                via = token
                if via not in via_layers:
                    raise DefError(f"{path}:{number}: via {via} is defined neither in the DEF nor in the LEF")
                if last is None:
                    raise DefError(f"{path}:{number}: via {via} without a point")
                index += 1
                orientation = ""
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orientation = tokens[index]
                    index += 1
                for via_layer in via_layers[via]:
                    shapes.append((via_layer, ("via", kind, via, orientation, last)))
        if last is None and index < len(tokens) and tokens[index] != ";":
            raise DefError(f"{path}:{number}: routing element on {layer} without a point")
        if index < len(tokens) and tokens[index] == ";":
            break
    return shapes


def net_shapes(tokens, path, number, via_layers, special):
    """Return (name, {layer: sorted shapes}) of one NETS or SPECIALNETS statement."""
    if tokens[0] != "-" or len(tokens) < 3:
        raise DefError(f"{path}:{number}: unparsed net: {' '.join(tokens[:6])}")
    name = tokens[1]
    by_layer = collections.defaultdict(list)
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            end = index + 2
            while end < len(tokens) and not (tokens[end] == "+" and tokens[end + 1] not in ("SHAPE", "STYLE", "MASK")):
                end += 1
            for layer, shape in wiring_shapes(tokens[index + 1:end], path, number, via_layers, special):
                by_layer[layer].append(shape)
            index = end
        else:
            index += 1
    return name, {layer: sorted(shapes, key=repr) for layer, shapes in by_layer.items()}


def read_layout(path, tech_vias):
    """Return components, pins and the routing shapes of every net by layer."""
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise DefError(f"{path}: cannot read ({error.strerror})")
    via_layers = {name: set(layers) for name, layers in tech_vias.items()}
    layout = {"components": {}, "pins": {}, "nets": {}, "specialnets": {}}
    seen = set()
    with handle:
        lines = Lines(handle)
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            number = lines.number
            if keyword == "VIAS":
                section_count(fields, path, number)
                for start, tokens in statements(lines, path):
                    if tokens[0] != "-":
                        raise DefError(f"{path}:{start}: unparsed via: {' '.join(tokens[:6])}")
                    layers = set()
                    for position, token in enumerate(tokens):
                        if token == "LAYERS":
                            layers.update(tokens[position + 1:position + 4])
                        elif token == "RECT":
                            layers.add(tokens[position + 1])
                    if not layers:
                        raise DefError(f"{path}:{start}: via {tokens[1]} has no layers")
                    via_layers[tokens[1]] = layers
                seen.add(keyword)
            elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                declared = section_count(fields, path, number)
                target = layout[keyword.lower()]
                for start, tokens in statements(lines, path):
                    if keyword in ("NETS", "SPECIALNETS"):
                        name, shapes = net_shapes(tokens, path, start, via_layers, keyword == "SPECIALNETS")
                        target[name] = shapes
                    else:
                        if tokens[0] != "-" or len(tokens) < 3:
                            raise DefError(f"{path}:{start}: unparsed {keyword.lower()} statement")
                        target[tokens[1]] = " ".join(tokens[2:])
                if len(target) != declared:
                    raise DefError(f"{path}: {keyword} declares {declared}, {len(target)} read")
                seen.add(keyword)
    for keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if keyword not in seen:
            raise DefError(f"{path}: no {keyword} section")
    return layout


def layer_order(layer):
    match = re.match(r"^([A-Za-z]+)(\d*)$", layer)
    if not match:
        return (2, 0, layer)
    kind, level = match.groups()
    return (0 if kind == "M" else 1 if kind == "V" else 2, int(level or 0), layer)


def main():
    parser = argparse.ArgumentParser(description="List the metal and via layers whose shapes differ between two DEF files")
    parser.add_argument("start", help="DEF of the start revision")
    parser.add_argument("final", help="DEF of the metal-only revision")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--nets", help="file to take the names of the changed nets")
    arguments = parser.parse_args()

    # Read both layouts
    try:
        tech_vias = read_tech_vias(arguments.lef)
        print(f"mask-layers: reading {arguments.start}", flush=True)
        start = read_layout(arguments.start, tech_vias)
        print(f"mask-layers: reading {arguments.final}", flush=True)
        final = read_layout(arguments.final, tech_vias)
    except (DefError, ValueError, IndexError) as error:
        print(f"mask-layers: ERROR {error}")
        print("mask-layers: FAIL, a layout could not be read")
        return 1
    for name, layout in (("start", start), ("final", final)):
        print(f"mask-layers: {name} has {len(layout['components'])} components, {len(layout['nets'])} nets, "
              f"{len(layout['specialnets'])} special nets")

    # Count the cells and pins that changed, which a metal-only change leaves alone
    cells = sum(1 for name in set(start["components"]) | set(final["components"])
                if start["components"].get(name) != final["components"].get(name))
    pins = sum(1 for name in set(start["pins"]) | set(final["pins"])
               if start["pins"].get(name) != final["pins"].get(name))
    print(f"mask-layers: components changed {cells}, pins changed {pins}")

    # Compare each net's shapes layer by layer
    changed = collections.defaultdict(set)
    nets_changed = set()
    for section in ("nets", "specialnets"):
        before = start[section]
        after = final[section]
        for name in set(before) | set(after):
            old = before.get(name, {})
            new = after.get(name, {})
            if old == new:
                continue
            for layer in set(old) | set(new):
                if old.get(layer) != new.get(layer):
                    changed[layer].add(name)
                    nets_changed.add(name)
    print(f"mask-layers: {len(nets_changed)} nets with changed shapes")
    if arguments.nets:
        with open(arguments.nets, "w", encoding="ascii") as handle:
            handle.writelines(f"{name}\n" for name in sorted(nets_changed))
    print(f"{'Layer':<8}{'Nets':>8}")
    for layer in sorted(changed, key=layer_order):
        print(f"{layer:<8}{len(changed[layer]):>8}")
    unchanged = sorted({layer for layout in (start, final) for section in ("nets", "specialnets")
                        for shapes in layout[section].values() for layer in shapes} - set(changed), key=layer_order)
    print(f"mask-layers: unchanged layers with shapes: {' '.join(unchanged) if unchanged else 'none'}")
    listed = " ".join(sorted(changed, key=layer_order)) if changed else "none"
    print(f"mask-layers: {len(changed)} layers changed: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
