#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import random
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout
import netlist
import simulation
from verdict import cannot_run, finish

CHECK = "SCAN SHIFT"
BENCH = os.path.join(simulation.ROOT, "checks", "scan_shift_tb.sv")
OUTPUT_LINE = re.compile(r"^scan_out (\d+) ([01xzXZ]+)$")
CHAINS = 16


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.fault = None
        self.measured = None


def trace_chain(design, drivers, chain, scan_in):
    """Walk from scan_out back to scan_in through flops, buffers and inverters"""
    net = design.find(("scan_out", chain.index))
    seen = set()
    while True:
        if net[0] == "1'b":
            chain.fault = f"tied to {net[1]}"
            return
        source = drivers.get(net)
        if source is None:
            chain.fault = f"net {netlist.bit_name(net)} has no driver"
            return
        instance, pin = source
        if instance is None:
            if pin != scan_in:
                chain.fault = f"starts at port {netlist.bit_name(pin)}"
            return
        if instance.name in seen:
            chain.fault = f"loops at {instance.name}"
            return
        seen.add(instance.name)
        if kit.is_buffer(instance.cell) or kit.is_inverter(instance.cell):
            chain.inversions += kit.is_inverter(instance.cell)
            net = design.find(instance.pins["A"][0])
        elif kit.is_scan_flop(instance.cell) and pin == "QN":
            chain.flops.append(instance)
            chain.inversions += 1
            if not instance.pins.get("SI"):
                chain.fault = f"{instance.name} has no SI connection"
                return
            net = design.find(instance.pins["SI"][0])
        else:
            chain.fault = f"meets {instance.cell} {instance.name} at pin {pin}"
            return


def reaches(design, drivers, instance, pin, port):
    """Whether a pin follows the port through buffers and pairs of inverters"""
    if not instance.pins.get(pin):
        return False
    bit = instance.pins[pin][0]
    inversions = 0
    for _ in range(256):
        source = drivers.get(design.find(bit))
        if source is None:
            return False
        instance, pin = source
        if instance is None:
            return pin == port and inversions % 2 == 0
        if kit.is_inverter(instance.cell):
            inversions += 1
        elif not kit.is_buffer(instance.cell):
            return False
        bit = instance.pins["A"][0]
    return False


