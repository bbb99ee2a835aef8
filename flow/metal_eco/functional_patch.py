#!/usr/bin/env python3
# Functional patch for a metal-only ECO

import argparse
import glob
import gzip
import math
import os
import random
import re
import subprocess
import sys
import tempfile
import time
import zlib

import numpy as np

FUNCTIONAL_HOLDS = {"scan_en": 0, "test_mode": 0}
SPARE_NAME = re.compile(r"^spare_c(\d+)_(.+)$")
REGISTER_SUFFIX = re.compile(r"\$.*$")
CLONE_SUFFIX = re.compile(r"_clone\d+$")


def say(message):
    print(f"functional_patch: {message}", flush=True)


def stop(message):
    print(f"functional_patch: FAIL: {message}", flush=True)
    sys.exit(1)


# Boolean expressions
# An expression is a tuple: ("var", name), ("const", 0 or 1), ("not", x), ("and", ...), ("or", ...),
# ("xor", a, b) or ("ite", select, then, else).

def parse_function(text):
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
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        factors = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_unary())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def expression_source(node):
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "ONES" if node[1] else "ZEROS"
    if kind == "not":
        return f"(~{expression_source(node[1])})"
    if kind == "ite":
        s, t, e = (expression_source(x) for x in node[1:])
        return f"(({s} & {t}) | (~{s} & {e}))"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(expression_source(x) for x in node[1:]) + ")"


def expression_smt(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {expression_smt(node[1], names)})"
    if kind == "ite":
        return "(ite " + " ".join(expression_smt(x, names) for x in node[1:]) + ")"
    return f"({kind} " + " ".join(expression_smt(x, names) for x in node[1:]) + ")"


def expression_variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            expression_variables(child, found)
    return found


def substitute(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1], node)
    if kind == "const":
        return node
    return (kind, *(substitute(x, values) for x in node[1:]))


