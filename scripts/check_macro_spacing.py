#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

M4 = (40, 0)
M4_PIN = (40, 251)
SPACING_UM = 0.040
WINDOW_UM = 1.0
LISTED = 20


def horizontal_space(region, spacing):
    pairs = region.space_check(spacing, False, db.Metrics.Projection)
    return [pair for pair in pairs.each() if pair.first.dx() == 0 and pair.second.dx() == 0]


def covered(pair, edges):
    return (db.Edges([pair.first, pair.second]) - edges).is_empty()


def main():
    parser = argparse.ArgumentParser(
        description="Horizontal M4 spacing of the top's shapes to the register-file macros")
    parser.add_argument("gds")
    parser.add_argument("--top", default="thirsk_mcs")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF first, then the register files' LEFs")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro cell name (default fakeregfile_128x64 and fakeregfile_64x64)")
    args = parser.parse_args()
    macros = set(args.macro or ["fakeregfile_128x64", "fakeregfile_64x64"])

    # READ
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 2
    metal = layout.find_layer(*M4)
    if metal is None:
        print(f"FAIL no M4 layer {M4[0]}/{M4[1]} in {args.gds}")
        return 2
    dbu = layout.dbu

    # MACRO PINS FROM THE LEF
    # The GDS holds the register files as empty cells, so their M4 pins and rails are drawn
    # from the LEF views, at each instance's placement in the GDS.
    pins = {}
    try:
        tech = db.Technology()
        tech.load(args.tech)
        options = tech.load_layout_options
        options.lefdef_config.read_lef_with_def = False
        views = db.Layout()
        for path in args.lef:
            views.read(path, options)
    except Exception as error:
        print(f"FAIL cannot read the LEF views: {error}")
        return 2
    pin_layer = views.find_layer(*M4_PIN)
    scale = db.ICplxTrans(views.dbu / dbu)
    outlines = {}
    for name in macros:
        cell = views.cell(name)
        region = db.Region()
        if cell is not None and pin_layer is not None:
            region.insert(cell.begin_shapes_rec(pin_layer))
        if region.is_empty():
            print(f"FAIL no M4 pin of {name} in the LEF views")
            return 2
        pins[name] = region.transformed(scale)
        outlines[name] = cell.bbox().transformed(scale)

    spacing = round(SPACING_UM / dbu)
    instances = [inst for inst in top.each_inst() if inst.cell.name in macros]
    if not instances:
        print(f"FAIL no instance of {', '.join(sorted(macros))} in {args.top}")
        return 2

    # MACRO AND TOP M4 AROUND EACH MACRO
    # The space check runs twice: on the macros' own M4 alone, and on the macros' M4 merged with
    # the top's. A spacing marker of the merged layer that the macros alone do not make has a top
    # shape in it, and a marker of the macros alone that the merged layer lacks has been filled
    # by a top shape.
    kit_total = 0
    kit_closest = None
    failures = []
    seen = set()
    for inst in instances:
        outline = outlines[inst.cell.name].transformed(inst.cplx_trans)
        window = outline.enlarged(round(WINDOW_UM / dbu))
        kit = pins[inst.cell.name].transformed(inst.cplx_trans)
        own = db.Region()
        shapes = top.begin_shapes_rec_touching(metal, window)
        while not shapes.at_end():
            polygon = shapes.shape().polygon.transformed(shapes.trans())
            if shapes.cell().name in macros:
                print(f"FAIL {shapes.cell().name} holds M4 in the GDS, which should be empty")
                return 1
            own.insert(polygon)
            shapes.next()
        if kit.is_empty():
            print(f"FAIL no M4 in {inst.cell.name} at {outline.to_dtype(dbu).p1}")
            return 2

        # Macros abut, so a marker on the line between two of them is counted at the first only.
        kit_pairs = [pair for pair in horizontal_space(kit, spacing)
                     if outline.touches(pair.bbox()) and str(pair) not in seen]
        merged_pairs = [pair for pair in horizontal_space(kit + own, spacing)
                        if outline.touches(pair.bbox()) and str(pair) not in seen]
        seen.update(str(pair) for pair in kit_pairs + merged_pairs)
        kit_edges = db.EdgePairs(kit_pairs).edges()
        merged_edges = db.EdgePairs(merged_pairs).edges()
        added = [pair for pair in merged_pairs if not covered(pair, kit_edges)]
        filled = [pair for pair in kit_pairs if not covered(pair, merged_edges)]
        for pair in added:
            failures.append(f"top M4 {pair.distance() * dbu * 1000:.0f} nm from macro M4 at "
                            f"{pair.bbox().to_dtype(dbu).center()} ({inst.cell.name} at "
                            f"{outline.to_dtype(dbu).p1})")
        for pair in filled:
            failures.append(f"top M4 in the kit's {pair.distance() * dbu * 1000:.0f} nm gap at "
                            f"{pair.bbox().to_dtype(dbu).center()} ({inst.cell.name} at "
                            f"{outline.to_dtype(dbu).p1})")
        kit_total += len(kit_pairs)
        for pair in kit_pairs:
            if kit_closest is None or pair.distance() < kit_closest:
                kit_closest = pair.distance()
        print(f"{inst.cell.name} at {outline.to_dtype(dbu).p1} {inst.trans}: "
              f"{len(kit_pairs)} spacings under {SPACING_UM * 1000:.0f} nm within the macro's own M4, "
              f"{len(added) + len(filled)} with a top shape")

    # RESULT
    closest = "none" if kit_closest is None else f"{kit_closest * dbu * 1000:.0f} nm"
    print(f"FIGURE regfile_instances {len(instances)}")
    print(f"FIGURE kit_view_spacings {kit_total} (closest {closest})")
    print(f"FIGURE top_shape_spacings {len(failures)}")
    for failure in failures[:LISTED]:
        print(f"FAIL {failure}")
    if len(failures) > LISTED:
        print(f"FAIL {len(failures) - LISTED} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
