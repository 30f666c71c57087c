"""Reader for the flat structural Verilog that the layout writes, with the text span of every instance."""
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name[1:] if name.startswith("\\") else name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}
        self.instances = {}
        self._tokens = list(self._tokenize())
        self._position = 0
        self._parse()

    def _tokenize(self):
        position = 0
        text = self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: cannot read '{text[position:position + 40]}'")
            kind = match.lastgroup
            if kind != "space":
                yield kind, match.group(kind), match.start(), match.end()
            position = match.end()

    # Token stream

    def _peek(self):
        if self._position >= len(self._tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self._tokens[self._position]

    def _take(self, value=None):
        token = self._peek()
        if value is not None and token[1] != value:
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"{self.path}:{line}: expected '{value}', found '{token[1]}'")
        self._position += 1
        return token

    def _line(self, token):
        return self.text.count("\n", 0, token[2]) + 1

    # Grammar of a flat netlist

    def _parse(self):
        self._take("module")
        self.top = self._take()[1]
        while self._take()[1] != ";":
            pass
        while True:
            token = self._peek()
            if token[1] == "endmodule":
                return
            if token[1] in ("input", "output", "inout", "wire"):
                self._declaration()
            elif token[1] == "assign":
                raise NetlistError(f"{self.path}:{self._line(token)}: assign statements are not read")
            else:
                self._instance()

    def _range(self):
        self._take("[")
        high = int(self._take()[1])
        self._take(":")
        low = int(self._take()[1])
        self._take("]")
        return high, low

    def _declaration(self):
        kind = self._take()[1]
        bits = None
        if self._peek()[1] == "[":
            bits = self._range()
        while True:
            name = self._take()[1]
            if kind != "wire":
                if bits is None:
                    self.ports[name] = kind
                else:
                    high, low = bits
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = kind
            if self._take()[1] == ";":
                return

    def _net(self):
        """A net reference as one key: an escaped name, a bit select or a constant."""
        kind, value, _, _ = self._take()
        if kind == "escaped":
            key = value
        elif kind in ("name", "number"):
            key = value
        else:
            raise NetlistError(f"{self.path}: unexpected '{value}' in a connection")
        if self._peek()[1] == "[":
            self._take("[")
            index = self._take()[1]
            self._take("]")
            key = f"{key}[{index}]"
        return key

    def _expression(self):
        if self._peek()[1] == ")":
            return None
        if self._peek()[1] == "{":
            self._take("{")
            parts = [self._net()]
            while self._take()[1] == ",":
                parts.append(self._net())
            return tuple(parts)
        return self._net()

    def _instance(self):
        start = self._peek()[2]
        master = self._take()[1]
        kind, name, _, _ = self._take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: instance of {master} has no name")
        self._take("(")
        pins = {}
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._take()[1]
            self._take("(")
            pins[pin] = self._expression()
            self._take(")")
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        end = self._take(";")[3]
        instance = Instance(master, name, pins, (start, end))
        if instance.name in self.instances:
            raise NetlistError(f"{self.path}: instance {instance.name} appears twice")
        self.instances[instance.name] = instance


def read_outputs(model_paths):
    """Output pins of every cell module in the kit's Verilog models."""
    outputs = {}
    for path in model_paths:
        module = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
            if match and module:
                outputs[module].add(match.group(1))
            if re.match(r"\s*endmodule", line):
                module = None
    return outputs


def drivers(netlist, outputs):
    """Net to (instance, pin) of the cell output that drives it."""
    driven = {}
    for instance in netlist.instances.values():
        for pin in outputs.get(instance.master, ()):
            net = instance.pins.get(pin)
            if net is None or isinstance(net, tuple):
                continue
            if net in driven:
                raise NetlistError(f"net {net} has two drivers")
            driven[net] = (instance, pin)
    return driven
