import argparse
import gzip
import hashlib
import itertools
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

import odb

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([\[\](){},;:.=])")
COMMENT = re.compile(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", re.S)
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
FUNCTION = re.compile(r"^([A-Z0-9]+?)x(p?\d+)")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR|AOI?|OAI?|MAJ)\d")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*$")
LIBERTY = re.compile(r'\bcell\s*\(\s*"?([^)"\s]+)"?\s*\)|\bpin\s*\(\s*"?([^)"\s]+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
SDC_PIN = re.compile(r"get_pins \{([^}]*)/[A-Za-z0-9_]+\}")
CLOCK_PINS = ("CLK",)

# Random patterns at the cone boundaries, in groups with the chance of a one
# skewed, so that wide compares and reductions also toggle, and 64 patterns
# around each counterexample.
PATTERN_BIASES = (0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01)
RANDOM_PATTERNS = 1024
EXAMPLE_PATTERNS = 64
COUNTEREXAMPLES = 32
CANDIDATES = 400
VERIFIED = 8


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def braced(name):
    if "{" in name or "}" in name:
        sys.exit(f"eco_cones: name {name} cannot be written in braces")
    return "{" + name + "}"


# CELL FUNCTIONS
class Expression:
    """A Liberty function, evaluated bit-parallel on integers."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^'&|]", text)
        self.position = 0
        self.tree = self.sum()
        self.pins = sorted(set(self.names(self.tree)))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def sum(self):
        node = self.product()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.product())
        return node

    def product(self):
        node = self.exclusive()
        while self.peek() not in (None, "+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.unary())
        return node

    def unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.unary())
        elif token == "(":
            node = self.sum()
            self.take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def names(self, node):
        if node[0] == "pin":
            yield node[1]
        for child in node[1:]:
            if isinstance(child, tuple):
                yield from self.names(child)

    def evaluate(self, values, mask, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(values, mask, node[1])
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def rows(self):
        """On-set of the function as BLIF rows over its sorted pins."""
        found = []
        for point in range(1 << len(self.pins)):
            values = {pin: (point >> i) & 1 for i, pin in enumerate(self.pins)}
            if self.evaluate(values, 1):
                found.append("".join(str(values[pin]) for pin in self.pins) + " 1")
        return found


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions[(cell, pin)] = Expression(match.group(3))
    return functions


# NETLIST
class Netlist:
    """A flat structural netlist as Yosys writes it, bit by bit."""

    def __init__(self, path, db):
        self.db = db
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.directions = {}
        self.memo = {}
        self.simulated = {}
        text = COMMENT.sub(" ", open(path).read())
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, based, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif based is not None:
                tokens.append(("const", based))
            elif number is not None:
                tokens.append(("num", int(number)))
            else:
                tokens.append(("mark", mark))
        statement = []
        for token in tokens:
            if token == ("mark", ";") or token == ("id", "endmodule"):
                if statement:
                    self.statement(statement)
                statement = []
            else:
                statement.append(token)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bit in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if bit in self.driver:
                        sys.exit(f"eco_cones: {bit} has two drivers in {path}")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        self.input_set = set(self.inputs)
        self.output_set = set(self.outputs)

    def statement(self, tokens):
        head = tokens[0][1]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire", "reg"):
            index = 1
            msb = lsb = None
            if tokens[1] == ("mark", "["):
                msb, lsb = tokens[2][1], tokens[4][1]
                index = 6
            for kind, name in tokens[index:]:
                if kind != "id":
                    continue
                if msb is not None:
                    self.widths[name] = (msb, lsb)
                if head == "input":
                    self.inputs.extend(self.whole(name))
                elif head == "output":
                    self.outputs.extend(self.whole(name))
            return
        if head == "assign":
            sys.exit("eco_cones: assign statements are not expected in a synthesized netlist")
        master, name = tokens[0][1], tokens[1][1]
        if tokens[2] != ("mark", "("):
            sys.exit(f"eco_cones: cannot read the statement of {name}")
        pins = {}
        index = 3
        while tokens[index] != ("mark", ")"):
            if tokens[index] == ("mark", ","):
                index += 1
                continue
            pin = tokens[index + 1][1]
            bits, index = self.expression(tokens, index + 3)
            index += 1
            if len(bits) == 1 and self.mterm(master, pin) is not None:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        for pin in pins:
            if self.mterm(master, pin) is None:
                sys.exit(f"eco_cones: {master} has no pin {pin}")
        self.cells[name] = (master, pins)

    def whole(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, tokens, index):
        kind, value = tokens[index]
        if (kind, value) == ("mark", "{"):
            bits = []
            index += 1
            while tokens[index] != ("mark", "}"):
                if tokens[index] == ("mark", ","):
                    index += 1
                    continue
                part, index = self.expression(tokens, index)
                bits.extend(part)
            return bits, index + 1
        if kind == "const":
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], index + 1
        if kind != "id":
            sys.exit(f"eco_cones: unexpected {value} in a connection")
        if tokens[index + 1] == ("mark", "["):
            first = tokens[index + 2][1]
            if tokens[index + 3] == ("mark", ":"):
                last = tokens[index + 4][1]
                step = -1 if first >= last else 1
                return [f"{value}[{i}]" for i in range(first, last + step, step)], index + 6
            return [f"{value}[{first}]"], index + 4
        return self.whole(value), index + 1

    def mterm(self, master, pin):
        found = self.db.findMaster(master)
        if found is None:
            sys.exit(f"eco_cones: no cell {master} in the libraries")
        return found.findMTerm(pin)

    def direction(self, master, pin):
        key = (master, pin)
        if key not in self.directions:
            self.directions[key] = self.mterm(master, pin).getIoType()
        return self.directions[key]

    def input_pins(self, name):
        master, pins = self.cells[name]
        return {pin: bit for pin, bit in pins.items() if self.direction(master, pin) == "INPUT"}

    # Cells that keep their name from one synthesis to the next: flops,
    # clock gates and macros. Flops are matched without Yosys's type suffix.
    def kind(self, master):
        if FLOP.match(master) or CLOCK_GATE.match(master) or self.db.findMaster(master).isBlock():
            return "anchor"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if BUFFER.match(master):
            return "buffer"
        return "gate"

    def anchors(self):
        found = {}
        for name, (master, _) in self.cells.items():
            if self.kind(master) == "anchor":
                key = REGISTER_SUFFIX.sub("", name)
                if key in found:
                    sys.exit(f"eco_cones: {name} and {found[key]} share the key {key}")
                found[key] = name
        return found

    # Structural signature of a net: cell functions down to anchors, ports and
    # constants. Buffers are transparent, and the inputs of a gate whose
    # function is symmetric in a pin group are sorted within the group.
    def signature(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = [b for b in self.fanin(top) if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.compute(top)
            stack.pop()
        return self.memo[bit]

    def fanin(self, bit):
        if bit not in self.driver:
            return []
        name, _ = self.driver[bit]
        master, _ = self.cells[name]
        if self.kind(master) in ("gate", "buffer"):
            return list(self.input_pins(name).values())
        return []

    def compute(self, bit):
        if bit in ("1'b0", "1'b1"):
            text = "const:" + bit[-1]
        elif bit not in self.driver:
            text = ("in:" if bit in self.input_set else "open:") + bit
        else:
            name, pin = self.driver[bit]
            master, _ = self.cells[name]
            kind = self.kind(master)
            if kind == "anchor":
                text = f"q:{REGISTER_SUFFIX.sub('', name)}:{pin}"
            elif kind in ("one", "zero"):
                text = "const:" + ("1" if kind == "one" else "0")
            elif kind == "buffer":
                return self.memo[self.input_pins(name)["A"]]
            else:
                inputs = self.input_pins(name)
                cell = function(master)
                if SYMMETRIC.match(cell):
                    groups = defaultdict(list)
                    for input_pin, input_bit in inputs.items():
                        groups[input_pin.rstrip("0123456789")].append(self.memo[input_bit])
                    body = "|".join(sorted(",".join(sorted(group)) for group in groups.values()))
                else:
                    body = ",".join(f"{p}={self.memo[b]}" for p, b in sorted(inputs.items()))
                text = f"{cell}:{pin}({body})"
        return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()

    def leaf(self, bit):
        """Name of a cone boundary, which both netlists share, or None inside a cone."""
        if bit in ("1'b0", "1'b1"):
            return "const" + bit[-1]
        if bit not in self.driver:
            return ("in:" if bit in self.input_set else f"open:{id(self)}:") + bit
        name, pin = self.driver[bit]
        kind = self.kind(self.cells[name][0])
        if kind == "anchor":
            return f"q:{REGISTER_SUFFIX.sub('', name)}:{pin}"
        if kind in ("one", "zero"):
            return "const" + ("1" if kind == "one" else "0")
        return None

    def fanin_nets(self, bits):
        """Nets inside the cones of the given nets, down to their boundaries."""
        found = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in found or self.leaf(bit) is not None:
                continue
            found.add(bit)
            stack.extend(self.input_pins(self.driver[bit][0]).values())
        return found

    def fanout(self, bits):
        """Nets and endpoints that the given nets reach through gates and buffers."""
        nets = set()
        points = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in nets:
                continue
            nets.add(bit)
            if bit in self.output_set:
                points.add((None, bit))
            for name, pin in self.loads.get(bit, []):
                master, pins = self.cells[name]
                if self.kind(master) == "anchor":
                    points.add((REGISTER_SUFFIX.sub("", name), pin))
                else:
                    stack.extend(b for p, b in pins.items() if self.direction(master, p) == "OUTPUT")
        return nets, points

    def levels(self):
        """Logic depth of every net from the cone boundaries."""
        depth = {}
        for bit in sorted(self.driver):
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in depth:
                    stack.pop()
                    continue
                if self.leaf(top) is not None:
                    depth[top] = 0
                    stack.pop()
                    continue
                inputs = list(self.input_pins(self.driver[top][0]).values())
                pending = [b for b in inputs if b not in depth]
                if pending:
                    stack.extend(pending)
                    continue
                depth[top] = 1 + max((depth[b] for b in inputs), default=0)
                stack.pop()
        return depth

    def endpoints(self):
        """Signature at every anchor input and output port, keyed by (anchor, pin) or port."""
        found = {}
        for key, name in self.anchors().items():
            for pin, bit in self.input_pins(name).items():
                found[(key, pin)] = self.signature(bit)
        for bit in self.outputs:
            found[(None, bit)] = self.signature(bit)
        return found


# EQUIVALENCE
class Miter:
    """Cones of both netlists as one BLIF model for ABC, with the cone boundaries matched by
    name. A frozen net named in substitute is driven by the net given there instead, as
    (netlist, net, inverted)."""

    def __init__(self, old, new, functions, substitute=None):
        self.netlists = {"old": old, "new": new}
        self.functions = functions
        self.substitute = substitute or {}
        self.wires = {}
        self.lines = []
        self.inputs = []
        self.outputs = []
        self.done = set()

    def wire(self, tag, bit):
        boundary = self.netlists[tag].leaf(bit)
        key = ("leaf", boundary) if boundary is not None and not boundary.startswith("const") else (tag, bit)
        if key not in self.wires:
            self.wires[key] = f"w{len(self.wires)}"
            if key[0] == "leaf":
                self.inputs.append(self.wires[key])
        return self.wires[key]

    def cone(self, tag, bit):
        stack = [(tag, bit)]
        while stack:
            tag, top = stack.pop()
            if (tag, top) in self.done:
                continue
            self.done.add((tag, top))
            netlist = self.netlists[tag]
            if tag == "old" and top in self.substitute:
                source_tag, source, inverted = self.substitute[top]
                self.lines.append(f".names {self.wire(source_tag, source)} {self.wire(tag, top)}\n"
                                  + ("0 1" if inverted else "1 1"))
                stack.append((source_tag, source))
                continue
            boundary = netlist.leaf(top)
            if boundary is not None:
                if boundary.startswith("const"):
                    self.lines.append(f".names {self.wire(tag, top)}" + ("\n1" if boundary == "const1" else ""))
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            if netlist.kind(master) == "buffer":
                expression, sources = None, {"A": netlist.input_pins(name)["A"]}
            else:
                expression = self.functions.get((master, pin))
                if expression is None:
                    sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
                sources = {p: pins[p] for p in expression.pins}
            names = [self.wire(tag, source) for source in sources.values()]
            stack.extend((tag, source) for source in sources.values())
            rows = ["1 1"] if expression is None else expression.rows()
            self.lines.append(f".names {' '.join(names)} {self.wire(tag, top)}\n" + "\n".join(rows))

    def output(self, name, sources, rows):
        self.outputs.append(name)
        self.lines.append(f".names {' '.join(sources)} {name}\n{rows}")

    def write(self, path):
        with open(path, "w") as out:
            out.write(".model miter\n.inputs " + " ".join(self.inputs) + "\n.outputs " + " ".join(self.outputs) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")

    def counterexample(self, work, stem):
        """Boundary values under which some output is 1, or None."""
        miter = os.path.join(work, f"{stem}.blif")
        result = os.path.join(work, f"{stem}.cex")
        self.write(miter)
        if os.path.exists(result):
            os.remove(result)
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; orpos; sat -C 100000; write_cex -n {result}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or "SATISFIABLE" not in run.stdout or "UNSATISFIABLE" in run.stdout \
                or not os.path.exists(result):
            return None
        names = {wire: key[1] for key, wire in self.wires.items() if key[0] == "leaf"}
        values = {}
        for line in open(result):
            match = re.match(r"^(\w+?)(@0)?=([01])$", line.strip())
            if match and match.group(1) in names:
                values[names[match.group(1)]] = int(match.group(3))
        return values

    def run(self, work, stem, script):
        miter = os.path.join(work, f"{stem}.blif")
        result = os.path.join(work, f"{stem}_abc.blif")
        self.write(miter)
        if os.path.exists(result):
            os.remove(result)
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; {script}; write_blif {result}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit(f"eco_cones: ABC failed on {miter}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return blif_roots(open(result).read())


def blif_roots(text):
    """Each signal of a BLIF model as (root, inverted), following buffers and inverters, with
    constants as the roots 0 and 1."""
    alias = {}
    lines = text.replace("\\\n", " ").split("\n")
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields or fields[0] != ".names":
            continue
        rows = []
        for row in lines[index + 1:]:
            if row.startswith("."):
                break
            if row.strip():
                rows.append(row.strip())
        signals = fields[1:]
        if len(signals) == 1:
            alias[signals[0]] = ("1", False) if rows == ["1"] else ("0", False)
        elif len(signals) == 2 and rows in (["1 1"], ["0 1"]):
            alias[signals[1]] = (signals[0], rows == ["0 1"])
    roots = {}

    def root(name):
        inverted = False
        seen = set()
        while name in alias and name not in seen and name not in ("0", "1"):
            seen.add(name)
            name, flip = alias[name]
            inverted ^= flip
        if name in ("0", "1") and inverted:
            return ("1" if name == "0" else "0"), False
        return name, inverted

    for name in alias:
        roots[name] = root(name)
    return roots


def prove(pairs, old, new, functions, work, stem, substitute=None):
    """Indices of the (frozen net, patched net, inverted) triples that ABC proves equal, or
    complementary where inverted."""
    if not pairs:
        return set()
    miter = Miter(old, new, functions, substitute)
    for index, (old_bit, new_bit, inverted) in enumerate(pairs):
        miter.cone("old", old_bit)
        miter.cone("new", new_bit)
        miter.output(f"d{index}", [miter.wire("old", old_bit), miter.wire("new", new_bit)],
                     "00 1\n11 1" if inverted else "01 1\n10 1")
    roots = miter.run(work, stem, "strash; fraig -C 20000")
    return {index for index in range(len(pairs)) if roots.get(f"d{index}") == ("0", False)}


def equivalences(old, new, old_bits, new_bits, functions, work):
    """Classes of proven equal or complementary nets across both netlists, as a map from
    (netlist, net) to (class, inverted)."""
    miter = Miter(old, new, functions)
    names = {}
    for tag, bits in (("old", old_bits), ("new", new_bits)):
        for bit in bits:
            miter.cone(tag, bit)
            names[f"p{len(names)}"] = (tag, bit)
            miter.output(f"p{len(names) - 1}", [miter.wire(tag, bit)], "1 1")
    roots = miter.run(work, "classes", "strash; fraig -C 5000")
    return {net: roots.get(name, (name, False)) for name, net in names.items()}


def simulate(netlist, bits, functions, boundary_values, mask):
    """Values of nets under the shared patterns at the cone boundaries."""
    values = netlist.simulated
    stack = list(bits)
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        boundary = netlist.leaf(top)
        if boundary is not None:
            if boundary.startswith("const"):
                values[top] = mask if boundary == "const1" else 0
            else:
                values[top] = boundary_values(boundary)
            stack.pop()
            continue
        name, pin = netlist.driver[top]
        master, pins = netlist.cells[name]
        if netlist.kind(master) == "buffer":
            sources = {"A": netlist.input_pins(name)["A"]}
        else:
            sources = {p: pins[p] for p in functions[(master, pin)].pins}
        pending = [b for b in sources.values() if b not in values]
        if pending:
            stack.extend(pending)
            continue
        if netlist.kind(master) == "buffer":
            values[top] = values[sources["A"]]
        else:
            values[top] = functions[(master, pin)].evaluate({p: values[b] for p, b in sources.items()}, mask)
        stack.pop()
    return values


# DATABASE EDITS
class Patch:
    """Edits the database in memory and writes each edit as a Tcl command."""

    def __init__(self, db, block):
        self.db = db
        self.block = block
        self.lines = []
        self.count = 0
        self.new_insts = []
        self.removed = []
        self.touched = set()

    def name(self, stem):
        while True:
            self.count += 1
            candidate = f"eco_{stem}_{self.count}"
            if self.block.findInst(candidate) is None and self.block.findNet(candidate) is None:
                return candidate

    def create_inst(self, master, name):
        inst = odb.dbInst.create(self.block, self.db.findMaster(master), name)
        self.lines.append(f"odb::dbInst_create $block [$db findMaster {master}] {braced(name)}")
        self.new_insts.append(inst)
        return inst

    def create_net(self, name=None):
        name = name or self.name("net")
        net = odb.dbNet.create(self.block, name)
        self.lines.append(f"odb::dbNet_create $block {braced(name)}")
        return net

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None and old.getName() == net.getName():
            return
        if old is not None:
            self.disconnect(iterm)
        iterm.connect(net)
        self.touched.add(net.getName())
        self.lines.append(f"[[$block findInst {braced(iterm.getInst().getName())}] findITerm "
                          f"{braced(iterm.getMTerm().getName())}] connect [$block findNet {braced(net.getName())}]")

    def disconnect(self, iterm):
        net = iterm.getNet()
        if net is None:
            return None
        iterm.disconnect()
        self.touched.add(net.getName())
        self.lines.append(f"[[$block findInst {braced(iterm.getInst().getName())}] findITerm "
                          f"{braced(iterm.getMTerm().getName())}] disconnect")
        return net

    def connect_port(self, bterm, net):
        old = bterm.getNet()
        if old is not None:
            bterm.disconnect()
            self.touched.add(old.getName())
            self.lines.append(f"[$block findBTerm {braced(bterm.getName())}] disconnect")
        bterm.connect(net)
        self.touched.add(net.getName())
        self.lines.append(f"[$block findBTerm {braced(bterm.getName())}] connect [$block findNet {braced(net.getName())}]")
        return old

    def destroy_inst(self, inst):
        nets = [i.getNet() for i in inst.getITerms() if i.getNet() is not None and not i.getNet().isSpecial()]
        for net in nets:
            self.touched.add(net.getName())
        self.removed.append((inst.getName(), inst.getMaster().getName()))
        self.new_insts = [i for i in self.new_insts if i.getName() != inst.getName()]
        self.lines.append(f"odb::dbInst_destroy [$block findInst {braced(inst.getName())}]")
        odb.dbInst.destroy(inst)
        return nets

    def destroy_net(self, net):
        self.touched.discard(net.getName())
        self.lines.append(f"odb::dbNet_destroy [$block findNet {braced(net.getName())}]")
        odb.dbNet.destroy(net)

    def place(self, inst, x, y):
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        self.lines.append(f"[$block findInst {braced(inst.getName())}] setLocation {int(x)} {int(y)}")
        self.lines.append(f"[$block findInst {braced(inst.getName())}] setPlacementStatus PLACED")


def loads(net):
    found = [i for i in net.getITerms() if i.isInputSignal()]
    found += [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    return found


def drivers(net):
    found = [i for i in net.getITerms() if i.isOutputSignal()]
    found += [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
    return found


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


class Eco:
    def __init__(self, db, frozen, patched, functions, work):
        self.db = db
        self.functions = functions
        self.work = work
        self.block = db.getChip().getBlock()
        self.old = frozen
        self.new = patched
        self.patch = Patch(db, self.block)
        self.by_name = {unescape(i.getName()): i for i in self.block.getInsts()}
        self.old_anchors = frozen.anchors()
        self.new_anchors = patched.anchors()
        self.db_anchor = {}
        for key, name in self.old_anchors.items():
            inst = self.by_name.get(name)
            if inst is None:
                sys.exit(f"eco_cones: {name} of the frozen netlist is not in the database")
            self.db_anchor[key] = inst
        self.old_nets = defaultdict(list)
        for bit in list(frozen.driver) + frozen.inputs:
            self.old_nets[frozen.signature(bit)].append(bit)
        self.frozen_memo = {}
        self.patched_memo = {}
        self.reused = 0
        self.inverted = {}
        self.substitutions = {}
        self.examples = []
        self.classes = {}
        self.patterns = {}
        self.summary = {}
        self.forbidden = set()

    # FROZEN NETS IN THE DATABASE
    def port_net(self, bit):
        bterm = self.block.findBTerm(bit)
        if bterm is None or bterm.getNet() is None:
            return None
        net = bterm.getNet()
        while True:
            sinks = loads(net)
            if len(sinks) != 1 or not isinstance(sinks[0], odb.dbITerm):
                return net
            inst = sinks[0].getInst()
            if not (BUFFER.match(inst.getMaster().getName()) and inst.getName().startswith("input")):
                return net
            net = inst.getFirstOutput().getNet()

    def frozen_net(self, bit):
        if bit in self.frozen_memo:
            return self.frozen_memo[bit]
        net = None
        if bit not in self.old.driver:
            if bit in self.old.input_set:
                net = self.port_net(bit)
        else:
            name, pin = self.old.driver[bit]
            master, pins = self.old.cells[name]
            kind = self.old.kind(master)
            if kind == "anchor":
                net = self.db_anchor[REGISTER_SUFFIX.sub("", name)].findITerm(pin).getNet()
            elif kind in ("gate", "buffer"):
                inst = self.by_name.get(name)
                if inst is not None and function(inst.getMaster().getName()) == function(master):
                    iterm = inst.findITerm(pin)
                    net = iterm.getNet() if iterm is not None else None
                elif inst is None and kind == "buffer":
                    net = self.frozen_net(pins["A"])
        self.frozen_memo[bit] = net
        return net

    # PATCHED NETS IN THE DATABASE
    def patched_net(self, bit):
        """The database net that carries a net of the patched netlist, built where needed."""
        if bit in self.patched_memo:
            return self.patched_memo[bit]
        net = self.structural(bit)
        if net is None:
            net = self.functional(bit)
        if net is not None:
            self.reused += 1
            self.patched_memo[bit] = net
            return net
        if bit in ("1'b0", "1'b1"):
            net = self.tie(bit == "1'b1")
        elif bit not in self.new.driver:
            net = self.port_net(bit) if bit in self.new.input_set else None
            if net is None:
                sys.exit(f"eco_cones: {bit} of the patched netlist has no driver in the database")
        else:
            name, pin = self.new.driver[bit]
            master, pins = self.new.cells[name]
            kind = self.new.kind(master)
            if kind == "anchor":
                inst = self.anchor(REGISTER_SUFFIX.sub("", name))
                iterm = inst.findITerm(pin)
                net = iterm.getNet()
                if net is None:
                    net = self.patch.create_net()
                    self.patch.connect(iterm, net)
            elif kind in ("one", "zero"):
                net = self.tie(kind == "one")
            elif kind == "buffer":
                net = self.patched_net(pins["A"])
            else:
                inst = self.patch.create_inst(master, self.patch.name("cell"))
                outputs = {}
                for output_pin, output_bit in pins.items():
                    if self.new.direction(master, output_pin) == "OUTPUT":
                        outputs[output_pin] = self.patch.create_net()
                        self.patch.connect(inst.findITerm(output_pin), outputs[output_pin])
                        self.patched_memo[output_bit] = outputs[output_pin]
                for input_pin, input_bit in self.new.input_pins(name).items():
                    self.patch.connect(inst.findITerm(input_pin), self.patched_net(input_bit))
                net = outputs[pin]
        self.patched_memo[bit] = net
        return net

    def structural(self, bit):
        for candidate in self.old_nets.get(self.new.signature(bit), []):
            if candidate in self.forbidden:
                continue
            net = self.frozen_net(candidate)
            if net is not None:
                return net
        return None

    def inverter(self, net):
        if net.getName() not in self.inverted:
            master = next((m for m, _ in self.new.cells.values() if m.startswith("INVx1_")), "INVx1_ASAP7_75t_R")
            inst = self.patch.create_inst(master, self.patch.name("cell"))
            self.patch.connect(inst.findITerm("A"), net)
            output = self.patch.create_net()
            self.patch.connect(inst.findITerm("Y"), output)
            self.inverted[net.getName()] = output
        return self.inverted[net.getName()]

    # EQUIVALENT NETS
    def classify(self, changed, added):
        roots = [self.point_bit(self.new, self.new_anchors, p) for p in changed if p[1] not in CLOCK_PINS]
        for key in added:
            roots += [b for p, b in self.new.input_pins(self.new_anchors[key]).items() if p not in CLOCK_PINS]
        old_roots = [self.point_bit(self.old, self.old_anchors, p) for p in changed if p in self.old_points]
        self.new_cone = sorted(self.new.fanin_nets(roots))
        self.old_cone = sorted(self.old.fanin_nets(old_roots))
        mapped = [b for b in list(self.old.driver) + self.old.inputs
                  if not b.startswith("1'b") and self.frozen_net(b) is not None]
        old_bits = sorted(set(mapped) | set(self.old_cone))
        self.classes = equivalences(self.old, self.new, old_bits, self.new_cone, self.functions, self.work)
        self.members = defaultdict(list)
        for bit in mapped:
            root, inverted = self.classes[("old", bit)]
            self.members[root].append((bit, inverted))

    def equal(self, old_bit, new_bit):
        boundary = self.old.leaf(old_bit)
        if boundary is not None and boundary == self.new.leaf(new_bit):
            return True
        old_class = self.classes.get(("old", old_bit))
        return old_class is not None and old_class == self.classes.get(("new", new_bit))

    def functional(self, bit):
        """A frozen net proven equal to a patched net, or its inverse through a new inverter."""
        found = self.classes.get(("new", bit))
        if found is None or found[0] in ("0", "1"):
            return None
        for want_inverted in (False, True):
            for old_bit, inverted in self.members.get(found[0], []):
                if (inverted != found[1]) != want_inverted or old_bit in self.forbidden:
                    continue
                net = self.frozen_net(old_bit)
                if net is not None:
                    return self.inverter(net) if want_inverted else net
        return None

    # REWIRED NETS
    # Where the patch changes a signal that many registers use, the frozen gates
    # behind it are kept and only that signal is driven anew. Counterexamples
    # from ABC join the random patterns, so that simulation sees each change. A
    # frozen net can rectify the endpoints that it reaches if, under every
    # pattern, holding it at 0 or at 1 makes all of them agree with the patched
    # netlist. It then takes the frozen or patched net that gives the needed
    # values, and the change stands only once ABC proves every endpoint that it
    # reaches.
    def rectify(self, changed):
        self.substitutions = {}
        points = [p for p in changed if p in self.old_points and p in self.new_points and p[1] not in CLOCK_PINS]
        if not points:
            return changed
        self.add_counterexamples(points)
        self.old.simulated.clear()
        self.new.simulated.clear()
        mask = self.mask()
        old_bits = sorted(b for b in list(self.old.driver) + self.old.inputs if not b.startswith("1'b"))
        new_bits = sorted(b for b in list(self.new.driver) + self.new.inputs if not b.startswith("1'b"))
        simulate(self.old, old_bits, self.functions, self.boundary_value, mask)
        simulate(self.new, new_bits, self.functions, self.boundary_value, mask)
        common = sorted(set(self.old_points) & set(self.new_points), key=str)
        self.target = {p: self.new.simulated[self.point_bit(self.new, self.new_anchors, p)] for p in common}
        self.current = dict(self.old.simulated)
        self.levels = self.old.levels()
        remaining = set(points)
        rejected = set()
        while remaining:
            options = []
            for bit, reach in self.candidates(remaining):
                if bit in rejected:
                    continue
                fix = self.rectification(bit, remaining, mask)
                found = self.realize(bit, *fix) if fix else None
                if found is None:
                    rejected.add(bit)
                    continue
                options.append((-reach, found[0], -self.levels[bit], bit, found[1]))
            accepted = False
            for _, _, _, bit, source in sorted(options)[:VERIFIED]:
                trial = dict(self.substitutions)
                trial[bit] = source
                proven, reached = self.verify(trial, remaining)
                if (reached - remaining) - proven or not (remaining & proven):
                    rejected.add(bit)
                    continue
                self.substitutions = trial
                remaining -= proven
                self.current.update(self.resimulate(bit, self.value(source), mask))
                accepted = True
                break
            if not accepted:
                break
        if not self.substitutions:
            return changed
        self.forbidden = self.old.fanout(self.substitutions)[0]
        return [p for p in changed if p not in points or p in remaining]

    def add_counterexamples(self, points):
        for _ in range(COUNTEREXAMPLES):
            self.old.simulated.clear()
            self.new.simulated.clear()
            mask = self.mask()
            miter = Miter(self.old, self.new, self.functions, self.substitutions)
            outputs = 0
            for point in points:
                old_bit = self.point_bit(self.old, self.old_anchors, point)
                new_bit = self.point_bit(self.new, self.new_anchors, point)
                simulate(self.old, [old_bit], self.functions, self.boundary_value, mask)
                simulate(self.new, [new_bit], self.functions, self.boundary_value, mask)
                if self.old.simulated[old_bit] != self.new.simulated[new_bit]:
                    continue
                miter.cone("old", old_bit)
                miter.cone("new", new_bit)
                miter.output(f"d{outputs}", [miter.wire("old", old_bit), miter.wire("new", new_bit)], "01 1\n10 1")
                outputs += 1
            if not outputs:
                return
            example = miter.counterexample(self.work, "difference")
            if example is None:
                return
            self.examples.append(example)

    def mask(self):
        return (1 << (RANDOM_PATTERNS + EXAMPLE_PATTERNS * len(self.examples))) - 1

    def boundary_value(self, boundary):
        seed = int.from_bytes(hashlib.blake2b(boundary.encode(), digest_size=8).digest(), "little")
        if boundary not in self.patterns:
            generator = random.Random(seed)
            value = 0
            for index, bias in enumerate(PATTERN_BIASES):
                for position in range(RANDOM_PATTERNS // len(PATTERN_BIASES)):
                    if generator.random() < bias:
                        value |= 1 << (RANDOM_PATTERNS // len(PATTERN_BIASES) * index + position)
            self.patterns[boundary] = [value, 0]
        value, extra = self.patterns[boundary]
        while extra < len(self.examples):
            example = self.examples[extra]
            generator = random.Random(seed + extra + 1)
            bits = 0
            for position in range(EXAMPLE_PATTERNS):
                if boundary in example:
                    bit = example[boundary] ^ (position > 0 and generator.random() < 1 / 16)
                else:
                    bit = generator.random() < 0.5
                bits |= int(bit) << position
            value |= bits << (RANDOM_PATTERNS + EXAMPLE_PATTERNS * extra)
            extra += 1
        self.patterns[boundary] = [value, extra]
        return value

    def candidates(self, remaining):
        """Frozen gate outputs by the number of remaining endpoints that they reach."""
        reach = defaultdict(int)
        for point in sorted(remaining, key=str):
            for bit in self.old.fanin_nets([self.point_bit(self.old, self.old_anchors, point)]):
                reach[bit] += 1
        found = [b for b in reach if b not in self.substitutions and self.owns(b)]
        found.sort(key=lambda b: (-reach[b], -self.levels[b], b))
        return [(b, reach[b]) for b in found[:CANDIDATES]]

    def rectification(self, bit, remaining, mask):
        """Patterns where the net must be 1 and where its value matters, or None."""
        _, reached = self.old.fanout([bit])
        reached &= set(self.target)
        if not (reached & remaining):
            return None
        low = self.resimulate(bit, 0, mask)
        high = self.resimulate(bit, mask, mask)
        low_ok = high_ok = mask
        for point in reached:
            old_bit = self.point_bit(self.old, self.old_anchors, point)
            low_ok &= mask ^ (low.get(old_bit, self.current[old_bit]) ^ self.target[point])
            high_ok &= mask ^ (high.get(old_bit, self.current[old_bit]) ^ self.target[point])
        if (low_ok | high_ok) != mask:
            return None
        onset = high_ok & ~low_ok & mask
        care = (high_ok ^ low_ok) & mask
        if not care or not ((self.current[bit] ^ onset) & care):
            return None
        return onset, care

    def resimulate(self, bit, value, mask):
        """Values in the fanout of a frozen net held at the given value."""
        nets, _ = self.old.fanout([bit])
        values = {bit: value}
        for net in sorted(nets - {bit}, key=lambda b: self.levels[b]):
            name, pin = self.old.driver[net]
            master, pins = self.old.cells[name]
            if self.old.kind(master) == "buffer":
                source = self.old.input_pins(name)["A"]
                values[net] = values.get(source, self.current[source])
                continue
            expression = self.functions[(master, pin)]
            values[net] = expression.evaluate({p: values.get(pins[p], self.current[pins[p]]) for p in expression.pins},
                                              mask)
        return values

    def realize(self, bit, onset, care):
        """The cheapest net that takes the needed values, with its cost in new cells: a frozen net
        outside the fanout, its inverse, or a patched net built anew."""
        nets, _ = self.old.fanout([bit])
        best = None
        for tag, values in (("old", self.current), ("new", self.new.simulated)):
            for other, value in values.items():
                if tag == "old" and (other in nets or self.old.leaf(other) is None and not self.owns(other)
                                     and self.frozen_net(other) is None):
                    continue
                for inverted in (False, True):
                    if ((value ^ onset ^ (care if inverted else 0)) & care) != 0:
                        continue
                    cost = int(inverted) + (0 if tag == "old" else 1 + self.build_cost(other))
                    if best is None or (cost, tag, other) < best[0]:
                        best = ((cost, tag, other), (tag, other, inverted))
        return (best[0][0], best[1]) if best else None

    def value(self, source):
        tag, bit, inverted = source
        value = self.current[bit] if tag == "old" else self.new.simulated[bit]
        return value ^ self.mask() if inverted else value

    def build_cost(self, bit):
        cost = 0
        seen = set()
        stack = [bit]
        while stack and cost < 500:
            top = stack.pop()
            if top in seen or self.new.leaf(top) is not None:
                continue
            seen.add(top)
            found = self.classes.get(("new", top))
            if found is not None and self.members.get(found[0]):
                continue
            name = self.new.driver[top][0]
            if self.new.kind(self.new.cells[name][0]) != "buffer":
                cost += 1
            stack.extend(self.new.input_pins(name).values())
        return cost

    def verify(self, substitutions, remaining):
        _, reached = self.old.fanout(substitutions)
        check = sorted((reached | remaining) & set(self.target), key=str)
        pairs = [(self.point_bit(self.old, self.old_anchors, p), self.point_bit(self.new, self.new_anchors, p), False)
                 for p in check]
        proven = prove(pairs, self.old, self.new, self.functions, self.work, "rectified", substitutions)
        return {check[i] for i in proven}, reached & set(self.target)

    def owns(self, bit):
        """True where a frozen net is the output of its own gate in the database, not a net that
        it shares through a removed buffer."""
        if bit not in self.old.driver:
            return False
        name, _ = self.old.driver[bit]
        master = self.old.cells[name][0]
        inst = self.by_name.get(name)
        return self.old.kind(master) == "gate" and inst is not None and \
            function(inst.getMaster().getName()) == function(master)

    def check_loads(self, bit, source):
        """Every load of a rectified frozen net must hang on its database net, so that moving the
        net's loads moves them all."""
        stack = [bit]
        while stack:
            top = stack.pop()
            for name, _ in self.old.loads.get(top, []):
                master, pins = self.old.cells[name]
                kind = self.old.kind(master)
                if kind == "buffer" and self.by_name.get(name) is None:
                    stack.extend(b for p, b in pins.items() if self.old.direction(master, p) == "OUTPUT")
                    continue
                inst = self.db_anchor.get(REGISTER_SUFFIX.sub("", name)) if kind == "anchor" else self.by_name.get(name)
                roots = set()
                if inst is not None:
                    roots = {self.trace_back(i.getNet()).getName() for i in inst.getITerms()
                             if i.isInputSignal() and i.getNet() is not None}
                if source.getName() not in roots:
                    sys.exit(f"eco_cones: {name} does not load {source.getName()} in the database, "
                             f"so {top} cannot be driven anew")

    def trace_back(self, net):
        """Root net of a net behind buffers."""
        while True:
            source = next((i for i in drivers(net) if isinstance(i, odb.dbITerm)), None)
            if source is None or not BUFFER.match(source.getInst().getMaster().getName()):
                return net
            upstream = source.getInst().findITerm("A").getNet()
            if upstream is None:
                return net
            net = upstream

    def tie(self, high):
        prefix = "TIEHI" if high else "TIELO"
        master = next((m for m, _ in self.new.cells.values() if m.startswith(prefix)), prefix + "x1_ASAP7_75t_L")
        inst = self.patch.create_inst(master, self.patch.name("tie"))
        net = self.patch.create_net()
        self.patch.connect(inst.getFirstOutput(), net)
        return net

    def anchor(self, key):
        if key in self.db_anchor:
            return self.db_anchor[key]
        name = self.new_anchors[key]
        master = self.new.cells[name][0]
        flop = FLOP.match(master)
        if flop:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
        elif not CLOCK_GATE.match(master):
            sys.exit(f"eco_cones: the patch adds the macro {name}, and macros stay as they are")
        inst = self.patch.create_inst(master, escape(name))
        self.db_anchor[key] = inst
        return inst

    # CHANGED ENDPOINTS
    def run(self, sdc):
        old_points = self.old.endpoints()
        new_points = self.new.endpoints()
        added = sorted(set(self.new_anchors) - set(self.old_anchors))
        removed = sorted(set(self.old_anchors) - set(self.new_anchors))
        for key in set(self.new_anchors) & set(self.old_anchors):
            old_master = self.old.cells[self.old_anchors[key]][0]
            new_master = self.new.cells[self.new_anchors[key]][0]
            if self.old.kind(old_master) != "anchor" or function(old_master) != function(new_master):
                sys.exit(f"eco_cones: {key} changes from {old_master} to {new_master}")
        # Endpoints whose cones differ in structure are compared by function
        differ = sorted((point for point in new_points if point[0] not in added
                         and point in old_points and old_points[point] != new_points[point]), key=str)
        pairs = [(self.point_bit(self.old, self.old_anchors, point), self.point_bit(self.new, self.new_anchors, point))
                 for point in differ]
        proven = prove([(o, n, False) for o, n in pairs], self.old, self.new, self.functions, self.work, "endpoints")
        changed = [point for index, point in enumerate(differ) if index not in proven]
        changed += sorted((point for point in new_points if point[0] not in added and point not in old_points), key=str)
        self.restructured = len(proven)
        self.old_points = old_points
        self.new_points = new_points
        self.classify(changed, added)
        changed = self.rectify(changed)
        vanished = [p for p in old_points if p not in new_points and p[0] not in removed]
        if vanished:
            sys.exit(f"eco_cones: endpoints lost without their cell: {vanished[:5]}")
        self.check_sdc(sdc, removed)

        self.summary.update({
            "added": added, "removed": removed,
            "changed": [f"{key}/{pin}" if key else f"port {pin}" for key, pin in changed],
        })

        # New cones for the changed endpoints
        clocks = []
        plans = []
        for key in added:
            self.anchor(key)
        for key, pin in changed + [(key, pin) for key in added for pin in self.new.input_pins(self.new_anchors[key])]:
            if key is None:
                plans.append((None, pin, self.patched_net(pin)))
                continue
            bit = self.new.input_pins(self.new_anchors[key])[pin]
            if pin in CLOCK_PINS:
                clocks.append((key, pin, bit))
                continue
            plans.append((key, pin, self.patched_net(bit)))

        # Rectified nets hand every load to their new source
        moves = []
        for bit, (tag, source, inverted) in sorted(self.substitutions.items()):
            net = self.frozen_net(source) if tag == "old" else self.patched_net(source)
            moves.append((bit, self.frozen_net(bit), self.inverter(net) if inverted else net))
        dead = []
        for bit, old, net in moves:
            self.check_loads(bit, old)
            for load in loads(old):
                if isinstance(load, odb.dbBTerm):
                    self.patch.connect_port(load, net)
                else:
                    self.patch.connect(load, net)
            dead.append(old)
        for key, pin, net in plans:
            if key is None:
                dead.append(self.reconnect_port(pin, net))
            else:
                iterm = self.db_anchor[key].findITerm(pin)
                dead.append(iterm.getNet())
                self.patch.connect(iterm, net)

        # Removed flops leave their chains, and their cells go
        for key in removed:
            dead.extend(self.remove_anchor(key))

        self.place_new()
        for key, pin, bit in clocks:
            self.clock(key, pin, bit)
        for key in added:
            if SCAN_FLOP.match(self.db_anchor[key].getMaster().getName()):
                self.join_chain(self.db_anchor[key])
        self.sweep(dead)
        self.check()

    @staticmethod
    def point_bit(netlist, anchors, point):
        key, pin = point
        return pin if key is None else netlist.input_pins(anchors[key])[pin]

    def reconnect_port(self, bit, net):
        bterm = self.block.findBTerm(bit)
        current = bterm.getNet()
        driver = next((i for i in drivers(current) if isinstance(i, odb.dbITerm)), None) if current else None
        if driver is not None and BUFFER.match(driver.getInst().getMaster().getName()) \
                and driver.getInst().getName().startswith("output") and len(loads(current)) == 1:
            iterm = driver.getInst().findITerm("A")
            old = iterm.getNet()
            self.patch.connect(iterm, net)
            return old
        return self.patch.connect_port(bterm, net)

    def check_sdc(self, sdc, removed):
        if sdc is None:
            return
        referenced = {unescape(name) for name in SDC_PIN.findall(open(sdc).read())}
        for key in removed:
            if self.old_anchors[key] in referenced:
                sys.exit(f"eco_cones: the constraints refer to {self.old_anchors[key]}, which the patch removes")

    def scan_loads(self, net):
        """Loads of a net that lead through buffers to scan inputs or scan-out ports only."""
        found = []
        for load in loads(net):
            if self.scan_only(load):
                found.append(load)
        return found

    def scan_only(self, load):
        if isinstance(load, odb.dbBTerm):
            return load.getName().startswith("scan_out")
        inst = load.getInst()
        if SCAN_FLOP.match(inst.getMaster().getName()):
            return load.getMTerm().getName() == "SI"
        if not BUFFER.match(inst.getMaster().getName()):
            return False
        out = inst.getFirstOutput().getNet()
        sinks = loads(out) if out is not None else []
        return bool(sinks) and all(self.scan_only(s) for s in sinks)

    def remove_anchor(self, key):
        inst = self.db_anchor.pop(key)
        nets = []
        if SCAN_FLOP.match(inst.getMaster().getName()):
            scan_in = inst.findITerm("SI").getNet()
            scan_out = inst.findITerm("QN").getNet()
            if scan_out is not None:
                for load in self.scan_loads(scan_out):
                    if isinstance(load, odb.dbBTerm):
                        self.patch.connect_port(load, scan_in)
                    else:
                        self.patch.connect(load, scan_in)
        return self.patch.destroy_inst(inst)

    # PLACEMENT
    # A new cell starts at the mean position of the placed cells and ports on
    # its signal nets; the detailed placer legalizes it later.
    def place_new(self):
        fresh = [i for i in self.patch.new_insts if i.getPlacementStatus() == "NONE"]
        fresh_names = {i.getName() for i in fresh}
        position = {}
        fixed = {}
        for inst in fresh:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                    continue
                if net.getITermCount() > 40:
                    continue
                for other in net.getITerms():
                    owner = other.getInst()
                    if owner.getName() in fresh_names:
                        continue
                    if owner.isPlaced():
                        points.append(centre(owner))
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            fixed[inst.getName()] = points
        core = self.block.getCoreArea()
        middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
        for inst in fresh:
            points = fixed[inst.getName()]
            position[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points)) if points else middle
        neighbours = {}
        for inst in fresh:
            others = set()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial():
                    continue
                others.update(o.getInst().getName() for o in net.getITerms()
                              if o.getInst().getName() in fresh_names and o.getInst() != inst)
            neighbours[inst.getName()] = sorted(others)
        for _ in range(30):
            update = {}
            for inst in fresh:
                name = inst.getName()
                points = fixed[name] + [position[o] for o in neighbours[name]]
                if points:
                    update[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                else:
                    update[name] = position[name]
            position = update
        for inst in fresh:
            x, y = position[inst.getName()]
            width = inst.getMaster().getWidth()
            height = inst.getMaster().getHeight()
            x = min(max(x - width / 2, core.xMin()), core.xMax() - width)
            y = min(max(y - height / 2, core.yMin()), core.yMax() - height)
            self.patch.place(inst, x, y)

    # CLOCKS AND SCAN
    def clock(self, key, pin, bit):
        """Connect a clock pin to the leaf net of the nearest flop on the same clock."""
        inst = self.db_anchor[key]
        target = self.new.signature(bit)
        donor = self.donor(inst, target)
        if donor is not None:
            net = donor.findITerm("CLK").getNet()
        else:
            net = self.patched_net(bit)
        self.patch.connect(inst.findITerm(pin), net)

    def donor(self, inst, target):
        fresh = {i.getName() for i in self.patch.new_insts}
        best = None
        here = centre(inst)
        for key, other in self.db_anchor.items():
            if other.getName() in fresh or key not in self.old_anchors:
                continue
            if not SCAN_FLOP.match(other.getMaster().getName()):
                continue
            clock = self.old.input_pins(self.old_anchors[key]).get("CLK")
            if clock is None or self.old.signature(clock) != target:
                continue
            if other.findITerm("CLK").getNet() is None:
                continue
            there = centre(other)
            distance = math.hypot(here[0] - there[0], here[1] - there[1])
            if best is None or distance < best[0]:
                best = (distance, other)
        return best[1] if best else None

    def join_chain(self, inst):
        """Put a new scan flop into the chain just ahead of the flop that lends it its clock leaf."""
        fresh = {i.getName() for i in self.patch.new_insts}
        clock_net = inst.findITerm("CLK").getNet()
        candidates = [i.getInst() for i in clock_net.getITerms()
                      if i.getMTerm().getName() == "CLK" and i.getInst().getName() not in fresh
                      and SCAN_FLOP.match(i.getInst().getMaster().getName())]
        if not candidates:
            candidates = [i for i in self.db_anchor.values() if SCAN_FLOP.match(i.getMaster().getName())
                          and i.getName() not in fresh]
        here = centre(inst)
        after = min(candidates, key=lambda o: math.hypot(centre(o)[0] - here[0], centre(o)[1] - here[1]))
        scan_in = after.findITerm("SI").getNet()
        self.patch.connect(inst.findITerm("SE"), after.findITerm("SE").getNet())
        self.patch.connect(inst.findITerm("SI"), scan_in)
        output = inst.findITerm("QN").getNet()
        if output is None:
            output = self.patch.create_net()
            self.patch.connect(inst.findITerm("QN"), output)
        self.patch.connect(after.findITerm("SI"), output)
        self.summary.setdefault("chains", []).append(f"{unescape(inst.getName())} ahead of {unescape(after.getName())}")

    # SWEEP
    # Cells left driving nothing go, back towards the cone's boundary. Flops,
    # clock gates and macros stay unless the patch removes them.
    def sweep(self, nets):
        names = [n.getName() for n in nets if n is not None]
        swept = 0
        while names:
            name = names.pop()
            net = self.block.findNet(name)
            if net is None or net.isSpecial() or loads(net):
                continue
            for source in drivers(net):
                if isinstance(source, odb.dbBTerm) or not self.removable(source.getInst()):
                    continue
                inst = source.getInst()
                outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
                if any(loads(o) for o in outputs):
                    continue
                names.extend(i.getNet().getName() for i in inst.getITerms()
                             if i.isInputSignal() and i.getNet() is not None)
                output_names = [o.getName() for o in outputs]
                self.patch.destroy_inst(inst)
                swept += 1
                for output_name in output_names:
                    output = self.block.findNet(output_name)
                    if output is not None and not output.getITerms() and not output.getBTerms():
                        self.patch.destroy_net(output)
            net = self.block.findNet(name)
            if net is not None and not net.getITerms() and not net.getBTerms():
                self.patch.destroy_net(net)
        self.summary["swept"] = swept

    def removable(self, inst):
        master = inst.getMaster()
        if master.isBlock() or SCAN_FLOP.match(master.getName()) or CLOCK_GATE.match(master.getName()):
            return False
        return master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")

    def check(self):
        problems = []
        for inst in self.patch.new_insts:
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is None:
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is open")
        for name in sorted(self.patch.touched):
            net = self.block.findNet(name)
            if net is None or net.isSpecial():
                continue
            if loads(net) and not drivers(net):
                problems.append(f"net {name} has loads and no driver")
            if len(drivers(net)) > 1:
                problems.append(f"net {name} has {len(drivers(net))} drivers")
        if problems:
            sys.exit("eco_cones: " + "\n  ".join(problems[:40]))


def main():
    parser = argparse.ArgumentParser(
        description="Copy the changed cones of a patched netlist into a routed database, in openroad -python.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="frozen final database, read only")
    parser.add_argument("--sdc", help="constraints of the database, checked for removed cells")
    parser.add_argument("--edits", required=True, help="Tcl edits for the ECO session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cell functions")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    work = os.path.dirname(os.path.abspath(args.report))
    eco = Eco(db, Netlist(args.frozen, db), Netlist(args.patched, db), read_functions(args.liberty), work)
    eco.run(args.sdc)

    patch = eco.patch
    added = patch.new_insts
    removed = [name for name, _ in patch.removed if not name.startswith("eco_")]
    with open(args.edits, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the frozen and the patched netlists\n")
        out.write("\n".join(patch.lines) + "\n")
    with open(args.report, "w") as out:
        out.write(f"endpoints that differ in structure only: {eco.restructured}\n")
        out.write(f"counterexamples: {len(eco.examples)}\n")
        out.write(f"rectified frozen nets: {len(eco.substitutions)}\n")
        for bit, (tag, source, inverted) in sorted(eco.substitutions.items()):
            netlist = "frozen" if tag == "old" else "patched"
            out.write(f"  {bit} takes {'the inverse of ' if inverted else ''}{source} of the {netlist} netlist\n")
        out.write(f"changed endpoints rebuilt: {len(eco.summary['changed'])}\n")
        for point in eco.summary["changed"]:
            out.write(f"  {point}\n")
        out.write(f"added anchors: {len(eco.summary['added'])}\n")
        for key in eco.summary["added"]:
            out.write(f"  {key}\n")
        out.write(f"removed anchors: {len(eco.summary['removed'])}\n")
        for key in eco.summary["removed"]:
            out.write(f"  {key}\n")
        for line in eco.summary.get("chains", []):
            out.write(f"scan: {line}\n")
        out.write(f"cells swept: {eco.summary['swept']}\n")
        out.write(f"new cells: {len(added)}\n")
        out.write(f"removed cells: {len(removed)}\n")
        out.write(f"nets reused from the frozen design: {eco.reused}\n")
        out.write(f"edits: {len(patch.lines)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
