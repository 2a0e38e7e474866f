#!/usr/bin/env python3
"""Static IR drop of the top's grid with each partition's current spread over its supply sites.

The top's supply grid from M6 up (the partition's M6 supply pins as its
abstract draws them, the M7, M8 and M9 straps and the vias between them, as the
routed DEF draws them) is solved as a resistor network for each rail. The
sources are the bump points of the sign-off configuration, held at the ideal
supply. Each of the top's own cells draws its power from the top's sign-off
power run, at the nearest node of an M7 strap of its net.

Each rail is solved twice. The first solution draws each partition's current
as sign-off's analysis does: at one node, joined to the middle of each of the
partition's supply pin shapes. Its drop at every
partition must lie within --calibration percent of sign-off's own figure for
that instance, or within --calibration-floor mV, or the stand-in is not used. Sign-off's drop at each of the
top's own cells, less this solution's drop at the cell's M7 node, is the drop
below M7 (via stacks and M1/M2 rails) for that cell. The second solution spreads
each partition's current equally over the V6 vias on its supply pins, and adds
each cell's drop below M7 to its M7 node's drop.

Sheet resistances come from the kit's extraction rules (resistance per um at
each layer's minimum width), via resistances per cut from the kit's RC
settings. Each partition instance's worst drop is also added to the
partition's own sign-off drop and restated at --scale times power against
--instance-limit, and so is the worst of the top's own cells. Exit 0 when the
worst drop of every rail is within --limit percent of the supply and every
restatement within its limit, 1 when it is not or the calibration misses, 2
when an input can't be read or the network can't be solved.
"""

import argparse
import bisect
import json
import math
import re
import sys

import numpy as np

# Ohms per square: extraction rules' resistance per um at minimum width times that width. M8 and M9 take
# M7's value, above their own (0.338 and 0.356), so that the thick straps err high.
SHEET = {"M6": 11.8795 * 0.032, "M7": 12.5095 * 0.032, "M8": 12.5095 * 0.032, "M9": 12.5095 * 0.032}
# Ohms per cut.
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
# The kit's cut classes count a long V6 bar as several cuts (0.032 x 0.288 um is eight).
BAR_CUTS = {"V6": {160: 4, 288: 8, 416: 12, 544: 16}}
GRID_LAYERS = ("M7", "M8", "M9")
PIN_LAYER = "M6"


class InputError(Exception):
    pass


def parse_def(path, nets):
    """Components, via definitions and the special wiring of the given nets."""
    units = None
    components = {}
    vias = {}
    wires = {net: [] for net in nets}
    via_places = {net: [] for net in nets}
    section = None
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("VIAS "):
                    section = "VIAS"
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if text.startswith("END " + section):
                section = None
                statement = ""
                continue
            statement += " " + text
            if section == "SPECIALNETS":
                # Lines of one net are handled as they come, since a net runs to many lines.
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    current = match.group(1) if match.group(1) in nets else None
                if current is not None:
                    parse_special_line(text, current, wires, via_places, units)
                statement = ""
                continue
            if not text.endswith(";"):
                continue
            if section == "VIAS":
                parse_via(statement, vias)
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
            statement = ""
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for net in nets:
        if not wires[net]:
            raise InputError(f"{path}: net {net} has no special wires")
    return components, vias, wires, via_places


def parse_special_line(text, net, wires, via_places, units):
    match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(.*)", text)
    if not match:
        return
    layer, width, x1, y1, rest = match.groups()
    x1 = int(x1) / units
    y1 = int(y1) / units
    second = re.match(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    if second:
        x2 = x1 if second.group(1) == "*" else int(second.group(1)) / units
        y2 = y1 if second.group(2) == "*" else int(second.group(2)) / units
        if layer in GRID_LAYERS:
            wires[net].append((layer, int(width) / units, x1, y1, x2, y2))
        return
    name = rest.strip().rstrip(";").strip()
    if name:
        via_places[net].append((name, x1, y1))


def parse_via(statement, vias):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if not match:
        return
    name = match.group(1)
    layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
    if layers:
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        size = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+)", statement)
        if size and layers.group(2) in BAR_CUTS:
            cuts *= BAR_CUTS[layers.group(2)].get(max(int(size.group(1)), int(size.group(2))), 1)
        vias[name] = (layers.group(1), layers.group(2), layers.group(3), cuts)
        return
    rects = re.findall(r"\+\s+RECT\s+(\S+)", statement)
    cut_layers = [layer for layer in rects if layer.startswith("V")]
    metal = [layer for layer in rects if layer.startswith("M")]
    if cut_layers and len(set(metal)) == 2:
        low, high = sorted(set(metal), key=lambda layer: int(layer[1:]))
        vias[name] = (low, cut_layers[0], high, len(cut_layers))


