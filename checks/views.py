#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout
import netlist
import simulation
from verdict import cannot_run

CHECK = "VIEWS"
FLAT_SCRIPT = os.path.join(simulation.ROOT, "checks", "views_flat.tcl")
MODEL_SCRIPT = os.path.join(simulation.ROOT, "checks", "views_model.tcl")

# Port groups as the specification's port budgets name them
GROUPS = (("smp", "smp_*"), ("fft", "fft_*"), ("prod", "prod_*"), ("dump", "dump_*"), ("axil", "axil_*"),
          ("div2_phase", "div2_phase"), ("scan", "scan_*"), ("rst", "rst_*"))
CORNERS = {"ss": "slow", "ff": "fast"}
FLAT_RUNS = (("func", "ss"), ("func", "ff"), ("shift", "ss"))
CHAINS = 16
ROUTING_LAYERS = [f"M{level}" for level in range(1, 10)]

# The resets have a bound with the clock latency ignored, which a model
# whose checks count from the clock pin cannot carry.
UNCOMPARED = {"rst": "the bound of 470 ps ignores the clock latency, which the model's checks include"}

# Warnings of the kit's own files, whatever the views hold
KIT_WARNINGS = {"ORD-2011": re.compile(r"LEF master (TAPCELL|FILLER|DECAP)\w* has no liberty cell")}
WARNING = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)$")
STEP = re.compile(r"^views: step (\w+)$")

# GDS layer of the outline, and the datatype of pin labels
OUTLINE_LAYER = (235, 0)
LABEL_DATATYPE = 2


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def result(self, name, passed, text, faults=()):
        line = f"{'PASS' if passed and not faults else 'FAIL'}  {name:<12s} {'; '.join([text] + list(faults)[:4])}"
        self.lines.append(line)
        if not passed or faults:
            self.failures.append(name)
        print(f"views: {line}", flush=True)


# Netlist and chain order

def port_directions(design):
    ports = {}
    for name, direction in design.module.ports.items():
        for bit in design.port_bits(name):
            ports[netlist.bit_name(bit)] = direction
    return ports


def read_chains(path):
    """Name, start pin, stop pin and ordered instances of each chain in a DEF's SCANCHAINS"""
    with open(path) as text:
        body = re.sub(r"#[^\n]*", " ", text.read())
    match = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", body, re.DOTALL)
    if match is None:
        raise ValueError("no SCANCHAINS section")
    chains = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"cannot read '{' '.join(words[:4])}'")
        chain = {"name": words[1], "start": None, "stop": None, "flops": []}
        section = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                section = words[index + 1]
                index += 2
                if section in ("START", "STOP"):
                    if words[index] != "PIN":
                        raise ValueError(f"chain {chain['name']} has no {section} pin")
                    chain[section.lower()] = words[index + 1]
                    index += 2
            elif word == "(":
                index = words.index(")", index) + 1
            elif section == "ORDERED":
                chain["flops"].append(word.replace("\\", ""))
                index += 1
            else:
                raise ValueError(f"chain {chain['name']}: cannot read '{word}' under {section}")
        chains.append(chain)
    if int(match.group(1)) != len(chains):
        raise ValueError(f"SCANCHAINS declares {match.group(1)} chains and lists {len(chains)}")
    return chains


