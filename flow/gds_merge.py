import argparse
import sys

import klayout.db as db

import settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    config = settings.load(args.settings)
    lefs = [config["tech_lef"], *config["cell_lefs"].split(), config["macro_lef"]]

    technology = db.Technology()
    technology.load(config["layer_map"])
    options = technology.load_layout_options
    # The technology file names its LEF by a path from the flow's folder, so the LEF files are given
    # here in full. A via whose LEF is missing would be left out with only a warning.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells come from the DEF as LEF outlines: their contents are replaced by the cell layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in config["cell_gds"].split():
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    # The kit has no layout of the macro, which stays an empty cell of its name.
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != config["macro_master"]:
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"{errors} faults, no GDS written")

    # No timestamps, so that a rebuild of the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"{args.out}: {sum(1 for _ in merged.each_cell())} cells, top {args.top}")


if __name__ == "__main__":
    main()
