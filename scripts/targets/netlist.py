import re

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S))", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, bits), bits most significant first
        self.ranges = {}         # name: (msb, lsb) of vectors
        self.instances = []      # (cell, name, {pin: [bit, ...]})
        self.assigns = []        # (left bit, right bit)

    def direction(self, bit):
        name = bit.split("[")[0]
        for direction, port, bits in self.ports:
            if port == name and bit in bits:
                return direction
        return None


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, word, number, mark = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif mark:
            yield ("mark", mark)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"expected {value!r}, found {item[1]!r} (token {self.at})")
        self.at += 1
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """The bits of a connection, most significant first"""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])(\S+)", value)
            if not match:
                return [f"<{value}>"]
            width = int(match.group(1) or 32)
            digits = match.group(3).replace("_", "")
            if match.group(2) in "bB":
                text = digits.rjust(width, "0")[-width:]
            else:
                text = format(int(digits, {"h": 16, "d": 10, "o": 8}[match.group(2).lower()]), f"0{width}b")
            return [f"<{bit}>" for bit in text]
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            return [f"{name}[{index}]" for index in span(msb, lsb)]
        if name in module.ranges:
            return [f"{name}[{index}]" for index in span(*module.ranges[name])]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        while self.take()[1] != ";":
            pass
        while True:
            kind, word = self.peek()
            if kind == "end":
                raise ValueError(f"{module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range()
                while True:
                    name = self.take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        bits = [f"{name}[{index}]" for index in span(*bounds)] if bounds else [name]
                        module.ports.append((word, name, bits))
                    if self.take()[1] == ";":
                        break
                continue
            if word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
                continue
            cell = self.take()[1]
            name = self.take()[1]
            pins = {}
            self.take("(")
            while self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def read(path):
    """{module name: Module} of one file"""
    parser = Parser(open(path).read())
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            found = parser.module()
            modules[found.name] = found
        else:
            parser.take()
    return modules
