#!/usr/bin/env python3
# Outline and pin map against a reference

import argparse
import collections
import os
import re
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout
from verdict import cannot_run, finish

CHECK = "PINS"
SHAPES_SHOWN = 6

# DEF orientations as maps of a shape point about the pin's placement point
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
              "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
LEF_MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
LEF_PIN_SKIPPED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = 0
        self.unplaced = 0
        self.shapes = []
        self.places = []


class View:
    def __init__(self, kind, path):
        self.kind = kind
        self.path = path
        self.name = None
        self.die = None
        self.rows = None
        self.pins = {}


def rect(layer, x0, y0, x1, y1):
    return (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# LEF abstract

class Words:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as text:
            for number, line in enumerate(text, 1):
                for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    if word.startswith("#"):
                        break
                    self.words.append((word, number))
        self.index = 0

    def done(self):
        return self.index >= len(self.words)

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line()}: {message}")

    def next(self):
        if self.done():
            self.fail("the file ends inside a statement")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def number(self, word):
        try:
            return Fraction(word)
        except ValueError:
            self.fail(f"{word} is not a number")


def read_lef(path, macro_name):
    words = Words(path)
    macros = {}
    while not words.done():
        word = words.next()
        if word in LEF_HEADER:
            words.statement()
        elif word == "UNITS":
            while words.next() != "END" or words.next() != "UNITS":
                pass
        elif word == "PROPERTYDEFINITIONS":
            while words.next() != "END" or words.next() != "PROPERTYDEFINITIONS":
                pass
        elif word == "MACRO":
            view = read_lef_macro(words, words.next())
            macros[view.name] = view
        elif word == "END" and words.next() == "LIBRARY":
            break
        else:
            words.fail(f"unexpected {word} outside a macro")

    if macro_name:
        if macro_name not in macros:
            raise ParseError(f"{path}: no macro {macro_name}")
        return macros[macro_name]
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, name one with --macro")
    return next(iter(macros.values()))


def read_lef_macro(words, name):
    view = View("LEF", words.path)
    view.name = name
    size = None
    origin = (Fraction(0), Fraction(0))
    pins = []
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                words.fail(f"macro {name} is closed by another name")
            break
        elif word == "SIZE":
            fields = words.statement()
            if len(fields) != 3 or fields[1] != "BY":
                words.fail("SIZE is not 'width BY height'")
            size = (words.number(fields[0]), words.number(fields[2]))
        elif word == "ORIGIN":
            fields = words.statement()
            if len(fields) != 2:
                words.fail("ORIGIN is not one point")
            origin = (words.number(fields[0]), words.number(fields[1]))
        elif word == "PIN":
            pins.append(read_lef_pin(words, words.next()))
        elif word == "OBS":
            skip_lef_obstruction(words)
        elif word in LEF_MACRO_SKIPPED:
            words.statement()
        else:
            words.fail(f"unexpected {word} in macro {name}")
    if size is None:
        raise ParseError(f"{words.path}: macro {name} has no SIZE")
    view.die = (Fraction(0), Fraction(0), size[0], size[1])

    # Shift the shapes by the origin, as a placement of the macro would
    for pin in pins:
        pin.shapes = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                      for layer, x0, y0, x1, y1 in pin.shapes]
        if pin.name in view.pins:
            raise ParseError(f"{words.path}: pin {pin.name} is given twice")
        view.pins[pin.name] = pin
    return view


def read_lef_pin(words, name):
    pin = Pin(name)
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                words.fail(f"pin {name} is closed by another name")
            return pin
        elif word == "DIRECTION":
            pin.direction = " ".join(words.statement())
        elif word == "USE":
            pin.use = " ".join(words.statement())
        elif word == "PORT":
            pin.ports += 1
            read_lef_port(words, pin)
        elif word in LEF_PIN_SKIPPED or word.startswith("ANTENNA"):
            words.statement()
        else:
            words.fail(f"unexpected {word} in pin {name}")


def read_lef_port(words, pin):
    layer = None
    while True:
        word = words.next()
        if word == "END":
            return
        elif word == "LAYER":
            fields = words.statement()
            if not fields:
                words.fail(f"LAYER without a name in pin {pin.name}")
            layer = fields[0]
        elif word in ("CLASS", "WIDTH"):
            words.statement()
        elif word == "RECT":
            fields = words.statement()
            if fields[:1] == ["MASK"]:
                fields = fields[2:]
            if layer is None or len(fields) != 4:
                words.fail(f"RECT of pin {pin.name} is not four numbers on a layer")
            pin.shapes.append(rect(layer, *(words.number(field) for field in fields)))
        else:
            # Polygons, paths and vias are not compared, so they stop the check
            words.fail(f"{word} in pin {pin.name} is not handled by this check")


