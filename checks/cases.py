#!/usr/bin/env python3
"""Bench cases of a derivative against its generator"""

import argparse
import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = "cases"


def files_under(folder):
    return sorted(os.path.relpath(os.path.join(path, name), folder)
                  for path, _, names in os.walk(folder) for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases again for a lane count and compare them "
                                     "with the committed ones")
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the derivative")
    parser.add_argument("--cases", required=True, help="committed cases, such as tests/cases/l8")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # Write the cases again into a scratch folder
    with tempfile.TemporaryDirectory(prefix="cases.") as scratch:
        print(f"cases: writing the cases for LANES={arguments.lanes}", flush=True)
        result = subprocess.run([sys.executable, "tests/cases/generate.py", "--lanes", str(arguments.lanes),
                                 "--out", scratch], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"{result.stdout}{result.stderr}")
            print(f"CASES FAIL: the generator stopped with exit code {result.returncode}")
            return 1
        written = files_under(scratch)
        if not written:
            print("CASES FAIL: the generator wrote no case")
            return 1

        # Compare file by file, the committed folder's notes aside
        if not os.path.isdir(arguments.cases):
            print(f"CASES FAIL: no folder {arguments.cases}")
            return 1
        committed = [name for name in files_under(arguments.cases) if not name.endswith(".rst")]
        missing = sorted(set(written) - set(committed))
        extra = sorted(set(committed) - set(written))
        differing = [name for name in sorted(set(written) & set(committed))
                     if not filecmp.cmp(os.path.join(scratch, name), os.path.join(arguments.cases, name),
                                        shallow=False)]
    for label, names in (("missing", missing), ("not written by the generator", extra), ("different", differing)):
        for name in names:
            print(f"cases: {arguments.cases}/{name} {label}")
    if missing or extra or differing:
        print(f"CASES FAIL: {len(missing) + len(extra) + len(differing)} of {len(written)} files of "
              f"{arguments.cases} are not what the generator writes for LANES={arguments.lanes}")
        return 1
    print(f"CASES PASS: the {len(written)} files of {arguments.cases} are what the generator writes "
          f"for LANES={arguments.lanes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