def check_chains(report, design, drivers, path, free_spares):
    """Follow each hop of the listed order in the netlist, through buffers and inverters only"""
    try:
        chains = read_chains(path)
    except (OSError, ValueError, IndexError) as error:
        report.result("scan order", False, f"cannot read {os.path.basename(path)}: {error}")
        return
    instances = {instance.name: instance for instance in design.instances}

    def source(bit):
        for _ in range(256):
            driver = drivers.get(design.find(bit))
            if driver is None:
                return None
            instance, pin = driver
            if instance is None:
                return netlist.bit_name(pin)
            if not (kit.is_buffer(instance.cell) or kit.is_inverter(instance.cell)):
                return f"{instance.name}/{pin}"
            bit = instance.pins["A"][0]
        return None

    faults = []
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, not {CHAINS}")
    listed = collections.Counter()
    for index, chain in enumerate(chains):
        ends = (f"scan_in[{index}]", f"scan_out[{index}]")
        if (chain["start"], chain["stop"]) != ends:
            faults.append(f"{chain['name']} runs from {chain['start']} to {chain['stop']}")
            continue
        previous = chain["start"]
        for name in chain["flops"]:
            listed[name] += 1
            instance = instances.get(name)
            if instance is None or not kit.is_scan_flop(instance.cell):
                faults.append(f"chain {index}: {name} is no scan flop of the netlist")
                break
            found = source(instance.pins["SI"][0]) if instance.pins.get("SI") else None
            if found != previous:
                faults.append(f"chain {index}: SI of {name} follows {found}, not {previous}")
                break
            previous = f"{name}/QN"
        else:
            found = source(("scan_out", index))
            if found != previous:
                faults.append(f"chain {index}: scan_out[{index}] follows {found}, not {previous}")

    # Every scan flop on exactly one chain, but the free spares, which are tied low
    flops = [instance.name for instance in design.instances if kit.is_scan_flop(instance.cell)]
    spares = [name for name in flops if name in free_spares]
    flops = [name for name in flops if name not in free_spares]
    unlisted = sorted(name for name in flops if listed[name] == 0)
    repeated = sorted(name for name, count in listed.items() if count > 1)
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops on no chain, such as {unlisted[0]}")
    if repeated:
        faults.append(f"{len(repeated)} flops listed twice, such as {repeated[0]}")
    lengths = [len(chain["flops"]) for chain in chains] or [0]
    report.result("scan order", True, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"{sum(listed.values())} listed of the netlist's {len(flops)} scan flops, {len(spares)} free "
                  f"spare flops left out", faults)


# Layout

def check_gds(report, path, design_name, outline, ports, masters, macros):
    """Top cell, outline, pin labels and the cells that the layout places"""
    try:
        import klayout.db as db
    except ImportError:
        report.result("gds", False, "cannot read: this Python has no klayout module")
        return
    print(f"views: reading {path} in KLayout", flush=True)
    gds = db.Layout()
    try:
        gds.read(path)
    except RuntimeError as error:
        report.result("gds", False, f"cannot read: {error}")
        return
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [design_name]:
        report.result("gds", False, f"top cells {', '.join(tops) or 'none'}, not {design_name} alone")
        return
    top = gds.top_cell()
    faults = []

    # Outline from its own layer, else from the bounding box
    layer = gds.find_layer(*OUTLINE_LAYER)
    box = top.dbbox_per_layer(layer) if layer is not None else top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    if outline is None:
        faults.append("no LEF outline to compare with")
    elif abs(size[0] - outline[0]) > 0.001 or abs(size[1] - outline[1]) > 0.001:
        faults.append(f"outline {size[0]} x {size[1]} um, the LEF's {outline[0]} x {outline[1]} um")

    # Pin labels against the netlist's ports
    labels = set()
    for index in gds.layer_indexes():
        if gds.get_info(index).datatype == LABEL_DATATYPE:
            labels.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
    unlabelled = sorted(set(ports) - labels)
    if unlabelled:
        faults.append(f"{len(unlabelled)} ports without a label, such as {unlabelled[0]}")

    # Placed cells against the netlist, and cells without layout
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[gds.cell(instance.cell_index).name] += instance.size()
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            faults.append(f"{master} placed {placed[master]} times, {count} in the netlist")
    others = sorted(name for name in placed if name not in masters and not name.startswith("VIA"))
    foreign = [name for name in others if kit.physical_kind(name) is None]
    if foreign:
        faults.append(f"cells that the netlist lacks: {', '.join(foreign[:4])}")
    empty = sorted(cell.name for cell in gds.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in macros]
    if unexpected:
        faults.append(f"cells without layout: {', '.join(unexpected[:4])}")
    referenced = sum(1 for name in placed if not name.startswith("VIA"))
    report.result("gds", True, f"top {design_name}, outline {size[0]} x {size[1]} um, {len(labels)} pin labels, "
                  f"{referenced} cells placed ({len(others)} fill cells beside the netlist's), without layout: "
                  f"{', '.join(empty) or 'none'}", faults)


# Timer sessions

