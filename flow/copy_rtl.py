#!/usr/bin/env python3
"""RTL copy of a derivative, with the constraints of its own clock"""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"copy_rtl: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def replace_if_changed(source, target):
    """Copy source over target unless both hold the same bytes, so that unchanged files keep their dates"""
    if os.path.exists(target) and filecmp.cmp(source, target, shallow=False):
        return False
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    return True


def constraints_at(period_ps, out):
    """The functional mode's constraints with the core clock at period_ps, and the lines that name it"""
    with open(os.path.join("constraints", "func.sdc")) as sdc:
        text = sdc.read()
    rules = [(r"^set period 941$", f"set period {period_ps}"),
             (r"^# Core clock, 1\.0625 GHz$", f"# Core clock, {1000.0 / period_ps:g} GHz"),
             (r"^# AXI4-Lite, half of its own 1,882 ps period$",
              f"# AXI4-Lite, half of its own {2 * period_ps:,} ps period")]
    for pattern, line in rules:
        text, count = re.subn(pattern, line, text, flags=re.MULTILINE)
        if count != 1:
            fail(f"constraints/func.sdc has {count} lines like '{pattern}', not one")
    header = (f"# Written by flow/copy_rtl.py from constraints/func.sdc for {out}, with the\n"
              f"# core clock at {period_ps} ps; the budgets are shares of the period.\n")
    return header + text


def main():
    parser = argparse.ArgumentParser(description="Copy rtl/ under a build folder and apply a derivative's patches to it")
    parser.add_argument("--out", required=True, help="build folder of the derivative, such as build/l8")
    parser.add_argument("--design", default="design.json", help="design description to rewrite for the copy")
    parser.add_argument("--cases", help="folder of bench cases for the copy, which every bench run reads "
                        "through the bench's cases plusarg in place of tests/cases")
    parser.add_argument("--period-ps", type=int, help="core clock period of the copy in ps, for which "
                        "OUT/constraints/func.sdc is written and which the design description and its bench runs take")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in this order")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.normpath(arguments.out)

    with tempfile.TemporaryDirectory(prefix="copy_rtl.") as scratch:
        # Copy the RTL, then apply each patch to the copy
        # Leftovers of a patch of rtl/ itself (.orig, .rej) are not copied
        shutil.copytree("rtl", os.path.join(scratch, "rtl"), ignore=shutil.ignore_patterns("*.orig", "*.rej"))
        for patch in arguments.patches:
            if not os.path.isfile(patch):
                fail(f"no patch {patch}")
            print(f"copy_rtl: applying {patch}", flush=True)
            with open(patch) as text:
                result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch",
                                         "-d", scratch], stdin=text, capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{patch} does not apply to rtl/:\n{result.stdout}{result.stderr}")
            rejects = [name for name in os.listdir(os.path.join(scratch, "rtl")) if name.endswith((".rej", ".orig"))]
            if rejects:
                fail(f"{patch} left {', '.join(rejects)}")

        # Point the file list and the design description at the copy
        with open(os.path.join(scratch, "rtl", "files.f")) as listing:
            lines = listing.read().splitlines()
        rewritten = [os.path.join(out, line) if line.startswith("rtl/") else line for line in lines]
        with open(os.path.join(scratch, "rtl", "files.f"), "w") as listing:
            listing.write("\n".join(rewritten) + "\n")
        with open(arguments.design) as description:
            design = json.load(description)
        design["files"] = [os.path.join(out, path) if path.startswith("rtl/") else path for path in design["files"]]
        if arguments.cases:
            cases = os.path.normpath(arguments.cases)
            bench = design["bench"]
            bench["data"] = [cases if path == "tests/cases" else path for path in bench["data"]]
            bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
        if arguments.period_ps:
            period_ns = round(arguments.period_ps / 1000.0, 3)
            func_sdc = os.path.join(out, "constraints", "func.sdc")
            for clock in design["clocks"]:
                clock["period_ns"] = period_ns
                clock["target_ns"] = period_ns
            design["bench"]["plusargs"] = [f"{plusargs} +period_ns={period_ns:.3f}"
                                           for plusargs in design["bench"]["plusargs"]]
            design["flow"]["sdc"] = [func_sdc if path == "constraints/func.sdc" else path
                                     for path in design["flow"]["sdc"]]
            os.makedirs(os.path.join(scratch, "constraints"))
            with open(os.path.join(scratch, "constraints", "func.sdc"), "w") as sdc:
                sdc.write(constraints_at(arguments.period_ps, out))
        with open(os.path.join(scratch, "design.json"), "w") as description:
            json.dump(design, description, indent=2)
            description.write("\n")

        # Replace only the files whose content changed
        changed = []
        for name in sorted(os.listdir(os.path.join(scratch, "rtl"))):
            if replace_if_changed(os.path.join(scratch, "rtl", name), os.path.join(out, "rtl", name)):
                changed.append(f"rtl/{name}")
        if replace_if_changed(os.path.join(scratch, "design.json"), os.path.join(out, "design.json")):
            changed.append("design.json")
        if arguments.period_ps and replace_if_changed(os.path.join(scratch, "constraints", "func.sdc"),
                                                      os.path.join(out, "constraints", "func.sdc")):
            changed.append("constraints/func.sdc")
        stale = sorted(set(os.listdir(os.path.join(out, "rtl"))) - set(os.listdir(os.path.join(scratch, "rtl"))))
        for name in stale:
            os.remove(os.path.join(out, "rtl", name))
            changed.append(f"rtl/{name} (removed)")

    print(f"copy_rtl: {out}: " + (", ".join(changed) + " written" if changed else "unchanged"), flush=True)


if __name__ == "__main__":
    main()
