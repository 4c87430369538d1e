#!/usr/bin/env python3
# ============================================================================
# netsim.py : bit-parallel simulation of flat gate netlists
# ============================================================================

import hashlib
import random
import re

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN_START = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
STATE_START = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.states = {}
        self.clock_gate = False

    @property
    def sequential(self):
        return bool(self.states) or self.clock_gate


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        state = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                if cell is None:
                    match = CELL_START.match(line)
                    if match:
                        cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                        depth = 1
                    continue
                match = PIN_START.match(line)
                if match and pin is None and state is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                match = STATE_START.match(line)
                if match and pin is None:
                    state = {"names": (match.group(2), match.group(3)), "next_state": None}
                    state_depth = depth
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if pin is not None and key in ("direction", "function"):
                        pin[key] = value
                    elif state is not None and key in ("next_state", "data_in"):
                        state["next_state"] = value
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell.inputs.append(pin["name"])
                    elif pin["direction"] == "output":
                        cell.outputs[pin["name"]] = pin["function"]
                    pin = None
                if state is not None and depth <= state_depth:
                    cell.states[state["names"]] = state["next_state"]
                    state = None
                if depth <= 0:
                    cell = None
    return cells


# ----------------------------------------------------------------------------
# Boolean functions of Liberty, as Python over integers
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*&|+^'])")


def compile_function(text, mask_name="MASK"):
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({mask_name} ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            result = inner
        elif token == "1":
            result = mask_name
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"({mask_name} ^ {result})"
        return result

    def product():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and (token == "!" or token == "(" or re.match(r"[A-Za-z_]", token)):
                terms.append(primary())
            else:
                break
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    body = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return eval(f"lambda v, {mask_name}: {body}")


# ----------------------------------------------------------------------------
# Verilog netlists as written by synthesis and the router
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        module = text.index("module ")
        header_end = text.index(";", module)
        self.inputs = []
        self.outputs = []
        for match in PORT.finditer(text):
            names = [clean(name) for name in match.group(5).split(",")]
            for name in names:
                bits = [name] if not match.group(2) else \
                    [f"{name}[{index}]" for index in range(int(match.group(3)), int(match.group(4)) - 1, -1)]
                (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.unknown = set()
        for match in INSTANCE.finditer(text, header_end):
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if clean(net)}
            if master not in cells:
                self.unknown.add(master)
            self.instances[name] = (master, pins)
        self.assigns = [(clean(left), clean(right)) for left, right in ASSIGN.findall(text)]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Every column of a signature draws its variables with one bias, so that rare
# conditions such as a counter at 0xFFFF are reached in some columns.
BIASES = (0.5, 0.5, 0.9, 0.97, 0.99, 0.1, 0.03, 0.01)


# A word register named in words takes one of the listed values in half of
# the columns, since an address decode is too rare to be drawn by chance.
WORD_BIT = re.compile(r"^reg:(.*)\[(\d+)\]\$")


class Patterns:
    def __init__(self, width=4096, seed=1, words=None):
        self.width = width
        self.mask = (1 << width) - 1
        generator = random.Random(seed)
        self.column_bias = [generator.choice(BIASES) for _ in range(width)]
        self.words = {}
        for prefix, choices in (words or {}).items():
            self.words[prefix] = [generator.choice(choices) if generator.random() < 0.5 else None
                                  for _ in range(width)]

    def value(self, name):
        match = WORD_BIT.match(name)
        if match and match.group(1) in self.words:
            bit = int(match.group(2))
            bits = self._drawn(name)
            for column, word in enumerate(self.words[match.group(1)]):
                if word is not None:
                    bits = (bits & ~(1 << column)) | (((word >> bit) & 1) << column)
            return bits
        return self._drawn(name)

    def _drawn(self, name):
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
        generator = random.Random(seed)
        bits = 0
        for column, bias in enumerate(self.column_bias):
            if generator.random() < bias:
                bits |= 1 << column
        return bits


def register_key(name):
    return name


def simulate(netlist, cells, patterns, forced=None, constant_inputs=None):
    forced = forced or {}
    constant_inputs = constant_inputs or {}
    mask = patterns.mask
    values = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}
    for name in netlist.inputs:
        if name in constant_inputs:
            values[name] = mask if constant_inputs[name] else 0
        else:
            values[name] = patterns.value("port:" + name)

    functions = {}
    driver_of = {}
    pending = {}
    readers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        if cell.sequential or not cell.outputs or master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if name in forced:
                        bits = forced[name]
                    else:
                        bits = patterns.value("reg:" + register_key(name))
                    values[net] = bits ^ (mask if sequential_inverts(cell, pin) else 0)
            continue
        inputs = [pins[pin] for pin in cell.inputs if pin in pins]
        outputs = [(pin, pins[pin]) for pin in cell.outputs if pin in pins]
        if not outputs:
            continue
        pending[name] = len([net for net in inputs])
        for net in inputs:
            readers.setdefault(net, []).append(name)
        for _, net in outputs:
            driver_of[net] = name

    ready = [name for name, count in pending.items() if count == 0]
    known = set(values)
    for net in list(known):
        for reader in readers.get(net, []):
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    # Nets that nothing drives read 0.
    for net in list(readers):
        if net not in known and net not in driver_of:
            values[net] = 0
            known.add(net)
            for reader in readers[net]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)

    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = cells[master]
        local = {pin: values[pins[pin]] for pin in cell.inputs if pin in pins}
        for pin, function in cell.outputs.items():
            if pin not in pins or function is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function)
            net = pins[pin]
            values[net] = functions[key](local, mask)
            if net in known:
                continue
            known.add(net)
            for reader in readers.get(net, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    for left, right in netlist.assigns:
        if right in values:
            values[left] = values[right]
    return values


def sequential_inverts(cell, pin):
    function = cell.outputs.get(pin) or ""
    for (state, state_inverse), next_state in cell.states.items():
        if next_state is None:
            continue
        stored = compile_function(next_state)(_Defaults(), 1)
        output = compile_function(function)(_Defaults({state: stored, state_inverse: 1 - stored}), 1)
        return output != 1
    return False


class _Defaults(dict):
    # Data pins high, scan enables and every other pin low
    def __missing__(self, key):
        return 1 if key in ("D",) else 0