def evaluate_constant(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate_constant(node[1], values)
    if kind == "ite":
        s = evaluate_constant(node[1], values)
        return evaluate_constant(node[2] if s else node[3], values)
    results = [evaluate_constant(x, values) for x in node[1:]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


# Liberty cell functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.next_state = None
        self.clocked_on = None
        self.state_names = None
        self.inverted = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        for line in text.splitlines():
            stripped = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch"):
                    cell.kind = kind
                    cell.state_names = [x.strip() for x in name.split(",")]
                elif cell is not None and kind == "memory":
                    cell.kind = "macro"
                elif cell is not None and kind == "statetable":
                    cell.kind = "icg" if cell.kind == "comb" else cell.kind
            elif cell is not None and stack:
                kind, name = stack[-1]
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                        pin = name
                        if key == "direction" and stack[-2][0] == "cell":
                            cell.directions[pin] = value
                        elif key == "function" and stack[-2][0] == "cell":
                            cell.functions[pin] = parse_function(value)
                    elif kind in ("ff", "latch"):
                        if key in ("next_state", "data_in"):
                            cell.next_state = parse_function(value)
                        elif key == "clocked_on":
                            cell.clocked_on = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.kind = "icg"
            opened = stripped.count("{") - (1 if group else 0)
            closed = stripped.count("}")
            for _ in range(max(0, opened)):
                stack.append(("", ""))
            for _ in range(closed):
                if stack:
                    kind, name = stack.pop()
                    if kind == "cell":
                        cell = None
    for cell in cells.values():
        if cell.kind == "comb":
            outputs = cell.outputs()
            if outputs and all(pin not in cell.functions for pin in outputs):
                cell.kind = "macro"
            elif outputs and all(cell.functions.get(pin, ("var", ""))[0] == "const" for pin in outputs):
                cell.kind = "tie"
        if cell.kind == "ff":
            values = {name: 0 for name in expression_variables(cell.next_state, set())}
            values["D"] = 1
            cell.inverted = evaluate_constant(cell.next_state, values) == 0
    return cells


def library_files(flow_home, extra):
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("LVT", "SLVT", "RVT"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")))
            paths.extend(found[:1])
    paths.extend(sorted(glob.glob(os.path.join(lib_dir, "fakeram_*.lib"))))
    paths.extend(extra)
    if not paths:
        stop(f"no Liberty files under {lib_dir}")
    return paths


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def odb_name(escaped):
    return escaped.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = []
        for match in TOKEN.finditer(text + " "):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                tokens.append(("id", odb_name(escaped)))
            elif word is not None:
                tokens.append(("kw" if word in ("module", "endmodule", "input", "output", "inout", "wire",
                                                "assign", "reg") else "id", word))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("p", other))
        self.tokens = tokens
        self.position = 0
        self.expect("kw", "module")
        self.take()
        if self.peek() == ("p", "("):
            while self.take() != ("p", ")"):
                pass
        self.expect("p", ";")
        while True:
            kind, value = self.take()
            if kind == "kw" and value == "endmodule":
                break
            if kind == "kw" and value in ("input", "output", "inout", "wire", "reg"):
                self.declaration(value)
            elif kind == "kw" and value == "assign":
                left = self.reference()
                self.expect("p", "=")
                right = self.reference()
                self.expect("p", ";")
                for a, b in zip(left, right):
                    self.assigns.append((a, b))
            elif kind == "id":
                self.instance(value)
            else:
                stop(f"{path}: unexpected {value!r}")
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, kind, value):
        token = self.take()
        if token != (kind, value):
            stop(f"{self.path}: expected {value!r}, found {token[1]!r}")

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == ("p", "["):
            self.take()
            msb = int(self.take()[1])
            self.expect("p", ":")
            lsb = int(self.take()[1])
            self.expect("p", "]")
        while True:
            name = self.take()[1]
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.port_order.append(name)
                for bit in self.bits(name):
                    self.ports[bit] = kind
            separator = self.take()
            if separator == ("p", ";"):
                break

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def reference(self):
        token = self.take()
        if token == ("p", "{"):
            items = []
            while True:
                items.extend(self.reference())
                separator = self.take()
                if separator == ("p", "}"):
                    return items
        if token[0] == "num":
            width, value = parse_constant(token[1])
            return [f"<const{(value >> i) & 1}>" for i in range(width - 1, -1, -1)]
        name = token[1]
        if self.peek() == ("p", "["):
            self.take()
            msb = int(self.take()[1])
            if self.peek() == ("p", ":"):
                self.take()
                lsb = int(self.take()[1])
                self.expect("p", "]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.expect("p", "]")
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def instance(self, master):
        name = self.take()[1]
        self.expect("p", "(")
        connections = {}
        while True:
            token = self.take()
            if token == ("p", ")"):
                break
            if token == ("p", ","):
                continue
            pin = self.take()[1]
            self.expect("p", "(")
            if self.peek() == ("p", ")"):
                self.take()
                continue
            nets = self.reference()
            self.expect("p", ")")
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        self.expect("p", ";")
        if connections:
            self.instances.append((name, master, connections))


def parse_constant(text):
    if "'" not in text:
        return 32, int(text)
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0")
    return int(width), int(digits, base)


def register_key(name):
    return REGISTER_SUFFIX.sub("", CLONE_SUFFIX.sub("", name))


# Functional model of a netlist
# Every net gets a row of the signature matrix. Registers, macro outputs, latches and input ports are cut
# points, each a variable; the scan and test ports are held at their functional values.

class Model:
    def __init__(self, netlist, cells, side):
        self.side = side
        self.netlist = netlist
        self.cells = cells
        self.instances = {}
        self.net_driver = {}
        self.net_loads = {}
        self.registers = {}
        self.macro_inputs = {}
        self.clock_nets = set()
        for name, master, connections in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                stop(f"{netlist.path}: no Liberty cell for {master} ({name})")
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if self.direction(cell, pin) == "output":
                    if net in self.net_driver and not net.startswith("<const"):
                        stop(f"{netlist.path}: net {net} has two drivers")
                    self.net_driver[net] = ("cell", name, pin)
                else:
                    self.net_loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.net_driver[port] = ("port", port)
            else:
                self.net_loads.setdefault(port, []).append(("<port>", port))
        for left, right in netlist.assigns:
            self.net_driver[left] = ("assign", right)
            self.net_loads.setdefault(right, []).append(("<assign>", left))
        self.net_driver["<const0>"] = ("const", 0)
        self.net_driver["<const1>"] = ("const", 1)
        self.name_cut_points()

    @staticmethod
    def direction(cell, pin):
        return cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))

    def name_cut_points(self):
        # Register outputs are expressions of the register's variable, which holds the captured D
        self.cut = {}
        for name, (master, connections) in self.instances.items():
            cell = self.cells[master]
            if cell.kind == "ff":
                key = register_key(name)
                self.registers.setdefault(key, []).append(name)
                variable = ("var", f"@reg:{key}")
                state = ("not", variable) if cell.inverted else variable
                for pin in cell.outputs():
                    if pin in connections:
                        values = {cell.state_names[0]: state, cell.state_names[1]: ("not", state)}
                        self.cut[connections[pin]] = substitute(cell.functions[pin], values)
            elif cell.kind in ("macro", "latch"):
                prefix = "mac" if cell.kind == "macro" else "lat"
                for pin, net in connections.items():
                    direction = self.direction(cell, pin)
                    if direction == "output":
                        self.cut[net] = ("var", f"@{prefix}:{name}:{pin}")
                    elif cell.kind == "macro" and pin.split("[")[0] != "clk":
                        self.macro_inputs[f"{name}:{pin}"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.cut[port] = ("var", f"@port:{port}")

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def trace_clock(self, net):
        # Follow a clock pin back through buffers, inverters and clock gates to its port
        enables = []
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            self.clock_nets.add(net)
            driver = self.net_driver.get(net)
            if driver is None or driver[0] == "const":
                return None, inverted, enables
            if driver[0] == "port":
                return driver[1], inverted, enables
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            cell = self.cell_of(instance)
            connections = self.instances[instance][1]
            if cell.kind == "icg":
                enables.append([connections.get(pin) for pin in cell.inputs() if pin != "CLK"])
                net = connections.get("CLK")
                continue
            inputs = cell.inputs()
            function = cell.functions.get(driver[2])
            if cell.kind != "comb" or len(inputs) != 1 or function is None:
                return None, inverted, enables
            if function[0] == "not":
                inverted = not inverted
            net = connections.get(inputs[0])
        return None, inverted, enables

    def fanin(self, net):
        if net in self.cut:
            return []
        driver = self.net_driver.get(net)
        if driver is None or driver[0] in ("const", "port"):
            return []
        if driver[0] == "assign":
            return [driver[1]]
        master, connections = self.instances[driver[1]]
        cell = self.cells[master]
        if cell.kind != "comb":
            return []
        function = cell.functions[driver[2]]
        return [connections[pin] for pin in sorted(expression_variables(function, set())) if pin in connections]

    def node_expression(self, net):
        # The function of a net over its fanin nets; cut variables are named with a leading @
        if net in self.cut:
            return self.cut[net]
        driver = self.net_driver.get(net)
        if driver is None:
            return ("const", 0)
        if driver[0] == "const":
            return ("const", driver[1])
        if driver[0] == "assign":
            return ("var", driver[1])
        master, connections = self.instances[driver[1]]
        cell = self.cells[master]
        if cell.kind == "tie":
            return cell.functions[driver[2]]
        if cell.kind != "comb":
            return ("const", 0)
        function = cell.functions[driver[2]]
        values = {pin: ("var", connections[pin]) if pin in connections else ("const", 0)
                  for pin in expression_variables(function, set())}
        return substitute(function, values)

    def level(self):
        nets = sorted(set(self.net_driver) | set(self.net_loads) | set(self.cut))
        self.net_index = {net: i for i, net in enumerate(nets)}
        self.nets = nets
        order = []
        state = {}
        for net in nets:
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    if state.get(current) != 2:
                        state[current] = 2
                        order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                state[current] = 1
                stack.append((current, True))
                for source in self.fanin(current):
                    if state.get(source) == 1:
                        stop(f"{self.netlist.path}: combinational loop through {source}")
                    if state.get(source) != 2:
                        stack.append((source, False))
        self.order = order

    def evaluate(self, stimulus, alias):
        # Simulate every net on the stimulus words
        words = stimulus.words
        self.words = words
        self.ones = np.full(words, ALL_ONES)
        zeros = np.zeros(words, dtype=np.uint64)
        rows = np.zeros((len(self.nets), words), dtype=np.uint64)
        compiled = {}
        index_of = self.net_index
        for net in self.order:
            expression = self.node_expression(net)
            key = expression if net in self.cut else None
            driver = self.net_driver.get(net)
            if key is not None:
                values = {}
                for name in expression_variables(expression, set()):
                    values[name] = stimulus.row(alias(name[1:]))
                rows[index_of[net]] = evaluate_rows(expression, values, self.ones, zeros)
                continue
            if driver is None:
                continue
            if driver[0] == "const":
                rows[index_of[net]] = self.ones if driver[1] else zeros
                continue
            if driver[0] == "assign":
                rows[index_of[net]] = rows[index_of[driver[1]]]
                continue
            master, connections = self.instances[driver[1]]
            cell = self.cells[master]
            if cell.kind not in ("comb", "tie"):
                continue
            function = compiled.get((master, driver[2]))
            if function is None:
                source = expression_source(cell.functions[driver[2]])
                function = eval("lambda v, ONES, ZEROS: " + source)
                compiled[(master, driver[2])] = function
            values = {pin: rows[index_of[connections[pin]]] if pin in connections else zeros
                      for pin in expression_variables(cell.functions[driver[2]], set())}
            rows[index_of[net]] = function(values, self.ones, zeros)
        self.signatures = rows

    def row(self, net):
        return self.signatures[self.net_index[net]]


ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def evaluate_rows(expression, values, ones, zeros):
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return ones if expression[1] else zeros
    rows = [evaluate_rows(x, values, ones, zeros) for x in expression[1:]]
    if kind == "not":
        return ~rows[0]
    if kind == "and":
        result = rows[0]
        for row in rows[1:]:
            result = result & row
        return result
    if kind == "or":
        result = rows[0]
        for row in rows[1:]:
            result = result | row
        return result
    if kind == "xor":
        return rows[0] ^ rows[1]
    return (rows[0] & rows[1]) | (~rows[0] & rows[2])


class Design:
    # The registers of a model with their next state in functional mode and their clocks
    def __init__(self, model):
        self.model = model
        self.next_state = {}
        self.clock = {}
        for key, names in model.registers.items():
            master, connections = model.instances[names[0]]
            cell = model.cells[master]
            root, inverted, enables = model.trace_clock(connections.get("CLK"))
            if cell.clocked_on and cell.clocked_on.startswith("!"):
                inverted = not inverted
            values = {pin: ("var", connections[pin]) if pin in connections else ("const", 0)
                      for pin in expression_variables(cell.next_state, set())}
            data = substitute(cell.next_state, values)
            if cell.inverted:
                data = ("not", data)
            enable = None
            for group in enables:
                term = ("or", *[("var", net) if net else ("const", 0) for net in group])
                enable = term if enable is None else ("and", enable, term)
            self.next_state[key] = (data, enable)
            self.clock[key] = (root, inverted)


# Variable signatures

class Stimulus:
    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        self.rows = {}
        self.directed = []

    def row(self, variable):
        if variable.startswith("port:") and variable[5:] in FUNCTIONAL_HOLDS:
            value = FUNCTIONAL_HOLDS[variable[5:]]
            return np.full(self.words, ALL_ONES) if value else np.zeros(self.words, dtype=np.uint64)
        row = self.rows.get(variable)
        if row is None:
            generator = np.random.default_rng([zlib.crc32(variable.encode()), self.seed])
            row = generator.integers(0, 2 ** 64, size=self.words, dtype=np.uint64, endpoint=False)
            for position, assignments in self.directed:
                word = 0
                for bit, assignment in enumerate(assignments):
                    if assignment.get(variable, generator.integers(0, 2)):
                        word |= 1 << bit
                row[position] = np.uint64(word)
            self.rows[variable] = row
        return row

    def add_word(self, assignments):
        # Append 64 directed vectors; variables that they leave free get random values
        position = self.words
        self.words += 1
        self.directed.append((position, assignments))
        for variable, row in list(self.rows.items()):
            generator = np.random.default_rng([zlib.crc32(variable.encode()), self.seed, position])
            word = 0
            for bit, assignment in enumerate(assignments):
                if assignment.get(variable, generator.integers(0, 2)):
                    word |= 1 << bit
            self.rows[variable] = np.append(row, np.uint64(word))


def popcount(array):
    return int(np.bitwise_count(array).sum())


# Exact checks on z3

class Solver:
    def __init__(self, timeout):
        self.timeout = timeout
        self.queries = 0

    def run(self, script):
        self.queries += 1
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write(script)
            path = handle.name
        try:
            result = subprocess.run(["z3", f"-T:{self.timeout}", "-smt2", path], capture_output=True, text=True)
        except FileNotFoundError:
            stop("z3 is not installed")
        finally:
            os.unlink(path)
        return result.stdout


class Encoder:
    # SMT-LIB definitions for expressions over base nets, patched nets and cut variables
    # Leaves are ("b", net), ("p", net) and ("v", variable). ("cofactor", e, variable, value) fixes a variable
    # inside e, which gives its nets a copy of their own.
    def __init__(self, patcher, replace=None):
        self.patcher = patcher
        self.replace = replace or {}
        self.names = {}
        self.lines = []

    def variable(self, name, fixed):
        if name.startswith("port:") and name[5:] in FUNCTIONAL_HOLDS:
            return "true" if FUNCTIONAL_HOLDS[name[5:]] else "false"
        for variable, value in fixed:
            if variable == name:
                return "true" if value else "false"
        symbol = self.names.get(("var", name))
        if symbol is None:
            symbol = f"v{len(self.names)}"
            self.names[("var", name)] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def net(self, side, net, fixed):
        if side == "b":
            fixed = ()
        model = self.patcher.models[side]
        key = (side, net, fixed)
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if (side, current, fixed) in self.names:
                continue
            if side == "b" and current in self.replace:
                self.names[(side, current, fixed)] = self.term(self.replace[current], fixed)
                continue
            expression = model.node_expression(current)
            inputs = [x for x in expression_variables(expression, set()) if not x.startswith("@")]
            if not ready:
                stack.append((current, True))
                stack.extend((x, False) for x in inputs if (side, x, fixed) not in self.names)
                continue
            mapping = {}
            for x in expression_variables(expression, set()):
                if x.startswith("@"):
                    mapping[x] = self.variable(self.patcher.alias(x[1:], side), fixed)
                else:
                    mapping[x] = self.names[(side, x, fixed)]
            symbol = f"n{len(self.names)}"
            self.names[(side, current, fixed)] = symbol
            self.lines.append(f"(define-fun {symbol} () Bool {expression_smt(expression, mapping)})")
        return self.names[key]

    def term(self, expression, fixed=()):
        kind = expression[0]
        if kind in ("b", "p"):
            return self.net(kind, expression[1], fixed)
        if kind == "v":
            return self.variable(expression[1], fixed)
        if kind == "const":
            return "true" if expression[1] else "false"
        if kind == "cofactor":
            return self.term(expression[1], fixed + ((expression[2], expression[3]),))
        if kind == "not":
            return f"(not {self.term(expression[1], fixed)})"
        return f"({kind} " + " ".join(self.term(x, fixed) for x in expression[1:]) + ")"


def lift(expression, side):
    # Give a model expression over nets leaves of ("b", net) or ("p", net)
    kind = expression[0]
    if kind == "var":
        return (side, expression[1])
    if kind == "const":
        return expression
    return (kind, *(lift(x, side) for x in expression[1:]))


# Spare gates
# Each kind is written with its pins in the order of the function below; the Liberty function of every
# spare master is checked against it before use.
SPARE_KINDS = {
    "NAND2": (("A", "B"), lambda a, b: not (a and b)),
    "NOR2": (("A", "B"), lambda a, b: not (a or b)),
    "AOI22": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: not ((a1 and a2) or (b1 and b2))),
    "OAI22": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: not ((a1 or a2) and (b1 or b2))),
    "XOR2": (("A", "B"), lambda a, b: a != b),
    "INV": (("A",), lambda a: not a),
    "BUF": (("A",), lambda a: a),
}


