#!/usr/bin/env python3
"""Four-state reset simulation of the top."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def is_error(line):
    """Tell the simulator's error and fatal lines."""
    return re.search(r"\b(error|fatal)\b", line, flags=re.IGNORECASE) is not None


def read_case(path):
    """Read a case: a unified diff against the RTL, after lines of `title` and `expect`."""
    fields = {"title": "", "expect": ""}
    with open(path) as handle:
        for line in handle:
            if line.startswith("---"):
                break
            words = line.split(None, 1)
            if len(words) == 2 and words[0] in fields:
                fields[words[0]] = words[1].strip()
    if not fields["expect"]:
        sys.exit(f"reset x: case {path} has no expect line")
    return fields


def patched_rtl(files, case, out):
    """Copy the RTL into the run folder and apply the case's diff to the copy."""
    root = os.path.join(out, "case_rtl")
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
        shutil.copy(name, os.path.join(root, name))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", root, "-i", os.path.abspath(case)],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr.strip())
        sys.exit(f"reset x: case {case} no longer applies to the RTL; write it again")
    return [os.path.join(root, name) for name in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the top's description, for its RTL list")
    parser.add_argument("--bench", required=True, help="the reset testbench")
    parser.add_argument("--top", default="lfe_reset_x_tb")
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    parser.add_argument("--library", action="append", default=[], help="kit cell models, read as a library")
    parser.add_argument("--simulator", required=True,
                        help="command template with {files} for the file list and {top} for the bench's module")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--case", help="a bad RTL variant, as a diff, that the check must fail")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.design) as handle:
        rtl = json.load(handle)["files"]
    if args.case:
        case = read_case(args.case)
        print(f"reset x: case {args.case}: {case['title']}")
        rtl = patched_rtl(rtl, args.case, args.out)
    for path in rtl + args.model + args.library + [args.bench]:
        if not os.path.isfile(path):
            sys.exit(f"reset x: missing file {path}")

    # Write the file list
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in rtl + args.model + [args.bench]:
            handle.write(path + "\n")
        for path in args.library:
            handle.write(f"-v {path}\n")

    # Run the simulation and keep its log
    command = args.simulator.format(files=file_list, top=args.top)
    log_path = os.path.join(args.out, "sim.log")
    print(f"reset x: running {args.top} on {len(rtl)} RTL files, log in {log_path}")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("reset x:", "RESET X", "[")) or is_error(line):
                print("  " + line.rstrip("\n"))
        status = process.wait()
    seconds = time.time() - start

    # Judge: a clean exit with RESET X PASS as the bench's last word, and no error line
    bench_lines = [line for line in lines if line.startswith("RESET X ")]
    errors = [line for line in lines if is_error(line)]
    passed = status == 0 and bench_lines[-1:] == ["RESET X PASS"] and not errors
    verdict = "PASS" if passed else "FAIL"
    print(f"reset x: {verdict} in {seconds:.1f} s (exit {status}, {len(errors)} error lines)")

    if args.case:
        expect = case["expect"]
        seen = any(expect in line for line in lines)
        if passed:
            print(f"reset x: case {args.case}: the check passed a bad input")
            return 1
        if not seen:
            print(f"reset x: case {args.case}: failed, but no line holds '{expect}'")
            return 1
        print(f"reset x: case {args.case}: the check failed as it must ('{expect}')")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
