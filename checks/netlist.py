# Structural Verilog netlist reader

import re

TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,:=;#~]|\S")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def cells(self):
        return {cell for cell, _, _ in self.instances}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, tokens, netlist, statement):
        self.tokens = tokens
        self.position = 0
        self.netlist = netlist
        self.statement = statement

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected '{expected}' but found '{token}' in: {self.statement[:200]}")
        self.position += 1
        return token

    def at_end(self):
        return self.position >= len(self.tokens)

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self):
        # One expression: a constant, a name, a bit or part select, or a concatenation
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = identifier(self.take())
        if not re.match(r"^[\w$\\.\[\]:]+$", name) and not token.startswith("\\"):
            raise NetlistError(f"unexpected '{token}' in: {self.statement[:200]}")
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
        if name in self.netlist.widths:
            high, low = self.netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    modules = 0
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        reader = Reader(tokens, netlist, statement.strip())
        keyword = tokens[0]

        # Module header
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path} holds more than one module")
            reader.take()
            netlist.module = identifier(reader.take())
            continue
        if netlist.module is None:
            raise NetlistError(f"statement before the module header: {statement.strip()[:200]}")

        # Declarations
        if keyword in ("input", "output", "inout", "wire"):
            reader.take()
            width = reader.range() if reader.peek() == "[" else None
            while not reader.at_end():
                name = identifier(reader.take())
                if width:
                    netlist.widths[name] = width
                if keyword != "wire":
                    high, low = width if width else (None, None)
                    if width:
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits = [name]
                    netlist.ports[name] = (keyword, bits)
                    netlist.port_order.append(name)
                if not reader.at_end():
                    reader.take(",")
            continue

        # Continuous assignments between nets
        if keyword == "assign":
            reader.take()
            left = reader.bits()
            reader.take("=")
            right = reader.bits()
            if not reader.at_end() or len(left) != len(right):
                raise NetlistError(f"unsupported assignment: {statement.strip()[:200]}")
            netlist.assigns.append((left, right))
            continue

        # Cell instances
        cell = identifier(reader.take())
        name = identifier(reader.take())
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            reader.take(".")
            pin = identifier(reader.take())
            reader.take("(")
            pins[pin] = [] if reader.peek() == ")" else reader.bits()
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        if not reader.at_end():
            raise NetlistError(f"unparsed text after instance {name}: {statement.strip()[:200]}")
        netlist.instances.append((cell, name, pins))

    if netlist.module is None:
        raise NetlistError(f"{path} holds no module")
    return netlist
