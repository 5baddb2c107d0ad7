#!/usr/bin/env python3
# Replay budget with a slow dump sink

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation
from verdict import cannot_run, finish

CHECK = "SINK RATE"
SINK = os.path.join("l8", "tests", "slow_sink.sv")
RUN = "workload"
PASSES = 16
BLOCKS = 2

SETTINGS = r"u_dumps mode (\d+) high_cycles (\d+) low_cycles (\d+) force_low (\d+)"
START_LINE = re.compile(r"^slow sink: period (\d+), phase (\d+), dump_tready high 1 cycle in (\d+), forced from edge "
                        r"(\d+) to the run's end: " + SETTINGS + r"$")
PASS_LINE = re.compile(r"^slow sink: block (\d+) pass (\d+) seen at edge (\d+): " + SETTINGS
                       + r", dump_tready high at (\d+) of (\d+) edges and (\d+) beats taken since the last line$")
GAP_LINE = re.compile(r"^slow sink: dump_tready high (\d+) edges after the last time at edge (\d+), not (\d+)$")
SUMMARY_LINE = re.compile(r"^slow sink: period (\d+), (\d+) edges, dump_tready high at (\d+), gaps (\d+) to (\d+) "
                          r"edges, (\d+) uneven, (\d+) beats taken, at least (\d+) edges apart, (\d+) edges stalled; "
                          + SETTINGS + r"$")
FIGURE_LINE = re.compile(r"^FIGURE replay_cycles (\d+)$")
CHECKED_LINE = re.compile(r"^cycle \d+: (\d+) dump beats and (\d+) products checked, (\d+) reference mismatches$")
LANES_LINE = re.compile(r"^cycle \d+: ID [0-9a-fA-F]+: LANES (\d+)$")


def resolve(path):
    return path if os.path.isabs(path) else os.path.join(simulation.ROOT, path)


def read_log(log):
    """Lines of the sink module, the replay figure, the bench's counts and verdicts"""
    found = {"start": [], "passes": [], "gaps": [], "summary": [], "figure": [], "checked": [], "lanes": [],
             "verdicts": [], "unreadable": [], "first_error": None}
    with open(log, errors="replace") as text:
        for line in text:
            line = line.strip()
            if line.startswith("slow sink: "):
                for key, pattern in (("start", START_LINE), ("passes", PASS_LINE), ("gaps", GAP_LINE),
                                     ("summary", SUMMARY_LINE)):
                    match = pattern.match(line)
                    if match:
                        found[key].append(tuple(int(group) for group in match.groups()))
                        break
                else:
                    found["unreadable"].append(line)
            elif line.startswith("FIGURE replay_cycles"):
                match = FIGURE_LINE.match(line)
                if match:
                    found["figure"].append(int(match.group(1)))
                else:
                    found["unreadable"].append(line)
            elif line == "BENCH PASS" or line == "BENCH FAIL":
                found["verdicts"].append(line)
            elif CHECKED_LINE.match(line):
                found["checked"].append(tuple(int(group) for group in CHECKED_LINE.match(line).groups()))
            elif LANES_LINE.match(line):
                found["lanes"].append(int(LANES_LINE.match(line).group(1)))
            elif found["first_error"] is None and line.startswith("ERROR"):
                found["first_error"] = line
    return found


def settings_text(settings):
    return "mode {} high_cycles {} low_cycles {} force_low {}".format(*settings)


