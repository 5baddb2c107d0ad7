# SAIF activity on cell pins

import re

import netlist

ATOM = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    # The reader takes dots and dollars as they are, but brackets only escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def parse(path):
    """The SAIF file as nested lists"""
    with open(path) as text:
        tokens = ATOM.findall(text.read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SaifError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise SaifError(f"{path} is not a SAIF file")
    return stack[0][0]


def find_instance(node, path):
    for name in path:
        for item in node:
            if isinstance(item, list) and item[:1] == ["INSTANCE"] and unescape(item[1]) == name:
                node = item
                break
        else:
            return None
    return node


def net_activity(node):
    nets = {}
    for item in node:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                nets[unescape(entry[0])] = entry[1:]
    return nets


def write_pin_saif(design, source, target, scope):
    """Copy a net-level SAIF of the design's scope into one entry for each cell pin

    Static timing reads activity per instance pin, while the simulator
    records each net once in the scope of the netlist.
    Returns the numbers of pins annotated and of pins in all, and the
    duration in ns.
    """
    tree = parse(source)
    node = find_instance(tree, scope)
    if node is None:
        raise SaifError(f"{source} has no scope {'/'.join(scope)}")
    activity = {}
    for name, values in net_activity(node).items():
        match = BUS_BIT.match(name)
        if match and match.group(1) in design.module.ranges:
            bit = (match.group(1), int(match.group(2)))
        else:
            bit = (name, None)
        activity[design.find(bit)] = values
    header = [item for item in tree[1:] if isinstance(item, list) and item[0] != "INSTANCE"]
    fields = {item[0]: item[1:] for item in header}
    try:
        scale = float(fields["TIMESCALE"][0]) * UNITS[fields["TIMESCALE"][1]]
        duration = float(fields["DURATION"][0]) * scale
    except (KeyError, IndexError, ValueError) as error:
        raise SaifError(f"{source} has no readable TIMESCALE and DURATION") from error

    def text(item):
        return "(" + " ".join(text(part) if isinstance(part, list) else part for part in item) + ")"

    annotated = 0
    total = 0
    with open(target, "w") as output:
        output.write("(SAIFILE\n")
        for item in header:
            output.write(text(item) + "\n")
        for name in scope:
            output.write(f"(INSTANCE {escape(name)}\n")
        output.write("(NET\n")
        for port in design.module.ports:
            for bit in design.port_bits(port):
                values = activity.get(design.find(bit))
                if values is not None:
                    output.write(f"({escape(netlist.bit_name(bit))} {' '.join(text(value) for value in values)})\n")
        output.write(")\n")
        for instance in design.instances:
            lines = []
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    root = design.find(bit)
                    if root[0] == "1'b":
                        continue
                    total += 1
                    values = activity.get(root)
                    if values is None:
                        continue
                    annotated += 1
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    lines.append(f"({escape(pin_name)} {' '.join(text(value) for value in values)})\n")
            if lines:
                output.write(f"(INSTANCE {escape(instance.name)}\n(NET\n")
                output.writelines(lines)
                output.write(")\n)\n")
        output.write(")\n" * len(scope))
        output.write(")\n")
    return annotated, total, duration

