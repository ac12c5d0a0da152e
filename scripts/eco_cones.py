#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py: logic patch of a routed level from a new netlist
# ------------------------------------------------------------------
"""Compares the registers' next-state functions of the netlist a routed
level was built from with those of a new netlist from the same synthesis,
and writes the edits that give the routed netlist the new functions."""

import argparse
import gzip
import heapq
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

MASTER = re.compile(r"^(?P<base>[A-Z][A-Z0-9]*?)(x(p?\d+(p\d+)?)(f|DC)?)?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_lefs(paths):
    """Signal pin directions of every macro of the LEFs, bus pins one bit a pin."""
    pins = {}
    master = pin = None
    use = None
    direction = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "PIN" and len(words) == 2:
                    pin, use, direction = words[1], None, None
                elif master and pin and words[0] == "DIRECTION":
                    direction = words[1].lower()
                elif master and pin and words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            pins[master][pin] = direction
                        pin = None
                    elif words[1] == master:
                        master = None
    return pins


def read_functions(paths):
    """Output functions of the combinational cells of Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


class Expression:
    """A Liberty function, evaluated on integers used as bit vectors."""

    TOKENS = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = self.TOKENS.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise InputError(f"cannot read the Liberty function {text!r}")
        self.at = 0
        self.tree = self.parse_or()
        if self.at != len(self.tokens):
            raise InputError(f"cannot read the Liberty function {text!r}")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_not()])
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise InputError(f"unbalanced Liberty function {self.text!r}")
            return node
        if token in ("0", "1"):
            return ("const", token)
        return ("pin", token)

    def pins(self, node=None):
        node = node or self.tree
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1]))

    def evaluate(self, values, mask, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] == "1" else 0
        parts = [self.evaluate(values, mask, child) for child in node[1]]
        if kind == "not":
            return ~parts[0] & mask
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result


class Cell:
    """What a master is to the patch: its kind, pins and functions."""

    def __init__(self, name, pins, functions):
        self.name = name
        self.pins = pins
        match = MASTER.match(name)
        self.base = match.group("base") if match else name
        self.inputs = sorted(p for p, d in pins.items() if d == "input")
        self.outputs = sorted(p for p, d in pins.items() if d == "output")
        self.functions = {}
        if match is None:
            self.kind = "macro"
        elif self.base.startswith(SEQUENTIAL):
            self.kind = "register"
        elif self.base.startswith(PHYSICAL) or not self.outputs:
            self.kind = "physical"
        else:
            self.kind = "gate"
            for pin in self.outputs:
                if pin not in functions:
                    raise InputError(f"the Liberty files give no function for {name}/{pin}")
                self.functions[pin] = Expression(functions[pin])
                if not self.functions[pin].pins() <= set(self.inputs):
                    raise InputError(f"the function of {name}/{pin} names pins that {name} does not have")
            tree = self.functions[self.outputs[0]].tree
            if len(self.inputs) == 1 and tree == ("pin", self.inputs[0]):
                self.kind = "buffer"
            elif len(self.inputs) == 0:
                self.kind = "tie"

    def cover(self, pin):
        """Rows of the output's ON set, one character an input."""
        rows = []
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(self.inputs)}
            if self.functions[pin].evaluate(values, 1):
                rows.append("".join(str(values[name]) for name in self.inputs))
        return rows


class Library:
    def __init__(self, lef_paths, liberty_paths):
        self.pins = read_lefs(lef_paths)
        self.functions = read_functions(liberty_paths)
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            if name not in self.pins:
                raise InputError(f"no LEF for the master {name}")
            self.cells[name] = Cell(name, self.pins[name], self.functions.get(name, {}))
        return self.cells[name]


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign", "reg", "supply0", "supply1"}


