#!/usr/bin/env python3
"""Check that no register that drives the enable, write, address, data or
mask pins of the track, steering and calibration tables clears at once on a
reset port, and that every register that does clear at once is at least a
given number of registers away from those pins, in the RTL or in a gate
netlist."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

TABLES = [
    ("u_track0", "ojai_sram_1p_256x64", "RM_IHPSG13_1P_256x64_c2_bm_bist"),
    ("u_track1", "ojai_sram_1p_256x64", "RM_IHPSG13_1P_256x64_c2_bm_bist"),
    ("u_steer", "ojai_sram_1p_512x64", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
    ("u_cal", "ojai_sram_1p_64x64", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
]
WRAPPER_PINS = ["enable", "write", "addr", "write_data", "write_mask"]
MACRO_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
MODE_PORTS = ["test_mode", "scan_en"]


class Unclassified(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', text):
        token = match.group(0)
        if token.startswith('"'):
            yield ("word", token[1:-1])
        elif token in "{}():;,":
            yield ("punct", token)
        else:
            yield ("word", token)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def statements(group):
        nonlocal position
        while position < len(tokens):
            kind, value = tokens[position]
            if (kind, value) == ("punct", "}"):
                position += 1
                return
            if kind != "word":
                raise Unclassified("%s: unexpected '%s' in group %s" % (path, value, group.kind))
            name = value
            position += 1
            following = tokens[position][1] if position < len(tokens) else None
            if following == ":":
                position += 1
                group.attributes[name] = tokens[position][1]
                position += 1
                if position < len(tokens) and tokens[position] == ("punct", ";"):
                    position += 1
            elif following == "(":
                position += 1
                arguments = []
                while tokens[position] != ("punct", ")"):
                    if tokens[position][0] == "word":
                        arguments.append(tokens[position][1])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == ("punct", "{"):
                    position += 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    statements(child)
                elif position < len(tokens) and tokens[position] == ("punct", ";"):
                    position += 1
            else:
                raise Unclassified("%s: cannot read statement '%s'" % (path, name))

    root = Group("file", [])
    statements(root)
    return root


def expression_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", expression or ""))


def parse_expression(text):
    """A Liberty function as a tree of ("pin", name), ("value", 0 or 1),
    ("not", a), ("and", a, b), ("or", a, b) and ("xor", a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        tree = both()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, both())
        return tree

    def both():
        tree = differ()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, differ())
        return tree

    def differ():
        tree = single()
        while peek() == "^":
            take()
            tree = ("xor", tree, single())
        return tree

    def single():
        token = take() if peek() is not None else None
        if token == "!":
            tree = ("not", single())
        elif token == "(":
            tree = either()
            if peek() != ")":
                raise Unclassified("expression '%s': unbalanced parentheses" % text)
            take()
        elif token in ("0", "1"):
            tree = ("value", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise Unclassified("expression '%s' does not read" % text)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = either()
    if position != len(tokens):
        raise Unclassified("expression '%s' does not read" % text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "value":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def assignments(names, known):
    free = sorted(name for name in names if known.get(name) is None)
    for number in range(1 << len(free)):
        values = dict(known)
        values.update((name, (number >> index) & 1) for index, name in enumerate(free))
        yield values


def constant_value(tree, names, known):
    if sum(1 for name in names if known.get(name) is None) > 10:
        return None
    found = {evaluate(tree, values) for values in assignments(names, known)}
    return found.pop() if len(found) == 1 else None


def depends_on(tree, names, known, name):
    for values in assignments(set(names) - {name}, known):
        if evaluate(tree, dict(values, **{name: 0})) != evaluate(tree, dict(values, **{name: 1})):
            return True
    return False


def timing_types(group):
    found = [timing.attributes.get("timing_type", "combinational") for timing in group.children("timing")]
    for pin in group.children("pin"):
        found += timing_types(pin)
    return found


def checked_on_clock(group):
    return any(kind.startswith(("setup_", "hold_")) for kind in timing_types(group))


def liberty_cell(cell):
    """The cell's pins with their directions and its role: combinational
    (each output with the inputs that its function names), a register
    (outputs, asynchronous inputs and a latch's data inputs), a clock gate,
    a clocked macro, or nothing at all."""
    pins = {}
    functions = {}
    expressions = {}
    edge_outputs = set()
    checked = set()
    clocks = set()
    for group in cell.children("pin") + cell.children("bus"):
        name = group.arguments[0] if group.arguments else None
        direction = group.attributes.get("direction")
        if name is None or direction is None:
            raise Unclassified("cell %s: pin %s without a direction" % (cell.arguments[0], name))
        pins[name] = direction
        if direction == "input" and checked_on_clock(group):
            checked.add(name)
        if direction == "input" and group.attributes.get("clock") == "true":
            clocks.add(name)
        if direction == "output":
            if "function" in group.attributes:
                functions[name] = expression_names(group.attributes["function"]) | expression_names(group.attributes.get("three_state"))
                if "three_state" not in group.attributes:
                    expressions[name] = parse_expression(group.attributes["function"])
            else:
                types = timing_types(group)
                if types and all(kind in ("rising_edge", "falling_edge") for kind in types):
                    edge_outputs.add(name)
    inputs = {name for name, direction in pins.items() if direction == "input"}
    outputs = {name for name, direction in pins.items() if direction == "output"}
    others = {name: direction for name, direction in pins.items() if direction not in ("input", "output", "internal")}
    description = {"pins": pins}
    storage = cell.children("ff") + cell.children("latch")

    if others:
        raise Unclassified("cell %s: %s" % (cell.arguments[0], ", ".join("%s pin %s" % (direction, name) for name, direction in sorted(others.items()))))
    if not outputs:
        description["role"] = "none"
    elif "clock_gating_integrated_cell" in cell.attributes:
        description.update(role="register", kind="clock gate", asynchronous=[], passing=sorted(inputs),
                           sampled=[], level=sorted(inputs), clocks=[])
    elif storage:
        if len(storage) != 1:
            raise Unclassified("cell %s: %d ff and latch groups" % (cell.arguments[0], len(storage)))
        state = storage[0]
        variables = set(state.arguments)
        for name in outputs:
            if name not in functions or not functions[name] <= variables:
                raise Unclassified("cell %s: output %s is not a plain register output" % (cell.arguments[0], name))
        asynchronous = expression_names(state.attributes.get("clear")) | expression_names(state.attributes.get("preset"))
        passing = expression_names(state.attributes.get("data_in")) if state.kind == "latch" else set()
        if not (asynchronous | passing) <= inputs:
            raise Unclassified("cell %s: clear or data names no input pin" % cell.arguments[0])
        if state.kind == "latch":
            description.update(role="register", kind="latch", asynchronous=sorted(asynchronous), passing=sorted(passing),
                               sampled=[], level=sorted(inputs), clocks=[])
        else:
            # an input that is neither clear, clock nor sampled counts as
            # passing straight to the output
            clocked_on = expression_names(state.attributes.get("clocked_on")) & inputs
            selected = expression_names(state.attributes.get("next_state"))
            if not selected <= inputs:
                raise Unclassified("cell %s: next_state names no input pin" % cell.arguments[0])
            sampled = (selected | checked | clocked_on) - asynchronous
            description.update(role="register", kind="flop", asynchronous=sorted(asynchronous), passing=[],
                               sampled=sorted(sampled - selected), level=sorted(inputs - sampled), clocks=sorted(clocked_on),
                               selected=sorted(selected), next_state=parse_expression(state.attributes["next_state"]))
    elif cell.children("statetable"):
        raise Unclassified("cell %s: state table without a clock gate" % cell.arguments[0])
    elif outputs <= edge_outputs:
        sampled = checked | clocks
        description.update(role="register", kind="macro", asynchronous=[], passing=[],
                           sampled=sorted(sampled), level=sorted(inputs - sampled), clocks=sorted(clocks))
    elif set(functions) == outputs:
        for name in outputs:
            if not functions[name] <= inputs:
                raise Unclassified("cell %s: output %s names no input pin" % (cell.arguments[0], name))
        description.update(role="combinational", functions=functions, expressions=expressions)
    else:
        raise Unclassified("cell %s: outputs %s have neither a function nor clocked arcs"
                           % (cell.arguments[0], sorted(outputs - set(functions) - edge_outputs)))
    return description


def read_libraries(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).children("library"):
            for cell in library.children("cell"):
                try:
                    cells[cell.arguments[0]] = liberty_cell(cell)
                except Unclassified as problem:
                    cells[cell.arguments[0]] = {"role": "unclassified", "problem": str(problem)}
    return cells


# Yosys

def run_yosys(script, work, log_name):
    log = os.path.join(work, log_name)
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-3000:])
        raise Unclassified("yosys failed (%s)" % log)


