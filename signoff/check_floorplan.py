#!/usr/bin/env python3
"""Floorplan and scan check of the placed Tempest-RDO layout."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "design_top", "tech_lef", "cell_lefs", "memory_lefs", "memory_masters", "memory_pairs", "node_memory",
    "core_utilization", "frozen_core", "frozen_die", "side_pin_pitch", "core_aspect", "macro_core_distance", "macro_channel", "macro_halo", "tap_cell",
    "west_pins", "east_pins", "link_in_pins", "link_out_pins", "corner_pins", "scan_pins",
    "west_layers", "east_layers", "link_layers", "corner_layers", "signal_layers", "max_routing_layer",
    "place_max_utilization", "scan_chains", "scan_tail_clock", "scan_tail_chain", "lockup_latch",
    "scan_in_port", "scan_out_port", "power_net", "ground_net",
]

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Unreadable(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, what):
        if ok:
            self.passed += 1
        else:
            self.items.append(what)
            print(f"FAIL {what}", flush=True)

    def group(self, name):
        print(f"checking {name}", flush=True)


JSON_TCL = r"""
proc json_value {value} {
  if {[llength $value] > 1} {
    return "\[[join [lmap item $value {json_value $item}] ,]\]"
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}
set pairs {}
foreach name $names {
  lappend pairs "\"$name\": [json_value [set $name]]"
}
puts "{[join $pairs ,]}"
"""


def read_settings(path):
    """The flow's settings, as Tcl gives them, lists as JSON arrays."""
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    env.setdefault("FLOW_BUILD", "build/flow")
    env.setdefault("THREADS", "4")
    script = f"source {{{path}}}\nset names {{{' '.join(SETTINGS)}}}\n{JSON_TCL}"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
        return json.loads(result.stdout)
    except (OSError, subprocess.CalledProcessError, json.JSONDecodeError) as error:
        raise Unreadable(f"settings {path}: {getattr(error, 'stderr', None) or error}")


def words(value):
    return value if isinstance(value, list) else [value]


def read_lef(paths):
    """Macro sizes, classes, pin directions and pin shapes; layer directions."""
    masters, layers = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        master = pin = layer = None
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "LAYER" and master is None and len(tokens) == 2:
                layer = tokens[1]
            elif tokens[0] == "DIRECTION" and layer and master is None:
                layers[layer] = tokens[1]
            elif tokens[0] == "MACRO":
                master = {"name": tokens[1], "pins": {}, "class": ""}
                masters[tokens[1]] = master
                layer = None
            elif master is not None and tokens[0] == "CLASS" and pin is None:
                master["class"] = " ".join(tokens[1:]).rstrip(" ;")
            elif master is not None and tokens[0] == "SIZE":
                master["size"] = (float(tokens[1]), float(tokens[3]))
            elif master is not None and tokens[0] == "PIN":
                pin = {"direction": "", "rects": [], "use": "SIGNAL"}
                master["pins"][tokens[1]] = pin
            elif pin is not None and tokens[0] == "DIRECTION":
                pin["direction"] = tokens[1]
            elif pin is not None and tokens[0] == "USE":
                pin["use"] = tokens[1]
            elif pin is not None and tokens[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in tokens[1:5]))
            elif tokens[0] == "END" and len(tokens) == 2 and pin is not None and master is not None and tokens[1] in master["pins"]:
                pin = None
            elif tokens[0] == "END" and master is not None and len(tokens) == 2 and tokens[1] == master["name"]:
                master = None
    if not masters or not layers:
        raise Unreadable(f"LEF files {paths} give no cells or no layers")
    return masters, layers


