#!/usr/bin/env python3
"""Pin alignment of instances abutted north to south, the routed column of four, and the link timed from the models and flat."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cant_run, need_file, report, tail  # noqa: E402
from check_liberty import corner_env, read_ports, run_timer  # noqa: E402

DIFFERENCE_LIMIT_PS = 10.0
CHIP_GRID_UM = 0.192
SHARED_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en")
SOUTH = "above_out_"
NORTH = "above_in_"


def read_lef(path, macro):
    """Size of the macro and the shapes of its pins: {pin: (direction, [(layer, x0, y0, x1, y1)])}."""
    need_file(path, "LEF")
    size = None
    pins = {}
    inside = False
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", []]
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1].lower()
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                try:
                    pins[pin][1].append((layer, *(float(word) for word in words[1:5])))
                except ValueError:
                    raise CheckError(f"unreadable shape of {pin} in {path}: {line.strip()}")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif words[0] == "OBS":
                pin = layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None or not pins:
        raise CheckError(f"{path} has no macro {macro} with a size and pins")
    return size, pins


def align(size, pins):
    """Place the upper copy one height above the lower; each south pin must land on its north twin."""
    height = size[1]
    pairs = []
    misses = []
    south = sorted(name for name in pins if name.startswith(SOUTH))
    north = sorted(name for name in pins if name.startswith(NORTH))
    if not south:
        raise CheckError(f"no {SOUTH}* pins in the abstract")
    for name in south:
        twin = NORTH + name[len(SOUTH):]
        if twin not in pins:
            misses.append(f"{name} has no twin {twin}")
            continue
        upper = [(layer, x0, y0 + height, x1, y1 + height) for layer, x0, y0, x1, y1 in pins[name][1]]
        lower = pins[twin][1]
        if not upper or not lower:
            misses.append(f"{name} or {twin} has no shape")
            continue
        touching = [(a, b) for a in upper for b in lower
                    if a[0] == b[0] and abs(a[1] - b[1]) < 5e-4 and abs(a[3] - b[3]) < 5e-4 and abs(a[2] - b[4]) < 5e-4]
        offset = min(abs(a[1] - b[1]) for a in upper for b in lower)
        pairs.append((name, twin, upper[0][0], lower[0][0], upper[0][1], lower[0][1], offset))
        if not touching:
            misses.append(f"{name} at x {upper[0][1]:.3f} {upper[0][0]} does not meet {twin} at x "
                          f"{lower[0][1]:.3f} {lower[0][0]}")
    for twin in north:
        if SOUTH + twin[len(NORTH):] not in pins:
            misses.append(f"{twin} has no twin {SOUTH}{twin[len(NORTH):]}")
    return pairs, misses


def write_stack(ports, top, path):
    """Netlist of the stack: u_upper above u_lower, the link between them, every other pin on a port of its own."""
    def outside(copy, name):
        return (copy == "upper" and name.startswith(SOUTH)) or (copy == "lower" and name.startswith(NORTH))

    def link(name):
        return "link_" + (name[len(SOUTH):] if name.startswith(SOUTH) else name[len(NORTH):])

    declarations = [(direction, width, name) for direction, width, name in ports if name in SHARED_PORTS]
    for copy in ("upper", "lower"):
        declarations += [(direction, width, f"{copy}_{name}") for direction, width, name in ports
                         if name not in SHARED_PORTS and not outside(copy, name)]
    with open(path, "w") as handle:
        handle.write(f"module {top}_stack ({', '.join(name for _, _, name in declarations)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        for direction, width, name in ports:
            if name.startswith(SOUTH):
                handle.write(f"  wire {width + ' ' if width else ''}{link(name)};\n")
        for copy in ("upper", "lower"):
            connections = []
            for _, _, name in ports:
                if name in SHARED_PORTS:
                    net = name
                elif outside(copy, name):
                    net = link(name)
                else:
                    net = f"{copy}_{name}"
                connections.append(f".{name}({net})")
            handle.write(f"  {top} u_{copy} (\n    " + ",\n    ".join(connections) + ");\n")
        handle.write("endmodule\n")


def read_port_nets(path, wanted):
    """Header lines and {port: (connections, caps, resistors)} of the SPEF nets that end on the wanted ports."""
    need_file(path, "parasitics")
    names = {}
    header = []
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
                continue
            if section is None and key.startswith("*") and key not in ("*PORTS",):
                header.append(line.rstrip("\n"))
                continue
            if section == "names" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                section = "net"
                current = {"conn": [], "cap": [], "res": [], "port": None}
                part = None
                continue
            if section != "net":
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                part = key[1:].lower()
            elif key == "*END":
                if current["port"] in wanted:
                    nets[current["port"]] = current
                section = "between"
            elif part == "conn" and key == "*P":
                current["port"] = names.get(words[1], words[1])
            elif part == "conn" and key == "*I":
                current["conn"].append(words[1:])
            elif part in ("cap", "res"):
                current[part].append(words[1:])
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise CheckError(f"{path} has no net for the ports {missing[:4]}")
    return header, names, nets


def write_link_parasitics(block_spef, top, links, path):
    """A SPEF of the stack's link nets, each the driver copy's port net joined to the load copy's at the pins."""
    wanted = {port for driver in links for port in (driver[1], driver[3])}
    header, names, nets = read_port_nets(block_spef, wanted)
    units = [line for line in header if line.split()[0] not in ("*DESIGN", "*DATE", "*PROGRAM", "*VERSION")]

    def node(word, copy, port, joint, offset):
        """An internal node moves to the joined net, a cell pin into its copy, and the port becomes the joint."""
        if ":" in word:
            base, pin = word.rsplit(":", 1)
            if pin.isdigit():
                return f"{joint}:{int(pin) + offset}"
            return f"{copy}/{names.get(base, base)}:{pin}"
        if names.get(word, word) == port:
            return f"{joint}:1"
        raise CheckError(f"unexpected node {word} in the net of {port}")

    with open(path, "w") as handle:
        handle.write(units[0] + "\n" + f'*DESIGN "{top}_stack"\n' + "\n".join(units[1:]) + "\n\n")
        for joint, driver_port, driver_copy, load_port, load_copy in links:
            parts = [(driver_copy, driver_port, 10000), (load_copy, load_port, 20000)]
            caps = {}
            lines = {"conn": [], "res": []}
            for copy, port, offset in parts:
                net = nets[port]
                for words in net["conn"]:
                    pin = node(words[0], copy, port, joint, offset)
                    lines["conn"].append(" ".join([f"*I {pin}"] + words[1:]))
                for words in net["cap"]:
                    if len(words) != 2:
                        raise CheckError(f"coupling capacitance on the net of {port}, which the stack can't join")
                    point = node(words[0], copy, port, joint, offset)
                    caps[point] = caps.get(point, 0.0) + float(words[1])
                for words in net["res"]:
                    lines["res"].append(f"{node(words[0], copy, port, joint, offset)} "
                                        f"{node(words[1], copy, port, joint, offset)} {words[2]}")
            handle.write(f"*D_NET {joint} {sum(caps.values()):.6g}\n*CONN\n")
            handle.write("".join(line + "\n" for line in lines["conn"]))
            handle.write("*CAP\n" + "".join(f"{index} {point} {cap:.6g}\n"
                                             for index, (point, cap) in enumerate(caps.items(), 1)))
            handle.write("*RES\n" + "".join(f"{index} {line}\n" for index, line in enumerate(lines["res"], 1)))
            handle.write("*END\n\n")


