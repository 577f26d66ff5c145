#!/usr/bin/env python3
"""ECO figures against the release layout."""

import argparse
import fnmatch
import hashlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"MISS eco figures: {message}")
    sys.exit(1)


def read_def(path):
    """Components (master, place) and a hash of each signal net's text."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1).replace("\\", "")] = (match.group(2), place.groups() if place else None)
    routes = {}
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            routes[match.group(1).replace("\\", "")] = hashlib.sha1(match.group(2).encode()).hexdigest()
    return components, routes


def read_summary(path):
    figures = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if "standard_cells" not in figures:
        fail(f"{path} has no standard_cells line")
    return int(figures["standard_cells"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="the ECO's build folder")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", help="the ECO's final DEF, by default in its build folder")
    parser.add_argument("--release-synth", required=True, help="the release synthesis summary")
    parser.add_argument("--eco-synth", required=True, help="the patched synthesis summary")
    parser.add_argument("--prefix", default="eco_hw_")
    parser.add_argument("--new-registers", default="u_config.high_water*,u_config.region_high_water*")
    parser.add_argument("--ratio", type=float, default=1.5, help="cells added per cell that synthesis adds")
    parser.add_argument("--pending", help="the sign-off's pending list, whose row for the budget keeps that miss open")
    parser.add_argument("--pending-key", default="lfe_top_high_water:goals:eco_cells_over_budget")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    eco_def = args.eco_def or f"{args.eco}/final/lfe_top.def"
    print(f"eco figures: reading {args.release_def} and {eco_def}", flush=True)
    release, release_routes = read_def(args.release_def)
    eco, eco_routes = read_def(eco_def)
    release_synth = read_summary(args.release_synth)
    eco_synth = read_summary(args.eco_synth)

    # Compare the cells
    logic = lambda cells: {name: value for name, value in cells.items() if not PHYSICAL.match(value[0])}
    release_logic = logic(release)
    eco_logic = logic(eco)
    added = sorted(set(eco_logic) - set(release_logic))
    removed = sorted(set(release_logic) - set(eco_logic))
    common = set(release_logic) & set(eco_logic)
    resized = sorted(name for name in common if release_logic[name][0] != eco_logic[name][0])
    moved = sorted(name for name in common if release_logic[name][1] != eco_logic[name][1])
    rerouted = sorted(name for name in set(release_routes) & set(eco_routes) if release_routes[name] != eco_routes[name])
    new_nets = sorted(set(eco_routes) - set(release_routes))
    new_patterns = [args.prefix + "*"] + args.new_registers.split(",")
    foreign = [name for name in added if not any(fnmatch.fnmatchcase(name, pattern) for pattern in new_patterns)]

    # Read the removed gates that the import stage reported
    try:
        reported = {line.split()[0] for line in open(f"{args.eco}/reports/1_removed.txt") if line.strip()}
    except OSError as error:
        fail(f"{args.eco}/reports/1_removed.txt: {error.strerror}")
    unreported = [name for name in removed if name not in reported]

    # Judge the targets
    increase = eco_synth - release_synth
    budget = args.ratio * increase
    lines = [
        f"synthesis: release {release_synth} cells, patched {eco_synth}, increase {increase}",
        f"cells: release {len(release_logic)}, ECO {len(eco_logic)}",
        f"added {len(added)} (budget {budget:.0f}, {args.ratio} times the synthesis increase)",
        f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"nets: {len(rerouted)} release nets rerouted, {len(new_nets)} new nets",
    ]
    misses = []
    listed = []
    if len(added) > budget:
        miss = f"cells added over the budget: {len(added)} against {budget:.0f}"
        rows = []
        if args.pending:
            try:
                rows = [line.split()[0] for line in open(args.pending) if line.strip()]
            except OSError as error:
                fail(f"{args.pending}: {error.strerror}")
        if args.pending_key in rows:
            listed.append(f"{miss}, listed in {args.pending} as {args.pending_key}")
        else:
            misses.append(miss)
    if moved:
        misses.append(f"{len(moved)} release cells moved, first {moved[0]}")
    if resized:
        misses.append(f"{len(resized)} release cells resized, first {resized[0]}")
    if unreported:
        misses.append(f"removed release cells that are no reported dead gate: {len(unreported)}, first {unreported[0]}")
    if foreign:
        misses.append(f"{len(foreign)} added cells without the ECO's names, first {foreign[0]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for name in removed:
            handle.write(f"removed {name} {release_logic[name][0]}\n")
        for name in rerouted:
            handle.write(f"rerouted {name}\n")
        for miss in listed:
            handle.write(f"OPEN {miss}\n")
        for miss in misses:
            handle.write(f"MISS {miss}\n")
    for line in lines:
        print(f"eco figures: {line}")
    for miss in listed:
        print(f"OPEN eco figures: {miss}")
    for miss in misses:
        print(f"MISS eco figures: {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
