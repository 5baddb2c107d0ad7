#!/usr/bin/env python3
# Clock gate activity in the power windows

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation
from verdict import cannot_run, finish

CHECK = "GATE ACTIVITY"
MONITOR = os.path.join(simulation.ROOT, "checks", "gate_monitor.sv")
RUNS = ("workload", "half", "idle")

# The host run leaves CTRL.TRACK low, so it adds a run without tracking for
# the gates that the load cases hold open throughout
EXTRA_RUNS = ("host",)

GATE_LINE = re.compile(r"^GATE (\S+)\.u_gate_monitor window (\d+) (\d+) run (\d+) (\d+) test (\d+)\s*$")
WINDOW_LINE = re.compile(r"^GATE WINDOW gates (\d+) edges (\d+) start (\d+) end (\d+) run (\d+)\s*$")
MARK = re.compile(r"^FIGURE (power_start_ns|power_end_ns) (\d+)\s*$")
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.(\w+)$")
# Each dump segment's gate hangs under its lane's gate, and counts as a gate
# of that lane: it passes edges only at a capture or a drain of a lane that ran
SEGMENT = re.compile(r"^u_dump_out\.g_segment\[(\d+)\]\.(u_segment_gate)$")
GROUP_INDEX = re.compile(r"(g_\w+)\[(\d+)\]")

# A pass replays the whole block at one sample a cycle, so no pass is shorter
PASS_MIN_CYCLES = 6656

# Edges a pass of an idle lane may open at its context gates: the sequencer
# reads the state and rate words of every channel, enabled or not, and swaps
# every lane at the pass start
CONTEXT_STROBES = {
    "u_context_gate": 3,
    "u_shadow_state_gate": 2,
    "u_shadow_rate_gate": 1,
    "u_live_gate": 1,
    "u_swap_gate": 1,
}

# Gates that no window sees closed, judged over each run after reset instead
RUN_JUDGED = {
    "u_smp_buffer.u_buffer_gate": "its enable holds CTRL.TRACK, which every load case sets",
    "u_pass_seq.u_sequence_gate": "enabled through every replay, and each window lies in one",
    "u_pass_seq.u_host_data_gate": "under the host gate, which no host access opens in a window",
    "u_pass_seq.u_host_word_gate": "under the host gate, which no host access opens in a window",
}


Gate = collections.namedtuple("Gate", "window_parent window_passed run_parent run_passed test_edges")


def read_log(log, instance):
    """Gate counts, the window line and the bench's marks and verdict from one run's log"""
    gates = {}
    window = None
    marks = {}
    verdicts = []
    unreadable = []
    prefix = f"{instance}."
    with open(log, errors="replace") as text:
        for line in text:
            line = line.strip()
            if line.startswith("GATE WINDOW"):
                match = WINDOW_LINE.match(line)
                if match is None:
                    unreadable.append(line)
                else:
                    window = tuple(int(group) for group in match.groups())
            elif line.startswith("GATE "):
                match = GATE_LINE.match(line)
                if match is None or not match.group(1).startswith(prefix):
                    unreadable.append(line)
                    continue
                path = match.group(1)[len(prefix):]
                if path in gates:
                    unreadable.append(line)
                    continue
                gates[path] = Gate(*(int(group) for group in match.groups()[1:]))
            elif line.startswith("FIGURE power_"):
                match = MARK.match(line)
                if match:
                    marks[match.group(1)] = int(match.group(2))
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line)
    return gates, window, marks, verdicts, unreadable


def lane_of(path):
    match = LANE.match(path) or SEGMENT.match(path)
    return (int(match.group(1)), match.group(2)) if match else (None, None)


def quiet_limit(path, lanes_quiet, window_edges):
    """Edges that a gate may pass in a window where the named lanes and the search are idle"""
    if path.startswith("u_spec_mul."):
        return 0
    lane, gate = lane_of(path)
    if lane is None or lane not in lanes_quiet:
        return None
    passes = (window_edges - 1) // PASS_MIN_CYCLES + 1
    return CONTEXT_STROBES.get(gate, 0) * passes


