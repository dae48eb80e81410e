#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

# Sign-off's DRC reads the die in 10 um windows, columns and rows of equal size
WINDOW_UM = 10.0


def die_of(def_path):
    units = die = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(n) for n in re.findall(r"-?\d+", line)]
        if units and die:
            return [value / units for value in die], units
    sys.exit(f"drc_windows: no UNITS or DIEAREA in {def_path}")


def special_lines(def_path):
    lines = []
    inside = False
    for line in open(def_path):
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            lines.append(line.strip().rstrip(";").strip())
    return lines


# boxes in um of the supply shapes on M8, M9 and their cuts that the changed DEF holds and the start does not
def changed_boxes(start_def, changed_def, units, via_sizes):
    start = set(special_lines(start_def))
    boxes = []
    for line in special_lines(changed_def):
        if line in start:
            continue
        wire = re.search(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
        via = re.search(r"(M8|M9) 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)", line)
        if wire:
            layer, width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
            if y0 == y1:
                boxes.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                boxes.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif via:
            _, x, y, name = via.groups()
            if name not in via_sizes:
                sys.exit(f"drc_windows: unknown via {name}")
            width, height = via_sizes[name]
            boxes.append((int(x) - width / 2, int(y) - height / 2, int(x) + width / 2, int(y) + height / 2))
        elif re.search(r"\b(M8|M9|V8)\b", line):
            sys.exit(f"drc_windows: unread line of the changed DEF: {line}")
    return [tuple(value / units for value in box) for box in boxes]


# a via array's size in database units, from its generated name (via8_9_WIDTH_HEIGHT_...)
def via_sizes(def_path):
    sizes = {}
    for line in open(def_path):
        found = re.match(r"\s*-\s+(via8_9_(\d+)_(\d+)_\S*)", line)
        if found:
            sizes[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return sizes


def grid(die):
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    return columns, rows, (die[2] - die[0]) / columns, (die[3] - die[1]) / rows


def windows_touching(boxes, die):
    columns, rows, width, height = grid(die)
    found = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(max(0, int((x0 - die[0]) // width)), min(columns, int((x1 - die[0]) // width) + 1)):
            for row in range(max(0, int((y0 - die[1]) // height)), min(rows, int((y1 - die[1]) // height) + 1)):
                found.add((column, row))
    return found


# windows that a DRC run read: each window file holds whole every shape that touches its window and a margin, so
# the small shapes alone, cell and via shapes, lie about the window, and their middle names it
def windows_read(folder, die):
    columns, rows, width, height = grid(die)
    read = set()
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window file in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        small = db.DBox()
        for index in layout.layer_indexes():
            for shape in layout.top_cell().shapes(index).each():
                box = shape.dbbox()
                if box.width() < 2 and box.height() < 2:
                    small += box
        if small.empty():
            sys.exit(f"drc_windows: {path} holds no small shape to place it by")
        centre_x = (small.left + small.right) / 2
        centre_y = (small.bottom + small.top) / 2
        read.add((int((centre_x - die[0]) // width), int((centre_y - die[1]) // height)))
    if len(read) != len(files):
        sys.exit(f"drc_windows: {len(files)} window files in {folder} name only {len(read)} windows")
    return read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("changed_def")
    parser.add_argument("drc_folders", nargs="+")
    args = parser.parse_args()

    die, units = die_of(args.changed_def)
    boxes = changed_boxes(args.start_def, args.changed_def, units, via_sizes(args.changed_def))
    if not boxes:
        sys.exit("drc_windows: the DEFs differ in no supply shape")
    wanted = windows_touching(boxes, die)
    columns, rows, width, height = grid(die)
    print(f"{len(boxes)} changed shapes in {len(wanted)} of {columns * rows} windows of {width:.3f} x {height:.3f} um")
    covered = set()
    for folder in args.drc_folders:
        read = windows_read(folder, die)
        new = (read & wanted) - covered
        covered |= read & wanted
        print(f"{folder}: {len(read)} windows read, {len(read & wanted)} with changed shapes, {len(new)} not read before")
    for column, row in sorted(wanted, key=lambda square: (square[1], square[0])):
        mark = "read" if (column, row) in covered else "not read"
        print(f"window column {column} row {row} ({die[0] + column * width:.2f}, {die[1] + row * height:.2f}): {mark}")
    print(f"windows with changed shapes read: {len(covered)} of {len(wanted)}")
    sys.exit(0 if covered == wanted else 1)


if __name__ == "__main__":
    main()