def sink_faults(found, period, phase, expected):
    """Reasons why the log does not show the sink at one ready cycle in the period"""
    faults = []
    if len(found["start"]) != 1:
        faults.append(f"{len(found['start'])} start lines of the sink module, not one")
    else:
        start = found["start"][0]
        if start[0] != period or start[1] != phase or start[2] != period or start[4:] != expected:
            faults.append(f"the sink module started at period {start[0]}, phase {start[1]} with "
                          f"{settings_text(start[4:])}")
    if len(found["summary"]) != 1:
        faults.append(f"{len(found['summary'])} summary lines of the sink module, not one")
        return faults
    (summary_period, edges, ready, shortest, longest, uneven, beats, beat_gap, stalled,
     *settings) = found["summary"][0]
    if summary_period != period or tuple(settings) != expected:
        faults.append(f"the sink ended at period {summary_period} with {settings_text(settings)}")
    if uneven or found["gaps"]:
        faults.append(f"{uneven} gaps between ready cycles are not {period} edges")
    if ready < 2 or shortest != period or longest != period:
        faults.append(f"ready cycles {shortest} to {longest} edges apart over {ready} of them")
    if abs(ready - edges / period) > 1:
        faults.append(f"dump_tready high at {ready} of {edges} edges, not 1 in {period}")
    if beats == 0:
        faults.append("no dump beat taken")
    elif beats > 1 and beat_gap < period:
        faults.append(f"two beats taken {beat_gap} edges apart")
    if period > 1 and stalled == 0:
        faults.append("no beat ever waited for dump_tready")
    if len(found["checked"]) != 1:
        faults.append(f"{len(found['checked'])} lines of the bench's dump count, not one")
    elif found["checked"][0][0] != beats:
        faults.append(f"the bench checked {found['checked'][0][0]} dump beats, the sink module saw {beats}")

    # Every pass of both blocks must show the forced fields
    seen = {(line[0], line[1]) for line in found["passes"]}
    missing = [(block, index) for block in range(BLOCKS) for index in range(PASSES) if (block, index) not in seen]
    if missing:
        faults.append(f"no line for {len(missing)} passes, the first block {missing[0][0]} pass {missing[0][1]}")
    wrong = [line for line in found["passes"] if tuple(line[3:7]) != expected]
    if wrong:
        faults.append(f"{len(wrong)} pass lines show other fields, the first at block {wrong[0][0]} pass "
                      f"{wrong[0][1]}: {settings_text(wrong[0][3:7])}")
    uneven_passes = [line for line in found["passes"] if line[8] >= period and abs(line[7] - line[8] / period) > 1]
    if uneven_passes:
        line = uneven_passes[0]
        faults.append(f"dump_tready high at {line[7]} of {line[8]} edges before block {line[0]} pass {line[1]}")
    return faults


def run_phase(files, arguments, phase, folder):
    """One workload run at one phase of the sink: its figure, lane count and the reasons it fails"""
    period = arguments.sink_period
    expected = (0 if period == 1 else 2, 1, period - 1, 0)
    log = os.path.join(folder, f"{RUN}_k{period}_p{phase}.log")
    if os.path.exists(log):
        os.remove(log)

    # Run the workload with the sink held
    print(f"sink rate: simulating the {RUN} run of {arguments.files} with dump_tready high 1 cycle in {period}, "
          f"phase {phase}, log in {log}", flush=True)
    begin = time.monotonic()
    code, ending, time_ps = simulation.run("marfa_corr_tb", log, files,
                                           [f"+test={RUN}", f"+sink_period={period}", f"+sink_phase={phase}"])
    seconds = time.monotonic() - begin
    if ending in ("refused", "missing") or not os.path.exists(log):
        cannot_run(CHECK, f"the simulator did not run the {RUN} run, see {log}")
    found = read_log(log)
    verdict = found["verdicts"][-1] if found["verdicts"] else "no bench verdict"
    print(f"sink rate: {RUN} ended by {ending} at {time_ps / 1000:.0f} ns after {seconds:.0f} s, {verdict}", flush=True)
    if found["unreadable"]:
        cannot_run(CHECK, f"{len(found['unreadable'])} unreadable lines, the first: {found['unreadable'][0]}")
    if verdict == "no bench verdict" or ending not in ("finish", "error"):
        cannot_run(CHECK, f"the {RUN} run ended by {ending} with {verdict}, see {log}")

    # Check the lane count and the sink's pattern
    if len(found["lanes"]) != 1:
        cannot_run(CHECK, f"{len(found['lanes'])} lines with the block's LANES, not one, see {log}")
    lanes = found["lanes"][0]
    faults = []
    if arguments.lanes is not None and lanes != arguments.lanes:
        faults.append(f"LANES {lanes}, not {arguments.lanes}")
    faults += sink_faults(found, period, phase, expected)
    for summary in found["summary"][:1]:
        edges, ready, shortest, longest, _, beats, beat_gap, stalled = summary[1:9]
        print(f"sink rate: LANES {lanes}, dump_tready high at {ready:,} of {edges:,} edges, gaps {shortest} to "
              f"{longest}, {beats:,} beats taken at least {beat_gap} edges apart, {stalled:,} edges with a beat "
              f"waiting", flush=True)
    last = [line for line in found["passes"] if line[:2] == (BLOCKS - 1, PASSES - 1)]
    if last:
        print(f"sink rate: {len(found['passes'])} pass lines, block {BLOCKS - 1} pass {PASSES - 1} seen at edge "
              f"{last[0][2]} with {settings_text(last[0][3:7])}", flush=True)
    for fault in faults:
        print(f"sink rate: {fault}", flush=True)

    # Judge the run and the figure
    if len(found["figure"]) != 1:
        cannot_run(CHECK, f"{len(found['figure'])} lines FIGURE replay_cycles, not one, see {log}")
    replay = found["figure"][0]
    if verdict != "BENCH PASS" or code != 0 or ending != "finish":
        faults.append(f"the {RUN} run ended by {ending} with {verdict}"
                      + (f", first: {found['first_error']}" if found["first_error"] else ""))
    if replay > arguments.limit:
        faults.append(f"over the limit by {replay - arguments.limit:,} cycles")
    print(f"sink rate: phase {phase}: replay_cycles {replay:,}, limit {arguments.limit:,}, margin "
          f"{arguments.limit - replay:,}, {'pass' if not faults else 'FAIL'}", flush=True)
    return replay, lanes, faults


