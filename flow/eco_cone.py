#!/usr/bin/env python3
# ============================================================================
# eco_cone.py  Changed cones of a patched netlist, cut at matching nets
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

SEQUENTIAL_GROUPS = ("ff", "latch", "statetable", "clock_gating_integrated_cell", "ff_bank", "latch_bank")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is not None and pin is None:
                    pin = {"name": match.group(2), "direction": None, "function": None}
                    pin_depth = depth
                if cell is not None and pin is None:
                    group = re.match(r'(\w+)\s*\(', text)
                    if group and group.group(1) in SEQUENTIAL_GROUPS:
                        cell["sequential"] = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    # Liberty operators to Python; the result is masked by the caller
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "ALL", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    used = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ALL"})
    for name in used:
        if name not in inputs:
            return None, []
    return eval("lambda ALL, %s: %s" % (", ".join(used) if used else "_unused=0", expression)), used


def smt_function(text):
    # Liberty expression to an SMT-LIB term with pin names as placeholders
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|+^*()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            term = "(not %s)" % primary()
        elif token == "(":
            term = either()
            take()
        elif token == "1":
            term = "true"
        elif token == "0":
            term = "false"
        else:
            term = "{%s}" % token
        while peek() == "'":
            take()
            term = "(not %s)" % term
        return term

    def both():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = "(xor %s %s)" % (term, other)
        return term

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return either()


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.vectors = {}
        self.escaped = set()
        self.instances = {}
        with open(path) as handle:
            tokens = TOKEN.findall(handle.read())
        self.parse(tokens)

    def name(self, token):
        if token.startswith("\\"):
            name = token[1:]
            self.escaped.add(name)
            return name
        return token

    def bits(self, token):
        name = self.name(token)
        if name in self.vectors and not token.startswith("\\"):
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = self.expression(tokens, position)
                bits.extend(more)
            return bits, position + 1
        if token == ")":
            return [], position
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return ["1'b" + digit for digit in digits], position + 1
        return self.bits(token), position + 1

    def parse(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = self.name(tokens[position])
                        if span:
                            self.vectors[name] = span
                        if token != "wire":
                            self.ports[name] = token
                    position += 1
                position += 1
                continue
            if token == "assign":
                end = tokens.index(";", position)
                left, after = self.expression(tokens, position + 1)
                right, _ = self.expression(tokens, after + 1)
                for index, (target, source) in enumerate(zip(left, right)):
                    self.instances["assign_%d_%d" % (position, index)] = ("assign", {"A": [source], "X": [target]})
                position = end + 1
                continue
            master = token
            instance = self.name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                bits, position = self.expression(tokens, position + 3)
                pins[pin] = bits
                position += 1
            # Fill, tap and decap cells connect no signal
            if pins:
                self.instances[instance] = (master, pins)
            position += 2

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells, width, alias=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.alias = alias or {}
        self.override = {}
        self.redirect = {}
        self.all = (1 << width) - 1
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.symmetry = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    key = (name, pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index))
                    if self.is_output(master, pin):
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "X"
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit("no Liberty view of cell %s" % master)
        return pin in cell["outputs"]

    def is_source(self, master):
        # Registers, clock gates and macros start and end the cones
        cell = self.cells[master]
        return cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def random_value(self, key):
        # Equal keys give equal values in both netlists. A quarter of the bits
        # is mostly 0 and a quarter mostly 1, so that rare terms are exercised.
        seed = hashlib.sha256(repr(key).encode()).digest()
        words = []
        counter = 0
        while len(words) < 3:
            block = hashlib.shake_256(seed + counter.to_bytes(4, "little")).digest(self.width // 8)
            words.append(int.from_bytes(block, "little"))
            counter += 1
        half = self.width // 2
        quarter = self.width // 4
        low_mask = ((1 << quarter) - 1) << half
        high_mask = ((1 << quarter) - 1) << (half + quarter)
        plain_mask = (1 << half) - 1
        return (words[0] & plain_mask) | (words[0] & words[1] & words[2] & low_mask) | \
               ((words[0] | words[1] | words[2]) & high_mask)

    def simulate(self):
        values = {"1'b0": 0, "1'b1": self.all}
        self.input_set = set(self.netlist.port_bits("input"))
        for net in self.netlist.port_bits("input"):
            values[net] = self.random_value(("port", net))
        compiled = {}
        pending = {}
        waiting = {}
        ready = []
        combinational = []
        for name, (master, pins) in self.netlist.instances.items():
            if master != "assign" and self.is_source(master):
                for pin, bits in pins.items():
                    if self.is_output(master, pin):
                        for index, net in enumerate(bits):
                            bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                            values[net] = self.override.get(net, self.random_value(("cell", self.alias.get(name, name), bit)))
                            self.sources[net] = (name, bit)
            else:
                combinational.append(name)
        for name in combinational:
            master, pins = self.netlist.instances[name]
            inputs = [net for pin, bits in pins.items() if not self.is_output(master, pin) for net in bits]
            missing = [net for net in set(inputs) if net not in values]
            pending[name] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(name)
            if not missing:
                ready.append(name)
        evaluated = 0
        self.order = []
        while True:
            while ready:
                name = ready.pop()
                master, pins = self.netlist.instances[name]
                outputs = self.evaluate(name, master, pins, values, compiled)
                self.order.append(name)
                evaluated += 1
                for net in outputs:
                    for other in waiting.pop(net, []):
                        pending[other] -= 1
                        if pending[other] == 0:
                            ready.append(other)
            stuck = [name for name, count in pending.items() if count > 0]
            undriven = sorted(net for net in waiting if net not in self.driver)
            if not undriven:
                break
            # A net that nothing drives is a free input of its loads
            for net in undriven:
                values[net] = self.random_value(("undriven", net))
                for other in waiting.pop(net, []):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit("combinational loop or unread driver at %d cells, e.g. %s" % (len(stuck), stuck[:3]))
        self.values = values
        return evaluated

    def symmetric_classes(self, master):
        # Inputs that can be swapped without changing any output, found from
        # the truth table, so that a swap of like pins does not count as a change
        if master in self.symmetry:
            return self.symmetry[master]
        cell = self.cells[master]
        inputs = sorted(set(cell["inputs"]))
        functions = [compile_function(text, inputs) for text in cell["outputs"].values()]
        width = 1 << len(inputs)
        patterns = {}
        for index, pin in enumerate(inputs):
            patterns[pin] = sum(1 << row for row in range(width) if row >> index & 1)
        everything = (1 << width) - 1

        def table_of(assignment):
            result = []
            for function, used in functions:
                result.append(function(everything, *[assignment[pin] for pin in used]) & everything)
            return result

        base = table_of(patterns)
        classes = []
        for pin in inputs:
            for group in classes:
                swapped = dict(patterns)
                swapped[pin], swapped[group[0]] = patterns[group[0]], patterns[pin]
                if table_of(swapped) == base:
                    group.append(pin)
                    break
            else:
                classes.append([pin])
        self.symmetry[master] = classes
        return classes

    def structure(self, table):
        # Equal numbers mean equal gates on equal inputs back to the same
        # registers, ports and macros, so the nets are equal by construction
        numbers = {}
        for net, (instance, pin) in self.sources.items():
            numbers[net] = table.setdefault(("source", self.alias.get(instance, instance), pin), len(table))
        for net in self.netlist.port_bits("input"):
            numbers[net] = table.setdefault(("port", net), len(table))
        for net in ("1'b0", "1'b1"):
            numbers[net] = table.setdefault(("constant", net), len(table))
        for name in self.order:
            master, pins = self.netlist.instances[name]
            if master == "assign":
                numbers[pins["X"][0]] = numbers[pins["A"][0]]
                continue
            inputs = tuple((pin, numbers.get(bits[0], -1)) for pin, bits in sorted(pins.items())
                           if not self.is_output(master, pin))
            # Buffers of any strength are transparent
            function = self.cells[master]["outputs"]
            if len(inputs) == 1 and len(function) == 1 and list(function.values())[0].replace(" ", "") in ("(A)", "A"):
                for pin, bits in pins.items():
                    if self.is_output(master, pin):
                        numbers[bits[0]] = inputs[0][1]
                continue
            connected = dict(inputs)
            key = tuple(tuple(sorted(connected.get(pin, -1) for pin in group))
                        for group in self.symmetric_classes(master))
            kind = re.sub(r"_\d+$", "", master)
            for pin, bits in pins.items():
                if self.is_output(master, pin):
                    numbers[bits[0]] = table.setdefault((kind, pin, key), len(table))
        self.numbers = numbers

    def evaluate(self, name, master, pins, values, compiled):
        written = []
        if master == "assign":
            net = pins["X"][0]
            values[net] = values[pins["A"][0]]
            return [net]
        cell = self.cells[master]
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, cell["inputs"])
            lambda_function, used = compiled[key]
            if lambda_function is None:
                raise SystemExit("cannot read the function of %s/%s: %s" % (master, pin, function))
            arguments = [values[pins[input_pin][0]] if input_pin in pins else 0 for input_pin in used]
            net = pins[pin][0]
            values[net] = self.override[net] if net in self.override else lambda_function(self.all, *arguments) & self.all
            written.append(net)
        return written


