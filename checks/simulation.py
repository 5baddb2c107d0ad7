# Simulator runs and file lists

import glob
import os
import re
import shlex
import subprocess

import kit

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
END_LINE = re.compile(r"^simulation end: (\w+) (\d+)$")


def simulator():
    return os.environ.get("CHECK_SIM") or os.path.join(ROOT, "tools", "checks", "simulate.sh")


def build_dir(name):
    folder = os.path.join(os.environ.get("CHECK_BUILD") or os.path.join(ROOT, "build", "checks"), name)
    os.makedirs(folder, exist_ok=True)
    return folder


def read_file_list(path, seen=None):
    """Source files of a .f list, nested lists expanded, paths as written"""
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    files = []
    with open(path) as listing:
        words = listing.read().split()
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("-f", "-F"):
            files += read_file_list(words[index + 1], seen)
            index += 2
            continue
        if not word.startswith(("-", "+", "//")):
            files.append(word)
        index += 1
    return files


def project_models(macros_only):
    """The project's own models of kit cells and macros in tb/models"""
    paths = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    if not paths:
        raise FileNotFoundError("no models in tb/models")
    if not macros_only:
        return paths
    return [path for path in paths if not any(kit.is_standard_cell(name) for name in kit.model_names([path]))]


def netlist_models(masters):
    """Cell models for a netlist: the kit's, renamed for each flavour, and the macro models"""
    folder = build_dir("cells")
    models = kit.write_cell_models(folder)
    models += project_models(macros_only=True)

    # Tap, fill and decap cells have no function, so any of them may stand empty
    empty = sorted(master for master in set(masters) - kit.model_names(models) if kit.is_physical(master))
    if empty:
        path = os.path.join(folder, "physical_cells.v")
        kit.replace_file(path, "".join(f"module {master};\nendmodule\n" for master in empty))
        models.append(path)
    missing = sorted(set(masters) - kit.model_names(models))
    if missing:
        raise FileNotFoundError(f"no simulation model for {', '.join(missing)}")
    return models


def run(top, log, files, plusargs=(), gates=False, activity=None, seed=None):
    """Run the simulator and return how the run ended, with the time in ps"""
    command = [simulator()]
    if gates:
        command.append("--gates")
    if seed is not None:
        command += ["--seed", str(seed)]
    if activity is not None:
        saif, start_ns, end_ns = activity
        command += ["--activity", saif, str(start_ns), str(end_ns)]
    command += [top, log] + list(files) + list(plusargs)

    # Add the level's own bench plusargs, such as a derivative's cases
    command += shlex.split(os.environ.get("CHECK_PLUSARGS", ""))
    result = subprocess.run(command, cwd=ROOT)
    ending, time_ps = "missing", 0
    if os.path.exists(log):
        with open(log, errors="replace") as text:
            for line in text:
                match = END_LINE.match(line.strip())
                if match:
                    ending, time_ps = match.group(1), int(match.group(2))
    return result.returncode, ending, time_ps


def log_lines(log, prefix):
    with open(log, errors="replace") as text:
        return [line.rstrip() for line in text if prefix in line]