def read_paths(path):
    need_file(path, "path table")
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["path", "setup_ps", "hold_ps"]:
        raise CheckError(f"{path} has no header")
    paths = {}
    for row in rows[1:]:
        try:
            paths[row[0]] = (float(row[1]), float(row[2]))
        except (IndexError, ValueError):
            raise CheckError(f"unreadable line in {path}: {row}")
    if not paths:
        raise CheckError(f"{path} holds no paths")
    return paths


def read_column_result(path):
    """Route status, instance origins, nets without wires and the pin boxes of each link net."""
    need_file(path, "column result")
    result = {"status": None, "instances": [], "unrouted": [], "links": [], "nets": None}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "route_status":
                    result["status"] = fields[1]
                elif fields[0] == "instance":
                    result["instances"].append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
                elif fields[0] == "unrouted":
                    result["unrouted"].append(fields[1])
                elif fields[0] == "link":
                    pins = []
                    for field in fields[2:]:
                        name, layer, *box = field.split()
                        pins.append((name, layer, *(float(value) for value in box)))
                    result["links"].append((fields[1], pins))
                elif fields[0] == "nets":
                    result["nets"] = int(fields[1])
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                raise CheckError(f"unreadable line in {path}: {line.strip()[:120]}")
    if result["status"] is None or result["nets"] is None or not result["instances"]:
        raise CheckError(f"{path} lacks the route status, the net count or the instances")
    return result


