#!/usr/bin/env python3
"""Partition utilization."""

import argparse
import sys

import cell_census
from check_floorplan import read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the partition's placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the partition flow's settings.tcl")
    parser.add_argument("--synth-summary", required=True, help="synthesis summary with standard_cell_area_um2")
    parser.add_argument("--target-pct", type=float, default=54.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    # Read the settings and the synthesized area
    print("utilization: settings %s, synthesis %s" % (args.settings, args.synth_summary), flush=True)
    try:
        settings = read_settings(args.settings)
        margin = float(settings["core_margin"])
        sram_master = settings["sram_master"]
        with open(args.synth_summary) as handle:
            summary = dict(line.split() for line in handle if line.strip())
        synth_area = float(summary["standard_cell_area_um2"])
    except (OSError, KeyError, ValueError) as error:
        print("MISS cannot run: %s" % error)
        return 1

    # Sort the placed cells
    print("utilization: layout %s" % args.def_path, flush=True)
    try:
        result = cell_census.census(args.def_path, cell_census.kit_lefs())
    except (OSError, cell_census.CensusError) as error:
        print("MISS cannot run: %s" % error)
        return 1
    if result["unknown"]:
        print("MISS masters with no LEF: %s" % " ".join(result["unknown"][:5]))
        return 1
    srams = [name for name, master, where in result["macros"] if master == sram_master]
    if not srams or len(srams) != len(result["macros"]):
        print("MISS %d %s instances among %d macros" % (len(srams), sram_master, len(result["macros"])))
        return 1

    # Measure the core and the SRAMs
    die = result["die"]
    core_width = die[2] - die[0] - 2 * margin
    core_height = die[3] - die[1] - 2 * margin
    core_area = core_width * core_height
    sram_width, sram_height = result["sizes"][sram_master][1:]
    sram_area = len(srams) * sram_width * sram_height
    free_area = core_area - sram_area
    print("utilization: core %.3f x %.3f um (%.1f um2), %d SRAMs %.1f um2, %.1f um2 left for cells"
          % (core_width, core_height, core_area, len(srams), sram_area, free_area))
    if free_area <= 0:
        print("MISS the SRAMs fill the core")
        return 1

    # Report placed figures
    taps = result["left_out_area"].get("tap", 0.0)
    print("utilization: placed standard cells %.1f um2, %.1f%% of the area left for cells"
          % (result["cell_area"], 100.0 * result["cell_area"] / free_area))
    print("utilization: placed cells and taps %.1f um2, %.1f%%; with the SRAMs over the whole core %.1f%%"
          % (result["cell_area"] + taps, 100.0 * (result["cell_area"] + taps) / free_area,
             100.0 * (result["cell_area"] + taps + sram_area) / core_area))

    # Hold the starting utilization to the target
    # Starting utilization counts the synthesized cells and the SRAMs over the whole core, as the floorplan
    # sizes it. The share of the area left beside the SRAMs is printed too.
    start = 100.0 * (synth_area + sram_area) / core_area
    beside = 100.0 * synth_area / free_area
    passed = abs(start - args.target_pct) <= args.tolerance_pct
    print("%s starting utilization %.1f%% (synthesized %.1f um2 and SRAMs %.1f um2 over %.1f um2), want %.0f%% "
          "within %.0f (cells over the area beside the SRAMs %.1f%%)"
          % ("ok  " if passed else "MISS", start, synth_area, sram_area, core_area, args.target_pct,
             args.tolerance_pct, beside))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
