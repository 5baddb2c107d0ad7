#!/usr/bin/env python3
# Dump beat at zero while dump_tvalid is low

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import simulation
from verdict import cannot_run, finish

CHECK = "DUMP BEAT"
MONITOR = os.path.join("checks", "dump_beat_monitor.sv")
MUTANTS = os.path.join("checks", "dump_beat_mutants.txt")
MUTATED_FILE = "dump_out.sv"

# The quick runs go first, so that a caught mutant stops early
RUNS = ("idle", "reset_core", "half", "workload")

SUMMARY = re.compile(r"^dump beat: (\d+) cycles checked with dump_tvalid low, (\d+) with it high, (\d+) skipped, "
                     r"(\d+) resets, (\d+) misses\s*$")
MUTANT_LINE = re.compile(r"^(\w+): (.+?) -> (.+)$")


def resolve(path):
    return path if os.path.isabs(path) else os.path.join(simulation.ROOT, path)


def read_mutants(path):
    mutants = []
    with open(resolve(path)) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = MUTANT_LINE.match(line)
            if match is None:
                raise ValueError(f"{path} line {number} is not 'name: text -> replacement'")
            mutants.append(match.groups())
    if not mutants:
        raise ValueError(f"{path} lists no mutant")
    return mutants


def judge_log(log):
    """The bench's verdicts, the monitor's summary and the first error line of one run"""
    verdicts = []
    summary = None
    first_error = None
    with open(log, errors="replace") as text:
        for line in text:
            line = line.strip()
            if line == "BENCH PASS":
                verdicts.append(line)
            elif "BENCH FAIL" in line:
                verdicts.append("BENCH FAIL")
            elif line.startswith("dump beat: ") and SUMMARY.match(line):
                summary = tuple(int(group) for group in SUMMARY.match(line).groups())
            elif first_error is None and line.startswith("ERROR"):
                first_error = line
    return verdicts, summary, first_error


def run_bench(label, run, files, folder, gates):
    """One bench run with the monitor: whether it passed (None if it never ran), cycles checked, text, seconds"""
    log = os.path.join(folder, f"{run}.log")
    if os.path.exists(log):
        os.remove(log)
    start = time.monotonic()
    code, ending, time_ps = simulation.run("marfa_corr_tb", log, files, [f"+test={run}"], gates=gates)
    seconds = time.monotonic() - start
    if ending in ("refused", "missing") or not os.path.exists(log):
        return None, 0, f"the simulator did not run it, see {log}", seconds
    verdicts, summary, first_error = judge_log(log)
    reasons = []
    if ending != "finish" or code != 0:
        reasons.append(f"ended by {ending} at {time_ps / 1000:.0f} ns")
    if "BENCH FAIL" in verdicts:
        reasons.append("BENCH FAIL")
    elif "BENCH PASS" not in verdicts:
        reasons.append("no bench verdict")
    if summary is None:
        reasons.append("no monitor summary")
        checked = misses = 0
        text = "no summary"
    else:
        checked, valid, skipped, resets, misses = summary
        if checked == 0:
            reasons.append("no cycle checked")
        text = f"{checked} cycles checked, {valid} valid, {resets} resets, {misses} misses"
    passed = not reasons and misses == 0
    if reasons:
        text += "; " + ", ".join(reasons)
    if not passed and first_error:
        text += f"; first: {first_error}"
    print(f"dump beat: {label}: {run}: {'pass' if passed else 'FAIL'}, {text}, {seconds:.1f} s", flush=True)
    return passed, checked, text, seconds


def mutate(source, text, replacement, folder):
    with open(source) as original:
        content = original.read()
    count = content.count(text)
    if count != 1:
        raise ValueError(f"'{text}' occurs {count} times in {source}, not once")
    path = os.path.join(folder, MUTATED_FILE)
    with open(path, "w") as mutated:
        mutated.write(content.replace(text, replacement))
    return path


