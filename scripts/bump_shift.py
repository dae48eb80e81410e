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
# Sign-off makes each feed point a square as wide as the strap, centred on the point, so the points stand half
# a strap width inside the pad's ends. Points at the ends themselves fed the strap 0.9 um beyond the pad.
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
            y_low_strap = max(y_low, min(strap_y0, strap_y1)) + width / 2
            y_high_strap = min(y_high, max(strap_y0, strap_y1)) - width / 2
            if y_high_strap < y_low_strap:
                continue
            count = max(1, int(round((y_high_strap - y_low_strap) / FEED_STEP)))
            for step in range(count + 1):
                feed_y = y_low_strap + (y_high_strap - y_low_strap) * step / count
                points[net].append((feed_x, round(feed_y, 3)))
    return points


def write_case(out_dir, base, name, points, dx, dy):
    lines = [f"# bump map moved by dx = {dx:.3f} um, dy = {dy:.3f} um; written by scripts/bump_shift.py",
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


# The map repeats every two pitches along a row, and a row spacing across with one pitch along, so every
# position has one equal to it inside the first period along and the first spacing across.
def within_period(dx, dy):
    rows = math.floor(dy / ROW_SPACING + 1e-9)
    dx, dy = dx - rows * BUMP_PITCH, dy - rows * ROW_SPACING
    return round(dx % (2 * BUMP_PITCH), 3) % (2 * BUMP_PITCH), round(dy, 3)


def cases(out_dir):
    found = []
    for path in sorted(out_dir.glob("bumps_*.toml")):
        shift = re.match(r"# bump map moved by dx = (\S+) um, dy = (\S+) um;", path.read_text())
        if not shift:
            sys.exit(f"bump_shift: {path} does not say where the map lies")
        found.append((float(shift[1]), float(shift[2]), path.stem))
    return sorted(found, key=lambda case: (case[1], case[0]))


# worst drop per rail of a case, with its place, from the case's report; None where it can't be read
def drops_of(out_dir, name):
    report = out_dir / "runs" / name / "report.json"
    try:
        drops = {}
        for item in json.loads(report.read_text())["checks"]["ir"]["items"]:
            net = item["name"].split("/", 1)[1]
            drops[net] = (float(item["text"].split(" %", 1)[0]), item["text"].split(" at ", 1)[1])
        if set(drops) != {"VDD", "VSS"}:
            raise KeyError("a rail is missing")
        return drops, None
    except (OSError, KeyError, IndexError, ValueError) as error:
        return None, f"no drop read from {report}: {error!r}"


# table of the drop per rail and case from each case's report, and the worst case; a missing or unread case
# fails, and so does a case over the limit
def collect(out_dir, limit):
    failed = False
    worst = None
    found = cases(out_dir)
    if not found:
        print(f"bump_shift: no case in {out_dir}")
        return True
    print(f"{'dx um':>7} {'dy um':>7} {'VDD %':>7} {'VSS %':>7}  worst place")
    for dx, dy, name in found:
        drops, error = drops_of(out_dir, name)
        if error:
            print(f"{dx:7.2f} {dy:7.2f}  {error}")
            failed = True
            continue
        rail = max(drops, key=lambda net: drops[net][0])
        mark = "" if drops[rail][0] <= limit else "  over the limit"
        failed |= bool(mark)
        print(f"{dx:7.2f} {dy:7.2f} {drops['VDD'][0]:7.3f} {drops['VSS'][0]:7.3f}  {rail} {drops[rail][1]}{mark}")
        if worst is None or drops[rail][0] > worst[0]:
            worst = (drops[rail][0], rail, drops[rail][1], dx, dy)
    if worst:
        print(f"worst: {worst[0]:.3f} % on {worst[1]} at {worst[2]}, map moved {worst[3]:.3f} um along and {worst[4]:.3f} um across, "
              f"{len(found)} cases")
    return failed


# neighbours at half the step along and across of every case above the threshold that has no case yet
def refine(out_dir, threshold, x_step, y_step):
    present = {(dx, dy) for dx, dy, _ in cases(out_dir)}
    wanted = []
    for dx, dy, name in cases(out_dir):
        drops, error = drops_of(out_dir, name)
        if error:
            sys.exit(f"bump_shift: {error}")
        if max(drops[net][0] for net in drops) <= threshold:
            continue
        for step_x, step_y in ((x_step / 2, 0), (-x_step / 2, 0), (0, y_step / 2), (0, -y_step / 2)):
            shift = within_period(dx + step_x, dy + step_y)
            if shift not in present and shift not in wanted:
                wanted.append(shift)
    return wanted


def write_cases(def_file, out_dir, base, shifts):
    die, straps = read_straps(def_file)
    for dx, dy in shifts:
        name = case_name(dx, dy)
        points = feeds(die, straps, dx, dy)
        path = write_case(out_dir, base, name, points, dx, dy)
        print(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--collect", type=float, metavar="LIMIT", help="read the cases' reports against this limit in %%")
    parser.add_argument("--refine", type=float, metavar="THRESHOLD",
                        help="write the cases around those above this drop in %%, at half the step")
    parser.add_argument("--base", default="signoff/table_xbar.toml")
    parser.add_argument("--x-steps", type=int, default=8, help="steps over two bump pitches, one period of a rail")
    parser.add_argument("--y-steps", type=int, default=4, help="steps over one row spacing")
    parser.add_argument("--case", action="append", default=[], help="extra case as dx,dy in um")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    x_step = 2 * BUMP_PITCH / args.x_steps
    y_step = ROW_SPACING / args.y_steps
    if args.collect is not None:
        sys.exit(1 if collect(out_dir, args.collect) else 0)
    if args.refine is not None:
        write_cases(args.def_file, out_dir, args.base, refine(out_dir, args.refine, x_step, y_step))
        return
    shifts = [within_period(x_step * i, y_step * j) for j in range(args.y_steps) for i in range(args.x_steps)]
    for case in args.case:
        shift = within_period(*(float(value) for value in case.split(",")))
        if shift not in shifts:
            shifts.append(shift)
    write_cases(args.def_file, out_dir, args.base, shifts)


if __name__ == "__main__":
    main()
