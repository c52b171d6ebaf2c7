"""Reader for the structural Verilog that synthesis and layout write, net by net bit."""
import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(`[A-Za-z_]+[^\n]*)|([()\[\]{},.;:#=])",
    re.S,
)

# Cells that pass one input to one output; latches pass data while open
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
LATCH_CELLS = re.compile(r"^(DLL|DHL)")
SCAN_FLOPS = re.compile(r"^SDF")
FLOPS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
# A spare's clock pin or inputs lie on a net driven by one of these
TIE_LOW_CELLS = re.compile(r"^TIELO")


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}          # pin -> list of bit nets, most significant first
        self.start = start      # text offsets of the statement
        self.end = None

    def bit(self, pin):
        bits = self.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}     # port -> input/output/inout
        self.width = {}         # vector name -> (msb, lsb)
        self.instances = {}
        self.assigns = []       # (lhs bits, rhs bits)
        self.text = None

    def bits_of(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits_of(port)


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        _parse(text, self.modules)
        return self


def _tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, directive, punct = match.groups()
        if escaped:
            yield ("id", escaped[1:], match.start())
        elif word:
            yield ("id", word, match.start())
        elif number:
            yield ("num", number, match.start())
        elif punct:
            yield ("p", punct, match.start())
    yield ("eof", None, len(text))


class _Stream:
    def __init__(self, text):
        self.items = list(_tokens(text))
        self.pos = 0

    def peek(self, ahead=0):
        return self.items[min(self.pos + ahead, len(self.items) - 1)]

    def take(self, value=None):
        item = self.items[self.pos]
        if value is not None and item[1] != value:
            raise SyntaxError(f"expected '{value}' at offset {item[2]}, found '{item[1]}'")
        self.pos += 1
        return item

    def skip_to(self, value):
        while self.peek()[1] != value and self.peek()[0] != "eof":
            self.pos += 1
        return self.take(value)


def _range(stream):
    stream.take("[")
    msb = int(stream.take()[1])
    stream.take(":")
    lsb = int(stream.take()[1])
    stream.take("]")
    return msb, lsb


def _expression(stream, module):
    """Bits of a connection, most significant first."""
    kind, value, _ = stream.peek()
    if value == "{":
        stream.take("{")
        bits = []
        while True:
            bits.extend(_expression(stream, module))
            if stream.peek()[1] == ",":
                stream.take(",")
                continue
            stream.take("}")
            return bits
    if kind == "num":
        stream.take()
        number = value
        if "'" not in number:
            return [f"const:{int(number) & 1}"] * 32
        size, body = number.split("'")
        body = body.lstrip("sS")
        base, digits = body[0].lower(), body[1:].replace("_", "").lower()
        size = int(size) if size else 32
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = []
            for digit in digits:
                bits.extend(list(digit * 4) if digit in "xz" else list(f"{int(digit, 16):04b}"))
        else:
            bits = list(f"{int(digits):b}")
        bits = (["0"] * size + bits)[-size:]
        return [f"const:{bit}" for bit in bits]
    if kind == "id":
        stream.take()
        name = value
        if stream.peek()[1] == "[":
            stream.take("[")
            high = int(stream.take()[1])
            if stream.peek()[1] == ":":
                stream.take(":")
                low = int(stream.take()[1])
                stream.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            stream.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)
    raise SyntaxError(f"unexpected '{value}' in a connection")


def _parse(text, modules):
    stream = _Stream(text)
    while stream.peek()[0] != "eof":
        kind, value, _ = stream.take()
        if value != "module":
            continue
        module = Module(stream.take()[1])
        module.text = text
        if stream.peek()[1] == "(":
            stream.take("(")
            while stream.peek()[1] != ")":
                item = stream.take()
                if item[0] == "id" and item[1] not in ("input", "output", "inout", "wire", "logic"):
                    module.ports.append(item[1])
            stream.take(")")
        stream.take(";")
        _parse_body(stream, module)
        modules[module.name] = module


def _parse_body(stream, module):
    while True:
        kind, value, offset = stream.peek()
        if kind == "eof":
            raise SyntaxError(f"module {module.name} has no endmodule")
        if value == "endmodule":
            stream.take()
            return
        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            stream.take()
            width = None
            if stream.peek()[1] == "[":
                width = _range(stream)
            while stream.peek()[1] != ";":
                item = stream.take()
                if item[0] == "id":
                    if width is not None:
                        module.width[item[1]] = width
                    if value in ("input", "output", "inout"):
                        module.direction[item[1]] = value
            stream.take(";")
            continue
        if value == "assign":
            stream.take()
            lhs = _expression(stream, module)
            stream.take("=")
            rhs = _expression(stream, module)
            stream.take(";")
            module.assigns.append((lhs, rhs[-len(lhs):]))
            continue
        if kind == "id":
            cell = stream.take()[1]
            if stream.peek()[1] == "#":
                stream.take("#")
                depth = 0
                while True:
                    item = stream.take()
                    if item[1] == "(":
                        depth += 1
                    elif item[1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
            name = stream.take()[1]
            instance = Instance(cell, name, offset)
            stream.take("(")
            while stream.peek()[1] != ")":
                if stream.peek()[1] == ",":
                    stream.take(",")
                    continue
                stream.take(".")
                pin = stream.take()[1]
                stream.take("(")
                if stream.peek()[1] == ")":
                    bits = []
                else:
                    bits = _expression(stream, module)
                stream.take(")")
                instance.pins[pin] = bits
            stream.take(")")
            instance.end = stream.take(";")[2] + 1
            module.instances[name] = instance
            continue
        stream.take()


class Connectivity:
    """Drivers and loads of every bit net of a module; assignments join their nets."""

    def __init__(self, module, libraries):
        self.module = module
        self.alias = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self._join(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances.values():
            sub = libraries.get(instance.cell)
            for pin, bits in instance.pins.items():
                direction = _pin_direction(instance.cell, pin, sub)
                for index, bit in enumerate(bits):
                    net = self.net(bit)
                    width = len(bits)
                    entry = (instance, pin, width - 1 - index)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)

    def _root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _join(self, left, right):
        left, right = self._root(left), self._root(right)
        if left == right:
            return
        # keep a port bit as the name of the joined net
        if self._is_port(left):
            self.alias[right] = left
        else:
            self.alias[left] = right

    def _is_port(self, bit):
        return bit.split("[")[0] in self.module.direction

    def net(self, bit):
        return self._root(bit)

    def nets_of_port(self, port):
        return [self.net(bit) for bit in self.module.port_bits(port)]


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}


def _pin_direction(cell, pin, sub):
    if sub is not None:
        return sub.direction.get(pin, "input")
    return "output" if pin in OUTPUT_PINS else "input"