def statements(text, section):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {section} section")
    parts = [part.strip() for part in match.group(2).split(";")]
    parts = [part for part in parts if part]
    if len(parts) != int(match.group(1)):
        raise Unreadable(f"DEF {section} declares {match.group(1)} items and holds {len(parts)}")
    for part in parts:
        if not part.startswith("-"):
            raise Unreadable(f"DEF {section}: unreadable item '{part[:60]}'")
    return parts


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    if not re.search(r"^END DESIGN", text, re.M):
        raise Unreadable(f"DEF {path} is cut short")
    layout = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"DEF {path} has no units or die area")
    scale = float(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable(f"DEF {path} has no rows")
    layout["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, _, count, _, step, _ in rows]

    components = {}
    pattern = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?(?: \+ \S+.*)?$", re.S)
    for part in statements(text, "COMPONENTS"):
        match = pattern.match(" ".join(part.split()))
        if not match:
            raise Unreadable(f"DEF component '{part[:80]}'")
        name, master, status, x, y, orient = match.groups()
        components[unescape(name)] = {
            "master": master, "status": status,
            "x": int(x) / scale if x else None, "y": int(y) / scale if y else None, "orient": orient}
    layout["components"] = components

    pins = {}
    for part in statements(text, "PINS"):
        flat = " ".join(part.split())
        name = flat.split()[1]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", flat)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", flat)
        direction = re.search(r"\+ DIRECTION (\S+)", flat)
        use = re.search(r"\+ USE (\S+)", flat)
        if not shapes or not place:
            raise Unreadable(f"DEF pin {name} has no shape or place")
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        rects = [(layer, x + int(x0) / scale, y + int(y0) / scale, x + int(x1) / scale, y + int(y1) / scale)
                 for layer, x0, y0, x1, y1 in shapes]
        if place.group(4) not in ("N",):
            raise Unreadable(f"DEF pin {name} is turned ({place.group(4)}), which this check does not read")
        pins[unescape(name)] = {"rects": rects, "direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL"}
    layout["pins"] = pins

    blockages = []
    block_match = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block_match:
        for part in statements(text, "BLOCKAGES"):
            flat = " ".join(part.split())
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", flat)
            if not flat.startswith("- PLACEMENT") and not flat.startswith("- LAYER"):
                raise Unreadable(f"DEF blockage '{flat[:60]}'")
            if not rect:
                raise Unreadable(f"DEF blockage '{flat[:60]}' has no rectangle")
            blockages.append({"kind": "placement" if flat.startswith("- PLACEMENT") else "layer",
                              "soft": "+ SOFT" in flat,
                              "rect": tuple(int(value) / scale for value in rect.groups())})
    layout["blockages"] = blockages

    nets = {}
    for part in statements(text, "NETS"):
        flat = " ".join(part.split())
        name = flat.split()[1]
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", flat)]
    layout["nets"] = nets
    return layout


def unescape(name):
    return name.replace("\\", "")


def matching(names, patterns):
    return sorted(name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in words(patterns)))


def pin_center(pin):
    layer, x0, y0, x1, y1 = pin["rects"][0]
    return layer, (x0 + x1) / 2, (y0 + y1) / 2


