#!/usr/bin/env python3
# Load-case power ratios

import argparse
import gzip
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import activity
import kit
import layout
import netlist
import simulation
from verdict import cannot_run, finish

CHECK = "POWER"
SCRIPT = os.path.join(simulation.ROOT, "checks", "power.tcl")
MARK = re.compile(r"^FIGURE (power_start_ns|power_end_ns) (\d+)\s*$")
GROUP = re.compile(r"^power group (\w+) (\S+) (\S+) (\S+) (\S+)\s*$")
COUNT = re.compile(r"^(saif|unannotated)\s+(\d+)$")
NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-+0-9.eE]+)\s*;")
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
CELL_GROUPS = ("sequential", "combinational", "clock")

# Each load case and its limit as a share of full load
LOADS = (("workload", None), ("half", 60.0), ("idle", 15.0))


def bench_files():
    """The bench's own sources, without the RTL and without models of kit cells"""
    listing = os.path.join(simulation.ROOT, "tb", "files.f")
    if not os.path.exists(listing):
        raise FileNotFoundError("no bench file list tb/files.f")
    files = []
    for path in simulation.read_file_list(listing):
        if path.startswith("rtl/") or "/rtl/" in path:
            continue
        if path.endswith(".v") and any(kit.is_standard_cell(name) for name in kit.model_names([path])):
            continue
        files.append(path)
    return files


def marks(log):
    found = {}
    with open(log, errors="replace") as text:
        for line in text:
            match = MARK.match(line.strip())
            if match:
                found[match.group(1)] = int(match.group(2))
    return found


def verdict_line(log):
    with open(log, errors="replace") as text:
        lines = [line.strip() for line in text if line.startswith("BENCH ")]
    return lines[-1] if lines else "no bench verdict"


def corner_conditions(library):
    """Nominal supply and temperature of a Liberty file"""
    found = {}
    with (gzip.open if library.endswith(".gz") else open)(library, "rt", errors="replace") as text:
        for number, line in enumerate(text):
            match = NOMINAL.match(line)
            if match:
                found.setdefault(match.group(1), float(match.group(2)))
            if len(found) == 2 or number > 2000:
                break
    if len(found) != 2:
        raise ValueError(f"no nominal voltage and temperature in {library}")
    return found["voltage"], found["temperature"]