def skip_lef_obstruction(words):
    while True:
        word = words.next()
        if word == "END":
            return
        if word not in ("LAYER", "RECT", "POLYGON", "WIDTH", "VIA", "PATH", "DESIGNRULEWIDTH"):
            words.fail(f"unexpected {word} in OBS")
        words.statement()


# DEF

def read_def(path):
    view = View("DEF", path)
    rows = layout.Def()
    units = None
    declared = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            # Skip the body lines of COMPONENTS and the like quickly
            if line[:1] in (" ", "\t", "\n", "#"):
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                view.name = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ParseError(f"{path}:{number}: UNITS is not 'DISTANCE MICRONS'")
                units = int(words[3])
                if units <= 0:
                    raise ParseError(f"{path}:{number}: UNITS of {units}")
                rows.units = units
            elif words[0] == "DIEAREA":
                if units is None:
                    raise ParseError(f"{path}:{number}: DIEAREA before UNITS")
                view.die = def_die(line, units, f"{path}:{number}")
            elif words[0] == "ROW":
                try:
                    rows.rows.append(layout._row(words))
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: unreadable ROW")
            elif words[0] == "PINS":
                if units is None:
                    raise ParseError(f"{path}:{number}: PINS before UNITS")
                declared = int(words[1])
                read_def_pins(text, view, units, path, number)
                break
    if view.die is None:
        raise ParseError(f"{path}: no DIEAREA")
    if declared is None:
        raise ParseError(f"{path}: no PINS section")
    if declared != len(view.pins):
        raise ParseError(f"{path}: PINS {declared} declared, {len(view.pins)} read")
    view.rows = rows
    return view


def def_die(line, units, where):
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2 or not line.rstrip().endswith(";"):
        raise ParseError(f"{where}: DIEAREA is not a rectangle on one line")
    return (Fraction(xs[0], units), Fraction(ys[0], units), Fraction(xs[1], units), Fraction(ys[1], units))


def read_def_pins(text, view, units, path, number):
    statement = []
    start = number
    for number, line in enumerate(text, number + 1):
        words = re.findall(r"[^\s;]+|;", line)
        if not words:
            continue
        if words[:2] == ["END", "PINS"]:
            if statement:
                raise ParseError(f"{path}:{start}: pin statement without its semicolon")
            return
        if not statement:
            start = number
        statement += words
        if statement[-1] != ";":
            continue
        pin = def_pin(statement[:-1], units, f"{path}:{start}")
        if pin.name in view.pins:
            raise ParseError(f"{path}:{start}: pin {pin.name} is given twice")
        view.pins[pin.name] = pin
        statement = []
    raise ParseError(f"{path}: no END PINS")


def def_pin(words, units, where):
    if words[:1] != ["-"] or len(words) < 2:
        raise ParseError(f"{where}: a pin statement does not begin with '- name'")
    pin = Pin(words[1])
    ports = []
    port = None
    index = 2

    def take(count):
        nonlocal index
        if index + count > len(words):
            raise ParseError(f"{where}: pin {pin.name} ends early")
        taken = words[index:index + count]
        index += count
        return taken

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise ParseError(f"{where}: pin {pin.name} has a point that is not '( x y )'")
        try:
            return int(x), int(y)
        except ValueError:
            raise ParseError(f"{where}: pin {pin.name} has a point that is not two integers")

    while index < len(words):
        plus, key = take(2)
        if plus != "+":
            raise ParseError(f"{where}: pin {pin.name} has {plus} where a '+' belongs")
        if key == "NET":
            take(1)
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin.direction = take(1)[0]
        elif key == "USE":
            pin.use = take(1)[0]
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            layer = take(1)[0]
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            port["shapes"].append((layer, point(), point()))
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y = point()
            orient = take(1)[0]
            if orient not in ORIENTS:
                raise ParseError(f"{where}: pin {pin.name} has orientation {orient}")
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            port["place"] = (key, x, y, orient)
        else:
            # Polygons, vias and antenna data are not compared, so they stop the check
            raise ParseError(f"{where}: + {key} in pin {pin.name} is not handled by this check")

    # Turn each shape about its port's placement point into die coordinates
    pin.ports = len(ports)
    for port in ports:
        if port["place"] is None:
            continue
        status, px, py, orient = port["place"]
        pin.places.append((status, Fraction(px, units), Fraction(py, units), orient))
        turn = ORIENTS[orient]
        for layer, (x0, y0), (x1, y1) in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin.shapes.append(rect(layer, Fraction(px + ax, units), Fraction(py + ay, units),
                                   Fraction(px + bx, units), Fraction(py + by, units)))
    pin.unplaced = sum(1 for port in ports if port["place"] is None)
    return pin


