#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and a resynthesized one"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

CONST0 = "1'b0"
CONST1 = "1'b1"


# Liberty

def liberty_groups(text):
    """Parse Liberty text into nested groups: (kind, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    tokens = token.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1][2][word] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = (word, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1][2].setdefault(word, args)
                position = end
            continue
        position += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # output pin -> function text
        self.ff = None           # dict of next_state, clocked_on, clear, preset, and the state names
        self.gate = None         # clock gate: dict of clock, enable, test, output pins
        self.macro = False
        self.latch = False

    @property
    def kind(self):
        if self.macro:
            return "macro"
        if self.gate:
            return "gate"
        if self.ff:
            return "flop"
        if self.latch:
            return "latch"
        if self.outputs:
            return "logic"
        return "physical"


def read_liberty(path, macro=False, cells=None):
    cells = {} if cells is None else cells
    with open(path) as channel:
        root = liberty_groups(channel.read())
    for library in root[3]:
        for group in library[3]:
            if group[0] != "cell":
                continue
            cell = Cell(group[1][0])
            cell.macro = macro
            pins = {}
            for child in group[3]:
                if child[0] in ("pin", "bus"):
                    direction = child[2].get("direction")
                    if direction is None:
                        for inner in child[3]:
                            if inner[0] == "pin" and "direction" in inner[2]:
                                direction = inner[2]["direction"]
                                break
                    pins[child[1][0]] = (direction, child[2])
                elif child[0] == "ff":
                    cell.ff = dict(child[2])
                    cell.ff["state"] = child[1]
                elif child[0] == "latch":
                    cell.latch = True
            for name, (direction, attributes) in pins.items():
                if direction == "input":
                    cell.inputs.append(name)
                    if attributes.get("clock_gate_clock_pin") == "true":
                        cell.gate = dict(cell.gate or {}, clock=name)
                    if attributes.get("clock_gate_enable_pin") == "true":
                        cell.gate = dict(cell.gate or {}, enable=name)
                    if attributes.get("clock_gate_test_pin") == "true":
                        cell.gate = dict(cell.gate or {}, test=name)
                elif direction == "output":
                    function = attributes.get("function") or attributes.get("state_function")
                    cell.outputs[name] = function
                    if attributes.get("clock_gate_out_pin") == "true":
                        cell.gate = dict(cell.gate or {}, output=name)
            if macro:
                cell.outputs = {name: None for name, (direction, _) in pins.items() if direction == "output"}
            cells[cell.name] = cell
    return cells


def compile_function(text, names):
    """Turn a Liberty function into Python over numpy words, with the given pin and state names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_unary():
        if peek() == "!":
            take()
            result = "(~" + parse_unary() + ")"
        elif peek() == "(":
            take()
            result = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
        else:
            word = take()
            if word == "0":
                result = "ZERO"
            elif word == "1":
                result = "ONE"
            elif word in names:
                result = "v[%d]" % names.index(word)
            else:
                raise ValueError("unknown name %s in function %s" % (word, text))
        while peek() == "'":
            take()
            result = "(~" + result + ")"
        return result

    body = parse_or()
    if position != len(tokens):
        raise ValueError("cannot parse function " + text)
    return body


