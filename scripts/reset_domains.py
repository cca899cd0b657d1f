#!/usr/bin/env python3
"""Reset domains of the registers and macros of a flat Yosys JSON netlist, and the crossings between them."""

import argparse
import itertools
import json
import re
import sys
import time
import tomllib
from collections import defaultdict


class CheckError(Exception):
    pass


# liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError("%s:%d: unreadable text %r" % (path, line, text[position:position + 20]))
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*"):
            continue
        tokens.append((token, position))
    return tokens


def liberty_parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    tokens = liberty_tokens(text, path)
    index = 0

    def fail(message):
        where = tokens[min(index, len(tokens) - 1)][1]
        raise CheckError("%s:%d: %s" % (path, text.count("\n", 0, where) + 1, message))

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal index
        body = []
        while True:
            if index >= len(tokens):
                fail("file ends inside a group")
            token = tokens[index][0]
            if token == "}":
                index += 1
                return body
            if token in "{}();:,":
                fail("unexpected %r" % token)
            name = token
            index += 1
            following = tokens[index][0] if index < len(tokens) else ""
            if following == ":":
                index += 1
                if index >= len(tokens) or tokens[index][0] in "{}();:,":
                    fail("attribute %s has no value" % name)
                body.append(("attr", name, unquote(tokens[index][0])))
                index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
            elif following == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(unquote(tokens[index][0]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    body.append(("group", name, args, group_body()))
                else:
                    body.append(("complex", name, args))
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
            else:
                fail("statement %s is neither an attribute nor a group" % name)

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        fail("not a liberty library")
    index = 2
    while tokens[index][0] != ")":
        index += 1
    index += 1
    if tokens[index][0] != "{":
        fail("library has no body")
    index += 1
    body = group_body()
    if index != len(tokens):
        fail("text after the end of the library")
    return body


def attrs(body):
    return {item[1]: item[2] for item in body if item[0] == "attr"}


def groups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


# boolean functions, in liberty syntax

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&|+]|\s+", text)
    if "".join(tokens) != text:
        raise CheckError("function %r is not understood" % text)
    tokens = [token if not token.isspace() else " " for token in tokens]
    position = 0

    def peek():
        while position < len(tokens) and tokens[position] == " ":
            skip()
        return tokens[position] if position < len(tokens) else None

    def skip():
        nonlocal position
        position += 1

    def expression():
        terms = [product()]
        while peek() in ("|", "+"):
            skip()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [exclusive()]
        while True:
            # a space between two operands is an AND
            token = peek()
            if token in ("*", "&"):
                skip()
                factors.append(exclusive())
            elif token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token)):
                factors.append(exclusive())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        operands = [unary()]
        while peek() == "^":
            skip()
            operands.append(unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def unary():
        if peek() == "!":
            skip()
            return ("not", unary())
        node = primary()
        while position < len(tokens) and tokens[position] == "'":
            skip()
            node = ("not", node)
        return node

    def primary():
        token = peek()
        if token == "(":
            skip()
            node = expression()
            if peek() != ")":
                raise CheckError("function %r has unbalanced brackets" % text)
            skip()
            return node
        if token in ("0", "1"):
            skip()
            return ("const", int(token))
        if token is not None and re.match(r"[A-Za-z_]", token):
            skip()
            return ("var", token)
        raise CheckError("function %r is not understood" % text)

    tree = expression()
    if peek() is not None:
        raise CheckError("function %r is not understood" % text)
    return tree


def function_vars(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        function_vars(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for child in tree[1]:
            function_vars(child, found)
    return found


def compile_function(text):
    tree = parse_function(text)
    names = function_vars(tree)

    def emit(node):
        if node[0] == "const":
            return str(node[1])
        if node[0] == "var":
            return "v[%d]" % names.index(node[1])
        if node[0] == "not":
            return "(1^%s)" % emit(node[1])
        operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
        return "(" + operator.join(emit(child) for child in node[1]) + ")"

    return names, eval("lambda v: " + emit(tree))


class Function:
    """A boolean function and, for each pattern of constant inputs, its constant value or live inputs."""

    def __init__(self, text):
        self.text = text
        self.names, self.evaluate = compile_function(text)
        self.cache = {}

    def reduce(self, constants):
        """constants maps a variable to 0 or 1. Returns (value or None, live variables)."""
        key = tuple(constants.get(name) for name in self.names)
        if key in self.cache:
            return self.cache[key]
        free = [i for i, value in enumerate(key) if value is None]
        if len(free) > 10:
            raise CheckError("function %r has too many inputs" % self.text)
        values = list(key)
        results = {}
        for assignment in itertools.product((0, 1), repeat=len(free)):
            for i, bit in zip(free, assignment):
                values[i] = bit
            results[assignment] = self.evaluate(values)
        outputs = set(results.values())
        if len(outputs) == 1:
            answer = (outputs.pop(), [])
        else:
            live = []
            for position, i in enumerate(free):
                for assignment, value in results.items():
                    flipped = assignment[:position] + (1 - assignment[position],) + assignment[position + 1:]
                    if results[flipped] != value:
                        live.append(self.names[i])
                        break
            answer = (None, live)
        self.cache[key] = answer
        return answer


# cell models

class Model:
    def __init__(self, kind, inputs=(), outputs=None):
        self.kind = kind              # comb, flop, latch, gate, none, unsupported
        self.inputs = list(inputs)
        self.outputs = outputs or {}  # pin: Function (comb) or state name (flop, latch)
        self.clock = None             # Function of the clock (flop) or enable (latch)
        self.data = None              # Function of the sampled next state
        self.asynchronous = []        # Functions whose inputs clear, set or load the state at once
        self.clock_pin = None         # clock gate pins
        self.enable_pins = []


def liberty_models(paths):
    models = {}
    for path in paths:
        for cell in groups(liberty_parse(path), "cell"):
            models[cell[2][0]] = liberty_cell(cell[3])
    return models


def liberty_cell(body):
    cell_attrs = attrs(body)
    pins = {}
    for pin in groups(body, "pin"):
        for pin_name in pin[2]:
            pins[pin_name] = attrs(pin[3])
    if groups(body, "bus") or groups(body, "bundle"):
        return Model("unsupported")
    inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
    outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
    if any(info.get("direction") == "inout" or "three_state" in info for info in pins.values()):
        return Model("unsupported", inputs)

    if "clock_gating_integrated_cell" in cell_attrs:
        model = Model("gate", inputs, {pin: None for pin in outputs})
        clocks = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs
                   if pins[pin].get("clock_gate_enable_pin") == "true" or pins[pin].get("clock_gate_test_pin") == "true"]
        gated = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true"]
        if len(clocks) != 1 or len(gated) != 1 or len(outputs) != 1:
            return Model("unsupported", inputs)
        model.clock_pin = clocks[0]
        model.enable_pins = enables
        return model

    state_groups = groups(body, "ff") + groups(body, "latch")
    if groups(body, "statetable") or len(state_groups) > 1:
        return Model("unsupported", inputs)
    if state_groups:
        group = state_groups[0]
        states = group[2]
        info = attrs(group[3])
        model = Model("flop" if group[1] == "ff" else "latch", inputs)
        for pin in outputs:
            function = pins[pin].get("function")
            if function not in states:
                return Model("unsupported", inputs)
            model.outputs[pin] = function
        model.clock = Function(info["clocked_on"] if group[1] == "ff" else info["enable"])
        model.data = Function(info["next_state"] if group[1] == "ff" else info["data_in"])
        model.asynchronous = [Function(info[key]) for key in ("clear", "preset") if key in info]
        return model

    if not outputs:
        return Model("none", inputs)
    model = Model("comb", inputs)
    for pin in outputs:
        if "function" not in pins[pin]:
            return Model("unsupported", inputs)
        model.outputs[pin] = Function(pins[pin]["function"])
        unknown = set(model.outputs[pin].names) - set(inputs)
        if unknown:
            return Model("unsupported", inputs)
    return model


GENERIC_COMB = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A&B", "$_NAND_": "!(A&B)", "$_OR_": "A|B", "$_NOR_": "!(A|B)",
    "$_XOR_": "A^B", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A&!B", "$_ORNOT_": "A|!B",
    "$_MUX_": "(A&!S)|(B&S)", "$_NMUX_": "!((A&!S)|(B&S))",
    "$_AOI3_": "!((A&B)|C)", "$_OAI3_": "!((A|B)&C)", "$_AOI4_": "!((A&B)|(C&D))", "$_OAI4_": "!((A|B)&(C|D))",
}


def active(pin, polarity):
    return pin if polarity == "P" else "!" + pin


def generic_model(cell_type):
    if cell_type in GENERIC_COMB:
        function = Function(GENERIC_COMB[cell_type])
        return Model("comb", function.names, {"Y": function})

    # single-bit registers of the generic library, by the letters of their names
    match = re.fullmatch(r"\$_(DFF|DFFE|DFFSR|DFFSRE|ALDFF|ALDFFE|SDFF|SDFFE|SDFFCE|DLATCH|DLATCHSR)_([NP01]+)_", cell_type)
    if not match:
        return None
    family, letters = match.groups()
    layouts = {
        "DFF": [("C", "NP"), ("R", "NP"), ("V", "01")], "DFFE": [("C", "NP"), ("R", "NP"), ("V", "01"), ("E", "NP")],
        "DFFSR": [("C", "NP"), ("S", "NP"), ("R", "NP")], "DFFSRE": [("C", "NP"), ("S", "NP"), ("R", "NP"), ("E", "NP")],
        "ALDFF": [("C", "NP"), ("L", "NP")], "ALDFFE": [("C", "NP"), ("L", "NP"), ("E", "NP")],
        "SDFF": [("C", "NP"), ("R", "NP"), ("V", "01")], "SDFFE": [("C", "NP"), ("R", "NP"), ("V", "01"), ("E", "NP")],
        "SDFFCE": [("C", "NP"), ("R", "NP"), ("V", "01"), ("E", "NP")],
        "DLATCH": [("E", "NP"), ("R", "NP"), ("V", "01")], "DLATCHSR": [("E", "NP"), ("S", "NP"), ("R", "NP")],
    }
    layout = layouts[family]
    # the short forms $_DFF_P_, $_DFFE_PP_ and $_DLATCH_P_ have no reset
    if family in ("DFF", "DLATCH") and len(letters) == 1:
        layout = layout[:1]
    elif family == "DFFE" and len(letters) == 2:
        layout = [layout[0], layout[3]]
    if len(letters) != len(layout) or any(letter not in allowed for letter, (_, allowed) in zip(letters, layout)):
        return None
    polarity = {pin: letter for letter, (pin, _) in zip(letters, layout)}

    is_latch = family.startswith("DLATCH")
    clock_pin = "E" if is_latch else "C"
    inputs = [clock_pin, "D"]
    model = Model("latch" if is_latch else "flop", inputs, {"Q": "IQ"})
    model.clock = Function(active(clock_pin, polarity[clock_pin]))
    data = "D"
    if family.startswith("SDFF"):
        inputs.append("R")
        data = "((%s)&%s)|(!(%s)&D)" % (active("R", polarity["R"]), polarity["V"], active("R", polarity["R"]))
    if "E" in polarity and not is_latch:
        inputs.append("E")
        enable = active("E", polarity["E"])
        if family == "SDFFE":
            # the reset of $_SDFFE_ acts whether or not the flop is enabled
            reset = active("R", polarity["R"])
            data = "((%s)&%s)|(!(%s)&(((%s)&D)|(!(%s)&IQ)))" % (
                reset, polarity["V"], reset, enable, enable)
        else:
            data = "((%s)&(%s))|(!(%s)&IQ)" % (enable, data, enable)
    model.data = Function(data)
    if family.startswith("ALDFF"):
        inputs += ["L", "AD"]
        model.asynchronous = [Function(active("L", polarity["L"])), Function("AD")]
    elif family in ("DFF", "DFFE", "DLATCH") and "R" in polarity:
        inputs.append("R")
        model.asynchronous = [Function(active("R", polarity["R"]))]
    elif family in ("DFFSR", "DFFSRE", "DLATCHSR"):
        inputs += ["S", "R"]
        model.asynchronous = [Function(active("S", polarity["S"])), Function(active("R", polarity["R"]))]
    model.inputs = inputs
    return model


# netlist

def glob(pattern):
    """Only * and ? are wild, so that the brackets of register and generate names match themselves."""
    text = "".join(".*" if ch == "*" else "." if ch == "?" else re.escape(ch) for ch in pattern)
    return re.compile(text + r"\Z")


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    bits = sorted(set(bit for bit in bits if bit is not None), reverse=True)
    if not bits:
        return ""
    parts = []
    start = end = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == end - 1:
            end = bit
            continue
        parts.append(str(start) if start == end else "%d:%d" % (start, end))
        if bit is not None:
            start = end = bit
    return "[" + ",".join(parts) + "]"


class Netlist:
    def __init__(self, path, top, models, config):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError("cannot read netlist %s: %s" % (path, error))
        module = data.get("modules", {}).get(top)
        if module is None:
            raise CheckError("netlist %s has no module %s" % (path, top))
        self.ports = module.get("ports", {})
        self.cells = module.get("cells", {})
        self.netnames = module.get("netnames", {})
        if not self.cells:
            raise CheckError("netlist %s has no cells" % path)

        macro_cells = glob(config["macros"]["cells"])
        self.macro_clock_pin = config["macros"]["clock_pin"]
        self.constants_by_port = config["functional"]
        self.resets = config["resets"]
        self.clocks = config["clocks"]
        for port in list(self.resets) + list(self.clocks) + list(self.constants_by_port):
            if port not in self.ports or self.ports[port]["direction"] != "input":
                raise CheckError("netlist has no input port %s" % port)

        # models of every cell type, and the kinds of cells
        self.model = {}
        unknown = defaultdict(int)
        self.kind = {}
        for name, cell in self.cells.items():
            cell_type = cell["type"]
            if macro_cells.match(cell_type):
                self.kind[name] = "macro"
                continue
            if cell_type not in models:
                models[cell_type] = generic_model(cell_type) or Model("unknown")
            model = models[cell_type]
            if model.kind in ("unknown", "unsupported"):
                unknown[(cell_type, model.kind)] += 1
                continue
            self.model[name] = model
            self.kind[name] = model.kind
        if unknown:
            raise CheckError("cell types that the check cannot model: " + ", ".join(
                "%s (%s, %d)" % (cell_type, kind, count) for (cell_type, kind), count in sorted(unknown.items())))

        self.register_wires = {}
        self.names_of_bit = defaultdict(list)
        for net, info in self.netnames.items():
            if info.get("hide_name"):
                continue
            is_port = "reset_domains_port" in info.get("attributes", {})
            width = len(info["bits"])
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                offset = info.get("offset", 0)
                number = offset + (width - 1 - index if info.get("upto") else index)
                self.names_of_bit[bit].append((net, number if width > 1 else None, is_port))

        # drivers of every bit
        self.driver = {}

        def drive(bit, source):
            if isinstance(bit, str):
                raise CheckError("%s drives the constant %s" % (source, bit))
            if bit in self.driver:
                raise CheckError("net bit %s has two drivers: %s and %s" % (self.bit_name(bit), self.driver[bit], source))
            self.driver[bit] = source

        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    drive(bit, ("port", port, index))
            elif info["direction"] != "output":
                raise CheckError("port %s is %s, which the check does not model" % (port, info["direction"]))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CheckError("cell %s (%s) has no direction for pin %s" % (name, cell["type"], pin))
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, str):
                            continue
                        drive(bit, ("cell", name, pin, index))
                elif directions[pin] != "input":
                    raise CheckError("cell %s has pin %s of direction %s" % (name, pin, directions[pin]))
            if self.kind[name] != "macro":
                for pin, bits in cell["connections"].items():
                    if len(bits) != 1:
                        raise CheckError("cell %s has %d bits on pin %s" % (name, len(bits), pin))

    def pin(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    def bit_name(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        names = self.names_of_bit.get(bit)
        if not names:
            return "net %d" % bit
        net, number, _ = sorted(names, key=lambda item: (item[2], len(item[0])))[0]
        return net if number is None else "%s[%d]" % (net, number)

    def register_wire(self, net):
        if net not in self.register_wires:
            self.register_wires[net] = all(
                not isinstance(bit, str) and self.driver.get(bit, ("",))[0] == "cell"
                and self.kind.get(self.driver[bit][1]) in ("flop", "latch")
                for bit in self.netnames[net]["bits"])
        return self.register_wires[net]

    def register_name(self, cell):
        """(register, bit) of a flop or latch, from its cell name and the wires on its outputs."""
        # synthesis names a register cell after its register, as in u_ring.core_up$_DFF_PN0_
        stem = cell.lstrip("\\").split("$")[0]
        if "$" in cell and stem and not stem.endswith("."):
            return split_bit(stem)
        candidates = []
        for pin in self.model[cell].outputs:
            bits = self.cells[cell]["connections"].get(pin, [])
            if bits and not isinstance(bits[0], str):
                candidates += self.names_of_bit.get(bits[0], [])
        if not candidates:
            return (cell.lstrip("\\"), None)
        scope = ""
        if cell.startswith("$flatten"):
            scope = cell[len("$flatten"):].split(".$")[0].replace("\\", "")
        within = [item for item in candidates if item[0].startswith(scope + ".")] if scope else []
        # a wire that only registers drive is taken before a port, a decode or a wider bus that holds it
        net, number, _ = sorted(within or candidates, key=lambda item: (
            item[2], not self.register_wire(item[0]), -item[0].count("."), len(item[0]), item[0]))[0]
        if number is None:
            return split_bit(net)
        return (net, number)


# the check

class Check:
    def __init__(self, netlist):
        self.net = netlist
        self.constant = {}   # bit: 0 or 1
        self.fanin = {}      # bit driven by a combinational cell: live input bits

    def run_constants(self):
        """Constant inputs of functional mode, carried through the combinational cells in order."""
        net = self.net
        for port, value in net.constants_by_port.items():
            for bit in net.ports[port]["bits"]:
                self.constant[bit] = value
        comb = [name for name, kind in net.kind.items() if kind == "comb"]
        waiting = {}
        users = defaultdict(list)
        for name in comb:
            sources = set()
            for pin in net.model[name].inputs:
                bit = net.pin(name, pin)
                source = net.driver.get(bit) if not isinstance(bit, str) else None
                if source and source[0] == "cell" and net.kind.get(source[1]) == "comb":
                    sources.add(source[1])
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = [name for name in comb if waiting[name] == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            self.evaluate(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if done != len(comb):
            stuck = sorted(name for name in comb if waiting[name] > 0)
            raise CheckError("combinational loop through %d cells, such as %s" % (len(stuck), ", ".join(stuck[:5])))

    def bit_value(self, bit):
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        return self.constant.get(bit)

    def pin_constants(self, cell, names):
        values = {}
        for pin in names:
            if pin in self.net.cells[cell]["connections"]:
                value = self.bit_value(self.net.pin(cell, pin))
                if value is not None:
                    values[pin] = value
        return values

    def evaluate(self, name):
        net = self.net
        model = net.model[name]
        constants = self.pin_constants(name, model.inputs)
        for pin, function in model.outputs.items():
            bits = net.cells[name]["connections"].get(pin)
            if not bits or isinstance(bits[0], str):
                continue
            value, live = function.reduce(constants)
            if value is not None:
                self.constant[bits[0]] = value
            else:
                self.fanin[bits[0]] = [net.pin(name, pin_name) for pin_name in live]

    def live_pins(self, cell, function):
        """Input bits of a register's function that still matter in functional mode."""
        model = self.net.model[cell]
        value, live = function.reduce(self.pin_constants(cell, model.inputs))
        return value, [(pin, self.net.pin(cell, pin)) for pin in live if pin in model.inputs]

    # clocks

    def trace_clock(self, element, bit):
        net = self.net
        gates = []
        seen = set()
        while True:
            if isinstance(bit, str) or bit in self.constant:
                raise CheckError("clock of %s is constant in functional mode" % element)
            if bit in seen:
                raise CheckError("clock of %s runs in a loop" % element)
            seen.add(bit)
            source = net.driver.get(bit)
            if source is None:
                raise CheckError("clock of %s is undriven (%s)" % (element, net.bit_name(bit)))
            if source[0] == "port":
                if source[1] not in net.clocks:
                    raise CheckError("clock of %s comes from port %s, which is not a clock" % (element, source[1]))
                return source[1], gates
            cell = source[1]
            kind = net.kind[cell]
            if kind == "gate":
                gates.append(cell)
                bit = net.pin(cell, net.model[cell].clock_pin)
            elif kind == "comb":
                live = self.fanin.get(bit, [])
                if len(live) != 1:
                    raise CheckError("clock of %s meets %s (%s), which has %d live inputs"
                                     % (element, cell, net.cells[cell]["type"], len(live)))
                bit = live[0]
            else:
                raise CheckError("clock of %s comes from %s %s" % (element, kind, cell))

    def run_clocks(self):
        net = self.net
        self.clock = {}
        self.gated = defaultdict(list)
        self.stopped = []
        for name, kind in net.kind.items():
            if kind in ("flop", "latch"):
                value, live = self.live_pins(name, net.model[name].clock)
                if value is not None:
                    # a register with a constant clock samples nothing, but its clear still counts
                    self.stopped.append(name)
                    self.clock[name] = None
                    continue
                if len(live) != 1:
                    raise CheckError("register %s has %d live clock inputs" % (name, len(live)))
                bit = live[0][1]
            elif kind == "macro":
                pins = net.cells[name]["connections"]
                if net.macro_clock_pin not in pins:
                    raise CheckError("macro %s has no pin %s" % (name, net.macro_clock_pin))
                bit = pins[net.macro_clock_pin][0]
            elif kind == "gate":
                bit = net.pin(name, net.model[name].clock_pin)
            else:
                continue
            self.clock[name], gates = self.trace_clock(name, bit)
            if kind != "gate":
                for gate in gates:
                    self.gated[gate].append(name)

    # domains

    def run_domains(self, macro_table):
        net = self.net
        self.domain = {}
        self.unreset = 0
        memo = {}
        busy = set()

        def bit_resets(bit, owner):
            if isinstance(bit, str):
                if bit in ("0", "1"):
                    return frozenset()
                raise CheckError("asynchronous input of %s is undriven (%s)" % (owner, bit))
            if bit in self.constant:
                return frozenset()
            if bit in memo:
                return memo[bit]
            source = net.driver.get(bit)
            if source is None:
                raise CheckError("asynchronous input of %s is undriven (%s)" % (owner, net.bit_name(bit)))
            if source[0] == "port":
                if source[1] not in net.resets:
                    raise CheckError("asynchronous input of %s comes from port %s, which is not a primary reset"
                                     % (owner, source[1]))
                result = frozenset([source[1]])
            else:
                cell = source[1]
                kind = net.kind[cell]
                if kind == "comb":
                    result = frozenset()
                    for live in self.fanin.get(bit, []):
                        result |= bit_resets(live, owner)
                elif kind in ("flop", "latch"):
                    # a register's own clear passes straight through to its output
                    result = register_domain(cell)
                else:
                    raise CheckError("asynchronous input of %s comes from %s %s" % (owner, kind, cell))
            memo[bit] = result
            return result

        def register_domain(cell):
            if cell in self.domain:
                return self.domain[cell]
            if cell in busy:
                raise CheckError("asynchronous input of %s depends on itself" % cell)
            busy.add(cell)
            result = frozenset()
            for function in net.model[cell].asynchronous:
                for _, bit in self.live_pins(cell, function)[1]:
                    result |= bit_resets(bit, cell)
            busy.discard(cell)
            self.domain[cell] = result
            return result

        for name, kind in net.kind.items():
            if kind in ("flop", "latch"):
                register_domain(name)
                if not self.domain[name]:
                    self.unreset += 1

        self.macro_rule = {}
        for name, kind in net.kind.items():
            if kind != "macro":
                continue
            instance = name.lstrip("\\")
            for rule in macro_table:
                if rule["pattern"].match(instance):
                    self.domain[name] = frozenset(rule["resets"])
                    self.macro_rule[name] = rule
                    rule["used"] += 1
                    break
            else:
                raise CheckError("macro %s has no entry in the macro domain table" % instance)

    # crossings

    def run_crossings(self):
        net = self.net
        # classes of the registers that a net depends on: (domain, clock) of each register with a domain
        interned = {}

        def intern(value):
            return interned.setdefault(value, value)

        empty = intern(frozenset())
        classes = {}
        for name, kind in net.kind.items():
            if kind in ("flop", "latch") and self.domain[name]:
                own = intern(frozenset([(self.domain[name], self.clock[name])]))
                for pin in net.model[name].outputs:
                    bits = net.cells[name]["connections"].get(pin)
                    if bits and not isinstance(bits[0], str):
                        classes[bits[0]] = own

        def bit_classes(bit):
            if isinstance(bit, str) or bit in self.constant:
                return empty
            found = classes.get(bit)
            if found is not None:
                return found
            # walk the combinational cone without recursion, since adder chains are deep
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in classes:
                    stack.pop()
                    continue
                pending = [live for live in self.fanin.get(top, [])
                           if not isinstance(live, str) and live not in classes and live not in self.constant]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                result = frozenset()
                for live in self.fanin.get(top, []):
                    if not isinstance(live, str) and live not in self.constant:
                        result |= classes[live]
                classes[top] = intern(result)
            return classes[bit]

        sources = {}

        def offending_sources(bit, clock, domain):
            """Registers behind bit, in this clock, with a reset that domain lacks."""
            key = (clock, domain)
            start = (bit, key)
            if start in sources:
                return sources[start]
            stack = [bit]
            while stack:
                top = stack[-1]
                if (top, key) in sources:
                    stack.pop()
                    continue
                source = net.driver.get(top)
                if source and source[0] == "cell" and net.kind[source[1]] in ("flop", "latch"):
                    cell = source[1]
                    hit = self.clock[cell] == clock and not self.domain[cell] <= domain
                    sources[(top, key)] = frozenset([cell]) if hit else frozenset()
                    stack.pop()
                    continue
                live = [item for item in self.fanin.get(top, []) if not isinstance(item, str)
                        and item not in self.constant
                        and any(c == clock and not d <= domain for d, c in bit_classes(item))]
                pending = [item for item in live if (item, key) not in sources]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                result = frozenset()
                for item in live:
                    result |= sources[(item, key)]
                sources[(top, key)] = result
            return sources[start]

        self.crossings = defaultdict(lambda: {"from_bits": set(), "to_bits": set(), "pins": set()})
        self.sampled = 0

        def sample(label, bit, clock, domain, receivers):
            if isinstance(bit, str) or bit in self.constant:
                return
            self.sampled += 1
            if not any(c == clock and not d <= domain for d, c in bit_classes(bit)):
                return
            for cell in offending_sources(bit, clock, domain):
                register, number = self.names[cell]
                missing = self.domain[cell] - domain
                for receiver, receiver_bit in receivers:
                    entry = self.crossings[(register, receiver, clock, missing)]
                    entry["from_bits"].add(number)
                    entry["to_bits"].add(receiver_bit)
                    entry["pins"].add(label)

        self.names = {}
        for name, kind in net.kind.items():
            if kind in ("flop", "latch"):
                self.names[name] = net.register_name(name)

        for name, kind in net.kind.items():
            clock = self.clock.get(name)
            domain = self.domain.get(name)
            if kind in ("flop", "latch"):
                if clock is None:
                    continue
                register, number = self.names[name]
                value, live = self.live_pins(name, net.model[name].data)
                for pin, bit in live:
                    sample(pin, bit, clock, domain, [(register, number)])
            elif kind == "macro":
                cell = net.cells[name]
                for pin, bits in cell["connections"].items():
                    if pin == net.macro_clock_pin or cell["port_directions"][pin] != "input":
                        continue
                    for bit in bits:
                        sample(pin, bit, clock, domain, [(name.lstrip("\\"), None)])
            elif kind == "gate":
                # the enable is sampled for every register or macro that the gate clocks
                by_domain = defaultdict(list)
                for receiver in self.gated[name]:
                    if net.kind[receiver] == "macro":
                        by_domain[self.domain[receiver]].append((receiver.lstrip("\\"), None))
                    else:
                        by_domain[self.domain[receiver]].append(self.names[receiver])
                label = "enable of %s" % name.lstrip("\\")
                for pin in net.model[name].enable_pins:
                    bit = net.pin(name, pin)
                    for receiver_domain, receivers in by_domain.items():
                        sample(label, bit, clock, receiver_domain, receivers)


def load_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError("cannot read configuration %s: %s" % (path, error))

    def keys(table, where, required, optional=()):
        if not isinstance(table, dict):
            raise CheckError("%s: %s is not a table" % (path, where))
        extra = set(table) - set(required) - set(optional)
        missing = set(required) - set(table)
        if extra or missing:
            raise CheckError("%s: %s has %s" % (path, where, "; ".join(
                filter(None, ["unknown keys " + ", ".join(sorted(extra)) if extra else "",
                              "no " + ", ".join(sorted(missing)) if missing else ""]))))

    keys(config, "the file", ["resets", "clocks", "functional", "macros"], ["allowed", "open"])
    keys(config["macros"], "[macros]", ["cells", "clock_pin", "domain"])
    for value in config["functional"].values():
        if value not in (0, 1):
            raise CheckError("%s: [functional] values must be 0 or 1" % path)
    resets = set(config["resets"])
    table = []
    for number, rule in enumerate(config["macros"]["domain"], 1):
        keys(rule, "[[macros.domain]] %d" % number, ["instances", "resets", "reason"])
        if set(rule["resets"]) - resets:
            raise CheckError("%s: [[macros.domain]] %d names a reset that is not primary" % (path, number))
        table.append({"pattern": glob(rule["instances"]), "text": rule["instances"], "resets": rule["resets"],
                      "used": 0})
    lists = {}
    for kind in ("allowed", "open"):
        lists[kind] = []
        for number, entry in enumerate(config.get(kind, []), 1):
            keys(entry, "[[%s]] %d" % (kind, number), ["from", "to", "reason"], ["resets"])
            if not entry["reason"].strip():
                raise CheckError("%s: [[%s]] %d has an empty reason" % (path, kind, number))
            if set(entry.get("resets", [])) - resets:
                raise CheckError("%s: [[%s]] %d names a reset that is not primary" % (path, kind, number))
            lists[kind].append({"from": glob(entry["from"]), "to": glob(entry["to"]), "text": (entry["from"], entry["to"]),
                                "resets": frozenset(entry["resets"]) if "resets" in entry else None, "used": 0})
    return config, table, lists


GENERATE_INDEX = re.compile(r"\[(\d+)\](?=\.)")


def merge_generate(rows, field):
    """Rows whose names differ only in one generate index, in the given field and its labels, become one."""
    merged = {}
    for row in rows:
        indices = GENERATE_INDEX.findall(row[field])
        if len(indices) != 1:
            merged[tuple(row)] = (row, None)
            continue
        key = tuple(GENERATE_INDEX.sub("[#]", text) if position in (field, 5) else text
                    for position, text in enumerate(row))
        if key in merged and merged[key][1] is not None:
            merged[key][1].add(int(indices[0]))
        else:
            merged[key] = (row, {int(indices[0])})
    result = []
    for key, (row, indices) in merged.items():
        if indices is None or len(indices) == 1:
            result.append(row)
        else:
            text = bit_ranges(indices)
            result.append([key[position].replace("[#]", text) if position in (field, 5) else row[position]
                           for position in range(len(row))])
    return result


def domain_text(domain):
    return "{" + ", ".join(sorted(domain)) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Yosys JSON netlist")
    parser.add_argument("--config", required=True, help="domains.toml")
    parser.add_argument("--liberty", action="append", default=[], help="cell library, once a file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", default="", help="what the netlist is, for the report")
    parser.add_argument("--yosys-log", help="log of the run that wrote the netlist, which must hold no warning")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    start = time.time()
    lines = []

    def out(text=""):
        lines.append(text)
        print(text, flush=True)

    status = 0
    try:
        if args.yosys_log:
            try:
                with open(args.yosys_log) as handle:
                    warnings = [line.strip() for line in handle
                                if re.match(r"(Warning|ERROR)\b", line) or re.search(r": (warning|error): ", line)]
            except OSError as error:
                raise CheckError("cannot read %s: %s" % (args.yosys_log, error))
            if warnings:
                raise CheckError("the netlist was read with %d warnings or errors, such as: %s"
                                 % (len(warnings), " | ".join(warnings[:3])))
        config, macro_table, lists = load_config(args.config)
        if not args.liberty:
            raise CheckError("no cell library given")
        models = liberty_models(args.liberty)
        netlist = Netlist(args.netlist, args.top, models, config)
        check = Check(netlist)
        check.run_constants()
        check.run_clocks()
        check.run_domains(macro_table)
        check.run_crossings()
    except CheckError as error:
        out("reset domains: %s" % (args.label or args.netlist))
        out("ERROR %s" % error)
        out("result: FAIL (the check could not run)")
        write_report(args.report, lines)
        return 2

    net = netlist
    kinds = defaultdict(int)
    for kind in net.kind.values():
        kinds[kind] += 1
    registers = kinds["flop"] + kinds["latch"]
    if registers == 0:
        out("ERROR the netlist has no registers")
        write_report(args.report, lines)
        return 2

    out("reset domains: %s" % (args.label or args.netlist))
    out("netlist: %s, top %s" % (args.netlist, args.top))
    out("functional mode: " + ", ".join("%s = %d" % item for item in sorted(config["functional"].items())))
    out("primary resets: %s; clocks: %s" % (", ".join(config["resets"]), ", ".join(config["clocks"])))
    out("cells: %d flops, %d latches, %d clock gates, %d macros, %d combinational"
        % (kinds["flop"], kinds["latch"], kinds["gate"], kinds["macro"], kinds["comb"]))
    out()
    out("register domains")
    table = defaultdict(int)
    for name, kind in net.kind.items():
        if kind in ("flop", "latch"):
            table[(check.clock[name], domain_text(check.domain[name]))] += 1
    for (clock, domain), count in sorted(table.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        out("  %-9s %-22s %6d" % (clock or "stopped", domain, count))
    out()
    if check.stopped:
        names = sorted(set(check.names[name][0] for name in check.stopped))
        out("registers with a constant clock, which sample nothing: " + ", ".join(names))
        out()
    out("macro domains")
    for name in sorted(name for name, kind in net.kind.items() if kind == "macro"):
        out("  %-40s %-9s %s" % (name.lstrip("\\"), check.clock[name], domain_text(check.domain[name])))
    out()

    results = []
    for (register, receiver, clock, missing), entry in check.crossings.items():
        state = "FAIL"
        for kind in ("allowed", "open"):
            for rule in lists[kind]:
                if rule["from"].match(register) and rule["to"].match(receiver) and \
                        (rule["resets"] is None or missing <= rule["resets"]):
                    rule["used"] += 1
                    if state == "FAIL":
                        state = kind.upper()
        results.append((state, register, receiver, clock, missing, entry))

    order = {"FAIL": 0, "OPEN": 1, "ALLOWED": 2}
    rows = []
    for state, register, receiver, clock, missing, entry in results:
        pins = sorted(entry["pins"])
        pin_text = ", ".join(pins[:6]) + (", +%d more" % (len(pins) - 6) if len(pins) > 6 else "")
        rows.append([state, register + bit_ranges(entry["from_bits"]), receiver + bit_ranges(entry["to_bits"]),
                     clock, ", ".join(sorted(missing)), pin_text])
    rows = merge_generate(merge_generate(rows, 2), 1)
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    out("crossings (register -> sampling register or macro, clock, resets that the sampler lacks, inputs)")
    if not rows:
        out("  none")
    for state, source, receiver, clock, missing, pin_text in rows:
        out("  %-7s %s -> %s  %s  lacks %s  (%s)" % (state, source, receiver, clock, missing, pin_text))
    out()

    stale = []
    for kind in ("allowed", "open"):
        for rule in lists[kind]:
            if rule["used"] == 0:
                stale.append("%s entry %s -> %s" % (kind, rule["text"][0], rule["text"][1]))
    for rule in macro_table:
        if rule["used"] == 0:
            stale.append("macro domain entry %s" % rule["text"])
    for text in stale:
        out("  STALE   %s matches nothing" % text)
    if stale:
        out()

    failed = sum(1 for item in results if item[0] == "FAIL")
    out("summary: %d register pairs cross (%d failing, %d known open, %d allowed), %d stale entries, "
        "%d registers without reset, %d sampled inputs, %.1f s"
        % (len(results), failed, sum(1 for item in results if item[0] == "OPEN"),
           sum(1 for item in results if item[0] == "ALLOWED"), len(stale), check.unreset, check.sampled,
           time.time() - start))
    if failed or stale:
        out("result: FAIL")
        status = 1
    else:
        out("result: PASS")
    write_report(args.report, lines)
    return status


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
