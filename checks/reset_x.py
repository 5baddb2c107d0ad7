#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout
import netlist
import simulation
from verdict import cannot_run, finish

CHECK = "RESET X"
BENCH = os.path.join(simulation.ROOT, "checks", "reset_x_tb.sv")
SUMMARY = re.compile(r"reset_x: (\d+) samples in (\d+) cycles from cycle \d+, (\d+) unknown")


def main():
    parser = argparse.ArgumentParser(description="No control output unknown after both resets")
    parser.add_argument("--netlist", help="simulate this netlist with the kit's cell models instead of the RTL")
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list (default rtl/files.f)")
    parser.add_argument("--cycles", type=int, default=500, help="cycles after the resets are released")
    parser.add_argument("--name", help="name of this run's log (default: rtl or the netlist's name)")
    arguments = parser.parse_args()

    # Gather the design and its models
    try:
        if arguments.netlist:
            print(f"reset x: reading {arguments.netlist} for its cells", flush=True)
            design = netlist.Netlist(arguments.netlist)
            masters = {instance.cell for instance in design.instances}
            files = [os.path.abspath(arguments.netlist)] + simulation.netlist_models(masters)

            # A free spare flop's output is open, so its unknown state reaches no sampled output
            uses = design.spare_uses(layout.read_lef(layout.platform_lefs(kit.platform_dir())))
            spares = [instance.name for instance in design.instances
                      if instance.name in uses and kit.is_flop(instance.cell)]
            free = [name for name in spares if not uses[name]]
            print(f"reset x: {len(free)} free spare flops, tied low with open outputs, hold no state and are not "
                  f"judged; {len(spares) - len(free)} used spare flops simulated as registers", flush=True)
            name = arguments.name or os.path.splitext(os.path.basename(arguments.netlist))[0]
        else:
            if not os.path.exists(os.path.join(simulation.ROOT, arguments.files)):
                raise FileNotFoundError(f"no RTL file list {arguments.files}")
            files = [arguments.files] + simulation.project_models(macros_only=False)
            name = arguments.name or "rtl"
    except (OSError, KeyError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))
    log = os.path.join(simulation.build_dir("reset_x"), f"{name}.log")

    # Simulate from unknown state
    kind = "netlist " + arguments.netlist if arguments.netlist else "RTL of " + arguments.files
    print(f"reset x: simulating the {kind} in four states, log in {log}", flush=True)
    code, ending, time_ps = simulation.run("reset_x_tb", log, files + [BENCH], [f"+cycles={arguments.cycles}"],
                                           gates=bool(arguments.netlist))
    for line in simulation.log_lines(log, "reset_x:"):
        print(f"  {line.strip()}")
    if ending in ("refused", "missing"):
        cannot_run(CHECK, f"the simulator did not run the design, see {log}")

    # Judge the bench's own count
    summary = None
    for line in simulation.log_lines(log, "reset_x:"):
        summary = SUMMARY.search(line) or summary
    if summary is None or ending not in ("finish", "error"):
        cannot_run(CHECK, f"the run ended by {ending} at {time_ps / 1000:.1f} ns without its summary, see {log}")
    samples, cycles, unknown = (int(group) for group in summary.groups())
    if cycles < arguments.cycles or samples == 0:
        cannot_run(CHECK, f"only {cycles} cycles were checked")
    figure = f"{unknown} unknown of {samples} control output samples in {cycles} cycles ({name})"
    finish(CHECK, unknown == 0 and code == 0 and ending == "finish", figure)


if __name__ == "__main__":
    main()