def measure(chain, pattern, outputs, cycles):
    """Find the delay and polarity at which scan_out follows scan_in"""
    bit = chain.index
    sent = [(value >> bit) & 1 for value in pattern]
    seen = [line[len(line) - 1 - bit] for line in outputs]
    expected = len(chain.flops)
    candidates = [expected] + [delay for delay in range(1, cycles // 2) if delay != expected]
    for delay in candidates:
        for invert in (chain.inversions % 2, 1 - chain.inversions % 2):
            if all(seen[cycle] == str(sent[cycle - delay] ^ invert) for cycle in range(delay, cycles)):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--extra", type=int, default=256, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", help="name of this run's files (default: the netlist's name)")
    arguments = parser.parse_args()

    # Read the netlist and its cell views
    if not os.path.exists(arguments.netlist):
        cannot_run(CHECK, f"no netlist {arguments.netlist}")
    try:
        library = layout.read_lef(layout.platform_lefs(kit.platform_dir()))
        print(f"scan shift: reading {arguments.netlist}", flush=True)
        design = netlist.Netlist(arguments.netlist)
        drivers = design.drivers(library.direction)
        uses = design.spare_uses(library)
    except (OSError, EnvironmentError, KeyError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in design.module.ports:
            cannot_run(CHECK, f"the netlist has no port {port}")
    count = len(design.port_bits("scan_in"))
    if count != CHAINS or len(design.port_bits("scan_out")) != CHAINS:
        cannot_run(CHECK, f"the bench drives {CHAINS} chains, and the netlist's scan ports differ")

    # Trace the chains in the netlist
    print(f"scan shift: tracing {count} chains from scan_out back to scan_in", flush=True)
    chains = [Chain(index) for index in range(count)]
    for chain in chains:
        trace_chain(design, drivers, chain, ("scan_in", chain.index))
    faults = [f"chain {chain.index} {chain.fault}" for chain in chains if chain.fault]

    # Every flop must be a scan flop on exactly one chain, shifting under scan_en
    # A free spare flop has every input on its tie net and stays off the chains.
    flops = [instance for instance in design.instances if kit.is_flop(instance.cell)]
    flops, free, used = kit.leave_out_free_spares(flops, uses)
    print(f"scan shift: {len(free)} free spare flops left out of the chain count, since they are tied low and "
          f"hold no state; {used} used spare flops judged as registers")
    for line in textwrap.wrap(" ".join(free), 100):
        print(f"  {line}")
    plain = [flop.name for flop in flops if not kit.is_scan_flop(flop.cell)]
    chained = {}
    shared = []
    for chain in chains:
        for flop in chain.flops:
            if flop.name in chained:
                shared.append(f"{flop.name} (chains {chained[flop.name]} and {chain.index})")
            chained[flop.name] = chain.index
    unchained = [flop.name for flop in flops if kit.is_scan_flop(flop.cell) and flop.name not in chained]
    enable = ("scan_en", None)
    no_enable = [flop.name for flop in flops
                 if kit.is_scan_flop(flop.cell) and not reaches(design, drivers, flop, "SE", enable)]
    gates = [instance for instance in design.instances if kit.is_clock_gate(instance.cell)]
    closed_gates = [gate.name for gate in gates if not reaches(design, drivers, gate, "SE", enable)]
    for names, what in ((plain, "flops without scan"), (unchained, "scan flops on no chain"),
                        (shared, "flops on two chains"),
                        (no_enable, "scan flops whose SE is not scan_en"),
                        (closed_gates, "clock gates whose SE is not scan_en")):
        if names:
            faults.append(f"{len(names)} {what}, such as {', '.join(sorted(names)[:3])}")
    print(f"scan shift: {len(flops)} flops, {len(chained)} on chains, {len(gates)} clock gates", flush=True)

    # Shift a random pattern through all chains at once
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + arguments.extra
    name = arguments.name or os.path.splitext(os.path.basename(arguments.netlist))[0]
    folder = simulation.build_dir("scan_shift")
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(count) for _ in range(cycles)]
    pattern_file = os.path.join(folder, f"{name}.hex")
    with open(pattern_file, "w") as hex_file:
        hex_file.writelines(f"{value:04x}\n" for value in pattern)
    log = os.path.join(folder, f"{name}.log")
    try:
        files = [os.path.abspath(arguments.netlist)]
        files += simulation.netlist_models({instance.cell for instance in design.instances})
    except OSError as error:
        cannot_run(CHECK, str(error))
    print(f"scan shift: simulating {cycles} shift cycles, log in {log}", flush=True)
    code, ending, time_ps = simulation.run("scan_shift_tb", log, files + [BENCH],
                                           [f"+pattern={pattern_file}", f"+cycles={cycles}"], gates=True)
    outputs = {}
    with open(log, errors="replace") as text:
        for line in text:
            match = OUTPUT_LINE.match(line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2).lower()
    if code != 0 or ending != "finish" or len(outputs) != cycles:
        cannot_run(CHECK, f"the simulation ended by {ending} with {len(outputs)} of {cycles} cycles, see {log}")
    outputs = [outputs[cycle] for cycle in range(cycles)]

    # Compare each chain's output with its input, delayed and perhaps inverted
    print(f"  {'chain':>5s} {'flops':>6s} {'inverts':>8s} {'measured':>10s}  result")
    passing = 0
    for chain in chains:
        chain.measured = measure(chain, pattern, outputs, cycles)
        expected = (len(chain.flops), chain.inversions % 2)
        if chain.measured is None:
            seen = "none"
        else:
            seen = f"{chain.measured[0]}{' inv' if chain.measured[1] else ''}"
        good = chain.fault is None and chain.measured == expected
        passing += good
        if chain.fault is None and not good:
            faults.append(f"chain {chain.index} shifts with delay {seen}, expected {expected[0]}"
                          f"{' inverted' if expected[1] else ''}")
        print(f"  {chain.index:5d} {len(chain.flops):6d} {'yes' if expected[1] else 'no':>8s} {seen:>10s}  "
              f"{'ok' if good else chain.fault or 'wrong output'}", flush=True)

    for fault in faults:
        print(f"scan shift: {fault}")
    lengths = [len(chain.flops) for chain in chains]
    figure = (f"{passing} of {count} chains shift correctly, lengths {min(lengths)} to {max(lengths)}, "
              f"{len(chained)} of {len(flops)} flops chained, {len(free)} free spare flops left out")
    finish(CHECK, not faults, figure)


if __name__ == "__main__":
    main()
