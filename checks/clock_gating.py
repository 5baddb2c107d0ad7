#!/usr/bin/env python3
# Clock gate coverage

import argparse
import collections
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout
import netlist
from verdict import cannot_run, finish

CHECK = "CLOCK GATING"
LIMIT_PCT = 92.0


def register_name(instance_name, depth):
    # Drop the synthesis suffix and the bit index to get the register
    name = re.sub(r"\$.*$", "", instance_name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    if depth:
        levels = re.split(r"[./]", name)
        name = ".".join(levels[:depth])
    return name


def trace_clock(design, drivers, bit):
    """Follow a clock pin's net up through buffers and inverters"""
    seen = set()
    while True:
        root = design.find(bit)
        if root in seen:
            return "loop", netlist.bit_name(root)
        seen.add(root)
        if root[0] == "1'b":
            return "constant", root[1]
        source = drivers.get(root)
        if source is None:
            return "undriven", netlist.bit_name(root)
        instance, pin = source
        if instance is None:
            return "port", netlist.bit_name(pin)
        if kit.is_clock_gate(instance.cell):
            return "gate", instance.name
        if kit.is_buffer(instance.cell) or kit.is_inverter(instance.cell):
            bit = instance.pins["A"][0]
            continue
        return "cell", instance.cell


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one no other instantiates)")
    parser.add_argument("--depth", type=int, default=0,
                        help="group ungated flip-flops by this many name levels (default: by register)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    # Read the cell views and the netlist
    if not os.path.exists(arguments.netlist):
        cannot_run(CHECK, f"no netlist {arguments.netlist}")
    try:
        library = layout.read_lef(layout.platform_lefs(kit.platform_dir()))
        print(f"clock gating: reading {arguments.netlist}", flush=True)
        design = netlist.Netlist(arguments.netlist, arguments.top)
        drivers = design.drivers(library.direction)
        uses = design.spare_uses(library)
    except (OSError, EnvironmentError, KeyError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))

    flops = [instance for instance in design.instances if kit.is_flop(instance.cell)]
    gates = [instance for instance in design.instances if kit.is_clock_gate(instance.cell)]
    print(f"clock gating: {len(design.instances)} instances, {len(flops)} flip-flops, "
          f"{len(gates)} clock gates", flush=True)

    # Leave out the free spare flops, whose clock pin is tied low and which hold no state
    flops, free, used = kit.leave_out_free_spares(flops, uses)
    print(f"clock gating: {len(free)} free spare flops left out of the count, since their clock pin is tied low "
          f"and they hold no state; {used} used spare flops counted as registers")
    for line in textwrap.wrap(" ".join(free), 100):
        print(f"  {line}")
    if not flops:
        cannot_run(CHECK, "the netlist has no flip-flop")

    # Trace every flip-flop's clock pin
    print("clock gating: tracing clock pins through buffers and inverters", flush=True)
    ungated = collections.Counter()
    reasons = collections.Counter()
    gated = 0
    for flop in flops:
        clock = flop.pins.get("CLK")
        if not clock:
            kind, where = "undriven", "open clock pin"
        else:
            kind, where = trace_clock(design, drivers, clock[0])
        if kind == "gate":
            gated += 1
            continue
        ungated[register_name(flop.name, arguments.depth)] += 1
        reasons[f"{kind} {where}"] += 1

    # Report the ungated flip-flops
    if ungated:
        print("clock gating: ungated flip-flops by name prefix")
        print(f"  {'count':>6}  prefix")
        for prefix, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:6d}  {prefix}")
        print("clock gating: where their clock comes from")
        for reason, count in reasons.most_common():
            print(f"  {count:6d}  {reason}")

    share = 100.0 * gated / len(flops)
    figure = (f"{share:.2f}% of {len(flops)} flip-flops behind a clock gate "
              f"({len(flops) - gated} ungated), limit {arguments.limit:g}% at least, "
              f"{len(free)} free spare flops left out")
    finish(CHECK, share >= arguments.limit, figure)


if __name__ == "__main__":
    main()
