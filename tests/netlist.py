import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict            # pin -> its net bits, most significant first


@dataclass
class Module:
    name: str
    ports: list
    widths: dict = field(default_factory=dict)        # name -> (msb, lsb) or None
    directions: dict = field(default_factory=dict)    # port name -> input, output or inout
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)       # (left bit, right bit) from assign

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "skip":
            tokens.append(("name" if kind == "escaped" else kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"'{(value >> index) & 1}" for index in range(31, -1, -1)]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = [f"'{c}" for c in bin(int(digits))[2:]] if digits.isdigit() else ["'x"]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["'x"] * per_digit
            else:
                bits += [f"'{c}" for c in format(int(digit, 16), f"0{per_digit}b")]
    width = int(size) if size else 32
    fill = bits[0] if bits and bits[0] == "'x" else "'0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            self.fail(f"expected {value!r}" if value else "unexpected end")
        self.index += 1
        return token

    def fail(self, message):
        token = self.peek()
        raise NetlistError(f"{self.path}:{token[2]}: {message} at {token[1]!r}")

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.fail("expected a name")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            self.fail("expected a number")
        return int(token[1])

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name(), [])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.declaration(module)
                else:
                    module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in DECLARATIONS:
                self.declaration(module)
                self.take(";")
            elif keyword == "assign":
                self.assign(module)
            elif keyword in ("parameter", "localparam"):
                self.skip_statement()
            elif self.peek()[0] == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
                self.instance(module)
            else:
                self.fail("cannot read this statement")
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if width is not None or name not in module.widths:
                module.widths[name] = width
            if kind in DIRECTIONS:
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            # A comma before a direction starts the next header declaration
            if self.peek()[1] != "," or self.peek(1)[1] in DIRECTIONS:
                return
            self.take(",")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.name()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        else:
            lsb = msb
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["'0"] * (len(left) - len(right)) + right
            module.aliases += list(zip(left, right))
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("positional connections are not supported")
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


def pin_bits(instance, modules):
    """Connections of an instance by pin bit, with bus pins of a known module split."""
    bits = {}
    definition = modules.get(instance.master)
    for pin, nets in instance.pins.items():
        if definition is not None and pin in definition.widths:
            names = definition.bits(pin)
            if len(names) != len(nets):
                raise NetlistError(f"{instance.name}: {pin} has {len(nets)} bits, {instance.master} has {len(names)}")
            bits.update(zip(names, nets))
        elif len(nets) == 1:
            bits[pin] = nets[0]
        else:
            # A macro's bus, taken as [n-1:0]
            bits.update((f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
    return bits


# KIT MODELS
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
MACROS = ("fakeram_32x46", "fakeram7_256x34")
FLAVOURS = ("R", "L", "SL")


def kit_models(kit, directory, quiet=False, cell_files=CELL_FILES):
    """Run-time copies of the kit's cell and SRAM models that Icarus can read."""
    directory.mkdir(parents=True, exist_ok=True)
    text = "".join((kit / "stdcell" / name).read_text() for name in cell_files)

    # Flop and latch outputs get 10 ps, so that a register behind clock buffers
    # or a clock gate never takes the data of the same edge.
    text, outputs = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if outputs == 0:
        raise NetlistError("no flop outputs found in the kit's cell models")

    # The kit models the RVT cells only; the other flavours have the same function.
    cells = [text] + [re.sub(r"(_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text) for flavour in FLAVOURS[1:]]
    (directory / "asap7_cells.v").write_text("\n".join(cells))

    paths = [directory / "asap7_cells.v"]
    for macro in MACROS:
        text = (kit / f"{macro}.v").read_text()

        # Icarus cannot read the edge-sensitive path in the specify block.
        text, count = re.subn(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.DOTALL)

        # The model ORs a write into the old word, so a first write into unknown
        # contents would stay unknown. A plain write is what the macro does.
        text, writes = re.subn(r"\(wd_in\) \| \(mem\[addr_in\]\)", "wd_in", text)
        if count != 1 or writes != 1:
            raise NetlistError(f"{macro}.v: the specify block or the write is not where it was")
        if quiet:
            text = re.sub(r"\n\s*\$display\(\"warning: ce_in.*?\);", "\n", text)
        path = directory / f"{macro}.v"
        path.write_text(text)
        paths.append(path)
    return paths


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", Path(path).read_text(), flags=re.MULTILINE))
    return names
