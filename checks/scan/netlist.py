"""Astilbe-SSU checks: a reader of the structural Verilog that OpenROAD and Yosys write.

Modules, their ports (with widths), and instances with named connections. Nets are bit names:
"name" for a scalar, "name[i]" for bit i of a bus, "\\name" (kept with its backslash) for an
escaped identifier, which may itself hold brackets. Constants are "1'b0" and "1'b1".
"""
import re

_TOKEN = re.compile(r"""
    (?P<ws>\s+) | (?P<lc>//[^\n]*) | (?P<bc>/\*.*?\*/) |
    (?P<esc>\\\S+) |
    (?P<const>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+) |
    (?P<num>\d+) |
    (?P<id>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<p>[()\[\]{},;.:=])
""", re.X | re.S)


def tokens(text):
    pos = 0
    for m in _TOKEN.finditer(text):
        if m.start() != pos:
            raise ValueError(f"netlist: cannot read {text[pos:pos + 40]!r}")
        pos = m.end()
        kind = m.lastgroup
        if kind in ("ws", "lc", "bc"):
            continue
        yield kind, m.group()
    if pos != len(text):
        raise ValueError(f"netlist: cannot read {text[pos:pos + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}      # name -> (dir, msb, lsb) or (dir, None, None)
        self.wires = {}      # name -> (msb, lsb) or (None, None)
        self.insts = []      # (cell, inst, {pin: [bit nets, MSB first]})
        self.assigns = []    # (lhs bits, rhs bits)

    def port_bits(self, port):
        d, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]

    def range_of(self, name):
        if name in self.ports:
            return self.ports[name][1:]
        return self.wires.get(name, (None, None))


class Parser:
    def __init__(self, text):
        self.t = list(tokens(text))
        self.i = 0

    def peek(self, k=0):
        return self.t[self.i + k][1] if self.i + k < len(self.t) else None

    def take(self, want=None):
        kind, val = self.t[self.i]
        if want is not None and val != want:
            raise ValueError(f"netlist: expected {want!r}, found {val!r} near token {self.i}")
        self.i += 1
        return val

    def modules(self):
        mods = {}
        while self.i < len(self.t):
            v = self.take()
            if v == "module":
                m = self.module()
                mods[m.name] = m
        return mods

    def rng(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        m = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                v = self.take()
                if v != ",":
                    m.port_order.append(v)
            self.take(")")
        self.take(";")
        while True:
            v = self.take()
            if v == "endmodule":
                return m
            if v in ("input", "output", "inout"):
                msb, lsb = self.rng()
                while True:
                    n = self.take()
                    m.ports[n] = (v, msb, lsb)
                    if self.take() == ";":
                        break
            elif v == "wire":
                msb, lsb = self.rng()
                while True:
                    n = self.take()
                    m.wires[n] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif v == "assign":
                lhs = self.expr(m)
                self.take("=")
                rhs = self.expr(m)
                self.take(";")
                m.assigns.append((lhs, rhs))
            else:
                cell, inst = v, self.take()
                if inst == "#":
                    raise ValueError("netlist: parameterised instance not expected")
                self.take("(")
                conns = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    conns[pin] = self.expr(m) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                m.insts.append((cell, inst, conns))

    def expr(self, m):
        """Bit nets of an expression, MSB first."""
        v = self.peek()
        if v == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                bits += self.expr(m)
            self.take("}")
            return bits
        v = self.take()
        if re.match(r"\d+'", v):
            width, base, digits = re.match(r"(\d+)'([bBhHdDoO])(\S+)", v).groups()
            val = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
            w = int(width)
            return [f"1'b{(val >> k) & 1}" for k in range(w - 1, -1, -1)]
        if v.startswith("\\"):
            return [v]
        if self.peek() == "[":
            self.take("[")
            a = int(self.take())
            if self.peek() == ":":
                self.take(":")
                b = int(self.take())
                self.take("]")
                step = -1 if a >= b else 1
                return [f"{v}[{k}]" for k in range(a, b + step, step)]
            self.take("]")
            return [f"{v}[{a}]"]
        msb, lsb = m.range_of(v)
        if msb is None:
            return [v]
        step = -1 if msb >= lsb else 1
        return [f"{v}[{k}]" for k in range(msb, lsb + step, step)]


def read(paths):
    mods = {}
    for p in paths:
        with open(p) as fh:
            for name, m in Parser(fh.read()).modules().items():
                if name in mods:
                    raise ValueError(f"netlist: module {name} defined twice ({p})")
                mods[name] = m
    return mods


def cell_pins(model_paths):
    """Pin directions of the kit's cells from their models: {cell: {pin: dir}}."""
    cells = {}
    for p in model_paths:
        with open(p) as fh:
            text = fh.read()
        for mm in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for d in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", mm.group(3), re.M):
                for n in d.group(2).split(","):
                    n = n.strip().split()[-1] if n.strip() else ""
                    if n:
                        pins[n] = d.group(1)
            cells[mm.group(1)] = pins
    return cells