def main():
    parser = argparse.ArgumentParser(description="Dump beat held at zero while dump_tvalid is low, with mutants")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models instead of the RTL")
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list (default rtl/files.f)")
    parser.add_argument("--mutants", default=MUTANTS, help=f"mutant list for {MUTATED_FILE} (default {MUTANTS})")
    parser.add_argument("--no-mutants", action="store_true", help="run the RTL without mutants")
    parser.add_argument("--name", help="name of the build folder (default: rtl or the netlist's name)")
    arguments = parser.parse_args()

    # Gather the design, the bench and the monitor
    try:
        for path in ("tb/files.f", MONITOR):
            if not os.path.exists(resolve(path)):
                raise FileNotFoundError(f"no {path}")
        bench = ["tb/files.f", MONITOR]
        if arguments.netlist:
            print(f"dump beat: reading {arguments.netlist} for its cells", flush=True)
            masters = {instance.cell for instance in netlist.Netlist(arguments.netlist).instances}
            design = [os.path.abspath(arguments.netlist)] + simulation.netlist_models(masters)
            name = arguments.name or os.path.splitext(os.path.basename(arguments.netlist))[0]
            mutants = []
        else:
            if not os.path.exists(resolve(arguments.files)):
                raise FileNotFoundError(f"no RTL file list {arguments.files}")
            sources = [resolve(path) for path in simulation.read_file_list(resolve(arguments.files))]
            targets = [path for path in sources if os.path.basename(path) == MUTATED_FILE]
            missing = [path for path in sources if not os.path.exists(path)]
            if missing:
                raise FileNotFoundError(f"no {missing[0]}")
            if len(targets) != 1:
                raise FileNotFoundError(f"{arguments.files} names {len(targets)} files {MUTATED_FILE}")
            models = simulation.project_models(macros_only=False)
            design = sources + models
            name = arguments.name or "rtl"
            mutants = [] if arguments.no_mutants else read_mutants(arguments.mutants)
    except (OSError, ValueError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))
    folder = simulation.build_dir(os.path.join("dump_beat", name))
    label = "netlist" if arguments.netlist else "RTL"

    # Run the design as it is
    kind = f"netlist {arguments.netlist}" if arguments.netlist else f"RTL of {arguments.files}"
    print(f"dump beat: simulating the {kind} in four states with the monitor, logs in {folder}", flush=True)
    failed_runs = []
    checked = 0
    seconds = {}
    for run in RUNS:
        passed, cycles, text, seconds[run] = run_bench(label, run, design + bench, folder, bool(arguments.netlist))
        if passed is None:
            cannot_run(CHECK, f"{run} run: {text}")
        if not passed:
            failed_runs.append(run)
        checked += cycles

    # Each mutant must fail some run
    survivors = []
    mutant_seconds = 0.0
    if mutants:
        target = targets[0]
        print(f"dump beat: {len(mutants)} mutants of {os.path.relpath(target, simulation.ROOT)}", flush=True)
    for mutant, text, replacement in mutants:
        mutant_folder = simulation.build_dir(os.path.join("dump_beat", name, "mutants", mutant))
        try:
            mutated = mutate(target, text, replacement, mutant_folder)
        except (OSError, ValueError) as error:
            cannot_run(CHECK, f"mutant {mutant}: {error}")
        mutant_design = [mutated if path == target else path for path in sources] + models
        caught_by = None
        for run in RUNS:
            passed, _, result, run_seconds = run_bench(f"mutant {mutant}", run, mutant_design + bench, mutant_folder,
                                                    False)
            mutant_seconds += run_seconds
            if passed is None:
                cannot_run(CHECK, f"mutant {mutant}, {run} run: {result}")
            if not passed:
                caught_by = run
                break
        if caught_by:
            print(f"dump beat: mutant {mutant} caught by the {caught_by} run", flush=True)
        else:
            print(f"dump beat: mutant {mutant} SURVIVED every run ({text} -> {replacement})", flush=True)
            survivors.append(mutant)

    # Verdict
    print("dump beat: seconds per run: " + ", ".join(f"{run} {seconds[run]:.1f}" for run in RUNS)
          + (f"; mutants {mutant_seconds:.1f} in all" if mutants else ""), flush=True)
    figure = f"{len(RUNS) - len(failed_runs)} of {len(RUNS)} runs pass ({name}), {checked} cycles checked"
    if failed_runs:
        figure += f", failing: {', '.join(failed_runs)}"
    if mutants:
        figure += f"; {len(mutants) - len(survivors)} of {len(mutants)} mutants caught"
        if survivors:
            figure += f", surviving: {', '.join(survivors)}"
    finish(CHECK, not failed_runs and not survivors, figure)


if __name__ == "__main__":
    main()
