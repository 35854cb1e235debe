"""Tempest-RDO hand-off GDS"""

import argparse
import sys

import klayout.db as db

OUTLINE = (235, 0)
BOUNDARY = (100, 0)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the final GDS of the layout")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--memory-lef", nargs="+", required=True, help="the kit's abstracts of the memories")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()

    # Read the final layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"view gds: no cell {args.top} in {args.gds}")
    print(f"view gds: {args.gds}, {layout.cells()} cells", flush=True)

    # Read each memory abstract with the kit's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [args.tech_lef]
    config.paths_relative_to_cwd = True
    options.lefdef_config = config
    used = {layout.cell(index).name for index in top.called_cells()}

    # Draw each placed memory's outline, pins and pin names into its empty cell
    # The kit gives the memories as abstracts only, so the cell gets no drawn layer: the outline goes to the
    # boundary layer of the standard cells, and the pins and their names to the pin and label datatypes.
    for lef in args.memory_lef:
        abstract = db.Layout()
        abstract.read(lef, options)
        for source in abstract.each_cell():
            if source.name not in used:
                continue
            target = layout.cell(source.name)
            drawn = [index for index in layout.layer_indexes() if not target.shapes(index).is_empty()]
            if drawn:
                sys.exit(f"view gds: {source.name} already has a layout")
            scale = db.ICplxTrans(abstract.dbu / layout.dbu)
            count = 0
            for index in abstract.layer_indexes():
                info = abstract.get_info(index)
                pair = BOUNDARY if (info.layer, info.datatype) == OUTLINE else (info.layer, info.datatype)
                shapes = source.shapes(index)
                target.shapes(layout.layer(*pair)).insert(shapes, scale)
                count += shapes.size()
            print(f"view gds: {source.name} from {lef}, {count} shapes", flush=True)
            used.discard(source.name)

    # Stop on any placed cell that still has no layout
    empty = sorted(name for name in used
                   if all(layout.cell(name).shapes(index).is_empty() for index in layout.layer_indexes())
                   and layout.cell(name).child_cells() == 0)
    if empty:
        sys.exit(f"view gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # Write without time stamps, so that the same layout gives the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"view gds: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