# Comparison

def um(value, signed=False):
    text = f"{float(value):+.4f}" if signed else f"{float(value):.4f}"
    text = text.rstrip("0").rstrip(".")
    return "0" if text in ("+0", "-0", "") else text


def box_text(box):
    x0, y0, x1, y1 = box
    return f"{um(x1 - x0)} x {um(y1 - y0)} um at ({um(x0)}, {um(y0)})"


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({um(x0)} {um(y0)}) ({um(x1)} {um(y1)})"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_view(path, macro_name):
    kind = "LEF" if path.endswith(".lef") else "DEF" if path.endswith(".def") else None
    if kind is None:
        raise ParseError(f"{path} is neither a .lef nor a .def file")
    view = read_lef(path, macro_name) if kind == "LEF" else read_def(path)
    if not view.pins:
        raise ParseError(f"{path} has no pins")
    return view


def compare_pin(reference, candidate):
    """Differences of one pin, as (kind, text) pairs"""
    found = []
    if candidate.direction != reference.direction:
        found.append(("direction", f"direction {candidate.direction}, reference {reference.direction}"))
    if candidate.use != reference.use:
        found.append(("use", f"use {candidate.use}, reference {reference.use}"))
    for view, pin in (("candidate", candidate), ("reference", reference)):
        if pin.unplaced:
            found.append(("unplaced", f"{pin.unplaced} port(s) not placed in the {view}"))
        if not pin.shapes:
            found.append(("empty", f"no shapes in the {view}"))
    if candidate.ports != reference.ports:
        found.append(("ports", f"{candidate.ports} ports, reference {reference.ports}"))
    ours = sorted(candidate.shapes)
    theirs = sorted(reference.shapes)

    # Report another placement point only when the shapes do not already show it as a move
    placed = sorted(candidate.places)
    wanted = sorted(reference.places)
    if placed and wanted and placed != wanted:
        if ours == theirs or [(s, o) for s, _, _, o in placed] != [(s, o) for s, _, _, o in wanted]:
            found.append(("placement", "placed " + ", ".join(f"{s} ({um(x)}, {um(y)}) {o}" for s, x, y, o in placed)
                          + ", reference " + ", ".join(f"{s} ({um(x)}, {um(y)}) {o}" for s, x, y, o in wanted)))
    if ours == theirs or not ours or not theirs:
        return found

    layers = sorted({shape[0] for shape in ours})
    wanted_layers = sorted({shape[0] for shape in theirs})
    if layers != wanted_layers:
        found.append(("layer", f"on {' '.join(layers)}, reference {' '.join(wanted_layers)}"))

    # Sizes and places without the layer, so that a pin on another layer is not also called moved
    sizes = sorted((x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in ours)
    wanted_sizes = sorted((x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in theirs)
    if sizes != wanted_sizes:
        if len(sizes) == 1 and len(wanted_sizes) == 1:
            found.append(("size", f"{um(sizes[0][0])} x {um(sizes[0][1])} um, "
                                  f"reference {um(wanted_sizes[0][0])} x {um(wanted_sizes[0][1])} um"))
        else:
            found.append(("size", f"shape sizes differ, {len(sizes)} shapes, reference {len(wanted_sizes)}"))
        return found + shape_lines(ours, theirs)

    places = sorted(shape[1:] for shape in ours)
    wanted_places = sorted(shape[1:] for shape in theirs)
    if places != wanted_places:
        dx = min(p[0] for p in places) - min(p[0] for p in wanted_places)
        dy = min(p[1] for p in places) - min(p[1] for p in wanted_places)
        shifted = sorted((x0 + dx, y0 + dy, x1 + dx, y1 + dy) for x0, y0, x1, y1 in wanted_places)
        if shifted == places:
            x0, y0, x1, y1 = places[0]
            found.append(("moved", f"moved by ({um(dx, True)}, {um(dy, True)}) um, "
                                   f"now at ({um((x0 + x1) / 2)}, {um((y0 + y1) / 2)})"))
        else:
            found.append(("moved", "shapes moved apart from each other"))
            return found + shape_lines(ours, theirs)
    elif layers == wanted_layers:
        # Same layers, sizes and places, but paired otherwise
        found.append(("layer", "shapes on other layers than in the reference"))
        return found + shape_lines(ours, theirs)
    return found


def shape_lines(ours, theirs):
    lines = []
    missing = list((collections.Counter(theirs) - collections.Counter(ours)).elements())
    extra = list((collections.Counter(ours) - collections.Counter(theirs)).elements())
    for label, shapes in (("missing", missing), ("extra", extra)):
        for shape in shapes[:SHAPES_SHOWN]:
            lines.append(("detail", f"{label} shape {shape_text(shape)}"))
        if len(shapes) > SHAPES_SHOWN:
            lines.append(("detail", f"and {len(shapes) - SHAPES_SHOWN} more {label} shapes"))
    return lines


def core_of(view, library):
    if not view.rows.rows:
        raise ParseError(f"{view.path} has no rows, so its core is unknown")
    x0, y0, x1, y1 = layout.core_box(view.rows, library)
    units = view.rows.units
    return tuple(Fraction(value, units) for value in (x0, y0, x1, y1))


def main():
    parser = argparse.ArgumentParser(description="Outline and pin map of a block against a reference: die (and "
                                     "core for two DEFs), and each pin's layer, shapes, placement, direction "
                                     "and use. Two LEF abstracts or two DEFs are compared; a LEF against a "
                                     "DEF compares the die and the pins' shapes, direction and use alone.")
    parser.add_argument("candidate", help="LEF abstract (.lef) or DEF (.def) under test")
    parser.add_argument("--reference", required=True, help="LEF or DEF whose outline and pins must be kept")
    parser.add_argument("--macro", help="macro of a LEF that holds more than one")
    arguments = parser.parse_args()

    # Read both views
    views = []
    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        if not os.path.exists(path):
            cannot_run(CHECK, f"no {role} {path}")
        print(f"pins: reading the {role} {path}", flush=True)
        try:
            view = read_view(path, arguments.macro)
        except (OSError, ParseError, ValueError, IndexError) as error:
            cannot_run(CHECK, f"{path}: {error!r}" if isinstance(error, IndexError) else str(error))
        power = sum(1 for pin in view.pins.values() if pin.use in ("POWER", "GROUND"))
        print(f"pins: {view.kind} {view.name}, die {box_text(view.die)}, {len(view.pins)} pins "
              f"({power} power and ground), {sum(len(p.shapes) for p in view.pins.values())} shapes", flush=True)
        views.append(view)
    reference, candidate = views
    both_def = reference.kind == candidate.kind == "DEF"
    if reference.kind != candidate.kind:
        print("pins: a LEF against a DEF, so the core and the pins' placement points are not compared")
    if reference.name != candidate.name:
        print(f"pins: the candidate is named {candidate.name}, the reference {reference.name}")

    # Compare the outline
    faults = collections.Counter()
    print("pins: outline", flush=True)
    outlines = [("die", candidate.die, reference.die)]
    if both_def:
        try:
            library = layout.read_lef(layout.platform_lefs(kit.platform_dir()))
            outlines.append(("core", core_of(candidate, library), core_of(reference, library)))
        except (OSError, EnvironmentError, ParseError, ValueError) as error:
            cannot_run(CHECK, f"the core is unknown: {error}")
    for label, ours, theirs in outlines:
        if ours == theirs:
            print(f"  {label} {box_text(ours)}, as in the reference")
        else:
            faults["outline"] += 1
            print(f"  {label} {box_text(ours)}, reference {box_text(theirs)}")

    # Compare pin by pin
    print("pins: pin by pin", flush=True)
    kept = differing = 0
    for name in sorted(set(reference.pins) | set(candidate.pins), key=natural):
        if name not in candidate.pins:
            found = [("missing", "missing")]
        elif name not in reference.pins:
            found = [("extra", "not in the reference")]
        else:
            found = compare_pin(reference.pins[name], candidate.pins[name])
        if not found:
            kept += 1
            continue
        differing += 1
        for kind, text in found:
            if kind != "detail":
                faults[kind] += 1
            print(f"  {name}: {text}" if kind != "detail" else f"    {text}")
    print(f"pins: {kept} of {len(reference.pins)} reference pins kept exactly, {differing} differ")

    passed = not faults
    if passed:
        figure = (f"{len(candidate.pins)} pins and the die of {os.path.basename(reference.path)}"
                  f"{' with its core' if both_def else ''} kept in {candidate.path}")
    else:
        total = sum(faults.values())
        figure = (f"{total} difference{'s' if total > 1 else ''} from {reference.path} in {candidate.path} ("
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(faults.items())) + ")")
    finish(CHECK, passed, figure)


if __name__ == "__main__":
    main()