def read_sources(path):
    text = open(path).read()
    sources = {}
    for net in ("VDD", "VSS"):
        match = re.search(net + r"\s*=\s*\[(.*?)\n\]", text, re.S)
        if not match:
            raise InputError(f"{path}: no source list for {net}")
        points = re.findall(r'\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', match.group(1))
        if not points:
            raise InputError(f"{path}: the source list for {net} is empty")
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    return sources


def read_powers(path):
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise InputError(f"{path}: no instance and total_w columns")
        name_col = header.index("instance")
        total_col = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}: a line with {len(fields)} fields: {line.strip()[:80]}")
            powers[fields[name_col].replace("\\", "")] = float(fields[total_col])
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers


def lef_size(path, master):
    text = open(path).read()
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise InputError(f"{path}: no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def lef_pins(path, master, net):
    """Rectangles of one supply pin on the pin layer, in the macro's own coordinates."""
    text = open(path).read()
    macro = re.search(r"MACRO\s+" + re.escape(master) + r"\b(.*?)END\s+" + re.escape(master) + r"\b", text, re.S)
    if not macro:
        raise InputError(f"{path}: no MACRO {master}")
    pin = re.search(r"PIN\s+" + re.escape(net) + r"\b(.*?)END\s+" + re.escape(net) + r"\b", macro.group(1), re.S)
    if not pin:
        raise InputError(f"{path}: {master} has no pin {net}")
    rects = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == PIN_LAYER:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not rects:
        raise InputError(f"{path}: pin {net} of {master} has no {PIN_LAYER} shapes")
    return rects


def placed_rect(rect, origin, size, orient):
    """A macro rectangle in the top's coordinates for the orientations that keep the outline."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "MY", "S", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "MX", "S", "R180"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


class Network:
    """Nodes on straps; conductances between neighbours along a strap and through vias."""

    def __init__(self, straps):
        self.straps = straps      # list of (layer, width, vertical, fixed coordinate, low, high)
        self.points = [dict() for _ in straps]   # strap -> position along it -> node
        self.count = 0
        self.edges = []

    def strap_at(self, layer, x, y, tolerance=1e-6):
        found = []
        for index, (strap_layer, width, vertical, fixed, low, high) in enumerate(self.straps):
            if strap_layer != layer:
                continue
            across, along = (x, y) if vertical else (y, x)
            if abs(across - fixed) <= width / 2 + tolerance and low - tolerance <= along <= high + tolerance:
                found.append(index)
        return found

    def node(self, strap, x, y):
        layer, width, vertical, fixed, low, high = self.straps[strap]
        along = round(y if vertical else x, 4)
        nodes = self.points[strap]
        if along not in nodes:
            nodes[along] = self.count
            self.count += 1
        return nodes[along]

    def link(self, a, b, ohms):
        self.edges.append((a, b, 1.0 / ohms))

    def finish(self):
        for strap, nodes in enumerate(self.points):
            layer, width, vertical, fixed, low, high = self.straps[strap]
            ordered = sorted(nodes.items())
            for (pos_a, node_a), (pos_b, node_b) in zip(ordered, ordered[1:]):
                length = pos_b - pos_a
                if length <= 0:
                    continue
                self.link(node_a, node_b, SHEET[layer] * length / width)


def index_straps(wires):
    straps = []
    for layer, width, x1, y1, x2, y2 in wires:
        if abs(x1 - x2) < 1e-9:
            straps.append((layer, width, True, x1, min(y1, y2), max(y1, y2)))
        elif abs(y1 - y2) < 1e-9:
            straps.append((layer, width, False, y1, min(x1, x2), max(x1, x2)))
    return straps


class StrapLookup:
    """Straps of one layer by their fixed coordinate, for nearest-strap queries. Vertical layers
    (M7, M9) are looked up by x, horizontal ones (M8) by y."""

    def __init__(self, straps, layer):
        self.entries = sorted((fixed, index) for index, (lay, width, vertical, fixed, low, high) in enumerate(straps)
                              if lay == layer)
        self.keys = [fixed for fixed, index in self.entries]
        self.straps = straps

    def nearest(self, across, along):
        position = bisect.bisect_left(self.keys, across)
        best = None
        for candidate in range(max(0, position - 8), min(len(self.keys), position + 8)):
            fixed, index = self.entries[candidate]
            layer, width, vertical, fixed, low, high = self.straps[index]
            if not low - 1e-6 <= along <= high + 1e-6:
                continue
            distance = abs(fixed - across)
            if best is None or distance < best[0]:
                best = (distance, index)
        return None if best is None else best[1]


def pin_wires(partitions, pins):
    """Each partition's supply pins as horizontal or vertical wires of the pin layer. The abstract may
    draw one strap as several abutting pieces: collinear pieces that touch are one wire, as in the metal."""
    wires = []
    for name, (x0, y0, x1, y1) in partitions.items():
        lines = {}
        for a, b, c, d in pins[name]:
            if c - a >= d - b:
                key = (False, round((b + d) / 2, 4), round(d - b, 4))
                span = (a, c)
            else:
                key = (True, round((a + c) / 2, 4), round(c - a, 4))
                span = (b, d)
            lines.setdefault(key, []).append(span)
        for (vertical, fixed, width), spans in sorted(lines.items()):
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1] + 1e-6:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            for low, high in merged:
                if vertical:
                    wires.append((PIN_LAYER, width, fixed, low, fixed, high))
                else:
                    wires.append((PIN_LAYER, width, low, fixed, high, fixed))
    return wires


def pin_middles(rects):
    """The middle of each pin shape, where sign-off's analysis ties a block's current."""
    return [((a + c) / 2, (b + d) / 2) for a, b, c, d in rects]


def build_network(net, wires, via_places, vias, sources, partitions, pins, cells, powers, partition_watts, volts,
                  lumped):
    straps = index_straps(wires + pin_wires(partitions, pins))
    network = Network(straps)
    lookups = {layer: StrapLookup(straps, layer) for layer in GRID_LAYERS + (PIN_LAYER,)}
    m7 = lookups["M7"]
    if not m7.entries:
        raise InputError(f"{net}: no M7 straps")

    def strap_of(layer, x, y):
        lookup = lookups[layer]
        if not lookup.entries:
            return None
        vertical = straps[lookup.entries[0][1]][2]
        across, along = (x, y) if vertical else (y, x)
        index = lookup.nearest(across, along)
        if index is None or abs(straps[index][3] - across) > straps[index][1] / 2 + 1e-6:
            return None
        return index

    # Partition loads
    loads = {}

    def add_load(node, amps):
        loads[node] = loads.get(node, 0.0) + amps

    amps = partition_watts / volts
    centres = {}
    if lumped:
        # One node per partition, tied to the middle of every pin shape
        for pname in partitions:
            centre = network.count
            network.count += 1
            for x, y in pin_middles(pins[pname]):
                index = strap_of(PIN_LAYER, x, y)
                if index is None:
                    raise InputError(f"{net}: the middle ({x}, {y}) of a pin shape of {pname} lies on no {PIN_LAYER} wire")
                vertical = straps[index][2]
                network.points[index][round(y if vertical else x, 4)] = centre
            add_load(centre, amps)
            centres[pname] = centre

    # Vias between the grid's layers, and V6 sites on the partitions' pins
    grid_vias = 0
    site_nodes = {name: [] for name in partitions}
    for name, x, y in via_places:
        if name not in vias:
            raise InputError(f"via {name} has no definition")
        low, cut, high, cuts = vias[name]
        if cut in ("V7", "V8"):
            a = strap_of(low, x, y)
            b = strap_of(high, x, y)
            if a is None or b is None:
                raise InputError(f"{net}: {name} at ({x}, {y}) lies on no {low} or {high} strap")
            network.link(network.node(a, x, y), network.node(b, x, y), CUT[cut] / cuts)
            grid_vias += 1
        elif cut == "V6":
            for pname, (x0, y0, x1, y1) in partitions.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    pin = strap_of(PIN_LAYER, x, y)
                    if pin is None:
                        raise InputError(f"{net}: V6 site ({x}, {y}) of {pname} lies on no {PIN_LAYER} pin of {net}")
                    strap = strap_of("M7", x, y)
                    if strap is None:
                        raise InputError(f"{net}: V6 site ({x}, {y}) of {pname} lies on no M7 strap")
                    site = network.node(pin, x, y)
                    network.link(site, network.node(strap, x, y), CUT[cut] / cuts)
                    site_nodes[pname].append(site)
                    break
    if grid_vias == 0:
        raise InputError(f"{net}: no M7-M8 or M8-M9 vias")

    # Sources
    fixed_nodes = set()
    for layer, x, y in sources:
        strap = strap_of(layer, x, y)
        if strap is None:
            raise InputError(f"{net}: source ({layer}, {x}, {y}) lies on no wire of {net}")
        fixed_nodes.add(network.node(strap, x, y))

    partition_nodes = {}
    for pname, sites in site_nodes.items():
        if not sites:
            raise InputError(f"{net}: partition {pname} has no V6 supply sites")
        if lumped:
            partition_nodes[pname] = [centres[pname]]
        else:
            for site in sites:
                add_load(site, amps / len(sites))
            partition_nodes[pname] = sites

    # Own cell loads
    cell_nodes = {}
    cell_amps = 0.0
    low_end = min(straps[index][4] for fixed, index in m7.entries)
    high_end = max(straps[index][5] for fixed, index in m7.entries)
    for name, (x, y) in cells.items():
        watts = powers.get(name, 0.0)
        if watts <= 0:
            continue
        # A cell at the die's edge lies just beyond the straps' ends: it is fed from the nearest end.
        along = min(max(y, low_end), high_end)
        strap = m7.nearest(x, along)
        if strap is None or abs(along - y) > 5.0:
            raise InputError(f"{net}: cell {name} at ({x}, {y}) has no M7 strap of {net} nearby")
        node = network.node(strap, straps[strap][3], along)
        add_load(node, watts / volts)
        cell_nodes[name] = node
        cell_amps += watts / volts

    network.finish()
    return network, fixed_nodes, loads, partition_nodes, cell_nodes, cell_amps, grid_vias


def solve_net(net, wires, via_places, vias, sources, partitions, pins, cells, powers, partition_watts, volts, lumped):
    network, fixed_nodes, loads, partition_nodes, cell_nodes, cell_amps, grid_vias = build_network(
        net, wires, via_places, vias, sources, partitions, pins, cells, powers, partition_watts, volts, lumped)
    count = network.count
    edges = np.array([(a, b) for a, b, g in network.edges], dtype=np.int64)
    conductance = np.array([g for a, b, g in network.edges])
    diagonal = np.bincount(edges[:, 0], conductance, count) + np.bincount(edges[:, 1], conductance, count)
    current = np.zeros(count)
    for node, amps in loads.items():
        current[node] += amps
    free = np.ones(count, dtype=bool)
    free[list(fixed_nodes)] = False
    if not free.any():
        raise InputError(f"{net}: every node is a source")

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(edges[:, 0], conductance * vector[edges[:, 1]], count)
        result -= np.bincount(edges[:, 1], conductance * vector[edges[:, 0]], count)
        return result

    drop = solve(apply, diagonal, current, free, net)

    # The current into the sources must equal the loads
    residual = apply(drop) - current
    source_amps = -residual[~free].sum()
    total_amps = current.sum()
    if abs(source_amps - total_amps) > 1e-6 * max(1.0, total_amps):
        raise InputError(f"{net}: sources deliver {source_amps:.6f} A for {total_amps:.6f} A of load")

    partition_worst = {}
    for pname, nodes in partition_nodes.items():
        values = drop[nodes]
        partition_worst[pname] = (float(values.max()), float(values.mean()))
    return {
        "nodes": count,
        "grid_vias": grid_vias,
        "sites": {pname: len(nodes) for pname, nodes in partition_nodes.items()},
        "amps": total_amps,
        "cell_amps": cell_amps,
        "partitions": partition_worst,
        "cells": {name: float(drop[node]) for name, node in cell_nodes.items()},
    }


def read_signoff_ir(folder, net, names, supply):
    """Sign-off's worst drop and its drop at the named instances, from its log and voltage map."""
    log = open(f"{folder}/{net}.log").read()
    match = re.search(r"Worstcase IR drop:\s*([-+\d.eE]+)\s*V", log)
    if not match:
        raise InputError(f"{folder}/{net}.log: no worst-case IR drop")
    worst = float(match.group(1))
    drops = {}
    with open(f"{folder}/{net}.voltage.csv") as handle:
        header = handle.readline().strip().split(",")
        if header[:1] != ["Instance"] or header[-1] != "Voltage":
            raise InputError(f"{folder}/{net}.voltage.csv: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            name = fields[0].replace("\\", "")
            if name not in names:
                continue
            volts = float(fields[-1])
            drop = supply - volts if net == "VDD" else volts
            drops[name] = max(drop, drops.get(name, drop))
    missing = [name for name in names if name not in drops]
    if missing:
        raise InputError(f"{folder}/{net}.voltage.csv: no voltage for {len(missing)} instances, such as {missing[0]}")
    return worst, drops


def solve(apply, diagonal, current, free, net, tolerance=1e-10, limit=200000):
    """Conjugate gradients with a diagonal preconditioner on the free nodes; sources stay at zero drop."""
    if np.any(diagonal[free] <= 0):
        raise InputError(f"{net}: a node joins no wire")
    x = np.zeros_like(current)
    b = np.where(free, current, 0.0)
    r = b.copy()
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    z = inverse * r
    p = z.copy()
    rz = r @ z
    norm = np.linalg.norm(b)
    for iteration in range(limit):
        q = apply(p)
        q[~free] = 0.0
        alpha = rz / (p @ q)
        x += alpha * p
        r -= alpha * q
        if np.linalg.norm(r) <= tolerance * norm:
            return x
        z = inverse * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    raise InputError(f"{net}: the solver did not converge in {limit} iterations")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract, for its size and supply pins")
    parser.add_argument("--master", default="fdb_bank")
    parser.add_argument("--sources", required=True, help="sign-off configuration with [power.sources]")
    parser.add_argument("--powers", required=True, help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--signoff-ir", required=True, help="ir folder of the top's sign-off run (logs, voltage maps)")
    parser.add_argument("--partition-report", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, required=True, help="the top's share, percent of the supply")
    parser.add_argument("--calibration", type=float, default=10.0,
                        help="percent by which the centre-drawn solution may differ from sign-off at a partition")
    parser.add_argument("--calibration-floor", type=float, default=0.5,
                        help="mV by which it may differ in any case")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the workload's")
    parser.add_argument("--instance-limit", type=float, default=3.0,
                        help="percent of the supply for the top's and partition's drops together at peak")
    args = parser.parse_args()

    try:
        report = json.load(open(args.partition_report))
        partition_mw = report.get("figures", {}).get("power_mw")
        partition_pct = report.get("figures", {}).get("ir_drop_pct")
        if not isinstance(partition_pct, (int, float)) or partition_pct < 0:
            raise InputError(f"{args.partition_report}: no ir_drop_pct figure")
        if not isinstance(partition_mw, (int, float)) or partition_mw <= 0:
            raise InputError(f"{args.partition_report}: no power_mw figure")
        if report.get("verdict") not in ("PASS",):
            raise InputError(f"{args.partition_report}: the partition's run did not pass ({report.get('verdict')})")
        width, height = lef_size(args.lef, args.master)
        pin_rects = {net: lef_pins(args.lef, args.master, net) for net in ("VDD", "VSS")}
        sources = read_sources(args.sources)
        powers = read_powers(args.powers)
        components, vias, wires, via_places = parse_def(args.def_file, ("VDD", "VSS"))
        partitions = {}
        placements = {}
        cells = {}
        for name, (master, x, y, orient) in components.items():
            if master == args.master:
                if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
                    raise InputError(f"{name}: turned partitions are not handled")
                partitions[name] = (x, y, x + width, y + height)
                placements[name] = ((x, y), orient)
            else:
                cells[name] = (x, y)
        if not partitions:
            raise InputError(f"{args.def_file}: no instance of {args.master}")
        missing = [name for name in cells if name not in powers]
        if len(missing) > 0.01 * len(cells):
            raise InputError(f"{len(missing)} of {len(cells)} cells have no power in {args.powers}")
        print(f"inputs: {len(partitions)} partitions at {partition_mw:.3f} mW each, {len(cells)} other instances, "
              f"{sum(powers.get(name, 0.0) for name in cells) * 1e3:.3f} mW in them; "
              + ", ".join(f"{len(rects)} {PIN_LAYER} {net} pin shapes" for net, rects in pin_rects.items())
              + f" a partition")
        failed = False
        for net in ("VDD", "VSS"):
            pins = {name: [placed_rect(rect, origin, (width, height), orient) for rect in pin_rects[net]]
                    for name, (origin, orient) in placements.items()}
            common = (net, wires[net], via_places[net], vias, sources[net], partitions, pins, cells, powers,
                      partition_mw * 1e-3, args.supply)
            centred = solve_net(*common, lumped=True)
            spread = solve_net(*common, lumped=False)
            signoff_worst, signoff_drops = read_signoff_ir(args.signoff_ir, net,
                                                           set(partitions) | set(centred["cells"]), args.supply)
            print(f"{net}: {spread['nodes']} nodes, {spread['grid_vias']} grid vias, "
                  f"{min(spread['sites'].values())} to {max(spread['sites'].values())} V6 sites a partition, "
                  f"{spread['amps']:.4f} A")

            # CALIBRATION
            # At each partition, within --calibration percent of sign-off's figure or --calibration-floor mV,
            # whichever is wider: the network leaves out the top's rails and their via stacks, which shifts
            # every node by a fraction of a millivolt. Sign-off's worst point is often one of the top's own
            # cells, whose drop below M7 this network does not hold, so it is printed and not compared.
            calibration_failed = False
            for pname, (worst, mean) in sorted(centred["partitions"].items()):
                reference = signoff_drops[pname]
                error = 100.0 * (worst - reference) / reference if reference > 0 else math.inf
                miss = abs(worst - reference) > max(args.calibration / 100.0 * reference, args.calibration_floor * 1e-3)
                calibration_failed |= miss
                print(f"  calibration {pname}: drawn at its centre {worst * 1e3:.2f} mV, sign-off "
                      f"{reference * 1e3:.2f} mV ({error:+.1f}%, {(worst - reference) * 1e3:+.2f} mV)"
                      f"{' FAIL' if miss else ''}")
            print(f"  sign-off's worst point: {signoff_worst * 1e3:.2f} mV")
            if calibration_failed:
                failed = True
                print(f"FAIL {net}: the centre-drawn solution misses sign-off's by more than {args.calibration}% "
                      f"and {args.calibration_floor} mV")
                continue

            # DROP BELOW M7
            # Near a partition's centre the calibration error of the lumped drop is larger than the drop below
            # M7, so there a cell takes at least the worst figure found away from the centres.
            below = {}
            for name, m7_drop in centred["cells"].items():
                below[name] = max(0.0, signoff_drops[name] - m7_drop)
            clear = {name for name in below if centred["cells"][name] - spread["cells"][name] < 0.5e-3}
            spine_worst = max((below[name] for name in clear), default=0.0)
            near = 0
            for name in below:
                if name not in clear:
                    below[name] = max(below[name], spine_worst)
                    near += 1
            deepest = max(below, key=below.get) if below else None
            if deepest is not None:
                print(f"  below M7, sign-off's map less the centre-drawn M7 drop: worst {spine_worst * 1e3:.2f} mV "
                      f"over {len(clear)} cells where drawing at the centres adds under 0.5 mV, also given to the "
                      f"other {near}; worst {below[deepest] * 1e3:.2f} mV at {deepest}")

            # SPREAD CURRENT
            for pname, (worst, mean) in sorted(spread["partitions"].items()):
                restated = args.scale * (100 * worst / args.supply + partition_pct)
                over = restated > args.instance_limit
                failed |= over
                print(f"  {pname}: worst {worst * 1e3:.2f} mV ({100 * worst / args.supply:.3f}%), "
                      f"mean {mean * 1e3:.2f} mV; with the partition's own {partition_pct:.3f}% at "
                      f"{args.scale} x power: {restated:.3f}% against {args.instance_limit}%"
                      f"{' FAIL' if over else ''}")
            totals = {name: spread["cells"][name] + below[name] for name in spread["cells"]}
            worst_cell = max(totals, key=totals.get) if totals else None
            cells_worst = totals[worst_cell] if totals else 0.0
            restated = args.scale * 100 * cells_worst / args.supply
            over = restated > args.instance_limit
            failed |= over
            if totals:
                print(f"  own cells: worst {cells_worst * 1e3:.2f} mV ({100 * cells_worst / args.supply:.3f}%) at "
                      f"{worst_cell}, {spread['cells'][worst_cell] * 1e3:.2f} mV at M7 and {below[worst_cell] * 1e3:.2f} "
                      f"mV below; at {args.scale} x power: {restated:.3f}% against {args.instance_limit}%"
                      f"{' FAIL' if over else ''}")
            worst = max([cells_worst] + [value for value, mean in spread["partitions"].values()])
            worst_pct = 100.0 * worst / args.supply
            verdict = "PASS" if worst_pct <= args.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net}: worst {worst * 1e3:.2f} mV = {worst_pct:.3f}% against {args.limit}%")
    except (InputError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"ERROR {error}")
        return 2
    print("IR DISTRIBUTED " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