# ----------------------------------------------------------------------------
# Exact comparison of two nets
# ----------------------------------------------------------------------------

class Prover:
    # Each comparison is bounded by the solver's resource count (rlimit),
    # which counts work, not time, so the plan does not depend on the
    # machine's load. A comparison that is still running after the wall
    # guard stops the script instead of counting as a difference.
    def __init__(self, solver, rlimit, wall, folder):
        self.solver = solver
        self.rlimit = rlimit
        self.wall = wall
        self.folder = folder
        self.functions = {}
        self.calls = 0
        self.undecided = 0
        self.most_work = 0

    def symbol(self, design, tag, net):
        if net in design.redirect:
            return "|r:%s|" % net
        if net in design.sources:
            instance, pin = design.sources[net]
            return "|s:%s/%s|" % (design.alias.get(instance, instance), pin)
        if net in design.input_set:
            return "|p:%s|" % net
        if net in ("1'b0", "1'b1"):
            return "false" if net == "1'b0" else "true"
        return "|%s:%s|" % (tag, net)

    def cone(self, design, tag, net, lines, declared):
        stack = [net]
        while stack:
            current = stack.pop()
            symbol = self.symbol(design, tag, current)
            if symbol in declared or symbol in ("true", "false"):
                continue
            declared.add(symbol)
            if current in design.redirect:
                # A net that the ECO drives anew takes its function from the
                # patched netlist
                other, other_net = design.redirect[current]
                lines.append("(assert (= %s %s))" % (symbol, self.symbol(other, "a", other_net)))
                self.cone(other, "a", other_net, lines, declared)
                continue
            if current in design.sources or current in design.input_set or current not in design.driver:
                continue
            instance, pin = design.driver[current]
            master, pins = design.netlist.instances[instance]
            if master == "assign":
                source = pins["A"][0]
                lines.append("(assert (= %s %s))" % (symbol, self.symbol(design, tag, source)))
                stack.append(source)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = smt_function(design.cells[master]["outputs"][pin])
            term = self.functions[key]
            # A fixed order, so that the solver reads the same file and does
            # the same work on every run. Of the orders tried (r29), this one
            # took the least work: 40 million units for the plan's hardest
            # proof, against 1,051 million in ascending order.
            for input_pin in sorted(set(re.findall(r"\{(\w+)\}", term)), reverse=True):
                source = pins[input_pin][0] if input_pin in pins else "1'b0"
                term = term.replace("{%s}" % input_pin, self.symbol(design, tag, source))
                stack.append(source)
            lines.append("(assert (= %s %s))" % (symbol, term))

    def equal(self, design_a, net_a, design_b, net_b, inverted=False):
        lines = []
        declared = set()
        self.cone(design_a, "a", net_a, lines, declared)
        self.cone(design_b, "b", net_b, lines, declared)
        lines = ["(declare-const %s Bool)" % symbol for symbol in sorted(declared)] + lines
        other = self.symbol(design_b, "b", net_b)
        if inverted:
            other = "(not %s)" % other
        lines.append("(assert (not (= %s %s)))" % (self.symbol(design_a, "a", net_a), other))
        lines.append("(check-sat)")
        self.calls += 1
        path = os.path.join(self.folder, "compare.smt2")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            result = subprocess.run([self.solver, "-smt2", "-st", "rlimit=%d" % self.rlimit, path],
                                    capture_output=True, text=True, timeout=self.wall)
        except subprocess.TimeoutExpired:
            raise SystemExit("comparison of %s and %s still running after %d s: no plan" % (net_a, net_b, self.wall))
        output = result.stdout.strip().split("\n") if result.stdout else []
        answer = output[0] if output else ""
        work = re.search(r":rlimit-count\s+(\d+)", result.stdout or "")
        if answer in ("sat", "unsat"):
            if not work:
                raise SystemExit("no resource count in the solver's statistics for %s and %s" % (net_a, net_b))
            self.most_work = max(self.most_work, int(work.group(1)))
        elif answer == "unknown":
            # An undecided comparison is taken as a difference, so the cone
            # is copied further instead of cut there
            self.undecided += 1
            print("undecided comparison of %s and %s at the resource limit %d" % (net_a, net_b, self.rlimit))
            return False
        else:
            raise SystemExit("solver gave no answer for %s and %s: %s" % (net_a, net_b, result.stderr.strip() or result.stdout.strip()))
        return answer == "unsat"


