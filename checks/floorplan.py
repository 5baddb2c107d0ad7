#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout

ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SOUTH_BAND = 0.6


def read_settings(folder):
    settings = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.mk"))):
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def expand(value, settings):
    def lookup(match):
        name = match.group(1)
        return expand(settings.get(name, os.environ.get(name, "")), settings)
    return re.sub(r"\$\((\w+)\)", lookup, value)


def read_lef_sizes(folder):
    sizes, blocks = {}, set()
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
    return sizes, blocks


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "sites": set(), "wire_layers": set()}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    design["sites"].update(re.findall(r"^ROW \S+ (\S+) ", text, re.M))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if re.search(r"\+ USE (?:POWER|GROUND)", entry):
            continue
        match = re.match(r"\s*- (\S+) .*?\+ LAYER (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            design["pins"][name] = (layer, int(x) / scale, int(y) / scale)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    return design


def core_box(design, margin):
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def utilization(design, sizes, core):
    area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def free_spares(design, library, pin_net):
    """Spare cells of the DEF that the nets leave on their tie nets"""
    components = design["components"]

    def loads(net):
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                found.append(f"PIN {pin}")
            elif library.direction(components[owner]["master"], pin) == "INPUT":
                found.append(owner)
        return found

    free = set()
    for name, component in components.items():
        if not kit.is_spare(name):
            continue
        macro = library.macros.get(component["master"])
        if macro is None:
            raise KeyError(f"cell {component['master']} is in no LEF")
        pins = {pin: (direction, pin_net.get((name, pin))) for pin, direction in macro.pins.items()
                if direction in ("INPUT", "OUTPUT")}
        if not kit.spare_use(name, pins, loads):
            free.add(name)
    return free


def trace_chains(design, settings, library, faults):
    twin = settings["SCAN_TWIN_PREFIX"]
    components = design["components"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith(twin)}
    pin_net = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net

    # Free spare flops are tied low and stay off the chains
    free = scan_flops & free_spares(design, library, pin_net)
    scan_flops -= free
    print(f"scan chains: {len(free)} free spare flops left out, since they are tied low and hold no state")

    def next_stops(net, depth=0):
        # Follow the net through buffers and inverters to scan inputs and ports
        stops = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" and port_base(pin) == settings["SCAN_OUT_PORT"]:
                stops.append(("port", pin))
            elif owner in scan_flops and pin == "SI":
                stops.append(("flop", owner))
            elif owner in components and pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", components[owner]["master"]) \
                    and depth < 8 and (owner, "Y") in pin_net:
                stops.extend(next_stops(pin_net[(owner, "Y")], depth + 1))
        return stops

    lengths, chained = [], set()
    count = int(settings["SCAN_CHAINS"])
    for k in range(count):
        scan_in = f"{settings['SCAN_IN_PORT']}[{k}]"
        net = pin_net.get(("PIN", scan_in))
        length, last = 0, None
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {k} forks or breaks after {length} flops ({len(stops)} successors)")
                break
            kind, name = stops[0]
            if kind == "port":
                if name != f"{settings['SCAN_OUT_PORT']}[{k}]":
                    faults.append(f"chain {k} ends at {name}")
                break
            if name in chained:
                faults.append(f"chain {k} runs into {name} twice")
                break
            chained.add(name)
            length += 1
            last = name
            net = pin_net.get((name, "QN"))
        lengths.append(length)
        if last and fnmatch.fnmatchcase(last, settings["SCAN_SYNC_PATTERN"]):
            faults.append(f"chain {k} ends on synchronizer stage {last}")
    missing = len(scan_flops - chained)
    if missing:
        faults.append(f"{missing} scan flops are in no chain")
    plain = [n for n, c in components.items() if c["master"].startswith(settings["SCAN_FLOP_PREFIX"])]
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/flow/2_floorplan.def")
    parser.add_argument("--placed", default="build/flow/3_place.def")
    parser.add_argument("--settings", default="flow/settings")
    arguments = parser.parse_args()

    faults = []
    settings = read_settings(arguments.settings)
    platform = expand(settings["PLATFORM_DIR"], settings)
    sizes, blocks = read_lef_sizes(os.path.join(platform, "lef"))
    if not sizes:
        sys.exit(f"FAIL: no LEF views under {platform}/lef")

    # Utilization and outline at the floorplan
    print(f"reading {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan)
    margin = float(settings["CORE_MARGIN"])
    core = core_box(floorplan, margin)
    row_height = max(sizes[site][1] for site in floorplan["sites"])
    start = utilization(floorplan, sizes, core)
    target = float(settings["CORE_UTILIZATION"])
    print(f"utilization at the floorplan: {start:.1f} % (target {target:.0f} %)")
    if abs(start - target) > 1.5:
        faults.append(f"floorplan utilization {start:.1f} % is not near {target:.0f} %")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = 1 / float(settings["CORE_ASPECT_RATIO"])
    print(f"core: {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")
    if abs(aspect / wanted - 1) > 0.01:
        faults.append(f"core aspect {aspect:.3f} is not {wanted:.2f}")

    print(f"reading {arguments.placed}")
    placed = read_def(arguments.placed)
    print(f"utilization after placement: {utilization(placed, sizes, core_box(placed, margin)):.1f} %")

    # Macros: one row on the south edge, R0 or MY, with keep-outs, pin edges on channels
    macros = []
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    for name, component in placed["components"].items():
        if component["master"] not in blocks:
            continue
        if component["place"] is None:
            faults.append(f"macro {name} is not placed")
            continue
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        macros.append({"name": name, "master": component["master"], "box": (x, y, x + width, y + height),
                       "orient": ORIENTS.get(orient, orient)})
        if ORIENTS.get(orient) not in ("R0", "MY"):
            faults.append(f"macro {name} stands in {ORIENTS.get(orient, orient)}")
        if component["halo"] is None or min(component["halo"]) < min(halo) - 1e-6:
            faults.append(f"macro {name} has no keep-out of {min(halo)} um")
        if y + height > core[1] + SOUTH_BAND * (core[3] - core[1]):
            faults.append(f"macro {name} is not in the south row")
    macros.sort(key=lambda m: (m["box"][0], m["box"][1]))
    slots = []
    for macro in macros:
        if slots and macro["box"][0] < slots[-1][-1]["box"][2]:
            slots[-1].append(macro)
        else:
            slots.append([macro])
    for slot in slots:
        if abs(min(m["box"][1] for m in slot) - core[1]) > row_height:
            faults.append(f"macro {slot[0]['name']} does not stand on the south edge")
    print("macro row, west to east: " + " | ".join(
        "+".join(f"{m['master']} {m['orient']}" for m in slot) for slot in slots))

    plan = []
    for key in ("MACRO_SAMPLE", "MACRO_SAMPLE", "MACRO_CODE", "MACRO_CODE", "MACRO_CONTEXT",
                "MACRO_SPECTRA", "MACRO_SPECTRA"):
        plan.append(settings[key])
    if len(slots) != len(plan):
        faults.append(f"macro row has {len(slots)} places, the settings give {len(plan)}")
    else:
        for slot, query in zip(slots, plan):
            master, _, pattern = query.partition(":")
            for macro in slot:
                if macro["master"] != master or not fnmatch.fnmatchcase(macro["name"].replace("\\", ""), pattern or "*"):
                    faults.append(f"macro {macro['name']} stands where the settings put {query}")

    least = float(settings["MACRO_CHANNEL_MIN"]) - 1e-6
    for index, slot in enumerate(slots):
        orient = slot[0]["orient"]
        if orient == "R0":
            gap = slot[0]["box"][0] - (slots[index - 1][0]["box"][2] if index > 0 else core[0])
            facing = index > 0 and slots[index - 1][0]["orient"] == "MY"
        else:
            gap = (slots[index + 1][0]["box"][0] if index + 1 < len(slots) else core[2]) - slot[0]["box"][2]
            facing = index + 1 < len(slots) and slots[index + 1][0]["orient"] == "R0"
        if gap < least:
            faults.append(f"pin edge of {slot[0]['name']} faces {gap:.2f} um, under a channel")
        print(f"  {slot[0]['master']:18s} {orient:3s} pin edge faces {gap:6.2f} um"
              + (", shared with its pair" if facing else ""))

    # Pins on their edges, none on the south edge
    die = placed["die"]
    row_top = max((m["box"][3] for m in macros), default=core[1])
    sides = {"west": settings["PINS_WEST"].split(), "east": settings["PINS_EAST"].split(),
             "north": settings["PINS_NORTH"].split() + [settings["SCAN_ENABLE_PORT"], settings["SCAN_IN_PORT"],
                                                      settings["SCAN_OUT_PORT"]]}
    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    top_layer = layer_number(settings["MAX_ROUTING_LAYER"])
    for name, (layer, x, y) in placed["pins"].items():
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        side = min(edges, key=edges.get)
        counts[side] += 1
        wanted = [s for s, patterns in sides.items() if any(fnmatch.fnmatchcase(port_base(name), p) for p in patterns)]
        if not wanted:
            faults.append(f"pin {name} belongs to no edge")
        elif side != wanted[0]:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted[0]}")
        if side in ("west", "east") and y < row_top:
            faults.append(f"pin {name} lies beside the macro row")
        if layer_number(layer) > top_layer:
            faults.append(f"pin {name} is on {layer}")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in counts.items()))

    # Scan chains
    library = layout.read_lef(layout.platform_lefs(platform))
    lengths = trace_chains(placed, settings, library, faults)
    count = int(settings["SCAN_CHAINS"])
    print(f"scan chains: {len([n for n in lengths if n])} of {count}, lengths {min(lengths)} to {max(lengths)}")
    if len([n for n in lengths if n]) != count:
        faults.append(f"{count - len([n for n in lengths if n])} scan chains are missing")
    elif max(lengths) - min(lengths) > max(1, 0.02 * max(lengths)):
        faults.append(f"scan chains are unbalanced: {min(lengths)} to {max(lengths)} flops")

    # Signal routing layers
    for key in ("MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if layer_number(settings[key]) > 7:
            faults.append(f"setting {key} = {settings[key]} is above M7")
    high = sorted(layer for layer in placed["wire_layers"] if layer_number(layer) > 7)
    if high:
        faults.append(f"signal wires on {' '.join(high)}")
    print(f"top signal layer in the settings: {settings['MAX_ROUTING_LAYER']}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        sys.exit(1)
