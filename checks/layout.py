# LEF and DEF readers

import glob
import os
import re


class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}

    def direction(self, cell, pin):
        macro = self.macros.get(cell)
        if macro is None:
            raise KeyError(f"cell {cell} is in no LEF")
        direction = macro.pins.get(pin) or macro.pins.get(f"{pin}[0]")
        if direction is None:
            raise KeyError(f"cell {cell} has no pin {pin}")
        return direction


def read_lef(paths):
    library = Library()
    macros = library.macros
    for path in paths:
        macro = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    library.sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == "END" and words[1:2] == [site]:
                    site = None
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
    return library


def platform_lefs(platform_dir):
    # Cell views of every flavour, and the fakeram macros
    lef_dir = os.path.join(platform_dir, "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    if not paths:
        raise FileNotFoundError(f"no cell LEF in {lef_dir}")
    return paths


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"


class Def:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.row_names = []
        self.components = []


def read_def(path):
    design = Def()
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design.rows.append(_row(words))
                    design.row_names.append(words[1])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Gather one component statement up to its semicolon
            statement += words
            if statement[-1] != ";":
                continue
            design.components.append(_component(statement))
            statement = []
    if design.die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return design


def _row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    site = words[2]
    x, y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = int(words[11]), int(words[12])
    return site, x, y, count_x, count_y, step_x, step_y


def _component(words):
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x = int(words[index + 2])
            component.y = int(words[index + 3])
            component.orient = words[index + 5]
            break
    return component


def core_box(design, library):
    # The core is the bounding box of the rows
    if not design.rows:
        raise ValueError("the DEF has no rows, so its core is unknown")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in library.sites:
            raise ValueError(f"site {site} of the rows is in no LEF")
        width, height = (round(size * design.units) for size in library.sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width,
                      y + (count_y - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
