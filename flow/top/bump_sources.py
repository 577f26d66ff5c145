# Top supply feed points under the bumps

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--layer", default="M9")
parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="the net of the first bump, then the other")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--origin", type=float, nargs=2, help="centre of the first bump in um; by default the "
                    "array is centred on the die")
args = parser.parse_args()


def fail(message):
    print(f"MISS cannot place bumps: {message}")
    sys.exit(1)


# Read the die, the blockages of the strap layer and the net's straps, in um
def read_def(path, layer):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"no UNITS line in {path}")
    unit = float(match.group(1))
    match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    if not match:
        fail(f"no DIEAREA in {path}")
    die = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    blocked = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        pattern = r"- LAYER " + re.escape(layer) + r" (?:\+ \S+ )*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for box in re.findall(pattern, match.group(1)):
            blocked.append(tuple(int(value) / unit for value in box))

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not match:
        fail(f"no SPECIALNETS in {path}")
    straps = {}
    pattern = re.compile(r"(?:ROUTED|NEW) " + re.escape(layer) + r" (\d+) \+ SHAPE STRIPE "
                         r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for block in re.split(r"\n\s*- ", match.group(1)):
        net = block.split(None, 1)[0] if block.strip() else None
        for width, x1, y1, x2, y2 in pattern.findall(block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            half = int(width) / unit / 2
            low, high = sorted((int(y1) / unit, int(y2) / unit))
            straps.setdefault(net, []).append((int(x1) / unit, half, low, high))
    return die, blocked, straps


# Tell whether a square lies inside the die polygon and clear of every blockage
def inside_outline(box, die, blocked):
    x1, y1, x2, y2 = box
    for bx1, by1, bx2, by2 in blocked:
        if bx1 < x2 and x1 < bx2 and by1 < y2 and y1 < by2:
            return False
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx and x1 < ax < x2 and min(ay, by) < y2 and y1 < max(ay, by):
            return False
        if ay == by and y1 < ay < y2 and min(ax, bx) < x2 and x1 < max(ax, bx):
            return False
    return inside_polygon((x1 + x2) / 2, (y1 + y2) / 2, die)


def inside_polygon(x, y, polygon):
    inside = False
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            inside = not inside
    return inside


die, blocked, straps = read_def(args.def_path, args.layer)
for net in args.nets:
    if not straps.get(net):
        fail(f"{args.def_path} has no {args.layer} straps of {net}")
left = min(x for x, y in die)
right = max(x for x, y in die)
bottom = min(y for x, y in die)
top = max(y for x, y in die)
print(f"bumps: die {right - left:.2f} x {top - bottom:.2f} um, {len(die)} corners, "
      f"{len(blocked)} {args.layer} blockages", file=sys.stderr)

# Lay the array over the die
if args.origin:
    first_x, first_y = args.origin
else:
    first_x = left + ((right - left) - args.pitch * math.floor((right - left - args.pad) / args.pitch)) / 2
    first_y = bottom + ((top - bottom) - args.pitch * math.floor((top - bottom - args.pad) / args.pitch)) / 2
columns = int(math.floor((right - first_x - args.pad / 2) / args.pitch)) + 1
rows = int(math.floor((top - first_y - args.pad / 2) / args.pitch)) + 1
print(f"bumps: {columns} x {rows} array from ({first_x:.2f}, {first_y:.2f}) um at a {args.pitch:g} um pitch",
      file=sys.stderr)

# Keep the bumps whose pad lies inside the outline, and put points on their net's straps under the pad
# A strap counts only where its whole width lies under the pad. Points stand one strap width apart
# along it, so that together they cover the strap's overlap with the pad.
bumps = []
half_pad = args.pad / 2
for column in range(columns):
    for row in range(rows):
        x = first_x + column * args.pitch
        y = first_y + row * args.pitch
        if not inside_outline((x - half_pad, y - half_pad, x + half_pad, y + half_pad), die, blocked):
            continue
        net = args.nets[(column + row) % 2]
        points = []
        for strap_x, half, low, high in sorted(straps[net]):
            if strap_x - half < x - half_pad or strap_x + half > x + half_pad:
                continue
            start = max(y - half_pad, low) + half
            end = min(y + half_pad, high) - half
            count = int(math.floor((end - start) / (2 * half) + 1e-9)) + 1 if end >= start else 0
            points += [(strap_x, start + index * (end - start) / max(count - 1, 1)) for index in range(count)]
        if not points:
            fail(f"the {net} bump at ({x:.2f}, {y:.2f}) um has no {args.layer} strap of its net under its pad")
        bumps.append((net, x, y, points))

# Report each rail's bumps and their spacing
for net in args.nets:
    own = [(x, y, points) for bump_net, x, y, points in bumps if bump_net == net]
    if len(own) < 2:
        fail(f"{len(own)} {net} bumps inside the outline")
    counts = sorted(len(points) for x, y, points in own)
    nearest = [min(math.hypot(x - other_x, y - other_y) for other_x, other_y, _ in own
                   if (other_x, other_y) != (x, y)) for x, y, _ in own]
    print(f"bumps: {net} {len(own)} bumps, {counts[0]} to {counts[-1]} points a bump, {sum(counts)} points, "
          f"nearest bump of the rail {min(nearest):.1f} to {max(nearest):.1f} um", file=sys.stderr)

    # Find the farthest spot of the outline from the rail's bumps, on a 1 um grid
    farthest = (0.0, None)
    for step_x in range(int(left), int(right) + 1):
        for step_y in range(int(bottom), int(top) + 1):
            spot = (step_x + 0.5, step_y + 0.5)
            if not inside_outline((spot[0] - 0.5, spot[1] - 0.5, spot[0] + 0.5, spot[1] + 0.5), die, blocked):
                continue
            distance = min(math.hypot(spot[0] - x, spot[1] - y) for x, y, _ in own)
            if distance > farthest[0]:
                farthest = (distance, spot)
    print(f"bumps: {net} farthest spot of the outline {farthest[0]:.1f} um from a bump, at "
          f"({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) um", file=sys.stderr)

# Write the sources, one bump a line
print(f"# Generated by flow/top/bump_sources.py from the {args.layer} straps of {args.def_path.split('/')[-1]}: "
      f"{args.pad:g} um pads on a {args.pitch:g} um array from ({first_x:g}, {first_y:g}) um")
for net in args.nets:
    lines = [", ".join(f'["{args.layer}", {px:g}, {py:g}]' for px, py in points)
             for bump_net, x, y, points in bumps if bump_net == net]
    print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")
