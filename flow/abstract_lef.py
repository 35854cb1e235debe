"""Tempest-RDO LEF abstract with open pin access"""

import argparse
import re
import sys

import klayout.db as db

# The kit's layer map from routing layer to drawn GDS layer
GDS_LAYERS = {"M1": (19, 0), **{f"M{number}": (number * 10, 0) for number in range(2, 10)}}
DBU = 0.001


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract written with every occupied layer closed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True, help="the final GDS, whose metal the obstructions must be true to")
    parser.add_argument("--top", required=True)
    parser.add_argument("--closed", nargs="+", default=[f"M{number}" for number in range(1, 9)],
                        help="layers closed over the die but for the notches at the signal pins")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="um added to each notch on every inner side, beyond the layer's spacing")
    parser.add_argument("--layout", default="", help="name of the layout for the header, such as a hash of the DEF")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    sys.exit(f"abstract: {message}")


def layer_rules(path):
    """Minimum width, minimum spacing and widest spacing of each routing layer of the technology LEF."""
    with open(path) as stream:
        text = stream.read()
    rules = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        widest = list(spacing)
        table = re.search(r"^\s*SPACINGTABLE\s*\n(.*?);", body, re.M | re.S)
        if table:
            rows = [[float(value) for value in row.split()] for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1))]
            widest += [value for row in rows for value in row[1:]]
            spacing = spacing or rows[0][1:2]
        if width and spacing:
            rules[name] = (float(width.group(1)), min(spacing), max(widest))
    return rules


def read_abstract(path, top):
    """The lines up to the obstructions, the die box, and each pin's use and shapes."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    try:
        end = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        fail(f"{path} has no obstructions")
    head = lines[:end]
    if not any(re.match(rf"^MACRO\s+{re.escape(top)}\s*$", line) for line in head):
        fail(f"{path} has no macro {top}")
    size = next((line.split() for line in head if line.split()[:1] == ["SIZE"]), None)
    if not size or len(size) < 4:
        fail(f"{path} has no size")
    die = (0.0, 0.0, float(size[1]), float(size[3]))
    pins = {}
    name = layer = None
    for line in head:
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": []}
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            pins[name]["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif name and words[:2] == ["END", name]:
            name = None
    if not pins:
        fail(f"{path} has no pins")
    return head, die, pins


def notch(shape, die, margin):
    """The box cut into the obstruction at a pin on the die edge: the pin grown by the margin on its inner sides."""
    _, x0, y0, x1, y1 = shape
    dx0, dy0, dx1, dy1 = die
    if x0 <= dx0:
        return (dx0, y0 - margin, x1 + margin, y1 + margin)
    if x1 >= dx1:
        return (x0 - margin, y0 - margin, dx1, y1 + margin)
    if y0 <= dy0:
        return (x0 - margin, dy0, x1 + margin, y1 + margin)
    if y1 >= dy1:
        return (x0 - margin, y0 - margin, x1 + margin, dy1)
    return None


def box(values):
    return db.Box(*(round(value / DBU) for value in values))


def obstruction(die, cuts):
    """Rectangles of the die less the notches: the inner part, and a band along each edge as deep as its deepest
    notch, sliced so that each stretch between two notches is one rectangle."""
    width, height = round(die[2] / DBU), round(die[3] / DBU)
    boxes = [box(cut) for cut in cuts]
    west = max([item.right for item in boxes if item.left <= 0] or [0])
    east = width - min([item.left for item in boxes if item.right >= width] or [width])
    south = max([item.top for item in boxes if item.bottom <= 0] or [0])
    north = height - min([item.bottom for item in boxes if item.top >= height] or [height])
    holes = db.Region(boxes)
    parts = [(db.Box(west, south, width - east, height - north), None),
             (db.Box(0, 0, west, height), db.Polygon.TD_vtrapezoids),
             (db.Box(width - east, 0, width, height), db.Polygon.TD_vtrapezoids),
             (db.Box(west, 0, width - east, south), db.Polygon.TD_htrapezoids),
             (db.Box(west, height - north, width - east, height), db.Polygon.TD_htrapezoids)]
    rectangles = []
    for part, mode in parts:
        if part.width() <= 0 or part.height() <= 0:
            continue
        for polygon in (db.Region(part) - holes).each_merged():
            pieces = [polygon] if mode is None else polygon.decompose_trapezoids(mode)
            for piece in pieces:
                if not piece.is_box():
                    fail("an obstruction does not split into rectangles")
                rect = piece.bbox()
                rectangles.append((rect.left, rect.bottom, rect.right, rect.top))
    return sorted(rectangles)


def check_metal(gds_path, top_name, die, rules, notches):
    """Stop where a notch holds metal of another net, or where metal wider than the minimum lies near the edge.
    Metal is merged on each layer, so one polygon is one net; the pin's own is the polygon that touches the pin."""
    gds = db.Layout()
    gds.read(gds_path)
    top = gds.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds_path}")
    to_gds = db.ICplxTrans(DBU / gds.dbu)
    die_region = db.Region(box(die).transformed(to_gds))
    for layer, cuts in notches.items():
        width, _, widest = rules[layer]
        index = gds.find_layer(*GDS_LAYERS[layer])
        if index is None:
            fail(f"no {layer} in {gds_path}")
        band = die_region - die_region.sized(-round(widest / gds.dbu))
        reach = die_region - die_region.sized(-round(max(widest, 1.0) / gds.dbu))
        metal = db.Region(db.RecursiveShapeIterator(gds, top, index, reach, False)).merged()

        # Metal of the edge band at the minimum width only, as the obstruction states
        wide = metal.interacting(band).sized(-round(width / gds.dbu / 2) - 1)
        if not wide.is_empty():
            where = wide.bbox().transformed(db.ICplxTrans(gds.dbu))
            fail(f"{layer} has metal wider than {width} um within {widest} um of the edge, near {where}")

        # No other net's metal inside a notch
        crowded = []
        holes = db.Region([box(cut).transformed(to_gds) for _, _, cut in cuts])
        near = metal.interacting(holes)
        for name, shape, cut in cuts:
            area = db.Region(box(cut).transformed(to_gds))
            own = near.interacting(db.Region(box(shape[1:]).transformed(to_gds)))
            if not ((near - own) & area).is_empty():
                crowded.append(name)
        if crowded:
            fail(f"{len(crowded)} notches on {layer} hold metal of another net, such as {', '.join(crowded[:4])}")
        print(f"abstract: {layer} {len(cuts)} notches free of other metal, no wide metal within {widest} um "
              "of the edge", flush=True)