# Verilog netlists

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # port bit -> direction
        self.instances = {}      # name -> [master, {pin bit: net}]
        self.assigns = []        # (target net, source net)
        self.ranges = {}
        self.read(path)

    def read(self, path):
        with open(path) as channel:
            text = channel.read()
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif number is not None:
                tokens.append(("num", number))
            elif other is not None:
                tokens.append(("op", other))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if tokens[self.position] == ("id", "module"):
                modules += 1
                if modules > 1:
                    raise SystemExit("eco_compare: %s holds more than one module; write it flat" % path)
                self.module()
            else:
                self.position += 1
        del self.tokens

    def next(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position][1]

    def expect(self, value):
        kind, got = self.next()
        if got != value:
            raise SystemExit("eco_compare: %s: expected '%s', found '%s'" % (self.path, value, got))

    def module(self):
        self.next()
        self.name = self.next()[1]
        while self.next()[1] != ";":
            pass
        while True:
            kind, word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise SystemExit("eco_compare: assignment of unequal widths in %s" % self.path)
                self.assigns.extend(zip(target, source))
            elif kind == "id":
                self.instance(word)

    def declaration(self, kind):
        if self.peek() in ("wire", "reg"):
            self.next()
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            bits = (high, low)
        while True:
            name = self.next()[1]
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            if self.next()[1] == ";":
                break

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self):
        word = self.peek()
        if word == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next()[1] == "}":
                    return bits
        kind, word = self.next()
        if kind == "num":
            return constant_bits(word)
        if self.peek() == "[":
            self.next()
            high = int(self.next()[1])
            if self.peek() == ":":
                self.next()
                low = int(self.next()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (word, index) for index in range(high, low + step, step)]
            self.expect("]")
            return ["%s[%d]" % (word, high)]
        return self.bits_of(word)

    def instance(self, master):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.next()
                continue
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        self.next()
        self.expect(";")
        self.instances[name] = [master, pins]


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [CONST1 if value >> index & 1 else CONST0 for index in range(width - 1, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower().replace("x", "0").replace("z", "0")
    value = int(digits, base)
    width = int(width) if width else 32
    return [CONST1 if value >> index & 1 else CONST0 for index in range(width - 1, -1, -1)]


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# Circuit model of one netlist

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Circuit:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}                       # net -> (instance, pin) or ("port", bit)
        self.loads = defaultdict(list)         # net -> [(instance, pin)], ports as ("port", bit)
        self.kind = {}                         # instance -> kind
        self.registers = {}                    # register key -> instance
        self.gates = []
        self.macros = []
        self.logic = []
        self.antennas = defaultdict(list)      # net -> antenna instances
        self.build()

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def build(self):
        netlist = self.netlist
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for index, (target, source) in enumerate(netlist.assigns):
            name = "assign$%d" % index
            netlist.instances[name] = ["$assign", {"A": source, "X": target}]
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            if master == "$assign":
                cell = self.cells.setdefault("$assign", Cell("$assign"))
                cell.inputs, cell.outputs = ["A"], {"X": "A"}
            elif master not in self.cells:
                missing.add(master)
                continue
            cell = self.cells[master]
            kind = cell.kind
            self.kind[name] = kind
            if kind == "latch":
                raise SystemExit("eco_compare: latch %s (%s) is not supported" % (name, master))
            if kind == "physical":
                for pin, net in pins.items():
                    self.antennas[net].append(name)
                continue
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver and net not in (CONST0, CONST1):
                        raise SystemExit("eco_compare: net %s has several drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if kind == "flop":
                key = register_key(name)
                if key in self.registers:
                    raise SystemExit("eco_compare: registers %s and %s share the key %s"
                                     % (self.registers[key], name, key))
                self.registers[key] = name
            elif kind == "gate":
                self.gates.append(name)
            elif kind == "macro":
                self.macros.append(name)
            else:
                self.logic.append(name)
        if missing:
            raise SystemExit("eco_compare: no Liberty view of " + ", ".join(sorted(missing)))
        self.order_logic()

    @staticmethod
    def is_output(cell, pin):
        return pin in cell.outputs or bus_base(pin) in cell.outputs

    def order_logic(self):
        """Order the combinational cells and clock gates so that every input is computed first."""
        combinational = self.logic + self.gates
        waiting = {}
        users = defaultdict(list)
        for name in combinational:
            count = 0
            for pin, net in self.pins(name).items():
                if self.is_output(self.master(name), pin):
                    continue
                source = self.driver.get(net)
                if source and source[0] != "port" and self.kind[source[0]] in ("logic", "gate"):
                    users[source[0]].append(name)
                    count += 1
            waiting[name] = count
        ready = [name for name in combinational if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            stuck = sorted(name for name in combinational if waiting[name] > 0)[:10]
            raise SystemExit("eco_compare: combinational loop through " + ", ".join(stuck))
        self.order = order

    def compile(self):
        """Compile each cell's outputs into functions of its input words."""
        self.programs = []
        cache = {}
        for name in self.order:
            cell = self.master(name)
            pins = self.pins(name)
            inputs = [pin for pin in cell.inputs if pin in pins]
            outputs = [(pin, pins[pin]) for pin in cell.outputs if pin in pins]
            if cell.gate:
                gate = cell.gate
                text = "%s*(%s+%s)" % (gate["clock"], gate["enable"], gate["test"])
                functions = [(net, text) for pin, net in outputs]
            else:
                functions = [(net, cell.outputs[pin]) for pin, net in outputs]
            compiled = []
            for net, text in functions:
                key = (cell.name, tuple(inputs), text)
                if key not in cache:
                    body = compile_function(text, inputs)
                    cache[key] = eval("lambda v, ZERO, ONE: " + body)
                compiled.append((net, cache[key]))
            self.programs.append(([pins[pin] for pin in inputs], compiled))

    def sources(self):
        """Every net that takes a random word, with its source key and polarity."""
        result = []
        for bit, direction in self.netlist.ports.items():
            if direction == "input":
                result.append((bit, "port:" + bit, False))
        for key, name in self.registers.items():
            cell = self.master(name)
            pins = self.pins(name)
            state, inverse = cell.ff["state"]
            for pin, function in cell.outputs.items():
                if pin in pins:
                    if function == state:
                        result.append((pins[pin], "register:" + key, False))
                    elif function == inverse:
                        result.append((pins[pin], "register:" + key, True))
                    else:
                        raise SystemExit("eco_compare: output %s of %s is neither state" % (pin, name))
        for name in self.macros:
            cell = self.master(name)
            for pin, net in self.pins(name).items():
                if self.is_output(cell, pin):
                    result.append((net, "macro:%s:%s" % (name, pin), False))
        return result

    def simulate(self, words):
        """Evaluate every net from the source words; the constants' ports are held."""
        zero = np.zeros_like(next(iter(words.values())))
        one = ~zero
        values = {CONST0: zero, CONST1: one}
        for net, key, inverted in self.source_list:
            value = words[key]
            values[net] = ~value if inverted else value
        for port, level in self.constants.items():
            if port in self.netlist.ports:
                values[port] = one if level else zero
        for inputs, compiled in self.programs:
            arguments = [values.get(net, zero) for net in inputs]
            for net, function in compiled:
                values[net] = function(arguments, zero, one)
        return values


# Clock structure

BUFFER_FUNCTIONS = {"A"}


def is_buffer(circuit, name):
    cell = circuit.master(name)
    return circuit.kind.get(name) == "logic" and len(cell.inputs) == 1 and \
        list(cell.outputs.values()) in (["A"], ["!(A)"], ["!A"])


def trace_clock(circuit, net):
    """Follow a clock net back through buffers and inverters to a port or a clock gate."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = circuit.driver.get(net)
        if source is None:
            return ("none", net)
        if source[0] == "port":
            return ("port", source[1])
        name = source[0]
        if circuit.kind[name] == "gate":
            return ("gate", name)
        if is_buffer(circuit, name):
            net = circuit.pins(name)[circuit.master(name).inputs[0]]
            continue
        return ("logic", name)
    return ("loop", net)


# Patch

class Patch:
    def __init__(self, release, new, prefix):
        self.release = release
        self.new = new
        self.prefix = prefix
        self.cells = []            # (master, name)
        self.nets = []
        self.connections = []      # (instance, pin, net)
        self.reconnections = []    # (instance, pin, old net, new net)
        self.clocks = []           # (instance, pin, source)
        self.resets = []           # (instance, pin, candidates)
        self.tests = []            # (instance, pin)
        self.removed = []
        self.removed_nets = []
        self.counters = defaultdict(int)
        self.taken = set(release.netlist.instances) | set(release.driver) | set(release.loads)

    def fresh(self, base):
        while True:
            self.counters[base] += 1
            number = self.counters[base]
            cell = "%s%s_%d" % (self.prefix, base, number)
            net = "%s%s_n%d" % (self.prefix, base, number)
            if cell not in self.taken and net not in self.taken:
                self.taken.update((cell, net))
                return cell, net

    def add_cell(self, master, name):
        self.cells.append((master, name))
        self.taken.add(name)

    def add_net(self, name):
        self.nets.append(name)
        self.taken.add(name)


def name_base(name):
    """The register, port or macro pin that a new cell serves, as a short identifier."""
    leaf = register_key(name).split(".")[-1]
    leaf = re.sub(r"\[\d+\]", "", leaf)
    leaf = re.sub(r"[^A-Za-z0-9_]", "_", leaf).strip("_")
    return leaf or "logic"


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--macro", action="append", default=[], help="a macro's Liberty, taken as a black box")
    parser.add_argument("--patch", required=True, help="the Tcl patch to write")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1, held in the comparison")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that the layout adds or rewires, left out of the comparison")
    parser.add_argument("--patterns", type=int, default=1 << 20, help="random patterns, a multiple of 65536")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--reference", help="copy of the new netlist to write, with its clock gates named as in the layout")
    parser.add_argument("--rare", type=int, default=64,
                        help="a net that differs from a constant in fewer patterns is never matched")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    for path in args.macro:
        read_liberty(path, macro=True, cells=cells)
    constants = {}
    for item in args.constant:
        port, level = item.split("=")
        constants[port] = int(level)
    print("eco_compare: %d cells in the Liberty, %d of them macros" % (len(cells), len(args.macro)))

    release = Circuit(Netlist(args.release), cells, constants)
    new = Circuit(Netlist(args.new), cells, constants)
    for label, circuit in (("release", release), ("new", new)):
        print("eco_compare: %s netlist %s, %d cells, %d registers, %d clock gates, %d macros" % (
            label, circuit.netlist.path, len(circuit.kind), len(circuit.registers), len(circuit.gates),
            len(circuit.macros)))

    # Match registers by name
    failures = []
    new_registers = sorted(set(new.registers) - set(release.registers))
    gone_registers = sorted(set(release.registers) - set(new.registers))
    print("eco_compare: %d registers match by name, %d are new, %d of the release's are gone" % (
        len(set(new.registers) & set(release.registers)), len(new_registers), len(gone_registers)))
    for key in gone_registers[:20]:
        print("eco_compare: register %s is not in the new netlist" % key)
    if gone_registers:
        failures.append("%d registers of the release are gone, which the patch does not remove" % len(gone_registers))
    for name in sorted(set(new.macros) ^ set(release.macros)):
        failures.append("macro %s is in only one netlist" % name)
    for bit in sorted(set(new.netlist.ports) ^ set(release.netlist.ports)):
        failures.append("port %s is in only one netlist" % bit)

    # Match clock gates by the registers that they clock
    release_clock = {key: trace_clock(release, release.pins(name).get("CLK"))
                     for key, name in release.registers.items()}
    new_clock = {key: trace_clock(new, new.pins(name).get("CLK")) for key, name in new.registers.items()}
    gate_map = {}
    for gate in new.gates:
        sinks = [key for key, source in new_clock.items() if source == ("gate", gate)]
        old = {release_clock[key] for key in sinks if key in release_clock}
        if not old:
            gate_map[gate] = None
        elif len(old) == 1 and next(iter(old))[0] == "gate":
            gate_map[gate] = next(iter(old))[1]
        else:
            failures.append("clock gate %s clocks registers of %s in the release" % (gate, sorted(old)))
    mapped = [gate for gate in gate_map.values() if gate]
    if len(mapped) != len(set(mapped)):
        failures.append("two clock gates of the new netlist map to one of the release")
    for key in set(new.registers) & set(release.registers):
        source = new_clock[key]
        if source[0] == "gate":
            source = ("gate", gate_map.get(source[1]))
        if source != release_clock[key]:
            failures.append("the clock of register %s changes from %s to %s" % (key, release_clock[key], source))
    for key, source in new_clock.items():
        if source[0] not in ("gate", "port"):
            failures.append("the clock of register %s comes from %s" % (key, source))
    new_gates = sorted(gate for gate, old in gate_map.items() if old is None)
    print("eco_compare: %d clock gates match by their registers, %d are new" % (
        len(new.gates) - len(new_gates), len(new_gates)))
    if failures:
        for failure in failures:
            print("eco_compare: FAIL " + failure)
        sys.exit(1)

    # Endpoints: next state, clear, clock gate enable, macro input and output port
    def endpoints(circuit, gate_name):
        points = {}
        for key, name in circuit.registers.items():
            cell = circuit.master(name)
            pins = circuit.pins(name)
            names = [pin for pin in cell.inputs if pin in pins]
            for field, label in (("next_state", "next"), ("clear", "clear"), ("preset", "preset")):
                if field in cell.ff:
                    points[(label, key)] = ([pins[pin] for pin in names], compile_function(cell.ff[field], names))
        for name in circuit.gates:
            gate = circuit.master(name).gate
            pins = circuit.pins(name)
            names = [gate["enable"], gate["test"]]
            points[("enable", gate_name(name))] = ([pins.get(pin, CONST0) for pin in names], "(v[0] | v[1])")
        for name in circuit.macros:
            cell = circuit.master(name)
            for pin, net in circuit.pins(name).items():
                if not circuit.is_output(cell, pin):
                    points[("macro", "%s/%s" % (name, pin))] = ([net], "v[0]")
        for bit, direction in circuit.netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in args.ignore_port):
                driven = bit if bit in circuit.driver else CONST0
                points[("port", bit)] = ([driven], "v[0]")
        return {key: (nets, eval("lambda v, ZERO, ONE: " + body)) for key, (nets, body) in points.items()}

    release_points = endpoints(release, lambda name: name)
    new_points = endpoints(new, lambda name: gate_map[name] or "new:" + name)

    # Random words on every source
    # Each source takes, word by word, either uniform bits or bits biased towards 0 or 1 (the AND or OR of
    # three or five uniform words), so that wide AND and OR decodes are met far more often than 2^-n.
    source_keys = sorted({key for circuit in (release, new) for _, key, _ in circuit.sources()})
    for circuit in (release, new):
        circuit.source_list = circuit.sources()
        circuit.compile()
    words_per_pass = 1024
    patterns_per_pass = 64 * words_per_pass
    passes = max(1, args.patterns // patterns_per_pass)
    total = passes * patterns_per_pass
    generator = np.random.default_rng(args.seed)
    print("eco_compare: %d patterns in %d passes over %d sources, scan_en and scan_mode held" % (
        total, passes, len(source_keys)))

    buses = defaultdict(list)
    for index, key in enumerate(source_keys):
        found = re.fullmatch(r"(.*)\[(\d+)\]", key)
        if found:
            buses[found.group(1)].append((int(found.group(2)), index))
    buses = {name: [index for bit, index in sorted(members)] for name, members in buses.items() if len(members) > 1}

    def digest():
        return hashlib.blake2b(digest_size=16)

    signature = {}
    for label, circuit in (("release", release), ("new", new)):
        nets = [net for net in set(circuit.driver) | set(circuit.loads) if net not in (CONST0, CONST1)]
        signature[label] = {net: [digest(), None, 0] for net in nets}
    point_hash = {"release": {key: digest() for key in release_points},
                  "new": {key: digest() for key in new_points}}
    point_hits = defaultdict(int)

    for number in range(passes):
        uniform = generator.integers(0, 1 << 63, size=(5, len(source_keys), words_per_pass), dtype=np.uint64)
        uniform = uniform ^ (generator.integers(0, 2, size=uniform.shape, dtype=np.uint64) << np.uint64(63))
        mode = generator.integers(0, 8, size=(len(source_keys), words_per_pass))
        low3 = uniform[0] & uniform[1] & uniform[2]
        low5 = low3 & uniform[3] & uniform[4]
        block = np.where(mode == 4, low3, uniform[0])
        block = np.where(mode == 5, ~low3, block)
        block = np.where(mode == 6, low5, block)
        block = np.where(mode == 7, ~low5, block)
        # Give each bus a small value in half of the patterns, so that decodes of low addresses and states
        # are met about 2^(n-6) times as often as with independent bits
        for members in buses.values():
            width = min(len(members), 6)
            values = generator.integers(0, 1 << width, size=patterns_per_pass, dtype=np.uint64)
            chosen = generator.integers(0, 1 << 63, size=words_per_pass, dtype=np.uint64) | \
                (generator.integers(0, 2, size=words_per_pass, dtype=np.uint64) << np.uint64(63))
            for bit, index in enumerate(members):
                small = (values >> np.uint64(bit)) & np.uint64(1) if bit < width else np.zeros_like(values)
                small = np.packbits(small.astype(np.uint8), bitorder="little").view(np.uint64)
                block[index] = (chosen & small) | (~chosen & block[index])
        words = {key: block[index] for index, key in enumerate(source_keys)}
        results = {}
        for label, circuit, points in (("release", release, release_points), ("new", new, new_points)):
            values = circuit.simulate(words)
            zero = values[CONST0]
            for net, entry in signature[label].items():
                value = values.get(net, zero)
                if entry[1] is None:
                    entry[1] = bool(value[0] & np.uint64(1))
                canonical = ~value if entry[1] else value
                entry[0].update(canonical.tobytes())
                entry[2] += int(np.bitwise_count(value).sum())
            outputs = {}
            for key, (nets, function) in points.items():
                value = function([values.get(net, zero) for net in nets], zero, values[CONST1])
                point_hash[label][key].update(value.tobytes())
                outputs[key] = value
            results[label] = outputs
        for key, value in results["new"].items():
            other = results["release"].get(key)
            if other is not None:
                point_hits[key] += int(np.bitwise_count(value ^ other).sum())
        print("eco_compare: pass %d of %d done" % (number + 1, passes))

    # Sort the endpoints
    changed = []
    added = []
    for key in sorted(new_points):
        if key not in release_points:
            added.append(key)
        elif point_hash["new"][key].digest() != point_hash["release"][key].digest():
            changed.append(key)
    gone = sorted(set(release_points) - set(new_points))
    for key in gone:
        if key[0] not in ("next", "clear", "preset") or key[1] not in gone_registers:
            failures.append("endpoint %s of the release is not in the new netlist" % (key,))
    print("eco_compare: %d endpoints compared, %d unchanged, %d changed, %d new" % (
        len(new_points), len(new_points) - len(changed) - len(added), len(changed), len(added)))
    for key in changed:
        print("eco_compare: changed %-6s %s, differs in %d of %d patterns" % (key[0], key[1], point_hits[key], total))

    # Index the release's nets by signature
    # A constant signature, or one that leaves a constant in fewer than --rare patterns, is never matched:
    # such nets (wide decodes, say) may differ in patterns that the simulation never met.
    def informative(entry):
        return args.rare <= entry[2] <= total - args.rare

    release_index = defaultdict(list)
    for net, entry in signature["release"].items():
        source = release.driver.get(net)
        if source is None or not informative(entry):
            continue
        buffered = source[0] != "port" and is_buffer(release, source[0])
        rank = (buffered, len(release.loads.get(net, [])), net)
        release_index[entry[0].digest()].append((rank, net, entry[1]))
    for entries in release_index.values():
        entries.sort()

    patch = Patch(release, new, args.prefix)
    resolved = {}
    copied = {}
    inverters = {}
    reset_candidates = {}

    def match(net):
        entry = signature["new"].get(net)
        if entry is None or not informative(entry):
            return None, None
        entries = release_index.get(entry[0].digest())
        if not entries:
            return None, None
        for rank, candidate, polarity in entries:
            if polarity == entry[1]:
                return candidate, False
        return entries[0][1], True

    def resolve(net, base):
        """Give the release net, or a new net, that carries the new netlist's net."""
        if net in (CONST0, CONST1):
            master = "sg13g2_tiehi" if net == CONST1 else "sg13g2_tielo"
            pin = "L_HI" if net == CONST1 else "L_LO"
            if net not in resolved:
                cell, output = patch.fresh(base)
                patch.add_cell(master, cell)
                patch.add_net(output)
                patch.connections.append((cell, pin, output))
                resolved[net] = output
            return resolved[net]
        if net in resolved:
            return resolved[net]
        source = new.driver.get(net)
        if source and source[0] == "port" and net in release.driver:
            # Take an input through the release's port buffer, so that no new logic meets the port
            resolved[net] = net
            loads = release.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] != "port" and is_buffer(release, loads[0][0]):
                buffer, _ = loads[0]
                cell = release.master(buffer)
                for pin, output in release.pins(buffer).items():
                    if pin in cell.outputs and cell.outputs[pin] == "A":
                        resolved[net] = output
            return resolved[net]
        found, inverted = match(net)
        if found and not inverted:
            resolved[net] = found
            return found
        if found and inverted:
            if found not in inverters:
                cell, output = patch.fresh(base)
                patch.add_cell("sg13g2_inv_1", cell)
                patch.add_net(output)
                patch.connections.append((cell, "A", found))
                patch.connections.append((cell, "Y", output))
                inverters[found] = output
            resolved[net] = inverters[found]
            return resolved[net]
        if source is None:
            raise SystemExit("eco_compare: net %s of the new netlist has no driver and no match" % net)
        name, pin = source
        if name == "port":
            raise SystemExit("eco_compare: port %s is not in the release" % pin)
        kind = new.kind[name]
        if kind == "flop":
            key = register_key(name)
            if key in release.registers:
                raise SystemExit("eco_compare: output %s of register %s matches no release net" % (net, key))
            copy_register(key)
            return resolved[net]
        if kind == "macro":
            raise SystemExit("eco_compare: output %s of macro %s matches no release net" % (net, name))
        if kind == "gate":
            raise SystemExit("eco_compare: clock %s of gate %s feeds logic" % (net, name))
        copy_cell(name, base)
        return resolved[net]

    def copy_cell(name, base):
        if name in copied:
            return
        master = new.netlist.instances[name][0]
        cell = new.master(name)
        pins = new.pins(name)
        copy, first = patch.fresh(base)
        copied[name] = copy
        patch.add_cell(master, copy)
        outputs = [pin for pin in cell.outputs if pin in pins]
        for index, pin in enumerate(outputs):
            output = first if index == 0 else patch.fresh(base)[1]
            patch.add_net(output)
            patch.connections.append((copy, pin, output))
            resolved[pins[pin]] = output
        for pin in cell.inputs:
            if pin in pins:
                patch.connections.append((copy, pin, resolve(pins[pin], base)))

    def copy_register(key):
        name = new.registers[key]
        if name in copied:
            return
        copied[name] = name
        master = new.netlist.instances[name][0]
        cell = new.master(name)
        pins = new.pins(name)
        base = name_base(name)
        patch.add_cell(master, name)
        for pin in cell.outputs:
            if pin in pins:
                output = patch.fresh(base)[1]
                patch.add_net(output)
                patch.connections.append((name, pin, output))
                resolved[pins[pin]] = output
        clock = new_clock[key]
        if clock[0] == "port":
            patch.clocks.append((name, "CLK", clock[1]))
        else:
            patch.clocks.append((name, "CLK", gate_cells.get(clock[1]) or gate_map[clock[1]]))
        for pin in cell.inputs:
            if pin not in pins or pin in ("CLK",):
                continue
            if pin == reset_pin(cell):
                patch.resets.append((name, pin, reset_sources(pins[pin])))
            else:
                pending.append((name, pin, pins[pin], base))

    def reset_pin(cell):
        found = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", cell.ff.get("clear", ""))
        return found[0] if found else None

    def reset_sources(net):
        if net not in reset_candidates:
            entry = signature["new"][net]
            names = []
            roots = []
            for rank, candidate, polarity in release_index.get(entry[0].digest(), []):
                source = release.driver[candidate]
                if polarity != entry[1]:
                    continue
                if source[0] != "port" and is_buffer(release, source[0]):
                    names.append(candidate)
                elif source[0] == "port" or release.kind[source[0]] == "flop":
                    roots.append(candidate)
            names = names or roots
            if not names:
                raise SystemExit("eco_compare: the reset %s of the new registers matches no release net" % net)
            reset_candidates[net] = sorted(names)
        return reset_candidates[net]

    # The release pin that an endpoint moves: past any buffers that serve that pin alone
    def release_pin(instance, pin):
        net = release.pins(instance)[pin] if instance != "port" else pin
        while True:
            source = release.driver.get(net)
            if source is None or source[0] == "port" or not is_buffer(release, source[0]):
                return instance, pin, net
            if len(release.loads[net]) != 1 or release.antennas.get(net):
                return instance, pin, net
            buffer = source[0]
            if release.master(buffer).outputs != {"X": "A"}:
                return instance, pin, net
            instance, pin = buffer, "A"
            net = release.pins(buffer)["A"]

    # New clock gates
    pending = []
    gate_cells = {}
    for gate in new_gates:
        sinks = sorted(key for key, source in new_clock.items() if source == ("gate", gate))
        base = name_base(new.registers[sinks[0]]) if sinks else "gate"
        name = "%s%s_gate" % (args.prefix, base)
        number = 1
        while name in patch.taken:
            number += 1
            name = "%s%s_gate%d" % (args.prefix, base, number)
        gate_cells[gate] = name
        patch.add_cell(new.netlist.instances[gate][0], name)
        cell = new.master(gate)
        output = name.replace("_gate", "_clock", 1)
        patch.add_net(output)
        patch.connections.append((name, cell.gate["output"], output))
        source = trace_clock(new, new.pins(gate)[cell.gate["clock"]])
        if source[0] != "port":
            failures.append("new clock gate %s is clocked from %s" % (gate, source))
        patch.clocks.append((name, cell.gate["clock"], source[1]))
        patch.tests.append((name, cell.gate["test"]))
        pending.append((name, cell.gate["enable"], new.pins(gate)[cell.gate["enable"]], base))

    # New registers, then every changed endpoint
    for key in new_registers:
        copy_register(key)
    while pending:
        name, pin, net, base = pending.pop(0)
        patch.connections.append((name, pin, resolve(net, base)))
    for key in changed:
        kind, name = key
        if kind == "next":
            cell = new.master(new.registers[name])
            data = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", cell.ff["next_state"])
            if len(data) != 1:
                failures.append("register %s has no single data pin" % name)
                continue
            target = (release.registers[name], "D")
            net = new.pins(new.registers[name])[data[0]]
            base = name_base(name)
        elif kind == "enable":
            gate = [gate for gate, old in gate_map.items() if old == name][0]
            enable = new.master(gate).gate["enable"]
            target = (name, release.master(name).gate["enable"])
            net = new.pins(gate)[enable]
            sinks = sorted(key for key, source in new_clock.items() if source == ("gate", gate))
            base = name_base(new.registers[sinks[0]]) if sinks else "gate"
        elif kind == "macro":
            instance, pin = name.split("/", 1)
            target = (instance, pin)
            net = new.pins(instance)[pin]
            base = name_base(instance.split(".")[-2] if instance.endswith("u_macro") else instance) + "_" + \
                name_base(pin).lower()
        elif kind == "port":
            target = ("port", name)
            net = name if name in new.driver else CONST0
            base = name_base(name)
        else:
            failures.append("the %s of register %s changes, which the patch does not handle" % (kind, name))
            continue
        instance, pin, old = release_pin(*target)
        replacement = resolve(net, base)
        if replacement != old:
            patch.reconnections.append((instance, pin, old, replacement))
        while pending:
            name, pin, net, base = pending.pop(0)
            patch.connections.append((name, pin, resolve(net, base)))

    # Sweep the release cells that the change leaves without a load
    loads = {net: {load for load in release.loads.get(net, [])} for net in release.driver}
    for instance, pin, old, replacement in patch.reconnections:
        loads.get(old, set()).discard((instance, pin))
    for instance, pin, net in patch.connections:
        if net in loads:
            loads[net].add((instance, pin))
    for instance, pin, old, replacement in patch.reconnections:
        if replacement in loads:
            loads[replacement].add((instance, pin))
    removed = set()
    work = [old for _, _, old, _ in patch.reconnections]
    while work:
        net = work.pop()
        if loads.get(net) or net not in release.driver:
            continue
        source = release.driver[net]
        if source[0] == "port" or release.kind[source[0]] != "logic" or source[0] in removed or \
                source[0].startswith("assign$"):
            continue
        name = source[0]
        outputs = [other for pin, other in release.pins(name).items()
                   if release.is_output(release.master(name), pin)]
        if any(loads.get(other) for other in outputs):
            continue
        removed.add(name)
        patch.removed_nets.extend(outputs)
        for pin, other in release.pins(name).items():
            if not release.is_output(release.master(name), pin) and other in loads:
                loads[other].discard((name, pin))
                work.append(other)
    patch.removed = sorted(removed)
    patch.removed_antennas = sorted({antenna for net in patch.removed_nets for antenna in release.antennas.get(net, [])})

    if failures:
        for failure in failures:
            print("eco_compare: FAIL " + failure)
        sys.exit(1)

    write_patch(args, patch, changed, added, total)
    if args.reference:
        names = {gate: old for gate, old in gate_map.items() if old}
        names.update(gate_cells)
        write_reference(args.new, args.reference, names)
    print("eco_compare: summary: %d endpoints changed, %d new, %d cells copied, %d cells swept, %d nets swept" % (
        len(changed), len(added), len(patch.cells), len(patch.removed) + len(patch.removed_antennas),
        len(set(patch.removed_nets))))
    print("eco_compare: wrote %s" % args.patch)


def write_reference(source, target, names):
    """Copy the new netlist with its clock gates named as in the patched layout."""
    pattern = re.compile(r"^(\s*\S+\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
    renamed = 0
    with open(source) as channel, open(target, "w") as output:
        for line in channel:
            found = pattern.match(line)
            if found:
                name = found.group(2)
                plain = name[1:-1] if name.startswith("\\") else name
                if plain in names and names[plain] != plain:
                    line = found.group(1) + verilog_name(names[plain]) + line[found.end(2):]
                    renamed += 1
            output.write(line)
    print("eco_compare: wrote %s, %d clock gates renamed as in the layout" % (target, renamed))


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_patch(args, patch, changed, added, total):
    word = tcl_word
    lines = [
        "# Functional ECO patch",
        "# Generated by scripts/eco_compare.py from %s and %s, %d random patterns."
        % (args.release, args.new, total),
        "# %d endpoints changed, %d new, %d cells created, %d release cells swept."
        % (len(changed), len(added), len(patch.cells), len(patch.removed) + len(patch.removed_antennas)),
        "",
        "# Create cells",
    ]
    lines += ["eco_create_cell %s %s" % (master, word(name)) for master, name in patch.cells]
    lines += ["", "# Create nets"]
    lines += ["eco_create_net %s" % word(name) for name in patch.nets]
    lines += ["", "# Connect the new cells"]
    lines += ["eco_connect %s %s %s" % (word(instance), pin, word(net)) for instance, pin, net in patch.connections]
    lines += ["", "# Move the changed endpoints onto the new logic"]
    lines += ["eco_reconnect %s %s %s %s" % (word(instance), word(pin), word(old), word(net))
              for instance, pin, old, net in patch.reconnections]
    lines += ["", "# Clock, reset and test enable pins, connected by location in the stage"]
    lines += ["eco_clock %s %s %s" % (word(instance), pin, word(source)) for instance, pin, source in patch.clocks]
    lines += ["eco_reset %s %s {%s}" % (word(instance), pin, " ".join(word(net) for net in nets))
              for instance, pin, nets in patch.resets]
    lines += ["eco_test_enable %s %s" % (word(instance), pin) for instance, pin in patch.tests]
    lines += ["", "# Remove the release cells left without a load"]
    lines += ["eco_remove_cell %s" % word(name) for name in patch.removed + patch.removed_antennas]
    with open(args.patch, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
