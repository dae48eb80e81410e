#!/usr/bin/env python3
"""Drawn area of each supply net's wires on M8 and M9, and its count of via arrays between them, in a DEF.

Overlaps between shapes of one net are counted once, so a join that meets a rail strap adds only its own area.
Usage: supply_area.py DEF..."""
import re
import sys

import klayout.db as db


def supply_shapes(def_path):
    units = None
    nets = {}
    net = None
    inside = False
    vias = {}
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = re.match(r"\s*-\s+(via8_9_(\d+)_(\d+)_\S*)", line)
        if found:
            vias[found.group(1)] = (int(found.group(2)), int(found.group(3)))
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            nets.setdefault(net, {"M8": db.Region(), "M9": db.Region(), "V8": 0})
        if net is None:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M8|M9) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) // 2
            if y0 == y1:
                box = db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                box = db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                sys.exit(f"supply_area: diagonal wire in {def_path}: {line.strip()}")
            nets[net][layer].insert(box)
        for name in re.findall(r"M8 0 \+ SHAPE \w+ \( -?\d+ -?\d+ \) (via8_9\S+)", line):
            if name not in vias:
                sys.exit(f"supply_area: unknown via {name} in {def_path}")
            nets[net]["V8"] += 1
    if units is None or not nets:
        sys.exit(f"supply_area: no units or special nets in {def_path}")
    return units, nets


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        units, nets = supply_shapes(path)
        for net in sorted(nets):
            shapes = nets[net]
            m8 = shapes["M8"].merged().area() / units / units
            m9 = shapes["M9"].merged().area() / units / units
            print(f"{path}: {net} M8 {m8:.3f} um2, M9 {m9:.3f} um2, {shapes['V8']} via arrays M8 to M9")


if __name__ == "__main__":
    main()