def instantiates_macro(path, macros):
    text = open(path).read()
    return any(re.search(r"\b%s\b" % re.escape(macro), text) for macro in macros)


# connectivity

def parameter(cell, name, default=0):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        return int(value, 2) if value and set(value) <= {"0", "1"} else default
    return value


BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
WHOLE = {"$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
         "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq",
         "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
         "$pow", "$alu", "$macc", "$macc_v2", "$lut", "$sop", "$lcu", "$fa", "$concat", "$slice"}
SILENT = {"$scopeinfo", "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$meminit",
          "$meminit_v2", "$memwr", "$memwr_v2", "$specify2", "$specify3", "$specrule"}
WORD_REGISTERS = {
    "$dff": [], "$dffe": [], "$sdff": [], "$sdffe": [], "$sdffce": [], "$ff": [],
    "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["AD", "ALOAD"], "$aldffe": ["AD", "ALOAD"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"],
}
WORD_LATCHES = {"$dlatch": [], "$adlatch": ["ARST"], "$dlatchsr": ["SET", "CLR"]}
GATE_REGISTERS = [
    (r"^\$_(DFF|DFFE)_[NP]+_$", []), (r"^\$_(DFF|DFFE)_[NP][NP][01][NP]?_$", ["R"]),
    (r"^\$_SDFF(E|CE)?_[NP01]+_$", []), (r"^\$_DFFSRE?_[NP]+_$", ["S", "R"]),
    (r"^\$_ALDFFE?_[NP]+_$", ["AD", "L"]), (r"^\$_FF_$", []),
]
GATE_LATCHES = [(r"^\$_DLATCH_[NP]_$", []), (r"^\$_DLATCH_[NP][NP][01]_$", ["R"]), (r"^\$_DLATCHSR_[NP]+_$", ["S", "R"])]
GATE_LOGIC = r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4|MUX4|MUX8|MUX16|TBUF)_$"


