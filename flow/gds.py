# Stream-out of the final layout

import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0),
              "V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}


def main():
    def_file, gds_file, report_file = sys.argv[1:4]
    design = os.environ["DESIGN_NAME"]
    allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # Read the DEF with the platform's layer map and every LEF by its full path
    # The technology file names its LEFs relative to the DEF's folder, and a DEF
    # read from elsewhere then loses its signal vias with a warning only.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {def_file}")
    layout.read(def_file, options)

    # Empty the cells that the LEFs gave, keeping the vias
    top_index = layout.cell(design).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill them from the cell libraries' layouts
    for gds in os.environ["GDS_FILES"].split():
        print(f"gds: merging {gds}")
        layout.read(gds)

    # Keep the design's own tree, as instances
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(design)
    top.copy_tree(layout.cell(design))

    # Check for cells left empty and for the signal vias
    errors = []
    empty = sorted({cell.name for cell in output.each_cell() if cell.is_empty()})
    allowed = [name for name in empty if allowed_empty.match(name)]
    missing = [name for name in empty if not allowed_empty.match(name)]
    for name in missing:
        errors.append(f"cell {name} has no layout")
    instances = 0
    cuts = {name: 0 for name in VIA_LAYERS}
    layers = {name: output.find_layer(*number) for name, number in VIA_LAYERS.items()}
    for instance in top.each_inst():
        cell = output.cell(instance.cell_index)
        if not cell.name.startswith("VIA"):
            instances += instance.size()
            continue
        for name, index in layers.items():
            if index is not None and not cell.shapes(index).is_empty():
                cuts[name] += instance.size()
    for name in ("V1", "V2", "V3"):
        if cuts[name] == 0:
            errors.append(f"no {name} vias: the signal vias are missing")

    # Write no dates, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(gds_file, options)
    lines = [f"top cell {design}, {instances} cell instances, {output.cells()} cells",
             "via instances " + ", ".join(f"{name} {count}" for name, count in cuts.items())]
    lines += [f"empty by choice: {name}" for name in allowed]
    lines += [f"error: {error}" for error in errors]
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"gds: {line}")
    print(f"gds: wrote {gds_file}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
