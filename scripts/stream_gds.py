"""Stream a routed level to GDS: its DEF with the LEF views, and each cell's own layout."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF views, technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells that the DEF places")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    for path in [args.def_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    # The kit's layer table and the platform's DEF reader settings. The LEF
    # views are named by absolute path, since the technology file would look
    # for them beside the DEF and drop the vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} holds no cell {args.top}")

    # cells as drawn
    # The LEF reader leaves each cell with its abstract, which the real
    # layout must replace. Vias that the DEF reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # The cells that the DEF places must have layouts. Cells further down
    # belong to the SRAMs' own layouts, which hold a few empty ones.
    problems = []
    placed = result.cell(args.top)
    for index in placed.each_child_cell():
        cell = result.cell(index)
        if cell.is_empty():
            problems.append(f"cell {cell.name} has no layout")
    for cell in result.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            problems.append(f"cell {cell.name} is placed nowhere")
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        sys.exit(f"{len(problems)} problems, no GDS written")

    result.write(args.gds_file + ".tmp.gds")
    os.replace(args.gds_file + ".tmp.gds", args.gds_file)
    cells = sum(1 for _ in result.each_cell())
    print(f"{args.gds_file}: top {args.top}, {cells} cells")


if __name__ == "__main__":
    main()
