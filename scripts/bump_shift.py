#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys

# the chip's bump map, one for every copy of the block: rows 54.675 um apart, a bump every 25 um along a row
# with VDD and VSS alternating, the rows staggered by one pitch, 16 um pads
ROW_SPACING = 54.675
BUMP_PITCH = 25.0
BUMP_PAD = 16.0
FEED_STEP = 2.0


def read_straps(def_path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
                continue
            shape = re.search(r"\b(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
            if shape and net in straps:
                width, x0, y0, x1, y1 = shape.groups()
                x1 = x0 if x1 == "*" else x1
                if x0 != x1:
                    sys.exit(f"bump_shift: M9 strap of {net} is not vertical: {line.strip()}")
                straps[net].append((int(x0) / units, int(width) / units, int(y0) / units, int(y1) / units))
    if units is None or die is None:
        sys.exit("bump_shift: no UNITS or DIEAREA in the DEF")
    for net, found in straps.items():
        if not found:
            sys.exit(f"bump_shift: no M9 straps of {net} in the DEF")
    return [value / units for value in die], straps


# pads of the moved map over the die, as (net, x, y)
# Rows lie at half a spacing and then every spacing from the die's south edge, so that release 1.0's die,
# two spacings tall, has its drawn pins under the map at no shift.
def pads(die_width, die_height, dx, dy):
    found = []
    first_row = math.floor((-BUMP_PAD / 2 - dy) / ROW_SPACING - 0.5) - 1
    last_row = math.ceil((die_height + BUMP_PAD / 2 - dy) / ROW_SPACING - 0.5) + 1
    for row in range(first_row, last_row + 1):
        y = ROW_SPACING * (1 + 2 * row) / 2 + dy
        if y + BUMP_PAD / 2 <= 0 or y - BUMP_PAD / 2 >= die_height:
            continue
        first = math.floor((-BUMP_PAD / 2 - dx) / BUMP_PITCH) - 1
        last = math.ceil((die_width + BUMP_PAD / 2 - dx) / BUMP_PITCH) + 1
        for bump in range(first, last + 1):
            x = bump * BUMP_PITCH + dx
            if x + BUMP_PAD / 2 <= 0 or x - BUMP_PAD / 2 >= die_width:
                continue
            net = "VDD" if (bump + row) % 2 == 1 else "VSS"
            found.append((net, x, y))
    return found


# feed points on every M9 strap of a pad's net under the pad, as the drawn pins have them; a strap that the
# pad covers by less than a quarter of its width gets none
def feeds(die, straps, dx, dy):
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    points = {"VDD": [], "VSS": []}
    for net, x, y in pads(die_width, die_height, dx, dy):
        y_low = max(y - BUMP_PAD / 2, 0.0)
        y_high = min(y + BUMP_PAD / 2, die_height)
        for centre, width, strap_y0, strap_y1 in straps[net]:
            low = max(centre - width / 2, x - BUMP_PAD / 2)
            high = min(centre + width / 2, x + BUMP_PAD / 2)
            if high - low < width / 4:
                continue
            feed_x = round((low + high) / 2, 3)
            y_low_strap = max(y_low, min(strap_y0, strap_y1))
            y_high_strap = min(y_high, max(strap_y0, strap_y1))
            count = max(1, int(round((y_high_strap - y_low_strap) / FEED_STEP)))
            for step in range(count + 1):
                feed_y = y_low_strap + (y_high_strap - y_low_strap) * step / count
                points[net].append((feed_x, round(feed_y, 3)))
    return points


def write_case(out_dir, base, name, points, dx, dy):
    lines = [f"# bump map moved by dx = {dx:.2f} um, dy = {dy:.2f} um; written by scripts/bump_shift.py",
             f'include = "{base}"', f'name = "{name}"', "", "[power]"]
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit(f"bump_shift: case {name} feeds no {net} strap")
        feed = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{feed}]")
    path = out_dir / f"{name}.toml"
    path.write_text("\n".join(lines) + "\n")
    return path


def case_name(dx, dy):
    return f"bumps_x{dx:05.2f}_y{dy:05.2f}".replace(".", "p")


# table of the drop per rail and case from each case's report; a missing or unread case fails
def collect(out_dir, shifts, limit):
    failed = False
    print(f"{'dx um':>7} {'dy um':>7} {'VDD %':>7} {'VSS %':>7}  worst place")
    for dx, dy in shifts:
        name = case_name(dx, dy)
        report = pathlib.Path(out_dir) / "runs" / name / "report.json"
        try:
            items = json.loads(report.read_text())["checks"]["ir"]["items"]
            drops = {}
            for item in items:
                net = item["name"].split("/", 1)[1]
                drops[net] = (float(item["text"].split(" %", 1)[0]), item["text"].split(" at ", 1)[1])
            row = [drops["VDD"][0], drops["VSS"][0]]
        except (OSError, KeyError, IndexError, ValueError) as error:
            print(f"{dx:7.2f} {dy:7.2f}  no drop read from {report}: {error!r}")
            failed = True
            continue
        worst = max(drops, key=lambda net: drops[net][0])
        mark = "" if max(row) <= limit else "  over the limit"
        failed |= bool(mark)
        print(f"{dx:7.2f} {dy:7.2f} {row[0]:7.3f} {row[1]:7.3f}  {worst} {drops[worst][1]}{mark}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--collect", type=float, metavar="LIMIT", help="read the cases' reports against this limit in %%")
    parser.add_argument("--base", default="signoff/table_xbar.toml")
    parser.add_argument("--x-steps", type=int, default=0, help="steps over two bump pitches, one period of a rail")
    parser.add_argument("--y-steps", type=int, default=1, help="steps over one row spacing")
    parser.add_argument("--case", action="append", default=[], help="extra case as dx,dy in um")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    shifts = [(2 * BUMP_PITCH * i / args.x_steps, ROW_SPACING * j / args.y_steps)
              for j in range(args.y_steps) for i in range(args.x_steps)]
    shifts += [tuple(float(v) for v in case.split(",")) for case in args.case]
    if args.collect is not None:
        sys.exit(1 if collect(out_dir, shifts, args.collect) else 0)
    for dx, dy in shifts:
        name = case_name(dx, dy)
        points = feeds(die, straps, dx, dy)
        path = write_case(out_dir, args.base, name, points, dx, dy)
        print(f"{path.stem} VDD {len(points['VDD'])} VSS {len(points['VSS'])} feed points")


if __name__ == "__main__":
    main()
