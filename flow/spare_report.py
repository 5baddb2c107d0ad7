#!/usr/bin/env python3
# Spare cell report

import argparse
import collections
import math
import os
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import kit
import layout
import netlist

SWAPPED = ("E", "W", "FE", "FW")


class Island:
    def __init__(self, name, column, row):
        self.name = name
        self.column = column
        self.row = row
        self.node = None
        self.box = None
        self.cells = []

    @property
    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def fail(reason):
    print(f"SPARES FAIL: cannot run, {reason}", flush=True)
    sys.exit(2)


def parse_cells(text, tie):
    """Kind, master and count of each island cell, the tie cell last"""
    words = text.split()
    if not words or len(words) % 3:
        raise ValueError(f"the cell list '{text}' is not made of kind, master and count")
    cells = []
    for index in range(0, len(words), 3):
        kind, master, count = words[index:index + 3]
        cells.append((kind, master, int(count)))
    cells.append(("tie", tie, 1))
    return cells


def expected_names(prefix, columns, rows, cells):
    """Every spare name that the settings call for, with its island and master"""
    names = {}
    for column in range(columns):
        for row in range(rows):
            island = f"{prefix}x{column}_y{row}"
            for kind, master, count in cells:
                if kind == "tie":
                    names[f"{island}_tie"] = (island, kind, master)
                    continue
                for number in range(count):
                    names[f"{island}_{kind}_{number}"] = (island, kind, master)
    return names


def farthest_row_point(design, library, islands, step):
    """Largest distance from a point of a row to the nearest island centre, in um

    Each row is sampled along its lower and upper edges, where the farthest
    points of a row lie. Between two samples whose nearest islands differ,
    the point at equal distance from both is measured too, since the
    distance peaks there.
    """
    units = design.units
    centres = [(island.centre[0] / units, island.centre[1] / units) for island in islands]
    worst = (-1.0, None, None, None, None)
    samples = 0
    for (site, x, y, count_x, count_y, step_x, step_y), name in zip(design.rows, design.row_names):
        if site not in library.sites:
            raise ValueError(f"site {site} of row {name} is in no LEF")
        width, height = library.sites[site]
        left = x / units
        right = (x + (count_x - 1) * step_x) / units + width
        points = max(1, math.ceil((right - left) / step))
        for line in range(count_y):
            bottom = (y + line * step_y) / units
            for edge in (bottom, bottom + height):
                near = [(cx, (cy - edge) ** 2) for cx, cy in centres]
                previous = None
                for index in range(points + 1):
                    px = left + (right - left) * index / points
                    squares = [(px - cx) ** 2 + dy for cx, dy in near]
                    distance = min(squares)
                    nearest = squares.index(distance)
                    candidates = [(distance, px, nearest)]
                    if previous is not None and nearest != previous and near[nearest][0] != near[previous][0]:
                        (c1, d1), (c2, d2) = near[previous], near[nearest]
                        middle = (c2 * c2 + d2 - c1 * c1 - d1) / (2 * (c2 - c1))
                        if px - step <= middle <= px:
                            squares = [(middle - cx) ** 2 + dy for cx, dy in near]
                            candidates.append((min(squares), middle, squares.index(min(squares))))
                    previous = nearest
                    samples += 1
                    for value, point, island in candidates:
                        if value > worst[0]:
                            worst = (value, point, edge, name, islands[island])
    distance, px, py, name, island = worst
    return math.sqrt(distance), (px, py), name, island, samples


