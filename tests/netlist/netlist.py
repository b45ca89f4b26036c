# Flat gate-level netlist reader

import re

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<escaped>\\\S+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<symbol>[()\[\]{}.,;:=\#])
    """,
    re.VERBOSE | re.DOTALL,
)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: its ports, and each instance's cell and pin nets."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self._parse(open(path).read())

    # Split the text into tokens, each with its line
    def _tokens(self, text):
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.path}:{line}: cannot read {text[position:position + 20]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment"):
                yield kind, value, line
            line += value.count("\n")
            position = match.end()

    def _parse(self, text):
        self._stream = list(self._tokens(text))
        self._index = 0
        self._expect("module")
        self.module = self._take()[1]
        self._skip_to(";")
        while True:
            kind, value, line = self._take()
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                self._declaration(value)
            elif kind in ("name", "escaped"):
                self._instance(value, line)
            else:
                raise NetlistError(f"{self.path}:{line}: unexpected {value!r}")
        if self._index != len(self._stream):
            line = self._stream[self._index][2]
            raise NetlistError(f"{self.path}:{line}: text after endmodule; only one flat module is read")

    def _take(self):
        if self._index >= len(self._stream):
            raise NetlistError(f"{self.path}: ends inside a statement")
        token = self._stream[self._index]
        self._index += 1
        return token

    def _peek(self):
        if self._index >= len(self._stream):
            raise NetlistError(f"{self.path}: ends inside a statement")
        return self._stream[self._index]

    def _expect(self, wanted):
        kind, value, line = self._take()
        if value != wanted:
            raise NetlistError(f"{self.path}:{line}: expected {wanted!r}, found {value!r}")

    def _skip_to(self, wanted):
        while self._take()[1] != wanted:
            pass

    # Read a port or wire declaration, expanding a range into bits
    def _declaration(self, keyword):
        low = high = None
        if self._peek()[1] == "[":
            self._take()
            high = int(self._take()[1])
            self._expect(":")
            low = int(self._take()[1])
            self._expect("]")
        while True:
            kind, name, line = self._take()
            if kind not in ("name", "escaped"):
                raise NetlistError(f"{self.path}:{line}: bad name {name!r} in a declaration")
            bits = [name] if low is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword == "output":
                self.outputs.update(bits)
            elif keyword == "inout":
                raise NetlistError(f"{self.path}:{line}: inout port {name} is not supported")
            separator = self._take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}:{line}: unexpected {separator!r} in a declaration")

    # Read one cell instance with named connections
    def _instance(self, cell, line):
        kind, name, _ = self._take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: bad instance name {name!r}")
        if self._peek()[1] == "#":
            raise NetlistError(f"{self.path}:{line}: parameters on instance {name} are not supported")
        self._expect("(")
        pins = {}
        while self._peek()[1] != ")":
            self._expect(".")
            pin = self._take()[1]
            self._expect("(")
            pins[pin] = self._net()
            if self._peek()[1] == ",":
                self._take()
        self._expect(")")
        self._expect(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}:{line}: instance {name} appears twice")
        self.instances[name] = (cell, pins, line)

    # Read a connection: nothing, a net, a bit or a constant, or a concatenation of them
    def _net(self):
        if self._peek()[1] == ")":
            self._take()
            return None
        if self._peek()[1] == "{":
            self._take()
            nets = [self._term()]
            while self._peek()[1] == ",":
                self._take()
                nets.append(self._term())
            self._expect("}")
            net = tuple(nets)
        else:
            net = self._term()
        self._expect(")")
        return net

    def _term(self):
        kind, value, line = self._take()
        if kind == "number":
            return "'" + value
        if kind == "escaped":
            return value
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: connection {value!r} is not a net")
        if self._peek()[1] != "[":
            return value
        self._take()
        bit = self._take()[1]
        if self._peek()[1] == ":":
            raise NetlistError(f"{self.path}:{line}: part select of {value} is not read")
        self._expect("]")
        return f"{value}[{bit}]"


def short_name(name):
    """Instance or net name without the escape."""
    return name[1:] if name.startswith("\\") else name
