#!/usr/bin/env python3
"""Functional ECO cones from a patched netlist."""

import argparse
import copy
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

    def rename(self, names):
        """Give cells the names that the mapping holds."""
        self.cells = {names.get(name, name): value for name, value in self.cells.items()}
        self.driver = {net: (names.get(cell, cell), pin) for net, (cell, pin) in self.driver.items()}
        loads = defaultdict(list)
        for net, items in self.loads.items():
            loads[net] = [(names.get(cell, cell), pin) for cell, pin in items]
        self.loads = loads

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


def fanout(netlist, net, aliases):
    """Gate output nets behind a net, up to registers, clock gates, macros and ports, and the inputs reached."""
    nets = []
    reached = set()
    seen = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for alias in aliases.get(current, []):
            if alias not in seen:
                seen.add(alias)
                stack.append(alias)
        if current in netlist.outputs:
            reached.add(("port", current))
        for cell, pin in netlist.loads.get(current, []):
            master, connections = netlist.cells[cell]
            if netlist.is_state(cell):
                if pin not in CLOCK_PINS and pin not in SCAN_PINS:
                    reached.add(("cell", cell, pin))
                continue
            for out_pin, out_net in connections.items():
                if netlist.is_output(master, out_pin) and out_net not in seen:
                    seen.add(out_net)
                    nets.append(out_net)
                    stack.append(out_net)
    return nets, reached