def check_outline(settings, layout, masters, netlist_area, tap_area, fails):
    fails.group("outline and utilization")
    rows = layout["rows"]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + row_height(rows))
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["core_aspect"])
    fails.check(abs(width / height - aspect) < 0.01 * aspect, f"core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (wanted {aspect})")
    memory_area = sum(area_of(masters, component["master"]) for component in layout["components"].values()
                      if masters.get(component["master"], {}).get("class", "").startswith("BLOCK"))
    sized = (netlist_area + tap_area + memory_area) / (width * height)
    limit = float(settings["place_max_utilization"])
    frozen = [float(value) for value in words(settings["frozen_core"])] if settings["frozen_core"] else []
    if frozen:
        # Since RTL freeze the core is the frozen one, and later RTL fills it as it may
        fails.check(abs(width - frozen[0]) <= 0.01 and abs(height - frozen[1]) <= 0.01,
                    f"core is {width:.3f} x {height:.3f} um, not the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
        fails.check(sized <= limit, f"synthesized utilization {100 * sized:.1f}% is over {100 * limit:.0f}%")
    else:
        target = float(settings["core_utilization"])
        fails.check(abs(sized - target) <= 0.005, f"core sized at {100 * sized:.2f}% of the synthesized cells, taps and memories (wanted {100 * target:.0f}%)")
    placed = sum(area_of(masters, component["master"]) for component in layout["components"].values()) / (width * height)

    # The die of 1.1: its height on the side pins' common track pitch, so that abutted instances keep them on tracks
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    frozen_die = [float(value) for value in words(settings["frozen_die"])]
    fails.check(abs(die_width - frozen_die[0]) <= 5e-4 and abs(die_height - frozen_die[1]) <= 5e-4,
                f"die is {die_width:.3f} x {die_height:.3f} um, not the frozen {frozen_die[0]:.3f} x {frozen_die[1]:.3f} um")
    pitch = float(settings["side_pin_pitch"])
    steps = die_height / pitch
    fails.check(abs(steps - round(steps)) < 1e-3,
                f"die height {die_height:.3f} um is not a multiple of the side pins' track pitch of {pitch:.3f} um")
    fails.check(die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3],
                f"core {core} is not inside the die {die}")
    print(f"  die {die_width:.3f} x {die_height:.3f} um, {steps:.2f} track pitches of {pitch} um tall")
    fails.check(placed <= limit, f"placed utilization {100 * placed:.1f}% is over {100 * limit:.0f}%")
    print(f"  core {width:.2f} x {height:.2f} um; synthesized {100 * sized:.2f}%, placed {100 * placed:.2f}%")
    return core


def row_height(rows):
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})
    if not heights:
        raise Unreadable("rows of one height only")
    return heights[0]


def area_of(masters, name):
    if name not in masters or "size" not in masters[name]:
        raise Unreadable(f"no LEF size for cell {name}")
    width, height = masters[name]["size"]
    return width * height


