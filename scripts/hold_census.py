#!/usr/bin/env python3
"""Hold repair census of one level and mode."""

import argparse
import json
import os
import re
import statistics
import sys


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    """Read a tab-separated table whose first line names its columns."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CensusError("cannot read %s: %s" % (path, error))
    header = lines[0].split("\t")
    if header != columns:
        raise CensusError("%s has columns %s, not %s" % (path, header, columns))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CensusError("%s line %d has %d fields, not %d" % (path, number, len(fields), len(columns)))
        rows.append(dict(zip(columns, fields)))
    return rows


def read_paths(path):
    """Read the worst hold check of each end pin, and of each logic pin that a repair cell drives."""
    # Drop the timer's warnings, which it writes into the same report
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
        warnings = [line for line in lines if line.startswith("[WARNING ")]
        for line in sorted(set(warnings)):
            print("census: %s: %s" % (os.path.basename(path), line))
        report = json.loads("\n".join(line for line in lines if not line.startswith("[WARNING ")))
    except (OSError, ValueError) as error:
        raise CensusError("cannot read %s: %s" % (path, error))
    if "paths" not in report or "through" not in report or not report["paths"]:
        raise CensusError("%s has no path section" % path)
    if len(report["paths"]) != 1 + len(report["through"]):
        raise CensusError("%s holds %d reports for %d logic pins" % (path, len(report["paths"]), len(report["through"])))
    by_end = {}
    for group in report["paths"]:
        if "checks" not in group:
            raise CensusError("%s has a report without checks" % path)
    for check in report["paths"][0]["checks"]:
        end = plain(check_field(check, "endpoint", path))
        if end not in by_end or check["slack"] < by_end[end]["slack"]:
            by_end[end] = check
    by_through = {}
    for pin, group in zip(report["through"], report["paths"][1:]):
        for check in group["checks"]:
            check_field(check, "slack", path)
            if plain(pin) not in by_through or check["slack"] < by_through[plain(pin)]["slack"]:
                by_through[plain(pin)] = check
    return by_end, by_through


def check_field(check, field, path):
    if field not in check:
        raise CensusError("%s has a check without %s" % (path, field))
    return check[field]


def ps(seconds):
    return seconds * 1e12


def point_kind(point, partition):
    """Name the kind of a path's first or last point."""
    cell = point.get("cell", "")
    if not point.get("instance"):
        return "port"
    if cell == partition:
        return "partition_pin"
    if cell.startswith("fakeram"):
        return "sram"
    if re.match(r"^(SDF|DFF)", cell):
        return "register"
    if cell.startswith("ICG"):
        return "clock_gate"
    return "logic"


def timing_of(check, partition):
    """Split a hold check into its parts, in ps."""
    source = check.get("source_path")
    if not source:
        raise CensusError("a check to %s has no source path" % check.get("endpoint"))
    result = {
        "slack": ps(check["slack"]),
        "margin": ps(check["margin"]),
        "crpr": ps(check["crpr"]),
        "start": plain(check["startpoint"]),
        "start_kind": point_kind(source[0], partition),
        "end_kind": point_kind(source[-1], partition),
        "hold_cells": [],
        "hold_delay": 0.0,
    }
    clock = check.get("source_clock_path")
    target = check.get("target_clock_path")
    if clock and target:
        result["launch"] = ps(clock[-1]["arrival"])
        result["capture"] = ps(target[-1]["arrival"])
        result["uncertainty"] = ps(check["required_time"]) - result["capture"] - result["crpr"] - result["margin"]
    arrivals = {}
    for point in source:
        arrivals[plain(point["pin"])] = ps(point["arrival"])
    if result["start_kind"] == "register" and "launch" in result:
        if result["start"] not in arrivals:
            raise CensusError("the path to %s does not pass its startpoint" % check.get("endpoint"))
        result["clock_to_output"] = arrivals[result["start"]] - result["launch"]
    for point in source:
        instance = plain(point.get("instance", ""))
        if re.match(r"^hold\d+$", instance) and point["pin"].endswith("/Y"):
            delay = arrivals[instance + "/Y"] - arrivals.get(instance + "/A", arrivals[instance + "/Y"])
            result["hold_cells"].append((instance, point.get("cell", "")))
            result["hold_delay"] += delay
    result["data_arrival"] = ps(check["data_arrival_time"])
    return result


CLASSES = ("scan link", "input port", "output port", "partition pin", "SRAM input", "SRAM output",
           "flop to flop (D)", "flop to flop (other pin)", "clock gate enable", "other")