def main():
    parser = argparse.ArgumentParser(description="Replay cycles of the workload run with the dump sink held at one "
                                     "ready cycle in K")
    parser.add_argument("--files", default="build/l8/rtl/files.f",
                        help="RTL file list (default build/l8/rtl/files.f, the derivative's copy)")
    parser.add_argument("--sink-period", type=int, default=12, help="K, cycles per ready cycle of the sink (default 12)")
    parser.add_argument("--sink-phase", type=int, default=0,
                        help="rising edges before the sink's pattern starts (default 0)")
    parser.add_argument("--every-phase", action="store_true",
                        help="run each phase from 0 to K - 1 and judge the slowest replay")
    parser.add_argument("--limit", type=int, default=107520, help="replay limit in cycles (default 107520)")
    parser.add_argument("--lanes", type=int, help="LANES that the bench must read from the block")
    arguments = parser.parse_args()
    period = arguments.sink_period
    if period < 1 or arguments.sink_phase < 0:
        cannot_run(CHECK, f"a sink period of {period} cycles at phase {arguments.sink_phase}")

    # Gather the design, the bench and the sink module
    try:
        for path in (arguments.files, "tb/files.f", SINK):
            if not os.path.exists(resolve(path)):
                raise FileNotFoundError(f"no {path}")
        sources = [resolve(path) for path in simulation.read_file_list(resolve(arguments.files))]
        missing = [path for path in sources if not os.path.exists(path)]
        if missing:
            raise FileNotFoundError(f"no {missing[0]}")
        files = [arguments.files] + simulation.project_models(macros_only=False) + ["tb/files.f", SINK]
    except OSError as error:
        cannot_run(CHECK, str(error))
    folder = simulation.build_dir("sink_rate")

    # Run one phase, or each of them
    phases = range(period) if arguments.every_phase else [arguments.sink_phase]
    results = {phase: run_phase(files, arguments, phase, folder) for phase in phases}
    failing = [phase for phase in phases if results[phase][2]]
    slowest = max(phases, key=lambda phase: results[phase][0])
    replay, lanes, faults = results[slowest]
    figure = (f"replay_cycles {replay:,} with the dump sink at 1 beat in {period} cycle{'s' if period > 1 else ''}, limit "
              f"{arguments.limit:,}, margin {arguments.limit - replay:,} (LANES {lanes}, {RUN} run")
    if arguments.every_phase:
        fastest = min(results[phase][0] for phase in phases)
        figure += f", slowest of {period} phases at phase {slowest}, fastest {fastest:,})"
    else:
        figure += f", phase {arguments.sink_phase})"
    if failing:
        first = slowest if slowest in failing else failing[0]
        figure += (f"; {len(failing)} of {len(phases)} phases fail, phase {first}: " if arguments.every_phase
                   else "; ") + "; ".join(results[first][2])
    finish(CHECK, not failing, figure)


if __name__ == "__main__":
    main()