def short_name(path):
    return GROUP_INDEX.sub(lambda match: f"{match.group(1)}[*]", path)


def index_list(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


def main():
    parser = argparse.ArgumentParser(description="Clock gates closed and quiet in the bench's power windows")
    parser.add_argument("--period", type=float, default=0.941, help="clock period in ns")
    parser.add_argument("--bench-top", default="marfa_corr_tb")
    parser.add_argument("--instance", default="dut", help="the design's instance in the bench")
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list (default rtl/files.f)")
    arguments = parser.parse_args()

    # Gather the design, the bench and the monitor
    try:
        for path in (arguments.files, "tb/files.f", MONITOR):
            if not os.path.exists(os.path.join(simulation.ROOT, path)):
                raise FileNotFoundError(f"no {path}")
        files = [arguments.files] + simulation.project_models(macros_only=False) + ["tb/files.f", MONITOR]
    except OSError as error:
        cannot_run(CHECK, str(error))
    folder = simulation.build_dir("gate_activity")
    instance = f"{arguments.bench_top}.{arguments.instance}"

    # Run the load cases and the host run with a monitor on every gate
    counts = {}
    windows = {}
    for run in RUNS + EXTRA_RUNS:
        log = os.path.join(folder, f"{run}.log")
        print(f"gate activity: {run}: simulating the RTL with the gate monitor, log in {log}", flush=True)
        code, ending, time_ps = simulation.run(arguments.bench_top, log, files,
                                               [f"+test={run}", f"+period_ns={arguments.period}"])
        if not os.path.exists(log):
            cannot_run(CHECK, f"the {run} run left no log")
        gates, window, marks, verdicts, unreadable = read_log(log, instance)
        if code != 0 or ending != "finish" or verdicts != ["BENCH PASS"]:
            verdict = verdicts[-1] if verdicts else "no bench verdict"
            cannot_run(CHECK, f"the {run} run ended by {ending} at {time_ps / 1000:.0f} ns with {verdict}, see {log}")
        if unreadable:
            cannot_run(CHECK, f"{len(unreadable)} unreadable gate lines in the {run} run, the first: {unreadable[0]}")
        if window is None:
            cannot_run(CHECK, f"the {run} run printed no window line, see {log}")
        registered, window_edges, start_edge, end_edge, run_edges = window
        if registered == 0 or len(gates) != registered:
            cannot_run(CHECK, f"the {run} run has {len(gates)} gate lines for {registered} gates")
        counts[run] = gates
        if run in EXTRA_RUNS:
            print(f"gate activity: {run}: {len(gates)} gates, {run_edges} edges after reset, BENCH PASS", flush=True)
            continue

        # Check the window against the bench's marks
        if "power_start_ns" not in marks or "power_end_ns" not in marks or end_edge <= start_edge:
            cannot_run(CHECK, f"the {run} run marks no power window, see {log}")
        if window_edges != end_edge - start_edge:
            cannot_run(CHECK, f"the {run} window holds {window_edges} clock edges, not the "
                              f"{end_edge - start_edge} from edge {start_edge} to {end_edge}")
        for mark, edge in (("power_start_ns", start_edge), ("power_end_ns", end_edge)):
            if abs(marks[mark] - edge * arguments.period) > 1.0:
                cannot_run(CHECK, f"the {run} run prints {mark} {marks[mark]}, but its edge {edge} "
                                  f"falls at {edge * arguments.period:.0f} ns")
        print(f"gate activity: {run}: window {marks['power_start_ns']} to {marks['power_end_ns']} ns, "
              f"edges {start_edge + 1} to {end_edge}, {len(gates)} gates, {run_edges} edges after reset, "
              f"BENCH PASS", flush=True)
        windows[run] = window_edges
    paths = sorted(counts[RUNS[0]])
    for run in RUNS[1:] + EXTRA_RUNS:
        if set(counts[run]) != set(paths):
            missing = sorted(set(paths) ^ set(counts[run]))
            cannot_run(CHECK, f"the runs list different gates, for example {missing[0]}")
    stale = sorted(set(RUN_JUDGED) - set(paths))
    if stale:
        cannot_run(CHECK, f"no gate {stale[0]} in the design for its whole-run rule")

    # Find the lanes that each quiet window leaves idle
    # The half case enables the lower half of the lanes, and lane 0 misses
    # only pass 0, which ends long before the window.
    lanes = sorted({lane_of(path)[0] for path in paths} - {None})
    if len(lanes) < 2 or lanes != list(range(len(lanes))):
        cannot_run(CHECK, f"the lanes found are {lanes}")
    quiet = {"idle": set(lanes), "half": set(range(len(lanes) // 2, len(lanes)))}
    print(f"gate activity: {len(lanes)} lanes, idle in the half run: {index_list(quiet['half'])}", flush=True)

    # Judge every gate
    faults = collections.defaultdict(list)
    for path in paths:
        test_edges = sum(counts[run][path].test_edges for run in RUNS)
        if test_edges:
            faults[path].append(f"test enable high at {test_edges} window edges")
        if path in RUN_JUDGED:
            if not any(counts[run][path].run_passed < counts[run][path].run_parent for run in RUNS + EXTRA_RUNS):
                faults[path].append("never closes after reset in a run")
        elif not any(counts[run][path].window_passed < counts[run][path].window_parent for run in RUNS):
            faults[path].append("never closes in a window")
        for run, lanes_quiet in quiet.items():
            limit = quiet_limit(path, lanes_quiet, windows[run])
            passed = counts[run][path].window_passed
            if limit is not None and passed > limit:
                faults[path].append(f"open in the {run} window: {passed} edges passed, limit {limit}")
    for path in paths:
        for fault in faults[path]:
            print(f"gate activity: {path} {fault}", flush=True)

    # Show the gates judged over whole runs
    print("gate activity: gates judged after reset, edges passed/parent in each run")
    for path, reason in RUN_JUDGED.items():
        figures = ", ".join(f"{counts[run][path].run_passed}/{counts[run][path].run_parent} {run}"
                            for run in RUNS + EXTRA_RUNS)
        print(f"  {path}: {figures} ({reason})")

    # Print passed and parent edges by gate, with equal members of a group on one row
    rows = collections.OrderedDict()
    for path in paths:
        indices = [int(index) for _, index in GROUP_INDEX.findall(path)]
        key = (short_name(path),
               tuple((counts[run][path].window_passed, counts[run][path].window_parent) for run in RUNS),
               bool(faults[path]), path in RUN_JUDGED)
        rows.setdefault(key, []).extend(indices[-1:])
    print("gate activity: edges passed/parent in each window")
    print(f"  {'gate':42s} " + " ".join(f"{run:>13s}" for run in RUNS) + "  result")
    for (name, figures, failing, run_judged), indices in rows.items():
        if indices:
            name = name.replace("[*]", f"[{index_list(indices)}]")
        result = "FAIL" if failing else ("ok, after reset" if run_judged else "ok")
        print(f"  {name:42s} " + " ".join(f"{passed:>6d}/{parent:<6d}" for passed, parent in figures)
              + f"  {result}")

    failed = sorted(path for path in paths if faults[path])
    figure = (f"{len(paths) - len(failed)} of {len(paths)} gates meet the rules: closed in a power window "
              f"({len(RUN_JUDGED)} named ones after reset), shut for idle lanes and the multiply "
              f"in the half and idle windows")
    if failed:
        figure += f"; failing: {', '.join(failed[:4])}" + (f" and {len(failed) - 4} more" if len(failed) > 4 else "")
    finish(CHECK, not failed, figure)


if __name__ == "__main__":
    main()
