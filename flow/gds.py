"""Tempest-RDO GDS from the routed DEF"""

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and memories")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()

    # Read the DEF with the kit's layer map; cells take their layout from the GDS files named by their LEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layout_files = args.gds
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every placed cell of the libraries needs a layout, except those allowed to be empty
    macros = set()
    for lef in args.lef:
        with open(lef) as file:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        drawn = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
        if not drawn and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # Copy the block's pins onto drawn metal, so that the pins are real metal at the edge
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(top.shapes(index))
        copied += top.shapes(index).size()
    print(f"gds: {copied} pin shapes copied to drawn metal", flush=True)

    layout.write(args.out)
    print(f"gds: wrote {args.out} with {layout.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
