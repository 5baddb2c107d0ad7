#!/usr/bin/env python3
# Timing models against sign-off, port by port

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import netlist
import simulation
from verdict import cannot_run
from views import CORNERS, GROUPS, UNCOMPARED, port_directions, run_sessions, wrapper_constraints, write_wrapper

CHECK = "VIEWS SIGNOFF"
SCRIPT = os.path.join(simulation.ROOT, "checks", "views_port_slack.tcl")

# Check compared at each corner, and sign-off's folder and report for it
SIDES = {"ss": ("max", "setup", "SS", "setup.rpt"), "ff": ("min", "hold", "FF", "hold.rpt")}

# Sign-off writes nanoseconds, the views picoseconds
SIGNOFF_SCALE = 1000.0

REPORT_PORT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
REPORT_TYPE = re.compile(r"^Path Type: (max|min)$")
REPORT_SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


class Figures:
    """Sign-off's worst slack of each port on one side"""

    def __init__(self, source, complete):
        self.source = source
        self.complete = complete
        self.slacks = {}
        self.faults = []
        self.reference = None
        self.sinks = {}
        self.rows = 0

    def add(self, port, slack):
        self.slacks[port] = min(slack, self.slacks.get(port, slack))


def shown(path):
    """A path as given from the repository's root where it lies inside"""
    relative = os.path.relpath(path, simulation.ROOT)
    return path if relative.startswith("..") else relative


GROUP_ORDER = {group: index for index, (group, _) in enumerate(GROUPS)}


def port_order(port):
    """Group by group, then bus by bus in bit order"""
    words = re.split(r"(\d+)", port)
    return GROUP_ORDER.get(group_of(port), len(GROUPS)), [int(word) if word.isdigit() else word for word in words]


def group_of(port):
    for group, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return group
    return "other"


# Sign-off's figures

def read_signoff_table(path, side, ports, period, reference_pin):
    """Port paths among sign-off's worst path to each endpoint"""
    figures = Figures(shown(path), True)
    listed = {}
    paths = []
    ended = False
    signoff_period = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                figures.faults.append(f"{figures.source}:{number}: rows after the end row")
                break
            if kind == "end":
                ended = True
            elif kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output"):
                    figures.faults.append(f"{figures.source}:{number}: cannot read port row '{line.strip()[:80]}'")
                    continue
                listed[fields[1]] = fields[2]
            elif kind in ("clock", "reference", "sink"):
                try:
                    if kind == "sink" and fields[2] == reference_pin:
                        figures.sinks[fields[2]] = float(fields[3]) * SIGNOFF_SCALE
                    elif kind == "clock" and signoff_period is None:
                        signoff_period = float(fields[2]) * SIGNOFF_SCALE
                    elif kind == "reference":
                        figures.reference = (fields[2], float(fields[3]) * SIGNOFF_SCALE)
                except (IndexError, ValueError):
                    figures.faults.append(f"{figures.source}:{number}: cannot read {kind} row '{line.strip()[:80]}'")
            elif kind == "slack":
                try:
                    row_side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                except (IndexError, ValueError):
                    figures.faults.append(f"{figures.source}:{number}: cannot read slack row '{line.strip()[:80]}'")
                    continue
                if len(fields) != 7 or row_side not in ("max", "min") or not check:
                    figures.faults.append(f"{figures.source}:{number}: cannot read slack row '{line.strip()[:80]}'")
                    continue
                if row_side == side:
                    paths.append((slack * SIGNOFF_SCALE, start, end))

    # Port rows follow the slack rows, so the ports are picked out once all is read
    names = set(listed)
    for slack, start, end in paths:
        for port in {start, end} & names:
            figures.add(port, slack)
    figures.rows = len(paths)
    if not ended:
        figures.faults.append(f"{figures.source} has no end row, so it is incomplete")
    if not paths:
        figures.faults.append(f"{figures.source} holds no {side} slack row")
    elif not figures.slacks:
        figures.faults.append(f"{figures.source} holds no {side} slack row that starts or ends at a port")

    # Same ports and clock as the views
    missing = sorted(set(ports) - set(listed))
    extra = sorted(set(listed) - set(ports))
    turned = sorted(port for port in set(ports) & set(listed) if ports[port] != listed[port])
    if missing:
        figures.faults.append(f"{len(missing)} ports of the netlist view missing from {figures.source}, "
                              f"such as {missing[0]}")
    if extra:
        figures.faults.append(f"{len(extra)} ports in {figures.source} that the netlist view lacks, such as {extra[0]}")
    if turned:
        figures.faults.append(f"{len(turned)} ports with another direction in {figures.source}, such as {turned[0]}")
    if signoff_period is None:
        figures.faults.append(f"{figures.source} gives no clock period")
    elif period is not None and abs(signoff_period - period) > 0.5:
        figures.faults.append(f"sign-off's clock period is {signoff_period:.1f} ps, the SDC view's {period:.1f} ps")
    return figures