def run_sessions(jobs, folder):
    """Run openroad sessions side by side; return each one's faults and facts"""
    running = {}
    for name, script, environment, strict in jobs:
        log = os.path.join(folder, f"{name}.log")
        facts = os.path.join(folder, f"{name}.tsv")
        if os.path.exists(facts):
            os.remove(facts)
        print(f"views: openroad {os.path.basename(script)} for {name}, log in {log}", flush=True)
        output = open(log, "w")
        process = subprocess.Popen(["openroad", "-no_splash", "-no_init", "-exit", script], env=dict(os.environ, VIEWS_FACTS=facts, **environment),
                                   stdout=output, stderr=subprocess.STDOUT, cwd=simulation.ROOT)
        running[name] = (process, output, log, facts, strict)
    results = {}
    for name, (process, output, log, facts, strict) in running.items():
        code = process.wait()
        output.close()
        results[name] = (session_faults(code, log, strict), read_facts(facts))
    return results


def session_faults(code, log, strict):
    """Errors, a crash or an early end, and any warning in a step that reads a view"""
    faults = []
    step = None
    with open(log, errors="replace") as text:
        for line in text:
            match = STEP.match(line.strip())
            if match:
                step = match.group(1)
                continue
            match = WARNING.match(line.strip())
            if match is None:
                continue
            kind, name, message = match.groups()
            known = KIT_WARNINGS.get(name)
            if kind == "ERROR" or (step in strict and not (known and known.search(message))):
                faults.append(f"{kind.lower()} {name} at step {step}: {message[:100]}")
    if code != 0:
        faults.append(f"openroad ended with {code} at step {step}")
    elif step != "done":
        faults.append(f"the session stopped at step {step}")
    return faults


def read_facts(path):
    facts = collections.defaultdict(list)
    if os.path.exists(path):
        with open(path) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                facts[fields[0]].append(fields[1:])
    return facts


def group_slacks(facts):
    return {tuple(row[:3]): (None if row[3] == "none" else float(row[3])) for row in facts.get("group", [])}


def wrapper_constraints(sdc, path, early, late):
    """The mode's constraints for a top around the model

    The block's budgets count from the clock at an inner register pin, which
    the top cannot see, so each delay takes that pin's arrival instead. The
    macros' derates stay inside the model.
    """
    delay = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) (.*?)-reference_pin \[get_pins \{[^}]*\}\] (.*)$")
    lines = []
    with open(sdc) as text:
        for line in text:
            if line.startswith("current_design") or (line.startswith("set_timing_derate") and "get_lib_cells" in line):
                continue
            match = delay.match(line.rstrip("\n"))
            if match:
                command, kind, value, options, ports = match.groups()
                arrival = late if "-max" in options.split() else early
                value = float(value) + (arrival if kind == "input" else -arrival)
                line = f"{command} {value:.4f} {options}{ports}\n"
            elif "-reference_pin" in line:
                raise ValueError(f"cannot move the reference of '{line.strip()[:80]}'")
            lines.append(line)
    with open(path, "w") as output:
        output.writelines(lines)


def write_wrapper(design, path, top, instance):
    declarations = []
    connections = []
    for name in design.module.port_order:
        width = ""
        if name in design.module.ranges:
            width = "[{}:{}] ".format(*design.module.ranges[name])
        declarations.append(f"  {design.module.ports[name]} {width}{name};")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as output:
        output.write(f"module {top} ({', '.join(design.module.port_order)});\n")
        output.write("\n".join(declarations) + "\n\n")
        output.write(f"  {design.name} {instance} (\n" + ",\n".join(connections) + ");\n")
        output.write("endmodule\n")


# Checks on the sessions' facts

def check_spef(report, result, spare_outputs):
    faults, facts = result
    row = (facts.get("annotation") or [["0", "0"]])[0]
    unannotated, unused, missed = int(row[0]), int(row[1]), row[2:]
    faults = [fault for fault in faults if "parasitics" in fault or "netlist" in fault]
    if missed:
        faults.append(f"{len(missed)} loaded nets without parasitics, such as the net of {missed[0]}")
    nets = (facts.get("nets") or [["?"]])[0][0]
    report.result("spef", True, f"{nets} nets in the netlist, {unannotated - unused} loaded nets without "
                  f"parasitics, {unused} unused cell outputs without a wire, {spare_outputs} of them open outputs "
                  f"of free spares", faults)


