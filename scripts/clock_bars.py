#!/usr/bin/env python3
"""Clock bars from a flat timing log."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the printed lines of scripts/flat_timing.py")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--offset-limit-ps", type=float, required=True, help="a partition's mean from the top's")
    parser.add_argument("--spread-limit-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"MISS clock bars: {args.log}: {error.strerror}")
        sys.exit(1)
    misses = 0
    for corner in args.corners.split():
        offsets = {}
        spread = None
        head = f"{args.mode} {corner} {args.clock}"
        for line in lines:
            match = re.search(rf"flat: {head} at (\S+), \d+ registers, .*, ([-+]\d+\.\d+) ps from the top's mean", line)
            if match:
                offsets[match.group(1)] = float(match.group(2))
            match = re.search(rf"{head} clock arrival spread (\d+\.\d+) ps", line)
            if match:
                spread = float(match.group(1))
        partitions = {name: value for name, value in offsets.items() if name != "top"}
        if not partitions or spread is None:
            print(f"MISS clock bars: no register means or spread of {head} in {args.log}")
            misses += 1
            continue
        worst = max(partitions, key=lambda name: abs(partitions[name]))
        verdict = "ok  " if abs(partitions[worst]) <= args.offset_limit_ps else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict} {head}: partition means {min(partitions.values()):+.1f} to {max(partitions.values()):+.1f} ps "
              f"from the top's, worst {worst} {partitions[worst]:+.1f} ps, at most {args.offset_limit_ps:.0f}")
        verdict = "ok  " if spread <= args.spread_limit_ps else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict} {head}: arrival spread {spread:.1f} ps, at most {args.spread_limit_ps:.0f}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
