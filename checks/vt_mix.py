#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout
import netlist
from verdict import cannot_run, finish

CHECK = "VT MIX"
LIMIT_PCT = 35.0
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def cells_of(path):
    """Name and master of every instance"""
    if path.endswith(".def"):
        return [(component.name, component.master) for component in layout.read_def(path).components]
    return [(instance.name, instance.cell) for instance in netlist.Netlist(path).instances]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("design", help="gate-level netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.design):
        cannot_run(CHECK, f"no file {arguments.design}")
    print(f"vt mix: reading {arguments.design}", flush=True)
    try:
        cells = cells_of(arguments.design)

        # Read the spare prefix now, so that a missing setting stops the check here
        kit.spare_prefix()
    except (OSError, ValueError, IndexError, netlist.NetlistError) as error:
        cannot_run(CHECK, str(error))

    # Sort the cells into flavours, setting aside tap, fill, decap and macros
    counts = collections.Counter()
    excluded = collections.Counter()
    spares = collections.Counter()
    for name, master in cells:
        if kit.is_spare(name) and kit.is_standard_cell(master):
            spares[NAMES.get(kit.flavour(master), kit.flavour(master))] += 1
        kind = kit.physical_kind(master)
        if kind is not None:
            excluded[kind] += 1
        elif not kit.is_standard_cell(master):
            excluded[f"macro {master}"] += 1
        elif kit.flavour(master) not in NAMES:
            cannot_run(CHECK, f"cell {master} has a flavour outside LVT, RVT and SLVT")
        else:
            counts[kit.flavour(master)] += 1
    total = sum(counts.values())
    print(f"vt mix: {len(cells)} instances, {total} standard cells counted", flush=True)
    for kind, count in sorted(excluded.items()):
        print(f"vt mix: excluded {count} {kind}")
    flavours = ", ".join(f"{count} {name}" for name, count in sorted(spares.items())) or "none"
    print(f"vt mix: {sum(spares.values())} spare cells counted with the standard cells, used or free, since they "
          f"are placed and leak like them ({flavours})")
    if total == 0:
        cannot_run(CHECK, "no standard cell found")

    # Print each flavour's share
    shares = {suffix: 100.0 * counts[suffix] / total for suffix in NAMES}
    for suffix, name in NAMES.items():
        print(f"  {name:5s} {counts[suffix]:8d} cells  {shares[suffix]:5.1f}%")

    figure = (f"SLVT {shares['SL']:.1f}% of {total} cells, limit {arguments.limit:g}% at most "
              f"(LVT {shares['L']:.1f}%, RVT {shares['R']:.1f}%)")
    finish(CHECK, shares["SL"] <= arguments.limit, figure)


if __name__ == "__main__":
    main()
