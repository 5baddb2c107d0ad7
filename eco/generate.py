#!/usr/bin/env python3
# Change description for the dump beat fix

import argparse
import collections
import math
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# Flops of the dump unit, as synthesis names them
ENTRY0 = re.compile(r"^u_dump_out\.entry0_(data|user|last)(\[\d+\])?\$")
STATE = re.compile(r"^u_dump_out\.(chain_remaining|skid_count|out_lane|lane_kept)(?:\[(\d+)\])?\$")
ENTRY0_BITS = 76


def fail(message):
    print(f"eco generate: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python expression over pin vectors"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
            value = inner
        elif re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            fail(f"cannot read function {text}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "(", "!") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() == "*":
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() == "+":
            take()
            value = f"({value} | {xor()})"
        return value

    result = expression()
    if position != len(tokens):
        fail(f"cannot read function {text}")
    return eval(f"lambda v: {result}", {"MASK": MASK})


# Netlist: instances, nets, drivers and loads
class Design:
    def __init__(self, path, cells):
        text = open(path).read()
        self.cells = cells
        self.instances = {}
        self.inputs = set()
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            if kind == "input":
                for name in names.split(","):
                    self.inputs.add(name.strip())
        alias = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            alias[left] = right
        self.alias = alias
        body = re.sub(r"^\s*(module|input|output|wire|assign)\b[^;]*;", "", text, flags=re.M)
        for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if cell not in cells:
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
                if net:
                    connections[pin] = net.lstrip("\\").strip()
            self.instances[name] = (cell, connections)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = cells[cell]["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.functions = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell]["pins"][pin][1])
        return self.functions[key]


class Evaluator:
    """Random vectors on every register output and input port, gates evaluated on demand"""

    def __init__(self, design, seed):
        self.design = design
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf(self, net):
        if net not in self.leaves:
            self.leaves[net] = self.random.getrandbits(PATTERNS)
        return self.leaves[net]

    def net(self, net, overrides=None, memo=None):
        memo = {} if memo is None else memo
        overrides = overrides or {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.design.alias.get(current)
            if source is not None:
                if source in memo:
                    memo[current] = memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current in ("1'b0", "1'h0"):
                memo[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                memo[current] = MASK
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                memo[current] = self.leaf(current)
                stack.pop()
                continue
            name, pin = driver
            cell, connections = self.design.instances[name]
            if self.design.cells[cell]["sequential"]:
                memo[current] = self.leaf(current)
                stack.pop()
                continue
            if cell.startswith("TIELO"):
                memo[current] = 0
                stack.pop()
                continue
            if cell.startswith("TIEHI"):
                memo[current] = MASK
                stack.pop()
                continue
            values = {}
            missing = []
            for input_pin, input_net in connections.items():
                if self.design.cells[cell]["pins"].get(input_pin, (None,))[0] != "input":
                    continue
                if (name, input_pin) in overrides:
                    values[input_pin] = overrides[(name, input_pin)]
                elif input_net in memo:
                    values[input_pin] = memo[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.design.function(cell, pin)(values)
            stack.pop()
        return memo[net]


def cone_pins(design, net, limit=400):
    """Input pins of the combinational gates that feed a net, up to the registers"""
    pins = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        current = design.alias.get(current, current)
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver is None:
            continue
        name, _ = driver
        cell, connections = design.instances[name]
        if design.cells[cell]["sequential"]:
            continue
        for pin, input_net in connections.items():
            if design.cells[cell]["pins"].get(pin, (None,))[0] == "input":
                pins.append((name, pin, input_net))
                stack.append(input_net)
        if len(seen) > limit:
            fail(f"the cone of {net} passes {limit} nets")
    return pins


def read_places(path):
    """Centre of every component of a DEF, in um"""
    places = {}
    masters = {}
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
    return places, masters


def main():
    parser = argparse.ArgumentParser(description="Write the metal-only change that zeroes the dump beat")
    parser.add_argument("--netlist", required=True, help="the base's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the base's final DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--buffer-over", type=int, default=16, help="buffer a new net with more loads")
    arguments = parser.parse_args()

    print(f"eco generate: reading {len(arguments.liberty)} Liberty files", flush=True)
    cells = read_liberty(arguments.liberty)
    print(f"eco generate: reading {arguments.netlist}", flush=True)
    design = Design(arguments.netlist, cells)
    places, masters = read_places(arguments.def_file)
    evaluator = Evaluator(design, arguments.seed)

    # Register state of the dump unit, from each flop's inverted output
    state = collections.defaultdict(dict)
    entry0 = []
    for name, (cell, connections) in sorted(design.instances.items()):
        match = STATE.match(name)
        if match:
            output = connections.get("QN")
            if output is None:
                fail(f"{name} has no QN")
            state[match.group(1)][int(match.group(2) or 0)] = MASK ^ evaluator.net(output)
        if ENTRY0.match(name):
            entry0.append(name)
    if len(entry0) != ENTRY0_BITS:
        fail(f"found {len(entry0)} entry 0 flops, expected {ENTRY0_BITS}")
    lanes = len(state["lane_kept"])
    print(f"eco generate: {lanes} lanes", flush=True)
    for register, width in (("chain_remaining", 8), ("skid_count", 2), ("out_lane", 4), ("lane_kept", lanes)):
        if sorted(state[register]) != list(range(width)):
            fail(f"register {register} has bits {sorted(state[register])}, expected {width}")

    # Push and the two-entry state, as the RTL defines them
    count = state["skid_count"]
    full = count[1] & (MASK ^ count[0])
    remaining = 0
    for bit in state["chain_remaining"].values():
        remaining |= bit
    beat_valid = 0
    lane = state["out_lane"]
    for index in range(lanes):
        select = MASK
        for bit in range(4):
            select &= lane[bit] if (index >> bit) & 1 else MASK ^ lane[bit]
        beat_valid |= select & state["lane_kept"][index]
    push = remaining & (MASK ^ full) & beat_valid
    keep_chain_n = full | (MASK ^ push)
    take_chain = (MASK ^ full) & push

    # Entry 0 loads when dump_tready is high or dump_tvalid is low, and must
    # load zero when neither entry 1 nor a pushed beat follows
    tvalid = [MASK ^ evaluator.net(connections["QN"]) for name, (cell, connections) in design.instances.items()
              if name.startswith("u_dump_out.dump_tvalid")]
    if len(tvalid) != 1:
        fail(f"found {len(tvalid)} dump_tvalid flops")
    load = evaluator.net("dump_tready") | (MASK ^ tvalid[0])
    zero = load & (MASK ^ full) & (MASK ^ push)

    # Find nets that carry the full flag, its inverse and push
    print("eco generate: finding the full flag and push among the dump unit's nets", flush=True)
    carriers = {"full": [], "not_full": [], "push": []}
    searched = set()
    for name in entry0:
        for _, _, net in cone_pins(design, design.instances[name][1]["D"]):
            searched.add(net)
    for name, (cell, connections) in design.instances.items():
        if name.startswith("u_dump_out.entry1_") or name.startswith("u_dump_out.skid_count"):
            for _, _, net in cone_pins(design, connections["D"]):
                searched.add(net)
    for net in sorted(searched):
        value = evaluator.net(net)
        if value == full:
            carriers["full"].append(net)
        elif value == MASK ^ full:
            carriers["not_full"].append(net)
        elif value == push:
            carriers["push"].append(net)
    for kind, nets in carriers.items():
        print(f"eco generate: {len(nets)} nets carry {kind}")
        if not nets and kind != "full":
            fail(f"no net carries {kind}")

    # Choose, for every entry 0 flop, the fewest select pins to move
    # A pin on the full flag moves to keep_chain_n, one on its inverse to take_chain.
    moves = []
    for name in entry0:
        data = design.instances[name][1]["D"]
        original = evaluator.net(data)
        # Only pins of the logic that the flag selects with; a buffer or
        # inverter of the flag's own tree serves every bit, and moving it for
        # one bit would change the others
        carried = set(carriers["full"]) | set(carriers["not_full"])
        pins = [(instance, pin, net) for instance, pin, net in cone_pins(design, data)
                if net in carried and not any(design.instances[instance][1].get(output) in carried
                                              for output in ("Y",))]
        target = original & (MASK ^ zero)
        choice = None
        for size in range(len(pins) + 1):
            for subset in _subsets(pins, size):
                overrides = {(instance, pin): (keep_chain_n if net in carriers["full"] else take_chain)
                             for instance, pin, net in subset}
                if evaluator.net(data, overrides) == target:
                    choice = subset
                    break
            if choice is not None:
                break
        if choice is None:
            fail(f"no choice of select pins zeroes {name}")
        moves.extend(choice)
    print(f"eco generate: {len(moves)} select pins to move for {len(entry0)} flops", flush=True)

    # Move whole buffer subtrees where every load of a buffer moves the same way
    moves = lift(design, moves, carriers)
    print(f"eco generate: {len(moves)} pins to move after lifting to buffer inputs", flush=True)

    # Place the two new gates in the island nearest the moved pins
    points = [places[instance] for instance, _, _, _ in moves if instance in places]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    islands = collections.defaultdict(dict)
    for name, master in masters.items():
        match = re.match(re.escape(arguments.spare_prefix) + r"(x\d+_y\d+)_(\w+)$", name)
        if match:
            islands[match.group(1)][match.group(2)] = name
    if not islands:
        fail("the DEF holds no spare cells")
    used = spare_nets_in_use(design, arguments.spare_prefix)
    candidates = []
    for island, members in islands.items():
        if any(members.get(kind) in (None,) or members[kind] in used for kind in ("nand2_0", "and2_0", "buf4_0")):
            continue
        x, y = places[members["nand2_0"]]
        candidates.append((math.hypot(x - centre[0], y - centre[1]), island))
    distance, island = min(candidates)
    nand = islands[island]["nand2_0"]
    gate_and = islands[island]["and2_0"]
    tie_net = f"{arguments.spare_prefix}{island}_lo"

    # Tap the inverse of the full flag and push where they run nearest the island
    here = places[nand]

    def nearest(nets):
        def key(net):
            driver = design.driver.get(net)
            place = places.get(driver[0]) if driver else None
            return (math.hypot(place[0] - here[0], place[1] - here[1]) if place else 1e9, net)
        return min(nets, key=key)

    not_full = nearest(carriers["not_full"])
    push_net = nearest(carriers["push"])
    # Buffer a new net whose loads exceed the limit with the island's stronger buffer
    gates = []
    for kind, spare, function, net in (("full", nand, "NAND2", "eco_take_chain_n"),
                                       ("not_full", gate_and, "AND2", "eco_take_chain")):
        loads = sum(1 for _, _, _, moved in moves if moved == kind)
        if loads == 0:
            continue
        buffer = islands[island]["buf4_0"] if loads > arguments.buffer_over else None
        gates.append((spare, function, net, buffer))

    with open(arguments.output, "w") as out:
        out.write("# Metal-only change: the dump beat reads zero while dump_tvalid is low\n")
        out.write("# Generated by eco/generate.py from the base's final netlist and DEF; do not edit.\n")
        out.write(f"# Netlist {arguments.netlist}, DEF {arguments.def_file}, seed {arguments.seed}\n")
        out.write(f"# Entry 0 of the skid buffer loads zero when neither entry 1 nor a pushed beat\n")
        out.write(f"# follows. Select pins on the full flag move to take_chain_n, those on its\n")
        out.write(f"# inverse to take_chain, both made from not_full and push in island {island}\n")
        out.write(f"# ({distance:.1f} um from the centre of the moved pins).\n")
        out.write("#\n")
        out.write("# gate NAME FUNCTION SPARE       a new gate, built on a free spare\n")
        out.write("# net NAME                       a new net\n")
        out.write("# rewire INSTANCE/PIN FROM TO    cut a pin from a net and join it to another\n")
        out.write("# join INSTANCE/PIN NET          join an open output pin to a net\n\n")
        for spare, function, net, buffer in gates:
            out.write(f"gate {net[4:]} {function} {spare}\n")
            if buffer:
                out.write(f"gate {net[4:]}_buffer BUF {buffer}\n")
        for spare, function, net, buffer in gates:
            if buffer:
                out.write(f"net {net}_drive\n")
            out.write(f"net {net}\n")
        for spare, function, net, buffer in gates:
            out.write(f"rewire {spare}/A {tie_net} {not_full}\n")
            out.write(f"rewire {spare}/B {tie_net} {push_net}\n")
            if buffer:
                out.write(f"join {spare}/Y {net}_drive\n")
                out.write(f"rewire {buffer}/A {tie_net} {net}_drive\n")
                out.write(f"join {buffer}/Y {net}\n")
            else:
                out.write(f"join {spare}/Y {net}\n")
        for instance, pin, net, kind in sorted(moves):
            out.write(f"rewire {instance}/{pin} {net} {'eco_take_chain_n' if kind == 'full' else 'eco_take_chain'}\n")
    verify(design, arguments.output, evaluator, entry0, zero)
    print(f"eco generate: wrote {arguments.output}: {len(moves)} moved pins, spares "
          f"{', '.join(spare for gate in gates for spare in (gate[0], gate[3]) if spare)}")


def verify(design, path, evaluator, entry0, zero):
    """Apply the written description to a copy of the netlist and time nothing: compare functions

    Every register of the dump unit and every output port must keep its next
    state, apart from the entry 0 registers, which must load zero where
    zero is set and keep their function elsewhere.
    """
    changed = Design.__new__(Design)
    changed.__dict__.update(design.__dict__)
    changed.instances = {name: (cell, dict(connections)) for name, (cell, connections) in design.instances.items()}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("gate", "net"):
            continue
        reference = words[1]
        instance, pin = reference.rsplit("/", 1)
        connections = changed.instances[instance][1]
        if words[0] == "rewire":
            if connections.get(pin) != words[2]:
                fail(f"verify: {reference} is not on {words[2]}")
            connections[pin] = words[3]
        elif words[0] == "join":
            if pin in connections:
                fail(f"verify: {reference} is joined already")
            connections[pin] = words[2]
    changed.driver = {}
    changed.loads = collections.defaultdict(list)
    for name, (cell, connections) in changed.instances.items():
        for pin, net in connections.items():
            direction = changed.cells[cell]["pins"].get(pin, (None, None))[0]
            if direction == "output":
                changed.driver[net] = (name, pin)
            elif direction == "input":
                changed.loads[net].append((name, pin))
    after = Evaluator(changed, 0)
    after.leaves = evaluator.leaves
    checked = 0
    for name, (cell, connections) in sorted(design.instances.items()):
        if not (name.startswith("u_dump_out.") and design.cells[cell]["sequential"]):
            continue
        for pin in ("D", "SI", "SE"):
            if pin not in connections:
                continue
            old = evaluator.net(connections[pin])
            new = after.net(changed.instances[name][1][pin])
            expected = old & (MASK ^ zero) if name in entry0 and pin == "D" else old
            if new != expected:
                fail(f"verify: {name}/{pin} does not have its intended next state after the change")
            checked += 1
    for port in ("dump_tvalid",):
        if evaluator.net(port) != after.net(port):
            fail(f"verify: port {port} changed")
    print(f"eco generate: verified {checked} register inputs of the dump unit on the changed netlist", flush=True)


def _subsets(items, size):
    import itertools
    return itertools.combinations(items, size)


def spare_nets_in_use(design, prefix):
    """Spares whose outputs already drive a load"""
    used = set()
    for name, (cell, connections) in design.instances.items():
        if not name.startswith(prefix):
            continue
        for pin, net in connections.items():
            if design.cells[cell]["pins"].get(pin, (None,))[0] == "output" and design.loads.get(net):
                used.add(name)
    return used


def lift(design, moves, carriers):
    """Move a buffer's or inverter's input instead of all its loads, where they all move alike"""
    kind_of = {}
    for instance, pin, net in moves:
        kind_of[(instance, pin)] = "full" if net in carriers["full"] else "not_full"
    changed = True
    while changed:
        changed = False
        by_net = collections.defaultdict(set)
        for (instance, pin), kind in kind_of.items():
            by_net[design.instances[instance][1][pin]].add((instance, pin))
        for net, pins in by_net.items():
            loads = set(design.loads.get(net, []))
            kinds = {kind_of[pin] for pin in pins}
            driver = design.driver.get(net)
            if loads != pins or len(kinds) != 1 or driver is None:
                continue
            name, _ = driver
            cell, connections = design.instances[name]
            if re.match(r"(BUF|HB)", cell):
                kind = kinds.pop()
            elif re.match(r"INV", cell):
                kind = {"full": "not_full", "not_full": "full"}[kinds.pop()]
            else:
                continue
            if connections.get("A") not in carriers[kind]:
                continue
            for pin in pins:
                del kind_of[pin]
            kind_of[(name, "A")] = kind
            changed = True
            break
    return [(instance, pin, design.instances[instance][1][pin], kind) for (instance, pin), kind in kind_of.items()]


if __name__ == "__main__":
    main()