def database_name(token):
    """A netlist identifier as the layout database spells it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    """A flat netlist of one module: cells, ports and the nets between."""

    def __init__(self, path, library, cells=None, ports=None):
        self.path = path
        self.library = library
        self.ports = ports if ports is not None else {}
        self.widths = {}
        self.cells = cells if cells is not None else {}
        if cells is None:
            self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        modules = 0
        for token in TOKEN.findall(text):
            if token == "endmodule":
                statement = []
                continue
            statement.append(token)
            if token != ";":
                continue
            if statement[0] == "module":
                modules += 1
            else:
                self.take(statement)
            statement = []
        if modules != 1:
            raise InputError(f"{path} holds {modules} modules; a flat netlist of one level holds one")

    def take(self, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            bits = None
            rest = words[1:-1]
            if rest and rest[0] == "[":
                bits = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [w for w in rest if w != ","]:
                name = database_name(name)
                self.widths[name] = bits
                if head != "wire":
                    for bit in self.expand(name):
                        self.ports[bit] = head
            return
        if head in KEYWORDS:
            raise InputError(f"{self.path}: cannot read a statement that starts with {head}")
        master, name = head, database_name(words[1])
        cell = self.library.cell(master)
        if words[2] != "(":
            raise InputError(f"{self.path}: {name} has no pin list")
        pins = {}
        at = 3
        while words[at] == ".":
            pin = words[at + 1]
            end = at + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            nets = self.references(words[at + 3:end - 1])
            if len(nets) == 1 and pin in cell.pins:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            at = end
            if words[at] == ",":
                at += 1
        for pin in pins:
            if pin not in cell.pins:
                raise InputError(f"{self.path}: {name} ({master}) has no pin {pin}")
        self.cells[name] = {"master": master, "pins": pins}

    def references(self, words):
        """Nets of a connection, most significant bit first."""
        words = [w for w in words if w not in ("{", "}")]
        nets = []
        at = 0
        while at < len(words):
            word = words[at]
            if word == ",":
                at += 1
                continue
            if re.match(r"^\d+'", word):
                value = re.sub(r"^\d+'[bB]", "", word)
                if not re.match(r"^[01]+$", value):
                    raise InputError(f"{self.path}: cannot read the constant {word}")
                nets.extend(f"<const {bit}>" for bit in value)
                at += 1
                continue
            name = database_name(word)
            if at + 1 < len(words) and words[at + 1] == "[":
                high = int(words[at + 2])
                if words[at + 3] == ":":
                    low = int(words[at + 4])
                    step = -1 if high >= low else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    at += 6
                else:
                    nets.append(f"{name}[{high}]")
                    at += 4
                continue
            nets.extend(self.expand(name))
            at += 1
        return nets

    def expand(self, name):
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("<port>", name)
            elif direction == "output":
                self.loads[name].append(("<port>", name))
        for name, body in self.cells.items():
            cell = self.library.cell(body["master"])
            for pin, net in body["pins"].items():
                if cell.pins[pin] == "output":
                    if net in self.driver:
                        raise InputError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif cell.pins[pin] == "input":
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.library.cell(self.cells[name]["master"])

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and output ports."""
        found = {}
        for name, body in self.cells.items():
            cell = self.library.cell(body["master"])
            if cell.kind not in ("register", "macro"):
                continue
            for pin in cell.inputs:
                if pin in ("CLK", "clk", "SI") or (pin == "SE" and cell.base.startswith("SDF")):
                    continue
                if pin in body["pins"]:
                    found[(name, pin)] = body["pins"][pin]
        for name, direction in self.ports.items():
            if direction == "output":
                found[("<port>", name)] = name
        return found

    def root(self, net):
        """The net and driver behind any buffers."""
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return net, driver
            cell = self.cell(driver[0])
            if cell.kind != "buffer":
                return net, driver
            net = self.cells[driver[0]]["pins"][cell.inputs[0]]


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