def check_constraints(report, mode, corner, result, free_flops):
    faults, facts = result
    faults = list(faults)
    worst = {row[0]: float(row[1]) for row in facts.get("worst", [])}
    for side, label in (("max", "setup"), ("min", "hold")):
        if side not in worst:
            faults.append(f"no {label} slack")
        elif worst[side] < 0:
            faults.append(f"{label} misses by {-worst[side]:.1f} ps")
    figures = ", ".join(f"{label} {worst[side]:+.1f} ps" for side, label in (("max", "setup"), ("min", "hold"))
                        if side in worst)
    registers = (facts.get("registers") or [["0", "0"]])[0]
    reach = (f"a rising clock edge at {registers[1]} of {registers[0]} registers, {free_flops} of them free spare "
             "flops that no clock reaches")
    report.result(f"sdc {mode} {corner}", True, f"netlist and SPEF, {figures}, {reach}", faults)


def check_abstract(report, result, ports):
    faults, facts = result
    faults = [fault for fault in faults if "abstract" in fault or "stopped" in fault or "ended" in fault]
    rows = facts.get("outline")
    if not rows:
        report.result("lef", False, "no outline read", faults)
        return None
    kind, width, height = rows[0][0], float(rows[0][1]), float(rows[0][2])
    pins = {row[0]: row for row in facts.get("lef_pin", [])}
    signals = {pin: row for pin, row in pins.items() if row[2] in ("SIGNAL", "CLOCK")}
    supplies = {pin: row for pin, row in pins.items() if row[2] in ("POWER", "GROUND")}
    if kind != "BLOCK":
        faults.append(f"class {kind}, not BLOCK")
    for pin, direction in sorted(ports.items()):
        if pin not in signals:
            faults.append(f"no pin {pin}")
        elif signals[pin][1] != direction.upper():
            faults.append(f"pin {pin} is {signals[pin][1]}, the netlist's port is {direction}")
        elif signals[pin][3] == "0":
            faults.append(f"pin {pin} has no shape")
    extra = sorted(set(signals) - set(ports))
    if extra:
        faults.append(f"pins that the netlist lacks: {', '.join(extra[:3])}")
    if {row[2] for row in supplies.values() if row[3] != "0"} != {"POWER", "GROUND"}:
        faults.append("no power and ground pin with shapes")
    blocked = (facts.get("obstruction") or [[""]])[0][0].split(",")
    open_layers = [layer for layer in ROUTING_LAYERS if layer not in blocked]
    if open_layers:
        faults.append(f"no obstruction on {', '.join(open_layers)}")
    straps = ", ".join(f"{pin} {row[3]} shapes on {row[4]}" for pin, row in sorted(supplies.items()))
    report.result("lef", True, f"{width} x {height} um, {len(signals)} signal pins, {straps}, obstructions on "
                  f"{', '.join(blocked)}", faults)
    return width, height


def check_model(report, corner, result, flat_result, ports, limits, table):
    faults, facts = result
    faults = [fault for fault in faults if "abstract" not in fault]
    pins = {row[0]: row[1] for row in facts.get("lib_pin", [])}
    for pin, direction in sorted(ports.items()):
        if pins.get(pin) != direction:
            faults.append(f"pin {pin} is {pins.get(pin, 'missing')}, the netlist's port is {direction}")
    optimism, pessimism = limits
    modelled = group_slacks(facts)
    flat = group_slacks(flat_result[1])
    side = "max" if corner == "ss" else "min"
    check = "setup" if side == "max" else "hold"
    widest = 0.0
    for group, _ in GROUPS:
        for kind in ("in", "out"):
            key = (group, kind, side)
            if key not in flat and key not in modelled:
                continue
            model_value, flat_value = modelled.get(key), flat.get(key)
            table.append((corner, group, kind, check, model_value, flat_value))
            if group in UNCOMPARED:
                continue
            if (model_value is None) != (flat_value is None):
                faults.append(f"{group} {kind} timed in the {'model' if flat_value is None else 'netlist'} only")
            elif model_value is not None:
                gap = model_value - flat_value
                widest = max(widest, abs(gap))
                if gap > optimism or gap < -pessimism:
                    faults.append(f"{group} {kind} {check}: model {model_value:+.1f} ps, netlist {flat_value:+.1f} ps")
    cell = (facts.get("model_cell") or [["none"]])[0][0]
    report.result(f"liberty {corner}", True, f"cell {cell}, {len(pins)} pins linked, port {check} slack within "
                  f"{widest:.1f} ps of the netlist's", faults)