def macro_box(masters, component):
    width, height = masters[component["master"]]["size"]
    if ORIENTATIONS[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(masters, component):
    """The edge that the macro's signal pins face, after its orientation."""
    master = masters[component["master"]]
    width, _ = master["size"]
    xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        raise Unreadable(f"{component['master']} has no signal pins in its LEF")
    west = all(x < width / 2 for x in xs)
    east = all(x > width / 2 for x in xs)
    if not (west or east):
        raise Unreadable(f"{component['master']} has pins on both edges")
    orient = ORIENTATIONS[component["orient"]]
    if orient in ("R0", "MX"):
        return "west" if west else "east"
    if orient in ("MY", "R180"):
        return "east" if west else "west"
    raise Unreadable(f"memory turned {orient}, which this check does not read")


def find_memory(layout, masters, name):
    found = [inst for inst, component in layout["components"].items()
             if masters.get(component["master"], {}).get("class", "").startswith("BLOCK") and name in re.split(r"[./]", inst)]
    if len(found) != 1:
        raise Unreadable(f"{len(found)} memories are named {name}")
    return found[0]


def check_memories(settings, layout, masters, core, fails):
    fails.group("memories and keep-outs")
    distance = float(settings["macro_core_distance"])
    channel = float(settings["macro_channel"])
    halo = float(settings["macro_halo"])
    components = layout["components"]
    memories = {inst: component for inst, component in components.items()
                if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {inst: macro_box(masters, component) for inst, component in memories.items()}
    for inst, (x0, y0, x1, y1) in boxes.items():
        fails.check(memories[inst]["status"] in ("FIXED", "FIRM"), f"{inst} is not fixed")
        gaps = (x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1)
        fails.check(min(gaps) >= distance - 1e-3, f"{inst} stands {min(gaps):.2f} um from the core edge (at least {distance})")

    row_y = set()
    pairs = [words(pair) for pair in settings["memory_pairs"]]
    for west_name, east_name in pairs:
        west, east = find_memory(layout, masters, west_name), find_memory(layout, masters, east_name)
        fails.check(pin_side(masters, memories[west]) == "east", f"{west} pins do not face east across its channel")
        fails.check(pin_side(masters, memories[east]) == "west", f"{east} pins do not face west across its channel")
        gap = boxes[east][0] - boxes[west][2]
        fails.check(abs(gap - channel) <= 0.11, f"channel between {west} and {east} is {gap:.3f} um (wanted {channel})")
        for blockage in layout["blockages"]:
            bx0, by0, bx1, by1 = blockage["rect"]
            inside = bx0 < boxes[east][0] and bx1 > boxes[west][2] and by0 < boxes[east][3] and by1 > boxes[east][1]
            fails.check(not inside, f"a blockage lies in the channel between {west} and {east}")
        row_y |= {boxes[west][1], boxes[east][1]}
    fails.check(len(row_y) == 1, f"pair memories stand at {len(row_y)} heights, not in one row")
    order = [name for pair in pairs for name in pair]
    xs = [boxes[find_memory(layout, masters, name)][0] for name in order]
    fails.check(xs == sorted(xs), "pairs are not in order from west to east")

    node = find_memory(layout, masters, settings["node_memory"])
    x0, y0, x1, y1 = boxes[node]
    fails.check(core[2] - x1 <= distance + 1.0 and y0 - core[1] <= distance + 1.0,
                f"{node} is not in the southeast corner ({core[2] - x1:.1f} um from the east, {y0 - core[1]:.1f} from the south)")
    fails.check(pin_side(masters, memories[node]) == "west", f"{node} pins do not face west")

    # Soft blockage on every back, unless the back meets another memory's back within the halos
    for inst, box in boxes.items():
        back = "west" if pin_side(masters, memories[inst]) == "east" else "east"
        edge = box[0] if back == "west" else box[2]
        shared = any(other != inst and abs((other_box[2] if back == "west" else other_box[0]) - edge) <= 2 * halo + 0.11
                     and other_box[1] < box[3] and other_box[3] > box[1] for other, other_box in boxes.items())
        covered = any(blockage["kind"] == "placement" and blockage["soft"]
                      and abs((blockage["rect"][2] if back == "west" else blockage["rect"][0]) - edge) < 1e-3
                      and blockage["rect"][1] <= box[1] + 1e-3 and blockage["rect"][3] >= box[3] - 1e-3
                      for blockage in layout["blockages"])
        fails.check(shared or covered, f"{inst} has no soft blockage on its {back} back")

    # No standard cell inside a memory's halo
    inside = []
    for inst, component in components.items():
        if inst in memories or component["x"] is None:
            continue
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for cell {component['master']}")
        width, height = master["size"]
        for name, (x0, y0, x1, y1) in boxes.items():
            if component["x"] < x1 + halo - 1e-3 and component["x"] + width > x0 - halo + 1e-3 and \
               component["y"] < y1 + halo - 1e-3 and component["y"] + height > y0 - halo + 1e-3:
                inside.append(f"{inst} in the halo of {name}")
    fails.check(not inside, f"{len(inside)} cells inside memory halos, such as {inside[:3]}")


def check_pins(settings, layout, fails):
    fails.group("pins")
    die = layout["die"]
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    names = set(pins)

    def side(name):
        _, x, y = pin_center(pins[name])
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        return min(edges, key=edges.get)

    groups = [("west", settings["west_pins"], words(settings["west_layers"])),
              ("east", settings["east_pins"], words(settings["east_layers"])),
              ("north", settings["link_in_pins"], words(settings["link_layers"])),
              ("south", settings["link_out_pins"], words(settings["link_layers"])),
              ("west", settings["corner_pins"], words(settings["corner_layers"])),
              ("west", settings["scan_pins"], words(settings["corner_layers"]))]
    covered = set()
    for wanted, patterns, allowed in groups:
        group = matching(names, patterns)
        fails.check(bool(group), f"no pins match {patterns}")
        covered |= set(group)
        wrong_side = [name for name in group if side(name) != wanted]
        fails.check(not wrong_side, f"{len(wrong_side)} of {patterns} are off the {wanted} edge, such as {wrong_side[:3]}")
        wrong_layer = [name for name in group if pin_center(pins[name])[0] not in allowed]
        fails.check(not wrong_layer, f"{len(wrong_layer)} of {patterns} are off {allowed}, such as {wrong_layer[:3]}")
        if len(allowed) > 1:
            along = 2 if wanted in ("west", "east") else 1
            ordered = sorted(group, key=lambda name: pin_center(pins[name])[along])
            same = [a for a, b in zip(ordered, ordered[1:]) if pin_center(pins[a])[0] == pin_center(pins[b])[0]]
            fails.check(not same, f"{len(same)} neighbours of {patterns} share a layer, such as {same[:3]}")
    fails.check(covered == names, f"pins outside every group: {sorted(names - covered)[:5]}")

    # Clocks, resets and APB at the south end of the west edge, clk first, then the scan pins, then the streams
    corner = matching(names, settings["corner_pins"])
    scan = matching(names, settings["scan_pins"])
    streams = matching(names, settings["west_pins"])
    corner_y = [pin_center(pins[name])[2] for name in corner]
    scan_y = [pin_center(pins[name])[2] for name in scan]
    stream_y = [pin_center(pins[name])[2] for name in streams]
    height = die[3] - die[1]
    if corner and scan and streams:
        fails.check(max(corner_y) < die[1] + 0.15 * height, f"corner pins reach y {max(corner_y):.1f} um, beyond the southwest corner")
        fails.check(min(scan_y) >= max(corner_y) and min(scan_y) - max(corner_y) < 5.0,
                    "scan pins do not follow the corner pins up the west edge")
        fails.check(min(stream_y) > max(scan_y), f"west stream pins start at y {min(stream_y):.1f} um, among the corner group")
        print(f"  corner group y {min(corner_y):.3f} to {max(corner_y):.3f} um, scan {min(scan_y):.3f} to {max(scan_y):.3f} um, "
              f"west streams {min(stream_y):.3f} to {max(stream_y):.3f} um")
    fails.check("clk" in pins and pin_center(pins["clk"])[2] == min(corner_y + scan_y, default=None),
                "clk is not the southernmost pin of the corner group")

    # Only the link pins on the north and south edges, where the column abuts
    abutted = [name for name in names if side(name) in ("north", "south")]
    links = set(matching(names, settings["link_in_pins"])) | set(matching(names, settings["link_out_pins"]))
    fails.check(set(abutted) <= links, f"pins other than the link on an abutted edge: {sorted(set(abutted) - links)[:5]}")

    # Each above_in pin at exactly the x of its above_out twin, on the same layer
    for name in matching(names, settings["link_in_pins"]):
        twin = name.replace("above_in_", "above_out_")
        if twin not in pins:
            fails.check(False, f"{name} has no twin {twin}")
            continue
        layer_in, x_in, _ = pin_center(pins[name])
        layer_out, x_out, _ = pin_center(pins[twin])
        fails.check(abs(x_in - x_out) < 5e-4 and layer_in == layer_out,
                    f"{name} at x {x_in:.3f} on {layer_in}, {twin} at x {x_out:.3f} on {layer_out}")

    # Signals within M1 to M7 (wires from M2, as the kit's deck needs), supplies on M9
    top = settings["max_routing_layer"]
    fails.check(settings["signal_layers"] == f"M2-{top}" and top == "M7", f"signal layers are {settings['signal_layers']} (wanted M2-M7)")
    high = [name for name, pin in pins.items() if int(pin_center(pin)[0][1:]) > int(top[1:])]
    fails.check(not high, f"signal pins above {top}: {high[:3]}")
    for net in (settings["power_net"], settings["ground_net"]):
        supply = layout["pins"].get(net)
        fails.check(supply is not None and all(rect[0] == "M9" for rect in supply["rects"]), f"supply pin {net} is not on M9")


def check_chains(settings, layout, masters, chain_path, fails):
    fails.group("scan chains")
    try:
        lines = open(chain_path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"chain list {chain_path}: {error}")
    header = lines[0].split("\t") if lines else []
    wanted_header = ["chain", "position", "kind", "instance", "cell", "clock", "scan_in", "output"]
    if header != wanted_header:
        raise Unreadable(f"chain list {chain_path} has the header {header}")
    chains = defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(wanted_header):
            raise Unreadable(f"chain list line {number}: {line}")
        chains[int(fields[0])].append(dict(zip(wanted_header, fields)))
    count = int(settings["scan_chains"])
    fails.check(sorted(chains) == list(range(count)), f"chains {sorted(chains)} (wanted 0 to {count - 1})")

    flops = {chain: [item for item in items if item["kind"] == "flop"] for chain, items in chains.items()}
    sizes = [len(items) for items in flops.values()]
    fails.check(max(sizes) - min(sizes) <= 1, f"chain lengths {sizes} differ by more than one flip-flop")
    print(f"  {count} chains of {min(sizes)} to {max(sizes)} flip-flops")

    # Every scan flip-flop of the layout once, in some chain
    components = layout["components"]
    listed = [item["instance"] for items in chains.values() for item in items if item["kind"] == "flop"]
    scan_cells = {inst for inst, component in components.items() if component["master"].startswith("SDF")}
    fails.check(len(listed) == len(set(listed)), "a flip-flop stands in two places of the chains")
    fails.check(set(listed) == scan_cells, f"{len(scan_cells - set(listed))} scan flip-flops in no chain, {len(set(listed) - scan_cells)} listed ones not in the layout")

    # The tail clock only at the end of its chain, behind a lockup latch
    tail_clock, tail_chain = settings["scan_tail_clock"], int(settings["scan_tail_chain"])
    for chain, items in chains.items():
        clocks = [item["clock"] for item in items if item["kind"] == "flop"]
        if chain == tail_chain:
            first = clocks.index(tail_clock) if tail_clock in clocks else len(clocks)
            fails.check(all(clock == tail_clock for clock in clocks[first:]), f"chain {chain} leaves {tail_clock} before its end")
            latches = [index for index, item in enumerate(items) if item["kind"] == "latch"]
            position = next((index for index, item in enumerate(items) if item["clock"] == tail_clock and item["kind"] == "flop"), None)
            fails.check(position is not None and latches == [position - 1] and items[position - 1]["cell"] == settings["lockup_latch"],
                        f"chain {chain} has no lockup latch right before its {tail_clock} flip-flops")
        else:
            fails.check(tail_clock not in clocks, f"chain {chain} holds {tail_clock} flip-flops")

    # The layout's nets join each element to the one before it, through buffers and inverter pairs, from scan in to scan out
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[inst, pin] = net
    drivers = driver_map(layout, masters)

    def source(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            master = layout["components"][driver[0]]["master"] if driver else ""
            if net is None or not buffer_cell(master):
                return None if inverted else net
            inverted ^= "INV" in master.split("_")[0]
            net = net_of.get((driver[0], "A"))
        raise Unreadable(f"a buffer loop behind {net}")

    for chain, items in chains.items():
        previous = f"{settings['scan_in_port']}[{chain}]"
        previous_net = net_of.get(("PIN", previous))
        fails.check(previous_net is not None, f"{previous} reaches no net")
        for item in items:
            pin = "SI" if item["kind"] == "flop" else "D"
            here = source(net_of.get((item["instance"], pin)))
            if here is None or here != previous_net:
                fails.check(False, f"chain {chain} position {item['position']}: {item['instance']}/{pin} is not on the net of {previous}")
                break
            previous = f"{item['instance']}/{item['output']}"
            previous_net = net_of.get((item["instance"], item["output"]))
        else:
            out = f"{settings['scan_out_port']}[{chain}]"
            fails.check(source(net_of.get(("PIN", out))) == previous_net and previous_net is not None,
                        f"chain {chain} ends on {previous}, which does not drive {out}")

    # No chain ends on a synchronizer's first stage
    for chain, items in chains.items():
        last = items[-1]["instance"]
        fails.check(not first_stage(last, layout, masters, drivers, net_of), f"chain {chain} ends on {last}, a synchronizer's first stage")


def driver_map(layout, masters):
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = masters.get(layout["components"][inst]["master"])
            if master is None:
                raise Unreadable(f"no LEF for {layout['components'][inst]['master']}")
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    return drivers


def buffer_cell(master):
    # synthesis also uses the clock inverters (CKINVDC) on data nets
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_sequential(master):
    return re.match(r"(SDF|DFF|DLL|DHL|ICG)", master) is not None


def clock_port(inst, layout, masters, drivers, net_of_pin):
    net = net_of_pin.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        ports = [pin for pin_inst, pin in layout["nets"][net] if pin_inst == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        cell = driver[0]
        master = masters[layout["components"][cell]["master"]]
        # a clock gate's CLK pin is of use CLOCK, the others' inputs of use SIGNAL
        inputs = [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]
        pin = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        if pin is None:
            return None
        net = net_of_pin.get((cell, pin))
    return None


def first_stage(inst, layout, masters, drivers, net_of_pin):
    own = clock_port(inst, layout, masters, drivers, net_of_pin)
    nets, seen = [net_of_pin.get((inst, "D"))], set()
    for _ in range(8):
        following = []
        for net in nets:
            if net is None or net in seen or net not in drivers:
                continue
            seen.add(net)
            cell, _ = drivers[net]
            master_name = layout["components"][cell]["master"]
            if is_sequential(master_name):
                if clock_port(cell, layout, masters, drivers, net_of_pin) != own:
                    return True
                continue
            master = masters[master_name]
            following += [net_of_pin.get((cell, pin)) for pin, data in master["pins"].items() if data["direction"] == "INPUT"]
        nets = following
    return False


def netlist_area(path, masters):
    """Cell area of a structural netlist, by the LEF sizes of its cells."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    cells = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    keywords = {"module", "input", "output", "wire", "inout", "assign", "reg"}
    area, count = 0.0, 0
    for master, _ in cells:
        if master in keywords:
            continue
        if master not in masters:
            raise Unreadable(f"netlist {path} instantiates {master}, which no LEF gives")
        if masters[master]["class"].startswith("BLOCK"):
            continue
        area += area_of(masters, master)
        count += 1
    if not count:
        raise Unreadable(f"netlist {path} holds no cells")
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that sized the core")
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    fails = Failures()
    try:
        settings = read_settings(args.settings)
        print(f"reading {args.def_path}", flush=True)
        masters, _ = read_lef([settings["tech_lef"], *words(settings["cell_lefs"]), *words(settings["memory_lefs"])])
        layout = read_def(args.def_path)
        taps = sum(area_of(masters, component["master"]) for component in layout["components"].values()
                   if component["master"] == settings["tap_cell"])
        core = check_outline(settings, layout, masters, netlist_area(args.netlist, masters), taps, fails)
        check_memories(settings, layout, masters, core, fails)
        check_pins(settings, layout, fails)
        check_chains(settings, layout, masters, args.chains, fails)
    except Unreadable as error:
        print(f"FLOORPLAN CHECK FAIL: can't read {error}")
        return 1
    if fails.items:
        print(f"FLOORPLAN CHECK FAIL: {len(fails.items)} of {len(fails.items) + fails.passed} checks failed")
        return 1
    print(f"FLOORPLAN CHECK PASS: {fails.passed} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