def read_signoff_report(path, side):
    """Port paths among the few worst paths of a timing report"""
    figures = Figures(shown(path), False)
    blocks = []
    with open(path) as text:
        for line in text:
            line = line.rstrip()
            if line.startswith("Startpoint:"):
                blocks.append({"lines": []})
            if blocks:
                blocks[-1]["lines"].append(line)
    for block in blocks:
        points = {}
        path_type = slack = None
        for index, line in enumerate(block["lines"]):
            match = REPORT_PORT.match(line.strip())
            if match:
                # A long name pushes its description onto the next line
                following = block["lines"][index + 1].strip() if index + 1 < len(block["lines"]) else ""
                described = match.group(3) or (following[1:-1] if following.startswith("(") else "")
                points[match.group(1)] = (match.group(2), described)
            match = REPORT_TYPE.match(line.strip())
            if match:
                path_type = match.group(1)
            match = REPORT_SLACK.match(line)
            if match:
                slack = float(match.group(1)) * SIGNOFF_SCALE
        if len(points) != 2 or path_type is None or slack is None:
            figures.faults.append(f"{figures.source}: cannot read the path from {block['lines'][0][12:].strip()}")
            continue
        if path_type != side:
            continue
        (start, start_text), (end, end_text) = points["Startpoint"], points["Endpoint"]
        for port, text in ((start, start_text), (end, end_text)):
            if "input port" in text or "output port" in text:
                figures.add(port, slack)
    figures.rows = len(blocks)
    figures.faults.append(f"{figures.source} lists only its {len(blocks)} worst paths, {len(figures.slacks)} ports "
                          "among them, so it gives no figure for most ports")
    return figures


def read_signoff(timing, mode, corner, ports, period, reference_pin):
    side, check, folder, report = SIDES[corner]
    table = os.path.join(timing, mode, folder, "sta.tsv")
    listing = os.path.join(timing, mode, folder, report)
    if os.path.isfile(table):
        print(f"views: reading {table}", flush=True)
        figures = read_signoff_table(table, side, ports, period, reference_pin)
    elif os.path.isfile(listing):
        print(f"views: reading {listing}, since {table} does not exist", flush=True)
        figures = read_signoff_report(listing, side)
    else:
        figures = Figures(shown(os.path.join(timing, mode, folder)), False)
        figures.faults.append(f"neither {table} nor {listing} exists")
    return figures


# Model's figures

def read_model(facts):
    """Worst slack of each port and side, the clock ports, and rows that cannot be read"""
    slacks, unread = {}, []
    for row in facts.get("port", []):
        try:
            name, _, side, value = row[:4]
            if value != "none":
                slacks[(name, side)] = float(value)
        except ValueError:
            unread.append("\t".join(row))
    clocks = {row[0] for row in facts.get("clock_port", [])}
    return slacks, clocks, unread


def compare(corner, slacks, signoff, ports, clocks, optimism):
    """Rows of the table, and the faults of one corner as (kind, port)"""
    side, check = SIDES[corner][:2]
    rows, faults, untimed = [], [], []
    for port in sorted(ports, key=port_order):
        group = group_of(port)
        model_value = slacks.get((port, side))
        signoff_value = signoff.slacks.get(port)
        if model_value is None and signoff_value is None:
            untimed.append(port)
            continue
        note = ""
        if group in UNCOMPARED:
            note = "not compared"
        elif signoff_value is None and signoff.complete and ports[port] == "input":
            # Sign-off lists the worst path to each endpoint only, so an input none of whose paths is the worst
            # at its endpoint has no figure there. Outputs are endpoints and always have one.
            note = "not compared: no sign-off path"
        elif signoff_value is None:
            note = "model only"
            reason = ("sign-off's list holds no path of it" if signoff.complete
                      else f"{signoff.source} lists {signoff.rows} paths only")
            faults.append((f"{corner.upper()} {check} timed in the model only ({reason})", port))
        elif model_value is None:
            note = "sign-off only"
            faults.append((f"{corner.upper()} {check} timed by sign-off only", port))
        elif model_value - signoff_value > optimism:
            note = "too optimistic"
            faults.append((f"{corner.upper()} {check} more than {optimism:g} ps looser in the model", port))
        rows.append((corner, port, group, ports[port], check, model_value, signoff_value, note))
    clocked = [port for port in untimed if port in clocks]
    others = [port for port in untimed if port not in clocks]
    return rows, faults, clocked, others