def main():
    args = arguments()
    head, die, pins = read_abstract(args.lef, args.top)
    rules = layer_rules(args.tech_lef)

    # Cut a notch at every signal pin on a closed layer; supply pins must lie on a layer left open
    notches = {layer: [] for layer in args.closed}
    for layer in args.closed:
        if layer not in rules:
            fail(f"{layer} is no routing layer of {args.tech_lef}")
    for name, pin in sorted(pins.items()):
        for shape in pin["shapes"]:
            layer = shape[0]
            if layer not in notches:
                continue
            if pin["use"] in ("POWER", "GROUND"):
                fail(f"supply pin {name} is on {layer}, which the abstract closes")
            cut = notch(shape, die, rules[layer][1] + args.margin)
            if cut is None:
                fail(f"pin {name} on {layer} is not on the die edge")
            notches[layer].append((name, shape, cut))

    # Prove the obstructions true to the final layout
    check_metal(args.gds, args.top, die, rules, notches)

    # Write the pins as given, then each closed layer as the die less its notches, at the layer's minimum width
    with open(args.out, "w") as stream:
        stream.write(f"# Abstract of {args.top}, generated by make views (flow/abstract.tcl and flow/abstract_lef.py)"
                     f"{' from layout ' + args.layout if args.layout else ''}; do not edit\n")
        for line in head:
            if not line.startswith("#"):
                stream.write(line + "\n")
        stream.write("  OBS\n")
        for layer in args.closed:
            stream.write(f"    LAYER {layer} DESIGNRULEWIDTH {rules[layer][0]:.3f} ;\n")
            for left, bottom, right, top in obstruction(die, [cut for _, _, cut in notches[layer]]):
                stream.write(f"     RECT  {left * DBU:.3f} {bottom * DBU:.3f} {right * DBU:.3f} {top * DBU:.3f} ;\n")
        stream.write(f"  END\nEND {args.top}\nEND LIBRARY\n")
    count = sum(len(cuts) for cuts in notches.values())
    print(f"abstract: {len(pins)} pins, {count} notches, obstructions on {' '.join(args.closed)} in {args.out}",
          flush=True)


if __name__ == "__main__":
    main()