class Shared(list):
    pass


def net_bits(bits):
    return [bit for bit in bits if not isinstance(bit, str)]


class Register:
    """A register's inputs by how they reach its output: the clear and
    preset, a latch's data input, the inputs that are sampled on a clock edge
    (clock pins included, since a clock gate's enable acts through them), and
    the inputs that reach the output between edges."""

    def __init__(self, name, kind, asynchronous=(), passing=(), sampled=(), level=(), clocks=()):
        self.name = name
        self.kind = kind
        self.asynchronous = net_bits(asynchronous)
        self.passing = net_bits(passing)
        self.sampled = net_bits(sampled)
        self.level = net_bits(level)
        self.clocks = net_bits(clocks)
        self.outputs = []
        self.next_state = None

    def counts(self):
        return self.kind in ("flop", "macro", "memory")


class Design:
    def __init__(self, module):
        self.module = module
        self.driver = {}
        self.problems = []
        self.constants = {}
        self.functions = {}
        self.modes = set()
        self.mode_values = {}
        self.selected = {}
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    number = offset + (width - 1 - index if net.get("upto") else index)
                    self.names[bit].append((net.get("hide_name", 0), name, number, width))
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.drive(bit, ("port", name))
                elif port["direction"] != "output":
                    self.drive(bit, ("other port", name))

    def problem(self, text):
        self.problems.append(text)

    def constant(self, bit):
        if isinstance(bit, str):
            return True
        if bit not in self.constants:
            self.constants[bit] = False
            source = self.driver.get(bit)
            if source and source[0] == "constant":
                self.constants[bit] = True
            elif source and source[0] == "logic":
                self.constants[bit] = all(self.constant(input_bit) for input_bit in source[1])
        return self.constants[bit]

    def drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            self.problem("net %s has two drivers" % self.net_name(bit))
            return
        self.driver[bit] = source

    def net_name(self, bit):
        public = sorted((name.count("."), name, number, width) for hidden, name, number, width in self.names.get(bit, []) if not hidden)
        if not public:
            return "net %s" % bit
        depth, name, number, width = public[-1]
        return name if width == 1 else "%s[%d]" % (name, number)

    def register_name(self, cell_name, bit, vector):
        # read_slang names a process's register after its variable, and
        # synthesis keeps a register's name ahead of a $_..._ suffix
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
        elif not cell_name.startswith("$"):
            name = cell_name.split("$", 1)[0]
        else:
            return self.net_name(bit)
        if not vector:
            return name
        for hidden, net, number, width in self.names.get(bit, []):
            if net == name:
                return name if width == 1 else "%s[%d]" % (name, number)
        return self.net_name(bit)

    def add_word_register(self, cell_name, kind, outputs, **ports):
        """One register for each output bit. Each argument of ports lists
        the bits of a cell's ports, and a port as wide as the output gives
        each register its own bit unless it is Shared."""
        width = len(outputs)
        for index, bit in enumerate(outputs):
            if not isinstance(bit, str):
                name = self.register_name(cell_name, bit, True)
                inputs = {role: [input_bit for port in bits for input_bit in (port[index:index + 1] if len(port) == width and not isinstance(port, Shared) else port)]
                          for role, bits in ports.items()}
                register = Register(name, kind, **inputs)
                register.outputs = [bit]
                self.drive(bit, ("register", register))

    def add_cell_register(self, cell_name, kind, outputs, asynchronous, passing, sampled=(), level=(), clocks=(), next_state=None):
        named = net_bits(outputs)
        if named:
            register = Register(self.register_name(cell_name, named[0], False), kind, asynchronous, passing, sampled, level, clocks)
            register.outputs = named
            register.next_state = next_state
            for bit in named:
                self.drive(bit, ("register", register))

    def mode_value(self, bit):
        """A net's value in the functional mode, where every mode port is
        0, or None where it is not constant there."""
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.mode_values:
            return self.mode_values[bit]
        self.mode_values[bit] = None
        source = self.driver.get(bit)
        value = None
        if source is None:
            pass
        elif source[0] == "port" and source[1] in self.modes:
            value = 0
        elif source[0] == "constant":
            value = source[2]
        elif bit in self.functions:
            tree, pins = self.functions[bit]
            value = constant_value(tree, pins, {pin: self.mode_value(input_bit) for pin, input_bit in pins.items()})
        self.mode_values[bit] = value
        return value

    def sampled_inputs(self, register):
        """The sampled inputs, without those that the next state ignores
        in the functional mode (a scan flop's scan data)."""
        if register.next_state is None:
            return register.sampled
        if id(register) not in self.selected:
            tree, pins = register.next_state
            known = {pin: self.mode_value(bit) for pin, bit in pins.items()}
            self.selected[id(register)] = register.sampled + [bit for pin, bit in sorted(pins.items())
                                                              if known[pin] is None and depends_on(tree, pins, known, pin)]
        return self.selected[id(register)]

    def add_logic(self, output, inputs):
        self.drive(output, ("logic", [bit for bit in inputs if not isinstance(bit, str)]))


