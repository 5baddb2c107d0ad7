# ASAP7 cell classes, timing views and simulation models

import functools
import glob
import os
import re

SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>[A-Z]+)$")

# Liberty names the flavours by threshold voltage
VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = {"typical": "TT", "slow": "SS", "fast": "FF"}
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# Spare cells are known by the name prefix of the placement settings
PLACE_SETTINGS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "settings",
                              "place.mk")
SPARE_NAME = re.compile(r"^(x\d+_y\d+)_(.+)$")
TIE_NET_SUFFIX = "_lo"


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise EnvironmentError("neither PLATFORM_DIR nor FLOW_HOME is set, so the ASAP7 platform is not found")
    return os.path.join(flow_home, "platforms", "asap7")


def split(master):
    match = SUFFIX.match(master)
    if match is None:
        return None, None
    return match.group("base"), match.group("flavour")


def flavour(master):
    return split(master)[1]


def is_standard_cell(master):
    return split(master)[0] is not None


def is_physical(master):
    base = split(master)[0] or ""
    return base.startswith(("TAPCELL", "FILLER", "DECAP"))


def physical_kind(master):
    base = split(master)[0] or ""
    for prefix, kind in (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap")):
        if base.startswith(prefix):
            return kind
    return None


def is_flop(master):
    base = split(master)[0] or ""
    return base.startswith(("DFF", "SDF"))


def is_scan_flop(master):
    base = split(master)[0] or ""
    return base.startswith("SDF")


def is_clock_gate(master):
    base = split(master)[0] or ""
    return base.startswith("ICG")


def is_buffer(master):
    base = split(master)[0] or ""
    return base.startswith(("BUF", "HB"))


def is_inverter(master):
    base = split(master)[0] or ""
    return base.startswith(("INV", "CKINV"))


@functools.lru_cache(maxsize=None)
def spare_prefix():
    """Name prefix of the spare cells, from the environment or else the placement settings"""
    prefix = os.environ.get("SPARE_PREFIX", "").strip()
    if prefix:
        return prefix
    try:
        with open(PLACE_SETTINGS) as settings:
            match = re.search(r"^\s*(?:export\s+)?SPARE_PREFIX\s*[:?]?=\s*(\S+)", settings.read(), re.MULTILINE)
    except OSError:
        match = None
    if match is None:
        raise EnvironmentError(f"SPARE_PREFIX is set neither in the environment nor in {PLACE_SETTINGS}")
    return match.group(1)


def is_spare(name):
    return name.startswith(spare_prefix())


def spare_island(name):
    """The island of a spare cell or tie net (spare_x3_y2), or None"""
    if not is_spare(name):
        return None
    match = SPARE_NAME.match(name[len(spare_prefix()):])
    return spare_prefix() + match.group(1) if match else None


def spare_kind(name):
    """The kind of a spare cell as the settings name it (nand2, tie)"""
    island = spare_island(name)
    if island is None:
        return None
    return re.sub(r"_\d+$", "", name[len(island) + 1:])


def leave_out_free_spares(flops, uses):
    """The flops less the free spare flops, the free ones' names, and the count of used spare flops"""
    spares = [flop.name for flop in flops if flop.name in uses]
    free = sorted(name for name in spares if not uses[name])
    left_out = set(free)
    return [flop for flop in flops if flop.name not in left_out], free, len(spares) - len(free)


def spare_use(name, pins, loads):
    """Reasons why a spare counts as used, none when it is free

    pins maps each signal pin to its direction and net name (None when
    open), and loads(net) lists the instances and ports that a net drives.
    A spare is used once an output drives a load outside its island's tie
    net or an input sits on another net than that tie net.
    """
    island = spare_island(name)
    tie_net = island + TIE_NET_SUFFIX if island else None
    reasons = []
    for pin, (direction, net) in sorted(pins.items()):
        if net is None:
            continue
        if direction == "OUTPUT":
            driven = loads(net)
            if net == tie_net:
                driven = [load for load in driven if spare_island(load) != island]
            if driven:
                reasons.append(f"{pin} drives {len(driven)} load{'s' if len(driven) > 1 else ''} on {net}")
        elif direction == "INPUT" and net != tie_net:
            reasons.append(f"{pin} on {net}")
    return reasons


def liberty_files(corner, masters=()):
    """Timing views of every flavour at one corner, and those of the macros used"""
    if corner not in CORNERS:
        raise ValueError(f"unknown corner {corner}; known: {', '.join(CORNERS)}")
    tag = CORNERS[corner]
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    paths = []
    for vt in VT_TAGS.values():
        for group in MODEL_FILES:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} {tag} Liberty in {lib_dir}")
            paths.append(found[-1])

    # Macros have one view each, which stands for every corner
    for master in sorted(set(masters)):
        if is_standard_cell(master):
            continue
        path = os.path.join(lib_dir, f"{master}.lib")
        if not os.path.exists(path):
            raise FileNotFoundError(f"no Liberty for macro {master} in {lib_dir}")
        paths.append(path)
    return paths


def lef_files(masters=()):
    """Technology, every flavour's cells, and the macros used"""
    lef_dir = os.path.join(platform_dir(), "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7_tech_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if len(paths) < 2:
        raise FileNotFoundError(f"no technology or cell LEF in {lef_dir}")
    for master in sorted(set(masters)):
        if not is_standard_cell(master):
            path = os.path.join(lef_dir, f"{master}.lef")
            if not os.path.exists(path):
                raise FileNotFoundError(f"no LEF for macro {master} in {lef_dir}")
            paths.append(path)
    return paths


def write_cell_models(folder):
    """Copy the kit's RVT models once for each flavour and return the files

    The platform ships behavioural models of the RVT cells only. LVT and SLVT
    cells have the same function, so the copies differ only in the suffix.
    """
    source = os.path.join(platform_dir(), "verilog", "stdcell")
    texts = []
    for group in MODEL_FILES:
        found = sorted(glob.glob(os.path.join(source, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            raise FileNotFoundError(f"no {group} cell models in {source}")
        with open(found[-1]) as model:
            texts.append(model.read())
    text = "\n".join(texts)

    os.makedirs(folder, exist_ok=True)
    paths = []
    for suffix in VT_TAGS:
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
        path = os.path.join(folder, f"asap7_cells_{suffix}.v")
        replace_file(path, copy)
        paths.append(path)
    return paths


def replace_file(path, text):
    # Write the file in one step, since checks may run side by side
    partial = f"{path}.{os.getpid()}"
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, path)


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as model:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", model.read(), re.MULTILINE))
    return names
