#!/usr/bin/env python3
# Floorplan coordinates

import fnmatch
import math
import os
import re
import sys


def setting(name):
    if name not in os.environ:
        sys.exit(f"floorplan.py: setting {name} is not set")
    return os.environ[name]


def number(name):
    return float(setting(name))


def snap(value, step):
    return round(value / step) * step


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_design(path):
    design = {"cells": None, "site": None, "hold_buffer": 0.0, "macros": [], "ports": [], "layers": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "cells":
                design["cells"] = float(words[1])
            elif words[0] == "site":
                design["site"] = (float(words[1]), float(words[2]))
            elif words[0] == "macro":
                design["macros"].append({
                    "name": words[1], "master": words[2],
                    "width": float(words[3]), "height": float(words[4]),
                    "inputs": int(words[5]), "signals": int(words[6])})
            elif words[0] == "port":
                design["ports"].append(words[1])
            elif words[0] == "pitch":
                design["layers"][words[1]] = float(words[2])
            elif words[0] == "hold_buffer":
                design["hold_buffer"] = float(words[1])
    if design["cells"] is None or design["site"] is None:
        sys.exit(f"floorplan.py: {path} lacks the cell area or the site")
    return design


def find_macros(macros, query):
    master, _, pattern = query.partition(":")
    found = [m for m in macros
             if m["master"] == master and fnmatch.fnmatchcase(m["name"], pattern or "*")]
    return sorted(found, key=lambda m: m["name"])


def port_key(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    if match:
        return match.group(1), int(match.group(2))
    return port, -1


def ports_in_order(ports, patterns, taken):
    ordered = []
    for pattern in patterns:
        group = [p for p in ports if p not in taken and fnmatch.fnmatchcase(port_key(p)[0], pattern)]
        group.sort(key=port_key)
        taken.update(group)
        ordered.extend(group)
    return ordered


def spread(count, low, high, pitch):
    # Space pins evenly, at least two tracks apart
    if count == 0:
        return []
    step = (high - low) / count
    if step < 2 * pitch:
        sys.exit(f"floorplan.py: {count} pins do not fit between {low:.2f} and {high:.2f} um")
    return [snap(low + (i + 0.5) * step, pitch) for i in range(count)]


def main():
    design_file, tcl_file, report_file = sys.argv[1:4]
    design = read_design(design_file)
    site_width, row_height = design["site"]
    report = []

    # Size the core
    macro_area = sum(m["width"] * m["height"] for m in design["macros"])
    utilization = number("CORE_UTILIZATION") / 100
    aspect = number("CORE_ASPECT_RATIO")
    core_area = (design["cells"] + macro_area) / utilization
    core_height = snap(math.sqrt(core_area * aspect), row_height)
    core_width = snap(core_height / aspect, site_width)

    # Keep the outline frozen with the RTL
    if os.environ.get("CORE_WIDTH") and os.environ.get("CORE_HEIGHT"):
        core_width = snap(number("CORE_WIDTH"), site_width)
        core_height = snap(number("CORE_HEIGHT"), row_height)
    margin = number("CORE_MARGIN")
    core = (margin, margin, margin + core_width, margin + core_height)
    die = (0, 0, core[2] + margin, core[3] + margin)
    report.append(f"cell area          {design['cells']:10.1f} um2")
    report.append(f"macro area         {macro_area:10.1f} um2")
    report.append(f"core               {core_width:10.3f} x {core_height:.3f} um")
    report.append(f"aspect             {core_width / core_height:10.3f}")
    report.append(f"utilization        {100 * (design['cells'] + macro_area) / (core_width * core_height):10.1f} %")

    # Group the macros from west to east
    row = []
    for key, orients in (("MACRO_SAMPLE", ("MY", "R0")), ("MACRO_CODE", ("MY", "R0")),
                         ("MACRO_CONTEXT", ("MY",)), ("MACRO_SPECTRA", ("MY", "R0"))):
        query = setting(key)
        found = find_macros(design["macros"], query)
        per_stack = 2 if key == "MACRO_SAMPLE" else 1
        if len(found) != per_stack * len(orients):
            sys.exit(f"floorplan.py: {query} matches {len(found)} macros, {per_stack * len(orients)} expected")
        for index, orient in enumerate(orients):
            stack = found[index * per_stack:(index + 1) * per_stack]
            row.append({"group": key, "orient": orient, "macros": stack,
                        "width": max(m["width"] for m in stack),
                        "height": sum(m["height"] for m in stack)})
    placed = {m["name"] for slot in row for m in slot["macros"]}
    stray = [m["name"] for m in design["macros"] if m["name"] not in placed]
    if stray:
        sys.exit(f"floorplan.py: macros outside the row plan: {' '.join(stray)}")

    # Find the channels that pin edges face
    channels = []
    for west, east in zip(row, row[1:]):
        faces = [slot for slot, side in ((west, "MY"), (east, "R0")) if slot["orient"] == side]
        channels.append({"faces": faces, "width": 0.0})
    halo_x, halo_y = (float(v) for v in setting("MACRO_PLACE_HALO").split())
    for channel in channels:
        channel["pins"] = sum(m["signals"] for slot in channel["faces"] for m in slot["macros"])
        channel["inputs"] = sum(m["inputs"] for slot in channel["faces"] for m in slot["macros"])

    # Share the free width by facing pins, no logic channel under the minimum
    # Keep a site a slot for snapping the macros onto the site grid
    free = core_width - sum(slot["width"] for slot in row) - len(row) * site_width
    back_to_back = [c for c in channels if not c["faces"]]
    for channel in back_to_back:
        channel["width"] = 2 * halo_x
    free -= sum(c["width"] for c in back_to_back)
    open_channels = [c for c in channels if c["faces"]]
    least = number("MACRO_CHANNEL_MIN")
    if free < least * len(open_channels):
        sys.exit("floorplan.py: the core is too narrow for the macro row and its channels")
    fixed = []
    while True:
        sharing = [c for c in open_channels if c not in fixed]
        left = free - least * len(fixed)
        pins = sum(c["pins"] for c in sharing)
        narrow = [c for c in sharing if left * c["pins"] / pins < least]
        if not narrow:
            break
        fixed.extend(narrow)
    for channel in fixed:
        channel["width"] = least
    for channel in sharing:
        channel["width"] = floor_to(left * channel["pins"] / pins, site_width)

    # Place the row on the south edge
    # Start each macro of a stack on a common multiple of the row height and
    # the M4 pitch, because a macro on the row grid alone can leave its M4
    # pins between tracks, where the router reaches none of them.
    nanometres = [round(row_height * 1000)]
    if "M4" in design["layers"]:
        nanometres.append(round(design["layers"]["M4"] * 1000))
    macro_grid = math.lcm(*nanometres) / 1000
    x = core[0]
    macro_places = []
    for index, slot in enumerate(row):
        x = ceil_to(x, site_width)
        y = core[1]
        for macro in slot["macros"]:
            y = ceil_to(y, macro_grid)
            macro_places.append((macro["name"], x, y, slot["orient"]))
            y += macro["height"]
        slot["height"] = y - core[1]
        x += slot["width"]
        if index < len(channels):
            x += channels[index]["width"]
    slack = core[2] - x
    if slack < -1e-6:
        sys.exit(f"floorplan.py: the macro row overruns the core by {-slack:.3f} um")

    # Push the last slot flush with the east edge
    last = row[-1]
    for i, place in enumerate(macro_places):
        if place[0] in {m["name"] for m in last["macros"]}:
            macro_places[i] = (place[0], floor_to(core[2] - last["width"] - core[0], site_width) + core[0],
                               place[2], place[3])
    channels[-1]["width"] += floor_to(slack, site_width)
    row_top = core[1] + max(slot["height"] for slot in row)

    # Check hold buffer room in each channel
    buffer_area = design["hold_buffer"] * number("HOLD_BUFFERS_PER_INPUT")
    report.append("channel            width um  inputs  hold buffer share")
    for channel in channels:
        names = "+".join(slot["group"].split("_")[1].lower() for slot in channel["faces"]) or "back to back"
        room = (channel["width"] - 2 * halo_x) * (row_top - core[1])
        need = channel["inputs"] * buffer_area
        share = need / room if room > 0 else 0.0
        report.append(f"{names:18s} {channel['width']:8.2f} {channel['inputs']:7d} {100 * share:10.1f} %")
        if channel["faces"] and share > number("HOLD_BUFFER_SHARE_MAX") / 100:
            sys.exit(f"floorplan.py: channel {names} has no room for its hold buffers")

    # Assign the pins to their edges
    ports = design["ports"]
    taken = set()
    west = ports_in_order(ports, setting("PINS_WEST").split(), taken)
    east = ports_in_order(ports, setting("PINS_EAST").split(), taken)
    host = ports_in_order(ports, setting("PINS_NORTH").split(), taken)
    scan_in = ports_in_order(ports, [setting("SCAN_IN_PORT")], taken)
    scan_out = ports_in_order(ports, [setting("SCAN_OUT_PORT")], taken)
    scan_enable = ports_in_order(ports, [setting("SCAN_ENABLE_PORT")], taken)
    stray = [p for p in ports if p not in taken]
    if stray:
        sys.exit(f"floorplan.py: ports with no edge: {' '.join(stray)}")
    if len(scan_in) != len(scan_out):
        sys.exit("floorplan.py: scan inputs and outputs differ in number")

    horizontal = setting("IO_PLACER_H")
    vertical = setting("IO_PLACER_V")
    h_pitch = design["layers"][horizontal]
    v_pitch = design["layers"][vertical]
    corner = number("PIN_CORNER_AVOIDANCE")
    side_low = row_top + halo_y
    side_high = die[3] - corner
    pin_places = []
    for name, y in zip(west, spread(len(west), side_low, side_high, h_pitch)):
        pin_places.append((name, horizontal, die[0], y))
    for name, y in zip(east, spread(len(east), side_low, side_high, h_pitch)):
        pin_places.append((name, horizontal, die[2], y))

    # Host interface in the middle of the north edge, scan pairs outside it
    share = number("PINS_NORTH_HOST_SHARE") / 100
    middle_low = die[2] * (1 - share) / 2
    middle_high = die[2] - middle_low
    for name, x in zip(host, spread(len(host), middle_low, middle_high, v_pitch)):
        pin_places.append((name, vertical, x, die[3]))
    pairs = [p for pair in zip(scan_in, scan_out) for p in pair]
    half = len(pairs) // 2
    west_scan = scan_enable + pairs[:half]
    east_scan = pairs[half:]
    for names, low, high in ((west_scan, corner, middle_low), (east_scan, middle_high, die[2] - corner)):
        for name, x in zip(names, spread(len(names), low, high, v_pitch)):
            pin_places.append((name, vertical, x, die[3]))

    with open(tcl_file, "w") as out:
        out.write("# Floorplan coordinates, in microns\n\n")
        out.write(f"set die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}\n")
        out.write(f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")
        out.write(f"set macro_halo {{{halo_x} {halo_y} {halo_x} {halo_y}}}\n\n")
        out.write("set macro_places {\n")
        for name, mx, my, orient in macro_places:
            out.write("  {{" + name + f"}} {mx:.3f} {my:.3f} {orient}}}\n")
        out.write("}\n\nset pin_places {\n")
        for name, layer, px, py in pin_places:
            out.write("  {{" + name + f"}} {layer} {px:.3f} {py:.3f}}}\n")
        out.write("}\n")

    with open(report_file, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
