# Gate-level netlist reader

import collections
import re

import kit

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def bit_name(bit):
    name, index = bit
    if index is None:
        return name
    return f"{name}[{index}]"


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        width_text, rest = text.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:]
        width = int(width_text) if width_text else 32
    if base == "d":
        value = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits.lower():
            if digit in "xz?":
                value += ("z" if digit == "?" else digit) * per_digit
            else:
                value += format(int(digit, 16), f"0{per_digit}b")
    fill = value[0] if value and value[0] in "xz" else "0"
    value = value.rjust(width, fill)[-width:]
    return [("1'b", character) for character in value]


class Reader:
    def __init__(self, text):
        text = COMMENTS.sub(" ", text)
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            gap = text[position:match.start()]
            if gap.strip():
                raise NetlistError(f"cannot read netlist text near '{gap.strip()[:40]}'")
            position = match.end()
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends early")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def modules(self):
        modules = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected a module, found '{word}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters, which a netlist should not")
        self.take("(")
        self.port_list(module)
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def port_list(self, module):
        direction = None
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word in ("input", "output", "inout"):
                direction = word
                continue
            if word in ("wire", "logic", "reg"):
                continue
            if word == "[":
                msb, lsb = self.range_rest()
                word = self.take()
                module.ranges[word] = (msb, lsb)
            module.port_order.append(word)
            if direction is not None:
                module.ports[word] = direction
        self.take(")")

    def range_rest(self):
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        bounds = None
        while True:
            word = self.take()
            if word == ";":
                return
            if word == ",":
                continue
            if word in ("wire", "logic", "reg", "signed"):
                continue
            if word == "[":
                bounds = self.range_rest()
                continue
            if bounds is not None:
                module.ranges[word] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[word] = kind

    def expression(self, module):
        word = self.take()
        if word == "{":
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if self.tokens[self.position - 1][0] == "number":
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [(word, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(word, first)]
        return module.bits(word)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"instance of {cell} has parameters, which a netlist should not")
        instance = Instance(self.take(), cell)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise NetlistError(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


class Netlist:
    """The top module of a flat netlist, with its assigned nets joined"""

    def __init__(self, path, top=None):
        with open(path) as text:
            modules = Reader(text.read()).modules()
        if not modules:
            raise NetlistError(f"{path} holds no module")
        if top is None:
            used = {instance.cell for module in modules.values() for instance in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{path}: cannot tell the top among {', '.join(sorted(tops))}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"{path} has no module {top}")
        self.module = modules[top]
        self.name = top
        for instance in self.module.instances:
            if instance.cell in modules:
                raise NetlistError(f"{path} is hierarchical ({instance.cell}), and only flat netlists are read")
        self.instances = self.module.instances
        self.parent = {}
        for left, right in self.module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        # Keep a constant or a port as the name of the joined net
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        if b[0] == "1'b" or (b[0] in self.module.ports and a[0] != "1'b"):
            a, b = b, a
        self.parent[b] = a

    def port_bits(self, name):
        return self.module.bits(name)

    def drivers(self, direction):
        """Map each net to the instance pin or input port that drives it"""
        driven = {}
        for name, kind in self.module.ports.items():
            if kind == "input":
                for bit in self.module.bits(name):
                    driven[self.find(bit)] = (None, bit)
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                if direction(instance.cell, pin) != "OUTPUT":
                    continue
                for bit in bits:
                    root = self.find(bit)
                    if root in driven:
                        raise NetlistError(f"net {bit_name(root)} has two drivers")
                    driven[root] = (instance, pin)
        return driven

    def loads(self, direction):
        """Map each net to the instances and output ports that it drives"""
        driven = collections.defaultdict(list)
        for name, kind in self.module.ports.items():
            if kind == "output":
                for bit in self.module.bits(name):
                    driven[self.find(bit)].append(bit_name(bit))
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                if direction(instance.cell, pin) != "INPUT":
                    continue
                for bit in bits:
                    driven[self.find(bit)].append(instance.name)
        return driven

    def spare_uses(self, library):
        """Map each spare instance to the reasons why it counts as used, none when free"""
        driven = self.loads(library.direction)
        by_name = {}
        for root, names in driven.items():
            by_name[bit_name(root)] = names
        uses = {}
        for instance in self.instances:
            if not kit.is_spare(instance.name):
                continue
            macro = library.macros.get(instance.cell)
            if macro is None:
                raise KeyError(f"cell {instance.cell} is in no LEF")
            pins = {}
            for pin, direction in macro.pins.items():
                if direction not in ("INPUT", "OUTPUT"):
                    continue
                bits = instance.pins.get(pin)
                pins[pin] = (direction, bit_name(self.find(bits[0])) if bits else None)
            uses[instance.name] = kit.spare_use(instance.name, pins, lambda net: by_name.get(net, []))
        return uses
