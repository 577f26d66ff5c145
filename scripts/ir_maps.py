#!/usr/bin/env python3
"""Static IR drop maps."""

import argparse
import csv
import glob
import json
import math
import os
import re
import struct
import sys
import zlib

GROUND_NAMES = re.compile(r"^(VSS|GND|VGND)", re.I)

# Colour ramp from no drop to the top of the scale
RAMP = [(0.0, (20, 40, 150)), (0.25, (0, 150, 220)), (0.5, (60, 190, 70)), (0.75, (240, 200, 0)), (1.0, (220, 20, 20))]
EMPTY = (235, 235, 235)


class MapError(Exception):
    pass


def find_column(header, pattern):
    matches = [index for index, name in enumerate(header) if re.fullmatch(pattern, name.strip(), flags=re.I)]
    if len(matches) != 1:
        raise MapError("header %s has no single column for %s" % (",".join(header), pattern))
    return matches[0]


def read_voltages(path):
    """Read the x, y and voltage of every node in a voltage table."""
    if not os.path.isfile(path):
        raise MapError("no voltage table %s" % path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise MapError("%s is empty" % path)
    header = rows[0]
    x_column = find_column(header, r"x( location)?( \(um\))?")
    y_column = find_column(header, r"y( location)?( \(um\))?")
    voltage_column = find_column(header, r"voltage( \(v\))?")
    points = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            point = (float(row[x_column]), float(row[y_column]), float(row[voltage_column]))
        except (IndexError, ValueError):
            point = (math.nan,)
        if not all(math.isfinite(value) for value in point):
            raise MapError("%s line %d cannot be read: %s" % (path, number, ",".join(row)))
        points.append(point)
    if not points:
        raise MapError("%s holds no nodes" % path)
    return points


def run_supply(run_dir):
    """Take the supply from the sign-off run's worst drop in mV and in percent."""
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if figures.get("ir_drop_pct") and figures.get("ir_drop_mv"):
        return round(figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0 / 1000.0, 3)
    return None


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    """Write rows of RGB tuples as an 8-bit PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, drops, scale, size):
    """Draw the worst drop in each bin, north up, with a colour bar from 0 to the scale below."""
    xs = [x for x, y, drop in drops]
    ys = [y for x, y, drop in drops]
    left, bottom = min(xs), min(ys)
    span = max(max(xs) - left, max(ys) - bottom, 1e-3)
    step = span / max(size - 1, 1)
    columns = round((max(xs) - left) / step) + 1
    rows = round((max(ys) - bottom) / step) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = round((x - left) / step)
        row = rows - 1 - round((y - bottom) / step)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    zoom = max(1, 400 // max(columns, rows))
    pixels = []
    for row in worst:
        line = [EMPTY if value is None else colour(value / scale) for value in row for _ in range(zoom)]
        pixels += [line] * zoom
    width = columns * zoom
    pixels += [[(255, 255, 255)] * width] * 4
    pixels += [[colour(column / max(width - 1, 1)) for column in range(width)]] * 12
    write_png(path, width, len(pixels), pixels)
    return step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", help="a sign-off run folder, whose ir/ holds NET.voltage.csv for each supply net")
    parser.add_argument("--voltage", action="append", default=[], help="NET=PATH of a voltage table, without --run")
    parser.add_argument("--level", required=True, help="the level's name, for the maps")
    parser.add_argument("--supply-volts", type=float, help="the run's supply; by default from the run's report")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale; by default the worst drop")
    parser.add_argument("--bins", type=int, default=200, help="bins along the longer side")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the voltage tables
    tables = {}
    if args.run:
        ir_dir = os.path.join(args.run, "ir")
        print("ir: %s from %s" % (args.level, ir_dir), flush=True)
        if not os.path.isdir(ir_dir):
            print("MISS cannot run: no folder %s (no IR run at this level yet)" % ir_dir)
            return 1
        for path in sorted(glob.glob(os.path.join(ir_dir, "*.voltage.csv"))):
            tables[os.path.basename(path)[:-len(".voltage.csv")]] = path
    for item in args.voltage:
        net, _, path = item.partition("=")
        tables[net] = path
    if not tables:
        print("MISS cannot run: no voltage tables")
        return 1

    # Find the supply
    supply = args.supply_volts or (run_supply(args.run) if args.run else None)
    if not supply:
        print("MISS cannot run: the run's supply is unknown (no ir_drop_mv and ir_drop_pct in its report)")
        return 1
    print("ir: supply %.3f V, nets %s" % (supply, " ".join(sorted(tables))), flush=True)

    # Map each supply net
    os.makedirs(args.out, exist_ok=True)
    misses = 0
    for net, path in sorted(tables.items()):
        try:
            points = read_voltages(path)
        except (OSError, MapError) as error:
            print("MISS cannot map %s: %s" % (net, error))
            misses += 1
            continue
        ground = GROUND_NAMES.match(net) is not None
        drops = [(x, y, voltage if ground else supply - voltage) for x, y, voltage in points]
        worst = max(drops, key=lambda point: point[2])
        lowest = min(drop for x, y, drop in drops)
        if lowest < -0.001 * supply:
            print("MISS %s: a node lies %.2f mV beyond the supply, so the supply or the net's kind is wrong"
                  % (net, -1000 * lowest))
            misses += 1
            continue
        scale = args.scale_mv / 1000.0 if args.scale_mv else max(worst[2], 1e-6)
        image = os.path.join(args.out, "%s_%s.png" % (args.level, net))
        # Size the bins to hold about one node each, so that a sparse table leaves no holes
        step = draw_map(image, drops, scale, min(args.bins, max(4, int(math.sqrt(len(drops))))))
        print("ir: %s %s worst drop %.2f mV, %.3f%% of %.3f V, at %.2f %.2f um (%d nodes)"
              % (args.level, net, 1000 * worst[2], 100 * worst[2] / supply, supply, worst[0], worst[1], len(points)))
        print("ir: %s %s map %s, %.2f um bins, colour from 0 to %.2f mV" % (args.level, net, image, step, 1000 * scale))

    print("ir: %d nets, %d misses" % (len(tables), misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
