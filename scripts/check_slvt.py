#!/usr/bin/env python3
"""SLVT share of a level."""

import argparse
import sys

import cell_census


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's placed or routed DEF")
    parser.add_argument("--level", required=True, help="the level's name, for the report")
    parser.add_argument("--lef", action="append", default=[], help="a LEF beyond the kit's, such as a partition's")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    args = parser.parse_args()

    # Sort the level's cells
    print("slvt: %s from %s" % (args.level, args.def_path), flush=True)
    try:
        result = cell_census.census(args.def_path, cell_census.kit_lefs() + args.lef)
    except (OSError, cell_census.CensusError) as error:
        print("MISS cannot run: %s" % error)
        return 1
    left_out = ", ".join("%d %s" % (count, kind) for kind, count in sorted(result["left_out"].items()))
    print("slvt: %d components, left out: %s" % (result["components"], left_out or "none"), flush=True)
    if result["unknown"]:
        print("MISS masters with no LEF: %s" % " ".join(result["unknown"][:5]))
        return 1
    if result["cells"] == 0:
        print("MISS no standard cells in %s" % args.def_path)
        return 1

    # Count each Vt
    for vt in ("LVT", "RVT", "SLVT", "other"):
        count = result["vt"].get(vt, 0)
        print("slvt: %-5s %7d cells, %5.1f%%" % (vt, count, 100.0 * count / result["cells"]))
    if result["vt"].get("other"):
        print("MISS %d standard cells of no known Vt" % result["vt"]["other"])
        return 1

    # Hold the SLVT share to the limit
    slvt = result["vt"].get("SLVT", 0)
    share = 100.0 * slvt / result["cells"]
    passed = share <= args.limit_pct
    print("%s SLVT share at %s %.1f%% (%d of %d standard cells), at most %.0f%%"
          % ("ok  " if passed else "MISS", args.level, share, slvt, result["cells"], args.limit_pct))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