def rectify(patched, layout, patched_sinks, layout_sinks, changed, by_signature, solver, limit, log):
    """Layout nets whose loads can move to patched nets, and the changed inputs that this settles."""
    aliases = defaultdict(list)
    for left, right in layout.assigns.items():
        aliases[right].append(left)
    code = {}

    def evaluate(master, pin, values):
        key = (master, pin)
        if key not in code:
            code[key] = compile(to_python(layout.functions[master][pin]), key[0], "eval")
        return eval(code[key], {}, {"v": values}) & MASK

    def patterns(net, overrides, region, memo):
        while net in layout.assigns:
            net = layout.assigns[net]
        if net in overrides:
            return overrides[net]
        if net not in region:
            return layout.signature(net, source_signature)
        if net not in memo:
            cell, pin, master, inputs = layout.gate_inputs(net)
            memo[net] = evaluate(master, pin, {p: patterns(n, overrides, region, memo) for p, n in inputs.items()})
        return memo[net]

    def distance(overrides, region, reached):
        memo = {}
        total = 0
        for sink in reached:
            if sink not in patched_sinks or sink not in layout_sinks:
                continue
            value = patterns(layout_sinks[sink], overrides, region, memo)
            total += (value ^ patched.signature(patched_sinks[sink], source_signature)).bit_count()
        return total

    # Find the layout functions that the patched netlist does not have
    # A net is wrong when no patched net computes its patterns or their complement, and it is first when
    # none of its gate's inputs is wrong. Moves change the patterns behind them, so both are found again
    # after each move.
    patched_signatures = set()
    for net in patched.driver:
        patched_signatures.add(patched.signature(net, source_signature))
    changed_cells = [sink for sink in changed if sink[0] == "cell" and sink in layout_sinks]
    cone = set()
    for sink in changed_cells:
        cone.update(net for net in layout.order(layout_sinks[sink], set()) if layout.source(net) is None)
    fresh = set()
    for sink in changed_cells:
        for net in patched.order(patched_sinks[sink], set()):
            if patched.source(net) is None:
                signature = patched.signature(net, source_signature)
                if signature not in by_signature and (~signature & MASK) not in by_signature:
                    fresh.add(net)
    constants = [(None, False, 0), (None, False, MASK)]

    moves = {}
    region_of = {}

    def current():
        region = set().union(*region_of.values()) if region_of else set()
        overrides = {other: value for other, (_, value) in moves.items()}
        return region, overrides

    def first_wrong():
        region, overrides = current()
        memo = {}
        wrong = set()
        for net in cone:
            if net in moves:
                continue
            value = patterns(net, overrides, region, memo)
            if value not in patched_signatures and (~value & MASK) not in patched_signatures:
                wrong.add(net)
        return sorted(net for net in wrong if not any(n in wrong for n in layout.gate_inputs(net)[3].values()))

    def values(overrides, region, reached):
        memo = {}
        return {sink: patterns(layout_sinks[sink], overrides, region, memo) for sink in reached
                if sink in patched_sinks and sink in layout_sinks}

    def best_move(net):
        region, overrides = current()
        nets, reached = fanout(layout, net, aliases)
        trial_region = region | set(nets)
        every = set(reached)
        for other in moves:
            every |= fanout(layout, other, aliases)[1]
        before = distance(overrides, trial_region, every)

        # Find the value that the net needs in each pattern
        # With the net held at 0 and at 1, an input that only one of the two makes right fixes the net's
        # value in that pattern. The candidates are ranked by the patterns that they get wrong.
        low = values(dict(overrides, **{net: 0}), trial_region, every)
        high = values(dict(overrides, **{net: MASK}), trial_region, every)
        need_low = 0
        need_high = 0
        for sink in low:
            target = patched.signature(patched_sinks[sink], source_signature)
            need_low |= ~(low[sink] ^ target) & (high[sink] ^ target) & MASK
            need_high |= (low[sink] ^ target) & ~(high[sink] ^ target) & MASK
        options = [((value & need_low).bit_count() + (~value & need_high & MASK).bit_count(), "", None, False, value)
                   for value in (0, MASK)]
        for candidate in fresh:
            value = patched.signatures[candidate]
            for inverted, term in ((False, value), (True, ~value & MASK)):
                wrong = (term & need_low).bit_count() + (~term & need_high & MASK).bit_count()
                options.append((wrong, candidate, candidate, inverted, term))
        options.sort()
        best = None
        for _, _, candidate, inverted, value in options[:6]:
            after = distance(dict(overrides, **{net: value}), trial_region, every)
            if after < before and (best is None or after - before < best[0]):
                best = (after - before, candidate, inverted, value, set(nets))
        return best

    # Move one net's loads at a time, the move that brings the register inputs nearest their patched values
    # Each first wrong net keeps the gain of its best move from the last time it was tried, and only the
    # net on top is tried again, since a move made elsewhere rarely makes another one better. Nets that a
    # move makes first are tried when they appear.
    frontier = first_wrong()
    print(f"eco cones: {len(cone)} layout nets behind the changed inputs, {len(frontier)} first wrong ones, "
          f"{len(fresh)} new patched functions", flush=True)
    tried = set()
    queue = []
    for net in frontier:
        tried.add(net)
        best = best_move(net)
        if best is not None:
            queue.append((best[0], net))
    queue.sort()
    while queue and len(moves) < limit:
        _, net = queue.pop(0)
        best = best_move(net)
        if best is None:
            continue
        if queue and best[0] > queue[0][0]:
            queue.append((best[0], net))
            queue.sort()
            continue
        gain, candidate, inverted, value, nets = best
        moves[net] = ((candidate, inverted, value), value)
        region_of[net] = nets
        target = candidate if candidate else f"constant {1 if value else 0}"
        log(f"eco cones: the loads of {net} move to {'the complement of ' if inverted else ''}{target}, "
            f"{-gain} pattern bits nearer")
        for other in first_wrong():
            if other not in tried:
                tried.add(other)
                best = best_move(other)
                if best is not None:
                    queue.append((best[0], other))
        queue.sort()

    # Prove every register input behind a moved net on the layout with the moves made
    settled = set()
    if moves:
        moved = copy.copy(layout)
        moved.label = "m"
        moved.smt = {}
        for net, ((candidate, inverted, value), _) in moves.items():
            if candidate is None:
                term = "true" if value else "false"
            else:
                name = solver.net(patched, candidate)
                term = f"(not {name})" if inverted else name
            for alias in [net] + aliases.get(net, []):
                moved.smt[alias] = term
        reached = set()
        for net in moves:
            reached |= fanout(layout, net, aliases)[1]
        for sink in sorted(reached):
            if sink not in patched_sinks or sink not in layout_sinks:
                raise SystemExit(f"eco cones: {sink} behind a moved net has no patched counterpart")
            if solver.equal(patched, patched_sinks[sink], moved, layout_sinks[sink]):
                settled.add(sink)
            elif sink not in changed:
                raise SystemExit(f"eco cones: moving the loads would change {sink}, which the patch keeps")
    exclude = set()
    for net in moves:
        exclude.add(net)
        exclude.update(region_of[net])
    for signature in list(by_signature):
        by_signature[signature] = [net for net in by_signature[signature] if net not in exclude]
    return {net: move for net, (move, _) in moves.items()}, [sink for sink in changed if sink not in settled], aliases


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
    parser.add_argument("--rectify", type=int, default=0, help="at most this many layout nets whose loads may move")
    parser.add_argument("--edits", required=True, help="the edit list for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    functions = read_functions(args.lib_dir)
    outputs = macro_pins(args.lef)
    print("eco cones: reading the netlists", flush=True)
    patched = Netlist("p", args.patched, functions, outputs)
    layout = Netlist("l", args.layout, functions, outputs)
    print(f"eco cones: {len(patched.cells)} patched and {len(layout.cells)} layout cells", flush=True)
    table = {}

    # Pair registers whose type suffix changed
    # Synthesis names a register after its signal and its generic type ($_DFFE_PP_ and the like), so a
    # register that gains or loses an enable or a reset keeps only its signal name. It takes the layout's name.
    def signal_name(name):
        return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)
    layout_by_signal = defaultdict(list)
    for name in layout.cells:
        if layout.is_state(name) and name not in patched.cells:
            layout_by_signal[signal_name(name)].append(name)
    renamed = {}
    for name in patched.cells:
        if patched.is_state(name) and name not in layout.cells:
            matches = layout_by_signal.get(signal_name(name), [])
            if len(matches) == 1 and signal_name(name) != name:
                renamed[name] = matches[0]
    patched.rename(renamed)
    for name, layout_name in sorted(renamed.items()):
        print(f"eco cones: register {name} takes the layout's name {layout_name}", flush=True)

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

    # Move the loads of changed control nets
    # A changed control signal, such as a stage's load enable, changes the input of every register that it
    # reaches. Where moving the loads of a layout net to a patched net gives those inputs their patched
    # function, the edit moves the loads instead of copying each register's cone. The shared patterns rank
    # the candidates, and the solver proves every input behind a moved net.
    moves = {}
    aliases = {}
    if args.rectify:
        moves, changed, aliases = rectify(patched, layout, patched_sinks, layout_sinks, changed, by_signature, solver,
                                          args.rectify, lambda line: print(line, flush=True))
        print(f"eco cones: {len(moves)} nets move their loads, {len(changed)} register inputs left to copy",
              flush=True)
    outside = [sink for sink in changed
               if sink[0] != "cell" or not any(fnmatch.fnmatchcase(sink[1], pattern) for pattern in args.expect)]
    if outside:
        raise SystemExit(f"eco cones: {len(outside)} changed inputs outside the expected registers, "
                         f"first {outside[:5]}")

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

    moved_loads = 0
    for net, (candidate, complement, value) in sorted(moves.items()):
        if candidate is None:
            tie = new_cell("TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R")
            target = new_net()
            edits.append(("connect", tie, "H" if value else "L", target))
        else:
            target = realize(candidate)
        if complement:
            inverter = new_cell("INVx1_ASAP7_75t_R")
            output = new_net()
            edits.append(("connect", inverter, "A", target))
            edits.append(("connect", inverter, "Y", output))
            target = output
        for alias in [net] + aliases.get(net, []):
            for cell, pin in layout.loads.get(alias, []):
                edits.append(("connect", cell, pin, target))
                moved_loads += 1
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
        handle.write(f"new_registers {len(new_cells)}\nrenamed_registers {len(renamed)}\n")
        handle.write(f"changed_inputs {len(changed)}\n")
        handle.write(f"reconnected_inputs {len(reconnected)}\nnew_gates {gates}\n")
        handle.write(f"moved_nets {len(moves)}\nmoved_loads {moved_loads}\n")
        handle.write(f"reused_nets {reused}\ninverted_nets {inverted}\nsolver_queries {solver.queries + len(undecided)}\n")
        for name in new_cells:
            handle.write(f"new {name}\n")
        for name, layout_name in sorted(renamed.items()):
            handle.write(f"renamed {name} {layout_name}\n")
        for net, (candidate, complement, value) in sorted(moves.items()):
            target = candidate if candidate else f"constant_{1 if value else 0}"
            handle.write(f"moved {net} {'~' if complement else ''}{target}\n")
        for item in reconnected:
            handle.write(f"reconnected {item}\n")
        for sink in changed:
            handle.write(f"changed {'/'.join(sink[1:])}\n")
    print(f"eco cones: {len(new_cells)} registers and {gates} gates to add ({reused} nets reused, {inverted} "
          f"through an inverter), {len(moves)} nets with {moved_loads} loads moved, "
          f"{len(reconnected)} register inputs of the release reconnected, "
          f"{solver.queries + len(undecided)} proofs")


if __name__ == "__main__":
    main()