def end_class(timing, kind, is_link):
    """Class of an end pin from its kind and its worst path's start."""
    if is_link:
        return "scan link"
    if timing["start_kind"] == "port":
        return "input port"
    if kind == "output_port":
        return "output port"
    if timing["start_kind"] == "partition_pin" or kind == "partition_pin":
        return "partition pin"
    if kind == "sram_pin":
        return "SRAM input"
    if timing["start_kind"] == "sram":
        return "SRAM output"
    if kind == "register_D" and timing["start_kind"] == "register":
        return "flop to flop (D)"
    if kind.startswith("register_"):
        return "flop to flop (other pin)"
    if kind == "clock_gate":
        return "clock gate enable"
    return "other"


def histogram(values, width):
    """Count values in bins of the given width, keyed by each bin's lower edge."""
    bins = {}
    for value in values:
        edge = width * int(value // width)
        bins[edge] = bins.get(edge, 0) + 1
    return sorted(bins.items())


def histogram_lines(title, values, width, low, high):
    """Write a histogram as table lines, with the tails beyond low and high joined."""
    lines = ["%s (%d values, bins of %g ps)" % (title, len(values), width)]
    if not values:
        return lines + ["  none"]
    below = sum(1 for value in values if value < low)
    above = sum(1 for value in values if value >= high)
    if below:
        lines.append("  %9s  %6d" % ("< %g" % low, below))
    for edge, count in histogram([value for value in values if low <= value < high], width):
        lines.append("  %9s  %6d" % ("%g" % edge, count))
    if above:
        lines.append("  %9s  %6d" % (">= %g" % high, above))
    return lines


def spread(values):
    if not values:
        return "none"
    return "min %.1f, median %.1f, mean %.1f, max %.1f" % (
        min(values), statistics.median(values), statistics.fmean(values), max(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--census", required=True, help="the folder that hold_census.tcl wrote")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--partition", default="lfe_partition")
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin in ps")
    parser.add_argument("--wire", type=float, default=1.0, help="wire delay of a link without repair cells in ps")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--expect-cells", type=int, help="the level's hold repair cells by the cell count")
    args = parser.parse_args()
    folder = args.census
    print("census: %s, %s mode, from %s" % (args.level, args.mode, folder), flush=True)

    # Read the session's tables and paths
    links = read_table(os.path.join(folder, "links.tsv"),
                       ["capture", "launch", "si", "launch_leaf", "capture_leaf", "hold_cells", "other_buffers"])
    cells = read_table(os.path.join(folder, "cells.tsv"), ["cell", "master", "source", "ends"])
    kinds = {plain(row["pin"]): row["kind"] for row in
             read_table(os.path.join(folder, "ends.tsv"), ["pin", "kind"])}
    figures = {}
    with open(os.path.join(folder, "worst.txt")) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    for name in ("worst_hold_ps", "hold_cells", "scan_links"):
        if name not in figures:
            raise CensusError("worst.txt has no %s" % name)
    by_end, by_through = read_paths(os.path.join(folder, "paths.json"))
    scratch = os.path.exists(os.path.join(folder, "paths_removed.json"))
    if scratch:
        estimated_end, estimated_through = read_paths(os.path.join(folder, "paths_estimated.json"))
        removed_end, removed_through = read_paths(os.path.join(folder, "paths_removed.json"))
    print("census: %d scan links, %d hold repair cells, %d end pins with a hold check"
          % (len(links), len(cells), len(by_end) + len(by_through)), flush=True)
    if len(links) != figures["scan_links"] or len(cells) != figures["hold_cells"]:
        raise CensusError("the tables hold %d links and %d cells, the session counted %d and %d"
                          % (len(links), len(cells), figures["scan_links"], figures["hold_cells"]))
    if args.expect_cells is not None and len(cells) != args.expect_cells:
        raise CensusError("%d hold repair cells, the cell count gives %d" % (len(cells), args.expect_cells))

    # Estimate each end's slack before repair
    # The first estimate takes the repair cells' own delays off the extracted slack. The second adds the
    # change that removing them made on estimated wires.
    def check_of(pin, estimated=False, removed=False):
        if removed:
            return removed_through.get(pin) if kinds.get(pin) == "logic" else removed_end.get(pin)
        if estimated:
            return estimated_through.get(pin) if kinds.get(pin) == "logic" else estimated_end.get(pin)
        return by_through.get(pin) if kinds.get(pin) == "logic" else by_end.get(pin)

    link_pins = {plain(row["si"]) for row in links}
    ends = {}
    for pin, kind in kinds.items():
        check = check_of(pin)
        if check is None:
            ends[pin] = {"class": "untimed in this mode", "kind": kind}
            continue
        timing = timing_of(check, args.partition)
        timing["kind"] = kind
        # Take the kind of a logic pin's end from its path, which runs on through the gate
        if kind == "logic":
            last = check["source_path"][-1]
            kind = {"sram": "sram_pin", "port": "output_port", "partition_pin": "partition_pin",
                    "clock_gate": "clock_gate"}.get(timing["end_kind"], "logic")
            if timing["end_kind"] == "register":
                kind = "register_" + last["pin"].split("/")[-1]
        timing["class"] = end_class(timing, kind, pin in link_pins and timing["start_kind"] == "register")
        timing["before_cells"] = timing["slack"] - timing["hold_delay"]
        if scratch:
            estimated = check_of(pin, estimated=True)
            removed = check_of(pin, removed=True)
            if estimated is None or removed is None:
                raise CensusError("%s has no hold check on estimated wires" % pin)
            timing["before_scratch"] = timing["slack"] + ps(removed["slack"]) - ps(estimated["slack"])
        ends[pin] = timing

    # Describe each scan link
    rows = []
    for row in links:
        pin = plain(row["si"])
        timing = ends.get(pin)
        if timing is None or "slack" not in timing:
            raise CensusError("scan link to %s has no hold check" % pin)
        if "launch" not in timing or "clock_to_output" not in timing:
            raise CensusError("scan link to %s has no clock path" % pin)
        hold_names = row["hold_cells"].split()
        if sorted(name for name, master in timing["hold_cells"]) != sorted(plain(name) for name in hold_names):
            raise CensusError("scan link to %s: its worst path and its net hold different repair cells" % pin)
        requirement = timing["margin"] + timing["uncertainty"]
        capture = timing["capture"] + timing["crpr"]
        before = timing["launch"] + timing["clock_to_output"] + args.wire - capture - requirement
        rows.append({
            "si": pin, "launch_leaf": row["launch_leaf"], "capture_leaf": row["capture_leaf"],
            "same_leaf": row["launch_leaf"] == row["capture_leaf"], "launch": timing["launch"],
            "capture": timing["capture"], "crpr": timing["crpr"], "skew": capture - timing["launch"],
            "clock_to_output": timing["clock_to_output"], "requirement": requirement, "slack": timing["slack"],
            "cells": len(hold_names), "masters": " ".join(sorted(master for name, master in timing["hold_cells"])),
            "others": len(row["other_buffers"].split()), "before": before,
            "before_scratch": timing.get("before_scratch"), "hold_delay": timing["hold_delay"]})

    # Write the link table
    with open(os.path.join(folder, "links_census.tsv"), "w") as handle:
        columns = ["si", "launch_leaf", "capture_leaf", "same_leaf", "launch", "capture", "crpr", "skew",
                   "clock_to_output", "requirement", "slack", "cells", "masters", "others", "before",
                   "before_scratch"]
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(("%.2f" % row[column]) if isinstance(row[column], float) else str(row[column])
                                   for column in columns) + "\n")

    # Attribute each repair cell to the class of its ends
    # A cell whose ends fall in more than one class is counted once, under shared.
    cell_class = {}
    for row in cells:
        classes = {ends[plain(pin)]["class"] for pin in row["ends"].split()}
        if not classes:
            raise CensusError("%s drives no end pin" % row["cell"])
        cell_class[row["cell"]] = classes.pop() if len(classes) == 1 else "shared between classes"
    counted = {}
    for name in cell_class.values():
        counted[name] = counted.get(name, 0) + 1
    if sum(counted.values()) != len(cells):
        raise CensusError("the classes hold %d cells of %d" % (sum(counted.values()), len(cells)))

    # Report
    lines = ["Hold repair census: %s, %s mode" % (args.level, args.mode), "",
             "worst hold slack %.2f ps, %d hold repair cells, %d scan links" % (
                 figures["worst_hold_ps"], len(cells), len(rows)), ""]
    fixed = [row for row in rows if row["cells"]]
    plain_links = [row for row in rows if not row["cells"]]
    lines.append("Scan links")
    lines.append("  with repair cells %d, without %d; cells in links %d (%s)" % (
        len(fixed), len(plain_links), sum(row["cells"] for row in rows),
        ", ".join("%d with %d" % (sum(1 for row in rows if row["cells"] == count), count)
                  for count in sorted({row["cells"] for row in fixed}))))
    lines.append("  same leaf %d, different leaves %d" % (
        sum(row["same_leaf"] for row in rows), sum(not row["same_leaf"] for row in rows)))
    error = [row["before"] - row["slack"] for row in plain_links if not row["others"]]
    lines.append("  links through other buffers: %d" % sum(1 for row in rows if row["others"]))
    lines.append("  links without any buffer, estimate less present slack: %s" % spread(error))
    lines.append("  clock to QN: %s" % spread([row["clock_to_output"] for row in rows]))
    lines.append("  SI hold requirement with uncertainty: %s" % spread([row["requirement"] for row in rows]))
    lines.append("  present slack of links with cells: %s" % spread([row["slack"] for row in fixed]))
    lines.append("")
    for key, title in (("before", "before repair, launch + clock to QN + %g ps - capture - requirement" % args.wire),
                       ("before_scratch", "before repair, cells removed on estimated wires")):
        values = [row[key] for row in rows if row[key] is not None]
        if not values:
            continue
        failing = [row for row in rows if row[key] is not None and row[key] < 0]
        short = [row for row in rows if row[key] is not None and row[key] < args.margin]
        lines.append("Scan links %s" % title)
        lines.append("  below 0: %d (%d on different leaves), below the %g ps margin: %d (%d on different leaves)" % (
            len(failing), sum(not row["same_leaf"] for row in failing), args.margin, len(short),
            sum(not row["same_leaf"] for row in short)))
        lines.append("  links below the margin that hold repair cells: %d of %d; links with cells: %d" % (
            sum(1 for row in short if row["cells"]), len(short), len(fixed)))
        same = [row for row in short if row["same_leaf"]]
        lines.append("  same leaf and below the margin: %d; their clock to QN %s; requirement %s; skew %s" % (
            len(same), spread([row["clock_to_output"] for row in same]), spread([row["requirement"] for row in same]),
            spread([row["skew"] for row in same])))
        lines.extend(histogram_lines("  histogram", values, args.bin, -60, 60))
        lines.extend(histogram_lines("  capture less launch (with CRPR) of links below the margin",
                                     [row["skew"] for row in short], 10.0, -20, 140))
        lines.append("")
    lines.extend(histogram_lines("Scan links, capture less launch (with CRPR), all links", [row["skew"] for row in rows],
                                 10.0, -20, 140))
    lines.append("")

    # Classes of every end pin
    lines.append("Repair cells and end pins by class")
    lines.append("  %-26s %6s %6s %8s %8s %8s %10s %10s" % ("class", "cells", "ends", "present", "(a)", "(b)",
                                                             "(a) <0/<m", "(b) <0/<m"))
    by_class = {}
    for pin, timing in ends.items():
        if pin in link_pins and timing["class"] == "scan link" and not ends[pin].get("hold_cells"):
            continue
        by_class.setdefault(timing["class"], []).append(timing)
    names = list(CLASSES) + ["untimed in this mode", "shared between classes"]
    for name in names:
        group = by_class.get(name, [])
        if not group and not counted.get(name):
            continue
        worst = lambda key: ("%.1f" % min(t[key] for t in group if t.get(key) is not None)) if any(
            t.get(key) is not None for t in group) else "--"
        below = lambda key: "%d/%d" % (
            sum(1 for t in group if t.get(key) is not None and t[key] < 0),
            sum(1 for t in group if t.get(key) is not None and t[key] < args.margin))
        lines.append("  %-26s %6d %6d %8s %8s %8s %10s %10s" % (
            name, counted.get(name, 0), len(group), worst("slack"), worst("before_cells"), worst("before_scratch"),
            below("before_cells"), below("before_scratch")))
    lines.append("  %-26s %6d" % ("total", sum(counted.values())))
    lines.append("  present, (a), (b): worst slack of the class in ps; <0/<m: ends below 0 and below the margin")
    lines.append("  (a) before repair: present slack less the repair cells' delays on the path")
    lines.append("  (b) before repair: present slack plus the change on estimated wires when the cells are removed")
    lines.append("  Scan link ends are the links that hold repair cells. A cell whose ends fall in several classes")
    lines.append("  is counted once, as shared.")
    lines.append("")
    for name in names:
        group = [t for t in by_class.get(name, []) if t.get("before_scratch") is not None or t.get("before_cells") is not None]
        if not group or name == "scan link":
            continue
        lines.extend(histogram_lines("%s, before repair (a)" % name, [t["before_cells"] for t in group], args.bin, -40, 40))
        if scratch:
            lines.extend(histogram_lines("%s, before repair (b)" % name, [t["before_scratch"] for t in group],
                                         args.bin, -40, 40))
        lines.append("")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text)
    print("census: wrote %s" % os.path.join(folder, "summary.txt"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CensusError as error:
        print("MISS census: %s" % error)
        sys.exit(1)
