#!/usr/bin/env python3
# Core utilization

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout
from verdict import cannot_run, finish

CHECK = "UTILIZATION"
TARGET_PCT = 53.0


def areas(masters, library):
    """Standard-cell, macro and tap areas of a list of masters, in um2"""
    total = collections.Counter()
    for master in masters:
        macro = library.macros.get(master)
        if macro is None:
            raise KeyError(f"cell {master} is in no LEF")
        kind = kit.physical_kind(master)
        if kind is not None:
            total[kind] += macro.area
        elif kit.is_standard_cell(master):
            total["cells"] += macro.area
        else:
            total["macros"] += macro.area
    return total


def main():
    parser = argparse.ArgumentParser(description="Cell and macro area over core area")
    parser.add_argument("defs", nargs="+", metavar="DEF",
                        help="the floorplan's DEF first, then later stages (placement)")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed miss in points")
    arguments = parser.parse_args()

    for path in arguments.defs:
        if not os.path.exists(path):
            cannot_run(CHECK, f"no file {path}")
    try:
        library = layout.read_lef(layout.platform_lefs(kit.platform_dir()))
    except (OSError, EnvironmentError) as error:
        cannot_run(CHECK, str(error))

    # Measure each stage
    print(f"  {'stage':24s} {'core um2':>10s} {'cells um2':>10s} {'macros um2':>10s} {'taps um2':>9s}"
          f" {'util %':>7s} {'with taps %':>11s}")
    figures = []
    for path in arguments.defs:
        print(f"utilization: reading {path}", flush=True)
        try:
            design = layout.read_def(path)
            x0, y0, x1, y1 = layout.core_box(design, library)
            total = areas([component.master for component in design.components], library)
            spares = [component.master for component in design.components if kit.is_spare(component.name)]
            spare_area = areas(spares, library)["cells"]
        except (OSError, ValueError, KeyError, IndexError) as error:
            cannot_run(CHECK, f"{path}: {error}")
        core = (x1 - x0) * (y1 - y0) / design.units ** 2
        used = total["cells"] + total["macros"]
        share = 100.0 * used / core
        with_taps = 100.0 * (used + total["tap"]) / core
        figures.append((os.path.basename(path), core, share, len(spares), spare_area))
        print(f"  {os.path.basename(path):24s} {core:10.1f} {total['cells']:10.1f} {total['macros']:10.1f}"
              f" {total['tap']:9.1f} {share:7.1f} {with_taps:11.1f}", flush=True)

    # Spares count as standard-cell area, used or free, since they take their room in the rows
    for name, core, _, count, spare_area in figures:
        print(f"utilization: {name} holds {count} spare cells of {spare_area:.1f} um2 "
              f"({100.0 * spare_area / core:.2f}% of the core), counted as standard-cell area")

    # The floorplan gives the starting figure
    stage, core, start = figures[0][:3]
    for name, _, share, _, _ in figures[1:]:
        print(f"utilization: {name} is {share - figures[0][2]:+.1f} points from the floorplan")

    passed = abs(start - arguments.target) <= arguments.tolerance
    figure = (f"starting utilization {start:.1f}% ({stage}), target {arguments.target:g}% "
              f"within {arguments.tolerance:g} points")
    if len(figures) > 1:
        figure += f", {figures[-1][2]:.1f}% after {figures[-1][0]}"
    finish(CHECK, passed, figure)


if __name__ == "__main__":
    main()
