#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

SETTLE_CYCLES = 4
EXTRA_CYCLES = 64
SHIFT_PERIOD_NS = 10.0
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Flat view of structural Verilog: leaf cells, their pins' nets, and the top's ports."""

    def __init__(self, paths, top):
        self.modules = {}
        for path in paths:
            with open(path) as handle:
                self.read(handle.read())
        if top not in self.modules:
            sys.exit(f"scan shift: no module {top} in {' '.join(paths)}")
        self.parent = {}
        self.cells = []
        self.top = top
        self.ports = self.modules[top]["ports"]
        self.flatten(top, "", {})

    # Read modules, declarations, assigns and instances
    def read(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.DOTALL):
            name, body = match.group(1), match.group(3)
            module = {"ports": [], "widths": {}, "instances": [], "assigns": []}
            for statement in split_statements(body):
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                if tokens[0] in ("input", "output", "inout", "wire"):
                    msb, lsb, names = parse_declaration(tokens[1:])
                    for net in names:
                        module["widths"][net] = (msb, lsb)
                        if tokens[0] != "wire":
                            module["ports"].append((net, tokens[0], msb, lsb))
                elif tokens[0] == "assign":
                    equal = tokens.index("=")
                    module["assigns"].append((tokens[1:equal], tokens[equal + 1:]))
                elif len(tokens) > 2 and tokens[2] == "(" or len(tokens) > 2 and tokens[1] == "#":
                    cell, instance = tokens[0], unescape(tokens[1])
                    pins = {}
                    for pin in re.finditer(r"\.\s*(\w+)\s*\(", statement):
                        depth, end = 1, pin.end()
                        while depth:
                            depth += {"(": 1, ")": -1}.get(statement[end], 0)
                            end += 1
                        pins[pin.group(1)] = TOKEN.findall(statement[pin.end():end - 1])
                    module["instances"].append((cell, instance, pins, statement))
            self.modules[name] = module

    # Union of nets that are one wire
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    # Expand a connection into bit nets, most significant first
    def bits(self, tokens, prefix, widths, bindings):
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
            if constant:
                size = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
                result += [f"1'b{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
                position += 1
                continue
            name = unescape(token)
            select = None
            if position + 1 < len(tokens) and tokens[position + 1] == "[" and not token.startswith("\\"):
                close = tokens.index("]", position)
                inside = tokens[position + 2:close]
                select = (int(inside[0]), int(inside[2])) if ":" in inside else (int(inside[0]), int(inside[0]))
                position = close + 1
            else:
                position += 1
            if select is None and name in widths and widths[name] is not None:
                select = widths[name]
            if select is None:
                result.append(self.local(name, prefix, bindings))
            else:
                step = -1 if select[0] >= select[1] else 1
                for bit in range(select[0], select[1] + step, step):
                    result.append(self.local(f"{name}[{bit}]", prefix, bindings))
        return result

    def local(self, net, prefix, bindings):
        return bindings.get(net, prefix + net)

    # Walk the hierarchy from the top down
    def flatten(self, name, prefix, bindings):
        module = self.modules[name]
        widths = {net: (msb, lsb) if msb is not None else None for net, (msb, lsb) in module["widths"].items()}
        for left, right in module["assigns"]:
            for first, second in zip(self.bits(left, prefix, widths, bindings), self.bits(right, prefix, widths, bindings)):
                self.join(first, second)
        for cell, instance, pins, _ in module["instances"]:
            connections = {pin: self.bits(tokens, prefix, widths, bindings) for pin, tokens in pins.items()}
            if cell in self.modules:
                inner = {}
                for port, _, msb, lsb in self.modules[cell]["ports"]:
                    names = [port] if msb is None else [f"{port}[{bit}]" for bit in
                                                        range(msb, lsb + (-1 if msb >= lsb else 1), -1 if msb >= lsb else 1)]
                    nets = connections.get(port, [])
                    for position, inner_name in enumerate(names):
                        if position < len(nets):
                            inner[inner_name] = nets[position]
                self.flatten(cell, f"{prefix}{instance}/", inner)
            else:
                self.cells.append((prefix + instance, cell, connections))

    def port_bits(self, name):
        for port, direction, msb, lsb in self.ports:
            if port == name:
                if msb is None:
                    return [port]
                step = -1 if msb >= lsb else 1
                return [f"{port}[{bit}]" for bit in range(lsb, msb - step, -step)]
        return []


def split_statements(body):
    statements, depth, start = [], 0, 0
    for position, char in enumerate(body):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append(body[start:position].strip())
            start = position + 1
    return statements


def parse_declaration(tokens):
    msb = lsb = None
    if tokens and tokens[0] == "[":
        close = tokens.index("]")
        msb, lsb = int(tokens[1]), int(tokens[3])
        tokens = tokens[close + 1:]
    return msb, lsb, [unescape(token) for token in tokens if token != ","]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Cell kinds by name
def is_scan_flop(cell):
    return cell.startswith("SDF")


def buffer_parity(cell):
    if re.match(r"(BUF|HB)", cell):
        return 0
    if re.match(r"(INV|CKINV)", cell):
        return 1
    return None


def trace_chains(netlist, scan_in, scan_out):
    """Follow each chain from its scan input, through buffers, inverters and scan flops, to a scan output."""
    loads = {}
    for index, (path, cell, pins) in enumerate(netlist.cells):
        for pin, nets in pins.items():
            if len(nets) == 1 and (pin == "SI" and is_scan_flop(cell) or pin == "A" and buffer_parity(cell) is not None):
                loads.setdefault(netlist.find(nets[0]), []).append((index, pin))
    outputs = {netlist.find(net): position for position, net in enumerate(netlist.port_bits(scan_out))}
    chains = []
    on_chain = set()
    for chain, start in enumerate(netlist.port_bits(scan_in)):
        flops, parity, inverters, net = [], 0, 0, netlist.find(start)
        fault = None
        while True:

            # Find the one scan input or scan output that this net reaches through buffers
            reached, frontier, seen = [], [(net, 0, 0)], {net}
            while frontier:
                current, polarity, count = frontier.pop()
                if current in outputs:
                    reached.append(("port", outputs[current], polarity, count))
                for index, pin in loads.get(current, []):
                    path, cell, pins = netlist.cells[index]
                    if pin == "SI":
                        reached.append(("flop", index, polarity, count))
                        continue
                    output = netlist.find(pins.get("Y", [None])[0]) if pins.get("Y") else None
                    if output and output not in seen:
                        seen.add(output)
                        step = buffer_parity(cell)
                        frontier.append((output, polarity ^ step, count + step))
            if len(reached) != 1:
                where = netlist.cells[flops[-1]][0] if flops else scan_in + f"[{chain}]"
                fault = (f"after {len(flops)} flops, past {where}, the chain reaches "
                         + ("nothing" if not reached else f"{len(reached)} loads"))
                break
            kind, target, polarity, count = reached[0]
            parity ^= polarity
            inverters += count
            if kind == "port":
                if target != chain:
                    fault = f"after {len(flops)} flops the chain ends at {scan_out}[{target}]"
                break
            if target in on_chain:
                fault = f"after {len(flops)} flops the chain reaches {netlist.cells[target][0]} a second time"
                break
            path, cell, pins = netlist.cells[target]
            on_chain.add(target)
            flops.append(target)
            if "QN" in pins:
                parity ^= 1
                net = netlist.find(pins["QN"][0])
            elif "Q" in pins:
                net = netlist.find(pins["Q"][0])
            else:
                fault = f"scan flop {path} has no output"
                break
        chains.append({"flops": flops, "parity": parity, "inverters": inverters, "fault": fault})
    return chains


def apply_case(case_path, netlist, chains, paths, out):
    """Write copies of the netlists with the case's edits: `tie CHAIN POSITION PIN VALUE` ties one pin of the
    chain's flop at that position, counted from 1 at the scan input, to a constant."""
    edits = []
    fields = {"title": "", "expect": ""}
    with open(case_path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in fields:
                fields[words[0]] = line.split(None, 1)[1].strip()
            elif words[0] == "tie" and len(words) == 5 and words[4] in ("0", "1"):
                chain, position = int(words[1]), int(words[2])
                if chain >= len(chains) or not 1 <= position <= len(chains[chain]["flops"]):
                    sys.exit(f"scan shift: case {case_path}: chain {chain} has no flop {position}")
                edits.append((netlist.cells[chains[chain]["flops"][position - 1]][0], words[3], words[4]))
            else:
                sys.exit(f"scan shift: case {case_path}: cannot read '{line.strip()}'")
    if not edits or not fields["expect"]:
        sys.exit(f"scan shift: case {case_path} needs a tie and an expect line")

    # Edit the instance in the module that holds it, which changes every copy of that module
    os.makedirs(out, exist_ok=True)
    copies = []
    done = set()
    for number, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        for instance, pin, value in edits:
            local = instance.split("/")[-1]
            name = re.escape("\\" + local + " ") if re.search(r"[^\w]", local) else re.escape(local) + r"\s"
            match = re.search(r"\b\w+\s+" + name + r"\s*\(.*?\);", text, flags=re.DOTALL)
            if not match:
                continue
            statement, count = re.subn(r"\." + pin + r"\((.*?)\)", f".{pin}(1'b{value})", match.group(0), count=1)
            if not count:
                sys.exit(f"scan shift: case {case_path}: {instance} has no pin {pin}")
            text = text[:match.start()] + statement + text[match.end():]
            done.add(instance)
            print(f"scan shift: case ties {instance}/{pin} to {value}")
        copy = os.path.join(out, f"{number}_{os.path.basename(path)}")
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    missing = [instance for instance, _, _ in edits if instance not in done]
    if missing:
        sys.exit(f"scan shift: case {case_path}: cannot find {missing[0]} in the netlist text")
    return copies, fields


def write_harness(path, netlist, args, cycles, patterns):
    """Write a testbench that holds the shift settings, drives the patterns and prints the scan outputs."""
    width = len(netlist.port_bits(args.scan_in))
    hold = dict(item.split("=") for item in args.hold)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_harness;", ""]
    connections = []
    for port, direction, msb, lsb in netlist.ports:
        vector = "" if msb is None else f" [{msb}:{lsb}]"
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind}{vector} {port};")
        connections.append(f"    .{port}({port})")
    lines += [f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", ""]
    lines += [f"  {netlist.top} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  initial begin", f'    $readmemb("{os.path.abspath(patterns)}", pattern);']
    for port, direction, msb, lsb in netlist.ports:
        if direction != "input" or port in args.clock:
            continue
        lines.append(f"    {port} = '{hold.get(port, '0')};")
    for clock in args.clock:
        lines.append(f"    {clock} = 1'b0;")
    half = SHIFT_PERIOD_NS / 2
    lines += [f'    $display("scan shift: {cycles} cycles of {SHIFT_PERIOD_NS:g} ns, {width} chains");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f'      $display("out %0d %b", cycle, {args.scan_out});',
              f"      {args.scan_in} = pattern[cycle];",
              f"      #{half:g};"]
    lines += [f"      {clock} = 1'b1;" for clock in args.clock]
    lines += [f"      #{half:g};"]
    lines += [f"      {clock} = 1'b0;" for clock in args.clock]
    lines += ["      if (cycle % 1000 == 999)",
              '        $display("scan shift: cycle %0d", cycle + 1);',
              "    end",
              '    $display("scan shift: done");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def alias_libraries(libraries, cells, out):
    """Copy the kit's RVT models, and its filler models, under the other Vt suffixes that the netlist uses."""
    suffixes = sorted({match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))} - {"R"})
    copies = []
    os.makedirs(out, exist_ok=True)
    for library in libraries:
        base = os.path.basename(library)
        if "_RVT_" not in base and base != "empty.v":
            continue
        with open(library) as handle:
            text = handle.read()
        for suffix in suffixes:
            if "_RVT_" in base:
                copy = os.path.join(out, base.replace("_RVT_", f"_{suffix}_alias_"))
            else:
                copy = os.path.join(out, f"{suffix}_alias_{base}")
            with open(copy, "w") as handle:
                handle.write(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", text))
            copies.append(copy)
    return copies


def judge(chains, outputs, inputs, cycles):
    """Compare each scan output with its scan input, delayed by the chain's length and inverted by its parity."""
    misses = []
    for chain, info in enumerate(chains):
        length = len(info["flops"])
        seen = [row[chain] for row in outputs]
        sent = [row[chain] for row in inputs]

        def matches(lag, invert):
            first = lag + SETTLE_CYCLES
            return first < cycles and all(seen[t] == str(int(sent[t - lag]) ^ invert) for t in range(first, cycles))

        shape = f"{length} flops, {plural(info['inverters'], 'inverter')}, {'inverting' if info['parity'] else 'not inverting'}"
        if info["fault"] is None and matches(length, info["parity"]):
            print(f"chain {chain}: {shape}; {cycles - length - SETTLE_CYCLES} bits compared: PASS")
            continue
        found = [(lag, invert) for lag in range(cycles - EXTRA_CYCLES) for invert in (0, 1) if matches(lag, invert)]
        if found:
            seen_text = f"the simulation shifts with a lag of {found[0][0]}, {'inverting' if found[0][1] else 'not inverting'}"
        else:
            tail = "".join(seen[cycles - EXTRA_CYCLES:])
            seen_text = f"no lag reproduces the pattern (last scan outputs {tail[-16:]})"
        if info["fault"]:
            misses.append(f"MISS chain {chain}: {info['fault']}; {seen_text}")
        else:
            misses.append(f"MISS chain {chain}: {shape} in the netlist, but {seen_text}")
    return misses


def read_and_trace(args, paths):
    start = time.time()
    print(f"scan shift: reading {' '.join(paths)}")
    netlist = Netlist(paths, args.top)
    scan_flops = [index for index, (_, cell, _) in enumerate(netlist.cells) if is_scan_flop(cell)]
    plain = [path for path, cell, _ in netlist.cells if re.match(r"(DFF|DHL|DLL|ASYNC)", cell)]
    print(f"scan shift: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, {len(plain)} other flops and latches"
          f" ({time.time() - start:.1f} s)")
    for path in plain[:8]:
        print(f"scan shift: off the chains by design: {path}")
    chains = trace_chains(netlist, args.scan_in, args.scan_out)
    on_chain = {index for info in chains for index in info["flops"]}
    off_chain = [netlist.cells[index][0] for index in scan_flops if index not in on_chain]
    for chain, info in enumerate(chains):
        state = info["fault"] or f"{len(info['flops'])} flops, {plural(info['inverters'], 'inverter')}"
        print(f"scan shift: chain {chain} traced: {state}")
    return netlist, chains, off_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    parser.add_argument("--library", action="append", default=[], help="kit cell models")
    parser.add_argument("--clock", action="append", required=True, help="a clock port, toggled at the shift period")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held through the run; other inputs are 0")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--simulator", required=True,
                        help="command template with {files} for the file list and {top} for the harness module")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--case", help="edits that break a chain, which the check must fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + args.model + args.library:
        if not os.path.isfile(path):
            sys.exit(f"scan shift: missing file {path}")
    os.makedirs(args.out, exist_ok=True)
    paths = args.netlist
    netlist, chains, off_chain = read_and_trace(args, paths)
    case = None
    if args.case:
        paths, case = apply_case(args.case, netlist, chains, paths, os.path.join(args.out, "netlist"))
        print(f"scan shift: case {args.case}: {case['title']}")
        netlist, chains, off_chain = read_and_trace(args, paths)
    if not chains:
        sys.exit(f"scan shift: {args.top} has no port {args.scan_in}")

    # Patterns: random bits, long enough to fill the longest chain and then compare as many bits again
    longest = max(len(info["flops"]) for info in chains)
    cycles = 2 * longest + SETTLE_CYCLES + EXTRA_CYCLES
    generator = random.Random(args.seed)
    inputs = ["".join(generator.choice("01") for _ in chains) for _ in range(cycles)]
    patterns = os.path.join(args.out, "patterns.mem")
    with open(patterns, "w") as handle:
        handle.write("\n".join(row[::-1] for row in inputs) + "\n")

    # Simulate
    harness = os.path.join(args.out, "scan_shift_harness.sv")
    write_harness(harness, netlist, args, cycles, patterns)
    libraries = args.library + alias_libraries(args.library, {cell for _, cell, _ in netlist.cells},
                                               os.path.join(args.out, "cells"))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([harness] + paths + args.model + [f"-v {path}" for path in libraries]) + "\n")
    command = args.simulator.format(files=file_list, top="scan_shift_harness")
    log_path = os.path.join(args.out, "sim.log")
    print(f"scan shift: simulating {cycles} shift cycles, log in {log_path}")
    start = time.time()
    outputs = []
    shown = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("out "):
                outputs.append(line.split()[2][::-1])
            elif line.startswith("scan shift:") or re.search(r"\b(error|fatal)\b", line, flags=re.IGNORECASE):
                shown += 1
                if shown <= 20:
                    print("  " + line.rstrip())
        status = process.wait()
    print(f"scan shift: simulation ended with exit {status} after {time.time() - start:.1f} s")

    # Judge
    misses = []
    if status != 0 or len(outputs) != cycles or any(len(row) != len(chains) for row in outputs):
        misses.append(f"MISS simulation: exit {status}, {len(outputs)} of {cycles} cycles printed")
    else:
        misses += judge(chains, outputs, inputs, cycles)
    if off_chain:
        misses.append(f"MISS {len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    for line in misses:
        print(line)
    print(f"scan shift: {'FAIL' if misses else 'PASS'}, {len(chains)} chains, {len(misses)} misses")

    # A case passes only when the check fails with the expected line
    if case:
        if not misses:
            print(f"scan shift: case {args.case}: the check passed a bad input")
            return 1
        if not any(line.startswith(case["expect"]) for line in misses):
            print(f"scan shift: case {args.case}: no line begins '{case['expect']}'")
            return 1
        print(f"scan shift: case {args.case}: the check failed as it must")
        return 0
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