def write_report(path, views, report, table, limits):
    lines = [f"Read-back of the hand-off views in {views}", ""] + report.lines
    if table:
        lines += ["", "Worst port slack by group in ps: the model in a wrapper top under the func budgets, against",
                  f"the netlist with the SPEF (model may be tighter by {limits[1]:g} ps, looser by {limits[0]:g} ps)",
                  "", f"{'corner':6s} {'group':10s} {'dir':3s} {'check':5s} {'model':>8s} {'netlist':>8s} {'diff':>6s}"]
        for corner, group, kind, check, model_value, flat_value in table:
            values = " ".join(f"{value:+8.1f}" if value is not None else f"{'none':>8s}"
                              for value in (model_value, flat_value))
            gap = f"{model_value - flat_value:+6.1f}" if None not in (model_value, flat_value) else " " * 6
            note = f"  not compared: {UNCOMPARED[group]}" if group in UNCOMPARED and gap.strip() else ""
            lines.append(f"{corner.upper():6s} {group:10s} {kind:3s} {check:5s} {values} {gap}{note}")
    lines += ["", "Not read: a layout of the SRAM macros (the platform ships none), DRC and LVS of the GDS, the",
              "shift mode at FF, the registers behind clock gates in the shift mode (the kit's gate view passes no",
              "rising edge with its test enable high), and the scan order in any tool but this script."]
    verdict = "PASS" if not report.failures else "FAIL"
    figure = (f"{len(report.lines)} checks passed" if not report.failures
              else f"{len(report.failures)} of {len(report.lines)} checks failed: {', '.join(report.failures)}")
    lines += ["", f"{CHECK} {verdict}: {figure}"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return lines[-1]


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back in the open tools")
    parser.add_argument("--views", default=os.path.join(simulation.ROOT, "build", "views"))
    parser.add_argument("--design", default="marfa_corr")
    parser.add_argument("--optimism", type=float, default=2.0, help="ps by which the model may be looser")
    parser.add_argument("--pessimism", type=float, default=10.0, help="ps by which the model may be tighter")
    arguments = parser.parse_args()
    views, name = os.path.abspath(arguments.views), arguments.design
    limits = (arguments.optimism, arguments.pessimism)
    report = Report()
    files = {"netlist": f"{name}.v", "chains": f"{name}_scan.def", "gds": f"{name}.gds", "lef": f"{name}.lef",
             "spef": f"{name}.spef", "lib_ss": f"{name}_ss.lib", "lib_ff": f"{name}_ff.lib",
             "sdc_func": f"{name}_func.sdc", "sdc_shift": f"{name}_shift.sdc"}
    paths = {key: os.path.join(views, file) for key, file in files.items()}
    have = {key for key, path in paths.items() if os.path.isfile(path) and os.path.getsize(path) > 0}

    # Every view present
    missing = [files[key] for key in files if key not in have]
    report.result("present", True, f"{len(have)} of {len(files)} views",
                  [f"missing or empty: {', '.join(missing)}"] if missing else [])
    if "netlist" not in have:
        cannot_run(CHECK, f"no netlist {paths['netlist']}, against which the other views are read")

    # Netlist in the project's reader
    try:
        print(f"views: reading {paths['netlist']}", flush=True)
        design = netlist.Netlist(paths["netlist"], name)
        library = layout.read_lef(layout.platform_lefs(kit.platform_dir()))
        drivers = design.drivers(library.direction)
        uses = design.spare_uses(library)
        masters = collections.Counter(instance.cell for instance in design.instances)
        kit_lefs = kit.lef_files(masters)
        kit_libs = {corner: kit.liberty_files(role, masters) for corner, role in CORNERS.items()}
    except (OSError, EnvironmentError, KeyError, ValueError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))
    ports = port_directions(design)
    macros = sorted(master for master in masters if not kit.is_standard_cell(master))
    free = {name for name, reasons in uses.items() if not reasons}
    free_flops = {instance.name for instance in design.instances
                  if instance.name in free and kit.is_flop(instance.cell)}
    spare_outputs = sum(1 for instance in design.instances if instance.name in free
                        for pin, direction in library.macros[instance.cell].pins.items()
                        if direction == "OUTPUT" and not instance.pins.get(pin))
    report.result("netlist", True, f"{len(design.instances)} instances of {len(masters)} cells, "
                  f"{len(ports)} port bits, macros {', '.join(macros)}, {len(uses)} spare cells "
                  f"({len(uses) - len(free)} used)")

    # Scan order against the netlist
    if "chains" in have:
        check_chains(report, design, drivers, paths["chains"], free_flops)

    # Netlist with parasitics under each mode's constraints
    folder = simulation.build_dir("views")
    groups = " ".join(f"{group} {pattern}" for group, pattern in GROUPS)
    reference = ""
    if "sdc_func" in have:
        with open(paths["sdc_func"]) as text:
            match = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", text.read())
        reference = match.group(1) if match else ""
    jobs = []
    for mode, corner in FLAT_RUNS:
        if {"spef", f"sdc_{mode}"} <= have:
            jobs.append((f"flat_{mode}_{corner}", FLAT_SCRIPT, {
                "VIEWS_KIT_LEFS": " ".join(kit_lefs), "VIEWS_KIT_LIBS": " ".join(kit_libs[corner]),
                "VIEWS_NETLIST": paths["netlist"], "VIEWS_DESIGN": name, "VIEWS_SPEF": paths["spef"],
                "VIEWS_SDC": paths[f"sdc_{mode}"], "VIEWS_REFERENCE": reference if mode == "func" else "",
                "VIEWS_GROUPS": groups}, ("netlist", "parasitics", "constraints", "timing")))
    flat = run_sessions(jobs, folder)
    if "flat_func_ss" in flat:
        check_spef(report, flat["flat_func_ss"], spare_outputs)
    else:
        report.result("spef", False, "not read: the SPEF or the func SDC is missing")
    for mode, corner in FLAT_RUNS:
        job = f"flat_{mode}_{corner}"
        if job in flat:
            check_constraints(report, mode, corner, flat[job], len(free_flops))
        else:
            report.result(f"sdc {mode} {corner}", False, "not read: the SPEF or the SDC is missing")

    # Abstract and model in a wrapper top under the func budgets
    wrapper = os.path.join(folder, "wrapper.v")
    top = f"{name}_wrapper"
    write_wrapper(design, wrapper, top, "u_block")
    jobs = []
    for corner in CORNERS:
        rows = flat.get(f"flat_func_{corner}", ([], {}))[1].get("reference")
        if not rows or not {"lef", f"lib_{corner}"} <= have:
            continue
        constraints = os.path.join(folder, f"wrapper_{corner}.sdc")
        try:
            wrapper_constraints(paths["sdc_func"], constraints, float(rows[0][1]), float(rows[0][2]))
        except (OSError, ValueError) as error:
            report.result(f"liberty {corner}", False, f"cannot apply the budgets: {error}")
            continue
        jobs.append((f"model_{corner}", MODEL_SCRIPT, {
            "VIEWS_KIT_LEFS": " ".join(kit_lefs),
            "VIEWS_KIT_LIBS": " ".join(lib for lib in kit_libs[corner] if "INVBUF_RVT" in lib),
            "VIEWS_LEF": paths["lef"], "VIEWS_LIB": paths[f"lib_{corner}"], "VIEWS_WRAPPER": wrapper,
            "VIEWS_WRAPPER_TOP": top, "VIEWS_INSTANCE": "u_block", "VIEWS_DESIGN": name,
            "VIEWS_SDC": constraints, "VIEWS_GROUPS": groups},
            ("abstract", "model", "wrapper", "listing", "constraints", "timing")))
    models = run_sessions(jobs, folder)

    # Abstract, layout and models
    outline = None
    if "model_ss" in models:
        outline = check_abstract(report, models["model_ss"], ports)
    else:
        report.result("lef", False, "not read: the LEF, the SS Liberty or the func SDC is missing")
    if "gds" in have:
        check_gds(report, paths["gds"], name, outline, ports, masters, macros)
    table = []
    for corner in CORNERS:
        if f"model_{corner}" in models:
            check_model(report, corner, models[f"model_{corner}"], flat[f"flat_func_{corner}"], ports, limits, table)
        elif f"liberty {corner}" not in report.failures:
            report.result(f"liberty {corner}", False, "not read: a view or the netlist's timing is missing")

    verdict = write_report(os.path.join(views, "readback.rpt"), views, report, table, limits)
    print(verdict, flush=True)
    sys.exit(0 if not report.failures else 1)


if __name__ == "__main__":
    main()
