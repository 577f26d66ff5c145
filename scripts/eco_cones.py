#!/usr/bin/env python3
"""Functional ECO cones from a patched netlist."""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import multiprocessing
import os
import re
import subprocess
import sys
from collections import defaultdict

STATE_FAMILIES = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER_FAMILIES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTER_FAMILIES = {"INV", "CKINVDC"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}
PATTERN_BITS = 2048
MASK = (1 << PATTERN_BITS) - 1


def family(master):
    """Drive strength and Vt dropped from a kit cell's name."""
    base = master.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+f?$", "", base)


def plain(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_functions(lib_dir):
    """Output pins and their Boolean functions for every kit cell, from the slow-corner Liberty."""
    functions = {}
    paths = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not paths:
        raise SystemExit(f"eco cones: no Liberty in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin_match.end():pin_match.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if direction and direction.group(1) == "output":
                    pins[pin_match.group(1)] = function.group(1) if function else None
            functions[cell] = pins
    return functions


def tokens(expression):
    return re.findall(r"[A-Za-z_]\w*|[()!*+^]|[01]", expression)


def to_python(expression):
    """A Liberty function as a Python expression over the dict v, masked by the caller."""
    out = []
    for token in tokens(expression):
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "1":
            out.append("-1")
        elif token == "0":
            out.append("0")
        else:
            out.append(f"v['{token}']")
    return " ".join(out)


def to_smt(expression, names):
    """A Liberty function as an SMT-LIB term, with ! over * over ^ over +."""
    items = tokens(expression)
    position = 0

    def parse_chain(operator, smt_operator, parse_next):
        nonlocal position
        terms = [parse_next()]
        while position < len(items) and items[position] == operator:
            position += 1
            terms.append(parse_next())
        return terms[0] if len(terms) == 1 else f"({smt_operator} " + " ".join(terms) + ")"

    def parse_or():
        return parse_chain("+", "or", parse_xor)

    def parse_xor():
        return parse_chain("^", "xor", parse_and)

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(items) and (items[position] == "*" or items[position] not in ("+", "^", ")")):
            if items[position] == "*":
                position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        nonlocal position
        token = items[position]
        position += 1
        if token == "!":
            return "(not " + parse_not() + ")"
        if token == "(":
            term = parse_or()
            position += 1
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return names[token]

    term = parse_or()
    if position != len(items):
        raise SystemExit(f"eco cones: unparsed function {expression}")
    return term


class Netlist:
    """A flat gate-level module: cells, their pins and nets, and the ports."""

    def __init__(self, label, path, functions, macro_outputs):
        self.label = label
        self.functions = functions
        self.macro_outputs = macro_outputs
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                if words[0] == "wire":
                    continue
                width = re.match(r"\s*\[(\d+):(\d+)\]", words[1])
                names = re.sub(r"^\s*\[[^\]]*\]", "", words[1])
                for name in names.split(","):
                    name = plain(name)
                    bits = [name]
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if words[0] == "input" else self.outputs).update(bits)
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[self.bit(left)] = self.bit(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco cones: unparsed statement in {path}: {statement[:120]}")
            master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins, re.S):
                net = net.strip()
                if net.startswith("{"):
                    items = re.findall(r"\\\S+\s|[^,\s{}]+(?:\s*\[[^\]]*\])?", net[1:-1])
                    bits = [bit for item in items for bit in self.bits(item)]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif re.search(r"\[\d+:\d+\]$", net):
                    for index, bit in enumerate(reversed(self.bits(net))):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = self.bit(net)
            self.cells[name] = (master, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco cones: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.keys = {}
        self.signatures = {}
        self.smt = {}

    @classmethod
    def bits(cls, item):
        """The bits of a net, a bus range or a constant, most significant first."""
        item = item.strip()
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$.]*)\s*\[(\d+):(\d+)\]$", item)
        if match:
            name, high, low = plain(match.group(1)), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-F_]+)$", item)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        return [cls.bit(item)]

    @staticmethod
    def bit(net):
        """A net or bus bit, without escapes or spaces."""
        net = net.strip()
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$.]*)\s*(\[\d+\])?$", net)
        if match:
            return plain(match.group(1)) + (match.group(2) or "")
        if re.match(r"^1'b[01]$", net):
            return net
        raise SystemExit(f"eco cones: unparsed net {net}")

    def is_output(self, master, pin):
        if master in self.macro_outputs:
            return pin in self.macro_outputs[master] or re.sub(r"\[\d+\]$", "", pin) in self.macro_outputs[master]
        if master not in self.functions:
            raise SystemExit(f"eco cones: no Liberty function for {master}")
        return pin in self.functions[master]

    def is_state(self, name):
        master = self.cells[name][0]
        return master in self.macro_outputs or bool(STATE_FAMILIES.match(family(master)))

    def source(self, net):
        """The shared name of a net that is a design input to the logic, or None for a gate's output."""
        while net in self.assigns:
            net = self.assigns[net]
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", self.label, net)
        cell, pin = self.driver[net]
        if self.is_state(cell):
            return ("state", cell, pin)
        return None

    def gate_inputs(self, net):
        while net in self.assigns:
            net = self.assigns[net]
        cell, pin = self.driver[net]
        master, connections = self.cells[cell]
        return cell, pin, master, {p: n for p, n in connections.items() if not self.is_output(master, p)}

    def order(self, net, done):
        """The gates behind a net, inputs first."""
        result = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if self.source(current) is not None:
                done.add(current)
                result.append(current)
                continue
            if expanded:
                done.add(current)
                result.append(current)
                continue
            stack.append((current, True))
            for input_net in self.gate_inputs(current)[3].values():
                if input_net not in done:
                    stack.append((input_net, False))
        return result

    def signature(self, net, source_signature):
        """The net's values over the shared random patterns."""
        if net in self.signatures:
            return self.signatures[net]
        for current in self.order(net, set(self.signatures)):
            source = self.source(current)
            if source is not None:
                self.signatures[current] = source_signature(source)
                continue
            cell, pin, master, inputs = self.gate_inputs(current)
            values = {p: self.signatures[n] for p, n in inputs.items()}
            self.signatures[current] = eval(to_python(self.functions[master][pin]), {}, {"v": values}) & MASK
        return self.signatures[net]

    def structure(self, net, table):
        """Interned structure: buffers are transparent and inverter pairs cancel."""
        if net in self.keys:
            return self.keys[net]
        for current in self.order(net, set(self.keys)):
            source = self.source(current)
            if source is not None:
                self.keys[current] = table.setdefault(source, len(table))
                continue
            cell, pin, master, inputs = self.gate_inputs(current)
            cell_family = family(master)
            children = tuple(sorted((re.sub(r"\d+$", "", p), self.keys[n]) for p, n in inputs.items()))
            if cell_family in BUFFER_FAMILIES:
                self.keys[current] = children[0][1]
                continue
            if cell_family in INVERTER_FAMILIES:
                cell_family = "INV"
            node = (cell_family, children, pin)
            self.keys[current] = table.setdefault(node, len(table))
        return self.keys[net]