def spare_kind(master):
    match = re.match(r"([A-Z]+\d*)x", master)
    return match.group(1) if match and match.group(1) in SPARE_KINDS else None


def gate_expression(kind, inputs):
    a = inputs
    if kind == "NAND2":
        return ("not", ("and", a[0], a[1]))
    if kind == "NOR2":
        return ("not", ("or", a[0], a[1]))
    if kind == "AOI22":
        return ("not", ("or", ("and", a[0], a[1]), ("and", a[2], a[3])))
    if kind == "OAI22":
        return ("not", ("and", ("or", a[0], a[1]), ("or", a[2], a[3])))
    if kind == "XOR2":
        return ("xor", a[0], a[1])
    if kind == "INV":
        return ("not", a[0])
    return a[0]


# Mapping onto spare gates
# A tree in negation normal form is covered by NAND2, NOR2, AOI22, OAI22, XOR2 and INV with the fewest
# gates. Each node can be made in either polarity; an inverter joins the two.

def normal_form(tree, negate=False):
    kind = tree[0]
    if kind == "not":
        return normal_form(tree[1], not negate)
    if kind in ("b", "v"):
        return ("leaf", tree, int(negate))
    if kind == "const":
        return ("leaf", ("const", 0), 1 - tree[1] if negate else tree[1])
    if kind == "ite":
        select, high, low = tree[1:]
        return normal_form(("or", ("and", select, high), ("and", ("not", select), low)), negate)
    if kind == "xor":
        return ("xor", normal_form(tree[1], negate), normal_form(tree[2]))
    operator = kind if not negate else {"and": "or", "or": "and"}[kind]
    children = []
    for child in tree[1:]:
        child = normal_form(child, negate)
        if child[0] == operator:
            children.extend(child[1])
        else:
            children.append(child)
    unique = []
    for child in children:
        if child not in unique:
            unique.append(child)
    if len(unique) == 1:
        return unique[0]
    return (operator, tuple(unique))


def two_way_splits(items):
    # Every split of a few items, and only the splits in order of a longer list
    items = list(items)
    if len(items) > 5:
        for index in range(1, len(items)):
            yield tuple(items[:index]), tuple(items[index:])
        return
    first, rest = items[0], items[1:]
    for mask in range(0, 2 ** len(rest)):
        left = [first] + [x for i, x in enumerate(rest) if mask >> i & 1]
        right = [x for i, x in enumerate(rest) if not mask >> i & 1]
        if right:
            yield tuple(left), tuple(right)


def group(operator, items):
    return items[0] if len(items) == 1 else (operator, items)


class Mapper:
    def __init__(self):
        self.memo = {}

    def solve(self, node, want):
        # Cheapest plan that gives node (want 1) or its complement (want 0)
        key = (node, want)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = (math.inf, None)
        direct = {1: self.direct(node, 1), 0: self.direct(node, 0)}
        for polarity in (0, 1):
            other = direct[1 - polarity]
            if other[0] + 1 < direct[polarity][0]:
                direct[polarity] = (other[0] + 1, ("gate", "INV", (other[1],)))
        self.memo[(node, 1)] = direct[1]
        self.memo[(node, 0)] = direct[0]
        return self.memo[key]

    def direct(self, node, want):
        kind = node[0]
        best = (math.inf, None)
        if kind == "leaf":
            leaf, polarity = node[1], node[2]
            if leaf[0] == "v":
                # A new register on a spare flop gives only its complement (QN)
                return (0, ("flopqn", leaf[1])) if want == polarity else (math.inf, None)
            if leaf[0] == "const":
                return (0, ("tie",)) if (polarity if want else 1 - polarity) == 0 else (math.inf, None)
            return (0, ("net", leaf[1])) if want != polarity else (math.inf, None)
        if kind == "xor":
            a, b = node[1], node[2]
            for pa in (0, 1):
                pb = pa if want else 1 - pa
                best = self.better(best, "XOR2", [(a, pa), (b, pb)])
            return best
        operator, items = node[0], node[1]
        for left, right in two_way_splits(items):
            x, y = group(operator, left), group(operator, right)
            inner = "or" if operator == "and" else "and"
            # Plain two-input gate
            if operator == "and":
                gate, polarity = ("NAND2", 1) if want == 0 else ("NOR2", 0)
            else:
                gate, polarity = ("NOR2", 1) if want == 0 else ("NAND2", 0)
            best = self.better(best, gate, [(x, polarity), (y, polarity)])
            # Complex gate: the children are themselves of the inner operator
            if operator == "and":
                gate, polarity = ("OAI22", 1) if want == 0 else ("AOI22", 0)
            else:
                gate, polarity = ("AOI22", 1) if want == 0 else ("OAI22", 0)
            for pair_x in self.pairs(x, inner):
                for pair_y in self.pairs(y, inner):
                    best = self.better(best, gate, [(pair_x[0], polarity), (pair_x[1], polarity),
                                                    (pair_y[0], polarity), (pair_y[1], polarity)])
        return best

    def pairs(self, node, inner):
        # Ways to feed one half of an AOI22 or OAI22: a split of an inner node, or one signal on both pins
        found = [(node, node)]
        if node[0] == inner:
            for left, right in two_way_splits(node[1]):
                found.append((group(inner, left), group(inner, right)))
        return found

    def better(self, best, gate, inputs):
        cost = 1
        plans = []
        for node, want in inputs:
            result = self.solve(node, want)
            cost += result[0]
            plans.append(result[1])
        if cost < best[0]:
            return (cost, ("gate", gate, tuple(plans)))
        return best


def plan_gates(plan, found=None):
    if found is None:
        found = []
    if plan[0] == "gate" and plan not in found:
        for child in plan[2]:
            plan_gates(child, found)
        found.append(plan)
    return found