class Stimulus:
    """Random values of every register output, macro output and input
    port, shared by all netlists. Each block of 64 patterns draws every
    source with its own density (all 0, 1/32, 1/8, 1/2, 7/8, 31/32 or
    all 1), so that wide zero tests and rare conjunctions are reached."""

    WORDS = (0, 5, 3, 1, 1, -3, -5, None)

    def __init__(self, patterns, seed):
        self.blocks = max(1, patterns // 64)
        self.random = random.Random(seed)
        self.examples = []
        self.values = {}

    @property
    def mask(self):
        return (1 << (64 * (self.blocks + len(self.examples)))) - 1

    def word(self):
        count = self.random.choice(self.WORDS)
        if count is None:
            return (1 << 64) - 1
        if count == 0:
            return 0
        value = self.random.getrandbits(64)
        for _ in range(abs(count) - 1):
            if count > 0:
                value &= self.random.getrandbits(64)
            else:
                value |= self.random.getrandbits(64)
        return value

    def example_word(self, example, key):
        """A counterexample in bit 0, and near copies of it, each source
        flipped at a rate of 1/16, in the other 63 bits."""
        if key not in example:
            return self.random.getrandbits(64)
        flips = self.random.getrandbits(64) & self.random.getrandbits(64)
        flips &= self.random.getrandbits(64) & self.random.getrandbits(64) & ~1
        return (((1 << 64) - 1) if example[key] else 0) ^ flips

    def add(self, example):
        """A counterexample from the prover, by source key."""
        self.examples.append(example)
        for key in self.values:
            self.values[key] |= self.example_word(example, key) << (64 * (self.blocks + len(self.examples) - 1))

    def value(self, key):
        if key not in self.values:
            vector = 0
            for block in range(self.blocks):
                vector |= self.word() << (64 * block)
            for index, example in enumerate(self.examples):
                vector |= self.example_word(example, key) << (64 * (self.blocks + index))
            self.values[key] = vector
        return self.values[key]


def source_key(netlist, net, driver):
    if net.startswith("<const"):
        return None
    if driver is None:
        return ("undriven", netlist.path, net)
    if driver[0] == "<port>":
        return ("port", driver[1])
    return ("leaf", driver[0], driver[1])


class Simulation:
    def __init__(self, netlist, stimulus):
        self.netlist = netlist
        self.stimulus = stimulus
        self.mask = stimulus.mask
        self.memo = {}

    def __call__(self, net):
        if net not in self.memo:
            self.memo[net] = self.compute(net)
        return self.memo[net]

    def compute(self, net):
        mask = self.mask
        if net.startswith("<const"):
            return mask if net[7] == "1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return self.stimulus.value(source_key(self.netlist, net, driver))
        name, pin = driver
        cell = self.netlist.cell(name)
        if cell.kind in ("register", "macro"):
            return self.stimulus.value(source_key(self.netlist, net, driver))
        pins = self.netlist.cells[name]["pins"]
        values = {}
        for input_pin in cell.inputs:
            if input_pin not in pins:
                raise InputError(f"{self.netlist.path}: {name}/{input_pin} is open")
            values[input_pin] = self(pins[input_pin])
        return cell.functions[pin].evaluate(values, mask)


# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------

class Miter:
    """Endpoint pairs of two netlists written as one combinational
    network, one output a pair that is 1 where they differ. The open
    tools' AIG prover (ABC's fraig) then reduces every proved pair to a
    constant 0."""

    def __init__(self, abc, conflicts=200000):
        self.abc = abc
        self.conflicts = conflicts
        self.lines = []
        self.inputs = {}
        self.outputs = []
        self.written = {}

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"s{len(self.inputs)}"
        return self.inputs[key]

    def net(self, tag, netlist, net):
        """The miter's name for a net, with its cone written once."""
        key = (tag, net)
        if key in self.written:
            return self.written[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.written:
                stack.pop()
                continue
            if current.startswith("<const"):
                name = f"c{current[7]}"
                if name not in self.written.values():
                    self.lines.append(f".names {name}\n" + ("1\n" if current[7] == "1" else ""))
                self.written[(tag, current)] = name
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            cell = netlist.cell(driver[0]) if driver and driver[0] != "<port>" else None
            if cell is None or cell.kind in ("register", "macro"):
                self.written[(tag, current)] = self.source(source_key(netlist, current, driver))
                stack.pop()
                continue
            pins = netlist.cells[driver[0]]["pins"]
            missing = [pins[p] for p in cell.inputs if (tag, pins[p]) not in self.written]
            if missing:
                stack.extend(missing)
                continue
            name = f"{tag}{len(self.written)}"
            inputs = " ".join(self.written[(tag, pins[p])] for p in cell.inputs)
            rows = cell.cover(driver[1])
            if cell.inputs:
                self.lines.append(f".names {inputs} {name}\n" + "".join(f"{row} 1\n" for row in rows))
            else:
                self.lines.append(f".names {name}\n" + ("1\n" if rows else ""))
            self.written[(tag, current)] = name
            stack.pop()
        return self.written[key]

    def pair(self, first, second):
        name = f"m{len(self.outputs)}"
        self.lines.append(f".names {first} {second} {name}\n10 1\n01 1\n")
        self.outputs.append(name)
        return len(self.outputs) - 1

    def prove(self, folder, examples=48):
        """Indices of the pairs proved equal, counterexamples (values by
        source key) for up to the given number of the rest, and whether
        any pair was left undecided."""
        blif = os.path.join(folder, "miter.blif")
        result = os.path.join(folder, "proved.blif")
        aig = os.path.join(folder, "proved.aig")
        for path in (result, aig):
            if os.path.exists(path):
                os.remove(path)
        with open(blif, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            out.write(".outputs " + " ".join(self.outputs) + "\n")
            out.writelines(self.lines)
            out.write(".end\n")
        script = f"read_blif {blif}; strash; &get -n; &fraig -x; &put; write_blif {result}; write_aiger -s {aig}"
        run = subprocess.run([self.abc, "-c", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result) or not os.path.exists(aig):
            raise InputError(f"the prover failed: {run.stdout[-400:]} {run.stderr[-400:]}")
        proved = set()
        with open(result) as handle:
            lines = handle.read().split("\n")
        for at, line in enumerate(lines):
            words = line.split()
            if len(words) == 2 and words[0] == ".names" and re.match(r"^m\d+$", words[1]):
                following = lines[at + 1].strip() if at + 1 < len(lines) else ""
                if following in ("", "0") or following.startswith("."):
                    proved.add(int(words[1][1:]))
        rest = [index for index in range(len(self.outputs)) if index not in proved]
        if not rest:
            return proved, [], False

        # One SAT call for each of a spread of the unproved pairs
        chosen = rest[::max(1, len(rest) // examples)][:examples]
        commands = []
        for index in chosen:
            commands.append(f"read_aiger {aig}; cone -O {index}; dsat -C {self.conflicts}; "
                            f"write_cex -n {os.path.join(folder, f'example_{index}.txt')}")
        for index in chosen:
            path = os.path.join(folder, f"example_{index}.txt")
            if os.path.exists(path):
                os.remove(path)
        run = subprocess.run([self.abc, "-c", "; ".join(commands)], capture_output=True, text=True)
        if run.returncode != 0:
            raise InputError(f"the prover failed: {run.stdout[-400:]} {run.stderr[-400:]}")
        verdicts = re.findall(r"\b(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", run.stdout)
        if len(verdicts) != len(chosen):
            raise InputError(f"the prover gave {len(verdicts)} verdicts for {len(chosen)} pairs")
        keys = {name: key for key, name in self.inputs.items()}
        found = []
        undecided = False
        for index, verdict in zip(chosen, verdicts):
            if verdict == "UNSATISFIABLE":
                proved.add(index)
                continue
            if verdict == "UNDECIDED":
                undecided = True
                continue
            values = {}
            with open(os.path.join(folder, f"example_{index}.txt")) as handle:
                for line in handle:
                    match = re.match(r"^(s\d+)@0=([01])$", line.strip())
                    if match:
                        values[keys[match.group(1)]] = int(match.group(2))
            if not values:
                raise InputError(f"the prover's counterexample for pair {index} holds no values")
            found.append(values)
        return proved, found, undecided


# ------------------------------------------------------------------
# The patch
# ------------------------------------------------------------------

FEEDS = {"and": "AND2x{}_ASAP7_75t_R", "or": "OR2x{}_ASAP7_75t_R", "inverse": "INVx{}_ASAP7_75t_R"}


def feed_master(kind, loads):
    """A gate strong enough for the loads that it takes over."""
    drive = 2 if loads <= 4 else 4 if loads <= 12 else 6
    if kind == "inverse":
        drive = {2: 2, 4: 4, 6: 6}[drive]
    return FEEDS[kind].format(drive)


class Patch:
    """Edits that give the routed netlist the new netlist's function at
    every endpoint. Each round takes, among the nets that reach the most
    wrong endpoints, the one with the most setup slack whose load pins on
    those paths can be fed a single value that puts every endpoint that
    they reach right. Simulation tells that value's care set, and the
    pins get the cheapest net that has it: a net of the routed netlist,
    its complement, an AND or OR of the net with another, or a copy of
    the new netlist's gates down to nets that the routed netlist has.
    Gates left without loads are swept."""

    def __init__(self, routed, new, stimulus, targets, new_ends, routed_ends, slack):
        self.routed = routed
        self.new = new
        self.library = routed.library
        self.mask = stimulus.mask
        self.slack = slack
        self.cells = {name: {"master": body["master"], "pins": dict(body["pins"])}
                      for name, body in routed.cells.items()}
        self.driver = dict(routed.driver)
        self.loads = defaultdict(list, {net: list(loads) for net, loads in routed.loads.items()})
        simulation = Simulation(routed, stimulus)
        self.value = {net: simulation(net) for net in set(routed.driver) | set(routed.loads)}
        self.new_value = Simulation(new, stimulus)
        self.new_ends = new_ends
        self.ends = dict(routed_ends)
        self.target = {e: self.new_value(new_ends[e]) for e in targets}
        self.added = set()
        self.added_nets = []
        self.realized = {}
        self.touched = set()
        self.level = {}
        for net in self.value:
            self.net_level(net)

    # The working netlist

    def cell(self, name):
        return self.library.cell(self.cells[name]["master"])

    def net_level(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.level:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "<port>" or self.cell(driver[0]).kind not in ("gate", "buffer"):
                self.level[current] = 0
                stack.pop()
                continue
            pins = self.cells[driver[0]]["pins"]
            inputs = [pins[p] for p in self.cell(driver[0]).inputs]
            missing = [n for n in inputs if n not in self.level]
            if missing:
                stack.extend(missing)
                continue
            self.level[current] = 1 + max((self.level[n] for n in inputs), default=0)
            stack.pop()
        return self.level[net]

    def evaluate(self, name, read):
        cell = self.cell(name)
        pins = self.cells[name]["pins"]
        values = {p: read(name, p, pins[p]) for p in cell.inputs}
        return {pins[p]: cell.functions[p].evaluate(values, self.mask) for p in cell.outputs if p in pins}

    def output(self, name):
        cell = self.cell(name)
        return next(self.cells[name]["pins"][p] for p in cell.outputs if p in self.cells[name]["pins"])

    def propagate(self, overrides, commit=False):
        """Endpoint values with the given pins forced."""
        overlay = {}

        def read(name, pin, net):
            if (name, pin) in overrides:
                return overrides[(name, pin)]
            return overlay.get(net, self.value[net])

        heap = []
        ends = {}
        queued = set()

        def queue(name):
            if name not in queued:
                heapq.heappush(heap, (self.level.get(self.output(name), 0), name))
                queued.add(name)

        for name, pin in overrides:
            if (name, pin) in self.ends:
                ends[(name, pin)] = overrides[(name, pin)]
            elif self.cell(name).kind in ("gate", "buffer"):
                queue(name)
        while heap:
            _, name = heapq.heappop(heap)
            queued.discard(name)
            for net, value in self.evaluate(name, read).items():
                if value == overlay.get(net, self.value[net]):
                    continue
                overlay[net] = value
                for load, pin in self.loads.get(net, []):
                    if (load, pin) in self.ends:
                        if (load, pin) not in overrides:
                            ends[(load, pin)] = value
                    elif load != "<port>" and self.cell(load).kind in ("gate", "buffer"):
                        queue(load)
        if commit:
            self.value.update(overlay)
        return ends

    def fanout(self, pins):
        """Nets that the given load pins reach, up to registers."""
        found = set()
        stack = [name for name, _ in pins if name != "<port>" and self.cell(name).kind in ("gate", "buffer")]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for pin in self.cell(name).outputs:
                net = self.cells[name]["pins"].get(pin)
                if net is None or net in found:
                    continue
                found.add(net)
                for load, _ in self.loads.get(net, []):
                    if load != "<port>" and self.cell(load).kind in ("gate", "buffer"):
                        stack.append(load)
        return found

    def connect(self, name, pin, net):
        old = self.cells[name]["pins"].get(pin)
        if old is not None:
            self.loads[old] = [load for load in self.loads[old] if load != (name, pin)]
            self.touched.add(old)
        self.cells[name]["pins"][pin] = net
        self.loads[net].append((name, pin))
        if (name, pin) in self.ends:
            self.ends[(name, pin)] = net

    def add_cell(self, master, inputs):
        """A new gate on the given input nets, and its output net."""
        name = f"eco_cell_{len(self.added_nets)}"
        out = f"eco_net_{len(self.added_nets)}"
        self.added_nets.append(out)
        self.added.add(name)
        cell = self.library.cell(master)
        self.cells[name] = {"master": master, "pins": {cell.outputs[0]: out}}
        self.driver[out] = (name, cell.outputs[0])
        for pin, net in zip(cell.inputs, inputs):
            self.cells[name]["pins"][pin] = net
            self.loads[net].append((name, pin))
        self.value[out] = self.evaluate(name, lambda n, p, net: self.value[net])[out]
        self.slack[out] = min(self.slack.get(net, 0.0) for net in inputs)
        self.net_level(out)
        return out

    # Where the patch may feed a new value

    def rewirable(self, name):
        return name not in self.added and name != "<port>" and self.cell(name).kind in ("gate", "buffer")

    def candidates(self, wrong):
        """Nets with their load pins on paths to wrong endpoints, and the
        wrong endpoints that each reaches."""
        pins = defaultdict(set)
        reach = defaultdict(set)
        for endpoint in wrong:
            seen = set()
            stack = [endpoint]
            while stack:
                name, pin = stack.pop()
                net = self.cells[name]["pins"][pin] if name != "<port>" else pin
                pins[net].add((name, pin))
                reach[net].add(endpoint)
                driver = self.driver.get(net)
                if driver is None or driver[0] == "<port>" or driver[0] in seen or not self.rewirable(driver[0]):
                    continue
                seen.add(driver[0])
                for input_pin in self.cell(driver[0]).inputs:
                    stack.append((driver[0], input_pin))
        order = sorted(pins, key=lambda net: (-len(reach[net]), -self.slack.get(net, 0.0), len(pins[net]), net))
        return order, pins

    # Nets to feed

    def pool(self):
        """Nets by value, the ones with most slack first."""
        found = defaultdict(list)
        for net in sorted(self.value, key=lambda net: (-self.slack.get(net, 0.0), net)):
            if not net.startswith("<const") and self.driver.get(net) is not None:
                found[self.value[net]].append(net)
        return found

    def choose(self, on, off, x, pool, cone):
        """The cheapest feed for the care set, as (cost, recipe)."""
        mask = self.mask
        fits = lambda v: not (on & ~v) and not (v & off)
        usable = lambda nets: next((n for n in nets if n not in cone), None)
        best = None
        for value, nets in pool.items():
            if fits(value):
                net = usable(nets)
                if net is not None:
                    return (0, ("net", net))
            elif best is None and fits(~value & mask) and usable(nets) is not None:
                best = (1, ("inverse", usable(nets)))
        if best:
            return best
        x_value = self.value[x]
        if not (on & ~x_value):
            for value, nets in pool.items():
                net = usable(nets)
                if net is None:
                    continue
                if fits(x_value & value):
                    return (1, ("and", x, net))
                if best is None and fits(x_value & ~value & mask):
                    best = (2, ("and_inverse", x, net))
        if not (x_value & off):
            for value, nets in pool.items():
                net = usable(nets)
                if net is None:
                    continue
                if fits(x_value | value):
                    return (1, ("or", x, net))
                if best is None and fits((x_value | ~value) & mask):
                    best = (2, ("or_inverse", x, net))
        if best:
            return best
        for net in self.new_nets:
            if fits(self.new_value(net)):
                try:
                    cost = self.cost(net, pool, cone, set())
                except InputError:
                    continue
                return (cost, ("copy", net))
        return None

    def cost(self, net, pool, cone, seen):
        value = self.new_value(net)
        if value in pool and any(n not in cone for n in pool[value]):
            return 0
        net, driver = self.new.root(net)
        if driver is None or driver[0] == "<port>" or self.new.cell(driver[0]).kind != "gate":
            raise InputError(f"{net} of the new netlist has no counterpart in the routed one")
        if driver[0] in seen:
            return 0
        seen.add(driver[0])
        pins = self.new.cells[driver[0]]["pins"]
        return 1 + sum(self.cost(pins[p], pool, cone, seen) for p in self.new.cell(driver[0]).inputs)

    def build_feed(self, recipe, pool, cone, loads):
        kind = recipe[0]
        if kind == "net":
            return recipe[1]
        if kind == "inverse":
            return self.add_cell(feed_master("inverse", loads), [recipe[1]])
        if kind == "copy":
            return self.copy(recipe[1], pool, cone)
        x, net = recipe[1], recipe[2]
        if kind.endswith("_inverse"):
            inverse = [n for n in pool.get(self.value[net] ^ self.mask, []) if n not in cone]
            net = inverse[0] if inverse else self.add_cell(feed_master("inverse", 1), [net])
        return self.add_cell(feed_master(kind.split("_")[0], loads), [x, net])

    def copy(self, net, pool, cone):
        """A net with the new net's value, copying its gates where needed."""
        value = self.new_value(net)
        usable = [n for n in pool.get(value, []) if n not in cone]
        if usable:
            return usable[0]
        net, driver = self.new.root(net)
        if driver is None or driver[0] == "<port>" or self.new.cell(driver[0]).kind != "gate":
            raise InputError(f"{net} of the new netlist has no counterpart in the routed one")
        if driver in self.realized:
            return self.realized[driver]
        cell = self.new.cell(driver[0])
        if len(cell.outputs) != 1:
            raise InputError(f"{driver[0]} of the new netlist has several outputs and cannot be copied")
        pins = self.new.cells[driver[0]]["pins"]
        inputs = [self.copy(pins[p], pool, cone) for p in cell.inputs]
        out = self.add_cell(self.new.cells[driver[0]]["master"], inputs)
        self.realized[driver] = out
        pool[value].insert(0, out)
        return out

    # The rounds

    def wrong(self):
        return sorted(e for e in self.target if self.value[self.ends[e]] != self.target[e])

    def build(self, rounds=400, tries=400):
        self.new_nets = sorted(set(self.new.driver), key=lambda net: net)
        for _ in range(rounds):
            wrong = self.wrong()
            if not wrong:
                return []
            pool = self.pool()
            order, pins = self.candidates(wrong)
            wrong_set = set(wrong)
            done = False
            for x in order[:tries]:
                loads = pins[x]
                zero = self.propagate({pin: 0 for pin in loads})
                one = self.propagate({pin: self.mask for pin in loads})
                affected = set(zero) | set(one)
                if not affected & wrong_set or not affected <= set(self.target):
                    continue
                on = off = stuck = 0
                for endpoint in affected:
                    target = self.target[endpoint]
                    current = self.value[self.ends[endpoint]]
                    right0 = ~(zero.get(endpoint, current) ^ target) & self.mask
                    right1 = ~(one.get(endpoint, current) ^ target) & self.mask
                    on |= right1 & ~right0
                    off |= right0 & ~right1
                    stuck |= ~right0 & ~right1 & self.mask
                if stuck or on & off:
                    continue
                cone = self.fanout(loads)
                choice = self.choose(on, off, x, pool, cone)
                if choice is None:
                    continue
                feed = self.build_feed(choice[1], pool, cone, len(loads))
                changes = {}
                for name, pin in sorted(loads):
                    changes[(name, pin)] = self.value[feed]
                    self.connect(name, pin, feed)
                self.propagate(changes, commit=True)
                self.level = {}
                for net in self.value:
                    self.net_level(net)
                done = True
                break
            if not done:
                # No single net serves: the new netlist's gates feed the endpoints
                for endpoint in wrong:
                    if endpoint[0] == "<port>":
                        raise InputError(f"the output port {endpoint[1]} changes; the patch cannot rewire a port")
                    feed = self.copy(self.new_ends[endpoint], pool, set())
                    self.connect(endpoint[0], endpoint[1], feed)
        return self.wrong()

    # Sweeping

    def sweep(self):
        """Gates without loads, from the nets that lost a load."""
        removed = set()
        queue = sorted(self.touched)
        while queue:
            net = queue.pop()
            if self.loads.get(net):
                continue
            driver = self.driver.get(net)
            if driver is None or driver[0] == "<port>" or driver[0] in removed:
                continue
            name = driver[0]
            cell = self.cell(name)
            if cell.kind not in ("gate", "buffer", "tie"):
                continue
            pins = self.cells[name]["pins"]
            if any(self.loads.get(pins[p]) for p in cell.outputs if p in pins):
                continue
            removed.add(name)
            for pin, pin_net in pins.items():
                if cell.pins[pin] == "output":
                    self.driver.pop(pin_net, None)
                else:
                    self.loads[pin_net] = [load for load in self.loads[pin_net] if load != (name, pin)]
                    queue.append(pin_net)
            del self.cells[name]
        self.removed = removed - self.added
        self.added -= removed
        return self.removed

    def netlist(self):
        return Netlist(self.routed.path + " (patched)", self.library, self.cells, self.routed.ports)


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def write_patch(path, patch):
    routed = patch.routed
    used = set()
    for body in patch.cells.values():
        used.update(body["pins"].values())
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py: one edit a line, names as the layout database has them\n")
        for net in patch.added_nets:
            if net in used:
                out.write(f"net {net}\n")
        for name in sorted(patch.added, key=lambda n: int(n.rsplit("_", 1)[1])):
            out.write(f"cell {name} {patch.cells[name]['master']}\n")
        for name in sorted(patch.removed):
            out.write(f"remove {name}\n")
        for name in sorted(routed.cells):
            if name in patch.removed:
                continue
            for pin, net in sorted(patch.cells[name]["pins"].items()):
                if routed.cells[name]["pins"].get(pin) != net:
                    out.write(f"connect {name} {pin} {net}\n")
        for name in sorted(patch.added, key=lambda n: int(n.rsplit("_", 1)[1])):
            for pin, net in sorted(patch.cells[name]["pins"].items()):
                out.write(f"connect {name} {pin} {net}\n")
        for net in sorted(set(routed.driver) | set(routed.loads)):
            if net not in used and net not in routed.ports and not net.startswith("<const"):
                out.write(f"drop {net}\n")


def rewired_pins(patch):
    return sum(1 for name in patch.routed.cells if name not in patch.removed
               for pin, net in patch.cells[name]["pins"].items() if patch.routed.cells[name]["pins"].get(pin) != net)


def register_name(name):
    return re.sub(r"\$_[A-Z_]+_$", "", name.replace("\\", ""))


def changed_endpoints(old, new, stimulus, abc, folder, rounds):
    """Endpoints whose function differs, shown by simulation, with the
    prover's counterexamples added to the stimulus until the rest are
    proved equal. Endpoints left undecided count as changed."""
    old_ends, new_ends = old.endpoints(), new.endpoints()
    candidates = sorted(new_ends)
    changed = set()
    for _ in range(rounds):
        old_value, new_value = Simulation(old, stimulus), Simulation(new, stimulus)
        changed |= {e for e in candidates if old_value(old_ends[e]) != new_value(new_ends[e])}
        candidates = [e for e in candidates if e not in changed]
        if not candidates:
            return changed, set()
        miter = Miter(abc)
        for endpoint in candidates:
            miter.pair(miter.net("a", old, old_ends[endpoint]), miter.net("b", new, new_ends[endpoint]))
        proved, examples, undecided = miter.prove(folder)
        candidates = [e for index, e in enumerate(candidates) if index not in proved]
        if not candidates:
            return changed, set()
        if not examples:
            break
        for example in examples:
            stimulus.add(example)
    return changed, set(candidates)


def check_patch(patched, new, ends, abc, folder):
    """Endpoints at which the patched netlist and the new one are not
    proved equal, with counterexamples for some of them."""
    patched_ends, new_ends = patched.endpoints(), new.endpoints()
    miter = Miter(abc)
    for endpoint in ends:
        miter.pair(miter.net("a", patched, patched_ends[endpoint]), miter.net("b", new, new_ends[endpoint]))
    proved, examples, _ = miter.prove(folder)
    return [e for index, e in enumerate(ends) if index not in proved], examples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the routed level was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL, from the same synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed level")
    parser.add_argument("--lefs", required=True, help="file listing the LEFs, one a line")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells")
    parser.add_argument("--unchecked", nargs="*", default=[],
                        help="output ports that the layout rewires (scan), left out of the check")
    parser.add_argument("--slack", required=True, help="setup slack of the routed nets, a net and ps a line")
    parser.add_argument("--patch", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True, help="changed endpoints and the patch's figures")
    parser.add_argument("--abc", default="yosys-abc", help="the AIG prover")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=12, help="rounds of counterexamples before giving up")
    args = parser.parse_args()

    # The prover's files, from this run only
    folder = os.path.join(os.path.dirname(os.path.abspath(args.report)), "prover")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        with open(args.lefs) as handle:
            library = Library(handle.read().split(), args.liberty)
        old = Netlist(args.old, library)
        new = Netlist(args.new, library)
        routed = Netlist(args.routed, library)
    except (OSError, InputError, ValueError, IndexError) as error:
        sys.exit(f"eco_cones: {error}")

    old_ends, new_ends, routed_ends = old.endpoints(), new.endpoints(), routed.endpoints()
    if set(old_ends) != set(new_ends):
        gone = sorted(set(old_ends) - set(new_ends))[:5]
        came = sorted(set(new_ends) - set(old_ends))[:5]
        sys.exit(f"eco_cones: the netlists' registers, macros or ports differ (only old: {gone}; only new: {came})")
    missing = sorted(set(new_ends) - set(routed_ends))
    if missing:
        sys.exit(f"eco_cones: {len(missing)} endpoints are not in the routed netlist, first {missing[:5]}")

    slack = {}
    try:
        with open(args.slack) as handle:
            for line in handle:
                net, value = line.split()
                slack[net] = float(value)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_cones: cannot read the slack file: {error}")
    if not slack:
        sys.exit(f"eco_cones: {args.slack} gives no slack")

    stimulus = Stimulus(args.patterns, args.seed)
    try:
        changed, unproved = changed_endpoints(old, new, stimulus, args.abc, folder, args.rounds)
    except InputError as error:
        sys.exit(f"eco_cones: {error}")
    changed |= unproved
    if not changed:
        sys.exit("eco_cones: no endpoint changed; the new netlist computes what the old one does")
    print(f"eco_cones: {len(changed)} endpoints changed ({len(unproved)} of them taken as changed unproved)")

    # The patch, then a proof that the patched routed netlist computes
    # what the new one does at every endpoint but the scan outputs. Each
    # counterexample joins the stimulus and the patch is built again.
    checked = [e for e in sorted(new_ends) if not (e[0] == "<port>" and e[1] in args.unchecked)]
    try:
        for _ in range(args.rounds):
            patch = Patch(routed, new, stimulus, checked, new_ends, routed_ends, dict(slack))
            left = patch.build()
            patch.sweep()
            wrong, examples = check_patch(patch.netlist(), new, checked, args.abc, folder)
            print(f"eco_cones: patch of {len(patch.added)} cells added, {len(patch.removed)} removed; "
                  f"{len(left)} endpoints wrong by simulation, {len(wrong)} not proved")
            if not wrong or not examples:
                break
            for example in examples:
                stimulus.add(example)
    except InputError as error:
        sys.exit(f"eco_cones: {error}")
    rewired = rewired_pins(patch)

    with open(args.report, "w") as out:
        out.write(f"FIGURE changed_endpoints {len(changed)}\n")
        out.write(f"FIGURE unproved_taken_as_changed {len(unproved)}\n")
        out.write(f"FIGURE counterexamples {len(stimulus.examples)}\n")
        out.write(f"FIGURE cells_added {len(patch.added)}\n")
        out.write(f"FIGURE cells_removed {len(patch.removed)}\n")
        out.write(f"FIGURE pins_rewired {rewired}\n")
        out.write(f"FIGURE endpoints_checked {len(checked)}\n")
        out.write(f"FIGURE endpoints_not_proved {len(wrong)}\n")
        registers = defaultdict(list)
        for name, pin in sorted(changed):
            registers[register_name(name)].append(pin)
        for name in sorted(registers):
            out.write(f"CHANGED {name} {' '.join(registers[name])}\n")
        for name, pin in wrong:
            out.write(f"NOT_PROVED {register_name(name)}/{pin}\n")

    # A patch that is not proved is kept apart, for reading only
    print(f"eco_cones: {len(patch.added)} cells added, {len(patch.removed)} removed, {rewired} pins rewired")
    if wrong:
        write_patch(args.patch + ".unproved", patch)
        sys.exit(f"eco_cones: {len(wrong)} endpoints are not proved equal after the patch, first {wrong[:3]}")
    write_patch(args.patch, patch)
    print(f"eco_cones: the patched netlist equals the new one at all {len(checked)} endpoints checked")


if __name__ == "__main__":
    main()
