#!/usr/bin/env python3
"""Bench cases of a derivative

Writes the bench's cases for a lane count with the committed generator
(tests/cases/generate.py) into a build folder, such as build/l8/cases. The
bench reads them through its cases plusarg; the committed cases under
tests/cases stay those of the frozen design. The cases are written again only
when the generator, the model or the lane count changed, which a hash of
their content beside the cases records. Files whose content is the same keep
their dates.
"""

import argparse
import filecmp
import glob
import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"cases: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def inputs_hash(lanes):
    digest = hashlib.sha256(f"lanes {lanes}\n".encode())
    for path in ["tests/cases/generate.py"] + sorted(glob.glob("model/*.py")):
        with open(path, "rb") as source:
            digest.update(path.encode() + b"\n" + source.read())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of a derivative")
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the derivative")
    parser.add_argument("--out", required=True, help="folder of the cases, such as build/l8/cases")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.normpath(arguments.out)
    stamp = os.path.join(out, ".inputs")
    wanted = inputs_hash(arguments.lanes)
    if os.path.isfile(stamp) and open(stamp).read().strip() == wanted:
        return

    with tempfile.TemporaryDirectory(prefix="cases.") as scratch:
        print(f"cases: writing the cases for LANES={arguments.lanes} into {out}", file=sys.stderr, flush=True)
        result = subprocess.run([sys.executable, "tests/cases/generate.py", "--lanes", str(arguments.lanes),
                                 "--out", scratch], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"the generator failed:\n{result.stdout}{result.stderr}")
        written = sorted(os.path.relpath(os.path.join(folder, name), scratch)
                         for folder, _, names in os.walk(scratch) for name in names)
        if not written:
            fail("the generator wrote no case")
        for name in written:
            target = os.path.join(out, name)
            if os.path.exists(target) and filecmp.cmp(os.path.join(scratch, name), target, shallow=False):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(os.path.join(scratch, name), target)
        kept = set(written)
        for folder, _, names in os.walk(out):
            for name in names:
                path = os.path.relpath(os.path.join(folder, name), out)
                if path != ".inputs" and path not in kept:
                    os.remove(os.path.join(folder, name))
    with open(stamp, "w") as text:
        text.write(wanted + "\n")


if __name__ == "__main__":
    main()