class Patcher:
    def __init__(self, arguments):
        self.arguments = arguments
        self.solver = Solver(arguments.timeout)
        self.stimulus = Stimulus(arguments.words, arguments.seed)
        self.proofs = []
        self.notes = []
        self.aliases = {"b": {}, "p": {}}

    # Inputs
    def load(self):
        arguments = self.arguments
        started = time.time()
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        self.cells = read_liberty(library_files(flow_home, arguments.liberty or []))
        say(f"read {len(self.cells)} Liberty cells in {time.time() - started:.0f} s")
        self.base_netlist = Netlist(arguments.base)
        self.patched_netlist = Netlist(arguments.patched)
        say(f"read the base netlist ({len(self.base_netlist.instances)} instances) and the patched netlist "
            f"({len(self.patched_netlist.instances)} instances)")
        self.read_spares(arguments.spares)
        self.check_spare_functions()

    def read_spares(self, path):
        self.places = {}
        self.spares = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "place":
                    self.places[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "spare":
                    name, master, x, y = fields[1], fields[2], float(fields[3]), float(fields[4])
                    pins = dict(item.split("=", 1) for item in fields[5:])
                    cluster = SPARE_NAME.match(name)
                    self.places[name] = (x, y)
                    self.spares[name] = {"master": master, "place": (x, y), "pins": pins,
                                         "cluster": f"c{cluster.group(1)}" if cluster else "?"}
        if not self.spares:
            stop(f"{path} lists no spare cells")
        say(f"read {len(self.spares)} spare cells and {len(self.places)} cell places from {path}")

    def check_spare_functions(self):
        for name, spare in self.spares.items():
            master = spare["master"]
            kind = spare_kind(master)
            cell = self.cells.get(master)
            if kind is None or cell is None or cell.kind != "comb":
                continue
            pins, function = SPARE_KINDS[kind]
            output = cell.outputs()[0]
            spare["kind"] = kind
            spare["output"] = output
            for bits in range(2 ** len(pins)):
                values = {pin: bits >> i & 1 for i, pin in enumerate(pins)}
                if evaluate_constant(cell.functions[output], values) != int(function(*values.values())):
                    stop(f"spare master {master} does not have the function of a {kind}")

    # Revision tie pairs
    def find_revision_moves(self):
        base = Model(self.base_netlist, self.cells, "b")
        patched = Model(self.patched_netlist, self.cells, "p")
        pairs = {}
        for name, master, connections in self.patched_netlist.instances:
            cell = self.cells[master]
            if cell.kind != "tie" or name not in base.instances or "." not in name:
                continue
            scope = name.rsplit(".", 1)[0]
            value = cell.functions[cell.outputs()[0]][1]
            pairs.setdefault(scope, {})[value] = name

        def driving(model, instance):
            master, connections = model.instances[instance]
            net = connections.get(self.cells[master].outputs()[0])
            return net if net and model.net_loads.get(net) else None

        moves = []
        for scope, pair in sorted(pairs.items()):
            if set(pair) != {0, 1}:
                continue
            base_high, base_low = driving(base, pair[1]), driving(base, pair[0])
            patched_high, patched_low = driving(patched, pair[1]), driving(patched, pair[0])
            if (base_high is None) == (base_low is None):
                stop(f"revision pair {scope}: the base connects {'both' if base_high else 'neither'} of its cells")
            if (patched_high is None) == (patched_low is None):
                stop(f"revision pair {scope}: the patched netlist connects {'both' if patched_high else 'neither'}")
            if (base_high is None) != (patched_high is None):
                old, new = (pair[0], pair[1]) if base_low else (pair[1], pair[0])
                moves.append({"scope": scope, "net": base_low or base_high, "old": old, "new": new,
                              "value": 1 if patched_high else 0})
        self.revision_pairs = pairs
        self.revision_moves = moves
        say(f"found {len(pairs)} revision tie pairs, {len(moves)} to move")
        for move in moves:
            say(f"revision {move['scope']} goes to {move['value']}: net {move['net']} moves from {move['old']} "
                f"to {move['new']}")

    def apply_revision_moves(self):
        changed = {}
        for move in self.revision_moves:
            changed[move["old"]] = move
            changed[move["new"]] = move
        instances = []
        for name, master, connections in self.base_netlist.instances:
            if name in changed:
                move = changed[name]
                pin = self.cells[master].outputs()[0]
                connections = dict(connections)
                if name == move["old"]:
                    connections.pop(pin, None)
                else:
                    connections[pin] = move["net"]
            instances.append((name, master, connections))
        self.base_netlist.instances = instances

    # Models and signatures
    def model(self):
        started = time.time()
        self.find_revision_moves()
        self.apply_revision_moves()
        self.base = Model(self.base_netlist, self.cells, "b")
        self.patched = Model(self.patched_netlist, self.cells, "p")
        self.models = {"b": self.base, "p": self.patched}
        self.base_design = Design(self.base)
        self.patched_design = Design(self.patched)
        base_keys = {k for k in self.base_design.next_state if not SPARE_NAME.match(k)}
        patched_keys = set(self.patched_design.next_state)
        self.new_registers = sorted(patched_keys - base_keys)
        self.lost_registers = sorted(base_keys - patched_keys)
        self.pair_unnamed()
        if self.arguments.flops:
            self.take_spare_flops(self.arguments.flops)
        self.base.level()
        self.patched.level()
        self.simulate()
        say(f"simulated {self.stimulus.words * 64} vectors over {len(self.base.nets)} base and "
            f"{len(self.patched.nets)} patched nets in {time.time() - started:.0f} s")

    def simulate(self):
        self.base.evaluate(self.stimulus, lambda v: self.alias(v, "b"))
        self.patched.evaluate(self.stimulus, lambda v: self.alias(v, "p"))
        if hasattr(self, "eligible"):
            self.eligible_rows = self.base.signatures[self.eligible]

    def pair_unnamed(self):
        # Synthesis leaves a few registers unnamed (_123_), and the number differs between runs. Such a
        # register is paired with the one of the other netlist that is fed by and feeds the same named registers.
        unnamed_base = [k for k in self.lost_registers if re.fullmatch(r"_\d+_", k)]
        unnamed_patched = [k for k in self.new_registers if re.fullmatch(r"_\d+_", k)]
        if not unnamed_base and not unnamed_patched:
            return
        fingerprints = {}
        for side, model, keys in (("b", self.base, unnamed_base), ("p", self.patched, unnamed_patched)):
            for key in keys:
                instance = model.registers[key][0]
                fingerprints[(side, key)] = (frozenset(self.fed_registers(model, instance)),
                                             frozenset(self.feeding_registers(model, instance)))
        self.paired = {}
        for key in unnamed_patched:
            matches = [other for other in unnamed_base
                       if any(fingerprints[("p", key)]) and fingerprints[("b", other)] == fingerprints[("p", key)]]
            if len(matches) == 1:
                self.paired[key] = matches[0]
                self.aliases["p"][f"reg:{key}"] = f"reg:{matches[0]}"
        if self.paired:
            say(f"paired {len(self.paired)} of {len(unnamed_patched)} unnamed registers by the registers they feed")
        self.new_registers = [k for k in self.new_registers if k not in self.paired]
        self.lost_registers = [k for k in self.lost_registers if k not in set(self.paired.values())]

    def fed_registers(self, model, instance):
        found = set()
        seen = set()
        master, connections = model.instances[instance]
        frontier = [net for pin, net in connections.items() if Model.direction(self.cells[master], pin) == "output"]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in model.net_loads.get(net, []):
                if load not in model.instances:
                    continue
                load_master, load_connections = model.instances[load]
                cell = self.cells[load_master]
                if cell.kind == "ff":
                    key = register_key(load)
                    if not re.fullmatch(r"_\d+_", key) and pin not in ("SI", "SE"):
                        found.add(key)
                elif cell.kind == "comb":
                    frontier.extend(n for p, n in load_connections.items() if Model.direction(cell, p) == "output")
        return found

    def take_spare_flops(self, path):
        # Pair the spare flops that an applied patch gave to new registers
        if not hasattr(self, "paired"):
            self.paired = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2 or fields[0].startswith("#"):
                    continue
                flop, key = fields
                if key not in self.patched_design.next_state or register_key(flop) not in self.base_design.next_state:
                    stop(f"{path}: {flop} or {key} is not a register of the netlists")
                self.paired[key] = register_key(flop)
                self.aliases["p"][f"reg:{key}"] = f"reg:{register_key(flop)}"
        self.new_registers = [k for k in self.new_registers if k not in self.paired]

    def feeding_registers(self, model, instance):
        found = set()
        seen = set()
        master, connections = model.instances[instance]
        stack = [connections["D"]] if "D" in connections else []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in model.cut:
                for name in expression_variables(model.cut[net], set()):
                    if name.startswith("@reg:") and not re.fullmatch(r"_\d+_", name[5:]):
                        found.add(name[5:])
                continue
            stack.extend(model.fanin(net))
        return found

    def alias(self, variable, side):
        return self.aliases[side].get(variable, variable)

    def base_key(self, key):
        return getattr(self, "paired", {}).get(key, key)

    def next_state_expression(self, side, key):
        design = self.base_design if side == "b" else self.patched_design
        data, enable = design.next_state[key]
        data = lift(data, side)
        if enable is None:
            return data
        return ("ite", lift(enable, side), data, ("v", self.alias(f"reg:{key}", side)))

    def row(self, expression, fixed=(), override=None):
        # Signature of an expression; a fixed variable makes its patched cone be simulated again, and override
        # gives base nets other rows
        kind = expression[0]
        words = self.stimulus.words
        if kind == "b":
            if override and expression[1] in override:
                return override[expression[1]]
            return self.base.row(expression[1])
        if kind == "p":
            if not fixed:
                return self.patched.row(expression[1])
            return self.cone_row(expression[1], dict(fixed))
        if kind == "v":
            for variable, value in fixed:
                if variable == expression[1]:
                    return np.full(words, ALL_ONES) if value else np.zeros(words, dtype=np.uint64)
            return self.stimulus.row(expression[1])
        if kind == "const":
            return np.full(words, ALL_ONES) if expression[1] else np.zeros(words, dtype=np.uint64)
        if kind == "cofactor":
            return self.row(expression[1], fixed + ((expression[2], expression[3]),), override)
        rows = [self.row(x, fixed, override) for x in expression[1:]]
        if kind == "not":
            return ~rows[0]
        if kind == "and":
            result = rows[0]
            for row in rows[1:]:
                result = result & row
            return result
        if kind == "or":
            result = rows[0]
            for row in rows[1:]:
                result = result | row
            return result
        if kind == "xor":
            return rows[0] ^ rows[1]
        return (rows[0] & rows[1]) | (~rows[0] & rows[2])

    def cone_row(self, net, fixed):
        model = self.patched
        words = self.stimulus.words
        ones = np.full(words, ALL_ONES)
        zeros = np.zeros(words, dtype=np.uint64)
        memo = {}
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in memo:
                continue
            expression = model.node_expression(current)
            inputs = [x for x in expression_variables(expression, set()) if not x.startswith("@")]
            if not ready:
                stack.append((current, True))
                stack.extend((x, False) for x in inputs if x not in memo)
                continue
            values = {}
            for x in expression_variables(expression, set()):
                if x.startswith("@"):
                    variable = self.alias(x[1:], "p")
                    values[x] = (ones if fixed[variable] else zeros) if variable in fixed else \
                        self.stimulus.row(variable)
                else:
                    values[x] = memo[x]
            memo[current] = evaluate_rows(expression, values, ones, zeros)
        return memo[net]

    # Exact checks
    def equal(self, left, right, care=None):
        # True when equal wherever care holds, False when not, None when undecided
        encoder = Encoder(self)
        a = encoder.term(left)
        b = encoder.term(right)
        condition = f"(not (= {a} {b}))"
        if care is not None and care != ("const", 1):
            condition = f"(and {encoder.term(care)} {condition})"
        script = "\n".join(encoder.lines + [f"(assert {condition})", "(check-sat)"]) + "\n"
        answer = self.solver.run(script).strip().splitlines()
        if answer and answer[0] == "unsat":
            return True
        if answer and answer[0] == "sat":
            return False
        return None

    def all_equal(self, pairs, replace=None):
        encoder = Encoder(self, replace)
        differences = [f"(not (= {encoder.term(a)} {encoder.term(b)}))" for a, b in pairs]
        script = "\n".join(encoder.lines + [f"(assert (or {' '.join(differences)} false))", "(check-sat)"]) + "\n"
        answer = self.solver.run(script).strip().splitlines()
        if answer and answer[0] == "unsat":
            return True
        if answer and answer[0] == "sat":
            return False
        return None

    def assignments(self, expression, count):
        # Satisfying assignments, spread by random assumptions on a third of the variables
        encoder = Encoder(self)
        term = encoder.term(expression)
        variables = sorted(key[1] for key in encoder.names if key[0] == "var")
        symbols = [encoder.names[("var", v)] for v in variables]
        lines = encoder.lines + [f"(assert {term})"]
        generator = random.Random(count + len(variables))
        for _ in range(count):
            picks = [f"(not {s})" if generator.random() < 0.5 else s for s in symbols if generator.random() < 0.3]
            lines.append(f"(check-sat-assuming ({' '.join(picks)}))")
            lines.append(f"(get-value ({' '.join(symbols)}))")
        output = self.solver.run("\n".join(lines) + "\n")
        found = []
        parts = re.split(r"^(sat|unsat|unknown)\s*$", output, flags=re.M)
        for index in range(1, len(parts) - 1, 2):
            if parts[index] == "sat":
                values = dict(re.findall(r"\((v\d+) (true|false)\)", parts[index + 1]))
                found.append({v: values.get(s) == "true" for v, s in zip(variables, symbols)})
        return found

    # Comparison
    def compare(self):
        started = time.time()
        points = []
        for key in sorted(self.patched_design.next_state):
            base_key = self.base_key(key)
            if base_key not in self.base_design.next_state:
                continue
            if self.base_design.clock[base_key] != self.patched_design.clock[key]:
                stop(f"register {key} moved from clock {self.base_design.clock[base_key]} to "
                     f"{self.patched_design.clock[key]}, which metal alone cannot follow")
            points.append(("register", key, self.next_state_expression("b", base_key),
                           self.next_state_expression("p", key)))
        for port, direction in sorted(self.patched_netlist.ports.items()):
            if direction == "output" and port in self.base_netlist.ports and not port.startswith("scan_out"):
                points.append(("output", port, ("b", port), ("p", port)))
        for pin, net in sorted(self.patched.macro_inputs.items()):
            if pin in self.base.macro_inputs:
                points.append(("macro", pin, ("b", self.base.macro_inputs[pin]), ("p", net)))
        self.points = points
        differing = []
        for point in points:
            if not np.array_equal(self.row(point[2]), self.row(point[3])):
                differing.append(point)
        say(f"compared {len(points)} registers, outputs and macro inputs on random vectors: {len(differing)} differ")

        # Check exactly the points whose patched cone holds a function that no base net carries
        suspects = self.suspects(points, differing)
        self.unflagged = len(points) - len(suspects) - len(differing)
        say(f"{len(suspects)} more points reach logic that the base lacks; checking them on z3")
        proved = 0
        batches = [suspects[i:i + 64] for i in range(0, len(suspects), 64)]
        while batches:
            batch = batches.pop()
            result = self.all_equal([(point[2], point[3]) for point in batch])
            if result is True:
                proved += len(batch)
            elif len(batch) > 1:
                batches.extend([batch[:len(batch) // 2], batch[len(batch) // 2:]])
            elif result is False:
                differing.append(batch[0])
                say(f"{batch[0][0]} {batch[0][1]} differs only where the random vectors did not reach")
            else:
                self.notes.append(f"{batch[0][0]} {batch[0][1]}: z3 did not decide within {self.solver.timeout} s")
        if suspects:
            self.proofs.append(f"{proved} registers, outputs and macro inputs whose patched cones hold functions "
                               "that no base net carries are unchanged")
        self.changes = differing
        for kind, name, *_ in differing:
            say(f"changed: {kind} {name}")
        for key in self.new_registers:
            say(f"new: register {key}")
        if self.lost_registers:
            self.notes.append("registers of the base that the patched netlist lacks stay in place: " +
                              ", ".join(self.lost_registers))
        say(f"comparison took {time.time() - started:.0f} s")

    def suspects(self, points, differing):
        known = set()
        for row in self.base.signatures:
            known.add(hash(row.tobytes()))
            known.add(hash((~row).tobytes()))
        flagged = {}
        for net in self.patched.order:
            own = hash(self.patched.row(net).tobytes()) not in known
            flagged[net] = own or any(flagged.get(x, False) for x in self.patched.fanin(net))
        done = {(p[0], p[1]) for p in differing}
        result = []
        for point in points:
            if (point[0], point[1]) in done:
                continue
            nets = set()
            self.collect_nets(point[3], nets)
            if any(flagged.get(net, False) for net in nets):
                result.append(point)
        return result

    def collect_nets(self, expression, found, side="p"):
        if expression[0] == side:
            found.add(expression[1])
        elif expression[0] not in ("b", "p", "v", "const"):
            for child in expression[1:]:
                if isinstance(child, tuple):
                    self.collect_nets(child, found, side)

    # Corrections
    def correct(self):
        self.eligible_nets()
        self.direct_differences()
        self.corrections = []
        at_points = [self.correct_point(kind, name) for kind, name, *rest in self.changes]
        point_cost = sum(self.cost(c["tree"]) if c else math.inf for c in at_points)
        internal = self.rectify_internally() if self.changes else None
        if internal is not None and self.cost(internal["tree"]) < point_cost:
            say(f"taking the reworked base net ({self.cost(internal['tree'])} gates) over corrections at the points "
                f"({point_cost} gates)")
            self.corrections.append(internal)
            self.proofs.append(internal["proof"])
        else:
            if internal is not None:
                say(f"taking the corrections at the points ({point_cost} gates) over the reworked base net "
                    f"({self.cost(internal['tree'])} gates)")
            for kind_name, correction in zip(self.changes, at_points):
                if correction is None:
                    stop(f"{kind_name[0]} {kind_name[1]}: no correction from base nets within "
                         f"{self.arguments.max_leaves} terms, and no single base net to rework; the change is too "
                         "large for spare cells")
                self.corrections.append(correction)
        for key in self.new_registers:
            self.corrections.append(self.correct_new_register(key))
        self.assign_new_registers()

    def cost(self, tree):
        return Mapper().solve(normal_form(tree), 1)[0]

    def direct_differences(self):
        # Give every changed point vectors on which it differs, which random vectors may have missed
        added = 0
        for kind, name, base_expression, patched_expression in self.changes[:self.arguments.directed]:
            if popcount(self.row(base_expression) ^ self.row(patched_expression)) >= self.arguments.rare:
                continue
            found = self.assignments(("xor", base_expression, patched_expression), 64)
            if found:
                while len(found) < 64:
                    found.append(found[len(found) % len(found)])
                self.stimulus.add_word(found[:64])
                added += 1
        if added:
            self.simulate()
            say(f"added {added * 64} vectors on which the changed points differ")

    # Rework of one base net
    # A change of a shared term (a decode, a limit) reaches many registers. Where the patched netlist holds a
    # new function that differs from one base net by exactly that change, the base net's loads move to a copy
    # of the new function on spares, and every point that the net reaches is checked.
    def rectify_internally(self):
        started = time.time()
        base_nets = set()
        patched_nets = set()
        for kind, name, base_expression, patched_expression in self.changes:
            self.collect_nets(base_expression, base_nets, "b")
            self.collect_nets(patched_expression, patched_nets, "p")
        base_cone = self.transitive_fanin(self.base, base_nets)
        patched_cone = self.transitive_fanin(self.patched, patched_nets)
        known = set()
        for index in self.eligible:
            row = self.base.signatures[index]
            known.add(hash(row.tobytes()))
            known.add(hash((~row).tobytes()))
        new_functions = [net for net in patched_cone if net not in self.patched.cut and
                         hash(self.patched.row(net).tobytes()) not in known]
        if not new_functions:
            return None
        depth = self.depths(self.patched, new_functions)
        new_functions.sort(key=lambda net: (depth[net], net))
        eligible = {self.base.nets[index] for index in self.eligible}
        candidates = sorted(net for net in base_cone if net in eligible and net not in self.base.cut and
                            self.base.net_driver.get(net, ("",))[0] == "cell")
        if not candidates:
            return None
        rows = self.base.signatures[[self.base.net_index[net] for net in candidates]]
        self.order_index = getattr(self, "order_index", None) or {net: i for i, net in enumerate(self.base.order)}
        changed = {(kind, name) for kind, name, *rest in self.changes}
        for new in new_functions[:self.arguments.tries * 4]:
            row = self.patched.row(new)
            for polarity in (0, 1):
                wanted = row if polarity == 0 else ~row
                distance = np.bitwise_count(rows ^ wanted).sum(axis=1)
                for index in np.argsort(distance, kind="stable")[:3]:
                    net = candidates[int(index)]
                    affected = self.affected_points(net, wanted)
                    if affected is None or {(p[0], p[1]) for p in affected} < changed:
                        continue
                    replacement = ("p", new) if polarity == 0 else ("not", ("p", new))
                    if self.all_equal([(point[2], point[3]) for point in affected], {net: replacement}) is not True:
                        continue
                    tree = self.build(replacement, ("const", 1), self.driver_place(net), 0,
                                      [self.arguments.max_leaves])
                    if tree is None:
                        continue
                    loads = [load for load in self.base.net_loads.get(net, []) if load[0] != "<assign>"]
                    pins = [("<port>", pin) if instance == "<port>" else (instance, pin) for instance, pin in loads]
                    say(f"base net {net} can take the function of patched net {new}, and every compared point that "
                        f"it reaches ({len(affected)}) then equals the patched one ({time.time() - started:.0f} s)")
                    proof = (f"base net {net} reworked as patched net {new}: every point that it reaches ("
                             f"{len(affected)}) equals the patched RTL's")
                    return {"kind": "net", "name": net, "tree": tree, "target": replacement, "care": ("const", 1),
                            "pins": pins, "old_nets": [net], "place": self.driver_place(net), "proof": proof}
        say(f"no single base net can be reworked for every changed point ({time.time() - started:.0f} s)")
        return None

    def transitive_fanin(self, model, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            stack.extend(model.fanin(net))
        return seen

    def depths(self, model, nets):
        depth = {}
        for net in nets:
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                if current in depth:
                    continue
                inputs = model.fanin(current)
                if not ready:
                    stack.append((current, True))
                    stack.extend((x, False) for x in inputs if x not in depth)
                    continue
                depth[current] = 1 + max((depth[x] for x in inputs), default=0)
        return depth

    def affected_points(self, net, row):
        # Points reached by a base net given another function, or None when one of them then differs
        memo = {net: row}
        frontier = [net]
        reached = set()
        while frontier:
            current = frontier.pop()
            for instance, pin in self.base.net_loads.get(current, []):
                if instance == "<assign>":
                    outputs = [pin]
                elif instance in self.base.instances and self.base.cell_of(instance).kind == "comb":
                    connections = self.base.instances[instance][1]
                    outputs = [n for p, n in connections.items()
                               if Model.direction(self.base.cell_of(instance), p) == "output"]
                else:
                    continue
                for output in outputs:
                    if output not in reached and output not in self.base.cut:
                        reached.add(output)
                        frontier.append(output)
        ones = self.base.ones
        zeros = np.zeros(self.stimulus.words, dtype=np.uint64)
        for current in sorted(reached, key=lambda n: self.order_index.get(n, 0)):
            expression = self.base.node_expression(current)
            values = {}
            for name in expression_variables(expression, set()):
                if name.startswith("@"):
                    values[name] = self.stimulus.row(self.alias(name[1:], "b"))
                else:
                    values[name] = memo[name] if name in memo else self.base.row(name)
            memo[current] = evaluate_rows(expression, values, ones, zeros)
        affected = []
        for point in self.points:
            nets = set()
            self.collect_nets(point[2], nets, "b")
            if nets & memo.keys():
                if not np.array_equal(self.row(point[2], override=memo), self.row(point[3])):
                    return None
                affected.append(point)
        return affected

    def eligible_nets(self):
        # Base nets that may feed new logic: no clock, constant, scan or test net, nor a spare's own
        model = self.base
        for names in model.registers.values():
            model.trace_clock(model.instances[names[0]][1].get("CLK"))
        excluded = set(model.clock_nets)
        for net in model.order:
            driver = model.net_driver.get(net)
            if driver and driver[0] == "port" and driver[1] in FUNCTIONAL_HOLDS:
                excluded.add(net)
            elif any(x in excluded for x in model.fanin(net)) and net not in model.cut:
                excluded.add(net)
            if driver and driver[0] == "cell":
                if SPARE_NAME.match(driver[1]) or model.cell_of(driver[1]).kind in ("tie", "icg"):
                    excluded.add(net)
        indices = []
        for index, net in enumerate(model.nets):
            if net in excluded or net.startswith("<"):
                continue
            row = model.signatures[index]
            if not row.any() or not (~row).any():
                continue
            indices.append(index)
        self.eligible = np.array(indices)
        self.eligible_rows = model.signatures[self.eligible]
        say(f"{len(indices)} base nets may be reused")

    def driver_place(self, net):
        driver = self.base.net_driver.get(net)
        if driver and driver[0] == "cell":
            return self.places.get(driver[1])
        return None

    @staticmethod
    def distance(a, b):
        if a is None or b is None:
            return 1e6
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def assign_new_registers(self):
        # Give every new register the nearest free spare flop on its clock
        self.flop_of = {}
        free = []
        for name, spare in self.spares.items():
            if not name.endswith("_flop") or name not in self.base.instances:
                continue
            tie = self.spare_tie_net(name)
            if spare["pins"].get("D") != tie:
                continue
            key = register_key(name)
            free.append((name, self.base_design.clock.get(key)))
        for key in self.new_registers:
            clock = self.patched_design.clock[key]
            place = self.new_register_place(key)
            if place is None:
                place = self.neighbour_place(key)
            candidates = [(self.distance(self.spares[name]["place"], place), name)
                          for name, flop_clock in free if flop_clock == clock]
            if not candidates:
                stop(f"new register {key} on clock {clock} finds no free spare flop on that clock")
            candidates.sort()
            chosen = candidates[0][1]
            free = [item for item in free if item[0] != chosen]
            self.flop_of[key] = chosen
            self.aliases["b"][f"reg:{register_key(chosen)}"] = f"reg:{key}"
            say(f"new register {key} goes to {chosen} at {self.spares[chosen]['place']}, "
                f"{candidates[0][0]:.1f} um from the centre of the nets it reads and the pins it feeds")
            for correction in self.corrections:
                if correction["kind"] == "new" and correction["name"] == key:
                    correction["pins"] = [(chosen, "D")]
                    old = self.spares[chosen]["pins"].get("D")
                    correction["old_nets"] = [old] if old and old != "-" else []
                    correction["place"] = self.spares[chosen]["place"]

    def new_register_place(self, key):
        # The centre of the base nets that its data reads and of the corrected pins that read it
        points = []
        variable = f"reg:{key}"
        for correction in self.corrections:
            leaves = set()
            tree_leaves(correction["tree"], leaves)
            if correction["kind"] == "new" and correction["name"] == key:
                points.extend(self.driver_place(net) for kind, net in leaves if kind == "b")
            elif ("v", variable) in leaves and correction["place"] is not None:
                points.append(correction["place"])
        points = [p for p in points if p is not None]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def neighbour_place(self, key):
        # The centre of the base registers that feed it or that it feeds
        names = set()
        data, enable = self.patched_design.next_state[key]
        found = set()
        self.collect_variables(lift(data, "p"), found)
        names |= {v[4:] for v in found if v.startswith("reg:")}
        names |= self.fed_registers(self.patched, self.patched.registers[key][0])
        keys = [self.base_key(k) for k in names]
        instances = [self.base.registers[k][0] for k in keys if k in self.base.registers]
        points = [self.places[instance] for instance in instances if instance in self.places]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def spare_tie_net(self, name):
        cluster = self.spares[name]["cluster"]
        for other, spare in self.spares.items():
            if spare["cluster"] == cluster and other.endswith("_tie"):
                for pin, net in spare["pins"].items():
                    if net != "-":
                        return net
        return None

    def correct_point(self, kind, name):
        say(f"correcting {kind} {name}")
        if kind == "register":
            base_key = self.base_key(name)
            names = self.base.registers[base_key]
            master = self.base.instances[names[0]][0]
            if "D" not in self.cells[master].directions:
                stop(f"register {names[0]} ({master}) has no D pin")
            patched_data, patched_enable = self.patched_design.next_state[name]
            base_data, base_enable = self.base_design.next_state[base_key]
            if (base_enable is None) != (patched_enable is None) or (
                    base_enable is not None and
                    self.equal(lift(base_enable, "b"), lift(patched_enable, "p")) is not True):
                stop(f"register {name}: its clock gate enable changed, which needs a gate on the clock tree")
            target = lift(patched_data, "p")
            care = lift(base_enable, "b") if base_enable is not None else ("const", 1)
            pins = [(instance, "D") for instance in names]
            old_nets = sorted({self.base.instances[instance][1].get("D") for instance in names} - {None})
            place = self.places.get(names[0])
        elif kind == "output":
            target = ("p", name)
            care = ("const", 1)
            pins = [("<port>", name)]
            old_nets = [name]
            place = self.driver_place(name)
        else:
            instance, pin = name.split(":", 1)
            target = ("p", self.patched.macro_inputs[name])
            care = ("const", 1)
            pins = [(instance, pin)]
            old_nets = [self.base.macro_inputs[name]]
            place = self.places.get(instance)
        tree = self.build(target, care, place, 0, [self.arguments.max_leaves])
        if tree is None:
            say(f"{kind} {name}: no correction at the point within {self.arguments.max_leaves} terms")
            return None
        return {"kind": kind, "name": name, "tree": tree, "target": target, "care": care, "pins": pins,
                "old_nets": old_nets, "place": place}

    def correct_new_register(self, key):
        say(f"building the data of new register {key}")
        target = self.next_state_expression("p", key)
        place = self.neighbour_place(key)
        tree = self.build(target, ("const", 1), place, 0, [self.arguments.max_leaves])
        if tree is None:
            stop(f"new register {key}: no data logic from base nets within {self.arguments.max_leaves} terms")
        return {"kind": "new", "name": key, "tree": tree, "target": target, "care": ("const", 1),
                "pins": [], "old_nets": [], "place": place}

    # Decomposition over base nets
    def build(self, target, care, place, depth, budget):
        target_row = self.row(target)
        care_row = self.row(care)
        if not care_row.any() and self.equal(care, ("const", 0)):
            return ("const", 0)
        on = target_row & care_row
        off = ~target_row & care_row

        # Add directed vectors where one side is rare
        for want_on in (True, False):
            count = popcount(on if want_on else off)
            if count < self.arguments.rare:
                goal = ("and", care, target if want_on else ("not", target))
                found = self.assignments(goal, 64)
                if found:
                    while len(found) < 64:
                        found.append(found[len(found) % len(found)])
                    self.stimulus.add_word(found[:64])
                    self.simulate()
                    target_row = self.row(target)
                    care_row = self.row(care)
                    on = target_row & care_row
                    off = ~target_row & care_row

        if not on.any() and self.equal(target, ("const", 0), care):
            return ("const", 0)
        if not off.any() and self.equal(target, ("const", 1), care):
            return ("const", 1)

        # An existing net, or a new register's output
        leaf = self.match(target, care, on, off, place)
        if leaf is not None:
            return leaf
        new_variables = self.new_variables(target)
        for variable in new_variables:
            row = self.stimulus.row(variable)
            for candidate, candidate_row in ((("v", variable), row), (("not", ("v", variable)), ~row)):
                if not ((candidate_row ^ target_row) & care_row).any() and self.equal(candidate, target, care):
                    return candidate
        if depth >= self.arguments.max_depth or budget[0] <= 0:
            return None

        # Split off the base net that settles most of the remaining vectors
        for operator, leaf, score in self.splits(on, off, place):
            if new_variables and score < self.arguments.min_split:
                break
            if operator == "and":
                holds = self.equal(("and", target, ("not", leaf)), ("const", 0), care)
            else:
                holds = self.equal(("and", ("not", target), leaf), ("const", 0), care)
            if holds is not True:
                continue
            budget[0] -= 1
            narrowed = ("and", care, leaf if operator == "and" else ("not", leaf))
            rest = self.build(target, narrowed, place, depth + 1, budget)
            if rest is None:
                return None
            return (operator, leaf, rest)

        # Split on a new register
        for variable in new_variables:
            budget[0] -= 1
            high = self.build(("cofactor", target, variable, 1), ("cofactor", care, variable, 1), place,
                              depth + 1, budget)
            low = self.build(("cofactor", target, variable, 0), ("cofactor", care, variable, 0), place,
                             depth + 1, budget)
            if high is None or low is None:
                return None
            return simplify_ite(("v", variable), high, low)
        return None

    def new_variables(self, expression):
        found = set()
        self.collect_variables(expression, found)
        return sorted(v for v in found if v.startswith("reg:") and v[4:] in self.new_registers)

    def collect_variables(self, expression, found, fixed=()):
        kind = expression[0]
        if kind == "v":
            if expression[1] not in fixed:
                found.add(expression[1])
        elif kind == "p":
            seen = set()
            stack = [expression[1]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in self.patched.cut:
                    for name in expression_variables(self.patched.cut[net], set()):
                        variable = self.alias(name[1:], "p")
                        if variable not in fixed:
                            found.add(variable)
                    continue
                stack.extend(self.patched.fanin(net))
        elif kind == "cofactor":
            self.collect_variables(expression[1], found, fixed + (expression[2],))
        elif kind not in ("b", "const"):
            for child in expression[1:]:
                self.collect_variables(child, found, fixed)

    def match(self, target, care, on, off, place):
        rows = self.eligible_rows
        positive = ~(((rows & off) | (~rows & on)).any(axis=1))
        negative = ~(((~rows & off) | (rows & on)).any(axis=1))
        candidates = [(int(i), 0) for i in np.nonzero(positive)[0]] + [(int(i), 1) for i in np.nonzero(negative)[0]]
        candidates.sort(key=lambda c: (c[1], self.distance(self.driver_place(self.base.nets[self.eligible[c[0]]]),
                                                           place)))
        for index, polarity in candidates[:self.arguments.tries]:
            net = self.base.nets[self.eligible[index]]
            leaf = ("b", net) if polarity == 0 else ("not", ("b", net))
            if self.equal(leaf, target, care):
                return leaf
        return None

    def splits(self, on, off, place):
        # Candidate nets, best first: an AND factor holds wherever the target does, an OR term implies it
        rows = self.eligible_rows
        on_total = max(1, popcount(on))
        off_total = max(1, popcount(off))
        found = []
        for polarity in (0, 1):
            net_rows = rows if polarity == 0 else ~rows
            implied = ~((on & ~net_rows).any(axis=1))
            removed = np.bitwise_count(off & ~net_rows).sum(axis=1)
            implies = ~((net_rows & off).any(axis=1))
            covered = np.bitwise_count(on & net_rows).sum(axis=1)
            for operator, valid, score, total in (("and", implied, removed, off_total),
                                                  ("or", implies, covered, on_total)):
                scores = np.where(valid, score, -1)
                for value in sorted(set(scores[scores > 0].tolist()), reverse=True)[:3]:
                    ties = np.nonzero(scores == value)[0]
                    index = self.nearest(ties, place)
                    net = self.base.nets[self.eligible[index]]
                    leaf = ("b", net) if polarity == 0 else ("not", ("b", net))
                    found.append((operator, leaf, value / total))
        found.sort(key=lambda item: -item[2])
        return found[:self.arguments.tries]

    def nearest(self, indices, place):
        best = None
        best_distance = None
        for index in indices[:4000]:
            d = self.distance(self.driver_place(self.base.nets[self.eligible[index]]), place)
            if best is None or d < best_distance:
                best, best_distance = int(index), d
        return best

    # Spare gates
    def map_and_place(self):
        self.free = {name for name, spare in self.spares.items() if "kind" in spare and self.is_free(name)}
        say(f"{len(self.free)} spare gates are free")
        self.edits = []
        self.new_nets = []
        self.used = []
        self.changed_nets = set()
        for move in self.revision_moves:
            self.edits.append(("detach", move["old"], self.cells[self.base.instances[move["old"]][0]].outputs()[0],
                               move["net"]))
            new_pin = self.cells[self.base.instances[move["new"]][0]].outputs()[0]
            old_net = self.original_connections.get(move["new"], {}).get(new_pin)
            self.edits.append(("attach", move["new"], new_pin, move["net"], old_net))
            self.changed_nets.add(move["net"])
            if old_net:
                self.changed_nets.add(old_net)
        for correction in self.corrections:
            self.place_correction(correction)

    def is_free(self, name):
        spare = self.spares[name]
        tie = self.spare_tie_net(name)
        pins = spare["pins"]
        output = spare["output"]
        return pins.get(output, "-") == "-" and all(net == tie for pin, net in pins.items() if pin != output)

    def place_correction(self, correction):
        mapper = Mapper()
        label = f"{correction['kind']} {correction['name']}"
        say(f"{label}: correction {render(correction['tree'])}")
        result = self.equal(correction["tree"], correction["target"], correction["care"])
        if result is not True:
            stop(f"{label}: the correction built from base nets is {'wrong' if result is False else 'not proved'}")
        tree = normal_form(correction["tree"])
        cost, plan = mapper.solve(tree, 1)
        if plan is None:
            stop(f"{label}: the correction cannot be mapped onto spare gates")
        gates = plan_gates(plan)
        correction["plan"] = plan
        correction["gates"] = gates

        # Check the mapped gates against the patched function
        result = self.equal(self.plan_expression(plan), correction["target"], correction["care"])
        if result is not True:
            stop(f"{label}: the mapped correction {render(plan)} is {'wrong' if result is False else 'not proved'}")
        care = "" if correction["care"] == ("const", 1) else " wherever its clock gate is open"
        self.proofs.append(f"{label}: the corrected input equals the patched RTL's{care} ({len(gates)} gates)")

        # Choose spares from the output back
        places = {}
        nets = {}
        order = list(reversed(gates))
        consumer = {}
        for gate in order:
            for child in gate[2]:
                if child[0] == "gate" and child not in consumer:
                    consumer[child] = gate
        shared = getattr(self, "placed_gates", {})
        self.placed_gates = shared
        for gate in order:
            kind = gate[1]
            if gate in shared:
                nets[gate] = shared[gate]
                places[gate] = self.spares[shared[gate][0]]["place"]
                continue
            points = [places[consumer[gate]]] if gate in consumer else [correction["place"]]
            for child in gate[2]:
                if child[0] == "net":
                    points.append(self.driver_place(child[1]))
                elif child[0] == "flopqn":
                    points.append(self.spares[self.flop_of[child[1][4:]]]["place"])
            points = [p for p in points if p is not None]
            reference = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points else (0.0, 0.0)
            candidates = sorted((self.distance(self.spares[n]["place"], reference), n) for n in self.free
                                if self.spares[n]["kind"] == kind)
            if not candidates:
                stop(f"{label}: no free spare {kind} is left")
            spare = candidates[0][1]
            self.free.discard(spare)
            places[gate] = self.spares[spare]["place"]
            nets[gate] = (spare, f"{self.arguments.name}_{len(self.new_nets) + 1}")
            self.new_nets.append(nets[gate][1])
            self.used.append((spare, self.spares[spare], label))

        # Connect the chosen spares
        for gate in order:
            if gate in shared:
                continue
            shared[gate] = nets[gate]
            spare, output_net = nets[gate]
            pins, function = SPARE_KINDS[gate[1]]
            for pin, child in zip(pins, gate[2]):
                self.connect(spare, pin, self.source_net(child, nets, spare))
            self.connect(spare, self.spares[spare]["output"], output_net)
        final = self.source_net(plan, nets, None)
        for instance, pin in correction["pins"]:
            self.connect(instance, pin, final)
        correction["net"] = final

    def source_net(self, plan, nets, spare):
        if plan[0] == "gate":
            return nets[plan][1]
        if plan[0] == "net":
            return plan[1]
        if plan[0] == "flopqn":
            flop = self.flop_of[plan[1][4:]]
            net = self.spares[flop]["pins"].get("QN", "-")
            if net == "-":
                net = f"{flop}_qn"
                self.spares[flop]["pins"]["QN"] = net
                self.new_nets.append(net)
                self.connect(flop, "QN", net)
            return net
        if plan[0] == "tie":
            return self.spare_tie_net(spare) if spare else stop("a constant correction needs a tie cell")
        stop(f"unknown plan {plan[0]}")

    def connect(self, instance, pin, net):
        if instance == "<port>":
            old = pin
            self.edits.append(("port", pin, net))
        else:
            old = self.original_connections.get(instance, {}).get(pin)
            if instance in self.spares:
                old = self.spares[instance]["pins"].get(pin)
                old = None if old == "-" else old
            self.edits.append(("attach", instance, pin, net, old))
        self.changed_nets.add(net)
        if old:
            self.changed_nets.add(old)

    def plan_expression(self, plan):
        if plan[0] == "gate":
            return gate_expression(plan[1], [self.plan_expression(child) for child in plan[2]])
        if plan[0] == "net":
            return ("b", plan[1])
        if plan[0] == "flopqn":
            return ("not", ("v", plan[1]))
        return ("const", 0)

    # Output
    def write(self):
        out = self.arguments.out
        os.makedirs(out, exist_ok=True)
        self.write_edits(os.path.join(out, "functional_edits.tcl"))
        with open(os.path.join(out, "functional_nets.txt"), "w") as handle:
            for net in sorted(self.changed_nets):
                handle.write(net + "\n")
        self.write_report(os.path.join(out, "functional_report.txt"))
        with open(os.path.join(out, "functional_flops.txt"), "w") as handle:
            handle.write("# Generated by flow/metal_eco/functional_patch.py: spare flop and the new register on it\n")
            for key, flop in self.flop_of.items():
                handle.write(f"{flop} {key}\n")
        say(f"wrote {out}/functional_edits.tcl ({len(self.edits)} pin edits), functional_nets.txt "
            f"({len(self.changed_nets)} nets) and functional_report.txt")

    def write_edits(self, path):
        lines = [
            f"# Generated by flow/metal_eco/functional_patch.py from {os.path.abspath(self.arguments.base)}",
            f"# and {os.path.abspath(self.arguments.patched)}. Source it on the base database.",
            "",
            "set block [ord::get_db_block]",
            "",
            "# Find an instance or net, or stop",
            "proc eco_find {kind name} {",
            "  set object [[ord::get_db_block] find$kind $name]",
            "  if {$object eq \"NULL\"} {",
            "    error \"ECO edit: no $kind $name in the database\"",
            "  }",
            "  return $object",
            "}",
            "",
            "# Move a pin to a net",
            "# dont_touch on the cell or either net refuses the edit (ODB-0370), so it is lifted and restored.",
            "proc eco_attach {inst_name pin_name net_name} {",
            "  set inst [eco_find Inst $inst_name]",
            "  set net [eco_find Net $net_name]",
            "  set iterm [$inst findITerm $pin_name]",
            "  set old [$iterm getNet]",
            "  set held {}",
            "  foreach object [list $inst $net $old] {",
            "    if {$object ne \"NULL\" && [$object isDoNotTouch]} {",
            "      $object setDoNotTouch 0",
            "      lappend held $object",
            "    }",
            "  }",
            "  if {$old ne \"NULL\"} {",
            "    $iterm disconnect",
            "  }",
            "  $iterm connect $net",
            "  foreach object $held {",
            "    $object setDoNotTouch 1",
            "  }",
            "}",
            "",
            "# Leave a pin open",
            "proc eco_detach {inst_name pin_name} {",
            "  set inst [eco_find Inst $inst_name]",
            "  set iterm [$inst findITerm $pin_name]",
            "  set old [$iterm getNet]",
            "  if {$old eq \"NULL\"} {",
            "    return",
            "  }",
            "  set held {}",
            "  foreach object [list $inst $old] {",
            "    if {[$object isDoNotTouch]} {",
            "      $object setDoNotTouch 0",
            "      lappend held $object",
            "    }",
            "  }",
            "  $iterm disconnect",
            "  foreach object $held {",
            "    $object setDoNotTouch 1",
            "  }",
            "}",
            "",
        ]
        if self.new_nets:
            lines.append("# Create the new nets")
            for net in self.new_nets:
                lines.append(f"odb::dbNet_create $block {{{net}}}")
            lines.append("")
        labels = {}
        for edit in self.edits:
            if edit[0] in ("attach", "detach") and edit[1] in self.base.instances and \
                    self.cells[self.base.instances[edit[1]][0]].kind == "tie":
                labels.setdefault("# Move the revision bits to their other tie cell", []).append(edit)
            elif edit[0] == "attach" and edit[1] in self.spares:
                labels.setdefault("# Connect the spare cells", []).append(edit)
            else:
                labels.setdefault("# Rewire the changed inputs", []).append(edit)
        for label, edits in labels.items():
            lines.append(label)
            for edit in edits:
                if edit[0] == "detach":
                    lines.append(f"eco_detach {{{edit[1]}}} {edit[2]}")
                elif edit[0] == "attach":
                    lines.append(f"eco_attach {{{edit[1]}}} {edit[2]} {{{edit[3]}}}")
                else:
                    lines.append(f"[eco_find BTerm {{{edit[1]}}}] connect [eco_find Net {{{edit[2]}}}]")
            lines.append("")
        lines.append(f"puts \"Functional patch: {len(self.edits)} pin edits, {len(self.new_nets)} new nets, "
                     f"{len(self.used)} spare cells\"")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def base_sources(self, net):
        # Registers, macro outputs and ports that a base net is a function of
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.base.cut:
                found |= {name[1:].split(":", 1)[1] for name in expression_variables(self.base.cut[current], set())}
                continue
            stack.extend(self.base.fanin(current))
        return sorted(found)

    def write_report(self, path):
        gates = len([u for u in self.used])
        lines = [
            "Functional patch",
            f"generated by flow/metal_eco/functional_patch.py on {os.path.abspath(self.arguments.base)} and "
            f"{os.path.abspath(self.arguments.patched)}",
            "",
            "Changed registers, outputs and macro inputs",
        ]
        lines += [f"  {kind:9} {name}" for kind, name, *rest in self.changes] or ["  none"]
        lines += ["", "Corrections (kind, point or reworked base net, new net, gates)"]
        for correction in self.corrections:
            lines.append(f"  {correction['kind']:9} {correction['name']}  ->  net {correction.get('net')} "
                         f"({len(correction['gates'])} gates)")
        if not self.corrections:
            lines.append("  none")
        lines += ["", "New registers"]
        for key, flop in self.flop_of.items():
            x, y = self.spares[flop]["place"]
            lines.append(f"  {key} on {flop} at {x:.2f} {y:.2f} (clock {self.patched_design.clock[key][0]})")
        if not self.flop_of:
            lines.append("  none")
        lines += ["", "Revision bits"]
        for move in self.revision_moves:
            lines.append(f"  {move['scope']} = {move['value']}: net {move['net']} from {move['old']} to "
                         f"{move['new']}")
        if not self.revision_moves:
            lines.append("  none moved")
        lines += ["", "Base nets reused"]
        reused = set()
        for correction in self.corrections:
            for gate in correction["gates"] + [correction["plan"]]:
                children = gate[2] if gate[0] == "gate" else [gate]
                reused |= {child[1] for child in children if child[0] == "net"}
        reused = sorted(reused)
        for net in reused:
            place = self.driver_place(net)
            where = f", driver at {place[0]:.2f} {place[1]:.2f}" if place else ""
            sources = self.base_sources(net)
            shown = ", ".join(sources[:6]) + (f" and {len(sources) - 6} more" if len(sources) > 6 else "")
            lines.append(f"  {net} (from {shown}{where})")
        if not reused:
            lines.append("  none")
        lines += ["", "Spare cells used (name, master, x, y, cluster, for)"]
        for name, spare, label in self.used:
            lines.append(f"  {name} {spare['master']} {spare['place'][0]:.2f} {spare['place'][1]:.2f} "
                         f"{spare['cluster']} {label}")
        for key, flop in self.flop_of.items():
            spare = self.spares[flop]
            lines.append(f"  {flop} {spare['master']} {spare['place'][0]:.2f} {spare['place'][1]:.2f} "
                         f"{spare['cluster']} new register {key}")
        lines += ["", f"Gate count: {gates} spare gates and {len(self.flop_of)} spare flops; "
                      f"{len(self.changed_nets)} nets change their pins", "", "Proved on z3"]
        lines += [f"  {proof}" for proof in self.proofs]
        lines += ["", "Notes"]
        lines += [f"  {note}" for note in self.notes]
        lines.append(f"  {self.unflagged} points whose patched cones hold only functions that base nets carry were "
                     f"compared on the {self.stimulus.words * 64} simulation vectors alone; sign-off's equivalence "
                     "check proves them")
        lines.append(f"  {self.solver.queries} z3 queries")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def render(tree):
    kind = tree[0]
    if kind in ("b", "v"):
        return tree[1]
    if kind == "const":
        return str(tree[1])
    if kind == "not":
        return "!" + render(tree[1])
    if kind == "leaf":
        return ("!" if tree[2] else "") + render(tree[1])
    if kind == "gate":
        return f"{tree[1]}(" + ", ".join(render(x) for x in tree[2]) + ")"
    if kind in ("net", "flopqn"):
        return tree[1] if kind == "net" else f"QN({tree[1]})"
    if kind == "tie":
        return "tie"
    children = tree[1] if kind in ("and", "or") and isinstance(tree[1], tuple) and tree[1] and \
        isinstance(tree[1][0], tuple) and len(tree) == 2 else tree[1:]
    return f"{kind}(" + ", ".join(render(x) for x in children) + ")"


def tree_leaves(tree, found):
    if tree[0] in ("b", "v"):
        found.add(tree)
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_leaves(child, found)


def simplify_ite(select, high, low):
    if low == ("const", 0):
        return ("and", select, high)
    if high == ("const", 0):
        return ("and", ("not", select), low)
    if high == ("const", 1):
        return ("or", select, low)
    if low == ("const", 1):
        return ("or", ("not", select), high)
    if high == low:
        return high
    return ("ite", select, high, low)


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a metal-only ECO on spare cells")
    parser.add_argument("--base", required=True, help="Verilog netlist written from the base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="spare cells and places from list_spares.tcl")
    parser.add_argument("--out", help="folder for functional_edits.tcl, functional_nets.txt and "
                                                     "functional_report.txt")
    parser.add_argument("--name", default="eco", help="prefix of the new nets")
    parser.add_argument("--verify", action="store_true",
                        help="compare a base netlist that has the patch applied, and make nothing")
    parser.add_argument("--flops", help="functional_flops.txt of the applied patch, with --verify")
    parser.add_argument("--liberty", action="append", help="another Liberty file")
    parser.add_argument("--words", type=int, default=256, help="random vectors, in words of 64")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120, help="z3 time limit of one query, in seconds")
    parser.add_argument("--max-depth", type=int, default=8)
    parser.add_argument("--max-leaves", type=int, default=16)
    parser.add_argument("--min-split", type=float, default=0.25,
                        help="smallest share of the vectors that a reused net must settle before a new register "
                             "is split on instead")
    parser.add_argument("--rare", type=int, default=64, help="fewest vectors on either side of a term")
    parser.add_argument("--tries", type=int, default=8, help="candidate nets tried at each step")
    parser.add_argument("--directed", type=int, default=32,
                        help="changed points that get vectors of their own where they differ")
    arguments = parser.parse_args()
    if not arguments.verify and not arguments.out:
        parser.error("--out is required unless --verify is given")

    patcher = Patcher(arguments)
    patcher.load()
    patcher.original_connections = {name: dict(connections) for name, master, connections in
                                    patcher.base_netlist.instances}
    patcher.model()
    patcher.compare()
    if arguments.verify:
        left = [f"{kind} {name}" for kind, name, *rest in patcher.changes] + \
            [f"new register {key}" for key in patcher.new_registers] + \
            [f"revision {move['scope']}" for move in patcher.revision_moves]
        if left:
            stop("the patched base still differs from the patched netlist: " + ", ".join(left))
        for note in patcher.notes:
            say(f"note: {note}")
        say("the patched base matches the patched netlist at every register, output and macro input")
        return
    patcher.correct()
    patcher.map_and_place()
    if not patcher.corrections and not patcher.revision_moves:
        stop("the patched netlist does not differ from the base in functional mode")
    patcher.write()
    for proof in patcher.proofs:
        say(f"proved: {proof}")
    say("done")


if __name__ == "__main__":
    main()
