#!/usr/bin/env python3
"""Flat timing across the hierarchy in each mode and corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
EXPECTED = [r"setup WNS", r"hold WNS", r"core_clk clock arrival spread"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partitions", default="u_partition_0 u_partition_1 u_partition_2 u_partition_3")
    parser.add_argument("--sdc-func", default="constraints/lfe_top_func.sdc constraints/lfe_top.sdc")
    parser.add_argument("--sdc-shift", default="constraints/lfe_top_shift.sdc constraints/lfe_top.sdc")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--spef", action="append", default=[],
                        help="LEVEL:CORNER=PATH, LEVEL top or partition, for each corner or none")
    parser.add_argument("--skew-limit-ps", type=float, default=100.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True, help="report folder")
    args = parser.parse_args()

    # Sort the parasitics by level and corner
    spef = {}
    for item in args.spef:
        match = re.fullmatch(r"(top|partition):(\w+)=(\S+)", item)
        if not match:
            print("MISS cannot run: --spef %s is not LEVEL:CORNER=PATH" % item)
            return 1
        spef[(match.group(1), match.group(2))] = match.group(3)

    # Copy the inputs
    # Every session then reads the same netlists and parasitics, even if a flow writes new ones meanwhile.
    inputs = os.path.join(args.out, "inputs")
    os.makedirs(inputs, exist_ok=True)
    copies = {}
    for path in [args.top_netlist, args.partition_netlist] + sorted(set(spef.values())):
        if not os.path.isfile(path):
            print("MISS cannot run: no input %s" % path)
            return 1
        copies[path] = os.path.join(inputs, "%d_%s" % (len(copies), os.path.basename(path)))
        shutil.copyfile(path, copies[path])
        print("flat: input %s" % path, flush=True)

    # Time each mode at each corner, one session each
    failed = []
    summary = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            print("flat: %s at %s" % (mode, corner), flush=True)
            environment = dict(os.environ)
            environment.update({
                "FLAT_TOP_NETLIST": copies[args.top_netlist],
                "FLAT_PARTITION_NETLIST": copies[args.partition_netlist],
                "FLAT_PARTITIONS": args.partitions,
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_SDC": args.sdc_func if mode == "func" else args.sdc_shift,
                "FLAT_TOP_SPEF": copies.get(spef.get(("top", corner)), ""),
                "FLAT_PARTITION_SPEF": copies.get(spef.get(("partition", corner)), ""),
                "FLAT_REPORT_DIR": args.out,
                "FLAT_SKEW_LIMIT": "%g" % args.skew_limit_ps,
            })
            log_path = os.path.join(args.out, "%s_%s.log" % (mode, corner))
            with open(log_path, "w") as log:
                status = subprocess.call(["sta", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT],
                                         stdout=log, stderr=subprocess.STDOUT, env=environment)
            with open(log_path) as log:
                lines = [line.rstrip() for line in log if re.match(r"(flat:|ok  |MISS)", line)]
            for line in lines:
                print(line, flush=True)
            summary += [line for line in lines if not line.startswith("flat:")]

            # Hold the session to its exit and its expected lines
            missing = [text for text in EXPECTED if not any(text in line for line in lines)]
            if missing:
                print("MISS %s %s: no line with %s in %s" % (mode, corner, ", ".join(missing), log_path))
            if status != 0 and not any(line.startswith("MISS") for line in lines):
                print("MISS %s %s: sta ended with exit %d, see %s" % (mode, corner, status, log_path))
            if missing or status != 0 or any(line.startswith("MISS") for line in lines):
                failed.append("%s %s" % (mode, corner))

    # Write the summary
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("flat: %d of %d runs missed%s" % (len(failed), len(args.modes.split()) * len(args.corners.split()),
                                          " (" + ", ".join(failed) + ")" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