def bits_of(cell, port):
    return cell["connections"].get(port, [])


def extended(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    if signed and bits:
        return [bits[-1]]
    return []


def word_cell(design, name, cell, wrappers, memories):
    kind = cell["type"]
    connections = cell["connections"]
    directions = cell.get("port_directions")
    if kind in SILENT:
        return
    if kind in WORD_REGISTERS or kind in WORD_LATCHES or any(re.match(pattern, kind) for pattern, _ in GATE_REGISTERS + GATE_LATCHES):
        latch = kind in WORD_LATCHES or any(re.match(pattern, kind) for pattern, _ in GATE_LATCHES)
        pins = WORD_REGISTERS.get(kind, WORD_LATCHES.get(kind))
        if pins is None:
            pins = next(pins for pattern, pins in GATE_REGISTERS + GATE_LATCHES if re.match(pattern, kind))
        if not directions:
            raise Unclassified("%s (%s) has no port directions" % (name, kind))
        inputs = [port for port in connections if directions.get(port) == "input"]
        asynchronous = [bits_of(cell, pin) for pin in pins]
        if latch:
            design.add_word_register(name, "latch", bits_of(cell, "Q"), asynchronous=asynchronous, passing=[bits_of(cell, "D")],
                                     level=[bits_of(cell, port) for port in inputs])
        else:
            design.add_word_register(name, "flop", bits_of(cell, "Q"), asynchronous=asynchronous,
                                     sampled=[bits_of(cell, port) for port in inputs if port not in pins],
                                     clocks=[bits_of(cell, port) for port in ("CLK", "C")])
        return
    if kind in ("$memrd", "$memrd_v2"):
        memory = cell["parameters"].get("MEMID", "?")
        contents = [[("memory", memory)]] if memory in memories else []
        if parameter(cell, "CLK_ENABLE"):
            shared = [bits_of(cell, port) for port in ("ADDR", "EN", "SRST", "CLK")]
            design.add_word_register(name, "flop", bits_of(cell, "DATA"), asynchronous=[bits_of(cell, "ARST")],
                                     sampled=[Shared(bit for port in shared for bit in port)] + contents,
                                     clocks=[bits_of(cell, "CLK")])
            return
        inputs = bits_of(cell, "ADDR") + bits_of(cell, "EN") + [bit for port in contents for bit in port]
        for bit in bits_of(cell, "DATA"):
            design.add_logic(bit, inputs)
        return
    if kind in wrappers:
        if not directions:
            raise Unclassified("%s (%s) has no port directions" % (name, kind))
        outputs = [bit for port, bits in connections.items() if directions.get(port) == "output" for bit in bits]
        inputs = [bit for port, bits in connections.items() if directions.get(port) == "input" for bit in bits]
        design.add_cell_register(name, "macro", outputs, [], [], sampled=inputs)
        return
    if not kind.startswith("$"):
        raise Unclassified("%s: unknown cell type %s" % (name, kind))
    if not directions:
        raise Unclassified("%s (%s) has no port directions" % (name, kind))
    signed_a = parameter(cell, "A_SIGNED")
    signed_b = parameter(cell, "B_SIGNED")
    a, b, s, y = bits_of(cell, "A"), bits_of(cell, "B"), bits_of(cell, "S"), bits_of(cell, "Y")
    if kind in BITWISE:
        for index, bit in enumerate(y):
            design.add_logic(bit, extended(a, index, signed_a) + extended(b, index, signed_b))
    elif kind in ("$mux", "$tribuf"):
        select = s if kind == "$mux" else bits_of(cell, "EN")
        for index, bit in enumerate(y):
            design.add_logic(bit, a[index:index + 1] + b[index:index + 1] + select)
    elif kind == "$bwmux":
        for index, bit in enumerate(y):
            design.add_logic(bit, a[index:index + 1] + b[index:index + 1] + s[index:index + 1])
    elif kind == "$pmux":
        width = len(y)
        for index, bit in enumerate(y):
            design.add_logic(bit, a[index:index + 1] + b[index::width] + s)
    elif kind == "$bmux":
        width = len(y)
        for index, bit in enumerate(y):
            design.add_logic(bit, a[index::width] + s)
    elif kind == "$demux":
        width = len(a)
        for index, bit in enumerate(y):
            design.add_logic(bit, a[index % width:index % width + 1] + s)
    elif kind in WHOLE or re.match(GATE_LOGIC, kind):
        inputs = [bit for port, bits in connections.items() if directions.get(port) == "input" for bit in bits]
        for port, bits in connections.items():
            if directions.get(port) == "output":
                for bit in bits:
                    design.add_logic(bit, inputs)
            elif directions.get(port) != "input":
                raise Unclassified("%s (%s): port %s has no direction" % (name, kind, port))
    else:
        raise Unclassified("%s: unknown cell type %s" % (name, kind))


def library_cell(design, name, cell, library):
    kind = cell["type"]
    if kind not in library:
        raise Unclassified("%s: cell %s is in no Liberty file" % (name, kind))
    description = library[kind]
    if description["role"] == "unclassified":
        raise Unclassified("%s: %s" % (name, description["problem"]))
    connections = cell["connections"]
    pins = description["pins"]
    for port in connections:
        if pins.get(port) not in ("input", "output"):
            raise Unclassified("%s: pin %s of %s has no direction in its Liberty view" % (name, port, kind))
    if description["role"] == "none":
        return
    if description["role"] == "register":
        outputs = [bit for port, bits in connections.items() if pins[port] == "output" for bit in bits]
        for port in description["asynchronous"] + description["passing"]:
            if port not in connections:
                raise Unclassified("%s: pin %s of %s is not connected" % (name, port, kind))
        inputs = {role: [bit for port in description[role] for bit in connections.get(port, [])]
                  for role in ("asynchronous", "passing", "sampled", "level", "clocks")}
        next_state = None
        if "next_state" in description:
            for port in description["selected"]:
                if len(connections.get(port, [])) != 1:
                    raise Unclassified("%s: pin %s of %s is not connected" % (name, port, kind))
            next_state = (description["next_state"], {port: connections[port][0] for port in description["selected"]})
        design.add_cell_register(name, description["kind"], outputs, next_state=next_state, **inputs)
        return
    for port, used in description["functions"].items():
        inputs = []
        for pin in used:
            if pin not in connections:
                raise Unclassified("%s: input %s of %s is not connected" % (name, pin, kind))
            inputs += connections[pin]
        for bit in connections.get(port, []):
            if used:
                design.add_logic(bit, inputs)
                if port in description["expressions"] and all(len(connections[pin]) == 1 for pin in used):
                    design.functions[bit] = (description["expressions"][port], {pin: connections[pin][0] for pin in used})
            elif not isinstance(bit, str):
                # a tie cell: its output is a constant
                expression = description["expressions"].get(port)
                design.drive(bit, ("constant", kind, evaluate(expression, {}) if expression else None))


def build(module, wrappers=(), library=None):
    design = Design(module)
    writes = collections.defaultdict(list)
    for cell in module["cells"].values():
        if cell["type"] in ("$memwr", "$memwr_v2"):
            writes[cell["parameters"].get("MEMID")] += [bit for port in ("ADDR", "DATA", "EN", "CLK") for bit in bits_of(cell, port)]
    memories = set(writes)
    for memory, inputs in writes.items():
        register = Register("memory %s" % memory, "memory", [], [], sampled=inputs)
        register.outputs = [("memory", memory)]
        design.driver[("memory", memory)] = ("register", register)
    for name, cell in module["cells"].items():
        try:
            if library is None:
                word_cell(design, name, cell, set(wrappers), memories)
            else:
                library_cell(design, name, cell, library)
        except Unclassified as problem:
            design.problem(str(problem))
    return design


# tracing

def table_pins(design, pin_names, by_macro):
    cells = design.module["cells"]
    groups = collections.OrderedDict()
    for instance, wrapper, macro in TABLES:
        if by_macro:
            found = [name for name, cell in cells.items() if cell["type"] == macro and (name == instance or name.startswith(instance + "."))]
        else:
            found = [name for name, cell in cells.items() if cell["type"] == wrapper and name == instance]
        if len(found) != 1:
            design.problem("table %s: %d instances of %s found" % (instance, len(found), macro if by_macro else wrapper))
            continue
        cell = cells[found[0]]
        directions = cell.get("port_directions", {})
        for pin in pin_names:
            bits = cell["connections"].get(pin, [])
            if not bits:
                design.problem("table %s: pin %s not found or not connected" % (instance, pin))
            elif directions.get(pin) != "input":
                design.problem("table %s: pin %s is no input" % (instance, pin))
            else:
                groups["%s.%s" % (instance, pin)] = bits
    if not groups:
        design.problem("no table pins to trace")
    return groups


def data_cone(design, bits):
    registers = set()
    seen = set()
    stack = [bit for bit in bits if not isinstance(bit, str)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = design.driver.get(bit)
        if source is None:
            design.problem("undriven net %s in the cone of the table pins" % design.net_name(bit))
        elif source[0] == "logic":
            stack.extend(source[1])
        elif source[0] == "register":
            registers.add(source[1])
        elif source[0] == "other port":
            design.problem("bidirectional port %s in the cone of the table pins" % source[1])
    return registers


def clear_cone(design, bits, mode_ports):
    """What a clear comes from: the ports that reach it unclocked, through
    logic and through the clear of any register on the way (whose output
    follows its clear at once) or the data input of a latch; the registers
    passed so; and the clocked registers and mode ports where it ends."""
    ports = set()
    through = set()
    ends = set()
    modes = set()
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen or design.constant(bit):
            continue
        seen.add(bit)
        source = design.driver.get(bit)
        if source is None:
            design.problem("undriven net %s in a clear" % design.net_name(bit))
        elif source[0] == "logic":
            stack.extend(source[1])
        elif source[0] == "register":
            register = source[1]
            inputs = [input_bit for input_bit in register.asynchronous + register.passing if not design.constant(input_bit)]
            if inputs:
                through.add(register.name)
                stack.extend(inputs)
            else:
                ends.add(register.name)
        elif source[0] == "port":
            if source[1] in mode_ports:
                modes.add(source[1])
            else:
                ports.add(source[1])
        elif source[0] == "other port":
            design.problem("bidirectional port %s in a clear" % source[1])
    return ports, through, ends, modes


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def registers_of(design):
    found = {}
    for source in design.driver.values():
        if source[0] == "register":
            found[id(source[1])] = source[1]
    return sorted(found.values(), key=lambda register: register.name)


def distances(design, groups):
    """For each net, the least number of flops, macros and memories between
    it and the table pins, and its next step towards them. A register's
    sampled inputs add it to the count, its clear and a latch's inputs do
    not."""
    distance = {}
    step = {}
    queue = collections.deque()

    def reach(bit, value, towards, counted):
        if design.constant(bit) or value >= distance.get(bit, value + 1):
            return
        distance[bit] = value
        step[bit] = (towards, counted)
        if counted:
            queue.append((value, bit))
        else:
            queue.appendleft((value, bit))

    for group, bits in groups.items():
        for bit in net_bits(bits):
            reach(bit, 0, group, None)
    while queue:
        value, bit = queue.popleft()
        if value > distance[bit]:
            continue
        source = design.driver.get(bit)
        if source is None:
            design.problem("undriven net %s in the fan-in of the table pins" % design.net_name(bit))
        elif source[0] == "logic":
            for input_bit in source[1]:
                reach(input_bit, value, bit, None)
        elif source[0] == "register":
            register = source[1]
            for input_bit in register.asynchronous + register.passing + register.level:
                reach(input_bit, value, bit, None)
            for input_bit in design.sampled_inputs(register):
                if register.counts():
                    reach(input_bit, value + 1, bit, register)
                else:
                    reach(input_bit, value, bit, None)
        elif source[0] == "other port":
            design.problem("bidirectional port %s in the fan-in of the table pins" % source[1])
    return distance, step


def check_clocks(design, registers):
    """A register clocked from the output of another flop would change
    between that flop's edges, so the count would not hold for it. Clock
    gates and ports are the only sources accepted."""
    sources = {}

    def clock_sources(bit):
        if bit in sources:
            return sources[bit]
        sources[bit] = set()
        source = design.driver.get(bit)
        found = set()
        if source is None:
            design.problem("undriven clock net %s" % design.net_name(bit))
        elif source[0] == "logic":
            for input_bit in source[1]:
                if not design.constant(input_bit):
                    found |= clock_sources(input_bit)
        elif source[0] == "register" and source[1].counts():
            found.add(source[1].name)
        sources[bit] = found
        return found

    for register in registers:
        for bit in register.clocks:
            for name in sorted(clock_sources(bit)):
                design.problem("the clock of %s comes from register %s" % (register.name, name))


def path_to_tables(design, step, bit):
    names = []
    while not isinstance(bit, str):
        bit, counted = step[bit]
        if counted is not None and base_name(counted.name) not in names[-1:]:
            names.append(base_name(counted.name))
    return names + [bit]


def check_depth(design, groups, reset_ports, mode_ports, cones, least, domain_reset, synchroniser):
    """Every register whose clear reaches a port unclocked, with its
    distance to the table pins. The rule holds for clears from the tables'
    own reset port, which clears the domain a fixed number of edges later.
    The domain's reset synchroniser launches that clear and is listed
    apart, and so are clears from the other reset ports, whose domains
    reach the tables only through their synchronisers."""
    distance, step = distances(design, groups)
    registers = registers_of(design)
    check_clocks(design, [register for register in registers if any(bit in distance for bit in register.outputs)])

    rows = collections.OrderedDict()
    for register in registers:
        start = tuple(sorted(bit for bit in register.asynchronous if not design.constant(bit)))
        if not start:
            continue
        if start not in cones:
            cones[start] = clear_cone(design, start, mode_ports)
        ports = cones[start][0]
        if not ports:
            continue
        row = rows.setdefault(base_name(register.name), {"bits": 0, "kind": register.kind, "ports": set(), "depth": None, "path": [],
                                                          "synchroniser": register.name.startswith(synchroniser + ".")})
        row["bits"] += 1
        row["ports"] |= ports
        reached = [bit for bit in register.outputs if bit in distance]
        if reached:
            bit = min(reached, key=lambda bit: distance[bit])
            if row["depth"] is None or distance[bit] < row["depth"]:
                row["depth"] = distance[bit]
                row["path"] = [base_name(register.name)] + path_to_tables(design, step, bit)

    # a port that is neither a reset nor a mode port is judged as well
    other_resets = set(reset_ports) - {domain_reset}
    judged = collections.OrderedDict((name, row) for name, row in rows.items()
                                     if not row["synchroniser"] and not row["ports"] <= other_resets)
    apart = [(name, row) for name, row in rows.items() if name not in judged]
    short = [name for name, row in judged.items() if row["depth"] is not None and row["depth"] < least]

    def line(name, row):
        if row["depth"] is None:
            depth, path = "-", "does not reach the table pins"
        else:
            depth, path = str(row["depth"]), " > ".join(row["path"])
        return "  %-32s %4d  %-6s  %-24s %5s  %s" % (name, row["bits"], row["kind"], " ".join(sorted(row["ports"])), depth, path)

    print("registers with an unclocked clear from %s: %d (%d bits), each at least %d registers from the table pins"
          % (domain_reset, len(judged), sum(row["bits"] for row in judged.values()), least))
    print("  %-32s %4s  %-6s  %-24s %5s  %s" % ("register", "bits", "kind", "clear from", "depth", "shortest path"))
    for name, row in judged.items():
        print(line(name, row))
    if apart:
        print("registers with an unclocked clear, not judged (%s and clears from %s only): %d (%d bits)"
              % (synchroniser, " ".join(sorted(other_resets)) or "no other port", len(apart), sum(row["bits"] for _, row in apart)))
        for name, row in apart:
            print(line(name, row))
    if short:
        print("registers with an unclocked clear fewer than %d registers from the table pins:" % least)
        for name in short:
            print(line(name, judged[name]))
    return short


def check(design, groups, reset_ports, mode_ports, verbose, depth):
    design.modes = set(mode_ports)
    reaching = collections.defaultdict(set)
    for group, bits in groups.items():
        for register in data_cone(design, bits):
            reaching[register].add(group)

    cones = {}
    rows = collections.OrderedDict()
    for register in sorted(reaching, key=lambda r: r.name):
        start = tuple(sorted(bit for bit in register.asynchronous if not design.constant(bit)))
        if start not in cones:
            cones[start] = clear_cone(design, start, mode_ports)
        ports, through, ends, modes = cones[start]
        row = rows.setdefault(base_name(register.name), {"bits": 0, "cleared": 0, "kind": register.kind, "pins": set(),
                                                          "ports": set(), "through": set(), "ends": set(), "modes": set()})
        row["bits"] += 1
        row["cleared"] += 1 if start else 0
        row["pins"] |= reaching[register]
        row["ports"] |= ports
        row["through"] |= through
        row["ends"] |= ends
        row["modes"] |= modes

    for name, row in rows.items():
        for port in sorted(row["ports"] - set(reset_ports)):
            design.problem("the clear of %s comes from port %s, neither a reset nor a mode port" % (name, port))
    failing = [(name, row) for name, row in rows.items() if row["ports"] & set(reset_ports)]
    cleared = [row for row in rows.values() if row["cleared"]]
    print("table pins: %d, %d bits" % (len(groups), sum(len(bits) for bits in groups.values())))
    print("registers reaching the table pins: %d (%d bits), with a clear: %d (%d bits)"
          % (len(rows), sum(row["bits"] for row in rows.values()), len(cleared), sum(row["cleared"] for row in cleared)))

    def clear_text(row):
        if not row["cleared"]:
            return "none"
        if row["ports"]:
            return " ".join(sorted(row["ports"])) + " through " + " ".join(sorted(row["through"]) or ["logic"])
        return " ".join(sorted(row["ends"]) + sorted(row["modes"])) or "constant"

    def pin_text(row):
        by_table = collections.defaultdict(list)
        for group in row["pins"]:
            table, pin = group.split(".", 1)
            by_table[table].append(pin)
        return " ".join("%s.%s" % (table, pins[0] if len(pins) == 1 else "{%s}" % ",".join(sorted(pins)))
                        for table, pins in sorted(by_table.items()))

    def line(name, row):
        return "  %-32s %4d  %-6s  %-45s  %s" % (name, row["bits"], row["kind"], clear_text(row), pin_text(row))

    if verbose:
        print("registers reaching the table pins (name, bits, kind, clear from, pins):")
        for name, row in rows.items():
            print(line(name, row))
    if failing:
        print("registers with a clear from a reset port:")
        for name, row in failing:
            print(line(name, row))

    short = check_depth(design, groups, reset_ports, mode_ports, cones, **depth)
    for problem in design.problems[:20]:
        print("unclassified: %s" % problem)
    if len(design.problems) > 20:
        print("unclassified: %d more" % (len(design.problems) - 20))
    if failing or short or design.problems:
        reasons = []
        if failing:
            ports = set().union(*(row["ports"] & set(reset_ports) for _, row in failing))
            reasons.append("%d registers with a clear from %s" % (len(failing), " ".join(sorted(ports))))
        if short:
            reasons.append("%d registers with an unclocked clear fewer than %d registers from the tables" % (len(short), depth["least"]))
        if design.problems:
            reasons.append("%d unclassified" % len(design.problems))
        print("table_reset_check: FAIL (%s)" % ", ".join(reasons))
        return 1
    print("table_reset_check: PASS")
    return 0


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["rtl", "netlist"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True, help="folder of the Yosys script, log and JSON")
    parser.add_argument("--rtl", nargs="+", help="RTL files, by default those of the design description")
    parser.add_argument("--cell-model", action="append", default=[], help="Verilog model of a kit cell that the RTL instantiates")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--mode-port", action="append", default=None, help="static mode ports (test_mode and scan_en)")
    parser.add_argument("--verbose", action="store_true", help="list every register that reaches the pins")
    parser.add_argument("--min-depth", type=int, default=3,
                        help="least number of registers between a register with an unclocked clear and the table pins")
    parser.add_argument("--domain-reset", help="reset port of the tables' domain, by default the design's first reset")
    parser.add_argument("--synchroniser", default="u_reset_sync_dsp", help="instance of the domain's reset synchroniser")
    args = parser.parse_args()

    design_description = json.load(open(args.design))
    top = design_description["top"]
    reset_ports = [design_description["reset"]["port"]] + [reset["port"] for reset in design_description.get("more_resets", [])]
    mode_ports = args.mode_port or MODE_PORTS
    macros = design_description["macros"]
    os.makedirs(args.work, exist_ok=True)
    json_file = os.path.join(args.work, "%s.json" % args.mode)
    print("table_reset_check: %s of %s, reset ports %s, mode ports %s" % (args.mode, top, " ".join(reset_ports), " ".join(mode_ports)))

    try:
        if args.mode == "rtl":
            files = args.rtl or design_description["files"]
            for path in files + args.cell_model:
                if not os.path.isfile(path):
                    raise Unclassified("no file %s" % path)
            wrapper_files = [path for path in files if instantiates_macro(path, macros)]
            sources = [path for path in files if path not in wrapper_files]
            script = "read_verilog -lib %s; " % " ".join(wrapper_files)
            if args.cell_model:
                script += "read_verilog %s; " % " ".join(args.cell_model)
            script += "read_slang %s --top %s; hierarchy -top %s; proc; flatten; write_json %s" % (" ".join(sources), top, top, json_file)
            print("rtl: %d files, %d read as blackboxes" % (len(files), len(wrapper_files)))
            run_yosys(script, args.work, "yosys_rtl.log")
            module = json.load(open(json_file))["modules"][top]
            wrappers = {name for name, body in json.load(open(json_file))["modules"].items() if body.get("attributes", {}).get("blackbox")}
            design = build(module, wrappers=wrappers)
            pin_names, by_macro = WRAPPER_PINS, False
        else:
            if not args.netlist or not os.path.isfile(args.netlist or ""):
                raise Unclassified("no netlist %s" % args.netlist)
            liberty = args.liberty
            if not liberty:
                kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
                liberty = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
                liberty += [os.path.join(kit, "sg13g2_sram", "lib", "%s_slow_1p08V_125C.lib" % macro) for macro in macros]
            for path in liberty:
                if not os.path.isfile(path):
                    raise Unclassified("no Liberty file %s" % path)
            library = read_libraries(liberty)
            script = "".join("read_liberty -lib %s; " % path for path in liberty)
            script += "read_verilog %s; hierarchy -check -top %s; flatten; write_json %s" % (args.netlist, top, json_file)
            print("netlist: %s, %d cells in %d Liberty files" % (args.netlist, len(library), len(liberty)))
            run_yosys(script, args.work, "yosys_netlist.log")
            module = json.load(open(json_file))["modules"][top]
            design = build(module, library=library)
            pin_names, by_macro = MACRO_PINS, True
            for cell in module["cells"].values():
                cell.setdefault("port_directions", {})
                if cell["type"] in library and "pins" in library[cell["type"]]:
                    cell["port_directions"] = library[cell["type"]]["pins"]
    except (Unclassified, OSError, ValueError, KeyError, IndexError) as problem:
        print("unclassified: %s" % problem)
        print("table_reset_check: FAIL (could not read the design)")
        return 1

    groups = table_pins(design, pin_names, by_macro)
    depth = {"least": args.min_depth, "domain_reset": args.domain_reset or reset_ports[0], "synchroniser": args.synchroniser}
    return check(design, groups, reset_ports, mode_ports, args.verbose, depth)


if __name__ == "__main__":
    sys.exit(main())
