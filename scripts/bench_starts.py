#!/usr/bin/env python3
"""Testbench runs from several start states."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time


def run_name(plusargs):
    """Name a run after its plusargs, as the sign-off does."""
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


class Cores:
    """Share a number of cores between runs that take one or more each."""

    def __init__(self, count):
        self.free = count
        self.changed = threading.Condition()

    def take(self, count):
        with self.changed:
            self.changed.wait_for(lambda: self.free >= count)
            self.free -= count

    def give(self, count):
        with self.changed:
            self.free += count
            self.changed.notify_all()


def run_one(job, timeout, cores, weight):
    """Run one bench run and keep its whole output."""
    simulator, start, name, command, log = job
    cores.take(weight)
    began = time.monotonic()
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout)
        output = result.stdout.decode(errors="replace")
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nbench starts: timed out after {timeout} s\n"
        status = "timeout"
    finally:
        cores.give(weight)
    with open(log, "w") as handle:
        handle.write(output)
    return status, output, time.monotonic() - began


def judge(status, lines, own):
    """Give the reason a run failed, or None."""
    bench = [line for line in lines if not any(pattern.search(line) for pattern in own)]
    if status != 0:
        return f"exit status {status}"
    if any("BENCH FAIL" in line for line in bench):
        return "BENCH FAIL"
    if not bench or bench[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the top's description, for the bench's runs")
    parser.add_argument("--last", default="", help="plusargs added after each run's own")
    parser.add_argument("--simulator", action="append", required=True, metavar="NAME=COMMAND",
                        help="command template with {start}, {label} and {plusargs}")
    parser.add_argument("--start", action="append", required=True, metavar="SIMULATOR:LABEL=OPTIONS")
    parser.add_argument("--drop", action="append", default=[], metavar="SIMULATOR=REGEX",
                        help="a simulator's own lines that carry run time, left out of the comparison")
    parser.add_argument("--own", action="append", default=[], metavar="SIMULATOR=REGEX",
                        help="a simulator's own lines, which may follow the bench's last line")
    parser.add_argument("--cores", action="append", default=[], metavar="SIMULATOR=N",
                        help="cores that one run of a simulator keeps busy, 1 by default")
    parser.add_argument("--jobs", type=int, default=1, help="cores for all runs together")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    commands = dict(text.split("=", 1) for text in args.simulator)
    starts = {}
    for text in args.start:
        simulator, label, options = re.match(r"([^:]+):([^=]+)=(.*)", text).groups()
        if simulator not in commands:
            sys.exit(f"bench starts: start {label} names no simulator {simulator}")
        starts.setdefault(simulator, []).append((label, options))
    drops = {}
    for text in args.drop:
        simulator, pattern = text.split("=", 1)
        drops.setdefault(simulator, []).append(re.compile(pattern))
    own = {}
    for text in args.own:
        simulator, pattern = text.split("=", 1)
        own.setdefault(simulator, []).append(re.compile(pattern))

    weights = {simulator: 1 for simulator in commands}
    for text in args.cores:
        simulator, count = text.split("=", 1)
        weights[simulator] = min(int(count), args.jobs)

    # List every run of every start
    jobs = []
    for simulator, command in commands.items():
        if len(starts.get(simulator, [])) < 2:
            sys.exit(f"bench starts: {simulator} has fewer than two starts to compare")
        for label, options in starts[simulator]:
            folder = os.path.join(args.out, simulator, label)
            os.makedirs(folder, exist_ok=True)
            for plusargs in runs:
                name = run_name(plusargs)
                text = command.format(start=options, label=label, plusargs=f"{plusargs} {args.last}".strip())
                jobs.append((simulator, label, name, text, os.path.join(folder, name + ".log")))
    print(f"bench starts: {len(runs)} runs from {len(jobs) // len(runs)} starts on {args.jobs} cores")

    # Run them and judge each
    kept = {}
    failed = []
    cores = Cores(args.jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, job, args.timeout, cores, weights[job[0]]): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            simulator, label, name, command, log = futures[future]
            status, output, seconds = future.result()
            lines = [line for line in output.splitlines()
                     if not any(pattern.search(line) for pattern in drops.get(simulator, []))]
            kept[simulator, label, name] = lines
            reason = judge(status, lines, own.get(simulator, []))
            print(f"{simulator} {label} {name}: {'FAIL, ' + reason if reason else 'PASS'}, {seconds:.1f} s", flush=True)
            if reason:
                failed.append(f"{simulator} {label} {name}: {reason} ({log})")

    # Compare each start's lines with the first start's
    for simulator in commands:
        first = starts[simulator][0][0]
        for plusargs in runs:
            name = run_name(plusargs)
            reference = kept[simulator, first, name]
            for label, _ in starts[simulator][1:]:
                lines = kept[simulator, label, name]
                if lines == reference:
                    continue
                row = next((n for n, pair in enumerate(zip(reference, lines)) if pair[0] != pair[1]),
                           min(len(reference), len(lines)))
                failed.append(f"{simulator} {name}: {label} differs from {first} at line {row + 1} "
                              f"({len(lines)} lines against {len(reference)})")
                print(f"{simulator} {name}: {first} and {label} differ at line {row + 1}:")
                print(f"  {first}: {reference[row] if row < len(reference) else '(end)'}")
                print(f"  {label}: {lines[row] if row < len(lines) else '(end)'}")

    if failed:
        print(f"bench starts: FAIL, {len(failed)} problems")
        for text in failed:
            print(f"  {text}")
        sys.exit(1)
    print(f"bench starts: PASS, every run passed and printed the same lines from each start "
          f"({len(jobs)} runs)")


if __name__ == "__main__":
    main()
