#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import sys

import klayout.db as db

OUTLINE = (235, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--abstract", action="append", default=[],
                        help="macro without a layout, written as an empty cell with its outline and labels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # LEF paths are given in full, because the technology file names them
    # relative to a folder that the DEF is not in.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # The kit ships no layout of its register files. They are streamed as empty cells under the
    # kit's names, holding the outline and the pin labels alone, to be replaced by the macro
    # layouts at chip level. Metal drawn from the LEF pins would be checked as a layout that the
    # kit never drew.
    abstracts = set(args.abstract)
    outline = layout.find_layer(OUTLINE[0], OUTLINE[1])
    for name in abstracts:
        cell = layout.cell(name)
        if cell is None:
            continue
        for index in list(layout.layer_indexes()):
            if index == outline:
                continue
            shapes = cell.shapes(index)
            for shape in list(shapes.each()):
                if not shape.is_text():
                    shapes.erase(shape)
    standard = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in abstracts:
            continue
        standard.append(cell.name)
        cell.clear()

    # MERGE THE CELL LAYOUTS
    for path in args.gds:
        layout.read(path)

    errors = 0
    used = set()
    for index in top.called_cells():
        used.add(index)
    for name in standard:
        cell = layout.cell(name)
        if cell.cell_index() in used and cell.is_empty():
            print(f"merge_gds: cell {name} has no layout")
            errors += 1
    for name in abstracts:
        cell = layout.cell(name)
        if cell is None or cell.cell_index() not in used:
            continue
        print(f"merge_gds: macro {name} is written as an empty cell with its outline and labels")

    # Cells of the kit's libraries that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    if errors:
        sys.exit(f"merge_gds: {errors} cells without layout")
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(used)} cells")


if __name__ == "__main__":
    main()
