#!/usr/bin/env python3
"""Equivalence job writer."""

import argparse
import fnmatch
import os
import re
import shutil
import sys


def remove_ports(text, ports):
    """Turn the named output ports of the netlist's top module into plain wires."""
    for port in ports:
        pattern = re.compile(r"\b" + re.escape(port) + r"\b")
        header_end = text.index(";", text.index("module "))
        header = text[:header_end]
        header = re.sub(r",\s*" + re.escape(port) + r"\b", "", header)
        header = re.sub(r"\(\s*" + re.escape(port) + r"\s*,", "(", header)
        text = header + text[header_end:]
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.MULTILINE)
        if count != 1 or pattern.search(header):
            sys.exit(f"eqcheck job: port {port} not found in the netlist's top module")
    return text


def hold_pins(text, holds):
    """Tie the named pins of every instance of the matching cells to a constant."""
    for hold in holds:
        target, value = hold.split("=")
        cell, pin = target.split("/")
        cell_pattern = re.compile(fnmatch.translate(cell))
        pin_pattern = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
        count = 0

        def tie(match):
            nonlocal count
            if not cell_pattern.match(match.group(1)):
                return match.group(0)
            count += 1
            return pin_pattern.sub(f".{pin}(1'b{int(value)})", match.group(0))

        text = re.sub(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(.*?\);", tie, text, flags=re.MULTILINE | re.DOTALL)
        if count == 0:
            sys.exit(f"eqcheck job: no instance of {cell} to hold {pin} on")
        print(f"eqcheck job: held {pin} at {value} on {count} instances of {cell}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hold-pin", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    if not args.clock:
        sys.exit("eqcheck job: name every clock")

    # Lay out the job's real folder, with its inputs one folder below
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    print(f"eqcheck job: writing {folder}/job.yaml")

    # Copy the reference and its boxes
    shutil.copyfile(os.path.realpath(args.reference), os.path.join(inputs, "ref.v"))
    boxes = os.path.realpath(args.reference) + ".boxes"
    shutil.copyfile(boxes, os.path.join(inputs, "ref.v.boxes"))

    # Copy the netlist without the removed ports and with the held pins tied
    with open(os.path.realpath(args.netlist)) as source:
        netlist = source.read()
    netlist = remove_ports(netlist, args.remove_port)
    print(f"eqcheck job: removed {', '.join(args.remove_port) or 'no ports'} from the netlist")
    netlist = hold_pins(netlist, args.hold_pin)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    # Copy the synthesis stages as hints
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Write the job
    constants = {}
    for pair in args.constant:
        name, value = pair.split("=")
        constants[name] = int(value)
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: [{', '.join(args.ignore_cell)}]")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
