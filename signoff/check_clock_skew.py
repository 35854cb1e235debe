#!/usr/bin/env python3
"""Clock insertion and skew of a layout with a built tree, at the slow corner."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, cant_run, need_file, report, run_logged, tail  # noqa: E402

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0

# A built tree leaves the port with a root buffer or a few trunk cells, never with the sinks themselves
PORT_LOAD_LIMIT = 16


def routed(path):
    """Whether the DEF carries wires for most of its nets."""
    nets = wired = 0
    inside = False
    counted = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                if line.lstrip().startswith("- "):
                    nets += 1
                    counted = False
                if "+ ROUTED" in line and not counted:
                    wired += 1
                    counted = True
    if not nets:
        raise CheckError(f"{path} has no nets")
    return wired > nets / 2


def read_sinks(path):
    need_file(path, "sink list")
    sinks = []
    totals = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "sink\tmaster\tarrival_ps":
        raise CheckError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"unreadable line in {path}: {line}")
        if fields[0] in ("pin_arrival", "unannotated_clock_drivers", "port_loads"):
            try:
                totals[fields[0]] = float(fields[1])
            except ValueError:
                raise CheckError(f"{fields[0]} reads '{fields[1]}'")
            continue
        try:
            sinks.append((fields[0], fields[1], float(fields[2])))
        except ValueError:
            raise CheckError(f"arrival of {fields[0]} reads '{fields[2]}'")
    if "port_loads" not in totals:
        raise CheckError(f"{path} is cut short")
    for key in ("pin_arrival", "unannotated_clock_drivers"):
        if key not in totals:
            raise CheckError(f"{path} has no {key}")
    return sinks, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout after the clock tree")
    parser.add_argument("--spef", help="parasitics of a routed layout; without it a routed DEF is extracted and a "
                        "placed one is estimated")
    parser.add_argument("--script", default="signoff/check_clock_skew.tcl")
    parser.add_argument("--work", default="build/checks/clock_skew")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = "clock-skew"
    try:
        need_file(args.def_path, "DEF")
        need_file(args.script, "script")
        if args.spef:
            need_file(args.spef, "SPEF")
            if not routed(args.def_path):
                raise CheckError(f"{args.def_path} is not routed, so {args.spef} can't be its parasitics")
            wires = "spef"
        else:
            wires = "extract" if routed(args.def_path) else "estimate"
        said = {"spef": f"read from {args.spef}", "extract": "extracted", "estimate": "estimated from the placement"}
        print(f"{name}: {args.def_path}, wires {said[wires]}", flush=True)

        # Arrivals from OpenROAD with the slow corner and propagated clocks
        os.makedirs(args.work, exist_ok=True)
        sink_file = os.path.join(args.work, "sinks.tsv")
        if os.path.exists(sink_file):
            os.remove(sink_file)
        env = dict(os.environ, CLOCK_DEF=args.def_path, CLOCK_SINKS=sink_file, CLOCK_WIRES=wires,
                   CLOCK_SPEF=args.spef or "")
        env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
        env.setdefault("FLOW_BUILD", "build/flow")
        env.setdefault("THREADS", "4")
        log = os.path.join(args.work, "openroad.log")
        status = run_logged(["openroad", "-no_splash", "-exit", "-threads", env["THREADS"], args.script], log,
                            args.timeout, env)
        if status != 0 or not os.path.exists(sink_file):
            raise CheckError(f"openroad exit {status}: {' | '.join(tail(log, 4))}")
        sinks, totals = read_sinks(sink_file)
        if not sinks:
            raise CheckError("no clock sinks found")
        if totals["unannotated_clock_drivers"]:
            raise CheckError(f"{totals['unannotated_clock_drivers']:.0f} clock nets have no parasitics in {args.spef}")
        port_loads = int(totals["port_loads"])
        pin_arrival = totals["pin_arrival"]

        # Insertion from the clk pin and skew, over registers and memory clock pins together
        sinks = [(pin, master, arrival - pin_arrival) for pin, master, arrival in sinks]
        memories = [sink for sink in sinks if sink[1].startswith("fakeram")]
        registers = [sink for sink in sinks if not sink[1].startswith("fakeram")]
        latest = max(sinks, key=lambda sink: sink[2])
        earliest = min(sinks, key=lambda sink: sink[2])
        insertion = latest[2]
        skew = latest[2] - earliest[2]
        print(f"  {len(registers)} register and {len(memories)} memory clock pins; the clk port drives {port_loads} pins")
        print(f"  the port's driving cell brings the edge to the pin at {pin_arrival:.1f} ps; figures below count from the pin")
        print(f"  registers: {min(s[2] for s in registers):.1f} to {max(s[2] for s in registers):.1f} ps")
        if memories:
            print(f"  memories:  {min(s[2] for s in memories):.1f} to {max(s[2] for s in memories):.1f} ps")
        print(f"  latest   {latest[2]:.1f} ps at {latest[0]} ({latest[2] + pin_arrival:.1f} ps with the driving cell)")
        print(f"  earliest {earliest[2]:.1f} ps at {earliest[0]}")
        print(f"  insertion {insertion:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}), skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f})")

        misses = []
        if port_loads > PORT_LOAD_LIMIT:
            misses.append(f"no clock tree: the clk port drives {port_loads} pins")
        if insertion > INSERTION_LIMIT_PS:
            misses.append(f"insertion {insertion:.1f} ps over {INSERTION_LIMIT_PS:.0f} ps")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")
        figure = f"insertion={insertion:.1f}ps,skew={skew:.1f}ps"
        return report(name, not misses, figure, "; ".join(misses), "clock_skew",
                      f"{'; '.join(misses)} ({os.path.basename(os.path.dirname(args.def_path))} stage)")
    except CheckError as error:
        return cant_run(name, error)


if __name__ == "__main__":
    sys.exit(main())