def connections(instance, library, design, drivers, loads):
    """Each signal pin of a used spare with its net and what sits on it"""
    macro = library.macros[instance.cell]
    parts = []
    for pin, direction in sorted(macro.pins.items()):
        if direction not in ("INPUT", "OUTPUT"):
            continue
        bits = instance.pins.get(pin)
        if not bits:
            parts.append(f"{pin} open")
            continue
        root = design.find(bits[0])
        net = netlist.bit_name(root)
        if direction == "INPUT":
            source = drivers.get(root)
            if source is None:
                parts.append(f"{pin}={net} (undriven)")
            elif source[0] is None:
                parts.append(f"{pin}={net} (port)")
            else:
                parts.append(f"{pin}={net} (from {source[0].name}/{source[1]})")
        else:
            driven = [name for name in loads.get(root, []) if name != instance.name]
            shown = ", ".join(driven[:3]) + (", ..." if len(driven) > 3 else "")
            parts.append(f"{pin}={net} ({len(driven)} load{'' if len(driven) == 1 else 's'}"
                         f"{': ' + shown if driven else ''})")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Spare cell islands of a final layout: cells, use and coverage")
    parser.add_argument("def_file", metavar="DEF", help="final DEF")
    parser.add_argument("netlist", help="its Verilog netlist")
    parser.add_argument("--grid", required=True, help="columns and rows of the island grid, as in SPARE_GRID")
    parser.add_argument("--cells", required=True, help="kind, master and count of each cell, as in SPARE_CELLS")
    parser.add_argument("--tie", required=True, help="master of the tie cell, as in SPARE_TIE")
    parser.add_argument("--tie-pin", default="L", help="output pin of the tie cell (default L)")
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance in um from a row to an island")
    parser.add_argument("--step", type=float, default=0.5, help="sampling step along the rows in um")
    parser.add_argument("--report", help="report file (default: standard output only)")
    arguments = parser.parse_args()

    # Read the settings
    try:
        columns, rows = (int(word) for word in arguments.grid.split())
        cells = parse_cells(arguments.cells, arguments.tie)
        prefix = kit.spare_prefix()
    except (ValueError, EnvironmentError) as error:
        fail(str(error))
    if not 0 < arguments.step <= 1.0:
        fail(f"a sampling step of {arguments.step} um is not within 0 to 1 um")
    expected = expected_names(prefix, columns, rows, cells)

    # Read the views and the layout
    for path in (arguments.def_file, arguments.netlist):
        if not os.path.exists(path):
            fail(f"no file {path}")
    try:
        library = layout.read_lef(layout.platform_lefs(kit.platform_dir()))
        print(f"spare report: reading {arguments.def_file}", flush=True)
        design = layout.read_def(arguments.def_file)
        core = layout.core_box(design, library)
        print(f"spare report: reading {arguments.netlist}", flush=True)
        gates = netlist.Netlist(arguments.netlist)
        drivers = gates.drivers(library.direction)
        loads = gates.loads(library.direction)
        uses = gates.spare_uses(library)
    except (OSError, EnvironmentError, KeyError, ValueError, IndexError, netlist.NetlistError) as error:
        fail(str(error))
    units = design.units

    faults = []
    notes = []
    placed = {component.name: component for component in design.components if kit.is_spare(component.name)}
    listed = {instance.name: instance for instance in gates.instances if kit.is_spare(instance.name)}

    # Find every spare of the settings in the DEF and the netlist
    for name in sorted(set(placed) | set(listed)):
        if name not in expected:
            faults.append(f"{name} is a spare that the settings do not call for")
    missing_islands = set()
    for island in sorted({island for island, _, _ in expected.values()}):
        if not any(kit.spare_island(name) == island for name in list(placed) + list(listed)):
            missing_islands.add(island)
            faults.append(f"island {island} is missing from the DEF and the netlist")
    absent = collections.defaultdict(list)
    for name, (island, kind, master) in expected.items():
        if island in missing_islands:
            continue
        for where, found, cell in (("DEF", placed.get(name), "master"), ("netlist", listed.get(name), "cell")):
            if found is None:
                absent[(name[len(island) + 1:], master, where)].append(name)
            elif getattr(found, cell) != master:
                faults.append(f"{name} is a {getattr(found, cell)} in the {where}, the settings give {master}")
    present = len({island for island, _, _ in expected.values()}) - len(missing_islands)
    for (suffix, master, where), names in sorted(absent.items()):
        if len(names) == present > 1:
            faults.append(f"{suffix} ({master}) is missing from the {where} in all {present} islands")
        else:
            faults.extend(f"{name} ({master}) is missing from the {where}" for name in names)

    # Require every spare fixed in place
    for name, component in sorted(placed.items()):
        if component.status != "FIXED":
            faults.append(f"{name} is {component.status} in the DEF, not FIXED")

    # Gather the islands and their boxes
    islands = {}
    for name, component in placed.items():
        island_name = kit.spare_island(name)
        if island_name is None or component.status == "UNPLACED":
            continue
        macro = library.macros.get(component.master)
        if macro is None:
            fail(f"cell {component.master} is in no LEF")
        width, height = round(macro.width * units), round(macro.height * units)
        if component.orient in SWAPPED:
            width, height = height, width
        box = (component.x, component.y, component.x + width, component.y + height)
        if island_name not in islands:
            column, row = (int(part[1:]) for part in island_name[len(prefix):].split("_"))
            islands[island_name] = Island(island_name, column, row)
        island = islands[island_name]
        island.cells.append(component)
        island.box = box if island.box is None else (min(island.box[0], box[0]), min(island.box[1], box[1]),
                                                       max(island.box[2], box[2]), max(island.box[3], box[3]))
    for island in islands.values():
        island.node = (core[0] + (core[2] - core[0]) * (2 * island.column + 1) // (2 * columns),
                       core[1] + (core[3] - core[1]) * (2 * island.row + 1) // (2 * rows))
        island.cells.sort(key=lambda component: (component.x, component.y))
    if not islands:
        fail("the DEF holds no placed spare")

    # Check that free spares sit on their tie net with open outputs
    for name, instance in sorted(listed.items()):
        if uses.get(name):
            continue
        island = kit.spare_island(name)
        tie_net = f"{island}{kit.TIE_NET_SUFFIX}" if island else None
        macro = library.macros.get(instance.cell)
        for pin, direction in sorted(macro.pins.items()):
            bits = instance.pins.get(pin)
            net = netlist.bit_name(gates.find(bits[0])) if bits else None
            if kit.spare_kind(name) == "tie":
                if pin == arguments.tie_pin and net != tie_net:
                    faults.append(f"{name} drives {net or 'no net'}, not its tie net {tie_net}")
                continue
            if direction == "INPUT" and net is None:
                faults.append(f"free spare {name} has its input {pin} open, not on {tie_net}")
            elif direction == "OUTPUT" and net is not None:
                faults.append(f"free spare {name} has its output {pin} on net {net}, where it should stay open")

    # Note the islands that share a place
    ordered = sorted(islands.values(), key=lambda island: (island.column, island.row))
    for index, first in enumerate(ordered):
        for second in ordered[index + 1:]:
            a, b = first.box, second.box
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                notes.append(f"islands {first.name} and {second.name} overlap, so their cells stand mixed")

    # Measure how far the rows lie from the islands
    print(f"spare report: sampling the rows every {arguments.step:g} um", flush=True)
    try:
        distance, point, row_name, nearest, samples = farthest_row_point(design, library, ordered, arguments.step)
    except ValueError as error:
        fail(str(error))
    if distance > arguments.limit:
        faults.append(f"a row point lies {distance:.2f} um from the nearest island, over the limit of "
                      f"{arguments.limit:g} um")

    # Count the spares' share of the cells
    standard = [component for component in design.components
                if kit.is_standard_cell(component.master) and kit.physical_kind(component.master) is None]
    spare_count = len(placed)
    netlist_count = len(gates.instances)

    # Total the spares by kind
    totals = collections.OrderedDict((kind, [master, 0, 0]) for kind, master, _ in cells)
    for name in placed:
        kind = kit.spare_kind(name)
        if kind in totals:
            totals[kind][1] += 1
            totals[kind][2] += bool(uses.get(name))

    # Write the report
    def um(value):
        return f"{value / units:.3f}"

    used_count = sum(1 for name in placed if uses.get(name))
    header = (f"Generated by flow/spare_report.py from {arguments.def_file} and {arguments.netlist}. "
              f"The settings give a grid of {columns} columns by {rows} rows and names that begin with {prefix}, "
              "and each island holds " + ", ".join(f"{count} {master}" for _, master, count in cells)
              + f". The coverage limit is {arguments.limit:g} um. Coordinates are in um. A spare is used when an "
              "output drives a load or an input sits on another net than its island's tie net, and free otherwise.")
    lines = [f"Spare cells of {gates.name}", ""] + textwrap.wrap(header, 100) + ["", "Islands", "-------"]
    for island in ordered:
        centre = island.centre
        moved = math.hypot(centre[0] - island.node[0], centre[1] - island.node[1]) / units
        used_here = sum(1 for cell in island.cells if uses.get(cell.name))
        lines += ["", f"{island.name}: grid node ({island.column}, {island.row}) at ({um(island.node[0])}, "
                      f"{um(island.node[1])}), centre ({um(centre[0])}, {um(centre[1])}), {moved:.1f} um from the node",
                  f"  box ({um(island.box[0])}, {um(island.box[1])}) to ({um(island.box[2])}, {um(island.box[3])}), "
                  f"{used_here} of {len(island.cells)} cells used"]
        for cell in island.cells:
            reasons = uses.get(cell.name)
            if cell.name not in listed:
                state = "not in the netlist"
            elif reasons:
                state = "used: " + connections(listed[cell.name], library, gates, drivers, loads)
            else:
                state = "free"
            lines.append(f"  {cell.name:28s} {cell.master:22s} {um(cell.x):>9s} {um(cell.y):>9s} "
                         f"{cell.orient:3s} {cell.status:6s} {state}")

    lines += ["", "Totals by kind", "--------------", "",
              f"  {'kind':8s} {'master':22s} {'placed':>7s} {'used':>5s} {'free':>5s}"]
    for kind, (master, count, used) in totals.items():
        lines.append(f"  {kind:8s} {master:22s} {count:7d} {used:5d} {count - used:5d}")
    lines.append(f"  {'all':8s} {'':22s} {spare_count:7d} {used_count:5d} {spare_count - used_count:5d}")

    lines += ["", "Share", "-----", "",
              f"  {spare_count} of {len(standard):,} placed standard cells without fill, tap and decap cells "
              f"({100.0 * spare_count / max(1, len(standard)):.2f}%)",
              f"  {len(listed)} of {netlist_count:,} cells in the netlist, taps and macros included "
              f"({100.0 * len(listed) / max(1, netlist_count):.2f}%)"]

    lines += ["", "Coverage", "--------", "",
              f"  farthest row point from an island centre: {distance:.2f} um at ({point[0]:.3f}, {point[1]:.3f})",
              f"  in row {row_name}, nearest island {nearest.name}",
              f"  limit {arguments.limit:g} um, {samples:,} points on the lower and upper edges of "
              f"{len(design.rows)} rows, every {arguments.step:g} um",
              "  or closer, and each point between two samples where the nearest island changes"]

    if notes:
        lines += ["", "Notes", "-----", ""] + [f"  {note}" for note in notes]
    if faults:
        lines += ["", "Faults", "------", ""] + [f"  {fault}" for fault in faults]
    verdict = (f"SPARES {'FAIL' if faults else 'PASS'}: {spare_count} spares in {len(islands)} islands, "
               f"{used_count} used, farthest row point {distance:.2f} um from an island (limit {arguments.limit:g} um)"
               + (f", {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else ""))
    lines += ["", verdict]

    if arguments.report:
        folder = os.path.dirname(arguments.report)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        print(f"spare report: written to {arguments.report}")
    for note in notes:
        print(f"spare report: note: {note}")
    for fault in faults[:20]:
        print(f"spare report: {fault}")
    if len(faults) > 20:
        print(f"spare report: {len(faults) - 20} more faults in the report")
    print(verdict, flush=True)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