# ----------------------------------------------------------------------------
# Cone extraction
# ----------------------------------------------------------------------------

def odb_name(netlist, name):
    # Escaped names keep their brackets as text in the database
    if name in netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    # Braces keep the database's backslashes and brackets as they are
    return "{%s}" % text


def tcl_connection(spec):
    if "net" in spec:
        return "{net %s}" % tcl_word(spec["net"])
    return "{candidates {%s}}" % " ".join(tcl_word(item) for item in spec["candidates"])


def write_tcl(plan, path):
    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco_cone.py from %s and %s\n" % (plan["frozen"], plan["patched"]))
        handle.write("set eco_nets {\n%s\n}\n" % "\n".join("  " + tcl_word(net) for net in plan["nets"]))
        for key in ("registers", "cells"):
            handle.write("set eco_%s {\n" % key)
            for entry in plan[key]:
                pins = " ".join("%s %s" % (pin, tcl_connection(spec)) for pin, spec in sorted(entry["pins"].items()))
                handle.write("  {%s %s {%s}}\n" % (tcl_word(entry["name"]), entry["master"], pins))
            handle.write("}\n")
        handle.write("set eco_rewires {\n")
        for entry in plan["rewires"]:
            handle.write("  {%s %s %s}\n" % (tcl_word(entry["instance"]), entry["pin"], tcl_connection(entry["to"])))
        handle.write("}\n")
        handle.write("set eco_removed_registers {\n%s\n}\n" % "\n".join("  " + tcl_word(name) for name in plan["removed_registers"]))
        handle.write("set eco_ties {\n%s\n}\n" % "\n".join("  {%s %s}" % (tcl_word(entry["instance"]), entry["pin"]) for entry in plan["ties"]))
        handle.write("set eco_open_nets {\n%s\n}\n" % "\n".join("  " + tcl_word(net) for net in plan["open_nets"]))
        handle.write("set eco_redrives {\n%s\n}\n" % "\n".join(
            "  {%s %s %s %s}" % (tcl_word(entry["net"]), tcl_connection(entry["to"]), tcl_word(entry["register"]),
                                 tcl_word(entry["q_net"])) for entry in plan["redrives"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--registers", action="append", default=[],
                        help="registers whose fan-in the patch changes, as patterns")
    parser.add_argument("--changes", action="append", default=[],
                        help="registers whose fan-in the patch may change, compared by simulation")
    parser.add_argument("--retyped", action="append", default=[],
                        help="registers that the patch gives another type, matched by name without the type")
    parser.add_argument("--removed", action="append", default=[],
                        help="registers of the frozen layout that the patch removes")
    parser.add_argument("--redrive", action="append", default=[],
                        help="FROZEN=PATCHED: a net of the layout that the ECO drives with a patched net's function")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--tries", type=int, default=6)
    parser.add_argument("--prefix", default="eco_wp")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--ignore-ports", default="scan_out*")
    parser.add_argument("--clock-pins", default="CLK,clk0,clk1")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--rlimit", type=int, default=2000000000,
                        help="solver resource limit of one comparison")
    parser.add_argument("--wall", type=int, default=3600,
                        help="seconds after which a comparison stops the script")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", help="the plan as Tcl lists for the layout script")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    frozen_netlist = Netlist(arguments.frozen)
    patched_netlist = Netlist(arguments.patched)

    # A register of another type keeps its name up to the type suffix. It
    # stays in the layout, and a set or reset pin that the new type lacks is
    # tied inactive.
    def is_register(netlist, name):
        master = netlist.instances[name][0]
        return master != "assign" and master in cells and cells[master]["sequential"]

    def matches(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    frozen_by_base = {}
    for name in frozen_netlist.instances:
        if name not in patched_netlist.instances and is_register(frozen_netlist, name):
            frozen_by_base.setdefault(name.split("$")[0], []).append(name)
    alias = {}
    ties = []
    for name in sorted(patched_netlist.instances):
        if name in frozen_netlist.instances or not is_register(patched_netlist, name):
            continue
        found = frozen_by_base.get(name.split("$")[0], [])
        if len(found) != 1 or not matches(name, arguments.retyped):
            continue
        alias[name] = found[0]
        patched_pins = patched_netlist.instances[name][1]
        for pin in sorted(frozen_netlist.instances[found[0]][1]):
            if pin in patched_pins or pin in ("SCD", "SCE"):
                continue
            if pin not in ("RESET_B", "SET_B"):
                raise SystemExit("retyped register %s loses pin %s" % (found[0], pin))
            ties.append({"instance": odb_name(frozen_netlist, found[0]), "pin": pin})

    frozen = Design(frozen_netlist, cells, arguments.width)
    patched = Design(patched_netlist, cells, arguments.width, alias)
    # A redriven net of the layout is simulated and proved with the patched
    # net's function, so the sinks behind it compare as unchanged
    redrives = []
    for pair in arguments.redrive:
        frozen_net, patched_net = pair.split("=")
        if frozen_net not in frozen.driver and frozen_net not in frozen.loads:
            raise SystemExit("redriven net %s is not in the frozen layout" % frozen_net)
        if patched_net not in patched.driver:
            raise SystemExit("net %s has no driver in the patched netlist" % patched_net)
        redrives.append((frozen_net, patched_net))
    print("cells evaluated, patched synthesis: %d" % patched.simulate())
    for frozen_net, patched_net in redrives:
        frozen.override[frozen_net] = patched.values[patched_net]
        frozen.redirect[frozen_net] = (patched, patched_net)
    print("cells evaluated, frozen layout: %d" % frozen.simulate())

    table = {}
    frozen.structure(table)
    prover = Prover(arguments.solver, arguments.rlimit, arguments.wall, os.path.dirname(os.path.abspath(arguments.output)))

    # Layout nets by simulated value, and by structure with buffers skipped
    # Nets behind a redriven net can't be cut points of its own new driver
    behind = set()
    queue = [net for net, _ in redrives]
    while queue:
        net = queue.pop()
        if net in behind:
            continue
        behind.add(net)
        for instance, pin in frozen.loads.get(net, []):
            master, pins = frozen.netlist.instances[instance]
            if master != "assign" and frozen.is_source(master):
                continue
            for other, bits in pins.items():
                if frozen.is_output(master, other):
                    queue.extend(bits)

    constants = {0, frozen.all}
    by_value = {}
    by_number = {}
    for net, value in frozen.values.items():
        if value in constants or net.startswith("1'b") or net in behind:
            continue
        by_value.setdefault(value, []).append(net)
        by_number.setdefault(frozen.numbers[net], []).append(net)

    clock_pins = set(arguments.clock_pins.split(","))
    frozen_instances = frozen.netlist.instances
    patched_instances = patched.netlist.instances

    # Sinks: a value that differs in simulation is a change, and the listed
    # registers are compared exactly, since a rare term (one register
    # address) may never show in simulation
    changed = []
    new_registers = []
    compared = 0
    for name, (master, pins) in sorted(patched_instances.items()):
        if master == "assign" or not patched.is_source(master):
            continue
        frozen_name = alias.get(name, name)
        if frozen_name not in frozen_instances:
            new_registers.append(name)
            continue
        listed = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers)
        frozen_pins = frozen_instances[frozen_name][1]
        for pin, bits in pins.items():
            if patched.is_output(master, pin) or pin in clock_pins:
                continue
            frozen_bits = frozen_pins.get(pin)
            if frozen_bits is None or len(frozen_bits) != len(bits):
                raise SystemExit("pin %s of %s differs in the frozen layout" % (pin, name))
            for index, (net, frozen_net) in enumerate(zip(bits, frozen_bits)):
                bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                if patched.values[net] != frozen.values[frozen_net]:
                    if not listed and not matches(name, arguments.changes):
                        print("change outside the listed registers: %s/%s" % (name, bit))
                    changed.append((frozen_name, bit, net))
                elif listed:
                    compared += 1
                    if not prover.equal(patched, net, frozen, frozen_net):
                        changed.append((frozen_name, bit, net))
    # A change that simulation shows in some bits of a register group, such
    # as the entries of a FIFO, may be too rare to show in the others, since
    # each entry is written under its own decoded enable. Every other bit of
    # such a group is compared exactly.
    def group(name):
        return re.sub(r"\[\d+\]", "", name.split("$")[0])

    changed_groups = {group(name) for name, bit, net in changed if name != "port"}
    changed_pins = {(name, bit) for name, bit, net in changed}
    grouped = 0
    for name, (master, pins) in sorted(patched_instances.items()):
        if master == "assign" or not patched.is_source(master) or name in new_registers:
            continue
        frozen_name = alias.get(name, name)
        if group(frozen_name) not in changed_groups or matches(name, arguments.registers):
            continue
        frozen_pins = frozen_instances[frozen_name][1]
        for pin, bits in pins.items():
            if patched.is_output(master, pin) or pin in clock_pins:
                continue
            for index, (net, frozen_net) in enumerate(zip(bits, frozen_pins[pin])):
                bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                if (frozen_name, bit) in changed_pins:
                    continue
                grouped += 1
                if not prover.equal(patched, net, frozen, frozen_net):
                    changed.append((frozen_name, bit, net))
    compared += grouped

    for net in patched.netlist.port_bits("output"):
        if fnmatch.fnmatchcase(net, arguments.ignore_ports):
            continue
        if net in frozen.values and patched.values[net] != frozen.values[net]:
            changed.append(("port", net, net))
    unlisted = [item for item in changed if item[0] != "port"
                and not matches(item[0], arguments.registers + arguments.changes)]
    aliased = set(alias.values())
    missing = sorted(name for name, (master, pins) in frozen_instances.items()
                     if master != "assign" and frozen.is_source(master) and name not in patched_instances
                     and name not in aliased and "_copy_" not in name and master in cells
                     and cells[master]["sequential"])
    removed_registers = [name for name in missing if matches(name, arguments.removed)]
    removed = [name for name in missing if name not in removed_registers]

    # Each cone is copied back to layout nets proved equal to it
    new_cells = []
    new_nets = {}
    memo = {}
    copied = {}
    cuts = {"register": 0, "proved": 0, "inverted": 0, "refuted": 0}
    gate_copies = {}
    for name in frozen_instances:
        if "_copy_" in name:
            gate_copies.setdefault(name.rsplit("_copy_", 1)[0], []).append(name)

    # A redriven net that a kept register drove loses that register, whose
    # output moves to a net of its own
    split_nets = {}
    split_registers = {}
    for frozen_net, patched_net in redrives:
        driver = frozen.driver.get(frozen_net)
        if driver and driver[0] in frozen_instances and driver[0] not in removed_registers \
                and frozen.is_source(frozen_instances[driver[0]][0]):
            split_nets[frozen_net] = frozen_net + "_eco_q"
            split_registers[frozen_net] = driver[0]

    def map_net(net):
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            raise SystemExit("constant %s in a changed cone" % net)
        if net in patched.sources:
            instance, pin = patched.sources[net]
            if instance in new_registers:
                result = {"net": odb_name(patched.netlist, net)}
                new_nets[result["net"]] = True
                memo[net] = result
                return result
            instance = alias.get(instance, instance)
            candidates = []
            for copy in [instance] + sorted(gate_copies.get(instance, [])):
                if copy not in frozen_instances:
                    continue
                bits = frozen_instances[copy][1].get(pin.split("[")[0])
                if bits is None:
                    continue
                if "[" in pin:
                    index = int(pin.split("[")[1].rstrip("]"))
                    candidates.append(bits[len(bits) - 1 - index])
                else:
                    candidates.append(bits[0])
            if not candidates:
                raise SystemExit("source %s/%s is not in the frozen layout" % (instance, pin))
            # A register whose output net is redriven keeps its output on a
            # net of its own
            candidates = [split_nets.get(item, item) for item in candidates]
            result = {"candidates": [odb_name(frozen.netlist, item) if item in frozen.driver or item in frozen.loads
                                     else item for item in candidates]}
            cuts["register"] += 1
            memo[net] = result
            return result
        if net in patched.input_set:
            result = {"candidates": [net]}
            memo[net] = result
            return result
        value = patched.values[net]
        tried = set()
        for candidate in sorted(by_value.get(value, []), key=lambda item: (item.startswith("net"), len(item), item)):
            number = frozen.numbers[candidate]
            if number in tried:
                continue
            if len(tried) >= arguments.tries:
                break
            tried.add(number)
            if prover.equal(patched, net, frozen, candidate):
                cuts["proved"] += 1
                result = {"candidates": sorted(odb_name(frozen.netlist, item) for item in by_number[number])}
                memo[net] = result
                return result
            cuts["refuted"] += 1
        # A net of the opposite value is taken through a new inverter
        tried = set()
        for candidate in sorted(by_value.get(value ^ patched.all, []), key=lambda item: (item.startswith("net"), len(item), item)):
            number = frozen.numbers[candidate]
            if number in tried:
                continue
            if len(tried) >= arguments.tries:
                break
            tried.add(number)
            if prover.equal(patched, net, frozen, candidate, inverted=True):
                cuts["inverted"] += 1
                name = "%s_%d" % (arguments.prefix, len(new_cells))
                output = "%s_y" % name
                result = {"net": output}
                new_cells.append({"name": name, "master": arguments.inverter, "source": "inverted " + candidate,
                                  "pins": {"A": {"candidates": sorted(odb_name(frozen.netlist, item)
                                                                      for item in by_number[number])},
                                           "Y": result}})
                new_nets[output] = True
                memo[net] = result
                return result
            cuts["refuted"] += 1
        instance, pin = patched.driver[net]
        master, pins = patched_instances[instance]
        if instance in copied:
            cell = copied[instance]
        else:
            name = "%s_%d" % (arguments.prefix, len(new_cells))
            cell = {"name": name, "master": master, "source": instance, "pins": {}}
            copied[instance] = cell
            new_cells.append(cell)
        output = "%s_%s" % (cell["name"], pin.lower())
        result = {"net": output}
        memo[net] = result
        cell["pins"][pin] = result
        new_nets[output] = True
        if sum(1 for other in cell["pins"] if patched.is_output(master, other)) == 1 and \
                not any(not patched.is_output(master, other) for other in cell["pins"]):
            for cell_pin, bits in pins.items():
                if not patched.is_output(master, cell_pin):
                    cell["pins"][cell_pin] = map_net(bits[0])
        return result

    redrive_plan = []
    for frozen_net, patched_net in redrives:
        target = map_net(patched_net)
        entry = {"net": odb_name(frozen.netlist, frozen_net), "to": target, "register": "", "q_net": ""}
        if frozen_net in split_registers:
            entry["register"] = odb_name(frozen.netlist, split_registers[frozen_net])
            entry["q_net"] = split_nets[frozen_net]
        redrive_plan.append(entry)

    rewires = []
    for instance, pin, net in changed:
        rewires.append({"instance": "port" if instance == "port" else odb_name(frozen.netlist, instance),
                        "pin": pin, "to": map_net(net)})

    registers = []
    for instance in new_registers:
        master, pins = patched_instances[instance]
        entry = {"name": odb_name(patched.netlist, instance), "master": master, "pins": {}}
        for pin, bits in pins.items():
            if patched.is_output(master, pin):
                entry["pins"][pin] = {"net": odb_name(patched.netlist, bits[0])}
                new_nets[odb_name(patched.netlist, bits[0])] = True
            elif pin in clock_pins:
                entry["pins"][pin] = map_net(bits[0])
            else:
                entry["pins"][pin] = map_net(bits[0])
        registers.append(entry)

    plan = {
        "frozen": arguments.frozen,
        "patched": arguments.patched,
        "changed_sinks": [{"instance": instance, "pin": pin} for instance, pin, net in changed],
        "registers": registers,
        "cells": new_cells,
        "rewires": rewires,
        "nets": sorted(new_nets),
        "removed_registers": [odb_name(frozen.netlist, name) for name in removed_registers],
        "redrives": redrive_plan,
        "open_nets": sorted(odb_name(frozen.netlist, net) for net in behind),
        "ties": ties,
    }
    with open(arguments.output, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    if arguments.tcl:
        write_tcl(plan, arguments.tcl)

    print("listed sink pins compared exactly: %d, of them %d in groups with a change" % (compared, grouped))
    print("changed sinks: %d" % len(changed))
    for instance, pin, net in changed:
        print("  %s/%s" % (instance, pin))
    print("retyped registers: %d, set or reset pins tied: %d" % (len(alias), len(ties)))
    for name in sorted(alias):
        print("  %s was %s" % (name, alias[name]))
    print("nets redriven: %d, of them %d split from their register" % (len(redrive_plan), len(split_registers)))
    for entry in redrive_plan:
        print("  %s" % entry["net"])
    print("registers removed: %d" % len(removed_registers))
    for name in removed_registers:
        print("  %s" % name)
    print("rewired pins: %d" % len(rewires))
    print("new registers: %d" % len(registers))
    for entry in registers:
        print("  %s" % entry["name"])
    print("cut points: %d at registers and macros, %d proved equal, %d proved opposite, %d candidates refuted, "
          "%d comparisons" % (cuts["register"], cuts["proved"], cuts["inverted"], cuts["refuted"], prover.calls))
    print("solver resource limit of a comparison: %d; most used by a decided comparison: %d; undecided: %d"
          % (prover.rlimit, prover.most_work, prover.undecided))
    print("cells copied from the patched netlist: %d" % len(new_cells))
    masters = {}
    for cell in new_cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    for master in sorted(masters):
        print("  %-32s %d" % (master, masters[master]))
    status = 0
    if unlisted:
        print("FAIL: %d changed sinks outside the listed registers" % len(unlisted))
        status = 1
    if removed:
        print("FAIL: %d registers of the frozen layout missing from the patched netlist" % len(removed))
        for name in removed[:20]:
            print("  %s" % name)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