def summarize(rows):
    """Worst optimism and pessimism of each group, direction and check"""
    summary = collections.OrderedDict()
    for corner, port, group, direction, check, model_value, signoff_value, note in rows:
        key = (corner, group, "out" if direction == "output" else "in", check)
        entry = summary.setdefault(key, {"ports": 0, "compared": 0, "looser": None, "tighter": None, "one side": 0})
        entry["ports"] += 1
        if note == "not compared":
            entry["skipped"] = True
            continue
        if note.startswith("not compared:"):
            entry["no path"] = entry.get("no path", 0) + 1
            continue
        if model_value is None or signoff_value is None:
            entry["one side"] += 1
            continue
        entry["compared"] += 1
        gap = model_value - signoff_value
        if entry["looser"] is None or gap > entry["looser"][0]:
            entry["looser"] = (gap, port)
        if entry["tighter"] is None or gap < entry["tighter"][0]:
            entry["tighter"] = (gap, port)
    return summary


def format_value(value, width=8):
    return f"{value:+{width}.1f}" if value is not None else f"{'none':>{width}s}"


def write_report(path, header, rows, summary, notes, optimism, verdict):
    lines = header + ["", "Worst optimism and pessimism by group in ps (diff is model minus sign-off, positive where "
                      f"the model is looser; bound on optimism {optimism:g} ps)", "",
                      f"{'corner':6s} {'group':10s} {'dir':3s} {'check':5s} {'ports':>5s} {'compared':>8s} "
                      f"{'optimism':>8s} {'at':28s} {'pessimism':>9s} {'at':28s} {'one side':>8s}"]
    for (corner, group, kind, check), entry in summary.items():
        if entry.get("skipped"):
            lines.append(f"{corner.upper():6s} {group:10s} {kind:3s} {check:5s} {entry['ports']:5d} {'':>8s} "
                         f"not compared: {UNCOMPARED[group]}")
            continue
        looser = entry["looser"] or (None, "")
        tighter = entry["tighter"] or (None, "")
        optimistic = max(looser[0], 0.0) if looser[0] is not None else None
        pessimistic = max(-tighter[0], 0.0) if tighter[0] is not None else None
        lines.append(f"{corner.upper():6s} {group:10s} {kind:3s} {check:5s} {entry['ports']:5d} {entry['compared']:8d} "
                     f"{format_value(optimistic)} {looser[1] if optimistic else '':28s} "
                     f"{format_value(pessimistic, 9)} {tighter[1] if pessimistic else '':28s} {entry['one side']:8d}")
    lines += ["", "Port by port in ps", "",
              f"{'corner':6s} {'port':24s} {'group':10s} {'check':5s} {'model':>8s} {'sign-off':>8s} {'diff':>6s}  note"]
    for corner, port, group, direction, check, model_value, signoff_value, note in rows:
        gap = f"{model_value - signoff_value:+6.1f}" if None not in (model_value, signoff_value) else " " * 6
        lines.append(f"{corner.upper():6s} {port:24s} {group:10s} {check:5s} {format_value(model_value)} "
                     f"{format_value(signoff_value)} {gap}  {note}".rstrip())
    lines += [""] + notes + ["", verdict]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty views' port slack with sign-off's, port by port")
    parser.add_argument("--views", default=os.path.join(simulation.ROOT, "build", "views"))
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--design", default="marfa_corr")
    parser.add_argument("--optimism", type=float, default=13.0, help="ps by which the model may be looser")
    parser.add_argument("--report", help="table to write, by default signoff_ports.rpt in the views folder")
    arguments = parser.parse_args()
    views, timing, name = os.path.abspath(arguments.views), os.path.abspath(arguments.timing), arguments.design
    report = arguments.report or os.path.join(views, "signoff_ports.rpt")
    files = {"netlist": f"{name}.v", "spef": f"{name}.spef", "lef": f"{name}.lef", "lib_ss": f"{name}_ss.lib",
             "lib_ff": f"{name}_ff.lib", "sdc": f"{name}_{arguments.mode}.sdc"}
    paths = {key: os.path.join(views, file) for key, file in files.items()}
    missing = [file for key, file in files.items() if not os.path.isfile(paths[key]) or not os.path.getsize(paths[key])]
    if missing:
        cannot_run(CHECK, f"missing or empty in {views}: {', '.join(missing)}")
    if not os.path.isdir(timing):
        cannot_run(CHECK, f"no sign-off timing folder {timing}")

    # Ports and cells of the netlist view, and the SDC view's clock and reference pin
    try:
        print(f"views: reading {paths['netlist']}", flush=True)
        design = netlist.Netlist(paths["netlist"], name)
        masters = collections.Counter(instance.cell for instance in design.instances)
        kit_lefs = kit.lef_files(masters)
        kit_libs = {corner: kit.liberty_files(role, masters) for corner, role in CORNERS.items()}
        with open(paths["sdc"]) as text:
            constraints = text.read()
    except (OSError, EnvironmentError, KeyError, ValueError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))
    ports = port_directions(design)
    match = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", constraints)
    period = re.search(r"^create_clock .*-period ([\d.]+)", constraints, re.MULTILINE)
    if match is None or period is None:
        cannot_run(CHECK, f"{paths['sdc']} names no reference pin or no clock period")
    reference, period = match.group(1), float(period.group(1))

    # Sign-off's port figures
    signoff = {corner: read_signoff(timing, arguments.mode, corner, ports, period, reference) for corner in CORNERS}
    for corner, figures in signoff.items():
        print(f"views: {figures.source}: {len(figures.slacks)} ports with a {SIDES[corner][1]} figure, "
              f"{len(figures.faults)} faults", flush=True)

    # Clock arrival at the reference pin in the netlist with the SPEF
    folder = simulation.build_dir("views_signoff")
    jobs = [(f"reference_{corner}", SCRIPT, {
        "VIEWS_SESSION": "reference", "VIEWS_KIT_LEFS": " ".join(kit_lefs), "VIEWS_KIT_LIBS": " ".join(kit_libs[corner]),
        "VIEWS_NETLIST": paths["netlist"], "VIEWS_DESIGN": name, "VIEWS_SPEF": paths["spef"],
        "VIEWS_SDC": paths["sdc"], "VIEWS_REFERENCE": reference}, ("netlist", "parasitics", "constraints", "timing"))
        for corner in CORNERS]
    arrivals = run_sessions(jobs, folder)

    # Model in a wrapper top under the mode's budgets
    wrapper = os.path.join(folder, "wrapper.v")
    top = f"{name}_wrapper"
    write_wrapper(design, wrapper, top, "u_block")
    faults = []
    jobs = []
    early_late = {}
    for corner in CORNERS:
        session_faults, facts = arrivals[f"reference_{corner}"]
        faults += [f"reference {corner.upper()}: {fault}" for fault in session_faults]
        rows = facts.get("reference")
        if not rows:
            faults.append(f"no clock arrival at {reference} at {corner.upper()}")
            continue
        early_late[corner] = (float(rows[0][1]), float(rows[0][2]))
        budgets = os.path.join(folder, f"wrapper_{corner}.sdc")
        try:
            wrapper_constraints(paths["sdc"], budgets, *early_late[corner])
        except (OSError, ValueError) as error:
            faults.append(f"cannot apply the budgets at {corner.upper()}: {error}")
            continue
        jobs.append((f"model_{corner}", SCRIPT, {
            "VIEWS_SESSION": "model", "VIEWS_KIT_LEFS": " ".join(kit_lefs),
            "VIEWS_KIT_LIBS": " ".join(lib for lib in kit_libs[corner] if "INVBUF_RVT" in lib),
            "VIEWS_LEF": paths["lef"], "VIEWS_LIB": paths[f"lib_{corner}"], "VIEWS_WRAPPER": wrapper,
            "VIEWS_WRAPPER_TOP": top, "VIEWS_SDC": budgets},
            ("abstract", "model", "wrapper", "constraints", "timing")))
    models = run_sessions(jobs, folder)

    # Port by port at each corner
    rows = []
    notes = []
    port_faults = []
    for corner in CORNERS:
        figures = signoff[corner]
        faults += [f"sign-off {corner.upper()}: {fault}" for fault in figures.faults]
        if f"model_{corner}" not in models:
            faults.append(f"no model timing at {corner.upper()}")
            continue
        session_faults, facts = models[f"model_{corner}"]
        faults += [f"model {corner.upper()}: {fault}" for fault in session_faults]
        slacks, clocks, unread = read_model(facts)
        if unread:
            faults.append(f"model {corner.upper()}: {len(unread)} rows that cannot be read, such as '{unread[0]}'")
        if not slacks:
            faults.append(f"the model at {corner.upper()} times no port")
        corner_rows, corner_faults, clocked, untimed = compare(corner, slacks, figures, ports, clocks,
                                                               arguments.optimism)
        rows += corner_rows
        port_faults += corner_faults
        check = SIDES[corner][1]
        names = [f"{port} (clock)" for port in clocked] + untimed
        notes.append(f"Untimed at {corner.upper()} for {check} on both sides: {', '.join(names) or 'none'}")
        print(f"views: {corner.upper()} {check}: {len(corner_rows)} ports timed, {len(corner_faults)} faults",
              flush=True)

    # Header, with sign-off's own reference register beside the view's
    header = [f"Port slack of the timing models in {views} against sign-off's {arguments.mode} timing in {timing}",
              "", f"The views count the port budgets from {reference}, whose clock arrives in the netlist with the"
              " SPEF at:"]
    for corner in CORNERS:
        arrival = early_late.get(corner)
        figures = signoff[corner]
        own = "sign-off names no reference pin"
        if figures.reference:
            own = f"sign-off counts from {figures.reference[0]} at {figures.reference[1]:.1f} ps"
        if figures.reference and reference in figures.sinks:
            own += f", and its clock reaches the views' pin at {figures.sinks[reference]:.1f} ps"
        header.append(f"  {corner.upper()} " + (f"{arrival[0]:.1f} ps early, {arrival[1]:.1f} ps late; "
                                                  if arrival else "not read; ") + own)
    header += ["", "Setup is compared at SS with the SS model and hold at FF with the FF model. Sign-off lists the worst",
               "path to each endpoint, so an output's figure is its own worst slack, while an input's is the worst of",
               "its paths in that list and can be looser than its own worst path. An input whose paths are never the",
               "worst at their endpoints has no sign-off figure and fails as timed in the model only."]
    for corner in CORNERS:
        figures = signoff[corner]
        if not figures.complete:
            header.append(f"At {corner.upper()} sign-off's figures come from {figures.source}, which lists only its "
                          f"{figures.rows} worst paths.")

    summary = summarize(rows)
    for (corner, group, kind, check), entry in summary.items():
        if entry.get("skipped"):
            continue
        looser, tighter = entry["looser"], entry["tighter"]
        if looser is not None:
            print(f"views: {corner.upper()} {group} {kind} {check}: {entry['compared']} ports, model minus sign-off "
                  f"from {tighter[0]:+.1f} ps ({tighter[1]}) to {looser[0]:+.1f} ps ({looser[1]})", flush=True)

    # Faults, the ports' grouped by kind
    kinds = collections.OrderedDict()
    for kind, port in port_faults:
        kinds.setdefault(kind, []).append(port)
    faults += [f"{kind}: {len(names)} {'port' if len(names) == 1 else 'ports'}, such as {', '.join(names[:3])}"
               for kind, names in kinds.items()]
    notes = (["Faults:"] + [f"  {fault}" for fault in faults] if faults else ["Faults: none"]) + [""] + notes
    compared = sum(1 for row in rows if None not in (row[5], row[6]) and not row[7].startswith("not"))
    too_loose = sum(1 for row in rows if row[7] == "too optimistic")
    unlisted = sum(1 for row in rows if row[7] == "not compared: no sign-off path")
    if unlisted:
        notes += [f"Not compared: {unlisted} input checks, whose paths are never the worst at their endpoint, so that",
                  "sign-off's list of the worst path to each endpoint holds no figure of them."]
    if faults:
        verdict = f"{CHECK} FAIL: {len(faults)} faults, {compared} port checks compared, {too_loose} beyond " \
                  f"{arguments.optimism:g} ps of optimism, {unlisted} inputs without a sign-off path"
    else:
        worst = max((row[5] - row[6] for row in rows if None not in (row[5], row[6]) and row[7] != "not compared"),
                    default=0.0)
        verdict = (f"{CHECK} PASS: {compared} port checks compared, model at most {worst:+.1f} ps looser than sign-off, "
                   f"bound {arguments.optimism:g} ps; {unlisted} inputs without a sign-off path not compared")
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    write_report(report, header, rows, summary, notes, arguments.optimism, verdict)
    for fault in faults:
        print(f"views: fault: {fault}", flush=True)
    print(f"views: table in {report}", flush=True)
    print(verdict, flush=True)
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
