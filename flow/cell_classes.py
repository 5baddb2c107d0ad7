#!/usr/bin/env python3
# Cell classes of a routed layout against a reference

import argparse
import collections
import re
import sys

CLASSES = ("registers", "clock gates", "clock tree", "adders", "other logic", "port buffers", "scan enable tree",
           "repair buffers", "hold cells", "spares", "taps")
LEFT_OUT = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+)")


def cell_class(name, master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if name.startswith("spare_"):
        return "spares"
    if base.startswith("TAPCELL"):
        return "taps"
    if base.startswith(("SDF", "DFF")):
        return "registers"
    if base.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload", "macro_clock_branch")):
        return "clock tree"
    if base.startswith("HB") or name.startswith("hold"):
        return "hold cells"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("scan_enable_bu"):
        return "scan enable tree"
    if base.startswith(("BUF", "INV")) and not name.startswith("_"):
        return "repair buffers"
    if base.startswith(("FA", "HA")):
        return "adders"
    return "other logic"


def read_def(path):
    counts = collections.Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not LEFT_OUT.match(match.group(2)):
                    counts[cell_class(match.group(1), match.group(2))] += 1
    if not counts:
        sys.exit(f"cell classes: no components in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count a routed layout's cells by class against a reference layout")
    parser.add_argument("design", help="routed DEF")
    parser.add_argument("--reference", required=True, help="routed DEF of the reference")
    arguments = parser.parse_args()
    design, reference = read_def(arguments.design), read_def(arguments.reference)
    print(f"{'class':18s} {'reference':>10s} {'design':>10s} {'growth':>8s}")
    for name in CLASSES:
        print(f"{name:18s} {reference[name]:10d} {design[name]:10d} {design[name] - reference[name]:+8d}")
    total_design, total_reference = sum(design.values()), sum(reference.values())
    print(f"{'total':18s} {total_reference:10d} {total_design:10d} {total_design - total_reference:+8d}")
    print(f"reference {arguments.reference}, design {arguments.design}; fill left out")


if __name__ == "__main__":
    main()