def count_violations(path):
    """Markers in the router's violation report; a report that isn't there can't pass."""
    if not os.path.isfile(path):
        raise CheckError(f"the router wrote no violation report {path}")
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type:"))


def column(args, size, work):
    """Route the column abutted at the die height; return the figure and the misses."""
    log = os.path.join(work, "column.log")
    paths = {key: os.path.join(work, name) for key, name in
             (("result", "result.tsv"), ("drc", "violations.rpt"), ("def", "column.def"))}
    for path in paths.values():
        if os.path.exists(path):
            os.remove(path)
    env = corner_env(args.column_threads, {
        "COLUMN_LEF": os.path.join(args.views, f"{args.top}.lef"), "COLUMN_COPIES": str(args.copies),
        "COLUMN_ORIGIN": f"{args.origin[0]} {args.origin[1]}", "COLUMN_MARGIN": str(args.margin),
        "COLUMN_RESULT": paths["result"], "COLUMN_DRC": paths["drc"], "COLUMN_DEF": paths["def"]})
    print(f"column: {args.copies} copies abutted from ({args.origin[0]}, {args.origin[1]}) um, routed", flush=True)
    status, _, _ = run_timer(args.router, args.column_script, log, env, args.timeout)
    if status != 0:
        raise CheckError(f"column session exit {status}: {' | '.join(tail(log + '.out', 4))}")
    result = read_column_result(paths["result"])
    misses = []

    # Origins on the chip's grid, one die height apart
    for index, (name, x, y, orientation) in enumerate(sorted(result["instances"], key=lambda row: row[2])):
        wanted = (args.origin[0], args.origin[1] + index * size[1])
        if abs(x - wanted[0]) > 5e-4 or abs(y - wanted[1]) > 5e-4 or orientation != "R0":
            misses.append(f"{name} at ({x:.4f}, {y:.4f}) {orientation}, not at ({wanted[0]:.4f}, {wanted[1]:.4f}) R0")
        for value in (x, y):
            steps = value / CHIP_GRID_UM
            if abs(steps - round(steps)) > 1e-3:
                misses.append(f"{name} origin {value:.4f} um is off the {CHIP_GRID_UM} um grid")

    # Pin access, as the router reports it
    with open(log, errors="replace") as handle:
        text = handle.read()
    no_access = sorted(set(re.findall(r"No access point for (\S+?)[ .]", text)))
    counted = [int(value) for value in re.findall(r"(\d+) pins have none", text)]
    pins_without_access = max([len(no_access)] + counted)
    if pins_without_access:
        misses.append(f"{pins_without_access} pins without an access point, such as {', '.join(no_access[:3])}")

    # Routing: a finished run, no violation, no net without wires
    if result["status"] != "ok":
        misses.append(f"detailed routing {result['status']}")
        violations = None
    else:
        violations = count_violations(paths["drc"])
        if violations:
            misses.append(f"{violations} routing violations in {paths['drc']}")
    if result["unrouted"]:
        misses.append(f"{len(result['unrouted'])} nets without wires, such as {', '.join(result['unrouted'][:3])}")

    # Every link pin pair meets: same layer and x span, the upper pin's south edge on the lower pin's north edge
    link_misses = 0
    for net, pins in result["links"]:
        if len(pins) != 2:
            link_misses += 1
            misses.append(f"{net} joins {len(pins)} pins")
            continue
        upper, lower = sorted(pins, key=lambda pin: -pin[3])
        met = (upper[1] == lower[1] and abs(upper[2] - lower[2]) < 5e-4 and abs(upper[4] - lower[4]) < 5e-4
               and abs(upper[3] - lower[5]) < 5e-4)
        if not met:
            link_misses += 1
            if link_misses <= 3:
                misses.append(f"{upper[0]} on {upper[1]} at x {upper[2]:.3f} y {upper[3]:.3f} does not meet "
                              f"{lower[0]} on {lower[1]} at x {lower[2]:.3f} y {lower[5]:.3f}")
    expected_links = (args.copies - 1) * sum(1 for name in read_lef(os.path.join(args.views, f"{args.top}.lef"),
                                                                     args.top)[1] if name.startswith(SOUTH))
    if len(result["links"]) != expected_links:
        misses.append(f"{len(result['links'])} link nets between copies, not {expected_links}")
    print(f"  {result['nets']} nets, {len(result['links'])} of them links between copies; "
          f"{pins_without_access} pins without access, "
          f"{'no finished route' if violations is None else f'{violations} violations'}, "
          f"{len(result['unrouted'])} nets without wires, {link_misses} link pairs apart", flush=True)
    figure = (f"column_pins_without_access={pins_without_access},column_violations="
              f"{'unfinished' if violations is None else violations},column_unrouted={len(result['unrouted'])},"
              f"column_link_misses={link_misses}")
    return figure, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", default="tempest_rdo")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--router", required=True, help="command that runs a timing script: ROUTER LOG SCRIPT")
    parser.add_argument("--script", default="flow/stack.tcl")
    parser.add_argument("--work", default="build/checks/stack")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--flat-threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--parts", nargs="+", choices=("column", "timing"), default=["column", "timing"],
                        help="the routed column, the link timing, or both; the pin alignment always runs")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--origin", type=float, nargs=2, default=[19.2, 19.2], help="column origin on the chip grid, um")
    parser.add_argument("--margin", type=float, default=19.2, help="top's margin around the column, um")
    parser.add_argument("--column-script", default="flow/column.tcl")
    parser.add_argument("--column-threads", type=int, default=4)
    args = parser.parse_args()
    name = "stack"
    misses = []
    figures = []
    try:
        lef = need_file(os.path.join(args.views, f"{args.top}.lef"), "abstract")
        os.makedirs(args.work, exist_ok=True)

        # Abut two abstracts and match every south pin of the upper copy to its north twin on the lower
        size, pins = read_lef(lef, args.top)
        pairs, misaligned = align(size, pins)
        print(f"{name}: {lef}, {size[0]:.3f} x {size[1]:.3f} um; upper copy placed at y {size[1]:.3f}", flush=True)
        largest_offset = max(pair[6] for pair in pairs) if pairs else float("nan")
        print(f"  {len(pairs)} pin pairs, largest x offset {largest_offset * 1000:.1f} nm")
        if misaligned:
            for line in misaligned[:10]:
                print(f"  {line}")
            figures.append(f"misaligned={len(misaligned)}")
            misses.append(f"link pins of the abstract that do not abut their twins, such as {misaligned[0]}")

        # Route the column
        if "column" in args.parts:
            need_file(args.column_script, "script")
            figure, column_misses = column(args, size, os.path.join(args.work, "column"))
            figures.append(figure)
            misses += column_misses

        # Time the link from the models and flat, once the pins align
        if "timing" in args.parts and not misaligned:
            figure, timing_misses = timing(args, pairs)
            figures.append(figure)
            misses += timing_misses
        elif "timing" in args.parts:
            print(f"{name}: link timing left out, because the link pins do not align", flush=True)
            misses.append("link timing not run")

        figure = ",".join(figures)
        return report(name, not misses, figure, "; ".join(misses[:4]), "stack", f"{figure}; {'; '.join(misses[:4])}")
    except CheckError as error:
        return cant_run(name, error)


