#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Coordinate along each edge, and the direction in which the table lists its pins
EDGES = {
    "west": ("y", -1),
    "south": ("x", 1),
}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Placed:
    def __init__(self, layer, box):
        self.layer = layer
        self.box = box              # xmin, ymin, xmax, ymax in database units

    def centre(self, axis):
        low, high = (self.box[0], self.box[2]) if axis == "x" else (self.box[1], self.box[3])
        return (low + high) / 2


def read_pins(path):
    units = None
    die = None
    entries = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] == ["PINS"]:
                break
        else:
            sys.exit(f"{path}: no PINS section")
        entry = None
        for line in text:
            if line.strip().startswith("END PINS"):
                break
            if line.lstrip().startswith("- "):
                entry = []
                entries.append(entry)
            if entry is not None:
                entry.extend(line.split())
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA before the pins")

    pins = {}
    for words in entries:
        name = words[1]
        if "POWER" in words or "GROUND" in words:
            continue
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if len(layers) != 1 or len(places) != 1:
            sys.exit(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} placements, the table takes one of each")
        at = layers[0]
        layer = words[at + 1]
        numbers = [int(word) for word in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", word)][:4]
        at = places[0]
        x, y = int(words[at + 2]), int(words[at + 3])
        orientation = words[at + 5]
        turn = ORIENTATIONS[orientation]
        corners = [turn(numbers[0], numbers[1]), turn(numbers[2], numbers[3])]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        pins[name] = Placed(layer, box)
    return units, die, pins


def read_order(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{path} line {number} is not 'edge window layers port bits': {line}")
        rows.append(fields)
    return rows


def bit_indices(port, bits, pins):
    if bits == "-":
        return [None]
    if bits in ("up", "down"):
        pattern = re.compile(re.escape(port) + r"\[(\d+)\]$")
        indices = sorted(int(match.group(1)) for match in map(pattern.match, pins) if match)
        return indices if bits == "up" else indices[::-1]
    first, last = (int(value) for value in bits.split(":"))
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def pin_name(port, index):
    return port if index is None else f"{port}[{index}]"


# A run is a stretch of bits whose indices step by one in a single direction.
def runs(indices):
    groups = [[indices[0]]]
    for index in indices[1:]:
        group = groups[-1]
        step = index - group[-1]
        if abs(step) == 1 and (len(group) == 1 or step == group[1] - group[0]):
            group.append(index)
        else:
            groups.append([index])
    return groups


def layer_cycle(layers):
    return next(layers[:length] for length in range(1, len(layers) + 1)
                if all(layer == layers[i % length] for i, layer in enumerate(layers)))


def edges_of(placed, die):
    edges = []
    if placed.box[0] <= die[0]:
        edges.append("west")
    if placed.box[2] >= die[2]:
        edges.append("east")
    if placed.box[1] <= die[1]:
        edges.append("south")
    if placed.box[3] >= die[3]:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Writes the top's pin table for the integration notes.")
    parser.add_argument("--order", default="flow/oregano_fdb/pin_order.txt", help="the floorplan's pin table")
    parser.add_argument("--def", dest="layout", default="build/oregano_fdb/final.def", help="the routed top")
    parser.add_argument("--out", default="doc/pin_table.rst")
    options = parser.parse_args()

    units, die, pins = read_pins(options.layout)
    order = read_order(options.order)

    # ROWS
    rows = []
    listed = set()
    faults = []
    last = {}
    for edge, window, _, port, bits in order:
        if edge not in EDGES:
            sys.exit(f"{options.order}: edge {edge} of {port} has no direction in the table")
        axis, direction = EDGES[edge]
        for run in runs(bit_indices(port, bits, pins)):
            names = [pin_name(port, index) for index in run]
            missing = [name for name in names if name not in pins]
            if missing:
                sys.exit(f"{options.layout} has no pin {missing[0]}, which {options.order} lists")
            for name in names:
                listed.add(name)
                if edge not in edges_of(pins[name], die):
                    faults.append(f"{name} is not on the {edge} edge")
                offset = pins[name].centre(axis)
                if edge in last and (offset - last[edge][1]) * direction <= 0:
                    faults.append(f"{name} is out of order after {last[edge][0]}")
                last[edge] = (name, offset)
            label = names[0] if len(run) == 1 else f"{port}[{run[0]}:{run[-1]}]"
            first = pins[names[0]].centre(axis) / units
            final = pins[names[-1]].centre(axis) / units
            offset = f"{first:.3f}" if len(names) == 1 else f"{first:.3f} to {final:.3f}"
            layers = "/".join(layer_cycle([pins[name].layer for name in names]))
            rows.append((edge, window, f"``{label}``", layers, offset))
    unlisted = sorted(set(pins) - listed)
    if unlisted:
        faults.append(f"{len(unlisted)} pins are not in {options.order} ({', '.join(unlisted[:5])})")

    # The table documents the intended order, so a layout that breaks it is not written up.
    if faults:
        for fault in faults[:10]:
            print(f"pin table: {fault}", file=sys.stderr)
        sys.exit(f"pin table: {len(faults)} faults in {options.layout}, nothing written")

    # TABLE
    lines = [
        f".. Generated by doc/pin_table.py from {options.order} and {options.layout}. Do not edit.",
        "",
        "Offsets are to the pin centre in um from the block's south-west corner,",
        "northward along the west edge and eastward along the south edge. The west",
        "pins are listed north to south and the south pins west to east. Where two",
        "layers are given, a bus alternates between them bit by bit, starting on the",
        "first.",
        "",
        ".. list-table:: Top pins in order along each edge",
        "   :header-rows: 1",
        "   :widths: 10 14 30 14 32",
        "",
        "   * - Edge",
        "     - Window",
        "     - Pins",
        "     - Layers",
        "     - Offset (um)",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {len(rows)} rows for {len(listed)} pins to {options.out}")


if __name__ == "__main__":
    main()
