#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

EDGES = ("south", "east", "north", "west")
TOLERANCE = 0.001


def read_lef(path):
    macro = None
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": "", "use": "SIGNAL", "ports": []}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "PORT":
                pins[name]["ports"].append([])
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                pins[name]["ports"][-1].append((layer, box))
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    return macro, size, pins


def edge_of(box, size):
    left, bottom, right, top = box
    width, height = size
    if bottom <= TOLERANCE:
        return "south", (left + right) / 2
    if top >= height - TOLERANCE:
        return "north", (left + right) / 2
    if left <= TOLERANCE:
        return "west", (bottom + top) / 2
    if right >= width - TOLERANCE:
        return "east", (bottom + top) / 2
    return None, None


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            ranges.append((start, previous))
            start = bit
        previous = bit
    ranges.append((start, previous))
    return ranges


def signal_rows(size, pins):
    # one row for each bus, edge and layer
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["ports"][0][0]
        edge, position = edge_of(box, size)
        if edge is None:
            raise ValueError(f"pin {name} does not touch an edge")
        base, bit = split_bus(name)
        groups[(base, edge, layer)].append((bit, position, pin["direction"]))
    rows = []
    for (base, edge, layer), members in groups.items():
        bits = [bit for bit, _, _ in members if bit is not None]
        if bits:
            label = ", ".join(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]"
                              for low, high in reversed(bit_ranges(bits)))
        else:
            label = base
        positions = [position for _, position, _ in members]
        rows.append((EDGES.index(edge), min(positions), edge, layer, label,
                     members[0][2].lower(), len(members), min(positions), max(positions)))
    rows.sort()
    return rows


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for port in pin["ports"] for layer, _ in port})
        centres = []
        for port in pin["ports"]:
            left = min(box[0] for _, box in port)
            bottom = min(box[1] for _, box in port)
            right = max(box[2] for _, box in port)
            top = max(box[3] for _, box in port)
            centres.append(((left + right) / 2, (bottom + top) / 2, right - left, top - bottom))
        rows.append((name, pin["use"].lower(), layers, centres))
    return rows


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        print("usage: pin_map.py ABSTRACT_LEF", file=sys.stderr)
        return 1
    macro, size, pins = read_lef(sys.argv[1])
    print(f"{macro}: {size[0]:g} x {size[1]:g} um, origin at the south-west corner")
    print()
    signals = [[edge, layer, f"``{label}``", direction, str(count), f"{low:.2f} to {high:.2f}"]
               for _, _, edge, layer, label, direction, count, low, high in signal_rows(size, pins)]
    print(list_table(["Edge", "Layer", "Pins", "Direction", "Count", "Span (um)"], signals,
                     [9, 8, 45, 11, 8, 19]))
    print()
    for name, use, layers, centres in supply_rows(pins):
        xs = sorted({round(x, 3) for x, _, _, _ in centres})
        ys = sorted({round(y, 3) for _, y, _, _ in centres})
        widths = sorted({(round(w, 3), round(h, 3)) for _, _, w, h in centres})
        print(f"{name} ({use}) on {', '.join(layers)}: {len(centres)} ports, "
              f"port boxes {', '.join(f'{w:g} x {h:g}' for w, h in widths)} um")
        print(f"  centres x: {' '.join(f'{x:g}' for x in xs)}")
        print(f"  centres y: {' '.join(f'{y:g}' for y in ys)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
