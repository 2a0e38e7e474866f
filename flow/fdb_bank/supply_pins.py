#!/usr/bin/env python3
"""Draw the partition abstract's supply straps as one pin shape per via site of the top.

The partition's M6 supply straps run the full width of the block, and the top's M7
straps cross them every 5.0 um, with a via array at each crossing. A static drop
analysis that feeds a hardened block at the middle of each of its pin shapes then
draws the block's whole current along one line when a strap is one shape. This
script cuts each strap of the abstract into abutting pieces, one around each
crossing, so that the pieces cover exactly the strap's metal and each piece's
middle lies at (or, at the strap's two ends, within 0.75 um of) a via site.

The crossings follow from the top's M7 plan: for each net, sites at
phase + k * pitch um from the block's west edge. The top's feed check
(flow/oregano_fdb/bank_feed.tcl) fails when a piece holds no via site or more than one.

Usage: supply_pins.py IN.lef OUT.lef --layer M6 --pitch 5.0 --net VDD=0.0 --net VSS=2.5
"""

import argparse
import math
import re
import sys


def pieces(x_min, x_max, pitch, phase):
    """Cut [x_min, x_max] at the midpoints between consecutive crossings inside it."""
    first = math.ceil((x_min - phase) / pitch - 1e-9)
    last = math.floor((x_max - phase) / pitch + 1e-9)
    centres = [phase + k * pitch for k in range(first, last + 1)]
    if not centres:
        raise ValueError(f"a strap from {x_min} to {x_max} um holds no crossing")
    cuts = [(a + b) / 2.0 for a, b in zip(centres, centres[1:])]
    edges = [x_min] + cuts + [x_max]
    return list(zip(edges, edges[1:]))


def split(lines, layer, pitch, phases):
    out = []
    pin = None
    current_layer = None
    counts = {net: [0, 0] for net in phases}
    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"] and pin is not None:
            current_layer = words[1]
        match = rect.match(line)
        if pin in phases and current_layer == layer and match:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
            if x1 - x0 < y1 - y0:
                raise ValueError(f"{pin} has an upright {layer} shape at x = {x0}; only straps along x are cut")
            counts[pin][0] += 1
            for a, b in pieces(x0, x1, pitch, phases[pin]):
                out.append(f"{indent}RECT  {a:.3f} {y0:.3f} {b:.3f} {y1:.3f} ;\n")
                counts[pin][1] += 1
            continue
        out.append(line)
    for net, (straps, shapes) in counts.items():
        if straps == 0:
            raise ValueError(f"the abstract has no {layer} shape on {net}")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--net", action="append", required=True, metavar="NET=PHASE")
    args = parser.parse_args()
    phases = {}
    for entry in args.net:
        net, _, phase = entry.partition("=")
        phases[net] = float(phase)
    with open(args.source) as handle:
        lines = handle.readlines()
    try:
        out, counts = split(lines, args.layer, args.pitch, phases)
    except ValueError as error:
        sys.exit(f"supply_pins.py: {error}")
    with open(args.target, "w") as handle:
        handle.writelines(out)
    for net, (straps, shapes) in counts.items():
        print(f"{net}: {straps} {args.layer} straps drawn as {shapes} pin shapes")


if __name__ == "__main__":
    main()
