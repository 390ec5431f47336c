# GDS merge

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' own GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", default="", help="name prefix of macros that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Name the LEFs by full path, because the technology file counts its own from the DEF's folder and the vias are lost without a word.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # read the DEF, cells as empty placeholders
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}")

    # Empty every cell but the vias, so that the libraries' GDS replaces the LEF view.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # merge the cell libraries
    for name in args.gds:
        layout.read(name)
        print(f"gds: merged {name}")

    # keep the design's own tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # check for cells without layout
    missing = []
    black_boxes = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if args.black_box and cell.name.startswith(args.black_box):
                black_boxes.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(black_boxes):
        print(f"gds: {name} has no GDS and stays a black box")
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    merged.write(args.out)
    print(f"gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