def read_analysis(log):
    """Power groups in mW (internal, switching, leakage, total) and annotation counts of a power log"""
    groups = {}
    counts = {}
    with open(log, errors="replace") as text:
        for line in text:
            match = GROUP.match(line.strip())
            if match:
                try:
                    groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
                except ValueError:
                    raise ValueError(f"unreadable figure in {log}: {line.strip()}")
            match = COUNT.match(line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    missing = [group for group in GROUPS if group not in groups] + [count for count in ("saif", "unannotated")
                                                                     if count not in counts]
    if missing:
        raise ValueError(f"{log} gives no {', '.join(missing)}")

    # Check that the parts add up, since the report lists them apart
    for group, values in groups.items():
        if not all(math.isfinite(value) and value >= 0 for value in values):
            raise ValueError(f"{log}: group {group} has figures {values}")
        if abs(sum(values[:3]) - values[3]) > 1e-5 + 1e-4 * values[3]:
            raise ValueError(f"{log}: the parts of group {group} do not add up to {values[3]} mW")
    for index in range(4):
        parts = sum(groups[group][index] for group in GROUPS[1:])
        if abs(parts - groups["total"][index]) > 1e-5 + 1e-4 * groups["total"][index]:
            raise ValueError(f"{log}: the groups do not add up to the total {groups['total'][index]} mW")
    return groups, counts


def write_report(path, rows, heading, verdict):
    """One row per load case, idle first"""
    columns = ("load", "bench run", "window ns", "from cycle", "cycles", "cells", "switching", "internal",
               "leakage", "clock", "sequential", "combinational", "macros", "of full", "corner", "parasitics",
               "activity file")
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".part", "w") as report:
        report.write("\n".join(heading) + "\n\n")
        for line in (columns, ["-" * width for width in widths], *rows):
            report.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
        report.write(f"\n{verdict}\n")
    os.replace(path + ".part", path)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), simulation.ROOT)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the final netlist in three load cases")
    parser.add_argument("netlist")
    parser.add_argument("--spef", help="extracted parasitics, used when the file exists")
    parser.add_argument("--def", dest="def_file", help="placed DEF for a wire estimate when there is no SPEF")
    parser.add_argument("--no-wires", action="store_true", help="allow pin loads alone when neither exists")
    parser.add_argument("--sdc", help="constraints of the functional mode")
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list for the power windows (default rtl/files.f)")
    parser.add_argument("--corner", default="typical", choices=sorted(kit.CORNERS))
    parser.add_argument("--period", type=float, default=0.941, help="clock period in ns")
    parser.add_argument("--full-load-max", type=float, help="most standard-cell power at full load in mW, "
                        "where a level has such a budget")
    parser.add_argument("--bench-top", default="marfa_corr_tb")
    parser.add_argument("--instance", default="dut", help="the design's instance in the bench")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run")
    parser.add_argument("--run", action="append", default=[], metavar="LOAD=TEST",
                        help="bench run for a load case (default: workload, half and idle)")
    parser.add_argument("--report", default=os.path.join(simulation.ROOT, "build", "flow", "reports",
                                                         "power_loads.rpt"),
                        help="table of the load cases (default build/flow/reports/power_loads.rpt)")
    arguments = parser.parse_args()

    # Remove the last report first, so that a run that cannot finish leaves none behind
    try:
        if os.path.exists(arguments.report):
            os.remove(arguments.report)
    except OSError as error:
        cannot_run(CHECK, f"cannot remove the last report {arguments.report}: {error}")
    tests = {load: load for load, _ in LOADS}
    for choice in arguments.run:
        load, _, test = choice.partition("=")
        if load not in tests or not test:
            cannot_run(CHECK, f"--run {choice} names no load case among {', '.join(tests)}")
        tests[load] = test

    # Pick the wire model
    if arguments.spef and os.path.exists(arguments.spef):
        wires, wire_text = "spef", f"extracted parasitics {arguments.spef}"
    elif arguments.def_file and os.path.exists(arguments.def_file):
        wires, wire_text = "def", f"wires estimated from the placement {arguments.def_file}"
    elif arguments.no_wires:
        wires, wire_text = "none", "pins alone, no wire capacitance"
    else:
        cannot_run(CHECK, "neither the SPEF nor a placed DEF exists for the wire loads")
    if arguments.spef and wires != "spef":
        print(f"power: no SPEF at {arguments.spef}")
    print(f"power: loads from {wire_text}", flush=True)

    # Gather the netlist, its models and the timing views
    try:
        if not os.path.exists(arguments.netlist):
            raise FileNotFoundError(f"no netlist {arguments.netlist}")
        print(f"power: reading {arguments.netlist}", flush=True)
        design = netlist.Netlist(arguments.netlist)
        uses = design.spare_uses(layout.read_lef(layout.platform_lefs(kit.platform_dir())))
        masters = {instance.cell for instance in design.instances}
        gate_files = [os.path.abspath(arguments.netlist)] + simulation.netlist_models(masters)
        if not os.path.exists(arguments.files):
            raise FileNotFoundError(f"no RTL file list {arguments.files}")
        rtl_files = [arguments.files] + simulation.project_models(macros_only=False)
        bench = bench_files()
        libraries = kit.liberty_files(arguments.corner, masters)
        voltage, temperature = corner_conditions(libraries[0])
        lefs = kit.lef_files(masters)
    except (OSError, EnvironmentError, KeyError, ValueError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))
    free = sum(1 for reasons in uses.values() if not reasons)
    print(f"power: {len(uses)} spare cells counted with the standard cells, since they leak like them; "
          f"{free} are free, with inputs tied low, so they do not switch, and {len(uses) - free} are used", flush=True)
    if arguments.sdc and not os.path.exists(arguments.sdc):
        cannot_run(CHECK, f"no constraints {arguments.sdc}")
    folder = simulation.build_dir("power")
    print(f"power: {arguments.corner} corner, {len(libraries)} Liberty files", flush=True)

    windows = {}
    for run, _ in LOADS:
        plusargs = [f"+test={tests[run]}", *arguments.plusargs, f"+period_ns={arguments.period}"]

        # Find the run's window on the RTL, which takes seconds
        rtl_log = os.path.join(folder, f"{run}_rtl.log")
        print(f"power: {run}: finding the window on the RTL, log in {rtl_log}", flush=True)
        code, ending, _ = simulation.run(arguments.bench_top, rtl_log, rtl_files + bench, plusargs)
        window = marks(rtl_log)
        if ending != "finish" or len(window) != 2:
            cannot_run(CHECK, f"the {run} run on the RTL ended by {ending} without both power marks, see {rtl_log}")
        start, end = window["power_start_ns"], window["power_end_ns"]
        windows[run] = (start, end)
        print(f"power: {run}: window {start} to {end} ns, the RTL run ends with {verdict_line(rtl_log)}",
              flush=True)

        # Record the netlist's activity in that window
        saif = os.path.join(folder, f"{run}.saif")
        gate_log = os.path.join(folder, f"{run}_netlist.log")
        print(f"power: {run}: simulating the netlist to {end} ns, log in {gate_log}", flush=True)
        code, ending, time_ps = simulation.run(arguments.bench_top, gate_log, gate_files + bench, plusargs,
                                               gates=True, activity=(saif, start, end))
        seen = marks(gate_log)
        if code != 0 or ending != "window" or not os.path.exists(saif):
            cannot_run(CHECK, f"the {run} run on the netlist ended by {ending} at {time_ps / 1000:.0f} ns, "
                              f"see {gate_log}")
        if seen.get("power_start_ns") != start:
            cannot_run(CHECK, f"the netlist's {run} run marks its window at {seen.get('power_start_ns')} ns, "
                              f"the RTL's at {start} ns")

        # Give every cell pin the activity of its net
        try:
            annotated, pins, duration = activity.write_pin_saif(
                design, saif, os.path.join(folder, f"{run}_pins.saif"), [arguments.bench_top, arguments.instance])
        except (OSError, activity.SaifError) as error:
            cannot_run(CHECK, str(error))
        print(f"power: {run}: activity over {duration:.0f} ns on {annotated} of {pins} cell pins", flush=True)
        if abs(duration - (end - start)) > 0.01 * (end - start):
            cannot_run(CHECK, f"the {run} activity lasts {duration:.0f} ns, not the window's {end - start} ns")
        if annotated < 0.95 * pins:
            cannot_run(CHECK, f"the {run} run gives activity to only {annotated} of {pins} cell pins")

    # Analyse the three runs side by side
    analyses = {}
    for run, _ in LOADS:
        power_log = os.path.join(folder, f"{run}_power.log")
        environment = dict(os.environ,
                           POWER_LIBS=" ".join(libraries), POWER_NETLIST=os.path.abspath(arguments.netlist),
                           POWER_TOP=design.name, POWER_WIRES=wires, POWER_SPEF=arguments.spef or "",
                           POWER_DEF=arguments.def_file or "", POWER_LEFS=" ".join(lefs),
                           POWER_RC=os.path.join(kit.platform_dir(), "setRC.tcl"),
                           POWER_SDC=arguments.sdc or "", POWER_PERIOD_PS=str(round(arguments.period * 1000)),
                           POWER_SAIF=os.path.join(folder, f"{run}_pins.saif"),
                           POWER_SCOPE=f"{arguments.bench_top}/{arguments.instance}")
        print(f"power: {run}: analysing, log in {power_log}", flush=True)
        output = open(power_log, "w")
        analyses[run] = (subprocess.Popen(["openroad", "-no_splash", "-no_init", "-exit", SCRIPT], env=environment,
                                          stdout=output, stderr=subprocess.STDOUT, cwd=simulation.ROOT),
                         output, power_log)
    results = {}
    for run, (process, output, power_log) in analyses.items():
        process.wait()
        output.close()
        if process.returncode != 0:
            cannot_run(CHECK, f"the power analysis of {run} failed, see {power_log}")
        try:
            groups, counts = read_analysis(power_log)
        except (OSError, ValueError) as error:
            cannot_run(CHECK, f"the power analysis of {run} failed, {error}")

        # Names that static timing cannot match leave pins without activity
        if counts["saif"] < 0.95 * (counts["saif"] + counts["unannotated"]):
            cannot_run(CHECK, f"static timing matched the activity of only {counts['saif']} pins in {run}, "
                              f"{counts['unannotated']} stay without, see {power_log}")
        cells = sum(groups[group][3] for group in CELL_GROUPS)
        results[run] = (*windows[run], cells, groups)

    # Compare each load case with full load
    full = results["workload"][2]
    print(f"  {'load':9s} {'window ns':>17s} {'cells mW':>9s} {'clock mW':>9s} {'leakage mW':>11s}"
          f" {'macros mW':>10s} {'share':>7s}  limit")
    passed = full > 0
    figures = []
    for run, limit in LOADS:
        start, end, cells, groups = results[run]
        leakage = sum(groups[group][2] for group in CELL_GROUPS)
        share = 100.0 * cells / full if full > 0 else float("nan")
        print(f"  {run:9s} {start:8d}-{end:<8d} {cells:9.3f} {groups['clock'][3]:9.3f} {leakage:11.4f}"
              f" {groups['macro'][3]:10.3f} {share:6.1f}%  {'' if limit is None else f'{limit:g}% at most'}")
        if limit is not None:
            passed = passed and share <= limit
            figures.append(f"{run} {share:.1f}% (limit {limit:g}%)")
    full_text = f"full load {full:.3f} mW"
    if arguments.full_load_max is not None:
        passed = passed and full <= arguments.full_load_max
        full_text += f" (limit {arguments.full_load_max:g} mW)"
    figure = (f"{', '.join(figures)} of {full_text}, standard cells only, "
              f"{arguments.corner} corner, loads from {wire_text}; activity of the bench runs "
              + ", ".join(f"test={tests[run]} {results[run][0]} to {results[run][1]} ns" for run, _ in LOADS))

    # Write the table of the load cases
    corner = f"{arguments.corner} ({kit.CORNERS[arguments.corner]} {voltage:g} V {temperature:g} C)"
    parasitics = {"spef": shown(arguments.spef or ""), "def": f"estimate from {shown(arguments.def_file or '')}",
                  "none": "none"}[wires]
    rows = []
    for run, name in (("idle", "idle"), ("half", "half"), ("workload", "full")):
        start, end, cells, groups = results[run]
        parts = [sum(groups[group][index] for group in CELL_GROUPS) for index in (1, 0, 2)]
        rows.append([name, f"test={tests[run]}", f"{start}-{end}", str(round(start / arguments.period)),
                     str(round((end - start) / arguments.period)), f"{cells:.3f}", *(f"{part:.3f}" for part in parts),
                     *(f"{groups[group][3]:.3f}" for group in ("clock", "sequential", "combinational", "macro")),
                     f"{100.0 * cells / full:.1f}%" if full > 0 else "n/a", corner, parasitics,
                     shown(os.path.join(folder, f"{run}_pins.saif"))])
    heading = [f"Power of {design.name} by load case in mW, netlist {shown(arguments.netlist)}",
               "Standard cells are the sequential, combinational and clock groups of static timing. The clock group",
               "holds the clock buffers and clock gates. Macros are counted apart, from their Liberty.",
               f"Each activity file was made from the simulator's net file beside it, over the window, with "
               f"+period_ns={arguments.period}."]
    verdict = (f"{CHECK} {'PASS' if passed else 'FAIL'}: "
               + ", ".join(figures) + f" of {full_text}")
    try:
        write_report(arguments.report, rows, heading, verdict)
    except OSError as error:
        cannot_run(CHECK, f"cannot write {arguments.report}: {error}")
    print(f"power: load cases in {arguments.report}", flush=True)
    finish(CHECK, passed, figure)


if __name__ == "__main__":
    main()
