#!/usr/bin/env python3
"""Utilization and threshold-voltage share of a placed or routed layout."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cant_run, need_file, read_settings, report, words  # noqa: E402

SETTINGS = ["tech_lef", "cell_lefs", "memory_lefs", "place_max_utilization"]
VT_SUFFIXES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SLVT_LIMIT = 0.25


def read_lef(paths):
    """Size and class of every macro."""
    masters = {}
    for path in paths:
        need_file(path, "LEF")
        master = None
        for line in open(path):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) == 2:
                master = {"class": "", "size": None}
                masters[tokens[1]] = master
            elif master is not None and tokens[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(tokens[1:]).rstrip(" ;")
            elif master is not None and tokens[0] == "SIZE":
                master["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "END" and len(tokens) == 2 and master is not None and tokens[1] in masters:
                master = None
    if not masters:
        raise CheckError(f"no cells in the LEF files {paths}")
    return masters


def read_def(path):
    """Core box from the rows, and the master of every component."""
    need_file(path, "DEF")
    scale = None
    rows = []
    masters = Counter()
    declared = None
    section = None
    statement = ""
    ended = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("ROW "):
                    fields = line.split()
                    if len(fields) < 12 or fields[6] != "DO" or fields[10] != "STEP":
                        raise CheckError(f"DEF row '{line.strip()}'")
                    rows.append((int(fields[3]), int(fields[4]), int(fields[7]) * int(fields[11])))
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    section = "components"
                elif line.startswith("END DESIGN"):
                    ended = True
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise CheckError(f"DEF component '{' '.join(fields)[:80]}'")
            masters[fields[2]] += 1
    if not ended:
        raise CheckError(f"DEF {path} is cut short (no END DESIGN)")
    if scale is None or not rows or declared is None:
        raise CheckError(f"DEF {path} has no units, rows or components")
    if sum(masters.values()) != declared:
        raise CheckError(f"DEF {path} declares {declared} components and holds {sum(masters.values())}")
    return scale, rows, masters


def core_box(scale, rows):
    levels = sorted({y for _, y, _ in rows})
    if len(levels) < 2:
        raise CheckError("rows at one height only")
    site_height = min(b - a for a, b in zip(levels, levels[1:]))
    x0 = min(x for x, _, _ in rows)
    y0 = min(y for _, y, _ in rows)
    x1 = max(x + width for x, _, width in rows)
    y1 = max(y for _, y, _ in rows) + site_height
    return (x1 - x0) / scale, (y1 - y0) / scale


def kind_of(name, lef):
    if name not in lef or lef[name]["size"] is None:
        raise CheckError(f"no LEF size for {name}")
    cell_class = lef[name]["class"]
    if cell_class.startswith("BLOCK"):
        return "memory"
    if cell_class == "CORE WELLTAP":
        return "tap"
    if cell_class == "CORE SPACER":
        return "fill"
    if cell_class.startswith("CORE"):
        return "cell"
    raise CheckError(f"{name} has the LEF class '{cell_class}', which this check does not count")


def vt_of(name):
    match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", name)
    if not match:
        raise CheckError(f"no threshold voltage in the cell name {name}")
    return VT_SUFFIXES[match.group(1)]


def area(name, lef):
    width, height = lef[name]["size"]
    return width * height


def check_utilization(settings, lef, scale, rows, masters):
    width, height = core_box(scale, rows)
    core = width * height
    totals = Counter()
    counts = Counter()
    for name, count in masters.items():
        kind = kind_of(name, lef)
        totals[kind] += area(name, lef) * count
        counts[kind] += count
    used = totals["cell"] + totals["tap"] + totals["memory"]
    utilization = used / core
    limit = float(settings["place_max_utilization"])
    print(f"  core {width:.2f} x {height:.2f} um = {core:,.0f} um2")
    for kind in ("cell", "tap", "memory", "fill"):
        print(f"  {kind:8s} {counts[kind]:8,d} instances {totals[kind]:12,.1f} um2 {100 * totals[kind] / core:6.2f} %")
    print(f"  utilization {100 * utilization:.2f} % (cells, taps and memories over the core; limit {100 * limit:.0f} %)")
    figure = f"{100 * utilization:.1f}%"
    return report("utilization", utilization <= limit, figure, f"over the limit of {100 * limit:.0f}%",
                  "utilization", f"{figure} of the core against {100 * limit:.0f}%")


def check_vt_share(lef, masters):
    counts = Counter()
    areas = Counter()
    for name, count in masters.items():
        if kind_of(name, lef) != "cell":
            continue
        vt = vt_of(name)
        counts[vt] += count
        areas[vt] += area(name, lef) * count
    total = sum(counts.values())
    if not total:
        raise CheckError("no standard cells in the layout")
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        if counts[vt] or vt != "SRAM":
            print(f"  {vt:5s} {counts[vt]:8,d} cells {100 * counts[vt] / total:6.2f} % of cells, "
                  f"{100 * areas[vt] / sum(areas.values()):6.2f} % of cell area")
    share = counts["SLVT"] / total
    print(f"  SLVT share {100 * share:.2f} % of {total:,d} cells (taps and fill left out; limit {100 * SLVT_LIMIT:.0f} %)")
    figure = f"{100 * share:.1f}%"
    return report("vt-share", share <= SLVT_LIMIT, figure, f"SLVT cells over {100 * SLVT_LIMIT:.0f}% of the cells",
                  "vt_share", f"{figure} of the cells are SLVT against {100 * SLVT_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["utilization", "vt-share"])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="another cell LEF, beyond those of the settings")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings, SETTINGS)
        print(f"{args.check}: reading {args.def_path}", flush=True)
        lef = read_lef([settings["tech_lef"], *words(settings["cell_lefs"]), *words(settings["memory_lefs"]), *args.lef])
        scale, rows, masters = read_def(args.def_path)
        print(f"  {sum(masters.values()):,d} components of {len(masters)} masters, {len(rows)} rows", flush=True)
        if args.check == "utilization":
            return check_utilization(settings, lef, scale, rows, masters)
        return check_vt_share(lef, masters)
    except CheckError as error:
        return cant_run(args.check, error)


if __name__ == "__main__":
    sys.exit(main())