def timing(args, pairs):
    """Time every link path of two instances at each corner, from the models and flat; return figure and misses."""
    name = "stack"
    need_file(args.script, "script")
    netlist = need_file(os.path.join(args.views, f"{args.top}.v"), "netlist")
    spef = need_file(os.path.join(args.views, f"{args.top}.spef"), "parasitics")
    models = {corner: need_file(os.path.join(args.views, f"{args.top}_{corner}.lib"), f"{corner} model")
              for corner in args.corners}

    # Write the stack netlist and the parasitics of the nets that join the copies
    ports = read_ports(netlist, args.top)
    directions = {port: direction for direction, _, port in ports}
    stack = os.path.join(args.work, f"{args.top}_stack.v")
    write_stack(ports, args.top, stack)
    links = []
    for south, north, *_ in pairs:
        joint = "link_" + south[len(SOUTH):]
        if directions.get(south) == "output":
            links.append((joint, south, "u_upper", north, "u_lower"))
        else:
            links.append((joint, north, "u_lower", south, "u_upper"))
    link_spef = os.path.join(args.work, "link.spef")
    write_link_parasitics(spef, args.top, links, link_spef)
    print(f"  stack netlist {stack}, {len(links)} link nets in {link_spef}", flush=True)

    # Time each corner and view in a session of its own
    results = {}
    for corner in args.corners:
        for view in ("model", "flat"):
            table = os.path.join(args.work, f"{corner}_{view}.tsv")
            if os.path.exists(table):
                os.remove(table)
            print(f"{name}: {corner} {view}", flush=True)
            env = corner_env(args.flat_threads if view == "flat" else args.threads, {
                "STACK_VIEW": view, "STACK_CORNER": corner, "STACK_PATHS": table, "STACK_NETLIST": stack,
                "STACK_MODEL": models[corner], "STACK_BLOCK": netlist, "STACK_SPEF": spef,
                "STACK_LINK_SPEF": link_spef})
            log = os.path.join(args.work, f"{corner}_{view}.log")
            status, _, _ = run_timer(args.router, args.script, log, env, args.timeout)
            if status != 0:
                raise CheckError(f"{corner} {view} session exit {status}: {' | '.join(tail(log + '.out', 4))}")
            results[(corner, view)] = read_paths(table)

    # Compare the slack of each link path from the models and flat
    misses = []
    summary = []
    for corner in args.corners:
        model, flat = results[(corner, "model")], results[(corner, "flat")]
        if set(model) != set(flat):
            raise CheckError(f"{corner}: the model and flat sessions timed different paths")
        print(f"{corner}: {'path':44} {'setup model':>11} {'flat':>8} {'diff':>6}   {'hold model':>10} {'flat':>8} {'diff':>6}")
        for path in model:
            print(f"{corner}: {path:44} {model[path][0]:11.1f} {flat[path][0]:8.1f} {model[path][0] - flat[path][0]:+6.1f}"
                  f"   {model[path][1]:10.1f} {flat[path][1]:8.1f} {model[path][1] - flat[path][1]:+6.1f}")
        for index, kind in enumerate(("setup", "hold")):
            worst_model = min(model, key=lambda path: model[path][index])
            worst_flat = min(flat, key=lambda path: flat[path][index])
            widest = max(model, key=lambda path: abs(model[path][index] - flat[path][index]))
            difference = model[widest][index] - flat[widest][index]
            summary.append((corner, kind, model[worst_model][index], worst_model, flat[worst_flat][index],
                            worst_flat, difference, widest))
            if model[worst_model][index] < 0:
                misses.append(f"{corner} {kind} from the models {model[worst_model][index]:.1f} ps at {worst_model}")
            if flat[worst_flat][index] < 0:
                misses.append(f"{corner} {kind} flat {flat[worst_flat][index]:.1f} ps at {worst_flat}")
            if abs(difference) > DIFFERENCE_LIMIT_PS:
                misses.append(f"{corner} {kind} models and flat differ by {difference:+.1f} ps at {widest}")

    # Print the worst slack and largest difference per corner and kind
    print(f"{'corner':6} {'kind':5} {'model slack':>11} {'flat slack':>10} {'largest difference':>18}")
    for corner, kind, model_slack, worst_model, flat_slack, worst_flat, difference, widest in summary:
        print(f"{corner:6} {kind:5} {model_slack:11.1f} {flat_slack:10.1f} {difference:+18.1f}")
        print(f"{'':12} worst from the models at {worst_model}, flat at {worst_flat}; largest difference at {widest}")
    worst = min(min(row[2], row[4]) for row in summary)
    widest = max(abs(row[6]) for row in summary)
    return f"worst_slack={worst:.1f}ps,largest_difference={widest:.1f}ps", misses


if __name__ == "__main__":
    sys.exit(main())
