# =============================================================================
# gds.py : routed DEF and cell layouts merged into one GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

# Kit metal layers (GDS layer numbers) whose pins also need drawn shapes.
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
VIA_LAYERS   = [18, 21, 25, 35, 45, 55, 65, 75, 85, 95]
DRAWN        = 0
PIN          = 251


def arguments():
    parser = argparse.ArgumentParser(description="merge a routed DEF with its cells' GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Keep-outs and regions are flow data, not mask shapes.
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    args = arguments()
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # Cells of the DEF hold only their LEF view. Via cells stay, all others
    # are emptied and take the layout of the same name from the GDS files.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, overwrite)

    # The DEF's pins are streamed on the pin datatype only. The drawn
    # datatype gets a copy, so that the next level's wires meet metal.
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN)
        top.shapes(drawn).insert(top.shapes(pins))

    # Layers that have no GDS number cannot be streamed.
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer < 0:
            layout.delete_layer(index)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} stays a black box")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
    vias = 0
    for number in VIA_LAYERS:
        index = merged.find_layer(number, DRAWN)
        if index is not None and not merged_top.begin_shapes_rec(index).at_end():
            vias += 1
    if vias == 0:
        print("gds: error: no via shapes, so the DEF's vias were lost")
        errors += 1

    merged.write(args.out)
    print(f"gds: wrote {args.out} with {merged.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
