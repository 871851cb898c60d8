# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.VERBOSE)

KEYWORDS_SKIPPED = {"supply0", "supply1", "tri", "reg", "specify", "parameter", "localparam"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"cannot read '{text[position:position + 30]}' near line {line}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append(value)
    return tokens


def constant_bits(token):
    """A sized constant as bit values, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        value = int(token)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["x" if bit in "x?" else bit for bit in bits]
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return ["'" + bit for bit in bits[-width:]]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_expression(self, module):
        """Bit names of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d", token):
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def parse_module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                width = self.parse_range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if token != "wire":
                        module.direction[name] = token
                    if width is not None:
                        module.ranges[name] = width
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator == "=":
                        raise NetlistError(f"net declaration with assignment at {name}")
            elif token == "assign":
                self.take()
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                module.assigns += list(zip(left, right))
            elif token in KEYWORDS_SKIPPED:
                self.skip_statement()
            else:
                module.instances.append(self.parse_instance(module))

    def parse_instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise NetlistError(f"{cell} {instance.name}: only named connections are read")
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        return instance


def read_netlist(path):
    """Modules of a structural Verilog file: name -> Module."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.MULTILINE)
    parser = Parser(tokens_of(text))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"expected a module, found '{parser.peek()}'")
        module = parser.parse_module()
        modules[module.name] = module
    return modules