class Solver:
    """An SMT solver session that holds the logic of every netlist, added cone by cone."""

    def __init__(self, log):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.names = {}
        self.log = log
        self.queries = 0
        self.send("(set-option :print-success false)")

    def send(self, line):
        self.process.stdin.write(line + "\n")

    def source(self, key):
        if key not in self.names:
            if key[0] == "const":
                self.names[key] = "true" if key[1] else "false"
            else:
                name = f"s{len(self.names)}"
                self.names[key] = name
                self.send(f"(declare-const {name} Bool)")
        return self.names[key]

    def net(self, netlist, net):
        """The SMT name of a net, with its cone asserted."""
        for current in netlist.order(net, set(netlist.smt)):
            source = netlist.source(current)
            if source is not None:
                netlist.smt[current] = self.source(source)
                continue
            cell, pin, master, inputs = netlist.gate_inputs(current)
            name = f"{netlist.label}{len(netlist.smt)}"
            term = to_smt(netlist.functions[master][pin], {p: netlist.smt[n] for p, n in inputs.items()})
            self.send(f"(declare-const {name} Bool)")
            self.send(f"(assert (= {name} {term}))")
            netlist.smt[current] = name
        return netlist.smt[net]

    def equal(self, first, first_net, second, second_net, inverted=False):
        """Prove two nets equal, or one the other's complement."""
        left = self.net(first, first_net)
        right = self.net(second, second_net)
        right = f"(not {right})" if inverted else right
        self.queries += 1
        self.send("(push 1)")
        self.send(f"(assert (not (= {left} {right})))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"eco cones: the solver answered '{answer}'")
        return answer == "unsat"

    def close(self):
        self.send("(exit)")
        self.process.stdin.close()
        self.process.wait()


def macro_pins(lefs):
    """Output pins of each macro, from its LEF."""
    outputs = defaultdict(set)
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def sinks(netlist):
    """Every register, clock gate and macro input but clocks and scan, and every output port."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.is_state(name):
            continue
        for pin, net in connections.items():
            if netlist.is_output(master, pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            found[("cell", name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


WORK = None


def prove_chunk(chunk):
    """Settle register inputs with a solver session of this process's own."""
    patched, layout, patched_sinks, layout_sinks = WORK
    solver = Solver(None)
    results = [(sink, solver.equal(patched, patched_sinks[sink], layout, layout_sinks[sink])) for sink in chunk]
    solver.close()
    return results


def source_signature(source):
    if source[0] == "const":
        return MASK if source[1] else 0
    digest = hashlib.shake_256(repr(source).encode()).digest(PATTERN_BITS // 8)
    return int.from_bytes(digest, "little")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the netlist of the routed database")
    parser.add_argument("--lib-dir", required=True, help="the kit's Liberty folder")
    parser.add_argument("--lef", action="append", default=[], help="a macro's LEF")
    parser.add_argument("--scan-twins", required=True, help="pairs of plain and scan flop bases, as in the settings")
    parser.add_argument("--prefix", default="eco_hw_")
    parser.add_argument("--expect", action="append", required=True, help="a pattern of the registers that may change")
    parser.add_argument("--ignore-port", action="append", default=[], help="an output port that layout rewires")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--edits", required=True, help="the edit list for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    outputs = macro_pins(args.lef)
    print("eco cones: reading the netlists", flush=True)
    patched = Netlist("p", args.patched, functions, outputs)
    layout = Netlist("l", args.layout, functions, outputs)
    print(f"eco cones: {len(patched.cells)} patched and {len(layout.cells)} layout cells", flush=True)
    table = {}

    # Compare every register input of the patched netlist with the layout's
    # Equal structure proves a cone unchanged, different patterns prove it changed, and the solver
    # settles the rest, in as many sessions as there are jobs.
    patched_sinks = {sink: net for sink, net in sinks(patched).items()
                     if not any(fnmatch.fnmatchcase(sink[-1], pattern) for pattern in args.ignore_port)}
    layout_sinks = sinks(layout)
    new_cells = sorted(name for name in patched.cells if patched.is_state(name) and name not in layout.cells)
    changed = []
    proved = {"structure": 0, "patterns": 0, "solver_equal": 0, "solver_changed": 0}
    undecided = []
    for sink, net in sorted(patched_sinks.items()):
        if sink[0] == "cell" and sink[1] in new_cells:
            changed.append(sink)
            continue
        if sink not in layout_sinks:
            raise SystemExit(f"eco cones: {sink} of the patched netlist has no counterpart in the layout")
        layout_net = layout_sinks[sink]
        if patched.structure(net, table) == layout.structure(layout_net, table):
            proved["structure"] += 1
        elif patched.signature(net, source_signature) != layout.signature(layout_net, source_signature):
            proved["patterns"] += 1
            changed.append(sink)
        else:
            undecided.append(sink)
    print(f"eco cones: {len(undecided)} register inputs left to the solver, {args.jobs} sessions", flush=True)
    global WORK
    WORK = (patched, layout, patched_sinks, layout_sinks)
    chunks = [undecided[index::args.jobs] for index in range(args.jobs)]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for results in pool.map(prove_chunk, chunks):
            for sink, equal in results:
                if equal:
                    proved["solver_equal"] += 1
                else:
                    proved["solver_changed"] += 1
                    changed.append(sink)
    changed.sort()
    print(f"eco cones: {len(patched_sinks)} register inputs and ports compared: {proved}", flush=True)
    outside = [sink for sink in changed
               if sink[0] != "cell" or not any(fnmatch.fnmatchcase(sink[1], pattern) for pattern in args.expect)]
    if outside:
        raise SystemExit(f"eco cones: {len(outside)} changed inputs outside the expected registers, "
                         f"first {outside[:5]}")
    print(f"eco cones: {len(new_cells)} new registers, {len(changed)} changed register inputs", flush=True)

    # Index the layout's nets by their patterns
    solver = Solver(sys.stdout)
    for net in list(layout.driver):
        cell = layout.driver[net][0]
        if not layout.is_state(cell) and family(layout.cells[cell][0]).startswith("TIE"):
            continue
        layout.signature(net, source_signature)
    for port in layout.inputs:
        layout.signature(port, source_signature)
    by_signature = defaultdict(list)
    for net, signature in layout.signatures.items():
        if net in layout.driver or net in layout.inputs:
            by_signature[signature].append(net)

    def candidates(signature):
        """Layout nets with these patterns, unbuffered drivers first."""
        nets = by_signature.get(signature, [])
        return sorted(nets, key=lambda n: (n in layout.driver and family(layout.cells[layout.driver[n][0]][0])
                                           in BUFFER_FAMILIES, n))[:4]

    # Build the new registers
    twins = dict(zip(args.scan_twins.split()[0::2], args.scan_twins.split()[1::2]))
    edits = []
    realized = {}
    count = 0
    for name in new_cells:
        master, connections = patched.cells[name]
        base_name, suffix = re.match(r"^([^_]+)(_.*)$", master).groups()
        if base_name not in twins:
            raise SystemExit(f"eco cones: {name} ({master}) has no scan twin")
        edits.append(("cell", name, twins[base_name] + suffix))
        for pin, net in connections.items():
            if patched.is_output(master, pin):
                net_name = f"{args.prefix}net_{count}"
                count += 1
                edits.append(("net", net_name))
                edits.append(("connect", name, pin, net_name))
                realized[net] = net_name
            elif pin in CLOCK_PINS:
                edits.append(("clock", name, pin))

    # Copy each changed cone, reusing the layout's nets that the solver proves equal
    gates = 0
    reused = 0
    inverted = 0

    def new_net():
        nonlocal count
        name = f"{args.prefix}net_{count}"
        count += 1
        edits.append(("net", name))
        return name

    def new_cell(master):
        nonlocal count, gates
        name = f"{args.prefix}{count}"
        count += 1
        gates += 1
        edits.append(("cell", name, master))
        return name

    def realize(net):
        nonlocal reused, inverted
        if net in realized:
            return realized[net]
        source = patched.source(net)
        if source is not None and source[0] == "const":
            tie = new_cell("TIEHIx1_ASAP7_75t_R" if source[1] else "TIELOx1_ASAP7_75t_R")
            output = new_net()
            edits.append(("connect", tie, "H" if source[1] else "L", output))
            realized[net] = output
            return output
        signature = patched.signature(net, source_signature)
        for candidate in candidates(signature):
            if solver.equal(patched, net, layout, candidate):
                reused += 1
                realized[net] = candidate
                return candidate
        for candidate in candidates(~signature & MASK):
            if solver.equal(patched, net, layout, candidate, inverted=True):
                inverter = new_cell("INVx1_ASAP7_75t_R")
                output = new_net()
                edits.append(("connect", inverter, "A", candidate))
                edits.append(("connect", inverter, "Y", output))
                inverted += 1
                realized[net] = output
                return output
        if source is not None:
            raise SystemExit(f"eco cones: the layout has no net for {source}")
        cell, pin, master, inputs = patched.gate_inputs(net)
        input_nets = {p: realize(n) for p, n in inputs.items()}
        if net in realized:
            return realized[net]
        gate = new_cell(master)
        for input_pin, input_net in sorted(input_nets.items()):
            edits.append(("connect", gate, input_pin, input_net))
        for output_pin, output_net in patched.cells[cell][1].items():
            if patched.is_output(master, output_pin) and output_net not in realized:
                name = new_net()
                edits.append(("connect", gate, output_pin, name))
                realized[output_net] = name
        return realized[net]

    sys.setrecursionlimit(100000)
    reconnected = []
    for sink in changed:
        _, cell, pin = sink
        edits.append(("connect", cell, pin, realize(patched_sinks[sink])))
        if cell not in new_cells:
            reconnected.append(f"{cell}/{pin}")
    solver.close()

    # Write the edit list and the report
    with open(args.edits, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.patched} and {args.layout}\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"patched_cells {len(patched.cells)}\nlayout_cells {len(layout.cells)}\n")
        for key, value in proved.items():
            handle.write(f"inputs_{key} {value}\n")
        handle.write(f"new_registers {len(new_cells)}\nchanged_inputs {len(changed)}\n")
        handle.write(f"reconnected_inputs {len(reconnected)}\nnew_gates {gates}\n")
        handle.write(f"reused_nets {reused}\ninverted_nets {inverted}\nsolver_queries {solver.queries + len(undecided)}\n")
        for name in new_cells:
            handle.write(f"new {name}\n")
        for item in reconnected:
            handle.write(f"reconnected {item}\n")
        for sink in changed:
            handle.write(f"changed {'/'.join(sink[1:])}\n")
    print(f"eco cones: {len(new_cells)} registers and {gates} gates to add ({reused} nets reused, {inverted} "
          f"through an inverter), {len(reconnected)} register inputs of the release reconnected, "
          f"{solver.queries + len(undecided)} proofs")


if __name__ == "__main__":
    main()
